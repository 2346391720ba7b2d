# Synthesized top in place of its final database, for faults without a layout

source flow/load.tcl
read_verilog $build/1_synth.v
link_design $top_module
write_db $build/6_final.odb
