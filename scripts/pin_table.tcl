# Outline and pin tables of a final layout, as reStructuredText:
# PIN_TABLE_DB=build/acq_top/6_final.odb PIN_TABLE_OUT=doc/pins_acq_top.rst openroad -no_init -exit scripts/pin_table.tcl

foreach name {PIN_TABLE_DB PIN_TABLE_OUT} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
set db_path $::env(PIN_TABLE_DB)
set out_path $::env(PIN_TABLE_OUT)
if {![file readable $db_path]} {
  error "cannot read $db_path"
}

read_db $db_path
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set design [$block getName]

proc um {value} {
  return [format %.2f [expr {double($value) / $::dbu}]]
}

# Die outline
# The polygon repeats its first vertex at the end.
set vertices {}
set points [[$block getDieAreaPolygon] getPoints]
for {set index 0} {$index < [$points size]} {incr index} {
  set point [$points get $index]
  lappend vertices [list [$point getX] [$point getY]]
}
if {[lindex $vertices 0] eq [lindex $vertices end]} {
  set vertices [lrange $vertices 0 end-1]
}
if {[llength $vertices] < 4} {
  error "die outline of $design has [llength $vertices] vertices"
}

set die [$block getDieArea]
set twice_area 0
for {set index 0} {$index < [llength $vertices]} {incr index} {
  lassign [lindex $vertices $index] x0 y0
  lassign [lindex $vertices [expr {($index + 1) % [llength $vertices]}]] x1 y1
  set twice_area [expr {$twice_area + $x0 * $y1 - $x1 * $y0}]
}
set clockwise [expr {$twice_area < 0}]

# Edges, named by the side of the die they face. An edge that is not on the
# bounding box bounds the notch and is named by the notch's side, so the
# notch's floor faces north and is its south edge.
set opposite {west east east west north south south north}
set edges {}
for {set index 0} {$index < [llength $vertices]} {incr index} {
  lassign [lindex $vertices $index] x0 y0
  lassign [lindex $vertices [expr {($index + 1) % [llength $vertices]}]] x1 y1
  if {$x0 != $x1 && $y0 != $y1} {
    error "die outline of $design is not rectilinear at ($x0, $y0)"
  }
  set dx [expr {($x1 > $x0) - ($x1 < $x0)}]
  set dy [expr {($y1 > $y0) - ($y1 < $y0)}]
  if {$clockwise} {
    set normal [list [expr {-$dy}] $dx]
  } else {
    set normal [list $dy [expr {-$dx}]]
  }
  set facing [dict get {{-1 0} west {1 0} east {0 1} north {0 -1} south} $normal]
  set on_box [expr {
    ($facing eq "west" && $x0 == [$die xMin]) || ($facing eq "east" && $x0 == [$die xMax]) ||
    ($facing eq "south" && $y0 == [$die yMin]) || ($facing eq "north" && $y0 == [$die yMax])}]
  set name [expr {$on_box ? $facing : "notch [dict get $opposite $facing]"}]
  lappend edges [list $name $x0 $y0 $x1 $y1]
}

# Side of a pin shape, the edge that its outer side lies on or else core, and
# its place along that edge or across a strap
proc side_of {box} {
  set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach edge $::edges {
    lassign $edge name x0 y0 x1 y1
    if {$y0 == $y1 && ([$box yMin] == $y0 || [$box yMax] == $y0)
        && $centre_x >= min($x0, $x1) && $centre_x <= max($x0, $x1)} {
      return [list $name [expr {$centre_x - min($x0, $x1)}]]
    }
    if {$x0 == $x1 && ([$box xMin] == $x0 || [$box xMax] == $x0)
        && $centre_y >= min($y0, $y1) && $centre_y <= max($y0, $y1)} {
      return [list $name [expr {$centre_y - min($y0, $y1)}]]
    }
  }
  if {[$box yMax] - [$box yMin] > [$box xMax] - [$box xMin]} {
    return [list core $centre_x]
  }
  return [list core $centre_y]
}

