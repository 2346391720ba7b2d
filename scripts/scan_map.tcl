# Chain map of a placed or final database, with the checks of the scan targets

source [file join [file dirname [info script]] spare_flops.tcl]

set database $::env(SCAN_DB)
set map_path $::env(SCAN_MAP)
read_db $database

# A bad input, edited in memory, shows that the checks can fail
if {[info exists ::env(SCAN_EDIT)]} {
  source $::env(SCAN_EDIT)
}
set block_db [ord::get_db_block]
set level [$block_db getName]

# Targets from the specification
set chain_count 4
set chain_length_max 1000
set synchronizer_first_stage {*.first_stage_reg}
if {$level eq "acq_top"} {
  set mixed_chain 3
  set mixed_domains {clk_ring clk_core}
} else {
  set mixed_chain -1
  set mixed_domains {}
}

set misses {}
proc miss {text} {
  lappend ::misses $text
  puts "MISS $text"
}

proc is_buffer {master} {
  return [regexp {__(buf|clkbuf|dlygate|dlymetal)\w*_\d+$} $master]
}

proc is_inverter {master} {
  return [regexp {__(inv|clkinv)_\d+$} $master]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Driver of a net through buffers and inverters: a port name or an instance pin
proc net_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return "undriven"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![is_buffer $master] && ![is_inverter $master]} {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
    set net [[$inst findITerm A] getNet]
  }
  return "deeper than 64 cells"
}

# Clock port of a register or latch, through buffers, inverters and clock gates
proc clock_domain {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    return "unclocked"
  }
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return "unclocked"
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      return "[$driver getName]"
    }
    set net [$input getNet]
  }
  return "deeper than 64 cells"
}

# Scan loads of a net through buffers and inverters, each as
# {kind object inverted}: a register's SCD, a lockup latch's D, an output
# port, or a scan input of a hardened block
proc scan_loads {net} {
  set loads {}
  set pending [list [list $net 0]]
  while {[llength $pending]} {
    lassign [lindex $pending 0] net inverted
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend loads [list port [$bterm getName] $inverted]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD"} {
        lappend loads [list register $inst $inverted]
      } elseif {[string match *__dlxtn_* [$master getName]] && $pin eq "D"} {
        lappend loads [list latch $inst $inverted]
      } elseif {[$master isBlock] && [string match scan_in* $pin]} {
        lappend loads [list block "[$inst getName]/$pin" $inverted]
      } elseif {[is_buffer [$master getName]] && $pin eq "A"} {
        lappend pending [list [output_net $inst] $inverted]
      } elseif {[is_inverter [$master getName]] && $pin eq "A"} {
        lappend pending [list [output_net $inst] [expr {!$inverted}]]
      }
    }
  }
  return $loads
}

# Registers with a scan input, and any register without one
set scan_registers {}
set plain_registers {}
set spare_flops 0
foreach inst [$block_db getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[$master findMTerm SCD] ne "NULL"} {
    if {[is_unused_spare_flop $inst]} {
      incr spare_flops
      continue
    }
    dict set scan_registers [$inst getName] ""
  } elseif {[$master findMTerm CLK] ne "NULL" && ([$master findMTerm Q] ne "NULL" || [$master findMTerm Q_N] ne "NULL")} {
    lappend plain_registers [$inst getName]
  }
}

