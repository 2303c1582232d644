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

# Port registers' clocks
# Sign-off holds the core_clk registers on port paths within 5% of the
# period (44.4 ps) of their mean clock arrival at every corner. The tree
# builder does not balance them against each other: on r17's final layout
# they spread 101.1 ps at SS (171 of 551 over). Before the fresh global
# route, each clock leaf that carries port registers (a clock gate, a
# buffer that drives only registers, or a register on a trunk net) and
# whose port registers' mean arrival lies more than port_early before or
# port_late after the median of all of them is moved to the tree net
# within port_reach (um) whose driver's arrival, plus the wire to the leaf
# (wire_delay ps/um), best gives the arrival it needs: the median for an
# early leaf, port_late_target after it for a late one; at most
# port_per_tap leaves join one net. On r18's final layout the bulk of the
# 541 port registers lay within 10 ps of their median and 168
# pcie_tx_data registers behind eight clock-gate clones 70 to 110 ps after
# it. Those registers end the longest paths of the block (from the
# reorder read registers through the completion builder), so they are
# brought only as far forward as the limit needs: moved to the median in
# a first try of this stage, the worst of those paths lost 75 ps of setup
# (-113.1 ps on the global routes after repair, against -84.6 ps on
# r18). Arrivals are read at SS on the first round's global routes, with
# the functional mode's case analysis.
set port_early       20.0
set port_late        35.0
set port_late_target 25.0
set port_reach     40.0
set port_per_tap   2
set wire_delay     0.5

proc rise_arrival {pin} { return [get_property [get_pins $pin] arrival_max_rise] }

# the largest distance of a port register's arrival from their mean
proc port_spread {port_pins} {
  set arrivals {}
  foreach pin [dict keys $port_pins] {
    set arrival [rise_arrival $pin]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} { lappend arrivals $arrival }
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set spread 0.0
  foreach arrival $arrivals { set spread [expr {max($spread, abs($arrival - $mean))}] }
  return $spread
}

estimate_parasitics -placement
read_spef $pnr_dir/5_1_grt_slow.spef
set_case_analysis 0 [get_ports {test_mode scan_en}]
set_case_analysis 0 [get_ports scan_in*]

# Port registers, by their clock pins
set clock_ports {}
foreach clk [get_clocks *] {
  foreach src [get_property $clk sources] { lappend clock_ports [get_full_name $src] }
}
set port_inputs {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in $clock_ports || [string match scan_* $name] || $name eq "test_mode"} continue
  lappend port_inputs $port
}
set port_outputs [get_ports -filter "direction==output" {pcie_* mac_* apb_*}]
set port_pins [dict create]
foreach path_end [find_timing_paths -from $port_inputs -path_delay max \
                    -group_path_count 1000000 -endpoint_path_count 1] {
  set pin [get_property $path_end endpoint]
  if {![get_property $pin is_port]} { dict set port_pins [file dirname [get_full_name $pin]]/CLK 1 }
}
foreach path_end [find_timing_paths -to $port_outputs -path_delay max \
                    -group_path_count 1000000 -endpoint_path_count 2000 -unique_paths_to_endpoint] {
  set pin [get_property $path_end startpoint]
  if {![get_property $pin is_port]} { dict set port_pins [file dirname [get_full_name $pin]]/CLK 1 }
}

# The core_clk tree: its nets through buffers, and its leaves
set core_root [[[$block findInst u_core_clock_mux/u_mux] findITerm Y] getNet]
set tree_nets {}
set leaves [dict create]
set leaf_output [dict create]
set trunk_registers {}
set nets [list $core_root]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  lappend tree_nets $net
  set only_registers 1
  set net_registers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      set pin [$inst getName]/CLK
      lappend net_registers $iterm $pin
    } elseif {[string match ICG* $master]} {
      set only_registers 0
      set registers {}
      foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[string match SDF* [[[$load getInst] getMaster] getName]]} { lappend registers [[$load getInst] getName]/CLK }
      }
      dict set leaves $iterm $registers
    } elseif {[string match BUF* $master]} {
      set only_registers 0
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
      }
    } else {
      set only_registers 0
    }
  }
  # a buffer that drives only registers moves as one leaf; registers on
  # a net that feeds more of the tree move one by one
  set driver [$net getFirstOutput]
  if {$only_registers && [llength $net_registers] && $driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    set registers {}
    foreach {iterm pin} $net_registers { lappend registers $pin }
    dict set leaves $input $registers
    dict set leaf_output $input $net
  } else {
    foreach {iterm pin} $net_registers {
      dict set leaves $iterm [list $pin]
      lappend trunk_registers $iterm $pin
    }
  }
}

