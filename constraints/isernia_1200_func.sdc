# speed grade isernia_1200 in mission mode
set level_design designs/isernia_1200.json
source [file join [file dirname [info script]] isernia_func.sdc]
