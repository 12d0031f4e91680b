# usage: tclsh flow/stack.tcl PLATFORM_DIR OUT_DIR

if {[llength $argv] != 2} {
  puts stderr "usage: tclsh flow/stack.tcl PLATFORM_DIR OUT_DIR"
  exit 2
}
lassign $argv platform out
set top_layer M7
set generator "written by flow/stack.tcl"

proc read_text {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return [split [string trimright $text "\n"] "\n"]
}

proc write_text {path lines} {
  set channel [open $path.tmp w]
  puts $channel [join $lines "\n"]
  close $channel
  file rename -force $path.tmp $path
}

proc fail {message} {
  puts stderr "stack.tcl: $message"
  exit 1
}

file mkdir $out

# kit defaults for the routing layers
set bottom_layer ""
set clock_bottom_layer ""
foreach line [read_text $platform/config.mk] {
  if {[regexp {^\s*export\s+MIN_ROUTING_LAYER\s*\??=\s*(\S+)} $line -> layer]} {
    set bottom_layer $layer
  }
  if {[regexp {^\s*export\s+MIN_CLK_ROUTING_LAYER\s*\??=\s*(\S+)} $line -> layer]} {
    set clock_bottom_layer $layer
  }
}
if {$bottom_layer eq "" || $clock_bottom_layer eq ""} {
  fail "no MIN_ROUTING_LAYER or MIN_CLK_ROUTING_LAYER in $platform/config.mk"
}

# technology LEF
set tech_name asap7_tech_1x_201209.lef
set tech_lines [read_text $platform/lef/$tech_name]

# Top-level statements are cut into blocks that end at "END name". Layers are
# dropped by their place in the stack, every layer after the top one, so
# that the cut above M7 and any pad layer go with M8 and M9.
set blocks {}
set kind ""
set layer_order {}
set routing_layers {}
foreach line $tech_lines {
  if {$kind eq ""} {
    if {[regexp {^\s*(PROPERTYDEFINITIONS|UNITS)\s*$} $line -> kind]} {
      set name $kind
      set body [list $line]
      set layers {}
    } elseif {[regexp {^\s*(LAYER|VIA|VIARULE)\s+(\S+)} $line -> kind name]} {
      set body [list $line]
      set layers {}
      if {$kind eq "LAYER"} {
        lappend layer_order $name
      }
    } else {
      lappend blocks [list text "" {} [list $line]]
    }
    continue
  }
  lappend body $line
  if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    lappend layers $layer
  }
  if {$kind eq "LAYER" && [regexp {^\s*TYPE\s+ROUTING\s*;} $line]} {
    if {[lsearch -exact $routing_layers $name] < 0} {
      lappend routing_layers $name
    }
  }
  if {[regexp "^\\s*END\\s+[string map {. \\.} $name]\\s*$" $line]} {
    lappend blocks [list $kind $name $layers $body]
    set kind ""
  }
}
if {$kind ne ""} {
  fail "$tech_name: $kind $name has no END"
}

set top_index [lsearch -exact $layer_order $top_layer]
if {$top_index < 0} {
  fail "$tech_name has no layer $top_layer"
}
set dropped [lrange $layer_order [expr {$top_index + 1}] end]
foreach layer {V7 M8 V8 M9} {
  if {[lsearch -exact $dropped $layer] < 0} {
    fail "$layer is not above $top_layer in $tech_name"
  }
}
set kept_routing {}
foreach layer $routing_layers {
  if {[lsearch -exact $dropped $layer] < 0} {
    lappend kept_routing $layer
  }
}

set lef [list "# $generator from the kit's $tech_name, without [join $dropped {, }]"]
set removed {}
foreach block $blocks {
  lassign $block kind name layers body
  set drop 0
  if {$kind eq "LAYER" && [lsearch -exact $dropped $name] >= 0} {
    set drop 1
  }
  foreach layer $layers {
    if {[lsearch -exact $dropped $layer] >= 0} {
      set drop 1
    }
  }
  if {$drop} {
    lappend removed "$kind $name"
  } else {
    lappend lef {*}$body
  }
}
write_text $out/asap7_tech_m7.lef $lef
puts "stack.tcl: technology LEF without [join $removed {, }]"

# track set-up
set tracks [list "# $generator from the kit's openRoad/make_tracks.tcl"]
foreach line [read_text $platform/openRoad/make_tracks.tcl] {
  if {[regexp {^\s*make_tracks\s+(\S+)} $line -> layer] && [lsearch -exact $dropped $layer] >= 0} {
    continue
  }
  lappend tracks $line
}
write_text $out/make_tracks.tcl $tracks

