# release 1.2 of the speed grade isernia_1200 in scan shift
# The ring reset synchronizer is named here too, so that the exported
# constraints of both modes carry its crossing. Its bound is the shift mode's
# reset bound, which the general bound on ring_rst_n already sets.
source [file join [file dirname [info script]] isernia_1200_shift.sdc]
source [file join [file dirname [info script]] isernia_eco.sdc]
