# Post-route ECO: repair on extracted parasitics of the routed database
#
# The routing stage repairs on global route estimates. Detailed routing then
# takes some long nets round the macros, and their extracted slews and delays
# come out well above the estimates (run 024: 23 pins over the slew limit,
# worst 2.73 ns on a net detoured about 1 mm). This stage first routes again
# the nets that detailed routing took far round (wire more than twice the
# pins' spread plus 150 um), then extracts the database at the slow and fast
# corners, repairs slew, capacitance, setup and hold on those parasitics,
# lets only the new and resized cells move, and routes again only the nets
# whose pins changed or moved; then extracts once more and repairs again.
#
# In: build/BLOCK/5_route.odb. Out: build/BLOCK/5_1_eco.odb and the report
# build/BLOCK/reports/5_1_eco.rpt with the figures before repair and what
# the repair changed, and reports/5_1_eco_detours.rpt with each rerouted
# net's wire length before and after.

source flow/load.tcl

# Slow and fast corners
source flow/scenes.tcl

# Rounds after the first run in sessions of their own (see Rounds below):
# ECO_ROUND gives the round, ECO_ROUND_DB the database that the round before
# wrote. ECO_SOURCE_DB names another routed database for a trial of this stage.
set eco_rounds 3
set eco_round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
if {$eco_round > 1} {
  set stage_db $::env(ECO_ROUND_DB)
} else {
  set stage_db [expr {[info exists ::env(ECO_SOURCE_DB)] ? $::env(ECO_SOURCE_DB) : "$build/5_route.odb"}]
}
source flow/routed_setup.tcl

# Extracted parasitics, the same rules as the final stage: maximum RC at the
# slow corner, minimum at the fast one. Extraction runs in a child session
# (flow/extract.tcl), because it rewrites the wires of the database that it
# reads, and this session routes its database again.
file mkdir $build/objects
proc extract_corners {tag database} {
  global build slow_corner fast_corner scenes scene_corner
  set prefix $build/objects/5_1_eco_$tag
  exec env EXTRACT_DB=$database EXTRACT_PREFIX=$prefix \
    EXTRACT_CORNERS=[list $slow_corner max $fast_corner min] \
    openroad -no_init -exit flow/extract.tcl > $build/reports/5_1_eco_extract_$tag.log 2>@1
  foreach scene $scenes {
    read_spef -corner $scene ${prefix}_[dict get $scene_corner $scene].spef
  }
}

# Worst slacks at each corner and the pins over their slew or capacitance limit
proc eco_figures {} {
  global scenes
  set figures {}
  foreach scene $scenes {
    set scene_object [sta::find_scene $scene]
    foreach {side kind} {max setup min hold} {
      dict set figures ${scene}_${kind}_wns_ns \
        [format %.3f [sta::time_sta_ui [sta::worst_slack_scene $scene_object $side]]]
      dict set figures ${scene}_${kind}_tns_ns \
        [format %.3f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene_object $side]]]
    }
  }
  dict set figures slew_violations [sta::max_slew_violation_count]
  dict set figures capacitance_violations [sta::max_capacitance_violation_count]
  return $figures
}

