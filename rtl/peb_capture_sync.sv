// ============================================================================
// peb_capture_sync.sv : destination-requested capture of a source bus
// ============================================================================
module peb_capture_sync #(
  parameter int               WIDTH               = 32,
  parameter logic [WIDTH-1:0] SOURCE_RESET_CLEARS = '0
) (
  input  logic             src_clk,
  input  logic             src_reset,
  input  logic [WIDTH-1:0] src_value,

  input  logic             dst_clk,
  input  logic             dst_reset,
  input  logic             capture,
  output logic [WIDTH-1:0] dst_value,
  output logic             done
);

  // ==========================================================================
  // Destination side
  // ==========================================================================
  logic             request;
  logic             acknowledge_seen;
  logic             src_reset_seen;
  logic             request_seen;
  logic             acknowledge;
  logic             wait_idle;
  logic [WIDTH-1:0] holding;

  peb_sync u_acknowledge_sync (
    .clk (dst_clk),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  peb_sync u_src_reset_sync (
    .clk (dst_clk),
    .d   (src_reset),
    .q   (src_reset_seen)
  );

  // A source reset withdraws the request. The source then captures again
  // only after it has seen the request low, so holding cannot change under
  // a copy made from an acknowledge that was raised before the reset.
  // The bits in SOURCE_RESET_CLEARS are cleared for as long as the source
  // reset is seen, overriding a copy made in the same cycle, so they never
  // show a value from before the reset once the reset has been seen.
  always_ff @(posedge dst_clk) begin
    if (dst_reset) begin
      request   <= 1'b0;
      done      <= 1'b0;
      dst_value <= '0;
    end else begin
      done <= 1'b0;
      if (request & acknowledge_seen) begin
        request   <= 1'b0;
        done      <= 1'b1;
        dst_value <= holding;
      end else if (src_reset_seen) begin
        request <= 1'b0;
      end else if (~request & ~acknowledge_seen & capture) begin
        request <= 1'b1;
      end

      if (src_reset_seen) begin
        for (int i = 0; i < WIDTH; i++) begin
          if (SOURCE_RESET_CLEARS[i]) begin
            dst_value[i] <= 1'b0;
          end
        end
      end
    end
  end

  // ==========================================================================
  // Source side
  // ==========================================================================

  peb_sync u_request_sync (
    .clk (src_clk),
    .d   (request),
    .q   (request_seen)
  );

  always_ff @(posedge src_clk) begin
    if (src_reset) begin
      acknowledge <= 1'b0;
      wait_idle   <= 1'b1;
    end else begin
      if (~request_seen) begin
        wait_idle <= 1'b0;
      end
      if (request_seen & ~acknowledge & ~wait_idle) begin
        acknowledge <= 1'b1;
      end else if (~request_seen) begin
        acknowledge <= 1'b0;
      end
    end
  end

  always_ff @(posedge src_clk) begin
    if (~src_reset & request_seen & ~acknowledge & ~wait_idle) begin
      holding <= src_value;
    end
  end

endmodule
