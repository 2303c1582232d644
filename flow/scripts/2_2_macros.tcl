# ============================================================================
# 2_2_macros.tcl : SRAM banks along the south edge, tag table west
# ============================================================================
source [file join [file dirname [info script]] setup.tcl]

# Settings
# A channel holds at least 14 um of rows between two halos, so that every
# row beside a macro is long enough to get taps. The rows are cut inward to
# whole sites, which takes up to one site from each end.
set halo          0.54
set channel_rows  14.148
set channel       [expr {$channel_rows + 2 * $halo}]
set track_y       0.048

load_stage 2_floorplan
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set side    [expr {[$die xMax] / double($dbu)}]

# Find the macros
proc macros_named {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    if {![string match $pattern [$inst getName]]} continue
    lappend found [$inst getName]
  }
  return [lsort -dictionary $found]
}

set replay  [macros_named fakeram_256x128 *u_replay_ram*]
set reorder [macros_named fakeram_256x128 *u_reorder_ram*]
set tag     [macros_named fakeram7_64x28 *u_tag_table*]
if {[llength $replay] != 4 || [llength $reorder] != 4 || [llength $tag] != 1} {
  error "macros: expected 4 replay, 4 reorder and 1 tag table SRAM, found\
    [llength $replay], [llength $reorder] and [llength $tag]"
}

# Snap a coordinate to the manufacturing grid, or up to a multiple of a pitch
proc snap {value {pitch 0.001}} {
  return [expr {round(ceil($value / $pitch - 1e-9) * $pitch * 1000) / 1000.0}]
}

# South row
# Four pairs: reorder banks in the SW quarter, replay banks in the SE
# quarter. In each pair the west macro is mirrored (MY), so both face the
# shared channel with their pins, and the backs of the two pairs of a bank
# abut. The replay pairs end flush with the east core edge and the reorder
# pairs at the x of the inner corner. The 49 um between the two banks is
# left to the logic at full height: with the row unbroken, every net
# between the SE quarter and the rest of the block crossed the 60 um band
# above the row, and global routing overflowed there (run r14). The
# reorder banks sit next to the completion builder and the pcie_tx pins,
# so that the completion path does not cross the block (run r15). y is on
# the M4 track grid, so every macro pin lands on a track.
set macro_width  16.72
set pair_width   [expr {2 * $macro_width + $channel}]
set corner_x     [expr {$side / 2 - $core_x0}]
set reorder_x0   [expr {$corner_x - 2 * $pair_width}]
set replay_x0    [expr {$core_x1 - 2 * $pair_width}]
set row_y        [snap $core_y0 $track_y]

foreach bank [list $reorder $replay] x [list $reorder_x0 $replay_x0] {
  foreach {west east} $bank {
    place_macro -macro_name $west -location [list [snap $x] $row_y] -orientation MY -exact
    set x [expr {$x + $macro_width + $channel}]
    place_macro -macro_name $east -location [list [snap $x] $row_y] -orientation R0 -exact
    set x [expr {$x + $macro_width}]
  }
}

# Tag table
# Flush with the west core edge and centred on y = W/2, mirrored so that
# its pins face east into the logic. The west-edge pins leave its span free.
set tag_height 6.0
set tag_y [snap [expr {$side / 2 - $tag_height / 2}] $track_y]
place_macro -macro_name [lindex $tag 0] -location [list [snap $core_x0] $tag_y] -orientation MY -exact

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# Rows beside the macros
# The halo cuts the rows around each macro. Taps and end caps follow at
# 25 um, inside the kit's 30 um rule.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

# Report
set fp [open $report_dir/macros.txt w]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  puts $fp [format "%-60s %-16s %-3s %9.3f %9.3f %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] \
    [$inst getOrient] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
close $fp
puts [exec cat $report_dir/macros.txt]

save_stage 2_macros
