# constraints with no clock, for the port clock measurement to fail on
set_load 5 [all_outputs]
