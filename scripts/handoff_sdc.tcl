# Stand-alone SDC of one mode at one corner: make handoff-sdc-LEVEL

set level $::env(SDC_LEVEL)
set mode $::env(SDC_MODE)
set corner $::env(SDC_CORNER)
set input_build $::env(SDC_BUILD)
source flow/$level/setup.tcl

# Views
# The setup names the macro views under build/, which is read here as the
# build folder given.
set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
read_lef $kit/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit/lef/sky130_fd_sc_hd.lef
foreach lef $macro_lefs {
  read_lef [regsub {^build/} $lef $input_build/]
}
read_liberty $kit/lib/sky130_fd_sc_hd__$corner.lib
if {[dict exists $macro_libs $corner]} {
  foreach lib [dict get $macro_libs $corner] {
    read_liberty [regsub {^build/} $lib $input_build/]
  }
}
read_verilog $input_build/$level/6_final.v
link_design $top_module
set spef $input_build/$level/6_final_$corner.spef
read_spef $spef

# Warnings while reading stop the run
set warnings {}
rename ::sta::sta_warn ::sta::sta_warn_kept
proc ::sta::sta_warn {id message} {
  lappend ::warnings "$id $message"
  ::sta::sta_warn_kept $id $message
}

# Session as at sign-off
dict for {name value} [list SIGNOFF_MODE $mode SIGNOFF_CORNER $corner \
    SIGNOFF_ROLE [dict get {ss_100C_1v60 slow tt_025C_1v80 typical ff_n40C_1v95 fast} $corner]] {
  set ::$name $value
  set ::env($name) $value
}
set ::clock_tree_built 1

