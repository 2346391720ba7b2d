# Global routing capacity by layer, shared by the routing stage and the ECO
# The lower layers give up more of their tracks, met1 most because the rails
# and pin access take much of it. Global routes that leave room there let
# detailed routing converge in fewer passes.
set_global_routing_layer_adjustment met1 0.60
set_global_routing_layer_adjustment met2 0.45
set_global_routing_layer_adjustment met3 0.20
set_global_routing_layer_adjustment met4 0.15
