# isernia_compact: the compact derivative of isernia; function, clocks, ports and port sides are those of isernia
kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power.macro_mw]
fakeram7_256x256 = 10.0
fakeram_256x64 = 4.0
fakeram7_256x32 = 4.0
fakeram7_128x64 = 4.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "s_probe_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = "s_build_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "m_result_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "ring_in_*"
modes = ["func", "shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func", "shift"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_uniform_codes_per_cycle"
min = 3.0

[[goal]]
figure = "bench_hot_codes_per_cycle"
min = 4.0

[[goal]]
figure = "bench_probe_latency_cycles"
max = 10

# compact outline: 160.92 x 129.60 um die, the 1.25:1 outline nearest 65% starting utilization
[[goal]]
figure = "die_area_um2"
max = 20860
