# Top edits in the post-route ECO, before its repair, sourced in every round:
# the clock split and balance in the first, the trim of the registers that
# talk to the banks (block_round_edits) in each

# Clock balanced again on the extraction
# The routing stage balances the bank pins and the ring tree on global
# route parasitics, on which a trunk net can run far round: in run 030 the
# bank clock trunk took 2,240 um, and the register tree's root was delayed
# to match; in run 035 (trial B) a trunk of the register tree brought its
# registers 1 ns late at ss, and the stage delayed the bank pins and the
# ring tree's root instead. The detour pass above routes such nets again
# (the bank trunk at about 950 um), and flat timing of run 033 then found
# the banks' port registers 0.43 to 0.59 ns before the top registers facing
# them at ss. So the balance is struck again here, on the extraction after
# the detour pass, by the clock stage's procedures: delay cells at the
# register tree's root while a bank or the ring tree is late, then in front
# of each bank pin buffer and of the ring tree's root where they are early.
# Delay only goes in; cells put in by an earlier stage stay. A net that a
# delay cell splits loses its extracted parasitics and counts its pins
# alone: the net in front of the cell is short at the root and the ring
# pin, and at the bank pins it is the pair net in front of two bank pin
# buffers, whose wire delay is then left out for both (tens of ps at ss).
set ::arrival_parasitics extracted
source flow/acq_top/clock_procs.tcl
source flow/acq_top/clock_split.tcl
set block_db [ord::get_db_block]

set tree_root ""
foreach inst [$block_db getInsts] {
  if {[string match "clock_tree_root*" [$inst getName]]} {
    set tree_root $inst
  }
}
if {$tree_root eq ""} {
  error "eco_edits.tcl: no clock_tree_root buffer in the database"
}
set free_registers {}
foreach iterm [lindex [tree_sinks [[$tree_root getFirstOutput] getNet]] 0] {
  if {![[[$iterm getInst] getMaster] isBlock]} {
    lappend free_registers $iterm
  }
}

set bank_entries {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block_db getInsts]] {
  if {[[$inst getMaster] getName] ne "acq_bank"} {
    continue
  }
  set pin [$inst findITerm clk_core]
  set buffer [[[$pin getNet] getFirstOutput] getInst]
  if {![string match "bank_clock_pin*" [$buffer getName]]} {
    error "eco_edits.tcl: [$inst getName]/clk_core is driven by [$buffer getName], not by its bank pin buffer"
  }
  lappend bank_entries [list [$buffer findITerm A] [list $pin] [facing_registers $inst] \
    [dict get $bank_port_insertion_ns $slow_corner]]
}
if {[llength $bank_entries] != 4} {
  error "eco_edits.tcl: expected 4 banks, found [llength $bank_entries]"
}

set ring_port_net [[$block_db findBTerm clk_ring] getNet]
set ring_pad_pin ""
foreach iterm [$ring_port_net getITerms] {
  if {[$iterm isInputSignal]} {
    set ring_pad_pin $iterm
  }
}
set ring_entry [list $ring_pad_pin [lindex [tree_sinks $ring_port_net] 0] $free_registers 0.0]

# Lateness of each entry at a corner: the moved pins' mean arrival, plus
# the offset, against the reference pins' mean arrival
proc entry_lateness {entry scene} {
  lassign $entry pad_pin moved reference offset
  return [expr {[dict get [mean_arrival $moved] $scene] + $offset - [dict get [mean_arrival $reference] $scene]}]
}
proc clock_figures {label channel} {
  global slow_corner fast_corner bank_entries ring_entry bank_port_insertion_ns
  update_arrivals
  foreach scene [list $slow_corner $fast_corner] {
    foreach entry [concat $bank_entries [list $ring_entry]] {
      lassign $entry pad_pin moved
      set offset [expr {$entry eq $ring_entry ? 0.0 : [dict get $bank_port_insertion_ns $scene]}]
      set name [expr {$entry eq $ring_entry ? "clk_ring_registers" : [lindex [pin_names $moved] 0]}]
      puts $channel [format "%s %s %s late_ns %.3f" $label $scene $name \
        [entry_lateness [lreplace $entry 3 3 $offset] $scene]]
    }
  }
  flush $channel
}

# The first round's edits
if {$eco_round == 1} {
  # Clock nets whose loads stand far apart, or far from their driver, split
  # (clock_split.tcl); 250 um of spread keeps each group on one side of an
  # SRAM
  set split_limit 250.0
  lassign [split_spread_nets [[$tree_root getFirstOutput] getNet] $split_limit] split_nets split_buffers
  set far_buffers [feed_far_gates $split_limit]
  set rehung [rehang_late_splits 500.0 $free_registers]
  set repeaters [repeat_split_feeds 500.0]
  puts "ECO: $split_nets clock nets split with $split_buffers buffers, $far_buffers buffers beside far gates, $rehung split buffers fed from higher in the tree, $repeaters repeaters on their feeds"

  # The report's "before" figures follow the split and precede the balance
  set clock_report [open $build/reports/5_1_eco_clock.rpt w]
  clock_figures before $clock_report

  set root_delays 0
  for {set root_round 0} {$root_round < 8} {incr root_round} {
    update_arrivals
    set late [tcl::mathfunc::max {*}[lmap entry [concat $bank_entries [list $ring_entry]] {entry_lateness $entry $slow_corner}]]
    if {$late <= $balance_tolerance || [insert_delay [list [$tree_root findITerm A]] $late] eq ""} {
      break
    }
    incr root_delays
  }
  puts $clock_report "delay_cells_root $root_delays"
  puts $clock_report "delay_cells_pins [balance [concat $bank_entries [list $ring_entry]]]"
  clock_figures after $clock_report
  close $clock_report
}

# Trim of the registers that talk to each bank (clock_trim.tcl), in every
# ECO round, each on its own extraction. The window is the specification's
# share of the 250 ps for the top registers that face a bank, about that
# bank's compensated pin arrival (100 ps; 100 more for the bank's port
# registers and 50 for corners and extraction).
source flow/acq_top/clock_trim.tcl
set trim_window 0.10
proc block_round_edits {round} {
  global bank_entries trim_window build
  set channel [open $build/reports/5_1_eco_clock.rpt a]
  talking_figures round${round}_before $bank_entries $channel
  puts $channel "round$round delay_cells_trim [trim_talking_registers $bank_entries $trim_window [expr {$round == 1}]]"
  talking_figures round${round}_after $bank_entries $channel
  close $channel
}
