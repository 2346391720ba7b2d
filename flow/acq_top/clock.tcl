# Top clock tree

source flow/acq_top/clock_procs.tcl

set block_db [ord::get_db_block]
set core_clock_port [$block_db findBTerm clk_core]

# Capture flops
# The floorplan fixes the read data capture flops beside their SRAM pins for
# placement. Timing repair on the global routes stopped when it came to
# change one's origin (ODB-0359), so from here on they are only placed, and
# legalization moves them no further than their slots, which leave room for
# the largest size.
foreach inst [$block_db getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && [[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

# Macro clock pins
# The tree builder puts macros and clock gates on a tree of their own, and
# ignores clock latency set on pins. The bank and SRAM clock pins therefore
# come off clk_core while the register tree is built, and each is driven
# afterwards at the arrival it needs.
set bank_clock_pins {}
set sram_clock_pins {}
foreach iterm [[$core_clock_port getNet] getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq "acq_bank"} {
    lappend bank_clock_pins $iterm
  } elseif {[[$inst getMaster] isBlock]} {
    lappend sram_clock_pins $iterm
  }
}
foreach iterm [concat $bank_clock_pins $sram_clock_pins] {
  $iterm disconnect
}

# Register tree
# Clock gates are clustered four at a time within 150 um. With the default
# clusters, up to 1.4 mm across, their registers spread over 1.2 ns at ss.
# The tree's nets keep the default routing rule. With the builder's double
# spacing on its 180 upper nets, which gather at the inner corner of the L
# on met3 and met4, global routing still overflowed in 145 cells after 20
# of the rules had been dropped, and without them it had no overflow.
clock_tree_synthesis \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -sink_clustering_enable \
  -macro_clustering_size 4 \
  -macro_clustering_max_diameter 150 \
  -apply_ndr none \
  -repair_clock_nets

# Clock gates beside their registers
# Placement puts a clock gate near the logic of its enable, in run 029 up to
# 784 um from the registers that it clocks (28 of the 75 gates more than
# 100 um away). The gate then drove that wire itself: u_replay3.u_depuncture's
# stage gate, 394 um from its 12 registers, had 0.8 ns of slew at its output
# at ss, its registers came 2.2 ns after the free ones and hold missed by
# 1.19 ns after the stage's repair (runs 026 and 029). The tree builder
# moves each gate to the mean place of its registers, but that can fall on
# a macro: this gate's registers lie both above and below an SRAM, and
# legalization took the gate 213 um down from there and the root buffer of
# its gated tree 213 um up. Once the tree is built, each gate therefore
# moves to the register nearest to its registers' mean place, and so does
# the root buffer of its gated tree where it has one. The enable crosses
# the distance instead, within the cycle that its setup check against the
# gate allows. Legalization follows the stage's repair.
set gates_moved 0
foreach inst [$block_db getInsts] {
  if {![string match "*dlclkp*" [[$inst getMaster] getName]]} {
    continue
  }
  set gated_net [[$inst findITerm GCLK] getNet]
  set places [lmap iterm [lindex [tree_sinks $gated_net] 0] {[$iterm getInst] getLocation}]
  if {![llength $places]} {
    continue
  }
  set mean_x [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 0}]] / double([llength $places])}]
  set mean_y [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 1}]] / double([llength $places])}]
  lassign [lindex [lsort -real -index 0 [lmap place $places {
    list [expr {abs([lindex $place 0] - $mean_x) + abs([lindex $place 1] - $mean_y)}] {*}$place
  }]] 0] distance x y
  $inst setLocation $x $y
  set buffers {}
  foreach iterm [$gated_net getITerms] {
    set load [$iterm getInst]
    if {[$iterm isInputSignal] && ![[$load getMaster] isSequential]} {
      lappend buffers $load
    }
  }
  if {[llength $buffers] == 1} {
    [lindex $buffers 0] setLocation $x $y
  }
  incr gates_moved
}
puts "Clock gates: $gates_moved moved beside their registers"

# Buffer at the clock pin
# The tree's root stands amid the sinks, 760 um from the pin. Driven from the
# pin, that wire took 1.8 ns at ss.
lassign [pin_center $core_clock_port] port_x port_y
set core_bottom [ord::dbu_to_microns [[$block_db getCoreArea] yMin]]
insert_buffer -net clk_core -buffer_cell sky130_fd_sc_hd__clkbuf_16 \
  -location [list $port_x $core_bottom] -buffer_name clock_input_buffer -net_name clk_core_root
set root_buffer [[lindex [[$core_clock_port getNet] getITerms] 0] getInst]
set root_net [[$root_buffer getFirstOutput] getNet]

# The register tree hangs on a buffer of its own beside the clock pin, in
# front of which delay can go without driving the long wire to the tree
set tree_loads {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend tree_loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
}
insert_buffer -net [$root_net getName] -load_pins $tree_loads -buffer_cell sky130_fd_sc_hd__clkbuf_16 \
  -location [list $port_x [expr {$core_bottom + 2.72}]] -buffer_name clock_tree_root -net_name clk_core_tree
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal]} {
    set tree_root [$iterm getInst]
  }
}


