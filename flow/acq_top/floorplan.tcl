# acq_top floorplan: L outline, macros, blockages, pins, taps and power grid

set design_block [ord::get_db_block]
set db [ord::get_db]

# Outline figures, with the utilization from the settings
set aspect 0.75
set notch_width 0.45
set notch_height 0.40
set site_width 0.46
set row_height 2.72
set tap_distance 14.0

# Macro spacing
set bank_gap 40.0
set sram_edge_clearance 40.0
set sram_channel 60.0

# The channel between the banks and the score SRAMs holds the score engines,
# the arbiter and lock control. At 150 um its horizontal tracks overflowed
# in global routing.
set score_channel 250.0

# Of the south leg's free height, 30% lies under the replay block, 40% in
# its middle channel and the rest below the notch.
set replay_south_share 0.30
set replay_middle_share 0.40

# SRAM top edges sit 0.6 um above a multiple of 6.9 um, the global routing
# cell. The macros' obstructions stop 0.62 um short of the edge, so they end
# just below a cell boundary and the pins lie in the cell above, whose
# vertical tracks stay free. Global routing counts a track that an
# obstruction crosses anywhere in a cell as blocked there: at 0.8 um the
# obstructions reached into the pins' cells and every north data edge
# overflowed, in 143 cells.
set sram_top_pitch 6.9
set sram_top_offset 0.6

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc snap {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

# Macro masters
set bank_master [$db findMaster acq_bank]
set replay_master [$db findMaster sky130_sram_2kbyte_1rw1r_32x512_8]
set score_master [$db findMaster sky130_sram_1kbyte_1rw1r_32x256_8]
set bank_width [microns [$bank_master getWidth]]
set bank_height [microns [$bank_master getHeight]]
set replay_width [microns [$replay_master getWidth]]
set replay_height [microns [$replay_master getHeight]]
set score_width [microns [$score_master getWidth]]
set score_height [microns [$score_master getHeight]]

# Measured areas
set cell_area 0.0
foreach inst [$design_block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
set macro_area [expr {4 * $bank_width * $bank_height + 4 * $replay_width * $replay_height + 2 * $score_width * $score_height}]
set tap_master [$db findMaster sky130_fd_sc_hd__tapvpwrvgnd_1]
set tap_area [expr {[microns [$tap_master getWidth]] * $row_height}]
set tap_share [expr {$tap_area / (2 * $tap_distance * $row_height)}]

# Core size
# Cells, taps and macros fill 45% of the L-shaped core in the final layout,
# with the cells grown by layout_growth. Taps stand every
# 28 um in each row (14 um either way), so they take 1.64% of the rows left
# beside the macros. With the plan's banks of 315 x 630 um and 16,000 top
# cells of 11 um2:
#   banks      4 x 315 x 630      =   793,800 um2
#   replay     4 x 683.1 x 416.54 = 1,138,154 um2
#   score      2 x 479.78 x 397.5 =   381,425 um2
#   cells      16,000 x 11        =   176,000 um2
#   core       (176,000 + (1 - 0.0164) x 2,313,379) / (0.45 - 0.0164) = 5.65 mm2
#   box        5.65 / (1 - 0.45 x 0.40) = 6.90 mm2, at a height of 0.75 W
#              3,032 um wide and 2,274 um high
set core_area [expr {($layout_growth * $cell_area + (1 - $tap_share) * $macro_area) / ($utilization - $tap_share)}]
set box_area [expr {$core_area / (1 - $notch_width * $notch_height)}]
set core_width [snap [expr {sqrt($box_area / $aspect)}] $site_width]
set core_height [snap [expr {$aspect * sqrt($box_area / $aspect)}] $row_height]
set leg_width [snap [expr {(1 - $notch_width) * $core_width}] $site_width]
set leg_height [snap [expr {(1 - $notch_height) * $core_height}] $row_height]

# Outline
# The die keeps 22 sites and 4 rows around the core for the pins.
set margin_x [expr {22 * $site_width}]
set margin_y [expr {4 * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set core_left $margin_x
set core_bottom $margin_y
set core_right [expr {$margin_x + $core_width}]
set core_top [expr {$margin_y + $core_height}]
set notch_left [expr {$margin_x + $leg_width}]
set notch_bottom [expr {$margin_y + $leg_height}]
set die_notch_left [expr {$notch_left + $margin_x}]
set die_notch_bottom [expr {$notch_bottom + $margin_y}]

initialize_floorplan -site unithd \
  -die_area [list 0 0 $die_width 0 $die_width $die_notch_bottom \
    $die_notch_left $die_notch_bottom $die_notch_left $die_height 0 $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_bottom $core_right $notch_bottom \
    $notch_left $notch_bottom $notch_left $core_top $core_left $core_top]
make_tracks

set core_polygon_area [expr {$core_width * $core_height - ($core_right - $notch_left) * ($core_top - $notch_bottom)}]
puts [format "Outline: die %.2f x %.2f um, notch %.2f x %.2f um, core L %.0f um2 for %.0f um2 of cells" \
  $die_width $die_height [expr {$die_width - $die_notch_left}] [expr {$die_height - $die_notch_bottom}] \
  [expr {$core_width * $core_height - ($core_right - $notch_left) * ($core_top - $notch_bottom)}] $cell_area]

# Banks
# One row along the south edge of the west leg, flush with the core's west
# and south edges, which carry no bank pins.
set banks [instances_of acq_bank]
if {[llength $banks] != 4} {
  error "expected 4 banks, found [llength $banks]"
}
foreach inst $banks {
  regexp {u_bank(\d)} [$inst getName] -> carrier
  set x [expr {$core_left + $carrier * ($bank_width + $bank_gap)}]
  place_macro -macro_name [$inst getName] -location [list $x $core_bottom] -orientation R0 -exact
}
set bank_row_right [expr {$core_left + 4 * $bank_width + 3 * $bank_gap}]
set bank_top [expr {$core_bottom + $bank_height}]

proc sram_bottom {bottom height} {
  global sram_top_pitch sram_top_offset
  set top [expr {ceil(($bottom + $height - $sram_top_offset) / $sram_top_pitch) * $sram_top_pitch + $sram_top_offset}]
  return [expr {round(($top - $height) * 1000) / 1000.0}]
}

# Macro arrangement
# north_scores: the score SRAMs in the north of the west leg, above a wide
# channel for the score engines, the arbiter and lock control. south_band:
# the score SRAMs 250 um above the banks, as built up to run 038.
# split_replays: carriers 0 and 1 replay beside the notch's west edge, 2 and
# 3 under its south edge, each column by its own vit pins. The floorplan
# study of run 040 chose north_scores (doc/spec.rst, Floorplan).
set arrangement [expr {[info exists ::env(FLOORPLAN_ARRANGEMENT)] ? $::env(FLOORPLAN_ARRANGEMENT) : "north_scores"}]
if {$arrangement ni {south_band north_scores split_replays}} {
  error "unknown macro arrangement $arrangement"
}
puts "Macro arrangement: $arrangement"

# Replay SRAMs
# A 2 by 2 block in the south leg east of the banks. Port 1 (dout1, clk1) is
# on the macro's north edge, so the lower row stands in R0 and the upper row
# in MX, and both read ports face the middle channel. Carriers 0 and 1 take
# the west column, 2 and 3 the east one, under their vit pins.
set free_width [expr {$core_right - $bank_row_right - 2 * $replay_width}]
set column_gap [snap [expr {$free_width / 3}] $site_width]
set west_column [expr {$bank_row_right + $column_gap}]
set east_column [expr {$west_column + $replay_width + $column_gap}]
set free_height [expr {$leg_height - 2 * $replay_height}]
set lower_row [sram_bottom [expr {$core_bottom + $replay_south_share * $free_height}] $replay_height]
set upper_row [sram_bottom [expr {$lower_row + $replay_height + $replay_middle_share * $free_height}] $replay_height]

if {$column_gap < $sram_channel} {
  error "replay block does not fit: [format %.1f $column_gap] um channels"
}
if {$upper_row + $replay_height > $notch_bottom - $sram_edge_clearance} {
  error "replay block does not fit under the notch"
}

# With split replays, carriers 0 and 1 stand in a column west of the notch,
# the lower in R0 and the upper in MX about a middle channel, and carriers
# 2 and 3 in one column under the notch's south edge.
# The two columns' middle channels are 60 um, and the score SRAMs stand
# 200 um above the banks, so that carrier 0's replay is 150 um from score B
# above it: at 80 and 250 um the 70 um between them overflowed in global
# routing.
set north_channel 60.0
if {$arrangement eq "split_replays"} {
  set west_column [snap [expr {$notch_left - $sram_edge_clearance - $replay_width}] $site_width]
  set east_column [snap [expr {($notch_left + $core_right - $replay_width) / 2}] $site_width]
  set north_upper [sram_bottom [expr {$core_top - $sram_edge_clearance - $replay_height - $sram_top_pitch}] $replay_height]
  set north_lower [sram_bottom [expr {$north_upper - $north_channel - $replay_height}] $replay_height]
}

set replays [instances_of sky130_sram_2kbyte_1rw1r_32x512_8]
if {[llength $replays] != 4} {
  error "expected 4 replay SRAMs, found [llength $replays]"
}
foreach inst $replays {
  regexp {u_replay(\d)} [$inst getName] -> carrier
  set x [expr {$carrier < 2 ? $west_column : $east_column}]
  set lower $lower_row
  set upper $upper_row
  if {$arrangement eq "split_replays" && $carrier < 2} {
    set lower $north_lower
    set upper $north_upper
  }
  if {$carrier % 2 == 0} {
    place_macro -macro_name [$inst getName] -location [list $x $lower] -orientation R0 -exact
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $upper] -orientation MX -exact
  }
}

# Score SRAMs
# A above banks 0 and 1, B above banks 2 and 3, both in R0: the write port
# (din0) faces the banks' drain pins and the read port faces the arbiter.
set score_row [sram_bottom [expr {$bank_top + $score_channel}] $score_height]
if {$arrangement eq "north_scores"} {
  set score_row [sram_bottom [expr {$notch_bottom + $sram_edge_clearance}] $score_height]
} elseif {$arrangement eq "split_replays"} {
  set score_row [sram_bottom [expr {$bank_top + 200.0}] $score_height]
}
set scores [instances_of sky130_sram_1kbyte_1rw1r_32x256_8]
if {[llength $scores] != 2} {
  error "expected 2 score SRAMs, found [llength $scores]"
}
foreach inst $scores {
  regexp {u_score(\d)} [$inst getName] -> engine
  set pair_center [expr {$core_left + (2 * $engine + 1) * ($bank_width + $bank_gap) - $bank_gap / 2}]
  set x [snap [expr {$pair_center - $score_width / 2}] $site_width]
  place_macro -macro_name [$inst getName] -location [list $x $score_row] -orientation R0 -exact
}
if {$core_left + $bank_width + $bank_gap / 2 - $score_width / 2 < $core_left + $sram_edge_clearance} {
  error "score SRAM A is closer than $sram_edge_clearance um to the west edge"
}

foreach inst [concat $banks $replays $scores] {
  $inst setPlacementStatus FIRM
}

# Soft blockages
# Only channel parts that face no macro pin are blocked, so every pin edge
# keeps a free strip for its capture flops and buffers.
proc block_unpinned {x1 y1 x2 y2} {
  set margin 20.0
  set vertical [expr {($y2 - $y1) > ($x2 - $x1)}]
  set spans {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set box [$iterm getBBox]
      set left [microns [$box xMin]]
      set bottom [microns [$box yMin]]
      set right [microns [$box xMax]]
      set top [microns [$box yMax]]
      if {$right < $x1 - 1 || $left > $x2 + 1 || $top < $y1 - 1 || $bottom > $y2 + 1} {
        continue
      }
      if {$vertical} {
        lappend spans [list [expr {$bottom - $margin}] [expr {$top + $margin}]]
      } else {
        lappend spans [list [expr {$left - $margin}] [expr {$right + $margin}]]
      }
    }
  }
  set start [expr {$vertical ? $y1 : $x1}]
  set end [expr {$vertical ? $y2 : $x2}]
  foreach span [lsort -real -index 0 $spans] {
    lassign $span low high
    if {$low - $start >= $margin} {
      if {$vertical} {
        create_blockage -region [list $x1 $start $x2 [expr {min($low, $end)}]] -soft
      } else {
        create_blockage -region [list $start $y1 [expr {min($low, $end)}] $y2] -soft
      }
    }
    set start [expr {max($start, $high)}]
  }
  if {$end - $start >= $margin} {
    if {$vertical} {
      create_blockage -region [list $x1 $start $x2 $end] -soft
    } else {
      create_blockage -region [list $start $y1 $end $y2] -soft
    }
  }
}

# Between banks, beside the block and in its channels
for {set carrier 0} {$carrier < 3} {incr carrier} {
  set x [expr {$core_left + ($carrier + 1) * $bank_width + $carrier * $bank_gap}]
  block_unpinned $x $core_bottom [expr {$x + $bank_gap}] $bank_top
}
if {$arrangement eq "split_replays"} {
  block_unpinned [expr {$west_column + $replay_width}] $north_lower $notch_left [expr {$north_upper + $replay_height}]
  block_unpinned $west_column [expr {$north_lower + $replay_height}] [expr {$west_column + $replay_width}] $north_upper
  block_unpinned $east_column [expr {$lower_row + $replay_height}] [expr {$east_column + $replay_width}] $upper_row
} else {
  block_unpinned $bank_row_right $lower_row $west_column [expr {$lower_row + $replay_height}]
  block_unpinned [expr {$west_column + $replay_width}] $lower_row $east_column [expr {$upper_row + $replay_height}]
  block_unpinned $west_column [expr {$lower_row + $replay_height}] [expr {$east_column + $replay_width}] $upper_row
}

# Pins
# Pins sit on the routing tracks, evenly spread over their stretch of edge,
# on met3 along vertical edges and met2 along horizontal ones.
proc spread_pins {names edge fixed from to} {
  set block [ord::get_db_block]
  if {$edge in {west notch_west}} {
    set layer met3
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set tracks [$grid getGridY]
    set size {1.0 0.3}
  } else {
    set layer met2
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set tracks [$grid getGridX]
    set size {0.28 1.0}
  }
  set offset [microns [lindex $tracks 0]]
  set pitch [microns [expr {[lindex $tracks 1] - [lindex $tracks 0]}]]
  set step [expr {($to - $from) / [llength $names]}]
  set index 0
  foreach name $names {
    set along [expr {$offset + round(($from + ($index + 0.5) * $step - $offset) / $pitch) * $pitch}]
    if {$edge in {west notch_west}} {
      place_pin -pin_name $name -layer $layer -location [list $fixed $along] -pin_size $size
    } else {
      place_pin -pin_name $name -layer $layer -location [list $along $fixed] -pin_size $size
    }
    incr index
  }
}

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return [lsort -dictionary -unique $names]
}

# Symbols on the west edge, carrier 0 lowest, from the bank row up
set symbol_pins {}
for {set carrier 0} {$carrier < 4} {incr carrier} {
  lappend symbol_pins {*}[port_names sym${carrier}_*]
}
spread_pins $symbol_pins west 0.5 [expr {$bank_top + 20}] [expr {$score_row + $score_height / 2}]

# Viterbi hand-off on the notch's south edge, each pair of carriers over its
# replay column
set notch_pin_y [expr {$die_notch_bottom - 0.5}]
if {$arrangement eq "split_replays"} {
  spread_pins [concat [port_names vit0_*] [port_names vit1_*]] notch_west [expr {$die_notch_left - 0.5}] \
    [expr {$die_notch_bottom + 20}] [expr {$north_upper + $replay_height}]
} else {
  spread_pins [concat [port_names vit0_*] [port_names vit1_*]] south $notch_pin_y \
    [expr {max($die_notch_left, $west_column) + 20}] [expr {$west_column + $replay_width}]
}
spread_pins [concat [port_names vit2_*] [port_names vit3_*]] south $notch_pin_y \
  $east_column [expr {$east_column + $replay_width}]

# Clocks, resets, scan, ring and lock status on the south edge east of the
# banks. Clocks, resets and test_mode come first, nearest the banks: they
# reach every register of both legs, and the bank reset pins are the
# farthest loads.
set south_pins [concat \
  [port_names {clk_core rst_core_n test_mode clk_ring rst_ring_n}] \
  [port_names {scan_in* scan_en scan_out*}] \
  [port_names {ring_in_* ring_out_*}] \
  [port_names lock*]]
spread_pins $south_pins south 0.5 [expr {$bank_row_right + 20}] [expr {$die_width - 20}]

foreach bterm [$design_block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
    error "port [$bterm getName] has no place on the outline"
  }
}

