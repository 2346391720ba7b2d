# Stand-alone SDC read alone, against its original's slack: make handoff-sdc-check-LEVEL

set level $::env(SDC_LEVEL)
set mode $::env(SDC_MODE)
set corner $::env(SDC_CORNER)
set input_build $::env(SDC_BUILD)
set sdc $::env(SDC_FILE)
set figures $::env(SDC_FIGURES)
source flow/$level/setup.tcl

set failures 0
proc check {item passed detail} {
  puts [format "%-4s  %-11s %s" [expr {$passed ? "ok" : "FAIL"}] $item $detail]
  if {!$passed} {
    incr ::failures
  }
}
proc finish {} {
  puts "handoff sdc check $::level $::mode $::corner: [expr {$::failures ? "failed" : "passed"}]"
  exit [expr {$::failures > 0}]
}

# Files
set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set libs [list $kit/lib/sky130_fd_sc_hd__$corner.lib]
if {[dict exists $macro_libs $corner]} {
  foreach lib [dict get $macro_libs $corner] {
    lappend libs [regsub {^build/} $lib $input_build/]
  }
}
set netlist $input_build/$level/6_final.v
set spef $input_build/$level/6_final_$corner.spef
set missing [lmap file [concat $libs [list $netlist $spef $sdc $figures]] {
  if {[file readable $file]} continue
  set file
}]
check files [expr {![llength $missing]}] [join $missing]
if {[llength $missing]} {
  finish
}

