# release 1.2 of the speed grade isernia_1200 in mission mode
source [file join [file dirname [info script]] isernia_1200_func.sdc]
source [file join [file dirname [info script]] isernia_eco.sdc]