# Taps
# Macros are flush with the core edge or at least 40 um from anything, so
# no row beside them is shorter than the tap distance.
tapcell -distance $tap_distance -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 \
  -halo_width_x 2 -halo_width_y 2

# Read data capture
# A dout pin may drive 27.6 fF, about 200 um of wire, and nothing may stand
# between it and its capture flop. Each capture flop is therefore placed
# here and fixed, in one of the three rows along the macro's data edge and
# as nearly straight across from its pin as the taps allow. Every slot is
# wide enough for the flop's largest size, so that repair can still resize
# it in place, and the dout net is kept from buffering.
proc capture_flop {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return NULL
  }
  set sinks {}
  foreach other [$net getITerms] {
    if {$other ne $iterm} {
      lappend sinks $other
    }
  }
  set sink [lindex $sinks 0]
  if {[llength $sinks] != 1 || ![[[$sink getInst] getMaster] isSequential] || [[$sink getMTerm] getName] ne "D"} {
    return NULL
  }
  return [$sink getInst]
}

proc rows_along {inst side count} {
  set macro [$inst getBBox]
  set found {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box xMax] <= [$macro xMin] || [$box xMin] >= [$macro xMax]} {
      continue
    }
    if {$side eq "north" && [$box yMin] >= [$macro yMax]} {
      lappend found [list [expr {[$box yMin] - [$macro yMax]}] $row]
    } elseif {$side eq "south" && [$box yMax] <= [$macro yMin]} {
      lappend found [list [expr {[$macro yMin] - [$box yMax]}] $row]
    }
  }
  set rows {}
  set levels {}
  foreach entry [lsort -integer -index 0 $found] {
    lassign $entry distance row
    if {[llength $levels] == $count && $distance ni $levels} {
      break
    }
    if {$distance ni $levels} {
      lappend levels $distance
    }
    lappend rows $row
  }
  return $rows
}

