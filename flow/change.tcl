set_thread_count $::env(THREADS)
set started [clock seconds]
set reports $::env(REPORT_DIR)
file mkdir $reports

# each mode at the slow and the fast corner
foreach lib [concat $::env(SLOW_LIBS) $::env(FAST_LIBS)] {
  read_liberty $lib
}
read_db $::env(BASE_DB)
set block [ord::get_db_block]
set modes [dict keys $::env(MODE_SDCS)]
foreach mode $modes {
  set_mode $mode
  define_scene ${mode}_slow -mode $mode -liberty $::env(SLOW_LIBS)
  define_scene ${mode}_fast -mode $mode -liberty $::env(FAST_LIBS)
}
source $::env(KIT_RC)
source $::env(KIT_ROUTE)

# the patch names cells and nets as the netlists do
proc eco_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "change: no cell $name in the base"
  }
  return $inst
}
proc eco_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "change: no net $name"
  }
  return $net
}

# The patch rewires spares and existing pins only. Every placed cell keeps
# its place and master, so the base layers stay as they are.
set places [dict create]
foreach inst [$block getInsts] {
  dict set places [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
global_route -start_incremental
source $::env(PATCH_TCL)
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places $name]} {
    if {[dict get $places $name] ne [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]} {
      incr moved
    }
  }
}
if {$moved > 0 || [llength [$block getInsts]] != [dict size $places]} {
  error "change: the patch moved, resized, added or removed cells"
}

# The touched nets that are wired on M5 to M7 in the base keep their wires,
# and the router mends them from what is left, so that the base's upper
# layers stay as they are. The others lose their wires and are routed on M2
# to M4.
set routed_anew [lmap name $eco_touched_nets {expr {$name in $eco_upper_nets ? [continue] : $name}}]
set_net_routing -layers $::env(CHANGE_ROUTING_LAYERS) [get_nets $routed_anew]
set rerouted 0
foreach name $eco_touched_nets {
  set net [eco_net $name]
  if {$name ni $eco_upper_nets && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "change: $rerouted nets lose their wires, [llength $eco_upper_nets] keep theirs"
global_route -end_incremental
detailed_route -output_drc $reports/change_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
puts "change: [detailed_route_num_drvs] router violations left"
puts "change: [check_wiring -verbose] wiring faults"

write_db $::env(PATCH_DB)
puts "change: [expr {[clock seconds] - $started}] s"
