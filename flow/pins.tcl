# Every signal pin is placed and fixed where the level's pin table puts it,
# because the chip has placed the block by release 1.4's pins, and a new
# netlist must not move them.
set pin_block [ord::get_db_block]
set pin_dbu [$pin_block getDbUnitsPerMicron]
set pin_tech [[ord::get_db] getTech]

proc pin_dbu {value} {
  global pin_dbu
  return [expr {round($value * $pin_dbu)}]
}

set pin_channel [open $::env(PIN_TABLE)]
set pin_lines [split [read $pin_channel] "\n"]
close $pin_channel

# outline
set pin_die [$pin_block getDieArea]
set pin_core [$pin_block getCoreArea]
foreach line $pin_lines {
  if {[lindex $line 0] eq "die"} {
    set table_box [lmap value [lrange $line 1 4] {pin_dbu $value}]
    set block_box [list [$pin_die xMin] [$pin_die yMin] [$pin_die xMax] [$pin_die yMax]]
  } elseif {[lindex $line 0] eq "core"} {
    set table_box [lmap value [lrange $line 1 4] {pin_dbu $value}]
    set block_box [list [$pin_core xMin] [$pin_core yMin] [$pin_core xMax] [$pin_core yMax]]
  } else {
    continue
  }
  if {$table_box ne $block_box} {
    error "pins: the block's [lindex $line 0] is $block_box, the table's $table_box ($::env(PIN_TABLE))"
  }
}

# signal pins
set pin_placed 0
foreach line $pin_lines {
  if {[lindex $line 0] ne "pin"} {
    continue
  }
  lassign $line -> name layer_name x_low y_low x_high y_high
  set bterm [$pin_block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "pins: $name of $::env(PIN_TABLE) is no port of this block"
  }
  set layer [$pin_tech findLayer $layer_name]
  if {$layer eq "NULL"} {
    error "pins: no layer $layer_name for $name"
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer [pin_dbu $x_low] [pin_dbu $y_low] [pin_dbu $x_high] [pin_dbu $y_high]
  $bpin setPlacementStatus FIRM
  incr pin_placed
}

set pin_signals 0
foreach bterm [$pin_block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL"} {
    incr pin_signals
  }
}
if {$pin_placed != $pin_signals} {
  error "pins: $pin_placed pins in $::env(PIN_TABLE), for $pin_signals signal ports"
}
puts "pins: $pin_placed pins fixed as in $::env(PIN_TABLE)"
