# parts of every mode, sourced after the clocks and case analysis

# clock margins
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# drivers and loads at the ports
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical view only, so they take 10% either way in
# place of the 5% of the cells.
foreach macro {fakeram7_256x256 fakeram_256x64 fakeram7_256x32 fakeram7_128x64} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk]
set ring_arrival [at_mean_arrival ring_clk]

# build stream, west edge
set_input_delay {*}$core_arrival -max 470 [get_ports {s_build_tdata* s_build_tuser* s_build_tlast s_build_tvalid}]
set_input_delay {*}$core_arrival -min 0 [get_ports {s_build_tdata* s_build_tuser* s_build_tlast s_build_tvalid}]
set_output_delay {*}$core_arrival -max 470 [get_ports s_build_tready]
set_output_delay {*}$core_arrival -min 0 [get_ports s_build_tready]

# probe stream, west edge
set_input_delay {*}$core_arrival -max 380 [get_ports {s_probe_tdata* s_probe_tkeep* s_probe_tlast s_probe_tvalid}]
set_input_delay {*}$core_arrival -min 0 [get_ports {s_probe_tdata* s_probe_tkeep* s_probe_tlast s_probe_tvalid}]
set_output_delay {*}$core_arrival -max 380 [get_ports s_probe_tready]
set_output_delay {*}$core_arrival -min 0 [get_ports s_probe_tready]

# result stream, east edge
set_input_delay {*}$core_arrival -max 470 [get_ports m_result_tready]
set_input_delay {*}$core_arrival -min 0 [get_ports m_result_tready]
set_output_delay {*}$core_arrival -max 470 [get_ports {m_result_tdata* m_result_tkeep* m_result_tlast m_result_tvalid}]
set_output_delay {*}$core_arrival -min 0 [get_ports {m_result_tdata* m_result_tkeep* m_result_tlast m_result_tvalid}]

# register ring, south edge
set_input_delay {*}$ring_arrival -max 4000 [get_ports {ring_in_valid ring_in_data*}]
set_input_delay {*}$ring_arrival -min 0 [get_ports {ring_in_valid ring_in_data*}]
set_output_delay {*}$ring_arrival -max 4000 [get_ports {ring_out_valid ring_out_data*}]
set_output_delay {*}$ring_arrival -min 0 [get_ports {ring_out_valid ring_out_data*}]

# asynchronous resets
# The zero input delays give the resets' endpoints a clock for the timer's
# checks. The bound below replaces them on every path.
set_input_delay {*}$core_arrival 0 [get_ports rst_n]
set_input_delay {*}$ring_arrival 0 [get_ports ring_rst_n]

# rst_n and ring_rst_n may change at any time and are taken in by two-stage
# synchronizers, so only a bound on the wire is kept and hold does not apply.
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# ring_rst_n also reaches the first stage of u_ring_active_sync, which gives
# the core the ring reset for the clear of the probe batch state. No mode
# bypasses that synchronizer, so the crossing is named in both, with the
# mode's reset bound. Hold does not apply, because the pin may change at any
# time and the second stage takes it one clk cycle later.
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports ring_rst_n] -to [get_cells u_ring_active_sync.meta*]
set_false_path -hold -from [get_ports ring_rst_n] -to [get_cells u_ring_active_sync.meta*]

# clock domain crossings in the ring node
# clk and ring_clk are asynchronous. Each crossing is bound to one core
# period, so that a synchronizer's first stage or a held payload register
# sees its input settle within a cycle of the faster clock. Hold does not
# apply, because the handshake keeps the data still while it is sampled.
set crossing_bound $core_period

# The ring side raises req one ring_clk cycle after loading the payload, and
# the core synchronizes req in two stages.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells u_ring.req*] -to [get_cells u_ring.u_req_sync.meta*]
set_false_path -hold -from [get_cells u_ring.req*] -to [get_cells u_ring.u_req_sync.meta*]

# The core answers with ack, synchronized in two ring_clk stages.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells u_ring.ack*] -to [get_cells u_ring.u_ack_sync.meta*]
set_false_path -hold -from [get_cells u_ring.ack*] -to [get_cells u_ring.u_ack_sync.meta*]

# The configuration payload is held from before req rises until ack falls,
# and the core copies it once req has passed its synchronizer.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells {u_ring.down_key* u_ring.down_partition* u_ring.down_clear*}] -to [get_cells {u_ring.cfg_key* u_ring.cfg_partition* u_ring.cfg_clear*}]
set_false_path -hold -from [get_cells {u_ring.down_key* u_ring.down_partition* u_ring.down_clear*}] -to [get_cells {u_ring.cfg_key* u_ring.cfg_partition* u_ring.cfg_clear*}]

# The status copy changes only as ack rises, and the ring samples it after
# ack has passed its synchronizer.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells u_ring.up_status*] -to [get_cells u_ring.status_shadow*]
set_false_path -hold -from [get_cells u_ring.up_status*] -to [get_cells u_ring.status_shadow*]
