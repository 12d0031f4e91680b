# core clock period of the level, in ps
# Each level keeps its period in its own design file, which the testbench and
# the power run read too. The level's entry file names that design file, and
# isernia's entries leave it to the default.
if {![info exists level_design]} {
  set level_design design.json
}
set level_channel [open $level_design]
set level_text [read $level_channel]
close $level_channel
if {![regexp {"port":\s*"clk",\s*"period_ns":\s*([0-9.]+)} $level_text -> core_period_ns]} {
  error "no period of clk in $level_design"
}
set core_period [expr {round(1000.0 * $core_period_ns)}]
