# ============================================================================
# 5_1_global_route.tcl : global routing, and repair on its parasitics
# ============================================================================
# The block is routed globally, the global routes' parasitics are written
# out, and setup, hold and slew are repaired against them before the one
# detailed route. Repair after detailed routing needs the repaired nets
# routed again in detail: on r15 that outgrew the machine's memory, and
# routing every net again from scratch undid the repair (its record in
# runs/). Repair runs here, where rerouting is cheap.
#
# Repair with the router's own parasitics as its source reroutes the grid
# for every buffer (on r13 one hold pass had not ended after 70 minutes).
# So the global routes' parasitics are read as a SPEF over placement
# estimates: untouched nets keep their global-route values, nets that the
# repair creates or changes get placement estimates, and the router follows
# the changes incrementally until -end_incremental.
source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
load_stage 4_cts
set block [ord::get_db_block]

# Layers
# Signals use M2 to M7 and clock trees M6 and M7. M1 carries the rails and
# the cells' own pins only. M8 and M9 belong to the power grid.
# With clocks on M4 to M7, the tree's trunk nets into the channels between
# the reorder SRAMs, whose obstructions cover M1 to M4, went round the
# macros: on r16's tree, clknet_4_4_0_core_clk_root_regs (HPWL 84 um) was
# routed up and over the row, 55 fF, and its sinks arrived 184 ps after
# its driver where placement estimates gave 19 ps. On M6 (12 ohm/um
# against M4's 20) and M7, over the macros, core_clk's register arrivals
# at SS came to a mean of 354 ps and a 99th percentile of 456 ps, against
# 375 and 575 ps on M4 to M7 and 350 and 394 ps on placement estimates,
# and setup before repair to -296.0 ps against -402.6 ps (trial on r16's
# tree stage, global routes without repair).
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2-M7 0.25

# Clock non-default rules
# The tree builder gives its nets double spacing. With overflow left, the
# router drops that rule on a few clock nets and starts all its iterations
# again, round after round (four rounds of ten on r12 before it was
# stopped). The rules are taken off every net before routing.
set ndr_nets 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "global route: non-default rule taken off $ndr_nets nets"

# Overflow left after the congestion iterations is reported and handed to
# the detailed router rather than stopping the flow, so that every later
# stage and sign-off still reach their verdicts. Every call of the router,
# incremental ones too, resets its congestion allowance unless the flag is
# given again, and then stops on the overflow (GRT-0232).
global_route \
  -congestion_iterations 10 \
  -congestion_report_file $report_dir/5_1_congestion.rpt \
  -allow_congestion \
  -verbose

# Parasitics of the global routes, read over placement estimates
# The estimator writes one file a corner (5_1_grt_slow.spef and
# 5_1_grt_fast.spef); the wires' resistance and capacitance are the same
# at both, so the slow corner's file is read for both.
set grt_spef $pnr_dir/5_1_grt_slow.spef
file delete $grt_spef
estimate_parasitics -global_routing -spef_file $pnr_dir/5_1_grt.spef
estimate_parasitics -placement
read_spef $grt_spef
report_stage 5_1_routed

# Cells before the repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# SRAM clocks
# The tree builder hangs each SRAM's clock gate on a leaf net like any
# other gate, so the SRAMs see the gate's delay on top of the register
# latency and were the latest core_clk sinks (up to 58 ps after the
# register mean at SS on run r15's tree). Each SRAM gate is sized up and
# moved to the tree net whose driver's arrival, plus the wire to the gate
# (about 0.5 ps/um on the tree stage), puts its SRAMs sram_offset before
# the register mean, as the clock plan asks. A gate stays where it is if no
# net within reach does better. The gates' ENA pins had 99 ps of setup
# slack or more on the tree stage of the tree trial, which is what the move
# takes from them.
set sram_offset 30.0
set hook_reach  40.0
set wire_delay  0.5
set sram_gate   ICGx8DC_ASAP7_75t_L
set_case_analysis 0 [get_ports test_mode]

proc rise_arrival {pin} { return [get_property [get_pins $pin] arrival_max_rise] }

