# ============================================================================
# 4_1_cts.tcl : clock gate cloning and clock trees
# ============================================================================
source [file join [file dirname [info script]] setup.tcl]

load_stage 3_dpl

# Clock wires
# The platform estimates clock wires at 51 ohm/um. The trees run on M5
# and above, whose resistance is about 19 ohm/um, so insertion delay is
# estimated with M5's values.
set_wire_rc -clock -layer M5

# Clock gate cloning
# Synthesis gives one clock gate to each enable, and some drive up to 800
# registers spread over 100 um. Each gate is split by recursive bisection
# of its sinks' clock pins into clones that drive at most 24 registers
# within 30 um (width plus height). A count limit alone left frame store
# rows of 24 registers spread over 115 by 90 um, with clock-pin slew up to
# 145 ps. Every clone is a leaf of the tree, like a leaf buffer, and shares
# the gate's clock, enable and test enable. The gates of the SRAMs are
# split the same way, so each clone sits at its SRAMs' clock pins.
set cluster_size 24
set block [ord::get_db_block]
set db    [ord::get_db]
set cluster_span [expr {30 * [$block getDbUnitsPerMicron]}]

proc split_sinks {sinks limit span} {
  set xs {}
  set ys {}
  foreach sink $sinks {
    lappend xs [lindex $sink 1]
    lappend ys [lindex $sink 2]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set width  [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {[llength $sinks] <= $limit && $width + $height <= $span} { return [list $sinks] }
  if {[llength $sinks] < 2} { return [list $sinks] }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set groups [expr {([llength $sorted] + $limit - 1) / $limit}]
  set half [expr {(($groups + 1) / 2) * $limit}]
  if {$half >= [llength $sorted]} { set half [expr {[llength $sorted] / 2}] }
  return [concat \
    [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
    [split_sinks [lrange $sorted $half end] $limit $span]]
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} { lappend gates $inst }
}
set clones 0
foreach gate $gates {
  set output [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$output getITerms] {
    if {[$iterm isOutputSignal]} continue
    set pin_box [$iterm getBBox]
    lappend sinks [list $iterm [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
  }
  set groups [split_sinks $sinks $cluster_size $cluster_span]
  if {[llength $groups] < 2} continue
  set name [$gate getName]
  set module [$gate getModule]
  set number 0
  foreach group $groups {
    set x 0
    set y 0
    foreach sink $group {
      incr x [lindex $sink 1]
      incr y [lindex $sink 2]
    }
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]
    if {$number == 0} {
      $gate setLocation $x $y
      incr number
      continue
    }
    set clone [odb::dbInst_create $block [$gate getMaster] ${name}_clone$number 0 $module]
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block ${name}_clone${number}_gclk]
    [$clone findITerm GCLK] connect $net
    foreach sink $group {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $net
    }
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    incr number
    incr clones
  }
}
puts "clock gates: [llength $gates] gates, $clones clones added"

# Gate drive
# ICGx1 takes about 150 ps at SS into two dozen registers. Gates with more
# than two sinks, and every gate of an SRAM, become ICGx5, which has the
# input capacitance of ICGx3 and drives a clone's 24 registers in about
# 45 ps at SS with under 60 ps of slew at TT.
set strong_gate [$db findMaster ICGx5_ASAP7_75t_L]
set resized 0
foreach inst [$block getInsts] {
  if {![string match ICGx1_* [[$inst getMaster] getName]]} continue
  set loads [[[$inst findITerm GCLK] getNet] getITerms]
  set macro_load 0
  foreach load $loads {
    if {[[[$load getInst] getMaster] isBlock]} { set macro_load 1 }
  }
  if {[llength $loads] <= 3 && !$macro_load} continue
  $inst swapMaster $strong_gate
  incr resized
}
puts "clock gates: $resized sized to ICGx5"

global_connect
detailed_placement
estimate_parasitics -placement

# Gates as leaves
# Left to itself the builder puts a root buffer and two leaf buffers under
# every gate, about 45 ps at SS, and then pads every other branch to the
# slowest gated subtree. Each gate therefore drives its registers or its
# SRAM directly, and the gates are clustered like registers in the tree
# above them.
set skipped 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} continue
  cts::set_skip_clock_nets $net
  incr skipped
}
puts "clock gates: $skipped gated nets left without a subtree"

# Trees
# One tree per domain root (each peb_clock_mux output) and one for
# scan_clk ahead of the muxes. Large LVT buffers aim at the 350 ps
# insertion target.
repair_clock_inverters
clock_tree_synthesis \
  -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable \
  -sink_clustering_size 24 \
  -sink_clustering_max_diameter 40 \
  -macro_clustering_size 12 \
  -macro_clustering_max_diameter 40 \
  -repair_clock_nets \
  -dont_use_dummy_load

set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement

# Domain balance
# In test mode scan_clk reaches each domain through that domain's own tree,
# and capture and shift paths cross between domains. The trees' mean
# register latencies for scan_clk are matched at the slow corner by delay
# cells on the scan side of each faster domain's mux (its B1 input), so
# that those paths see the skew within a tree, not the difference between
# trees, and the functional clocks do not carry the delay.
proc domain_sinks {mux} {
  set block [ord::get_db_block]
  set sinks {}
  set nets [list [[[$block findInst $mux] findITerm Y] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [string match SDF* [$master getName]]} {
        lappend sinks [$inst getName]/[[$iterm getMTerm] getName]
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $sinks
}

proc mean_latency {sinks} {
  set total 0.0
  foreach sink $sinks {
    set total [expr {$total + [get_property [get_pins $sink] arrival_max_rise]}]
  }
  return [expr {$total / [llength $sinks]}]
}

set_case_analysis 1 [get_ports test_mode]
set domains {u_core_clock_mux/u_mux u_eth_clock_mux/u_mux u_apb_clock_mux/u_mux}
set samples {}
foreach mux $domains {
  set sinks [domain_sinks $mux]
  set sample {}
  for {set i 0} {$i < [llength $sinks]} {incr i 8} { lappend sample [lindex $sinks $i] }
  dict set samples $mux $sample
  dict set latency $mux [mean_latency $sample]
  puts [format "domain balance: %-24s %6d sinks, mean scan_clk latency %.1f ps" $mux [llength $sinks] [dict get $latency $mux]]
}
set target [tcl::mathfunc::max {*}[dict values $latency]]

# HB4xp67 adds about 85 ps at SS and BUFx2 about 20 ps, so the coarse
# cell is used while the gap exceeds 95 ps.
foreach mux $domains {
  set location [[[ord::get_db_block] findInst $mux] getLocation]
  set added 0
  while {$target - [dict get $latency $mux] > 12.0 && $added < 40} {
    set delay_cell [expr {$target - [dict get $latency $mux] > 95.0 ? "HB4xp67_ASAP7_75t_L" : "BUFx2_ASAP7_75t_L"}]
    insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $mux/B1] \
      -location [list [expr {[lindex $location 0] / 1000.0}] [expr {[lindex $location 1] / 1000.0}]] \
      -buffer_name [string map {/ _} $mux]_balance$added
    incr added
    estimate_parasitics -placement
    dict set latency $mux [mean_latency [dict get $samples $mux]]
  }
  puts [format "domain balance: %-24s %2d delay cells, mean %.1f ps against %.1f ps" $mux $added [dict get $latency $mux] $target]
}
unset_case_analysis [get_ports test_mode]
detailed_placement
estimate_parasitics -placement

save_stage 4_1_cts
report_stage 4_1_cts

