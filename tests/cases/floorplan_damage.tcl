# Bad input for scripts/check_floorplan.tcl. Run in the router with PLACE_DB
# set to a placed database and DAMAGED_DB to the file to write; the check run
# on DAMAGED_DB must then fail on each of the five faults below, and on a
# sixth where the database holds spare cells.

read_db $::env(PLACE_DB)
set block [ord::get_db_block]

# a translation bank turned to face away from its channel
foreach inst [$block getInsts] {
  if {[regexp {u_xlat_ram\D*1\D} [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient MY
  }
}

# one reserved M7 track left open
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "M7"} {
    odb::dbObstruction_destroy $obstruction
    break
  }
}

# the soft blockage of one channel removed
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    odb::dbBlockage_destroy $blockage
    break
  }
}

# a stream pin moved to the east edge
set pin [lindex [[$block findBTerm {s_probe_tvalid}] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set die [$block getDieArea]
set width [$box getDX]
set y_min [$box yMin]
set y_max [$box yMax]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer [expr {[$die xMax] - $width}] $y_min [$die xMax] $y_max

# scan chain 3 cut behind its input buffer
foreach iterm [[[$block findBTerm {scan_in[3]}] getNet] getITerms] {
  set inst [$iterm getInst]
  foreach output [$inst getITerms] {
    if {[$output isOutputSignal]} {
      foreach load [[$output getNet] getITerms] {
        if {[$load isInputSignal]} {
          $load disconnect
        }
      }
    }
  }
}

# a spare flip-flop clocked, which must then be on a chain
set spare [$block findInst spare_00_dff0]
if {$spare ne "NULL"} {
  set clock_pin [$spare findITerm CLK]
  [$clock_pin getNet] setDoNotTouch 0
  $clock_pin disconnect
  $clock_pin connect [[$block findBTerm clk] getNet]
}

write_db $::env(DAMAGED_DB)
