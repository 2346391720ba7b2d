# Extraction of a routed database in a session of its own
#
# OpenRCX rewrites the wires that it extracts (it drops the router's patches),
# so a session that goes on to route again must not extract its own database.
# The ECO stage runs this script as a child process instead.
# In: the database EXTRACT_DB. Out: EXTRACT_PREFIX_CORNER.spef for each corner
# named in EXTRACT_CORNERS, as pairs of corner and RC rule set (max, nom, min).

source flow/load.tcl

read_db $::env(EXTRACT_DB)
set rc_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
define_process_corner -ext_model_index 0 X
foreach {spef_corner rc} $::env(EXTRACT_CORNERS) {
  extract_parasitics -ext_model_file $rc_rules.$rc.calibre
  write_spef $::env(EXTRACT_PREFIX)_$spef_corner.spef
}
