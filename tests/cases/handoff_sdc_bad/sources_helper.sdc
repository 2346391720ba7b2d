
# fails: source
source /opt/signoff/sdc.tcl
