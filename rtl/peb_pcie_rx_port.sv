// ============================================================================
// peb_pcie_rx_port.sv : PCIe receive port registers, skid and error drop
// ============================================================================
module peb_pcie_rx_port (
  input  logic         clk,
  input  logic         reset,
  input  logic         link_up,
  input  logic         cfg_loaded,

  input  logic         pcie_rx_valid,
  output logic         pcie_rx_ready,
  input  logic [255:0] pcie_rx_data,
  input  logic         pcie_rx_sop,
  input  logic         pcie_rx_eop,
  input  logic [2:0]   pcie_rx_empty,
  input  logic         pcie_rx_error,

  output logic         rx_tlp_valid,
  input  logic         rx_tlp_ready,
  output logic [255:0] rx_tlp_data,
  output logic         rx_tlp_sop,
  output logic         rx_tlp_eop,
  output logic [2:0]   rx_tlp_empty,

  output logic         read_arrival,
  output logic         ev_rx_error
);

  logic         arrival_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [261:0] arrival_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic         skid_valid;
  logic         skid_ready;
  logic [261:0] skid_data;
  logic         skid_sop;
  logic         skid_eop;
  logic         skid_error;
  logic         drop_beat;
  logic         dropping;
  logic         tlp_open;
  logic         tlp_open_now;
  logic         finish_tlp;

  peb_skid_buffer #(
    .WIDTH (262)
  ) u_skid (
    .clk           (clk),
    .reset         (reset),
    .enable        ((link_up & cfg_loaded) | finish_tlp),
    .pin_valid     (pcie_rx_valid),
    .pin_ready     (pcie_rx_ready),
    .pin_data      ({pcie_rx_data, pcie_rx_sop, pcie_rx_eop, pcie_rx_empty, pcie_rx_error}),
    .arrival_valid (arrival_valid),
    .arrival_data  (arrival_data),
    .out_valid     (skid_valid),
    .out_ready     (skid_ready),
    .out_data      (skid_data)
  );

  // TLP under way
  // A TLP whose first beat was taken is taken to its eop even when the link
  // goes down, because the frame that carries it may already be on mac_tx
  // and the restart waits for that frame to end. The port register shows
  // the eop a cycle late, so without the link ready is raised at most every
  // second cycle and never just after a beat that may have been the last.
  assign tlp_open_now = arrival_valid ? ~arrival_data[4] : tlp_open;
  assign finish_tlp   = tlp_open_now & ~pcie_rx_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      tlp_open <= 1'b0;
    end else if (arrival_valid) begin
      tlp_open <= ~arrival_data[4];
    end
  end

  // Memory read seen at the port register, for the non-posted credit count
  assign read_arrival = arrival_valid
                      & arrival_data[5]
                      & ~arrival_data[0]
                      & (arrival_data[13:12] == 2'b00)
                      & (arrival_data[10:6] == 5'b00000);

  // Drop a TLP flagged bad on its first beat
  assign skid_sop   = skid_data[5];
  assign skid_eop   = skid_data[4];
  assign skid_error = skid_data[0];
  assign drop_beat  = skid_sop ? skid_error : dropping;

  assign rx_tlp_valid = skid_valid & ~drop_beat;
  assign skid_ready   = rx_tlp_ready | drop_beat;
  assign rx_tlp_data  = skid_data[261:6];
  assign rx_tlp_sop   = skid_sop;
  assign rx_tlp_eop   = skid_eop;
  assign rx_tlp_empty = skid_data[3:1];

  always_ff @(posedge clk) begin
    if (reset) begin
      dropping    <= 1'b0;
      ev_rx_error <= 1'b0;
    end else begin
      if (skid_valid & skid_ready) begin
        dropping <= drop_beat & ~skid_eop;
      end
      ev_rx_error <= skid_valid & skid_sop & skid_error;
    end
  end

endmodule
