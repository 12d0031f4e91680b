# Constraints of one mode for the hand-off, written by the sign-off timer at
# one corner
#
# Port delays count from the register nearest the mean clock arrival, which
# the constraints pick in the session that reads them. The layout tool and
# the sign-off timer pick different registers, and so do the slow and fast
# corners, so each corner's file is written by the sign-off timer with that
# corner alone loaded, and names the register that sign-off uses there.
#
# Run by sta with EXPORT_CORNER, SLOW_LIBS, FAST_LIBS, FINAL_NETLIST,
# VIEW_SPEF, VIEW_SDC and EXPORT_FILE.

set corner $::env(EXPORT_CORNER)
if {$corner ni {slow fast}} {
  puts stderr "export-sdc: FAIL, unknown corner '$corner'"
  exit 1
}
suppress_msg 1212
foreach library_file [expr {$corner eq "slow" ? $::env(SLOW_LIBS) : $::env(FAST_LIBS)}] {
  read_liberty $library_file
}
read_verilog $::env(FINAL_NETLIST)
link_design isernia
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(EXPORT_FILE)
puts "export-sdc: [file tail $::env(VIEW_SDC)] written for the $corner corner"
