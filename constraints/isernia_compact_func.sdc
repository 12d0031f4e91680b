# compact derivative isernia_compact in mission mode, from release 1.2's RTL
set level_design designs/isernia_compact.json
source [file join [file dirname [info script]] isernia_func.sdc]
source [file join [file dirname [info script]] isernia_eco.sdc]
