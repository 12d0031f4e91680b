# usage: gatesyn tools/synth.tcl OUT_DIR TOP SDC FILES...
# with THREADS, PLATFORM_DIR and KIT_DIR in the environment

lassign $argv out top sdc
set files [lrange $argv 3 end]
set platform $::env(PLATFORM_DIR)
set kit $::env(KIT_DIR)
set lib_dir $platform/lib/NLDM
file mkdir $out

set_thread_count $::env(THREADS)

# libraries
# Flip-flops and clock gates come from the RVT and LVT sequential libraries,
# whose flip-flops all have scan twins. Logic may take RVT, LVT and SLVT.
# Synthesis prices the leakier flavours, which keeps SLVT to a few percent
# of the cells, and vt.txt gives the split of each run.
set flavours {RVT LVT SLVT}
set libraries {}
foreach flavour $flavours {
  foreach group {INVBUF SIMPLE AO OA} {
    lappend libraries [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib.gz]
  }
}
foreach flavour {RVT LVT} {
  lappend libraries $lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
}
foreach macro {fakeram7_256x256 fakeram_256x64 fakeram7_256x32 fakeram7_128x64} {
  lappend libraries $lib_dir/$macro.lib
}
read_liberty $libraries

# the equivalence checks read the same libraries
set channel [open $out/libraries.txt w]
puts $channel [join $libraries "\n"]
close $channel

# Barred: the kit's smallest cells (routing congestion), flip-flops without
# a scan twin (DFFHQx4 and DFFLQx4 have Q, every scan flip-flop has QN
# alone), asynchronous set and reset, latches, and the scan cells, which are
# swapped in after the floorplan.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx* SDF*}

# layout estimate from the seven-layer kit
read_lef $kit/asap7_tech_m7.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram7_256x256 fakeram_256x64 fakeram7_256x32 fakeram7_128x64} {
  read_lef $platform/lef/$macro.lef
}
flow_source $kit/setRC.tcl

# registers pair by name with the RTL, for the equivalence checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# design
read_rtl -top $top -ignore_assertions {*}$files
# the level entry reads its design file, which lies above the constraints
read_sdc -read_dir /opt/signoff -read_dir [pwd] $sdc

# Paths between registers are built 5% short of the clock, as room for the
# wires, tree and repair of layout that the estimate does not foresee.
set_layout_estimate -figures {derate 0.05}
synthesize -stages $out/stages

# results
write_netlist $out/$top.v
foreach file [glob [file dirname $sdc]/*.sdc] {
  file copy -force $file $out/
}
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_check_types > $out/electrical.txt
write_register_record -flat $out/registers.tsv

# threshold flavours by cell count
set count [dict create RVT 0 LVT 0 SLVT 0 macro 0]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  switch -glob $master {
    *_ASAP7_75t_R { dict incr count RVT }
    *_ASAP7_75t_L { dict incr count LVT }
    *_ASAP7_75t_SL { dict incr count SLVT }
    default { dict incr count macro }
  }
}
set total [llength [get_cells *]]
set channel [open $out/vt.txt w]
dict for {flavour cells} $count {
  puts $channel [format "%-6s %6d %5.1f%%" $flavour $cells [expr {100.0 * $cells / $total}]]
}
puts $channel [format "%-6s %6d" total $total]
close $channel
