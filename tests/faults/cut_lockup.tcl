# Top chain 3 cut at its lockup latch, whose data input is left open

read_db build/acq_top/6_final.odb

set latch [[ord::get_db_block] findInst scan_lockup_0]
if {$latch eq "NULL"} {
  error "scan_lockup_0 is not in build/acq_top/6_final.odb"
}
set data [$latch findITerm D]
if {[$data getNet] eq "NULL"} {
  error "scan_lockup_0/D is already open"
}
puts "scan_lockup_0/D taken off net [[$data getNet] getName]"
$data disconnect

write_db build/acq_top/6_final.odb
