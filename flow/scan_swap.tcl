set_thread_count $::env(THREADS)

read_db $::env(FLOORPLAN_DB)
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Every plain flip-flop becomes the scan flip-flop of the same edge, drive and
# threshold. The scan cells have QN alone and no asynchronous set or reset,
# and synthesis is barred from flip-flops without such a twin, so any other
# register is an error here.
set swapped 0
set added_area 0
set masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {![regexp {^DFF([HL])QN(x\d+)_(ASAP7_75t_\w+)$} $master_name -> edge drive flavour]} {
    if {[regexp {^(DFF|SDF|DHL|DLL)} $master_name]} {
      error "scan: [$inst getName] is a $master_name, which has no scan twin"
    }
    continue
  }
  set twin [$db findMaster SDF${edge}${drive}_$flavour]
  if {$twin eq "NULL"} {
    error "scan: no scan twin SDF${edge}${drive}_$flavour for [$inst getName]"
  }

  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable

  dict incr masters "$master_name -> [$twin getName]"
  incr swapped
  set added_area [expr {$added_area + [$twin getWidth] * [$twin getHeight] - [$master getWidth] * [$master getHeight]}]
}

set dbu [$block getDbUnitsPerMicron]
dict for {pair count} $masters {
  puts [format "scan: %6d %s" $count $pair]
}
puts [format "scan: %d flip-flops swapped, %.1f um2 added" $swapped [expr {double($added_area) / $dbu / $dbu}]]
if {$swapped == 0} {
  error "scan: no flip-flop found"
}

write_db $::env(SCAN_DB)