proc occupied {row} {
  set box [$row getBBox]
  set taken {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isPlaced]} {
      continue
    }
    set other [$inst getBBox]
    if {[$other yMin] < [$box yMax] && [$other yMax] > [$box yMin] && [$other xMax] > [$box xMin] && [$other xMin] < [$box xMax]} {
      lappend taken [list [$other xMin] [$other xMax]]
    }
  }
  return $taken
}

proc place_capture_flops {inst} {
  global site_width
  set site [ord::microns_to_dbu $site_width]
  set slot [expr {[[[ord::get_db] findMaster sky130_fd_sc_hd__sdfxtp_4] getWidth] + $site}]
  set placed 0
  foreach port {0 1} {
    set pins {}
    for {set bit 0} {$bit < 32} {incr bit} {
      set iterm [$inst findITerm "dout${port}\[$bit\]"]
      set flop [capture_flop $iterm]
      if {$flop eq "NULL"} {
        puts "Warning: [$inst getName]/dout${port}\[$bit\] does not drive exactly one flop"
        continue
      }
      set box [$iterm getBBox]
      lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] $flop [$iterm getNet]]
    }
    if {![llength $pins]} {
      continue
    }
    set side [expr {[lindex $pins 0 1] > [[$inst getBBox] yMin] ? "north" : "south"}]
    set rows [rows_along $inst $side 3]
    set taken {}
    foreach row $rows {
      dict set taken $row [occupied $row]
    }
    foreach pin [lsort -integer -index 0 $pins] {
      lassign $pin pin_x pin_y flop net
      set width [[$flop getMaster] getWidth]
      set best ""
      for {set step 0} {$step < 80 && $best eq ""} {incr step} {
        set shift [expr {($step % 2 ? -1 : 1) * (($step + 1) / 2) * $site}]
        foreach row $rows {
          set box [$row getBBox]
          set origin [$box xMin]
          set x [expr {$origin + (($pin_x - $width / 2 - $origin) / $site) * $site + $shift}]
          if {$x < [$box xMin] || $x + $slot > [$box xMax]} {
            continue
          }
          set free 1
          foreach interval [dict get $taken $row] {
            lassign $interval low high
            if {$x < $high && $x + $slot > $low} {
              set free 0
              break
            }
          }
          if {$free} {
            set best [list $row $x]
            break
          }
        }
      }
      if {$best eq ""} {
        puts "Warning: no slot for [$flop getName] beside [$inst getName]"
        continue
      }
      lassign $best row x
      $flop setOrient [$row getOrient]
      $flop setLocation $x [[$row getBBox] yMin]
      $flop setPlacementStatus FIRM
      $net setDoNotTouch 1
      dict lappend taken $row [list $x [expr {$x + $slot}]]
      incr placed
    }
  }
  puts "[$inst getName]: $placed capture flops placed"
}

foreach inst [concat $replays $scores] {
  place_capture_flops $inst
}

source [file join [file dirname [info script]] pdn.tcl]
