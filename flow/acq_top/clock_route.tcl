# Top clock tree, second balance on global route parasitics
#
# The clock stage balances on placement parasitics, which read the long
# trunk to the bank pins and the capture trees along the SRAM edges too
# light. After extraction of run 023's tree, the banks' port registers came
# 0.48 to 0.55 ns after the top registers facing them at ss (0.18 to 0.20 ns
# at ff), while global route parasitics of the same tree agreed with
# extraction within 65 ps. So the routing stage measures the tree again on
# its global routes, before any repair, and adds delay where a group is
# early: at the register tree's root when the bank pins are late, and then
# in front of the bank pins and the ring tree's root.
#
# Arrivals on global routes cannot be brought up to date while cells go in
# (EST-0104, inconsistent parasitics state, once the global router is in
# its incremental mode). So each group's error is measured once on the
# global routes, as the difference between its lateness there and on
# placement parasitics, and the cells go in on placement parasitics towards
# a target shifted by that error.

set ::arrival_parasitics -global_routing
source flow/acq_top/clock_procs.tcl

set block_db [ord::get_db_block]
proc driven_instance {iterm} {
  return [[[$iterm getNet] getFirstOutput] getInst]
}

# The register tree's root buffer and its free registers
set tree_root [$block_db findInst clock_tree_root]
if {$tree_root eq "NULL"} {
  foreach inst [$block_db getInsts] {
    if {[string match "clock_tree_root*" [$inst getName]]} {
      set tree_root $inst
    }
  }
}
if {$tree_root eq "NULL"} {
  error "clock_route.tcl: no clock_tree_root buffer in the database"
}
lassign [tree_sinks [[$tree_root getFirstOutput] getNet]] tree_pins gates
set free_registers {}
foreach iterm $tree_pins {
  if {![[[$iterm getInst] getMaster] isBlock]} {
    lappend free_registers $iterm
  }
}

# Bank pins, each driven by its own bank_clock_pin buffer
set bank_names {}
set bank_pins {}
set facing {}
foreach inst [$block_db getInsts] {
  if {[[$inst getMaster] getName] eq "acq_bank"} {
    lappend bank_names [$inst getName]
    dict set bank_pins [$inst getName] [$inst findITerm clk_core]
    dict set facing [$inst getName] [facing_registers $inst]
  }
}
set bank_names [lsort $bank_names]
if {[llength $bank_names] != 4} {
  error "clock_route.tcl: expected 4 banks, found [llength $bank_names]"
}

# SRAM clock pins and the registers that capture their read data
set sram_entries {}
foreach inst [$block_db getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq "acq_bank"} {
    continue
  }
  foreach port {0 1} {
    set clock_pin [$inst findITerm clk$port]
    set registers {}
    for {set bit 0} {$bit < 32} {incr bit} {
      set dout [$inst findITerm "dout${port}\[$bit\]"]
      if {$dout eq "NULL" || [$dout getNet] eq "NULL"} {
        continue
      }
      foreach sink [[$dout getNet] getITerms] {
        if {[$sink isInputSignal] && [[[$sink getInst] getMaster] isSequential]} {
          lappend registers [[$sink getInst] findITerm CLK]
        }
      }
    }
    if {[llength $registers]} {
      set buffer [driven_instance $clock_pin]
      lappend sram_entries [list [$buffer findITerm A] [list $clock_pin] $registers 0.0]
    }
  }
}

# The ring tree: every load of the clk_ring port's net
set ring_port_net [[$block_db findBTerm clk_ring] getNet]
set ring_pad_pin ""
foreach iterm [$ring_port_net getITerms] {
  if {[$iterm isInputSignal]} {
    set ring_pad_pin $iterm
  }
}
set ring_registers [lindex [tree_sinks $ring_port_net] 0]

