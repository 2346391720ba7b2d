# Top clock: trim of the registers that talk to each bank, in the post-route ECO
#
# Flat timing of run 041 found the top registers that face a bank spread
# over 400 to 610 ps of clock arrival at ss (u_symbol_bank_pipe3 at 4.93 ns,
# u_drain_return_pipe3 at 5.54 ns), on separate leaves of the register
# tree. The bank's port registers come within 42 ps of one arrival, so
# whatever the bank pin's balance, some pairs were 320 to 555 ps apart
# against the 250 ps that the specification allows across the boundary.
# The balance to the facing registers' mean (eco_edits.tcl) cannot mend a
# spread, so this trim works on the single registers: the bank pin is
# delayed until the latest facing register is within the window of the
# bank's port registers, and each facing register earlier than the window
# gets a delay cell on its own clock pin, aimed at the bank's arrival.
# Delay only goes in, as elsewhere in the tree; setup and hold repair
# follow in the same ECO round on the cells' new arrivals. The trim runs in
# every ECO round, each on a new extraction.

# Registers that talk to a bank, found as flat timing finds them: the start
# points of paths into its data pins and the end points of paths out of
# them, through any logic. The clock, scan enable, test mode and reset pins
# are left out, as there. Clock pins of the top's flip-flops are returned;
# latches, clock gates, SRAMs and ports are not trimmed.
proc talking_registers {bank} {
  set name [$bank getName]
  set found {}
  foreach iterm [$bank getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"
        || [regsub {\[\d+\]$} $pin_name {}] in {clk_core scan_en test_mode rst_core_n}} {
      continue
    }
    set pin [get_pins $name/$pin_name]
    if {[$iterm isInputSignal]} {
      set others [get_fanin -to $pin -flat -startpoints_only]
    } else {
      set others [get_fanout -from $pin -flat -endpoints_only]
    }
    foreach other $others {
      if {[get_property $other is_port]} {
        continue
      }
      set inst [[sta::sta_to_db_pin $other] getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || ![$master isSequential] || [string match "*dlclkp*" [$master getName]]} {
        continue
      }
      set clock_pin [$inst findITerm CLK]
      if {$clock_pin ne "NULL"} {
        dict set found $clock_pin 1
      }
    }
  }
  return [dict keys $found]
}

# Trim over the bank entries of eco_edits.tcl (delay pin, bank clock pin,
# facing registers, insertion), whose facing registers are found again by
# path. A register that talks to several banks (the register file's read
# data) is aimed at the latest of them, so the bank pins and the registers
# take turns until neither moves; DELAY_BANKS 0 leaves the bank pins as they
# are. Returns the number of delay cells put in.
proc trim_talking_registers {entries window delay_banks} {
  global slow_corner balance_tolerance
  set inserted 0
  set talking {}
  foreach entry $entries {
    lassign $entry pad_pin moved
    dict set talking $pad_pin [talking_registers [$moved getInst]]
  }
  for {set turn 0} {$turn < 3} {incr turn} {
    set changed 0

    # The bank pin waits for its latest facing register, in the first ECO
    # round only: in later rounds registers lifted towards a later bank
    # made the bank pins wait again, and in a trial of run 042 the banks and
    # their registers crept 0.6 ns later over three rounds (198 delay cells)
    for {set round 0} {$delay_banks && $round < 4} {incr round} {
      update_arrivals
      set delayed 0
      foreach entry $entries {
        lassign $entry pad_pin moved reference offset
        set bank_arrival [expr {[dict get [rise_arrival $moved] $slow_corner] + $offset}]
        set latest [tcl::mathfunc::max {*}[lmap iterm [dict get $talking $pad_pin] {dict get [rise_arrival $iterm] $slow_corner}]]
        set needed [expr {$latest - $window - $bank_arrival}]
        if {$needed > $balance_tolerance && [insert_delay [list $pad_pin] $needed] ne ""} {
          incr inserted
          incr delayed
        }
      }
      incr changed $delayed
      if {!$delayed} {
        break
      }
    }

    # Each register earlier than the window takes a delay cell on its own
    # clock pin, aimed at the bank's arrival
    for {set round 0} {$round < 4} {incr round} {
      update_arrivals
      set moves {}
      foreach entry $entries {
        lassign $entry pad_pin moved reference offset
        set bank_arrival [expr {[dict get [rise_arrival $moved] $slow_corner] + $offset}]
        foreach iterm [dict get $talking $pad_pin] {
          set early [expr {$bank_arrival - [dict get [rise_arrival $iterm] $slow_corner]}]
          if {$early > $window && (![dict exists $moves $iterm] || $early > [dict get $moves $iterm])} {
            dict set moves $iterm $early
          }
        }
      }
      set delayed 0
      dict for {iterm early} $moves {
        if {[insert_delay [list $iterm] $early] ne ""} {
          incr inserted
          incr delayed
        }
      }
      incr changed $delayed
      if {!$delayed} {
        break
      }
    }
    if {!$changed} {
      break
    }
  }
  return $inserted
}

# Figures of each bank: the bank's port-register arrival and the earliest
# and latest facing register at each corner, in ns
proc talking_figures {label entries channel} {
  global slow_corner fast_corner bank_port_insertion_ns
  update_arrivals
  foreach scene [list $slow_corner $fast_corner] {
    foreach entry $entries {
      lassign $entry pad_pin moved
      set registers [talking_registers [$moved getInst]]
      set arrivals [lmap iterm $registers {dict get [rise_arrival $iterm] $scene}]
      set bank_arrival [expr {[dict get [rise_arrival $moved] $scene] + [dict get $bank_port_insertion_ns $scene]}]
      puts $channel [format "%s %s %s bank_ns %.3f talking %d from %.3f to %.3f worst_pair_ns %.3f" $label $scene \
        [lindex [pin_names [list $moved]] 0] $bank_arrival [llength $registers] \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
        [tcl::mathfunc::max {*}[lmap arrival $arrivals {expr {abs($arrival - $bank_arrival)}}]]]
    }
  }
  flush $channel
}
