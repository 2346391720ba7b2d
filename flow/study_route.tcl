# Routing stage up to the global routes' figures, in a GUI session that ends
# on an error too, as scripts/floorplan_study.sh runs it
set ::env(ROUTE_STOP) global
if {[catch {source flow/route.tcl} message]} {
  puts $::errorInfo
  exit 1
}
