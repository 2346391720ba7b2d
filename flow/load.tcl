# Kit views, the block's settings and the session's corner

set block $::env(BLOCK)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "ss_100C_1v60"}]
set build build/$block
source flow/$block/setup.tcl
set_thread_count $::env(THREADS)

# Technology, cells and macros
set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
read_lef $kit/techlef/sky130_fd_sc_hd__nom.tlef
# The cells' run-time LEF, whose antenna diode has no gate area (flow/platform/cell_lef.tcl)
read_lef build/platform/sky130_fd_sc_hd.lef
foreach lef $macro_lefs {
  read_lef $lef
}

# One corner a session, so that views and reports never mix corners
read_liberty $kit/lib/sky130_fd_sc_hd__$corner.lib
if {[dict exists $macro_libs $corner]} {
  foreach lib [dict get $macro_libs $corner] {
    read_liberty $lib
  }
}

# Cells kept out of synthesis, scan replacement and repair. Scan flops with a
# second output are larger than their twins with Q alone.
set dont_use_cells {*probe* *lpflow* *edfxtp* *edfxbp* *sdfrbp* *sdfsbp* *sdfxbp* *sdfbbp* *sdfbbn*}

# Wire parasitics as correlated for the platform, set once a design is loaded
set wire_rc $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl

# Names that an SDC gives but the design lacks stop the stage, because a
# constraint that matches nothing leaves its paths untimed.
proc read_constraints {path} {
  rename ::sta::sta_warn ::sta::sta_warn_kept
  proc ::sta::sta_warn {id message} {
    if {[string match "*not found*" $message]} {
      error "SDC names an object that the design lacks: $message"
    }
    ::sta::sta_warn_kept $id $message
  }
  try {
    read_sdc $path
  } finally {
    rename ::sta::sta_warn ""
    rename ::sta::sta_warn_kept ::sta::sta_warn
  }
}

# Stage timer
set stage_start [clock seconds]
proc stage_seconds {} {
  return [expr {[clock seconds] - $::stage_start}]
}
