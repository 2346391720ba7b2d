# Flat timing of the top and its four banks: sta -no_init -exit scripts/flat_timing.tcl

# Inputs
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set top_dir [setting FLAT_TIMING_TOP build/signoff/acq_top]
set bank_dir [setting FLAT_TIMING_BANK build/signoff/acq_bank]
set out_dir [setting FLAT_TIMING_OUT build/flat_timing]
set modes [setting FLAT_TIMING_MODES {func shift bist}]
set corners [setting FLAT_TIMING_CORNERS {ss_100C_1v60 ff_n40C_1v95}]
set jobs [setting FLAT_TIMING_JOBS 4]
set edit [setting FLAT_TIMING_EDIT ""]
set skew_budget_ps [setting FLAT_TIMING_SKEW_PS 250]
set banks {u_bank0 u_bank1 u_bank2 u_bank3}
set srams {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}
set roles {ss_100C_1v60 slow tt_025C_1v80 typical ff_n40C_1v95 fast}
set script [file normalize [info script]]

# Whole run
# Each mode and corner is timed in an sta session of its own, as sign-off
# does; this session starts them, up to the job count at once, and then
# gathers their results into one table.
proc start_session {mode corner} {
  global out_dir script running
  set dir $out_dir/$mode/$corner
  file delete -force $dir
  file mkdir $dir
  set ::env(FLAT_TIMING_SESSION) [list $mode $corner]
  set channel [open [list | sta -no_init -no_splash -threads 1 -exit $script 2>@1] r]
  unset ::env(FLAT_TIMING_SESSION)
  fconfigure $channel -blocking 0
  set log [open $dir/sta.log w]
  dict set running $channel [list $mode $corner $log]
  fileevent $channel readable [list read_session $channel]
}

proc read_session {channel} {
  global running status
  lassign [dict get $running $channel] mode corner log
  puts -nonewline $log [read $channel]
  if {![eof $channel]} {
    return
  }
  fconfigure $channel -blocking 1
  set code 0
  if {[catch {close $channel}]} {
    set code 1
  }
  close $log
  dict unset running $channel
  dict set status "$mode $corner" $code
  puts "$mode $corner: session ended [expr {$code ? "with failures" : "clean"}]"
  set ::session_ended 1
}

proc read_results {mode corner} {
  set file $::out_dir/$mode/$corner/result.tsv
  set results {}
  if {![file exists $file]} {
    return $results
  }
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {$line ne ""} {
      lappend results [split $line \t]
    }
  }
  close $channel
  return $results
}

proc run_all {} {
  global modes corners jobs running status out_dir
  file mkdir $out_dir
  set started [clock seconds]
  set running {}
  set status {}
  set waiting {}
  foreach mode $modes {
    foreach corner $corners {
      lappend waiting [list $mode $corner]
    }
  }
  while {[llength $waiting] || [dict size $running]} {
    while {[llength $waiting] && [dict size $running] < $jobs} {
      start_session {*}[lindex $waiting 0]
      set waiting [lrange $waiting 1 end]
    }
    vwait ::session_ended
  }

  # Summary table
  set failures {}
  set rows {}
  foreach mode $modes {
    foreach corner $corners {
      set figures {}
      set ended 0
      set failed 0
      foreach result [read_results $mode $corner] {
        lassign $result kind name value limit verdict detail
        if {$kind eq "end"} {
          set ended 1
        }
        if {$kind in {figure check}} {
          dict set figures $name $value
        }
        if {$kind eq "check" && $verdict ne "PASS"} {
          incr failed
          lappend failures [format "%-6s %-13s %-22s %s (limit %s) %s" $mode $corner $name $value $limit $detail]
        }
      }
      # A session that stopped, or failed without a failed item
      if {!$ended || [dict get $status "$mode $corner"] && !$failed} {
        lappend failures [format "%-6s %-13s %-22s session did not finish clean, see %s" $mode $corner session \
          $out_dir/$mode/$corner/sta.log]
      }
      set row [list $mode $corner]
      foreach name {setup hold inside_setup inside_hold cross_setup cross_hold skew/u_bank0 skew/u_bank1 skew/u_bank2 skew/u_bank3
                    sram_setup sram_hold unannotated} {
        if {[dict exists $figures $name]} {
          lappend row [dict get $figures $name]
        } else {
          lappend row -
        }
      }
      lappend rows $row
    }
  }
  set header {mode corner setup hold bank_setup bank_hold cross_setup cross_hold skew0 skew1 skew2 skew3 sram_setup
              sram_hold unannotated}
  set layout "%-6s %-13s %8s %8s %10s %9s %11s %10s %7s %7s %7s %7s %10s %9s %11s"
  set lines [list "Flat timing (slack in ns, worst cross-boundary skew per bank in ps, budget $::skew_budget_ps ps)"]
  lappend lines [format $layout {*}$header]
  foreach row $rows {
    lappend lines [format $layout {*}$row]
  }
  lappend lines ""
  foreach failure $failures {
    lappend lines "FAIL  $failure"
  }
  lappend lines [format "Flat timing %s in %d s" [expr {[llength $failures] ? "failed" : "passed"}] \
    [expr {[clock seconds] - $started}]]
  set summary [open $out_dir/summary.txt w]
  puts $summary [join $lines \n]
  close $summary
  puts "\n[join $lines \n]"
  exit [expr {[llength $failures] > 0}]
}

