# speed grade isernia_1200 in scan shift
set level_design designs/isernia_1200.json
source [file join [file dirname [info script]] isernia_shift.sdc]
