# release 1.2 in mission mode
source [file join [file dirname [info script]] isernia_func.sdc]
source [file join [file dirname [info script]] isernia_eco.sdc]