# Gated groups
# The tree builder balances a gate's registers against the free ones only
# roughly: after it, the groups' mean arrivals spread from 0.7 ns before the
# free registers to 0.1 ns after them at ss. A group that comes out more
# than 0.1 ns late gets a buffer in front of its gate, which then climbs
# the tree. Every group that is early gets delay cells in front of its gate
# or of that buffer.
lassign [tree_sinks [[$tree_root getFirstOutput] getNet]] free_registers gates
update_arrivals
set free_mean [dict get [mean_arrival $free_registers] $slow_corner]
set entries {}
set late_entries {}
foreach gate $gates {
  set registers [lindex [tree_sinks [[$gate findITerm GCLK] getNet]] 0]
  set pad_pin [$gate findITerm CLK]
  if {[dict get [mean_arrival $registers] $slow_corner] > $free_mean + 0.1} {
    set driver [[$pad_pin getNet] getFirstOutput]
    set pad_pin [[buffer_loads [list $pad_pin] {*}[pin_center $driver] clock_gate_feed] findITerm A]
    lappend late_entries [list $pad_pin $registers $free_registers 0.0]
  }
  lappend entries [list $pad_pin $registers $free_registers 0.0]
}
climb $late_entries
puts "Clock gates: [llength $late_entries] moved up the tree, [balance $entries] delay cells over [llength $gates] gates"

# SRAM clock pins
# Each pin gets a buffer of its own, beside the driver of the leaf net
# nearest to the pin, so that the wire to the pin loads no net of the tree.
# A pin that comes out later than the mean of its capture registers moves
# with its buffer one level up the tree, and one that comes out early gets
# delay cells in front of its buffer.
set leaf_nets {}
foreach iterm $free_registers {
  set net [$iterm getNet]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match "*clkbuf*" [[[$driver getInst] getMaster] getName]]} {
    dict set leaf_nets $net [pin_center $driver]
  }
}

set sram_entries {}
foreach iterm $sram_clock_pins {
  set inst [$iterm getInst]
  regexp {clk(\d)} [[$iterm getMTerm] getName] -> port
  set registers {}
  for {set bit 0} {$bit < 32} {incr bit} {
    foreach sink [[[$inst findITerm "dout${port}\[$bit\]"] getNet] getITerms] {
      if {[$sink isInputSignal] && [[[$sink getInst] getMaster] isSequential]} {
        lappend registers [[$sink getInst] findITerm CLK]
      }
    }
  }
  lassign [pin_center $iterm] x y
  set feed [nearest_net $leaf_nets $x $y]
  connect_pin [$feed getName] [lindex [pin_names [list $iterm]] 0]
  estimate_parasitics -placement
  set buffer [buffer_loads [list $iterm] {*}[pin_center [$feed getFirstOutput]] sram_clock_pin]
  lappend sram_entries [list [$buffer findITerm A] [list $iterm] $registers 0.0]
}

climb $sram_entries
puts "SRAM clock pins: [balance $sram_entries] delay cells over [llength $sram_clock_pins] pins"

# Bank clock pins
# Each bank pin is driven early by the bank's own insertion delay to its
# port registers, so that those line up with the top registers that talk to
# the bank. The delay is the mean arrival at the bank's 31 port registers
# from an ideal edge at its clock pin, as scripts/bank_port_skew.tcl measures
# it on the routed bank without the SDC's driving cell. A trunk runs north
# from the clock pin through the channel east of the banks and west along
# their north edges, then splits for each pair of banks and ends in a buffer
# at each bank pin.
set bank_pins {}
foreach iterm $bank_clock_pins {
  connect_pin [$root_net getName] [lindex [pin_names [list $iterm]] 0]
  dict set bank_pins [[$iterm getInst] getName] $iterm
}
estimate_parasitics -placement
set bank_names [lsort [dict keys $bank_pins]]
set pin_x {}
foreach name $bank_names {
  lassign [pin_center [dict get $bank_pins $name]] x pin_y
  lappend pin_x $x
}
set trunk_y [expr {$pin_y + 10.0}]
set all_bank_pins [dict values $bank_pins]
set trunk [buffer_loads $all_bank_pins $port_x $trunk_y bank_clock_trunk]
buffer_loads $all_bank_pins [expr {([lindex $pin_x 1] + [lindex $pin_x 2]) / 2}] $trunk_y bank_clock_split
foreach pair {{0 1} {2 3}} {
  set iterms [lmap index $pair {dict get $bank_pins [lindex $bank_names $index]}]
  buffer_loads $iterms [expr {([lindex $pin_x [lindex $pair 0]] + [lindex $pin_x [lindex $pair 1]]) / 2}] $trunk_y bank_clock_pair
}
set bank_buffers {}
foreach name $bank_names {
  set iterm [dict get $bank_pins $name]
  lassign [pin_center $iterm] x y
  dict set bank_buffers $name [buffer_loads [list $iterm] $x [expr {$y + 3.0}] bank_clock_pin]
}