# Simple reStructuredText table from a header row and data rows
proc simple_table {header rows} {
  set widths {}
  foreach cell $header {
    lappend widths [string length $cell]
  }
  foreach row $rows {
    set column 0
    foreach cell $row {
      lset widths $column [expr {max([lindex $widths $column], [string length $cell])}]
      incr column
    }
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  set lines [list $rule]
  foreach row [concat [list $header] [list RULE] $rows] {
    if {$row eq "RULE"} {
      lappend lines $rule
      continue
    }
    set cells {}
    set column 0
    foreach cell $row {
      lappend cells [format "%-*s" [lindex $widths $column] $cell]
      incr column
    }
    lappend lines [string trimright [join $cells "  "]]
  }
  lappend lines $rule
  return [join $lines "\n"]
}

# Signal pins, by side and then along it
set side_order [lmap edge $edges {lindex $edge 0}]
set signal_rows {}
set supply_groups {}
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    error "port $port has no pin"
  }
  foreach bpin $bpins {
    if {[$bpin getPlacementStatus] in {NONE UNPLACED}} {
      error "pin of port $port is not placed"
    }
    foreach box [$bpin getBoxes] {
      lassign [side_of $box] side along
      set layer [[$box getTechLayer] getName]
      set size "[um [expr {[$box xMax] - [$box xMin]}]] x [um [expr {[$box yMax] - [$box yMin]}]]"
      set centre_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
      set centre_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
      if {[$bterm getSigType] in {POWER GROUND}} {
        dict lappend supply_groups [list $port $side $layer $size] [list $along $centre_x $centre_y]
        continue
      }
      if {$side eq "core"} {
        error "pin of port $port at ([um $centre_x], [um $centre_y]) is not on the die outline"
      }
      set direction [dict get {INPUT in OUTPUT out INOUT inout} [$bterm getIoType]]
      lappend signal_rows [list [lsearch -exact $side_order $side] $along \
        [list $port $direction $side $layer [um $centre_x] [um $centre_y] $size]]
    }
  }
}
if {[llength $signal_rows] == 0} {
  error "$design has no signal pins"
}
set signal_rows [lmap entry [lsort -index 0 -integer [lsort -index 1 -real $signal_rows]] {lindex $entry 2}]

# Supply pins, one row for each net, side, layer and shape size
set supply_rows {}
dict for {key shapes} $supply_groups {
  lassign $key net side layer size
  set shapes [lsort -real -index 0 $shapes]
  set first [lindex $shapes 0]
  set last [lindex $shapes end]
  set pitches {}
  for {set index 1} {$index < [llength $shapes]} {incr index} {
    lappend pitches [um [expr {[lindex $shapes $index 0] - [lindex $shapes [expr {$index - 1}] 0]}]]
  }
  set pitch varies
  if {[llength $pitches] == 0} {
    set pitch ""
  } elseif {[llength [lsort -unique $pitches]] == 1} {
    set pitch [lindex $pitches 0]
  }
  lappend supply_rows [list $net $side $layer $size [llength $shapes] \
    "([um [lindex $first 1]], [um [lindex $first 2]])" "([um [lindex $last 1]], [um [lindex $last 2]])" $pitch]
}
set supply_rows [lsort -index 0 [lsort -index 1 $supply_rows]]

# Output
set digest [lindex [exec sha256sum $db_path] 0]
set text {}
lappend text ".. Written by scripts/pin_table.tcl from the final database of $design\
  ([file tail $db_path], sha256 $digest). Do not edit."
lappend text ""
lappend text "Die outline of ``$design``, [um [expr {[$die xMax] - [$die xMin]}]] x\
  [um [expr {[$die yMax] - [$die yMin]}]] um over its bounding box, with its vertices in order (um):"
lappend text ""
set rows {}
set index 0
foreach vertex $vertices {
  lappend rows [list [incr index] [um [lindex $vertex 0]] [um [lindex $vertex 1]]]
}
lappend text [simple_table {vertex x y} $rows]
lappend text ""
lappend text "Its edges (um):"
lappend text ""
set rows {}
foreach edge $edges {
  lassign $edge name x0 y0 x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  lappend rows [list $name "([um $x0], [um $y0])" "([um $x1], [um $y1])" [um $length]]
}
lappend text [simple_table {edge from to length} $rows]
lappend text ""
lappend text "Signal pins, by edge and along it, with each pin shape's centre and size (um):"
lappend text ""
lappend text [simple_table {port dir edge layer x y size} $signal_rows]
lappend text ""
if {[llength $supply_rows]} {
  lappend text "Supply pins, grouped by net, edge, layer and shape size, with the first and last\
    shape's centre and the pitch between them (um):"
  lappend text ""
  lappend text [simple_table {net edge layer size shapes first last pitch} $supply_rows]
  lappend text ""
}

set partial $out_path.partial
set channel [open $partial w]
puts -nonewline $channel [join $text "\n"]
close $channel
file rename -force $partial $out_path
puts "Pin table of $design: [llength $vertices] vertices, [llength $signal_rows] signal pin shapes,\
  [llength $supply_rows] supply pin groups, written to $out_path"
