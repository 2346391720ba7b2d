# Session set-up of the stages after the clock tree (routing, post-route ECO):
# the database $stage_db, wire parasitics, the sign-off modes' SDCs on the built tree,
# routing layers, cells kept out of repair and the tie cells' padding

read_db $stage_db
source $wire_rc
set ::clock_tree_built 1
read_mode_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock met3-$max_routing_layer
set_dont_use [get_lib_cells $dont_use_cells]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
