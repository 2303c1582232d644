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
# start on them (EST-0104). Estimates are made afresh and the extraction is
# read over them again, so the moved gates' nets keep their routed values
# until they are routed again.
estimate_parasitics -placement
read_spef $pnr_dir/5_3_routed.spef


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
foreach net $hooked_nets { dict set changed_nets [$net getName] $net }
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