# Figures before and after, at both corners
proc clock_figures {label channel} {
  global slow_corner fast_corner bank_names bank_pins facing bank_port_insertion_ns free_registers ring_registers sram_entries
  update_arrivals
  foreach scene [list $slow_corner $fast_corner] {
    puts $channel [format "%s %s free_registers_ns %.3f" $label $scene [dict get [mean_arrival $free_registers] $scene]]
    puts $channel [format "%s %s ring_registers_ns %.3f" $label $scene [dict get [mean_arrival $ring_registers] $scene]]
    foreach name $bank_names {
      set compensated [expr {[dict get [rise_arrival [dict get $bank_pins $name]] $scene] + [dict get $bank_port_insertion_ns $scene]}]
      set mean [dict get [mean_arrival [dict get $facing $name]] $scene]
      puts $channel [format "%s %s %s compensated_ns %.3f facing_mean_ns %.3f late_ns %.3f" $label $scene $name \
        $compensated $mean [expr {$compensated - $mean}]]
    }
    foreach entry $sram_entries {
      lassign $entry pad_pin moved reference
      set pin [dict get [mean_arrival $moved] $scene]
      set capture [dict get [mean_arrival $reference] $scene]
      puts $channel [format "%s %s %s pin_ns %.3f capture_ns %.3f early_ns %.3f" $label $scene [pin_names $moved] \
        $pin $capture [expr {$capture - $pin}]]
    }
  }
  flush $channel
}

set clock_report [open $build/reports/5_route_clock.rpt w]
clock_figures before $clock_report

# Lateness of each bank and of the ring tree on both kinds of parasitics
proc lateness {} {
  global slow_corner bank_names bank_pins facing bank_port_insertion_ns free_registers ring_registers
  update_arrivals
  set late {}
  foreach name $bank_names {
    dict set late $name [expr {[dict get [rise_arrival [dict get $bank_pins $name]] $slow_corner] \
      + [dict get $bank_port_insertion_ns $slow_corner] - [dict get [mean_arrival [dict get $facing $name]] $slow_corner]}]
  }
  dict set late ring [expr {[dict get [mean_arrival $ring_registers] $slow_corner] - [dict get [mean_arrival $free_registers] $slow_corner]}]
  return $late
}
set late_routed [lateness]
set ::arrival_parasitics -placement
set late_placed [lateness]
set error {}
dict for {name late} $late_routed {
  dict set error $name [expr {$late - [dict get $late_placed $name]}]
  puts $clock_report [format "estimate_error_ns %s %.3f" $name [dict get $error $name]]
}

global_route -start_incremental
# insert_buffer legalizes each new cell with the detailed placer, which
# stops with signal 8 in Opendp::pointOffMacro until the placer has run once
# in the session. The placement is legal, so this moves nothing.
detailed_placement

# Register tree root: delay until no bank pin is late
set root_delays 0
for {set round 0} {$round < 8} {incr round} {
  set late -1.0
  dict for {name now} [lateness] {
    if {$name ne "ring"} {
      set late [expr {max($late, $now + [dict get $error $name])}]
    }
  }
  if {$late <= $balance_tolerance || [insert_delay [list [$tree_root findITerm A]] $late] eq ""} {
    break
  }
  incr root_delays
}

# Then each bank pin and the ring root up to its target
set entries {}
foreach name $bank_names {
  set iterm [dict get $bank_pins $name]
  lappend entries [list [[driven_instance $iterm] findITerm A] [list $iterm] \
    [dict get $facing $name] [expr {[dict get $bank_port_insertion_ns $slow_corner] + [dict get $error $name]}]]
}
lappend entries [list $ring_pad_pin $ring_registers $free_registers [dict get $error ring]]
set pin_delays [balance $entries]

detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

puts $clock_report "delay_cells_root $root_delays"
puts $clock_report "delay_cells_pins $pin_delays"
set ::arrival_parasitics -global_routing
clock_figures after $clock_report
close $clock_report
puts "Clock on global routes: $root_delays delay cells at the register tree root, $pin_delays at bank, SRAM and ring pins"