set facing {}
foreach name $bank_names {
  dict set facing $name [facing_registers [$block_db findInst $name]]
}

# When the trunk alone brings a bank pin later than its target, the register
# tree waits behind delay cells at its root until none is
set root_delays 0
for {set round 0} {$round < 8} {incr round} {
  update_arrivals
  set late 0.0
  foreach name $bank_names {
    set target [expr {[dict get [mean_arrival [dict get $facing $name]] $slow_corner] - [dict get $bank_port_insertion_ns $slow_corner]}]
    set late [expr {max($late, [dict get [rise_arrival [dict get $bank_pins $name]] $slow_corner] - $target)}]
  }
  if {$late <= $balance_tolerance || [insert_delay [list [$tree_root findITerm A]] $late] eq ""} {
    break
  }
  incr root_delays
  estimate_parasitics -placement
}
set bank_entries {}
foreach name $bank_names {
  lappend bank_entries [list [[dict get $bank_buffers $name] findITerm A] [list [dict get $bank_pins $name]] \
    [dict get $facing $name] [dict get $bank_port_insertion_ns $slow_corner]]
}
puts "Bank clock pins: $root_delays delay cells at the register tree root, [balance $bank_entries] at the bank pins"

# Ring clock
# In scan shift both clock pins carry the tester's one waveform, and the
# paths between the domains are timed as on one clock. The ring tree is
# therefore delayed at its root to the core registers' mean arrival: 2.8 ns
# apart at ss, they failed hold by up to 2.1 ns in that mode.
# A buffer beside the ring clock pin drives the wire to the ring tree's
# root. Without it the pin drove that wire itself, with its antenna diodes,
# at 1.12 ns of slew on extracted parasitics at ss (run 029).
set ring_port [$block_db findBTerm clk_ring]
set ring_root [[lindex [[$ring_port getNet] getITerms] 0] getInst]
lassign [pin_center $ring_port] ring_x ring_y
set core_box [$block_db getCoreArea]
set ring_x [expr {min(max($ring_x, [ord::dbu_to_microns [$core_box xMin]] + 5.0), [ord::dbu_to_microns [$core_box xMax]] - 5.0)}]
set ring_y [expr {min(max($ring_y, [ord::dbu_to_microns [$core_box yMin]] + 2.72), [ord::dbu_to_microns [$core_box yMax]] - 5.44)}]
set ring_loads {}
foreach iterm [[$ring_port getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    lappend ring_loads [lindex [pin_names [list $iterm]] 0]
  }
}
insert_buffer -net [[$ring_port getNet] getName] -load_pins $ring_loads -buffer_cell sky130_fd_sc_hd__clkbuf_16 \
  -location [list $ring_x $ring_y] -buffer_name ring_input_buffer -net_name clk_ring_root
set ring_registers [lindex [tree_sinks [[$ring_root getFirstOutput] getNet]] 0]
puts "Ring clock: [balance [list [list [$ring_root findITerm A] $ring_registers $free_registers 0.0]]] delay cells at its root"

# Balance as built, with placement parasitics
update_arrivals
set report [open $build/reports/4_cts_clock.rpt w]
foreach scene [list $slow_corner $fast_corner] {
  set free [dict get [mean_arrival $free_registers] $scene]
  puts $report [format "%s free_registers_ns %.3f" $scene $free]
  set gate_means {}
  foreach gate $gates {
    lappend gate_means [dict get [mean_arrival [lindex [tree_sinks [[$gate findITerm GCLK] getNet]] 0]] $scene]
  }
  puts $report [format "%s ring_registers_ns %.3f" $scene [dict get [mean_arrival $ring_registers] $scene]]
  puts $report [format "%s gated_groups_ns %.3f %.3f" $scene [tcl::mathfunc::min {*}$gate_means] [tcl::mathfunc::max {*}$gate_means]]
  foreach name $bank_names {
    set compensated [expr {[dict get [rise_arrival [dict get $bank_pins $name]] $scene] + [dict get $bank_port_insertion_ns $scene]}]
    set arrivals [lmap iterm [dict get $facing $name] {dict get [rise_arrival $iterm] $scene}]
    puts $report [format "%s %s compensated_ns %.3f facing_ns %.3f %.3f mean %.3f" $scene $name $compensated \
      [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [dict get [mean_arrival [dict get $facing $name]] $scene]]
  }
  foreach entry $sram_entries {
    lassign $entry pad_pin moved reference
    puts $report [format "%s %s pin_ns %.3f capture_ns %.3f" $scene [pin_names $moved] \
      [dict get [mean_arrival $moved] $scene] [dict get [mean_arrival $reference] $scene]]
  }
}
close $report
