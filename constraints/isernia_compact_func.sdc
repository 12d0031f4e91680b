# compact derivative isernia_compact in mission mode
set level_design designs/isernia_compact.json
source [file join [file dirname [info script]] isernia_func.sdc]
