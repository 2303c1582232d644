# ============================================================================
# 5_1b_grt_repair.tcl : a second global route, and repair on its parasitics
# ============================================================================
# The first repair (5_1_global_route.tcl) works against global routes that
# the router then only follows incrementally. A fresh global route of the
# repaired block lays many nets differently: on r17 the incremental routes
# gave core_clk -199.4 ps at SS, and a fresh route of the same netlist
# -422.3 ps. So the repaired block is routed globally once more from
# scratch, and repaired again against those routes, in the same way as the
# first round: the routes' parasitics read as a SPEF over placement
# estimates, the changes followed incrementally, and the guides written for
# the detailed route. In a trial of this round on r17's first-round
# database, setup came from -199.4 to -96.0 ps (TNS -20,135 to -4,856 ps)
# and hold at SS from -8.3 to +22.5 ps, for 68 um2 more cell area.
source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
load_stage 5_1_grt
set block [ord::get_db_block]

# Layers, as in the first round
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2-M7 0.25

# A fresh global route
# The first round took the clock nets' non-default rules off, so none are
# left here. Overflow is allowed, as in the first round.
global_route \
  -congestion_iterations 10 \
  -congestion_report_file $report_dir/5_1b_congestion.rpt \
  -allow_congestion \
  -verbose

# Parasitics of the fresh routes, read over placement estimates
# (5_1b_grt_slow.spef is read for both corners; see the first round)
set grt_spef $pnr_dir/5_1b_grt_slow.spef
file delete $grt_spef
estimate_parasitics -global_routing -spef_file $pnr_dir/5_1b_grt.spef
estimate_parasitics -placement
read_spef $grt_spef
report_stage 5_1b_routed

# Cells before the repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Incremental global route
# The router follows every change made until -end_incremental.
global_route -start_incremental -allow_congestion

# Port buffers
# Sign-off wants a buffer or pad on every digital port. The outputs leave
# from buffers or inverters already; inputs other than the clocks whose
# loads are not all buffers or inverters get a buffer of their own (on
# r17's first-round database 41 of them: pcie_tx_ready, scan_in ports into
# the first flop of their chain, mac_rx_data bits into their capture
# flops, mac_rx_valid). It sits at the port and drives all the port's
# former loads; the repair below sees it, and the detailed placement
# after the repair puts it on a legal site.
set clock_ports {}
foreach clk [get_clocks *] {
  foreach src [get_property $clk sources] { lappend clock_ports [get_full_name $src] }
}
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set core [$block getCoreArea]
set port_buffers 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
  if {[$bterm getName] in $clock_ports} continue
  set net [$bterm getNet]
  set loads [$net getITerms]
  set bare 0
  foreach iterm $loads {
    if {![string match {[BI][UN][FV]*} [[[$iterm getInst] getMaster] getName]]} { set bare 1 }
  }
  if {!$bare} continue
  set name port_buf_[regsub -all {[^A-Za-z0-9]} [$bterm getName] _]
  set inst [odb::dbInst_create $block $port_buffer $name]
  set buffered [odb::dbNet_create $block ${name}_out]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffered
  }
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $buffered
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$port_buffer getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$port_buffer getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr port_buffers
}
puts "port buffers: $port_buffers input ports buffered"

# Parasitics again
# The estimator has not seen the port buffers, and repair refuses to start
# on them (EST-0104). Estimates are made afresh and the global routes'
# values read over them again.
estimate_parasitics -placement
read_spef $grt_spef

# Repair, with the first round's margins and limits and for its reasons
set setup_margin 25
set hold_margin  10
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 20 -max_passes 4 \
  -skip_buffering -skip_gate_cloning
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

set changed_insts 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  incr changed_insts
}
puts "repair: $changed_insts new, resized or moved cells"

global_route -end_incremental -allow_congestion -verbose
write_guides $pnr_dir/5_1b_grt.guide

global_connect
check_supplies
save_stage 5_1b_grt

# Timing on the repaired block's global routes
estimate_parasitics -global_routing
report_stage 5_1b_grt
report_design_area