set core_root [[[$block findInst u_core_clock_mux/u_mux] findITerm Y] getNet]
set tree_nets {}
set registers {}
set nets [list $core_root]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  lappend tree_nets $net
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      lappend registers [$inst getName]/CLK
    } elseif {[string match ICG* $master]} {
      foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[string match SDF* [[[$load getInst] getMaster] getName]]} { lappend registers [[$load getInst] getName]/CLK }
      }
    } elseif {![[$inst getMaster] isBlock]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
      }
    }
  }
}
set total 0.0
set sampled 0
for {set i 0} {$i < [llength $registers]} {incr i 16} {
  set total [expr {$total + [rise_arrival [lindex $registers $i]]}]
  incr sampled
}
if {!$sampled} { error "sram clocks: no register found on the core_clk tree" }
set sram_target [expr {$total / $sampled - $sram_offset}]
puts [format "sram clocks: register mean %.1f ps, SRAM target %.1f ps" [expr {$total / $sampled}] $sram_target]

set taps {}
foreach net $tree_nets {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    lappend taps [list $net [rise_arrival [$inst getName]/[[$iterm getMTerm] getName]] {*}[$inst getLocation]]
  }
}

set sram_gates [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [[[$inst findITerm clk] getNet] getITerms] {
    if {[$iterm isOutputSignal]} { dict lappend sram_gates [[$iterm getInst] getName] [$inst getName]/clk }
  }
}
set strong_sram_gate [[ord::get_db] findMaster $sram_gate]
dict for {name pins} $sram_gates {
  [$block findInst $name] swapMaster $strong_sram_gate
}
set hooked_nets {}
dict for {name pins} $sram_gates {
  set gate [$block findInst $name]
  set arrival 0.0
  foreach pin $pins { set arrival [expr {$arrival + [rise_arrival $pin] / [llength $pins]}] }
  set need [expr {$sram_target - ($arrival - [rise_arrival $name/CLK])}]
  lassign [$gate getLocation] gate_x gate_y
  set best ""
  set best_error [expr {abs($arrival - $sram_target)}]
  foreach tap $taps {
    lassign $tap net tap_arrival x y
    set distance [expr {(abs($x - $gate_x) + abs($y - $gate_y)) / 1000.0}]
    if {$distance > $hook_reach} continue
    set error [expr {abs($tap_arrival + $wire_delay * $distance - $need)}]
    if {$error < $best_error} {
      set best_error $error
      set best $net
    }
  }
  set clk [$gate findITerm CLK]
  if {$best eq "" || $best eq [$clk getNet]} continue
  puts [format "sram clocks: %-42s %.1f ps at its SRAMs, from %s to %s (%.1f ps off)" $name $arrival \
    [[$clk getNet] getName] [$best getName] $best_error]
  lappend hooked_nets [$clk getNet] $best
  $clk disconnect
  $clk connect $best
}
unset_case_analysis [get_ports test_mode]

# Parasitics again
# The estimator has not seen the gate edits above, and repair refuses to
# start on them (EST-0104). Estimates are made afresh and the global
# routes' values read over them again.
estimate_parasitics -placement
read_spef $grt_spef

# Incremental global route
# The router follows every change made until -end_incremental.
global_route -start_incremental -allow_congestion

# Repair
# Detailed routing made the worst paths of r15 about 76 ps slower than the
# global routes had (core_clk -440.5 against -364.5 ps at SS before
# repair), so setup is repaired with a margin here. Setup repair sizes
# gates and swaps pins; rebuffering and cloning took over 25 minutes
# without finishing a pass on this block. Hold is repaired at both corners
# with a margin, because sign-off times each corner on its own with
# extracted parasitics. What is left after the detailed route goes to the
# threshold-voltage swaps of the next repair stage, which need no rerouting.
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
write_guides $pnr_dir/5_1_grt.guide

global_connect
check_supplies
save_stage 5_1_grt

# Timing on the repaired block's global routes
estimate_parasitics -global_routing
report_stage 5_1_grt
report_design_area
