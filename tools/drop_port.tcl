# usage: tclsh tools/drop_port.tcl IN.v OUT.v PORT...
# The named output ports of a flat netlist become inner wires in the copy.

lassign $argv source target
set ports [lrange $argv 2 end]

set channel [open $source r]
set text [read $channel]
close $channel

# port list of the module header
if {![regexp -indices {module\s+[^\s(]+\s*\(([^;]*)\)\s*;} $text -> header]} {
  puts stderr "drop_port.tcl: no module header in $source"
  exit 1
}
lassign $header first last
set names {}
foreach name [split [string range $text $first $last] ","] {
  set name [string trim $name]
  if {$name ni $ports} {
    lappend names $name
  }
}
set text [string replace $text $first $last [join $names ", "]]

# declarations
foreach port $ports {
  set pattern "(\n\\s*)output(\\s+\\\[\[0-9\]+:\[0-9\]+\\\])?(\\s+$port\\s*;)"
  if {[regsub $pattern $text "\\1wire\\2\\3" text] != 1} {
    puts stderr "drop_port.tcl: no output declaration of $port in $source"
    exit 1
  }
}

set channel [open $target w]
puts -nonewline $channel $text
close $channel
