# ============================================================================
# 5_4_eco_route.tcl : detailed routing of the repaired block
# ============================================================================
source [file join [file dirname [info script]] setup.tcl]

# Lean session, as for the first detailed route
set route_threads 10
set_thread_count $route_threads
read_db $pnr_dir/5_3_eco.odb
read_guides $pnr_dir/5_3_eco.guide
set_routing_layers -signal M2-M7 -clock M4-M7

# Signal wires
# An incremental pass over the routed block works on every tile with all
# routed nets loaded, and on r15 it outgrew 47 GB of memory and 20 GB of
# swap, both with every net's guides and with the stripped nets' guides
# alone. The block is therefore routed again from the global route that
# the repair stage brought up to date.
set block [ord::get_db_block]
set removed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  odb::dbWire_destroy $wire
  incr removed
}
puts "eco route: $removed routed nets cleared"

# Iterations 0 and 1 of the router's schedule, within one working session
set route_args [list \
  -output_drc $report_dir/5_4_route_drc.rpt \
  -droute_end_iter 1 \
  -verbose 1]

detailed_route {*}$route_args

# Antennas
# The kit's technology LEF has no antenna rules, so the check is kept as a
# guard and repair runs only if it ever finds a violation.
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
