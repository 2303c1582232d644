# ============================================================================
# 5_3_eco_repair.tcl : timing repair on the routed database
# ============================================================================
# Repair on global-route parasitics reroutes the whole grid for each buffer
# it inserts (on r13, one hold pass had not ended after 70 minutes), so the
# flow repairs once the block is routed. Routed nets keep their extracted
# parasitics; nets that the repair creates or changes get placement
# estimates until the next extraction. Only new and resized cells move, and
# only the nets on them lose their wires. The changed nets are routed again
# globally here and in detail by the next stage.
source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
load_stage 5_2_route
set block [ord::get_db_block]

# Parasitics
# Estimates first, so that the repair knows how to estimate a changed net,
# then the extraction of every routed net over them.
estimate_parasitics -placement
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $pnr_dir/5_3_routed.spef
read_spef $pnr_dir/5_3_routed.spef
report_stage 5_3_routed

# Cells before the repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Incremental global route
# The router takes the routed wires as its starting state and follows every
# change made until -end_incremental.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental -allow_congestion

# Repair
# The same steps and hold margin as after the clock trees. Buffers are
# never removed: a removed buffer would leave its nets' wires in place with
# no cell of theirs changed.
set hold_margin 8
repair_design
repair_timing -setup -repair_tns 20 -max_passes 4 -skip_buffering -skip_gate_cloning \
  -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 25

# Legal placement with every unchanged cell held in place
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} continue
  if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend held $inst
}
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
check_placement -verbose

# Wires of the nets on new, resized or moved cells
set changed_insts 0
set changed_nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  incr changed_insts
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set changed_nets [$net getName] $net
  }
}
set removed_wires 0
dict for {name net} $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr removed_wires
  }
}
puts "eco: $changed_insts new, resized or moved cells, [dict size $changed_nets] nets on them, $removed_wires wires removed"

global_route -end_incremental -allow_congestion -verbose
write_guides $pnr_dir/5_3_eco.guide

global_connect
check_supplies
save_stage 5_3_eco

# Timing with extracted parasitics on untouched nets and estimates on the
# changed ones
report_stage 5_3_eco
report_design_area
