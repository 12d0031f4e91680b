# scan shift at 100 MHz on both clocks, times in ps and loads in fF

source [file join [file dirname [info script]] isernia_period.sdc]

# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# Test mode bypasses the two domain reset synchronizers. The scan enable is
# left free, so that both shift and capture paths are timed.
set_case_analysis 1 [get_ports test_mode]

# Through the bypass each reset reaches every register of its domain. It is
# bound within the 6 ns that the tester's 4 ns budget leaves of the period.
set reset_bound 6000

source [file join [file dirname [info script]] isernia_common.sdc]
source [file join [file dirname [info script]] isernia_scan.sdc]

# The scan enable reaches registers of both domains, so it has a delay on
# each clock.
set_input_delay {*}$core_arrival -max 4000 [get_ports scan_en]
set_input_delay {*}$core_arrival -min 0 [get_ports scan_en]
set_input_delay {*}$ring_arrival -max 4000 -add_delay [get_ports scan_en]
set_input_delay {*}$ring_arrival -min 0 -add_delay [get_ports scan_en]

# The stream ports have no budget in scan shift. The tester holds them
# still while the chains shift, so their paths are not timed in this mode.
set_false_path -from [get_ports {s_build_tdata* s_build_tuser* s_build_tlast s_build_tvalid s_probe_tdata* s_probe_tkeep* s_probe_tlast s_probe_tvalid m_result_tready}]
set_false_path -to [get_ports {s_build_tready s_probe_tready m_result_tdata* m_result_tkeep* m_result_tlast m_result_tvalid}]
