# release 1.2: the ring reset into the core clock
# ring_rst_n also reaches the first stage of u_ring_active_sync, which gives
# the core the ring reset for the clear of the probe batch state. It is bound
# like the other reset crossings, and hold does not apply, because the pin may
# change at any time and the second stage takes it one clk cycle later.
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports ring_rst_n] -to [get_cells u_ring_active_sync.meta*]
set_false_path -hold -from [get_ports ring_rst_n] -to [get_cells u_ring_active_sync.meta*]