# Walk each chain from its scan input port
set scan_enable_sources {}
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_in [$block_db findBTerm "scan_in\[$chain\]"]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
    miss "chain $chain: no scan_in\[$chain\] port or net"
    continue
  }
  set net [$scan_in getNet]
  set elements {}
  set inversions 0
  set scan_out ""
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      set where [expr {[llength $elements] ? [lindex $elements end 1] : "scan_in\[$chain\]"}]
      set names [lmap load $loads {expr {[lindex $load 0] in {register latch} ? [[lindex $load 1] getName] : [lindex $load 1]}}]
      miss "chain $chain: [llength $loads] scan loads after $where ([string map {\\ ""} [join $names ", "]])"
      break
    }
    lassign [lindex $loads 0] kind object inverted
    incr inversions $inverted
    if {$kind eq "port"} {
      set scan_out $object
      break
    }
    if {$kind eq "block"} {
      miss "chain $chain: enters the block pin $object"
      break
    }
    set name [$object getName]
    if {$kind eq "register"} {
      if {![dict exists $scan_registers $name]} {
        miss "chain $chain: $name is not a scan register"
        break
      }
      if {[dict get $scan_registers $name] ne ""} {
        miss "chain $chain: $name is already on chain [dict get $scan_registers $name]"
        break
      }
      dict set scan_registers $name $chain
      set domain [clock_domain $object CLK]
      set enable_net [[$object findITerm SCE] getNet]
      if {$enable_net eq "NULL"} {
        dict set scan_enable_sources $name unconnected
      } else {
        dict set scan_enable_sources $name [net_source $enable_net]
      }
      lappend elements [list register [string map {\\ ""} $name] $domain]
      set net [[$object findITerm Q] getNet]
    } else {
      lappend elements [list latch [string map {\\ ""} $name] [clock_domain $object GATE_N]]
      set net [[$object findITerm Q] getNet]
    }
    if {$net eq "NULL"} {
      miss "chain $chain: $name drives nothing"
      break
    }
  }
  dict set chains $chain [dict create elements $elements scan_out $scan_out inversions $inversions]
}

# Chains of a hardened block pass through its ports
set block_chains {}
foreach inst [$block_db getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![string match scan_in* $pin]} {
      continue
    }
    set source [expr {[$iterm getNet] eq "NULL" ? "unconnected" : [net_source [$iterm getNet]]}]
    regsub {^scan_in} $pin scan_out out_pin
    set out_iterm [$inst findITerm $out_pin]
    set loads [expr {$out_iterm eq "NULL" || [$out_iterm getNet] eq "NULL" ? {} : [scan_loads [$out_iterm getNet]]}]
    set sink [expr {[llength $loads] == 1 && [lindex $loads 0 0] eq "port" ? [lindex $loads 0 1] : "none"}]
    if {![string match {scan_in\[*\]} $source] || $sink eq "none"} {
      miss "block chain [$inst getName]/$pin: from $source to $sink"
    }
    lappend block_chains [list $source [$inst getName]/$pin [$inst getName]/$out_pin $sink]
  }
}
set block_chains [lsort -dictionary -index 0 $block_chains]

# Checks on each chain
set chain_lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  if {![dict exists $chains $chain]} {
    continue
  }
  set elements [dict get $chains $chain elements]
  set registers [lsearch -all -inline -index 0 $elements register]
  set latches [lsearch -all -inline -index 0 $elements latch]
  set length [llength $registers]
  dict set chain_lengths $chain $length
  if {[dict get $chains $chain scan_out] ne "scan_out\[$chain\]"} {
    miss "chain $chain ends at '[dict get $chains $chain scan_out]', not scan_out\[$chain\]"
  }
  if {[dict get $chains $chain inversions] % 2} {
    miss "chain $chain inverts"
  }
  if {$length > $chain_length_max} {
    miss "chain $chain has $length registers, over $chain_length_max"
  }
  if {$length == 0} {
    miss "chain $chain has no registers"
    continue
  }
  if {[string match $synchronizer_first_stage [lindex $registers end 1]]} {
    miss "chain $chain ends on the synchronizer first stage [lindex $registers end 1]"
  }

  # Clock domains in chain order, with any latch between them
  set runs {}
  foreach element $elements {
    lassign $element kind name domain
    set label [expr {$kind eq "latch" ? "latch" : $domain}]
    if {[lindex $runs end] ne $label} {
      lappend runs $label
    }
  }
  if {$chain == $mixed_chain} {
    set expected [list [lindex $mixed_domains 0] latch [lindex $mixed_domains 1]]
    if {$runs ne $expected || [llength $latches] != 1} {
      miss "chain $chain runs through '$runs', not '$expected' with one latch"
    } elseif {[lindex $latches 0 2] ne [lindex $mixed_domains 0]} {
      miss "chain $chain: lockup latch [lindex $latches 0 1] is clocked by [lindex $latches 0 2]"
    }
  } elseif {[llength $runs] != 1 || [llength $latches]} {
    miss "chain $chain runs through '$runs', not one clock domain"
  }
  foreach register $registers {
    if {[lindex $register 2] ni {clk_core clk_ring}} {
      miss "chain $chain: [lindex $register 1] is clocked by [lindex $register 2]"
    }
  }
}

