# ============================================================================
# 5_2_detail_route.tcl : detailed routing and antenna check
# ============================================================================
source [file join [file dirname [info script]] setup.tcl]

# Lean session
# Detailed routing needs no timing. The router's own structures grow with
# the instance count (about 160,000 with taps, hold and tree buffers) to
# over 40 GB in its first iteration, so the database is read alone, the
# thread count is fixed for repeatable results, and the machine needs swap
# space beside its 47 GB. Fourteen threads keep the route, about three hours
# at ten, within a working session together with the stages before it.
set route_threads 14
set_thread_count $route_threads
read_db $pnr_dir/5_1b_grt.odb
read_guides $pnr_dir/5_1b_grt.guide
set_routing_layers -signal M2-M7 -clock M6-M7

# This is the block's one detailed route: the repair stage after it swaps
# threshold flavours only and routes nothing. The router keeps the places
# of its violations in memory only, so every iteration must run in this
# one session; a later session cannot go on from the saved database. The
# router writes nothing until it stops, and at this size its first
# iterations take 35 to 60 minutes each, so the count is bounded to keep
# the stage within one working session: -droute_end_iter N runs
# iterations 0 to N. The first three rip up every net of a tile; from the
# fourth on, the router works only around the violations left. On r16 the
# first three took 51, 59 and 42 minutes and left 11,239 violations, and
# the fourth took 23 minutes to 539. r17 and r19 ran iterations 0 to 6:
# the last three took 1 to 3 minutes each, and r19 still ended at 26
# violations, five of them shorts, so two more of that kind follow.
# r20 ended iteration 8 at 3 violations and r22 at 155 (210, 165 and 155
# after iterations 6 to 8, still falling), and every marker left fails the
# sign-off's routing check. The late iterations take 1 to 4 minutes each
# and the router stops by itself once none is left, so the bound is 16.
set route_args [list \
  -output_drc $report_dir/5_2_route_drc.rpt \
  -droute_end_iter 16 \
  -verbose 1]

detailed_route {*}$route_args

# Antennas
# The kit's technology LEF has no antenna rules, so the check is kept as a
# guard and repair runs only if it ever finds a violation.
for {set round 1} {$round <= 3} {incr round} {
  if {![check_antennas -report_file $report_dir/5_2_antennas_$round.txt]} break
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $report_dir/5_2_antennas.txt

if {![design_is_routed]} {
  error "detailed route: the design has unrouted nets"
}

global_connect
check_supplies
save_stage 5_2_route
