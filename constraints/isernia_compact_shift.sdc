# compact derivative isernia_compact in scan shift
# The ring reset synchronizer of release 1.2 is named here too. Its bound is
# the shift mode's reset bound, which the general bound on ring_rst_n already
# sets, so the exported constraints of both modes show the crossing.
set level_design designs/isernia_compact.json
source [file join [file dirname [info script]] isernia_shift.sdc]
source [file join [file dirname [info script]] isernia_eco.sdc]
