# ============================================================================
# 2_3_pins.tcl : port pins by interface along the L's edges
# ============================================================================
source [file join [file dirname [info script]] setup.tcl]

# Settings
# Pins sit on M4 along upright edges and on M5 along flat ones, on every
# fifth track at least (0.24 um, above the 0.2 um floor), and keep 2 um from
# corners and 1.5 um from the tag table's halo. place_pin centres the pin on
# its location, so each location lies half a pin length inside the die.
set pin_length     0.084
set pin_width      0.024
set track_pitch    0.048
set track_offset   0.012
set min_tracks     5
set corner_keepout 2.0
set macro_keepout  1.5

load_stage 2_macros
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set W     [expr {[[$block getDieArea] xMax] / double($dbu)}]
set H     [expr {$W / 2}]

# Ports by pattern, controls ahead of the data bus
proc ports {args} {
  set found {}
  foreach pattern $args {
    foreach bterm [lsort -dictionary [lmap b [[ord::get_db_block] getBTerms] {$b getName}]] {
      if {[string match $pattern $bterm] && $bterm ni $found} { lappend found $bterm }
    }
  }
  return $found
}

# Spread pins on tracks between two points of one edge
# edge is west, notch_west (x = W/2), notch_south (y = W/2) or south.
proc spread {names edge from to} {
  global track_pitch track_offset min_tracks W H pin_length pin_width
  set count [llength $names]
  if {!$count} return
  set tracks_free [expr {int(floor(abs($to - $from) / $track_pitch))}]
  set step [expr {$count > 1 ? $tracks_free / ($count - 1) : 0}]
  if {$count > 1 && $step < $min_tracks} {
    error "pins: [llength $names] pins from [lindex $names 0] need\
      [expr {($count - 1) * $min_tracks * $track_pitch}] um on edge $edge, only [expr {abs($to - $from)}] um given"
  }
  set direction [expr {$to > $from ? 1 : -1}]
  set first [expr {$track_offset + $track_pitch * ceil(($from - $track_offset) / $track_pitch)}]
  if {$direction < 0} {
    set first [expr {$track_offset + $track_pitch * floor(($from - $track_offset) / $track_pitch)}]
  }
  set inset [expr {$pin_length / 2}]
  set i 0
  foreach name $names {
    set along [expr {$first + $direction * $i * $step * $track_pitch}]
    switch $edge {
      west        { set layer M4; set location [list $inset $along] }
      notch_west  { set layer M4; set location [list [expr {$H - $inset}] $along] }
      notch_south { set layer M5; set location [list $along [expr {$H - $inset}]] }
      south       { set layer M5; set location [list $along $inset] }
    }
    set size [expr {$layer eq "M4" ? [list $pin_length $pin_width] : [list $pin_width $pin_length]}]
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -placed_status
    incr i
  }
}

# Keep-outs
set tag_span {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x28"} {
    set box [$inst getBBox]
    set tag_span [list [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}
set tag_low  [expr {[lindex $tag_span 0] - $macro_keepout - 0.54}]
set tag_high [expr {[lindex $tag_span 1] + $macro_keepout + 0.54}]

set row_x0 $W
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  set row_x0 [expr {min($row_x0, [[$inst getBBox] xMin] / double($dbu))}]
}
set south_end [expr {$row_x0 - $macro_keepout - 0.54}]

# PCIe on the west edge
# Receive above the tag table, transmit below it and down to the SW corner.
set pcie_rx [ports pcie_rx_valid pcie_rx_sop pcie_rx_eop pcie_rx_error pcie_rx_empty* pcie_rx_ready pcie_rx_np_stop pcie_rx_data*]
set pcie_tx [ports pcie_tx_valid pcie_tx_sop pcie_tx_eop pcie_tx_empty* pcie_tx_ready pcie_tx_data*]
spread $pcie_rx west [expr {$tag_high + 1.0}] [expr {$W - $corner_keepout}]
spread $pcie_tx west [expr {$tag_low}] $corner_keepout

# MAC client and clocks on the notch's inner edges
# Transmit along the notch's west edge, receive along its south edge, and
# both clocks at the inner corner between the two. The corner is the
# middle of the L, where the tree builder puts each clock's mux: from the
# west edge, core_clk took about 125 ps at SS to reach its mux, eth_clk
# from the corner about 50 ps.
set mac_tx [ports mac_tx_valid mac_tx_sop mac_tx_eop mac_tx_empty* mac_tx_ready mac_tx_data*]
set mac_rx [ports mac_rx_valid mac_rx_sop mac_rx_eop mac_rx_error mac_rx_empty* mac_rx_ready mac_rx_data*]
spread eth_clk notch_south [expr {$H + $corner_keepout}] [expr {$H + $corner_keepout + 0.24}]
spread core_clk notch_west [expr {$H + $corner_keepout}] [expr {$H + $corner_keepout + 0.24}]
spread $mac_tx notch_west [expr {$H + $corner_keepout + 1.0}] [expr {$W - $corner_keepout}]
spread $mac_rx notch_south [expr {$H + $corner_keepout + 1.0}] [expr {$W - $corner_keepout}]

# APB, scan, resets and test_mode on the south edge, west of the SRAM row
set south [ports apb_clk apb_rst_n apb_psel apb_penable apb_pwrite apb_pready apb_pslverr apb_paddr* \
  apb_pwdata* apb_prdata* scan_clk scan_en scan_in* scan_out* test_mode core_rst_n eth_rst_n]
spread $south south $corner_keepout $south_end

# Every port placed
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} {
  error "pins: [llength $unplaced] ports not placed: [lrange $unplaced 0 9]"
}

save_stage 2_pins