# global-route layers
set route [list "# $generator from the kit's fastroute.tcl, with the layers fixed"]
foreach line [read_text $platform/fastroute.tcl] {
  set line [string map [list \
    {$::env(MIN_ROUTING_LAYER)} $bottom_layer \
    {$::env(MIN_CLK_ROUTING_LAYER)} $clock_bottom_layer \
    {$::env(MAX_ROUTING_LAYER)} $top_layer] $line]
  if {[string match {*$*} $line]} {
    fail "fastroute.tcl: unexpected variable in '$line'"
  }
  lappend route $line
}
write_text $out/route_layers.tcl $route

# wire RC
set rc [list "# $generator from the kit's setRC.tcl"]
foreach line [read_text $platform/setRC.tcl] {
  if {[regexp {^\s*set_layer_rc\s+-(layer|via)\s+(\S+)} $line -> kind layer] && [lsearch -exact $dropped $layer] >= 0} {
    continue
  }
  lappend rc $line
}
write_text $out/setRC.tcl $rc

# extraction rules
#
# OpenRCX reads the tables by position. Metal m carries RESOVER and OVER
# tables for every layer below it, and, below the top layer only, UNDER and
# DIAGUNDER tables for every layer above it and OVERUNDER tables for every
# pair. So the count becomes the seven routing layers, the sections of the
# metals above go, the tables that name a metal above M7 go, and M7 keeps its
# RESOVER and OVER sections alone.
set metal_count [llength $kept_routing]
set rule_lines [read_text $platform/rcx_patterns.rules]
set rules {}
set keep 1
set table_keep 1
set old_count 0
foreach line $rule_lines {
  if {[regexp {^LayerCount\s+(\d+)} $line -> old_count]} {
    lappend rules "LayerCount $metal_count"
    continue
  }
  if {[regexp {^Extraction Rules} $line]} {
    lappend rules "$line, M1 to $top_layer, $generator"
    continue
  }
  if {[regexp {^Metal\s+(\d+)\s+(RESOVER|OVER|UNDER|DIAGUNDER|OVERUNDER)\s*$} $line -> metal section]} {
    set keep [expr {$metal <= $metal_count}]
    if {$metal == $metal_count && $section ni {RESOVER OVER}} {
      set keep 0
    }
    set table_keep $keep
  } elseif {[regexp {^Metal\s+(\d+)\s+(.*)$} $line -> metal rest]} {
    set table_keep $keep
    foreach {word index} $rest {
      if {$word in {UNDER DIAGUNDER} && $index > $metal_count} {
        set table_keep 0
      }
    }
  } elseif {[regexp {^END DensityModel} $line]} {
    set keep 1
    set table_keep 1
  }
  if {$table_keep} {
    lappend rules $line
  }
}
if {$old_count <= $metal_count} {
  fail "rcx_patterns.rules has LayerCount $old_count, expected more than $metal_count"
}

# The written rules are checked the way the reader walks them. Each section
# names its widths, and each of its tables holds one DIST block for every
# width.
proc expected_tables {section metal count} {
  switch $section {
    RESOVER - OVER { return $metal }
    UNDER - DIAGUNDER { return [expr {$count - $metal}] }
    OVERUNDER { return [expr {($metal - 1) * ($count - $metal)}] }
  }
}
set tables {}
set dists {}
set widths {}
set current ""
foreach line $rules {
  if {[regexp {^Metal\s+(\d+)\s+(RESOVER|OVER|UNDER|DIAGUNDER|OVERUNDER)\s*$} $line -> metal section]} {
    set current "$metal $section"
    dict set tables $current 0
    dict set dists $current 0
  } elseif {[regexp {^WIDTH Table\s+(\d+)} $line -> count]} {
    dict set widths $current $count
  } elseif {[regexp {^Metal\s+\d+\s+} $line]} {
    dict incr tables $current
  } elseif {[regexp {^DIST count} $line]} {
    dict incr dists $current
  }
}
for {set metal 1} {$metal <= $metal_count} {incr metal} {
  set sections {RESOVER OVER}
  if {$metal < $metal_count} {
    lappend sections UNDER DIAGUNDER
  }
  if {$metal > 1 && $metal < $metal_count} {
    lappend sections OVERUNDER
  }
  foreach section $sections {
    set key "$metal $section"
    if {![dict exists $tables $key]} {
      fail "rules: no section Metal $key"
    }
    set expected [expected_tables $section $metal $metal_count]
    if {[dict get $tables $key] != $expected} {
      fail "rules: Metal $key has [dict get $tables $key] tables, expected $expected"
    }
    if {[dict get $dists $key] != $expected * [dict get $widths $key]} {
      fail "rules: Metal $key has [dict get $dists $key] DIST blocks for $expected tables"
    }
    dict unset tables $key
  }
}
if {[dict size $tables] > 0} {
  fail "rules: sections left over: [dict keys $tables]"
}
write_text $out/rcx_patterns.rules $rules

puts "stack.tcl: $metal_count routing layers ([join $kept_routing { }]) written to $out"
