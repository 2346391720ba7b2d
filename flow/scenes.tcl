# Scenes of every sign-off mode at the slow and fast corners
# load.tcl reads one corner. Repair needs both, because hold binds at the
# fast one and setup at the slow one, and it works on the sign-off modes'
# own SDCs, so that it sees exactly the paths that sign-off times. The
# functional scenes carry the corners' names, which the clock procedures
# look up. Every library is read before the first scene is defined, since a
# library read later joins the scenes defined so far.
set slow_corner ss_100C_1v60
set fast_corner ff_n40C_1v95
set scene_libraries {}
foreach scene_corner_name [list $slow_corner $fast_corner] {
  set files [list $kit/lib/sky130_fd_sc_hd__$scene_corner_name.lib]
  if {[dict exists $macro_libs $scene_corner_name]} {
    lappend files {*}[dict get $macro_libs $scene_corner_name]
  }
  dict set scene_libraries $scene_corner_name $files
}
set liberty_read [list $kit/lib/sky130_fd_sc_hd__$corner.lib]
if {[dict exists $macro_libs $corner]} {
  lappend liberty_read {*}[dict get $macro_libs $corner]
}
foreach file [concat {*}[dict values $scene_libraries]] {
  if {$file ni $liberty_read} {
    read_liberty $file
    lappend liberty_read $file
  }
}

set scenes {}
set scene_corner {}
set scene_mode {}
dict for {mode sdc} $mode_sdcs {
  set_mode $mode
  dict for {scene_corner_name files} $scene_libraries {
    set scene [expr {$mode eq "func" ? $scene_corner_name : "${mode}_$scene_corner_name"}]
    define_scene $scene -mode $mode -liberty $files
    lappend scenes $scene
    dict set scene_corner $scene $scene_corner_name
    dict set scene_mode $scene $mode
  }
}

# Commands that follow go to this mode
# set_mode and read_sdc -mode do not switch to a mode that exists already,
# so the command scene is set to one of the mode's scenes.
proc enter_mode {mode} {
  global scene_mode
  foreach {scene scene_mode_name} $scene_mode {
    if {$scene_mode_name eq $mode} {
      sta::set_cmd_scene [sta::find_scene $scene]
      return
    }
  }
  error "no scene of mode $mode"
}

# Each mode's SDC into its own mode
# The sign-off SDC helper refuses a second input delay with a reference pin
# on a port, which holds within one mode only, so its record starts again
# for each mode.
proc read_mode_constraints {} {
  global mode_sdcs
  dict for {mode sdc} $mode_sdcs {
    enter_mode $mode
    if {[namespace exists ::clock_arrival]} {
      set ::clock_arrival::referenced {}
    }
    read_constraints $sdc
  }
}

# Port buffers and electrical repair with the test inputs free
# Case analysis holds scan_en and test_mode constant in every mode, and
# buffer_ports and repair_design leave constant nets alone, so their buffer
# trees would keep slews up to 3 ns (the bank's scan_en in run 039). The
# constants are taken off in every mode while the body runs and put back
# after it.
proc with_free_constants {body} {
  global mode_sdcs
  set constants {}
  dict for {mode sdc} $mode_sdcs {
    set channel [open $sdc r]
    foreach line [split [read $channel] "\n"] {
      if {[regexp {^\s*set_case_analysis\s+(\S+)\s+(.+)$} $line -> value objects]} {
        dict lappend constants $mode [list $value $objects]
      }
    }
    close $channel
  }
  foreach step {unset set} {
    dict for {mode entries} $constants {
      enter_mode $mode
      foreach entry $entries {
        lassign $entry value objects
        if {$step eq "unset"} {
          uplevel #0 "unset_case_analysis $objects"
        } else {
          uplevel #0 "set_case_analysis $value $objects"
        }
      }
    }
    if {$step eq "unset"} {
      uplevel 1 $body
    }
  }
}

# Propagated clocks in every mode
# The tree builder sets propagated clocks in the command's mode alone.
proc propagate_all_clocks {} {
  global mode_sdcs
  dict for {mode sdc} $mode_sdcs {
    enter_mode $mode
    set_propagated_clock [all_clocks]
  }
}