# Port registers' mean arrival, and each leaf's deviation from it
set port_total 0.0
set port_count 0
set leaf_deviation [dict create]
set core_port_pins [dict create]
set port_arrivals {}
dict for {iterm registers} $leaves {
  set sum 0.0
  set count 0
  foreach pin $registers {
    set pin [string map {\\ {}} $pin]
    if {![dict exists $port_pins $pin]} continue
    dict set core_port_pins $pin 1
    set arrival [rise_arrival $pin]
    lappend port_arrivals $arrival
    set sum [expr {$sum + $arrival}]
    incr count
  }
  if {!$count} continue
  dict set leaf_deviation $iterm [list $sum $count]
  set port_total [expr {$port_total + $sum}]
  incr port_count $count
}
if {!$port_count} { error "port registers: none found on the core_clk tree" }
set port_mean [expr {$port_total / $port_count}]
set port_target [lindex [lsort -real $port_arrivals] [expr {$port_count / 2}]]
puts [format "port registers: %d on the core_clk tree, mean %.1f ps, median %.1f ps, spread %.1f ps at SS before the moves" \
  $port_count $port_mean $port_target [port_spread $core_port_pins]]

# Taps: every output pin of the tree, with its arrival and place
set taps {}
foreach net $tree_nets {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  lappend taps [list $net [rise_arrival [$inst getName]/[[$driver getMTerm] getName]] {*}[$inst getLocation]]
}

set joined [dict create]
set moves {}
dict for {iterm figures} $leaf_deviation {
  lassign $figures sum count
  set offset [expr {$sum / $count - $port_target}]
  if {$offset < -$port_early} {
    set deviation $offset
  } elseif {$offset > $port_late} {
    set deviation [expr {$offset - $port_late_target}]
  } else {
    continue
  }
  set inst [$iterm getInst]
  set pin [$inst getName]/[[$iterm getMTerm] getName]
  set need [expr {[rise_arrival $pin] - $deviation}]
  lassign [$inst getLocation] leaf_x leaf_y
  set current [$iterm getNet]
  set own ""
  if {[dict exists $leaf_output $iterm]} { set own [dict get $leaf_output $iterm] }
  set best ""
  set best_error [expr {abs($deviation)}]
  foreach tap $taps {
    lassign $tap net arrival x y
    if {$net eq $current || $net eq $own} continue
    if {[dict exists $joined $net] && [dict get $joined $net] >= $port_per_tap} continue
    set distance [expr {(abs($x - $leaf_x) + abs($y - $leaf_y)) / 1000.0}]
    if {$distance > $port_reach} continue
    set error [expr {abs($arrival + $wire_delay * $distance - $need)}]
    if {$error < $best_error - 5.0} {
      set best_error $error
      set best $net
    }
  }
  if {$best eq ""} {
    puts [format "port registers: %-50s %+6.1f ps, %d port registers, no better net within reach" $pin $deviation $count]
    continue
  }
  dict incr joined $best
  lappend moves [list $iterm $current $best $pin $deviation $best_error $count]
}
foreach move $moves {
  lassign $move iterm current best pin deviation best_error count
  $iterm disconnect
  $iterm connect $best
  puts [format "port registers: %-50s %+6.1f ps, %d port registers, %s to %s (%.1f ps off)" \
    $pin $deviation $count [$current getName] [$best getName] $best_error]
}
puts "port registers: [llength $moves] leaves moved"

# Clock-pin slew
# Sign-off allows 60 ps of slew at a clock pin at TT. On r17's final
# layout 15 pins were over (162 ps at u_replay/stage_bank[2]): registers
# that the tree builder had hung on trunk nets, such as
# clknet_4_5_0_core_clk_root_regs, which drives tree buffers and eight
# registers across its span. Each register on a trunk net (a tree net that
# drives buffers as well) whose clock slew at SS exceeds sink_slew is moved
# to the tree net within sink_reach (um) whose driver's arrival, plus the
# wire, comes nearest its own arrival, if within sink_error; at most
# sink_per_leaf registers join one net. (In a trial on r18's first-round
# database only leaf nets were offered, and none was near enough.)
set sink_slew     45.0
set sink_reach    30.0
set sink_error    25.0
set sink_per_leaf 4
set sink_moves {}
set sink_joined [dict create]
set port_moved [dict create]
foreach move $moves { dict set port_moved [lindex $move 0] 1 }
foreach {iterm pin} $trunk_registers {
  if {[dict exists $port_moved $iterm]} continue
  set slew [get_property [get_pins $pin] slew_max_rise]
  if {$slew <= $sink_slew} continue
  set arrival [rise_arrival $pin]
  set inst [$iterm getInst]
  lassign [$inst getLocation] sink_x sink_y
  set best ""
  set best_error $sink_error
  foreach tap $taps {
    lassign $tap net tap_arrival x y
    if {$net eq [$iterm getNet]} continue
    if {[dict exists $sink_joined $net] && [dict get $sink_joined $net] >= $sink_per_leaf} continue
    set distance [expr {(abs($x - $sink_x) + abs($y - $sink_y)) / 1000.0}]
    if {$distance > $sink_reach} continue
    set error [expr {abs($tap_arrival + $wire_delay * $distance - $arrival)}]
    if {$error < $best_error} {
      set best_error $error
      set best $net
    }
  }
  if {$best eq ""} {
    puts [format "clock pins: %-50s slew %.1f ps, no tree net within reach" $pin $slew]
    continue
  }
  dict incr sink_joined $best
  lappend sink_moves [list $iterm $best $pin $slew $best_error]
}
foreach move $sink_moves {
  lassign $move iterm best pin slew best_error
  set current [$iterm getNet]
  $iterm disconnect
  $iterm connect $best
  puts [format "clock pins: %-50s slew %.1f ps, %s to %s (%.1f ps off)" $pin $slew [$current getName] [$best getName] $best_error]
}
puts "clock pins: [llength $sink_moves] registers moved off trunk nets"
unset_case_analysis [get_ports {test_mode scan_en}]
unset_case_analysis [get_ports scan_in*]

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
set_case_analysis 0 [get_ports {test_mode scan_en}]
set_case_analysis 0 [get_ports scan_in*]
puts [format "port registers: spread %.1f ps at SS on the fresh global routes" [port_spread $core_port_pins]]
unset_case_analysis [get_ports {test_mode scan_en}]
unset_case_analysis [get_ports scan_in*]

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
# r17's first-round database 35 of them: pcie_tx_ready, scan_in ports into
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

