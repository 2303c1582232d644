# ============================================================================
# 5_2b_extract.tcl : parasitics of the detailed route
# ============================================================================
# OpenRCX extracts the routed block with the kit's rules and writes the
# SPEF that the swap stage reads. The database is not saved: extraction
# re-encodes every wire it reads and drops the router's patches on the
# way (the small metal rectangles that meet the M2 and M3 minimum area
# beside stacked vias and at line ends). r16's and r17's final databases
# were saved after an extraction in the swap stage and kept 3 of the
# route's 286,262 patches; the deck then found 48,522 V1s without an M2
# end cap in 180 windows of r17's GDS. The extraction therefore runs in
# this session of its own, and the swap stage loads the route untouched.
source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
load_stage 5_2_route
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $pnr_dir/5_2b_routed.spef
