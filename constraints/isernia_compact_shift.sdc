# compact derivative isernia_compact in scan shift
set level_design designs/isernia_compact.json
source [file join [file dirname [info script]] isernia_shift.sdc]