# Repair, with the first round's margins and for its reasons
# Slew: r17's final layout had 726 pins over the 320 ps limit at SS, on
# long nets that this round's repair had left (the scan ports' buffers
# 140 to 160 um from their chains, the settings registers' nets into the
# synchroniser, event nets into the counters) and on nets that the hold
# repair below creates. Repair here therefore splits every wire over
# max_wire_length (um), keeps slew_margin (%) and cap_margin (%) below
# the limits for the detailed route's longer wires, and runs once more
# after the hold repair. In a trial on r18's database of this stage the
# split alone inserted 857 buffers on 690 nets in 93 s.
# Setup: rebuffering, which the first round leaves out for its run time,
# is allowed here, where fewer endpoints fail. On r18 this round without
# it stopped at -58.4 ps in its own view; in a trial on r18's saved
# database of this stage (its global routes' SPEF over placement
# estimates, -123.7 ps to begin with) rebuffering reached -24.4 ps in
# 481 s with 59 buffers.
set setup_margin 25
set hold_margin  10
set max_wire_length 100
set slew_margin 20
set cap_margin  10
repair_design -max_wire_length $max_wire_length -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin -repair_tns 20 -max_passes 4 \
  -skip_gate_cloning
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 25
repair_design -max_wire_length $max_wire_length -slew_margin $slew_margin -cap_margin $cap_margin

# Legal placement with every unchanged cell held in place
proc cell_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $places
}
proc legalize_changes {before} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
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
  dict for {name now} [cell_places] {
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    incr changed_insts
  }
  return $changed_insts
}
puts "repair: [legalize_changes $before] new, resized or moved cells"
global_route -end_incremental -allow_congestion -verbose

# A second pass on the router's own routes of the repaired block
# The repair above sees the nets that it creates or changes on placement
# estimates. In a first try of this stage its own view ended at -39.3 ps,
# and the global routes of the same netlist then read -113.1 ps: an
# inverter on the reorder read data drove 47 fF of routed wire. So the
# routes that the router now holds are written out and read over the
# estimates, and setup, hold and slew are repaired once more on them,
# legalised and followed incrementally in the same way.
estimate_parasitics -global_routing -spef_file $pnr_dir/5_1b_pass2.spef
estimate_parasitics -placement
read_spef $pnr_dir/5_1b_pass2_slow.spef
report_stage 5_1b_pass1
set before [cell_places]
global_route -start_incremental -allow_congestion
repair_timing -setup -setup_margin $setup_margin -repair_tns 20 -max_passes 4 \
  -skip_gate_cloning
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 25
repair_design -max_wire_length $max_wire_length -slew_margin $slew_margin -cap_margin $cap_margin
puts "second pass: [legalize_changes $before] new, resized or moved cells"
global_route -end_incremental -allow_congestion -verbose
write_guides $pnr_dir/5_1b_grt.guide

global_connect
check_supplies
save_stage 5_1b_grt

# Timing on the repaired block's global routes
estimate_parasitics -global_routing
report_stage 5_1b_grt
set_case_analysis 0 [get_ports {test_mode scan_en}]
set_case_analysis 0 [get_ports scan_in*]
puts [format "port registers: spread %.1f ps at SS after the repair" [port_spread $core_port_pins]]
report_design_area
