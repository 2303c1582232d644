# ============================================================================
# 3_1_global_place.tcl : global placement of the L-shaped block
# ============================================================================
source [file join [file dirname [info script]] setup.tcl]

# Settings
# The placer's timing-driven mode runs a rebuffering pass on every driver at
# each reweighting. At this size it did not finish in two runs (at under 100
# pins a second, kept or virtual), so placement is wirelength-driven and
# timing is repaired after it.
set density 0.62

load_stage 2_scan_swap

# Constraints must be whole before placement is judged
# Every register sees a functional clock and scan_clk in this SDC by
# design, so the multiple-clock check is left to the sign-off modes.
check_setup -verbose -no_input_delay -no_output_delay -unconstrained_endpoints \
  -no_clock -loops -generated_clocks > $report_dir/check_setup.txt
set unmatched [exec cat $report_dir/check_setup.txt]
if {[string length [string trim $unmatched]]} {
  puts $unmatched
  error "constraints: check_setup is not clean"
}

# Crossing of the reorder select logic and the completion data path
# On r22 the detailed route left 155 violations, 26 of them shorts, and the
# sign-off's LVS 17 shorts, all in one spot of 30 by 20 um at x 40 to 70
# um, y 160 to 180 um, where the tag_received_dw and tag_start_dw buses
# from the tag table cross the reorder unit's s1_select logic and the
# completion builder's data path. The routed spot held 59% of its area in
# cells. A partial blockage holds the spot, with a margin of a few um, at
# crossing_density while the placer spreads the logic, so that the cells
# there leave more tracks to the buses, and is taken off again before
# legalization. On r21b a blockage of 25% held SRAM pin channels at 13%
# against 67% without it.
set crossing_density 60
set crossing_box {40 154 72 184}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [lmap v $crossing_box {expr {round($v * $dbu)}}] bx0 by0 bx1 by1
set crossing_blockage [odb::dbBlockage_create $block $bx0 $by0 $bx1 $by1]
$crossing_blockage setMaxDensity $crossing_density
puts "global place: crossing spot $crossing_box um held at $crossing_density%"

global_placement -density $density
odb::dbBlockage_destroy $crossing_blockage

estimate_parasitics -placement
save_stage 3_gpl
report_stage 3_gpl
