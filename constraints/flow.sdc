# ============================================================================
# flow.sdc : implementation constraints covering both modes
# ============================================================================
# Times in ps, capacitances in fF.

# test_mode and scan_en are left free here, so that the flow sees the
# functional clocks and scan_clk on every register and repairs hold on the
# shift paths as well. The sign-off modes fix them by case analysis.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name core_clk -period 888.9  [get_ports core_clk]
create_clock -name eth_clk  -period 1176.5 [get_ports eth_clk]
create_clock -name apb_clk  -period 10000  [get_ports apb_clk]
create_clock -name scan_clk -period 10000  [get_ports scan_clk]

set_clock_uncertainty -setup 26.7 [get_clocks core_clk]
set_clock_uncertainty -setup 35.3 [get_clocks eth_clk]
set_clock_uncertainty -setup 300  [get_clocks apb_clk]
set_clock_uncertainty -setup 300  [get_clocks scan_clk]
set_clock_uncertainty -hold  10   [get_clocks {core_clk eth_clk apb_clk scan_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Each domain root is a peb_clock_mux that passes either its functional clock
# or scan_clk, never both, so the two sides are exclusive behind the muxes.
set_clock_groups -logically_exclusive \
  -group [get_clocks scan_clk] \
  -group [get_clocks {core_clk eth_clk apb_clk}]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM views are typical only, so their arcs take twice the margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x28]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_64x28]

# ----------------------------------------------------------------------------
# Port electrical environment
# ----------------------------------------------------------------------------
set_load 4 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# core_clk: PCIe transaction-layer stream
# ----------------------------------------------------------------------------
set pcie_inputs  [get_ports {pcie_rx_valid pcie_rx_data[*] pcie_rx_sop pcie_rx_eop pcie_rx_empty[*] pcie_rx_error pcie_tx_ready}]
set pcie_outputs [get_ports {pcie_rx_ready pcie_rx_np_stop pcie_tx_valid pcie_tx_data[*] pcie_tx_sop pcie_tx_eop pcie_tx_empty[*]}]

set core_reference [at_mean_arrival core_clk]
set_input_delay  {*}$core_reference -max 355 $pcie_inputs
set_input_delay  {*}$core_reference -min 25  $pcie_inputs
set_output_delay {*}$core_reference -max 355 $pcie_outputs
set_output_delay {*}$core_reference -min -20 $pcie_outputs

# ----------------------------------------------------------------------------
# eth_clk: MAC client stream
# ----------------------------------------------------------------------------
set mac_inputs  [get_ports {mac_rx_valid mac_rx_data[*] mac_rx_sop mac_rx_eop mac_rx_empty[*] mac_rx_error mac_tx_ready}]
set mac_outputs [get_ports {mac_rx_ready mac_tx_valid mac_tx_data[*] mac_tx_sop mac_tx_eop mac_tx_empty[*]}]

set eth_reference [at_mean_arrival eth_clk]
set_input_delay  {*}$eth_reference -max 530 $mac_inputs
set_input_delay  {*}$eth_reference -min 30  $mac_inputs
set_output_delay {*}$eth_reference -max 530 $mac_outputs
set_output_delay {*}$eth_reference -min -30 $mac_outputs

# ----------------------------------------------------------------------------
# apb_clk: register interface
# ----------------------------------------------------------------------------
set apb_inputs  [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

set apb_reference [at_mean_arrival apb_clk]
set_input_delay  {*}$apb_reference -max 5000 $apb_inputs
set_input_delay  {*}$apb_reference -min 0    $apb_inputs
set_output_delay {*}$apb_reference -max 5000 $apb_outputs
set_output_delay {*}$apb_reference -min 0    $apb_outputs

# ----------------------------------------------------------------------------
# scan_clk: tester interface
# ----------------------------------------------------------------------------
# The tester drives scan_in and scan_en 1 to 5 ns after its scan_clk edge and
# strobes scan_out 5 ns before the next one. The 1 ns floor is more than the
# tree's insertion delay at any corner, so the first flop of a chain needs no
# hold buffer.
set scan_inputs  [get_ports {scan_in[*] scan_en}]
set scan_outputs [get_ports {scan_out[*]}]

set scan_reference [at_mean_arrival scan_clk]
set_input_delay  {*}$scan_reference -max 5000 $scan_inputs
set_input_delay  {*}$scan_reference -min 1000 $scan_inputs
set_output_delay {*}$scan_reference -max 5000 $scan_outputs
set_output_delay {*}$scan_reference -min 0    $scan_outputs

# In functional mode the chip leaves scan_out open, and the sign-off's func
# mode times it against the mean core_clk arrival with the PCIe budget. The
# flow carries that budget as well. scan_in is tied low in functional use
# and held at 0 by case analysis in func mode, so it has no functional
# budget here.
set_output_delay {*}$core_reference -max 355 -add_delay $scan_outputs
set_output_delay {*}$core_reference -min -20 -add_delay $scan_outputs

# ----------------------------------------------------------------------------
# Resets and test_mode
# ----------------------------------------------------------------------------
# The resets are asserted asynchronously and enter only the first stage of
# a peb_reset_sync: their own domain's, and for apb_rst_n also the core
# domain's copy that holds the settings transfer. They are counted from their domain's clock
# and bounded by one period of it, so that a release reaches the
# synchronizer in one cycle, and have no hold check because the
# synchronizer absorbs any arrival.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock eth_clk  0 [get_ports eth_rst_n]
set_input_delay -clock apb_clk  0 [get_ports apb_rst_n]
set_max_delay 888.9 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay 1176.5 -ignore_clock_latency -from [get_ports eth_rst_n]
set_false_path -hold -from [get_ports eth_rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports apb_rst_n]
set_false_path -hold -from [get_ports apb_rst_n]

# test_mode changes only while the clocks are stopped, on entry to or exit
# from test. It selects the clock muxes and holds the synchronized resets
# inactive. It is counted from core_clk, bounded by the fastest period and
# has no hold check.
set_input_delay -clock core_clk 0 [get_ports test_mode]
set_max_delay 888.9 -ignore_clock_latency -from [get_ports test_mode]
set_false_path -hold -from [get_ports test_mode]

# ----------------------------------------------------------------------------
# Crossings between core_clk, eth_clk and apb_clk
# ----------------------------------------------------------------------------
# Every crossing is a Gray-coded pointer or a handshake into a peb_sync, or
# data that such a pointer or handshake guards. Each is bounded by the
# faster period of the pair, so that the Gray bits and the guarded data
# arrive within one cycle of each other, and has no hold check. eth_clk and
# apb_clk share no path: the APB settings reach eth through core.

# core and eth: FIFO pointers, frame store commit and settings handshakes
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks eth_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks eth_clk]
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks eth_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks eth_clk] -to [get_clocks core_clk]

# core and apb: register settings, status and counter snapshot handshakes
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
