// ============================================================================
// peb_sync_model.sv : synchronizer model with solver-chosen extra delay
// ============================================================================
// Stands in for peb_sync in the frame store proof. At every edge the solver
// chooses whether each instance shows the sample that two flops would show
// or one up to SYNC_EXTRA cycles older. The shown sample never goes back in
// time, so every value seen is one that the source held, and two instances
// can arrive in either order.
`ifndef SYNC_EXTRA
`define SYNC_EXTRA 2
`endif

module peb_sync #(
  parameter int STAGES = 2,
  parameter int WIDTH  = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  localparam int Extra    = `SYNC_EXTRA;
  localparam int Depth    = STAGES + Extra;
  localparam int LagWidth = $clog2(Extra + 2);

  logic [Depth-1:0][WIDTH-1:0] history;
  logic [LagWidth-1:0]         lag = '0;
  logic [LagWidth-1:0]         lag_next;
  (* anyseq *) logic [LagWidth-1:0] lag_choice;

  // Lag grows by at most one per edge
  always_comb begin
    lag_next = lag_choice;
    if (lag_next > lag + 1'b1) begin
      lag_next = lag + 1'b1;
    end
    if (lag_next > LagWidth'(Extra)) begin
      lag_next = LagWidth'(Extra);
    end
  end

  always_ff @(posedge clk) begin
    history[0] <= d;
    for (int i = 1; i < Depth; i++) begin
      history[i] <= history[i-1];
    end
    lag <= lag_next;
  end

  assign q = history[STAGES - 1 + lag];

endmodule
