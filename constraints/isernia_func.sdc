# mission mode, times in ps and loads in fF

source [file join [file dirname [info script]] isernia_period.sdc]

# clocks
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# Mission mode holds scan off, so that the scan multiplexers and the clock
# gates take their functional inputs.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# In mission mode each reset meets only the first stage of its synchronizer,
# which is bound like a crossing.
set reset_bound $core_period

source [file join [file dirname [info script]] isernia_common.sdc]

# scan ports
# They are constrained once the scan flip-flops, found by their SI pins, are
# in. Before that scan_in is unread and scan_out is tied low.
if {[llength [get_pins -quiet */SI]] > 0} {
  source [file join [file dirname [info script]] isernia_scan.sdc]

  # Mission mode holds scan_en low, so the paths from scan_in into the scan
  # inputs and from the last register of each chain to scan_out carry no data.
  set_false_path -from [get_ports scan_in*]
  set_false_path -to [get_ports scan_out*]
}