# Every scan register on a chain, shifting on scan_en
set unchained {}
dict for {name chain} $scan_registers {
  if {$chain eq ""} {
    lappend unchained $name
  }
}
if {[llength $unchained]} {
  miss "[llength $unchained] scan registers on no chain, such as [string map {\\ ""} [join [lrange [lsort $unchained] 0 4] ", "]]"
}
if {[llength $plain_registers]} {
  miss "[llength $plain_registers] registers without a scan input, such as [string map {\\ ""} [join [lrange [lsort $plain_registers] 0 4] ", "]]"
}
set wrong_enable {}
dict for {name source} $scan_enable_sources {
  if {$source ne "scan_en"} {
    lappend wrong_enable "$name ($source)"
  }
}
if {[llength $wrong_enable]} {
  miss "[llength $wrong_enable] chained registers shift on something other than scan_en, such as [lrange $wrong_enable 0 2]"
}

# The map
set total 0
foreach length [dict values $chain_lengths] {
  incr total $length
}
set channel [open $map_path w]
puts $channel "# Chain map of $level, written by scripts/scan_map.tcl from $database"
if {$spare_flops} {
  puts $channel "# $spare_flops unused spare flops (spare_*) are on no chain"
}
puts $channel ""
puts $channel "level $level"
puts $channel "scan_registers [dict size $scan_registers]"
puts $channel "chained_registers $total"
puts $channel "misses [llength $misses]"
foreach text $misses {
  puts $channel "miss $text"
}

# One line a chain: a lockup latch shows as "lockup@N", after register N
puts $channel ""
puts $channel [format "%-6s %-12s %-12s %-10s %s" chain scan_in scan_out registers domains]
dict for {chain entry} $chains {
  set domains {}
  set position 0
  foreach element [dict get $entry elements] {
    lassign $element kind name domain
    if {$kind eq "latch"} {
      lappend domains "lockup@$position"
    } else {
      incr position
      if {[lindex $domains end] ne $domain} {
        lappend domains $domain
      }
    }
  }
  set scan_out [expr {[dict get $entry scan_out] eq "" ? "none" : [dict get $entry scan_out]}]
  puts $channel [format "%-6s %-12s %-12s %-10s %s" $chain "scan_in\[$chain\]" $scan_out $position [join $domains " "]]
}

# Chains through hardened blocks, one line each
if {[llength $block_chains]} {
  puts $channel ""
  puts $channel [format "%-12s %-22s %-22s %s" scan_in block_in block_out scan_out]
  foreach item $block_chains {
    puts $channel [format "%-12s %-22s %-22s %s" {*}$item]
  }
}

# Registers in shift order: the first is next to scan_in, the last drives scan_out
dict for {chain entry} $chains {
  puts $channel ""
  puts $channel "shift order of chain $chain"
  set position 0
  foreach element [dict get $entry elements] {
    lassign $element kind name domain
    if {$kind eq "latch"} {
      puts $channel "  lockup $name $domain"
    } else {
      incr position
      puts $channel "  $position $name $domain"
    }
  }
}
close $channel

puts "Chain map of $level: [dict size $chains] chains, lengths [dict values $chain_lengths], [llength $misses] misses"
if {[llength $misses]} {
  exit 1
}
