# Settings of the top after its first functional ECO: those of the top, with
# the patched copy of the RTL that make writes under build/acq_top_eco1/src

source flow/acq_top/setup.tcl

set eco_source build/acq_top_eco1/src
set rtl_files [lmap path $rtl_files {string map [list rtl/ $eco_source/rtl/] $path}]

# The released top that the ECO starts from
set eco_start_db build/acq_top/6_final.odb
