# KIT_DIR names the folder that flow/stack.tcl wrote

set kit $::env(KIT_DIR)
set platform $::env(PLATFORM_DIR)
set forbidden {V7 M8 V8 M9 V9 Pad}
set faults 0

read_lef $kit/asap7_tech_m7.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef

# layers
set tech [ord::get_db_tech]
set routing {}
foreach layer [$tech getLayers] {
  set name [$layer getName]
  if {$name in $forbidden} {
    puts "kit check: layer $name is still in the technology LEF"
    incr faults
  }
  if {[$layer getType] eq "ROUTING"} {
    lappend routing $name
  }
}
foreach via [$tech getVias] {
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getName] in $forbidden} {
      puts "kit check: via [$via getName] uses [$layer getName]"
      incr faults
    }
  }
}
foreach rule [$tech getViaGenerateRules] {
  for {set index 0} {$index < [$rule getViaLayerRuleCount]} {incr index} {
    set layer [[$rule getViaLayerRule $index] getLayer]
    if {[$layer getName] in $forbidden} {
      puts "kit check: via rule [$rule getName] uses [$layer getName]"
      incr faults
    }
  }
}
if {[lindex $routing end] ne "M7" || [llength $routing] != 7} {
  puts "kit check: routing layers are $routing, expected M1 to M7"
  incr faults
}

# tracks, wire RC and routing layers on an empty block
set chip [odb::dbChip_create [ord::get_db]]
odb::dbBlock_create $chip kit_check
initialize_floorplan -die_area {0 0 10.8 10.8} -core_area {1.08 1.08 9.72 9.72} -site asap7sc7p5t
source $kit/make_tracks.tcl
source $kit/setRC.tcl
source $kit/route_layers.tcl
foreach grid [[ord::get_db_block] getTrackGrids] {
  set name [[$grid getTechLayer] getName]
  if {$name in $forbidden} {
    puts "kit check: tracks on $name"
    incr faults
  }
}

# extraction rules
set channel [open $kit/rcx_patterns.rules r]
set count 0
while {[gets $channel line] >= 0} {
  if {[regexp {^LayerCount\s+(\d+)} $line -> count]} {
    continue
  }
  if {[regexp {^Metal\s+(\d+)\s} $line -> metal] && $metal > [llength $routing]} {
    puts "kit check: extraction rules name metal $metal"
    incr faults
    break
  }
}
close $channel
if {$count != [llength $routing]} {
  puts "kit check: extraction rules count $count layers, the LEF [llength $routing]"
  incr faults
}

if {$faults > 0} {
  error "kit check: $faults faults in $kit"
}
puts "kit check: passed, routing layers [join $routing { }]"
