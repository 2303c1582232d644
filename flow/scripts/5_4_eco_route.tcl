# ============================================================================
# 5_4_eco_route.tcl : detailed routing of the repaired nets
# ============================================================================
source [file join [file dirname [info script]] setup.tcl]

# Lean session, as for the first detailed route
set route_threads 10
set_thread_count $route_threads
read_db $pnr_dir/5_3_eco.odb
read_guides $pnr_dir/5_3_eco.guide
set_routing_layers -signal M2-M7 -clock M4-M7

# The router keeps the routed wires, routes the nets that the repair
# stripped, and goes on with the violations that the first detailed route
# left. Its iterations are bounded as in that stage.
set route_args [list \
  -output_drc $report_dir/5_4_route_drc.rpt \
  -droute_end_iter 2 \
  -verbose 1]

detailed_route {*}$route_args

for {set round 1} {$round <= 3} {incr round} {
  if {![check_antennas -report_file $report_dir/5_4_antennas_$round.txt]} break
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $report_dir/5_4_antennas.txt

if {![design_is_routed]} {
  error "eco route: the design has unrouted nets"
}

global_connect
check_supplies
save_stage 5_4_eco_route
