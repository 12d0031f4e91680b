# Each unit in UNIT_REGIONS gets an inclusive region: its registers and the
# logic that feeds only them stay inside, and other cells may use what is left.
set region_block [ord::get_db_block]
set region_dbu [$region_block getDbUnitsPerMicron]
set region_core [$region_block getCoreArea]

proc sequential {inst} {
  set master [$inst getMaster]
  return [expr {[$master getType] ne "CORE" || [$master isSequential] || [string match ICG* [$master getName]]}]
}

foreach {unit x_min y_min x_max y_max} $::env(UNIT_REGIONS) {
  # registers of the unit
  set members [dict create]
  foreach inst [$region_block getInsts] {
    if {[string match $unit.* [$inst getName]] && ![string match *_gate* [$inst getName]]} {
      dict set members $inst 1
    }
  }
  if {[dict size $members] == 0} {
    error "regions: no register of $unit"
  }
  set registers [dict size $members]

  # Logic joins the unit, level by level backwards from its registers, when
  # every load of every output is already a member.
  set frontier [dict keys $members]
  while {[llength $frontier] > 0} {
    set next {}
    foreach inst $frontier {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        foreach driver [$net getITerms] {
          if {![$driver isOutputSignal]} {
            continue
          }
          set candidate [$driver getInst]
          if {[dict exists $members $candidate] || [sequential $candidate]} {
            continue
          }
          set owned 1
          foreach output [$candidate getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
              continue
            }
            if {[llength [[$output getNet] getBTerms]] > 0} {
              set owned 0
            }
            foreach load [[$output getNet] getITerms] {
              if {[$load isInputSignal] && ![dict exists $members [$load getInst]]} {
                set owned 0
                break
              }
            }
          }
          if {$owned} {
            dict set members $candidate 1
            lappend next $candidate
          }
        }
      }
    }
    set frontier $next
  }

  set region [odb::dbRegion_create $region_block $unit]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region \
    [expr {[$region_core xMin] + round($x_min * $region_dbu)}] [expr {[$region_core yMin] + round($y_min * $region_dbu)}] \
    [expr {[$region_core xMin] + round($x_max * $region_dbu)}] [expr {[$region_core yMin] + round($y_max * $region_dbu)}]
  set group [odb::dbGroup_create $region $unit]
  set area 0
  dict for {inst flag} $members {
    $group addInst $inst
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $region_dbu / $region_dbu}]
  }
  set box_area [expr {($x_max - $x_min) * ($y_max - $y_min)}]
  puts [format "regions: %s, %d cells (%d registers), %.1f um2 in %.1f um2 at %.2f %.2f to %.2f %.2f um of the core" \
    $unit [dict size $members] $registers $area $box_area $x_min $y_min $x_max $y_max]
}