# Each net's pins and their places, to find the nets that the repair changed
proc net_signatures {} {
  set signatures {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] \
        [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [list PORT [$bterm getName]]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# Global routes are needed in the session before repair: the global router
# follows every netlist change that repair makes, and crashed when it had no
# routes (signal 11 in addDirtyNet). They are made after the detoured wires
# below are removed.

# The detailed router can stop on a pin of an untouched net next to a new,
# moved or rerouted cell (DRT-1231, no access point; run 029 on
# u_replay1.u_writer.write_select_n_reg/SCE). That net's wire goes too, and
# the router starts again.
set access_retries 0
proc route_eco {} {
  global route_arguments access_retries
  while 1 {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$route_arguments} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    if {![regexp {Pin (\S+) does not have access point} $log -> pin_name] || $access_retries >= 20} {
      error $message
    }
    set pin [get_pins $pin_name]
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "ECO: wire of [$net getName] removed for pin $pin_name, routing again"
    incr access_retries
  }
}

# Nets that repair_design leaves over the slew limit
# On a two-pin net that routing took round it neither resized the largest
# driver nor buffered (run 041: an o21ai_4 at 1.014 ns into a buffer 145 um
# away). Each such signal net gets a buffer midway between its driver and
# its loads, which splits the wire.
proc buffer_slow_nets {} {
  utl::redirectStringBegin
  report_check_types -max_slew -violators
  set violations [utl::redirectStringEnd]
  set block [ord::get_db_block]
  set nets {}
  foreach line [split $violations "\n"] {
    if {![regexp {^(\S+)/(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> inst_name pin_name]} {
      continue
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    set net [[$inst findITerm $pin_name] getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch] && $net ni $nets} {
      lappend nets $net
    }
  }
  foreach net $nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set loads {}
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        set box [$iterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
      }
    }
    if {![llength $loads]} {
      continue
    }
    set box [$driver getBBox]
    set x [expr {(([$box xMin] + [$box xMax]) / 2.0 + [tcl::mathop::+ {*}$xs] / [llength $xs]) / 2.0}]
    set y [expr {(([$box yMin] + [$box yMax]) / 2.0 + [tcl::mathop::+ {*}$ys] / [llength $ys]) / 2.0}]
    insert_buffer -net [$net getName] -load_pins $loads -buffer_cell sky130_fd_sc_hd__buf_4 \
      -location [list [ord::dbu_to_microns [expr {round($x)}]] [ord::dbu_to_microns [expr {round($y)}]]] \
      -buffer_name slew_buffer -net_name slew_buffer_net
  }
  puts "ECO: [llength $nets] nets over the slew limit buffered"
}

# Detoured nets routed again
# Detailed routing met a crowded strip above the banks and took some nets
# far round it: one trunk net of the register tree ran 2,702 um for 394 um
# of pin spread, down a channel between banks, along the die's bottom edge
# and up the next channel, and brought half the registers 0.6 ns late (run
# 030). Routed again once everything else stands, with fresh global routes,
# it took 480 um. Every net whose wire is more than twice its pins' spread
# plus 150 um loses its wire and is routed again here, before extraction.
proc wire_length {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set length 0
  set previous {}
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set previous {}
    } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {[llength $previous]} {
        set length [expr {$length + abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
      }
      set previous $point
    }
  }
  return [ord::dbu_to_microns $length]
}
proc pin_spread {net} {
  set xs {}
  set ys {}
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    set box [$term getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  return [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}
# The first round's session routes the detoured nets again and extracts;
# each later round's session extracts the database that the round before
# wrote.
set carried $build/objects/5_1_eco_carried.tcl
source flow/grt_layers.tcl
if {$eco_round == 1} {
  set detoured {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} {
      continue
    }
    set length [wire_length [$net getWire]]
    set spread [pin_spread $net]
    if {$length > 2.0 * $spread + 150.0} {
      lappend detoured [list [$net getName] [format %.0f $length] [format %.0f $spread]]
      odb::dbWire_destroy [$net getWire]
    }
  }
  # Global routes come after the wires go: with them in place, the global
  # router followed the old detours and the nets came back as long as before.
  global_route
  set route_arguments [list -output_drc $build/reports/5_1_eco_detour_drc.rpt -verbose 1]
  set detour_report [open $build/reports/5_1_eco_detours.rpt w]
  puts $detour_report "net routed_um_before pin_spread_um routed_um_after"
  if {[llength $detoured]} {
    route_eco
    foreach entry $detoured {
      puts $detour_report "$entry [format %.0f [wire_length [[[ord::get_db_block] findNet [lindex $entry 0]] getWire]]]"
    }
  }
  close $detour_report
  set rerouted_db $build/objects/5_1_eco_rerouted.odb
  write_db $rerouted_db
  extract_corners before $rerouted_db
  set before [eco_figures]
  report_check_types -max_slew -max_capacitance -violators > $build/reports/5_1_eco_electrical_before.rpt
  report_checks -path_delay max -scenes $slow_corner -group_path_count 5 -fields {slew cap fanout} \
    -digits 3 > $build/reports/5_1_eco_setup_before.rpt
  set rerouted_total 0
} else {
  source $carried
  extract_corners round$eco_round $stage_db
  puts "ECO round $eco_round: [eco_figures]"
}

# Rounds
# Three rounds: the first makes the block's edits and repairs; each later
# one extracts the result again and repairs on it. The first round times the
# nets that it changed on global route estimates, and a clock net split
# round an SRAM came out later than those (run 032: a 0.265 ns hold miss
# that the round did not see). After two rounds two pins were still 14 ps
# over the slew limit in run 041. Each round after the first runs in a
# session of its own, which the round before starts on the database that it
# wrote: run 042's third round, in the first round's session, stopped in
# repair_design on a net whose global route reached 1 of its 4 loads
# (RSZ-0074), where a new session on the same database repaired it. The
# global routes of a session that has routed, mended antennas and filled
# no longer match its database.
set signatures_before [net_signatures]
set masters_before {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# Repair on the extracted parasitics
# Fill and decap come out first so that new buffers find room. The repair
# keeps small margins, since these parasitics are the ones sign-off reads.
# The global router takes each changed net as dirty and routes it again at
# the end of the round; the others keep the extracted parasitics.
remove_fillers
# A later round's session takes its global routes anew from its database;
# the first round's come from the detour pass.
if {$eco_round > 1} {
  global_route
}
global_route -start_incremental

# A block's own edits (its first-round edits, and block_round_edits for
# every round, where the edits define it)
if {[file exists flow/$block/eco_edits.tcl]} {
  source flow/$block/eco_edits.tcl
}
if {[info procs block_round_edits] ne ""} {
  block_round_edits $eco_round
}

# The margin covers the step from the changed nets' estimates to their
# extraction: at 10% two signal pins came out 16 ps over (run 041).
with_free_constants {
  repair_design -slew_margin 20 -cap_margin 20
}
buffer_slow_nets

# Setup repair keeps to resizing and pin swaps. Buffer removal crashed the
# resizer (signal 11 in stitchTrees, run 029), and rebuffering stopped on
# nets whose global routes missed a pin (RSZ-0074, runs 029 and 030); each
# would also move more wires. Hold repair inserts its delay buffers.
repair_timing -setup -hold -setup_margin 0.05 -hold_margin 0.05 -repair_tns 100 \
  -skip_buffer_removal -skip_buffering -skip_gate_cloning

# Only new and resized cells move: the others are locked around legalisation
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters_before $name]
      && [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Routing again for the nets whose pins changed or moved
set signatures_after [net_signatures]
set rerouted 0
dict for {name pins} $signatures_after {
  if {![dict exists $signatures_before $name] || [dict get $signatures_before $name] ne $pins} {
    set net [[ord::get_db_block] findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
}
global_route -end_incremental -congestion_report_file $build/reports/5_1_eco_congestion.rpt

# Fill, detailed route and antennas, as in the routing stage
source flow/fill.tcl
fill_free_sites
set route_arguments [list -output_drc $build/reports/5_1_eco_drc.rpt -verbose 1]

route_eco
set antenna_rounds [antenna_rounds route_eco]
lassign [routed_violations $build/reports/5_1_eco_antennas.rpt] route_violations antenna_violations
incr rerouted_total $rerouted
if {$eco_round == 1} {
  set masters_initial $masters_before
}

# The next round, in a session of its own, which writes the stage's database
if {$eco_round < $eco_rounds} {
  set round_db $build/objects/5_1_eco_round$eco_round.odb
  write_db $round_db
  set channel [open $carried w]
  foreach name {before masters_initial detoured access_retries rerouted_total stage_start} {
    puts $channel [list set $name [set $name]]
  }
  close $channel
  exec env ECO_ROUND=[expr {$eco_round + 1}] ECO_ROUND_DB=$round_db \
    openroad -no_init -exit flow/eco.tcl >@ stdout 2>@ stderr
  exit
}
set masters_before $masters_initial
set rerouted $rerouted_total
write_db $build/5_1_eco.odb

# The final stage extracts this database again and reports its timing and
# electrical figures (6_final.rpt, 6_final_electrical.rpt).

set added 0
set resized 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  if {![dict exists $masters_before $name]} {
    incr added
  } elseif {[dict get $masters_before $name] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
set report [open $build/reports/5_1_eco.rpt w]
dict for {name value} $before {
  puts $report "before_$name $value"
}
puts $report "cells_added $added"
puts $report "cells_resized $resized"
puts $report "nets_rerouted $rerouted"
puts $report "access_retries $access_retries"
puts $report "detoured_nets_rerouted [llength $detoured]"
puts $report "antenna_rounds $antenna_rounds"
puts $report "route_violations $route_violations"
puts $report "antenna_violations $antenna_violations"
puts $report "seconds [stage_seconds]"
close $report
