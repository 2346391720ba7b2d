# Two thousand unplaced 16x buffers (55,060 um2), a fifth more than the
# 45,246 um2 that run 038's top gained between placement and its final layout
set block [ord::get_db_block]
set master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_16]
for {set index 0} {$index < 2000} {incr index} {
  odb::dbInst_create $block $master utilization_bad_$index
}
