# Decap, fill and the antenna rounds after detailed routing, shared by the
# routing stage and the post-route ECO

# Decap and fill in the free sites
# They go in before detailed routing, because decap cells placed next to
# routed wires can break met1 spacing. Fill cells take the gaps of one and
# two sites.
set filler_cells {}
foreach size {12 8 6 4 3} {
  lappend filler_cells sky130_fd_sc_hd__decap_$size
}
lappend filler_cells sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1

proc fill_free_sites {} {
  filler_placement $::filler_cells
  global_connect
}

# Antennas left after detailed routing
# Each round frees the filled sites that its diodes need, then fills again
# and runs the given routing command. Returns the number of rounds. A round
# adds at most ten diodes to a gate, and a long net into a small gate can
# need three or four rounds once diodes no longer count as gates.
proc antenna_rounds {route_command} {
  set rounds 0
  while {[check_antennas] && $rounds < 5} {
    remove_fillers
    repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
    fill_free_sites
    uplevel #0 $route_command
    incr rounds
  }
  return $rounds
}

# Router and antenna violations left, written to the antenna report; a net
# left unrouted stops the stage. Returns the two counts.
proc routed_violations {antenna_report} {
  set route_violations [drt::detailed_route_num_drvs]
  check_antennas -report_file $antenna_report
  set antenna_violations [ant::antenna_violation_count]
  if {![design_is_routed -verbose]} {
    error "some nets are not routed"
  }
  return [list $route_violations $antenna_violations]
}
