// ============================================================================
// peb_link_control.sv : link start state machine and session number
// ============================================================================
module peb_link_control (
  input  logic       clk,
  input  logic       reset,
  input  logic       apb_reset,
  input  logic       cfg_loaded,

  input  logic       peer_valid,
  input  logic       peer_init,
  input  logic       peer_init_ack,
  input  logic [3:0] peer_session,
  input  logic [3:0] peer_echo,
  input  logic       peer_mac_low,

  input  logic       ctrl_sent,

  output logic       link_up,
  output logic       link_init,
  output logic       link_restart,
  output logic [3:0] session,
  output logic [3:0] hdr_echo,
  output logic       hdr_init,
  output logic       hdr_init_ack,
  output logic       ctrl_request
);

  typedef enum logic [1:0] {
    StateInit   = 2'd0,
    StateAnswer = 2'd1,
    StateUp     = 2'd2
  } link_state_t;

  link_state_t state;
  logic [9:0]  interval_timer;
  logic        loaded;
  logic        request_raised;
  logic        apb_reset_seen;

  // ==========================================================================
  // Received headers
  // ==========================================================================
  logic       event_valid;
  logic       init_seen;
  logic       init_ack_seen;
  logic       plain_seen;
  logic       answer_new;
  logic       answer_again;
  logic       adopt;
  logic       confirm;
  logic       own_session;
  logic       go_up;
  logic       withdraw;
  logic       repeat_due;
  logic       raise_request;
  logic       session_cleared;
  logic [3:0] session_base;
  logic [3:0] session_step;
  logic [3:0] session_answer;

  assign event_valid   = peer_valid & loaded;
  assign init_seen     = event_valid & peer_init;
  assign init_ack_seen = event_valid & ~peer_init & peer_init_ack;
  assign plain_seen    = event_valid & ~peer_init & ~peer_init_ack;

  // While both ends start, only the end with the higher MAC_SRC answers. It
  // answers an INIT of any session, because the two sessions can differ for
  // good after a core reset during a start.
  assign own_session = (peer_session == session);
  assign answer_new  = init_seen & ((state == StateUp) | ((state == StateInit) & peer_mac_low) |
                                    ((state == StateAnswer) & own_session));

  // An INIT of this end's own session in ANSWER comes from a far end that
  // adopted the answer and was reset since. Answering it again would give
  // later INIT_ACKs an echo equal to the far end's session, which it could
  // adopt after a further reset, so it is answered as a new start.
  assign answer_again = init_seen & (state == StateAnswer) & ~own_session;

  // An INIT_ACK echoing another session answers an older INIT and is ignored.
  assign adopt   = init_ack_seen & (state == StateInit) & (peer_echo == session);
  assign confirm = init_ack_seen & (state == StateUp) & own_session;
  assign go_up   = plain_seen & (state == StateAnswer) & own_session;

  // Back to INIT on an INIT_ACK of another session when up, since the far end
  // answers a start that this end has left. In ANSWER the lower end goes back
  // on any INIT_ACK, since both ends answered, possibly with one session.
  assign withdraw = init_ack_seen & (((state == StateUp) & ~own_session) | ((state == StateAnswer) & ~peer_mac_low));

  assign link_restart = answer_new | adopt | withdraw;

  // The new session differs from the old session of both ends. After a
  // power-on this end's sessions are forgotten, so it steps from the INIT's
  // session, which is the latest one the link has used.
  assign session_base   = session_cleared ? peer_session : session;
  assign session_step   = session_base + 4'd1;
  assign session_answer = (session_step == peer_session) ? session_base + 4'd2 : session_step;

  assign repeat_due    = loaded & (state != StateUp) & (interval_timer == 10'd0);
  assign raise_request = repeat_due | answer_again | adopt | confirm;

  assign link_up      = (state == StateUp);
  assign link_init    = (state == StateInit);
  assign hdr_init     = (state == StateInit);
  assign hdr_init_ack = (state == StateAnswer);

  // ==========================================================================
  // Session
  // ==========================================================================
  // The session has no core reset, so that a reset end never reuses the
  // session of the link it left. It is cleared while an APB reset is seen
  // before the settings are loaded, which covers power-up. Otherwise it only
  // changes through the handshake, which leaves both ends with the same value.
  peb_sync u_apb_reset_sync (
    .clk (clk),
    .d   (apb_reset),
    .q   (apb_reset_seen)
  );

  always_ff @(posedge clk) begin
    if (apb_reset_seen & ~loaded) begin
      session         <= 4'd0;
      session_cleared <= 1'b1;
    end else if (~reset & answer_new) begin
      session         <= session_answer;
      session_cleared <= 1'b0;
    end else if (~reset & adopt) begin
      session         <= peer_session;
      session_cleared <= 1'b0;
    end
  end

  // ==========================================================================
  // State
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (reset) begin
      state          <= StateInit;
      hdr_echo       <= 4'd0;
      interval_timer <= 10'd0;
      loaded         <= 1'b0;
      ctrl_request   <= 1'b0;
      request_raised <= 1'b0;
    end else begin
      if (cfg_loaded) begin
        loaded <= 1'b1;
      end

      // INIT and INIT_ACK repeat
      if (loaded & (state != StateUp)) begin
        interval_timer <= interval_timer + 10'd1;
      end

      // A control frame reported in the cycle after a new request was built
      // before it, so that request stays.
      request_raised <= raise_request;
      if (ctrl_sent & ~request_raised) begin
        ctrl_request <= 1'b0;
      end
      if (raise_request) begin
        ctrl_request <= 1'b1;
      end

      if (answer_new) begin
        state          <= StateAnswer;
        hdr_echo       <= peer_session;
        interval_timer <= 10'd0;
      end else if (answer_again) begin
        hdr_echo <= peer_session;
      end else if (adopt) begin
        state <= StateUp;
      end else if (withdraw) begin
        state          <= StateInit;
        hdr_echo       <= 4'd0;
        interval_timer <= 10'd0;
      end else if (go_up) begin
        state    <= StateUp;
        hdr_echo <= 4'd0;
      end
    end
  end

endmodule