if {![info exists ::env(FLAT_TIMING_SESSION)]} {
  run_all
}

# One mode at one corner
lassign $::env(FLAT_TIMING_SESSION) mode corner
set here $out_dir/$mode/$corner
set result [open $here/result.tsv w]
set clean 1

proc emit {args} {
  puts $::result [join $args \t]
  flush $::result
}

proc check {name value limit passed {detail ""}} {
  emit check $name $value $limit [expr {$passed ? "PASS" : "FAIL"}] $detail
  if {!$passed} {
    set ::clean 0
  }
  puts [format "%-4s %-22s %s (limit %s) %s" [expr {$passed ? "ok" : "FAIL"}] $name $value $limit $detail]
}

proc ns {seconds} {
  return [format %.3f [expr {$seconds * 1e9}]]
}

# A step that can't run fails the session with its own item
proc step {name body} {
  if {[catch {uplevel 1 $body} message]} {
    check $name error - 0 [string map {\n { }} $message]
    emit end
    close $::result
    exit 1
  }
}

# Warnings while reading are failures: a name that matches nothing leaves
# parasitics unread or paths untimed.
set warnings {}
rename ::sta::sta_warn ::sta::sta_warn_kept
proc ::sta::sta_warn {id message} {
  lappend ::warnings "$id $message"
  ::sta::sta_warn_kept $id $message
}
proc take_warnings {} {
  set taken $::warnings
  set ::warnings {}
  return $taken
}

# Files
set kit $::env(PDK_ROOT)/sky130A/libs.ref
set cell_lib $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
set sram_libs [lmap sram $srams { set sram $kit/sky130_sram_macros/lib/${sram}_TT_1p8V_25C.lib }]
set bank_netlist $bank_dir/layout/final.v
set top_netlist $top_dir/layout/final.v
set bank_spef $bank_dir/parasitics/$corner.spef
set top_spef $top_dir/parasitics/$corner.spef
set sdc constraints/acq_top_$mode.sdc
set missing {}
foreach file [concat [list $cell_lib] $sram_libs [list $bank_netlist $top_netlist $bank_spef $top_spef $sdc] \
              [expr {$edit eq "" ? {} : [list $edit]}]] {
  if {[file readable $file]} {
    emit input $file [clock format [file mtime $file] -format %Y-%m-%dT%H:%M:%S] [file size $file]
  } else {
    lappend missing $file
  }
}
check files [llength $missing] 0 [expr {![llength $missing]}] [join $missing]
if {[llength $missing]} {
  emit end
  exit 1
}

# Libraries and netlists
step read {
  read_liberty $cell_lib
  foreach lib $sram_libs {
    read_liberty $lib
  }
  read_verilog $top_netlist
  read_verilog $bank_netlist
  link_design -no_black_boxes acq_top
}

