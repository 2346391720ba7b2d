# Shared by scripts/scan_map.tcl and scripts/check_floorplan.tcl
#
# A spare flop of an ECO (named spare_*, its output unused) is no logic
# until a later ECO uses it, and joins a chain then.
proc is_unused_spare_flop {inst} {
  return [expr {[string match spare_* [$inst getName]] && [[$inst findITerm Q] getNet] eq "NULL"}]
}
