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

# Inner corner of the L
# Nets between the two arms pass the inner corner, and on r13 the cells
# that the placer packed around it left no room for them: global routing
# overflowed there and nowhere else. Two partial blockages hold the cell
# density near the corner at corner_density while the placer spreads the
# logic, and are taken off again before legalization. The corner is found
# from the rows: the short rows of the upper arm end at its x, and the full
# rows of the lower arm reach up to its y.
set corner_density 35
set corner_boxes {
  {-20 -33 17 0}
  {-20 0 0 22}
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_top [[$block getDieArea] yMax]
set row_end [[$block getDieArea] xMax]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] > $die_top / 2} { set row_end [expr {min($row_end, [$box xMax])}] }
}
set row_top 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] > $row_end} { set row_top [expr {max($row_top, [$box yMax])}] }
}
puts [format "global place: inner corner at (%.2f, %.2f) um" \
  [expr {$row_end / double($dbu)}] [expr {$row_top / double($dbu)}]]
set corner_blockages {}
foreach box $corner_boxes {
  lassign $box x0 y0 x1 y1
  set blockage [odb::dbBlockage_create $block \
    [expr {$row_end + round($x0 * $dbu)}] [expr {$row_top + round($y0 * $dbu)}] \
    [expr {$row_end + round($x1 * $dbu)}] [expr {$row_top + round($y1 * $dbu)}]]
  $blockage setMaxDensity $corner_density
  lappend corner_blockages $blockage
}

global_placement -density $density

foreach blockage $corner_blockages { odb::dbBlockage_destroy $blockage }

estimate_parasitics -placement
save_stage 3_gpl
report_stage 3_gpl