# Each bank must be linked to the bank netlist, all four alike
set unlinked [take_warnings]
set leaf_counts {}
foreach inst [sta::network_leaf_instances] {
  set name [get_full_name $inst]
  set level [expr {[regexp {^(u_bank\d+)/} $name -> bank] ? $bank : "top"}]
  dict incr leaf_counts $level
}
foreach bank $banks {
  set inst [sta::find_instance $bank]
  if {$inst eq "NULL" || [$inst is_leaf] || [[$inst cell] name] ne "acq_bank" || ![dict exists $leaf_counts $bank]} {
    lappend unlinked $bank
  }
}
set bank_sizes [lsort -unique [lmap bank $banks { expr {[dict exists $leaf_counts $bank] ? [dict get $leaf_counts $bank] : 0} }]]
if {[llength $bank_sizes] != 1} {
  lappend unlinked "bank sizes $bank_sizes"
}
check link [llength $unlinked] 0 [expr {![llength $unlinked]}] \
  "[join $unlinked] top [dict get $leaf_counts top] cells, each bank $bank_sizes"
emit figure cells_top [dict get $leaf_counts top]
emit figure cells_bank [lindex $bank_sizes 0]

# Parasitics: the top's, then the bank's once for each instance
proc read_parasitics {} {
  foreach {file path} [concat [list $::top_spef ""] [join [lmap bank $::banks { list $::bank_spef $bank }]]] {
    set divider [lindex [exec grep -m1 {^\*DIVIDER} $file] 1]
    sta::set_path_divider $divider
    if {$path eq ""} {
      read_spef $file
    } else {
      read_spef -path $path $file
    }
    sta::set_path_divider /
  }
}
step parasitics {
  read_parasitics
}
set spef_warnings [take_warnings]

# SDC as sign-off reads it: with the mode's variables, from the project's
# root, after the tree, clocks propagated.
dict for {name value} [list SIGNOFF_MODE $mode SIGNOFF_CORNER $corner SIGNOFF_ROLE [dict get $roles $corner]] {
  set ::$name $value
  set ::env($name) $value
}
set ::clock_tree_built 1