# Text: SDC commands only, and nothing sourced
# The file is not read at all when it fails here, so that it can't source
# the sign-off helper or anything else into the session.
set sdc_commands {
  create_clock create_generated_clock current_design group_path set_case_analysis set_clock_gating_check
  set_clock_groups set_clock_latency set_clock_sense set_clock_transition set_clock_uncertainty set_data_check
  set_disable_timing set_drive set_driving_cell set_false_path set_fanout_load set_ideal_latency
  set_ideal_network set_ideal_transition set_input_delay set_input_transition set_load set_logic_dc
  set_logic_one set_logic_zero set_max_capacitance set_max_delay set_max_fanout set_max_time_borrow
  set_max_transition set_min_capacitance set_min_delay set_min_pulse_width set_multicycle_path
  set_operating_conditions set_output_delay set_port_fanout_number set_propagated_clock set_resistance
  set_sense set_timing_derate set_units set_wire_load_mode set_wire_load_model
}
set channel [open $sdc]
set text [read $channel]
close $channel
set sourced {}
set foreign {}
set commands {}
set command ""
set number 0
foreach line [split $text \n] {
  incr number
  if {$command eq "" && [regexp {^\s*(#.*)?$} $line]} {
    continue
  }
  append command $line \n
  if {![info complete $command]} {
    continue
  }
  set name [lindex [regexp -inline {^\s*(\S+)} $command] 1]
  if {$name eq "source" || [regexp {\[\s*source\s} $command]} {
    lappend sourced "line $number"
  } elseif {$name ni $sdc_commands || [regexp {\$|\{\*\}} $command]} {
    lappend foreign "line $number: [string range [string trim $command] 0 60]"
  }
  lappend commands [string trimright $command \n]
  set command ""
}
if {$command ne ""} {
  lappend foreign "the file ends inside a command"
}
check source [expr {![llength $sourced]}] [join [lrange $sourced 0 4] "; "]
check commands [expr {![llength $foreign]}] [join [lrange $foreign 0 4] "; "]
if {[llength $sourced] || [llength $foreign]} {
  finish
}

# Netlist, Liberty and parasitics
if {[catch {
  foreach lib $libs {
    read_liberty $lib
  }
  read_verilog $netlist
  link_design $top_module
  read_spef $spef
} message]} {
  check design 0 $message
  finish
}

# The SDC alone
# Every warning or error that the reader prints fails, whether it comes
# from the Tcl commands (an object not found) or from the timer.
sta::redirect_string_begin
set read_error [catch {read_sdc $sdc} message]
set log [sta::redirect_string_end]
puts -nonewline $log
set complaints [regexp -all -inline -line {^(?:Warning|Error).*$} $log]
if {$read_error} {
  lappend complaints $message
}
check read [expr {![llength $complaints]}] [join [lrange $complaints 0 4] "; "]
if {$read_error} {
  finish
}

# Read back, every command as the file gives it
set scratch [file join [file dirname $sdc] .[file tail $sdc].check]
write_sdc -no_timestamp $scratch
set channel [open $scratch]
set held {}
set command ""
foreach line [split [read $channel] \n] {
  append command $line
  if {[string index $line end] eq "\\"} {
    append command \n
    continue
  }
  if {$command ne "" && ![string match "#*" $command] && ![string match "current_design *" $command]} {
    lappend held $command
  }
  set command ""
}
close $channel
file delete $scratch
set given [lsearch -all -inline -not -glob $commands "current_design *"]
set unread [lmap command $given {
  set found [lsearch -exact $held $command]
  if {$found >= 0} {
    set held [lreplace $held $found $found]
    continue
  }
  string range $command 0 80
}]
check readback [expr {![llength $unread] && ![llength $held]}] \
  "[llength $unread] not held as written [join [lrange $unread 0 2] {; }], [llength $held] held beyond the file"

# Slack against the original's
set channel [open $figures]
set original {}
set unparsed {}
foreach line [split [string trim [read $channel]] \n] {
  set fields [split $line \t]
  switch -- [lindex $fields 0] {
    setup - hold {
      dict set original [lindex $fields 0] [lindex $fields 1]
    }
    port {
      dict set original port [lindex $fields 1] [lrange $fields 2 3]
    }
    default {
      lappend unparsed $line
    }
  }
}
close $channel
set parsed [expr {![llength $unparsed] && [dict exists $original setup] && [dict exists $original hold] \
  && [dict exists $original port]}]
check figures $parsed "[llength $unparsed] unparsed lines in $figures"
if {!$parsed} {
  finish
}

sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
set tolerance_ns 0.001
set slack(setup) [format %.4f [expr {[sta::worst_slack_cmd max] * 1e9}]]
set slack(hold) [format %.4f [expr {[sta::worst_slack_cmd min] * 1e9}]]
foreach item {setup hold} {
  set before [dict get $original $item]
  check $item [expr {abs($slack($item) - $before) <= $tolerance_ns}] "$slack($item) ns, original $before ns"
}

# Worst slack through each port, which the port budgets decide
set widest 0.0
set differing {}
set ports [dict get $original port]
foreach port [get_ports *] {
  set name [get_full_name $port]
  set now [list [get_property $port slack_max] [get_property $port slack_min]]
  if {![dict exists $ports $name]} {
    lappend differing "$name not in the original"
    continue
  }
  foreach value $now before [dict get $ports $name] {
    if {$value eq $before} {
      continue
    }
    if {![string is double -strict $value] || ![string is double -strict $before] \
        || [string match -nocase "*inf*" "$value $before"]} {
      lappend differing "$name $value against $before"
      continue
    }
    set difference [expr {abs($value - $before)}]
    set widest [expr {max($widest, $difference)}]
    if {$difference > $tolerance_ns} {
      lappend differing "$name $value against $before"
    }
  }
  dict unset ports $name
}
foreach name [dict keys $ports] {
  lappend differing "$name missing"
}
check ports [expr {![llength $differing]}] \
  "[llength [get_ports *]] ports, widest difference [format %.4f $widest] ns [join [lrange $differing 0 4] {; }]"
puts [format "slack  %-12s %-6s %-13s setup %8s %8s  hold %8s %8s  ports %.4f" $level $mode $corner \
  [dict get $original setup] $slack(setup) [dict get $original hold] $slack(hold) $widest]
finish