# Original, split into comment lines and whole commands
set sdc [dict get $mode_sdcs $mode]
set channel [open $sdc]
set items {}
set command ""
foreach line [split [string trimright [read $channel]] \n] {
  if {$command eq "" && [regexp {^\s*(#.*)?$} $line]} {
    lappend items [list text $line]
    continue
  }
  append command $line \n
  if {[info complete $command]} {
    lappend items [list command [string trimright $command]]
    set command ""
  }
}
close $channel
if {$command ne ""} {
  error "$sdc ends inside a command"
}

# Constraints as the timer holds them, one entry a command
file mkdir [file dirname $::env(SDC_FILE)]
set scratch [file join [file dirname $::env(SDC_FILE)] .[file tail $::env(SDC_FILE)].scratch]
proc held_constraints {} {
  write_sdc -no_timestamp $::scratch
  set channel [open $::scratch]
  set commands {}
  set command ""
  foreach line [split [read $channel] \n] {
    append command $line
    if {[string index $line end] eq "\\"} {
      append command \n
      continue
    }
    if {$command ne "" && ![string match "#*" $command] && ![string match "current_design *" $command]} {
      lappend commands $command
    }
    set command ""
  }
  close $channel
  return $commands
}

# Each command of the original is run on its own, and the constraints that
# it adds to what write_sdc writes become its resolved form. A later command
# that replaces a constraint takes it from the earlier one's.
set held {}
set resolved {}
set references {}
foreach item $items {
  lassign $item kind text
  if {$kind eq "text"} {
    lappend resolved {}
    continue
  }
  uplevel #0 $text
  set now [held_constraints]
  set counts {}
  foreach line $held {
    dict incr counts $line
  }
  set added {}
  foreach line $now {
    if {[dict exists $counts $line] && [dict get $counts $line] > 0} {
      dict incr counts $line -1
    } else {
      lappend added $line
    }
  }
  dict for {line count} $counts {
    for {set index [expr {[llength $resolved] - 1}]} {$count > 0 && $index >= 0} {incr index -1} {
      set group [lindex $resolved $index]
      set found [lsearch -exact $group $line]
      if {$found >= 0} {
        lset resolved $index [lreplace $group $found $found]
        incr count -1
        set index [expr {$index + 1}]
      }
    }
  }
  lappend resolved $added
  set held $now
  if {[regexp {^set\s+(\w+)\s+\[at_mean_arrival\s+(\S+)\]$} $text -> variable clock]} {
    dict set references [expr {[llength $resolved] - 1}] [set ::$variable]
  }
}

# Sign-off times every clock propagated
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set held [held_constraints]
set propagated [lsearch -all -inline -glob $held "set_propagated_clock *"]
set last_clock 0
for {set index 0} {$index < [llength $resolved]} {incr index} {
  set group [lsearch -all -inline -not -glob [lindex $resolved $index] "set_propagated_clock *"]
  lset resolved $index $group
  if {[llength [lsearch -all -regexp $group {^(create_\w*clock|set_clock_\w+) }]]} {
    set last_clock $index
  }
}

sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_spef $spef
if {[llength $warnings]} {
  error "$sdc reads with warnings: [join [lrange $warnings 0 4] {; }]"
}

# Slack under the original, for the check
set figures $::env(SDC_FIGURES)
file mkdir [file dirname $figures]
set channel [open $figures.partial w]
puts $channel "setup\t[format %.4f [expr {[sta::worst_slack_cmd max] * 1e9}]]"
puts $channel "hold\t[format %.4f [expr {[sta::worst_slack_cmd min] * 1e9}]]"
set ports {}
foreach port [get_ports *] {
  lappend ports [list [get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]]
}
foreach port [lsort -index 0 $ports] {
  puts $channel "port\t[join $port \t]"
}
close $channel

# Port delays against a reference pin
# OpenSTA counts such a delay from the pin's clock arrival on the delay's
# own side, late for -max and early for -min, inputs and outputs alike.
# Each becomes a delay from the clock edge at its port, with that arrival
# added to an input's and taken off an output's.
proc arrival {pin clock side} {
  set edge [[sta::find_clock $clock] time rise]
  return [expr {[get_property [get_pins $pin] arrival_${side}_rise] - $edge * 1e9}]
}
proc resolve {line} {
  if {![regexp {^(set_(input|output)_delay) (\S+) (-clock \[get_clocks \{([^\}]+)\}\])(.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} \
      $line -> command direction value clock_words clock options pin objects]} {
    return [list $line]
  }
  if {[regexp -- {-clock_fall|-network_latency_included|-source_latency_included} $line]} {
    error "no resolved form for $line"
  }
  set sides {min max}
  regexp -- {-(min|max)( |$)} $options -> sides
  regsub -- { -(min|max)( |$)} $options {\2} options
  set sign [expr {$direction eq "input" ? 1 : -1}]
  set lines {}
  foreach side $sides {
    set delay [format %.4f [expr {$value + $sign * [arrival $pin $clock $side]}]]
    lappend lines "$command $delay $clock_words -$side$options $objects"
  }
  return $lines
}

# Stand-alone text
set lines [list "# Written by make handoff-sdc-$level from $sdc and $input_build/$level/6_final.v at $corner"]
for {set index 0} {$index < [llength $items]} {incr index} {
  lassign [lindex $items $index] kind text
  if {$kind eq "text"} {
    lappend lines $text
    continue
  }
  if {[dict exists $references $index]} {
    set reference [dict get $references $index]
    set clock [lindex $reference 1]
    set pin [get_full_name [lindex $reference 3]]
    lappend lines "# Sign-off counts the $clock budgets from the clock's arrival at $pin," \
      "# the register nearest the mean. Each delay below has that arrival at $corner" \
      "# ([format %.3f [arrival $pin $clock max]] ns late, [format %.3f [arrival $pin $clock min]] ns early) added to an input's budget and taken off an output's."
  }
  foreach line [lindex $resolved $index] {
    lappend lines {*}[resolve $line]
  }
  if {$index == $last_clock} {
    lappend lines "" "# Built clock tree" {*}$propagated
  }
}
set text [regsub -all {\n{3,}} [join $lines \n] "\n\n"]
if {[string match "*-reference_pin*" $text]} {
  error "a port delay kept its reference pin"
}

# Every constraint held stands in the text once
if {[lsort [concat {*}$resolved $propagated]] ne [lsort $held]} {
  error "the commands' constraints differ from those held at the end"
}

set channel [open $::env(SDC_FILE).partial w]
puts $channel $text
close $channel
file delete $scratch
file rename -force $figures.partial $figures
file rename -force $::env(SDC_FILE).partial $::env(SDC_FILE)
puts "wrote $::env(SDC_FILE)"