# Port budgets count from the mean arrival at the top's own registers, as at
# the top's sign-off, where each bank is a macro. Once the SDC has sourced the
# sign-off helper, its register list is narrowed to leave out the banks'.
proc top_registers_only {} {
  rename ::clock_arrival::latencies ::clock_arrival::all_latencies
  proc ::clock_arrival::latencies {{skip {}}} {
    dict map {clock pins} [::clock_arrival::all_latencies $skip] {
      dict filter $pins script {pin corners} {
        expr {![string match u_bank*/* [sta::get_full_name $pin]]}
      }
    }
  }
}
rename ::source ::source_file
proc ::source {args} {
  catch {uplevel 1 [list ::source_file {*}$args]} message options
  if {[file tail [lindex $args end]] eq "sdc.tcl" && [info commands ::clock_arrival::latencies] ne ""} {
    top_registers_only
  }
  return -options $options $message
}
step sdc {
  uplevel #0 [list source $sdc]
  if {$edit ne ""} {
    uplevel #0 [list source $edit]
  }
}
rename ::source ""
rename ::source_file ::source
check sdc [llength $warnings] 0 [expr {![llength $warnings]}] [join [lrange [take_warnings] 0 4] "; "]
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Parasitics are read again, as sign-off does: once the SDC has asked for
# an arrival, the timer keeps each net's reduced model, which a later load
# does not reach.
step parasitics {
  read_parasitics
}
set spef_warnings [concat $spef_warnings [take_warnings]]
check parasitics_read [llength $spef_warnings] 0 [expr {![llength $spef_warnings]}] [join [lrange $spef_warnings 0 4] "; "]
emit figure mean_clk_core_ns [format %.3f [mean_clock_arrival clk_core]]

# Annotation: a driver that reaches at least one load must have parasitics
proc reaches_load {pin} {
  set pins [$pin connected_pin_iterator]
  set found 0
  while {[$pins has_next]} {
    set other [$pins next]
    if {$other eq $pin || [$other is_hierarchical]} {
      continue
    }
    if {[$other is_load] || [$other is_top_level_port] && [sta::pin_direction $other] eq "output"} {
      set found 1
    }
  }
  $pins finish
  return $found
}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
if {[regexp -all {Found \d+} $text] != 2} {
  check unannotated ? 0 0 "cannot read report_parasitic_annotation"
} else {
  set unannotated {}
  foreach line [lrange [split $text \n] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      set pin [get_ports -quiet $name]
    }
    if {![llength $pin] || [reaches_load [lindex $pin 0]]} {
      lappend unannotated $name
    }
  }
  check unannotated [llength $unannotated] 0 [expr {![llength $unannotated]}] [join [lrange $unannotated 0 4]]
}
take_warnings

# Register clock pins, and what a path end gives
# A path end is read at once into plain values: the timer frees it at its
# next search, which an arrival query may start.
set clock_pins {}
set register_clock {}
foreach pin [all_registers -clock_pins] {
  dict set clock_pins $pin 1
  dict set register_clock [get_full_name [$pin instance]] $pin
}

# Slack, launching and capturing clock pin, start and end
proc path_facts {end} {
  set start [get_property $end startpoint]
  set launch ""
  if {![$start is_top_level_port] && [dict exists $::register_clock [get_full_name [$start instance]]]} {
    set launch [dict get $::register_clock [get_full_name [$start instance]]]
  }
  # A path to an output port has no capture register: its target clock path
  # ends at the register that the port budget counts from (the SDC's
  # -reference_pin), which is no partner of the launching register. Run 042
  # found bank registers 260 to 357 ps from that reference through the
  # banks' scan outputs to the top's scan_out ports, a pair that the
  # specification's 250 ps between registers that talk across the boundary
  # does not cover; the port budget and its slack (cross_setup) do.
  set endpoint [get_property $end endpoint]
  set capture ""
  set path [$end target_clk_path]
  if {![$endpoint is_top_level_port] && $path ne "NULL" && [dict exists $::clock_pins [$path pin]]} {
    set capture [$path pin]
  }
  return [list [$end slack] $launch $capture [get_full_name $endpoint] [get_full_name $start]]
}

# The same for the worst of several path ends, one a path group
proc worst_facts {ends} {
  return [lindex [lsort -real -index 0 [lmap end $ends { path_facts $end }]] 0]
}

proc active_edge {pin} {
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  set active ""
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] in {"Reg Clk to Q" "Latch En to Q"}} {
      set active [[lindex [$edge timing_arcs] 0] from_edge_name]
    }
  }
  $edges finish
  return $active
}

# Clock arrival at a pin, midway between its early and late figure, in ps
proc pin_arrival_ps {pin edge} {
  set early [get_property $pin arrival_min_$edge]
  set late [get_property $pin arrival_max_$edge]
  # An unclocked pin reads INF and -INF
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e6 || abs($late) > 1e6} {
    return ""
  }
  return [expr {500.0 * ($early + $late)}]
}

# The same for the edge that the register takes
proc arrival_ps {pin} {
  set edge [active_edge $pin]
  if {$edge eq ""} {
    return ""
  }
  return [pin_arrival_ps $pin $edge]
}

# Worst paths over the whole flat design
foreach {side name} {max setup min hold} {
  set worst [sta::worst_slack_cmd $side]
  set ends [sta::find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  set detail ""
  if {[llength $ends]} {
    lassign [worst_facts $ends] slack launch capture endpoint startpoint
    set detail "$startpoint to $endpoint"
  }
  check $name [ns $worst] 0.000 [expr {$worst >= 0}] $detail
  report_checks -path_delay $side -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 3 > $here/$name.rpt
}

# Paths across a bank's boundary
# Every path that crosses a data pin, in either direction. The clock pin is
# the tree, and the reset pin's paths are recovery and removal, reported on
# their own: the budget of review finding R11 covers the port registers.
proc crossing_pins {bank kind} {
  set found {}
  foreach pin [get_pins $bank/*] {
    set port [regsub {\[\d+\]$} [lindex [split [get_full_name $pin] /] end] {}]
    if {$port in {clk_core scan_en test_mode}} {
      continue
    }
    if {($port eq "rst_core_n") == ($kind eq "reset")} {
      lappend found $pin
    }
  }
  return $found
}

# The bank's port-register insertion as the top's flow reckons it
# The top's clock stage and ECO drive each bank pin early by the figure in
# flow/acq_top/setup.tcl, read there on the top's own timer, where the bank
# is a macro: the port registers' mean arrival less the arrival at the
# output of the buffer that drives the bank pin. Flat timing measures the
# same difference on the bank's own netlist and parasitics, and the two must
# agree within the tolerance, or the top's balance aims at the wrong edge.
set insertion_tolerance_ps [setting FLAT_TIMING_INSERTION_PS 30]
set flow_setup [interp create]
if {[catch {$flow_setup eval {source flow/acq_top/setup.tcl; set bank_port_insertion_ns}} flow_insertion]} {
  set flow_insertion {}
}
interp delete $flow_setup
proc check_insertion {bank port_arrivals} {
  global corner flow_insertion insertion_tolerance_ps
  if {![dict exists $flow_insertion $corner]} {
    check insertion/$bank - $insertion_tolerance_ps 0 "flow/acq_top/setup.tcl gives no bank_port_insertion_ns at $corner"
    return
  }
  set driver ""
  foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $bank/clk_core]]] {
    if {![$pin is_hierarchical] && [get_property $pin direction] eq "output"} {
      set driver $pin
    }
  }
  set driver_arrival [expr {$driver eq "" ? "" : [pin_arrival_ps $driver rise]}]
  if {$driver_arrival eq "" || ![dict size $port_arrivals]} {
    check insertion/$bank - $insertion_tolerance_ps 0 "no driver of $bank/clk_core or no port register found"
    return
  }
  set values [dict values $port_arrivals]
  set measured [expr {[tcl::mathop::+ {*}$values] / [llength $values] - $driver_arrival}]
  set flow [expr {1000.0 * [dict get $flow_insertion $corner]}]
  set off [expr {$measured - $flow}]
  emit figure insertion_ps/$bank [format %.1f $measured]
  check insertion/$bank [format %.1f $off] $insertion_tolerance_ps [expr {abs($off) <= $insertion_tolerance_ps}] \
    [format "measured %.1f ps over %d port registers from %s, flow %.1f ps" $measured [llength $values] \
      [get_full_name $driver] $flow]
}

set cross_report [open $here/crossings.rpt w]
set cross_worst {max {} min {}}
foreach bank $banks {
  set port_arrivals {}
  foreach kind {data reset} {
    set pairs {}
    foreach side {max min} {
      set worst {}
      foreach pin [crossing_pins $bank $kind] {
        set ends [sta::find_timing_paths -path_delay $side -through $pin -group_path_count 100000 \
          -endpoint_path_count 100 -unique_paths_to_endpoint]
        foreach facts [lmap end $ends { path_facts $end }] {
          lassign $facts slack launch capture endpoint startpoint
          if {![llength $worst] || $slack < [lindex $worst 0]} {
            set worst [list $slack $startpoint $endpoint]
          }
          if {$launch ne "" && $capture ne ""} {
            dict set pairs [list [get_full_name $launch] [get_full_name $capture]] [list $launch $capture [get_full_name $pin]]
          }
        }
      }
      if {![llength $worst]} {
        continue
      }
      lassign $worst slack startpoint endpoint
      puts $cross_report [format "%s %s %s slack %s ns: %s to %s" $bank $kind $side [ns $slack] $startpoint $endpoint]
      if {$kind eq "reset"} {
        emit figure [expr {$side eq "max" ? "recovery" : "removal"}]/$bank [ns $slack]
      } elseif {![llength [dict get $cross_worst $side]] || $slack < [lindex [dict get $cross_worst $side] 0]} {
        dict set cross_worst $side [list $slack $bank $startpoint $endpoint]
      }
    }

    # Skew of each talking pair: launch minus capture
    set worst_skew {}
    dict for {key pair} $pairs {
      lassign $pair launch capture through
      set launched [arrival_ps $launch]
      set captured [arrival_ps $capture]
      if {$launched eq "" || $captured eq ""} {
        continue
      }
      set skew [expr {$launched - $captured}]
      if {$kind eq "data"} {
        foreach name $key arrival [list $launched $captured] {
          if {[string match $bank/* $name]} {
            dict set port_arrivals $name $arrival
          }
        }
      }
      puts $cross_report [format "%s %s skew %7.1f ps: %s at %.1f to %s at %.1f, through %s" $bank $kind $skew \
        [lindex $key 0] $launched [lindex $key 1] $captured $through]
      if {![llength $worst_skew] || abs($skew) > abs([lindex $worst_skew 0])} {
        set worst_skew [list $skew {*}$key]
      }
    }
    if {$kind eq "reset"} {
      if {[llength $worst_skew]} {
        emit figure reset_skew_ps/$bank [format %.1f [lindex $worst_skew 0]]
      }
      continue
    }
    if {![llength $worst_skew]} {
      check skew/$bank - $skew_budget_ps 0 "no register pair found across the boundary"
      continue
    }
    lassign $worst_skew skew launch capture
    check skew/$bank [format %.1f $skew] $skew_budget_ps [expr {abs($skew) <= $skew_budget_ps}] \
      "[dict size $pairs] pairs, worst $launch to $capture"
    check_insertion $bank $port_arrivals
  }
}
close $cross_report
foreach {side name} {max cross_setup min cross_hold} {
  set worst [dict get $cross_worst $side]
  if {![llength $worst]} {
    check $name - 0.000 0 "no path crosses a bank boundary"
    continue
  }
  lassign $worst slack bank startpoint endpoint
  check $name [ns $slack] 0.000 [expr {$slack >= 0}] "$bank: $startpoint to $endpoint"
}

# Worst path inside each bank
set inside {max {} min {}}
foreach bank $banks {
  set cells [get_cells $bank/*]
  foreach {side name} {max inside_setup min inside_hold} {
    set ends [sta::find_timing_paths -path_delay $side -from $cells -to $cells -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends]} {
      set slack [lindex [worst_facts $ends] 0]
      emit figure $name/$bank [ns $slack]
      dict lappend inside $side $slack
    }
  }
}
foreach {side name} {max inside_setup min inside_hold} {
  if {[llength [dict get $inside $side]]} {
    emit figure $name [ns [tcl::mathfunc::min {*}[dict get $inside $side]]]
  }
}

# Mean clock arrival at the banks' registers, beside the top's
set arrivals {top {} bank {}}
set unclocked 0
dict for {pin _} $clock_pins {
  set arrival [arrival_ps $pin]
  if {$arrival eq ""} {
    incr unclocked
  } else {
    dict lappend arrivals [expr {[string match u_bank* [get_full_name $pin]] ? "bank" : "top"}] $arrival
  }
}
emit figure unclocked_registers $unclocked
dict for {level values} $arrivals {
  if {[llength $values]} {
    emit figure mean_arrival_${level}_registers_ns [format %.3f [expr {[tcl::mathop::+ {*}$values] / [llength $values] / 1000.0}]]
  }
}

# SRAM read paths: the clock's falling edge to dout, into the capture register
set sram_report [open $here/sram_reads.rpt w]
set sram_worst {max {} min {}}
set macros [lmap inst [sta::network_leaf_instances] {
  if {[[$inst cell] name] ni $srams} continue
  set inst
}]
foreach inst $macros {
  set name [get_full_name $inst]
  foreach port {0 1} {
    foreach side {max min} {
      set ends [sta::find_timing_paths -path_delay $side -from [get_pins $name/clk$port] \
        -through [get_pins $name/dout$port*] -group_path_count 1 -endpoint_path_count 1]
      if {![llength $ends]} {
        continue
      }
      lassign [worst_facts $ends] slack launch capture endpoint
      puts $sram_report [format "%s dout%s %s slack %s ns to %s, clock at the macro %s ps, at the register %s ps" \
        $name $port $side [ns $slack] $endpoint [format %.1f [pin_arrival_ps [get_pins $name/clk$port] rise]] \
        [expr {$capture eq "" ? "-" : [format %.1f [arrival_ps $capture]]}]]
      set worst [dict get $sram_worst $side]
      if {![llength $worst] || $slack < [lindex $worst 0]} {
        dict set sram_worst $side [list $slack "$name/dout$port to $endpoint"]
      }
    }
  }
  report_checks -path_delay min_max -from [get_pins $name/clk*] -format full_clock_expanded -digits 3 >> $here/sram_reads_paths.rpt
}
close $sram_report
foreach {side name} {max sram_setup min sram_hold} {
  set worst [dict get $sram_worst $side]
  if {![llength $worst]} {
    check $name - 0.000 0 "[llength $macros] SRAMs, no read path found"
    continue
  }
  check $name [ns [lindex $worst 0]] 0.000 [expr {[lindex $worst 0] >= 0}] [lindex $worst 1]
}

# Warnings while timing
check warnings [llength $warnings] 0 [expr {![llength $warnings]}] [join [lrange [take_warnings] 0 4] "; "]

emit end
close $result
exit [expr {!$clean}]
