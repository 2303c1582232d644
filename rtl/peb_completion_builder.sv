// ============================================================================
// peb_completion_builder.sv : completion release, merge, split and headers
// ============================================================================
module peb_completion_builder #(
  parameter int NUM_TAGS = 64
) (
  input  logic                    clk,
  input  logic                    reset,

  input  logic [1:0]              cfg_max_payload,
  input  logic [15:0]             cfg_bridge_id,
  input  logic [7:0]              tx_posted_sent,

  input  logic                    init_valid,
  input  logic [5:0]              init_slot,
  input  logic                    init_first,

  input  logic [NUM_TAGS-1:0]     tag_outstanding,
  input  logic [NUM_TAGS-1:0]     tag_aborted,
  input  logic [NUM_TAGS-1:0]     tag_final,
  input  logic [NUM_TAGS-1:0]     tag_error,
  input  logic [3*NUM_TAGS-1:0]   tag_status,
  input  logic [NUM_TAGS-1:0]     tag_ep,
  input  logic [3*NUM_TAGS-1:0]   tag_tc,
  input  logic [8*NUM_TAGS-1:0]   tag_stamp,
  input  logic [NUM_TAGS-1:0]     tag_stamp_valid,
  input  logic [7*NUM_TAGS-1:0]   tag_received_dw,
  input  logic [4*NUM_TAGS-1:0]   tag_written_beats,
  input  logic [6*NUM_TAGS-1:0]   tag_head,
  input  logic [6*NUM_TAGS-1:0]   tag_next,
  input  logic [NUM_TAGS-1:0]     tag_last,
  input  logic [NUM_TAGS-1:0]     tag_linked,
  input  logic [6*NUM_TAGS-1:0]   tag_start_dw,
  input  logic [7*NUM_TAGS-1:0]   tag_length_dw,
  input  logic [13*NUM_TAGS-1:0]  tag_byte_count,
  input  logic [2*NUM_TAGS-1:0]   tag_first_offset,

  output logic                    rd_valid,
  output logic [5:0]              rd_slot,
  output logic [2:0]              rd_beat,
  input  logic [255:0]            rd_data,

  output logic                    tt_read_enable,
  output logic [5:0]              tt_read_slot,
  input  logic [27:0]             tt_read_data,

  output logic                    free_valid,
  output logic [5:0]              free_slot,
  output logic                    free_head_valid,
  output logic [5:0]              free_head_slot,

  output logic                    cb_valid,
  input  logic                    cb_ready,
  output logic [255:0]            cb_data,
  output logic                    cb_sop,
  output logic                    cb_eop,
  output logic [2:0]              cb_empty
);

  localparam int Depth = 5;

  typedef enum logic [2:0] {
    PLAN_PICK,
    PLAN_TAG,
    PLAN_NEXT,
    PLAN_COMMIT
  } plan_state_t;

  typedef enum logic [2:0] {
    ACTION_NONE,
    ACTION_DATA,
    ACTION_ERROR,
    ACTION_ABORT,
    ACTION_PASS
  } action_t;

  // --------------------------------------------------------------------------
  // Release state per tag
  // --------------------------------------------------------------------------
  logic       front   [NUM_TAGS];
  logic       passing [NUM_TAGS];
  logic       carry   [NUM_TAGS];
  logic       ended   [NUM_TAGS];
  logic [6:0] sent_dw [NUM_TAGS];

  // --------------------------------------------------------------------------
  // Candidates
  // --------------------------------------------------------------------------
  // A slot is settled when every accepted DW has reached the write entry.
  // Pass and drain wait for it, because a beat still in the write pipeline
  // would otherwise land in the slot after the splitter has reused it. The
  // vector is registered and so one cycle late, which only costs a plan that
  // finds nothing to do, as the planner checks the live values again. The
  // slot just committed is kept out of the pick in the cycle in which its
  // release state is written.
  logic [NUM_TAGS-1:0] settled;
  logic [63:0]         settled_q;
  logic [63:0]         plan_blocked;
  logic [63:0]         candidate;

  always_comb begin
    for (int i = 0; i < NUM_TAGS; i++) begin
      logic [6:0] data_end;

      data_end   = {1'b0, tag_start_dw[6*i +: 6]} + tag_received_dw[7*i +: 7];
      settled[i] = (tag_received_dw[7*i +: 7] == 7'd0)
                   || ({tag_written_beats[4*i +: 4], 3'b000} >= data_end);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      settled_q <= 64'd0;
    end else begin
      settled_q <= 64'(settled);
    end
  end

  always_comb begin
    candidate = 64'd0;
    for (int i = 0; i < NUM_TAGS; i++) begin
      logic open_request;
      logic has_data;
      logic action_pass;
      logic action_drain;
      logic action_abort;
      logic action_data;
      logic action_error;

      open_request = !ended[i] && !passing[i];
      has_data     = tag_received_dw[7*i +: 7] != sent_dw[i];
      action_pass  = passing[i] && settled_q[i] && (tag_linked[i] || tag_last[i] || (tag_aborted[i] && !carry[i]));
      action_drain = ended[i] && !passing[i] && settled_q[i] && (tag_final[i] || tag_aborted[i]) && (tag_linked[i] || tag_last[i]);
      action_abort = open_request && tag_aborted[i];
      action_data  = open_request && has_data;
      action_error = open_request && tag_error[i];
      candidate[i] = front[i] && tag_outstanding[i] && !plan_blocked[i]
                     && (action_pass || action_drain || action_abort || action_data || action_error);
    end
  end

  // --------------------------------------------------------------------------
  // Planner: pick
  // --------------------------------------------------------------------------
  // The pick is registered in two one-hot parts, the first request of each
  // block of sixteen and the block, so neither an encoder nor a decoder lies
  // between the candidates and the state read. The slot number is encoded
  // beside the read and is valid from the next step on.
  plan_state_t         plan_state;
  logic                pick_valid;
  logic                pick_prefer_above;
  logic                pick_above_found;
  logic [63:0]         pick_first;
  logic [3:0]          pick_block;
  logic [63:0]         pick_above;
  logic [5:0]          plan_slot;
  logic [5:0]          above_slot;
  logic                commit;

  peb_round_robin_pick u_pick (
    .request      (candidate),
    .above        (pick_above),
    .prefer_above (pick_prefer_above),
    .above_found  (pick_above_found),
    .valid        (pick_valid),
    .first    (pick_first),
    .block    (pick_block)
  );

  // Whether a request lies above the last pick is taken from the cycle
  // before, to keep that wide OR off the pick. A wrong guess costs a cycle
  // or gives one pick out of turn, never a wrong slot.
  always_ff @(posedge clk) begin
    if (reset) begin
      pick_prefer_above <= 1'b0;
    end else begin
      pick_prefer_above <= pick_above_found;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      plan_state    <= PLAN_PICK;
      pick_above    <= 64'd0;
    end else begin
      case (plan_state)
        PLAN_PICK: begin
          if (pick_valid) begin
            plan_state    <= PLAN_TAG;
          end
        end
        PLAN_TAG:    plan_state <= PLAN_NEXT;
        PLAN_NEXT: begin
          plan_state <= PLAN_COMMIT;
          for (int i = 0; i < 64; i++) begin
            pick_above[i] <= 6'(i) > above_slot;
          end
        end
        PLAN_COMMIT: begin
          if (commit) begin
            plan_state <= PLAN_PICK;
          end
        end
        default:     plan_state <= PLAN_PICK;
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Planner: read the picked tag
  // --------------------------------------------------------------------------
  // The per-tag state is read through copies of the one-hot pick, one per
  // group of fields, so that no select drives more than about fourteen
  // AND-OR inputs. Synthesis merges equal registers, so the copies differ in
  // form: the odd ones hold the inverse, and they load under different
  // enables. A copy is read only in the cycle after the pick, so loading it
  // in other cycles as well gives the same value there.
  localparam int PlanCopies = 7;
  localparam int NextCopies = 2;

  logic [63:0] plan_copy  [PlanCopies];
  logic [3:0]  plan_block [PlanCopies];
  logic [5:0]  next_copy [NextCopies];

  always_ff @(posedge clk) begin
    plan_copy[0]  <= pick_first;
    plan_block[0] <= pick_block;
    plan_copy[1]  <= ~pick_first;
    plan_block[1] <= ~pick_block;
    if (plan_state == PLAN_PICK) begin
      plan_copy[2]  <= pick_first;
      plan_block[2] <= pick_block;
      plan_copy[3]  <= ~pick_first;
      plan_block[3] <= ~pick_block;
    end
    if (plan_state != PLAN_TAG) begin
      plan_copy[4]  <= pick_first;
      plan_block[4] <= pick_block;
      plan_copy[5]  <= ~pick_first;
      plan_block[5] <= ~pick_block;
    end
    if (plan_state != PLAN_NEXT) begin
      plan_copy[6]  <= pick_first;
      plan_block[6] <= pick_block;
    end
  end

  logic [NUM_TAGS-1:0] plan_select [PlanCopies];

  always_comb begin
    for (int k = 0; k < PlanCopies; k++) begin
      for (int i = 0; i < NUM_TAGS; i++) begin
        if (k % 2 == 0) begin
          plan_select[k][i] = plan_copy[k][i] && plan_block[k][i / 16];
        end else begin
          plan_select[k][i] = !plan_copy[k][i] && !plan_block[k][i / 16];
        end
      end
    end
  end

  // Slot number of the pick
  logic [5:0] picked_slot;

  always_comb begin
    picked_slot = 6'd0;
    for (int i = 0; i < NUM_TAGS; i++) begin
      picked_slot = picked_slot | ({6{plan_select[0][i]}} & 6'(i));
    end
  end

  always_ff @(posedge clk) begin
    if (plan_state == PLAN_TAG) begin
      plan_slot <= picked_slot;
    end
  end

  // Copy of the slot for the round-robin mask alone. It loads in every
  // cycle and so is only right in the step after the tag read, where it is used.
  always_ff @(posedge clk) begin
    above_slot <= picked_slot;
  end


  // Field groups per tag
  logic [11:0] flag_word   [NUM_TAGS];
  logic [11:0] status_word [NUM_TAGS];
  logic [13:0] stamp_word  [NUM_TAGS];
  logic [11:0] link_word   [NUM_TAGS];
  logic [13:0] length_word [NUM_TAGS];

  always_comb begin
    for (int i = 0; i < NUM_TAGS; i++) begin
      flag_word[i]   = {tag_outstanding[i], tag_aborted[i], tag_final[i], tag_error[i],
                        front[i], passing[i], carry[i], ended[i],
                        tag_last[i], tag_linked[i], tag_stamp_valid[i], tag_ep[i]};
      status_word[i] = {tag_status[3*i +: 3], tag_tc[3*i +: 3], tag_first_offset[2*i +: 2], tag_written_beats[4*i +: 4]};
      stamp_word[i]  = {tag_stamp[8*i +: 8], tag_head[6*i +: 6]};
      link_word[i]   = {tag_next[6*i +: 6], tag_start_dw[6*i +: 6]};
      length_word[i] = {tag_received_dw[7*i +: 7], tag_length_dw[7*i +: 7]};
    end
  end

  logic [11:0] plan_flags;
  logic [11:0] plan_status;
  logic [13:0] plan_stamp;
  logic [11:0] plan_link;
  logic [13:0] plan_length;
  logic [12:0] plan_byte_count;
  logic [6:0]  plan_sent;

  always_comb begin
    plan_flags      = 12'd0;
    plan_status     = 12'd0;
    plan_stamp      = 14'd0;
    plan_link       = 12'd0;
    plan_length     = 14'd0;
    plan_byte_count = 13'd0;
    plan_sent       = 7'd0;
    for (int i = 0; i < NUM_TAGS; i++) begin
      plan_flags      = plan_flags      | ({12{plan_select[0][i]}} & flag_word[i]);
      plan_status     = plan_status     | ({12{plan_select[1][i]}} & status_word[i]);
      plan_stamp      = plan_stamp      | ({14{plan_select[2][i]}} & stamp_word[i]);
      plan_link       = plan_link       | ({12{plan_select[3][i]}} & link_word[i]);
      plan_length     = plan_length     | ({14{plan_select[4][i]}} & length_word[i]);
      plan_byte_count = plan_byte_count | ({13{plan_select[5][i]}} & tag_byte_count[13*i +: 13]);
      plan_sent       = plan_sent       | ({7{plan_select[6][i]}} & sent_dw[i]);
    end
  end

  logic        t_outstanding;
  logic        t_aborted;
  logic        t_final;
  logic        t_error;
  logic [2:0]  t_status;
  logic        t_ep;
  logic [2:0]  t_tc;
  logic [7:0]  t_stamp;
  logic        t_stamp_valid;
  logic [6:0]  t_received;
  logic [5:0]  t_next;
  logic        t_last;
  logic        t_linked;
  logic [5:0]  t_start;
  logic [6:0]  t_length;
  logic [12:0] t_byte_count;
  logic [1:0]  t_first_offset;
  logic        t_front;
  logic        t_passing;
  logic        t_carry;
  logic        t_ended;
  logic [6:0]  t_sent;
  logic [3:0]  t_written;

  always_ff @(posedge clk) begin
    if (plan_state == PLAN_TAG) begin
      {t_outstanding, t_aborted, t_final, t_error, t_front, t_passing, t_carry, t_ended,
       t_last, t_linked, t_stamp_valid, t_ep}           <= plan_flags;
      {t_status, t_tc, t_first_offset, t_written}         <= plan_status;
      t_stamp                                             <= plan_stamp[13:6];
      {t_next, t_start}                                   <= plan_link;
      {t_received, t_length}                              <= plan_length;
      t_byte_count                                        <= plan_byte_count;
      t_sent                                              <= plan_sent;
      next_copy[1]                                        <= ~plan_link[11:6];
    end
  end

  // The following tag is read only in the cycle after this one. Its
  // length feeds the merge adders, so that group has a one-hot select.
  logic [NUM_TAGS-1:0] next_length_select;

  always_ff @(posedge clk) begin
    next_copy[0] <= plan_link[11:6];
    for (int i = 0; i < NUM_TAGS; i++) begin
      next_length_select[i] <= plan_link[11:6] == 6'(i);
    end
  end

  // Tag table read of the original request, two cycles ahead of the commit
  always_ff @(posedge clk) begin
    if (reset) begin
      tt_read_enable <= 1'b0;
    end else begin
      tt_read_enable <= plan_state == PLAN_TAG;
    end
  end

  always_ff @(posedge clk) begin
    if (plan_state == PLAN_TAG) begin
      tt_read_slot <= plan_stamp[5:0];
    end
  end

  // --------------------------------------------------------------------------
  // Planner: read the following tag
  // --------------------------------------------------------------------------
  logic [13:0] next_flags;
  logic [7:0]  next_stamp;
  logic [13:0] next_length;

  always_comb begin
    next_flags  = 14'd0;
    next_stamp  = 8'd0;
    next_length = 14'd0;
    for (int i = 0; i < NUM_TAGS; i++) begin
      next_flags  = next_flags  | ({14{next_copy[0] == 6'(i)}}
                                   & {tag_outstanding[i], tag_aborted[i], tag_final[i], tag_error[i],
                                      tag_last[i], tag_linked[i], tag_stamp_valid[i], tag_ep[i], tag_next[6*i +: 6]});
      next_stamp  = next_stamp  | ({8{next_copy[1] == ~6'(i)}} & tag_stamp[8*i +: 8]);
      next_length = next_length | ({14{next_length_select[i]}} & length_word[i]);
    end
  end

  logic        next_outstanding_read;
  logic        next_aborted_read;
  logic        next_final_read;
  logic        next_error_read;
  logic        next_last_read;
  logic        next_linked_read;
  logic        next_stamp_valid_read;
  logic        next_ep_read;
  logic [5:0]  next_next_read;
  logic [6:0]  next_received_read;
  logic [6:0]  next_length_read;

  assign {next_outstanding_read, next_aborted_read, next_final_read, next_error_read,
          next_last_read, next_linked_read, next_stamp_valid_read, next_ep_read,
          next_next_read}                          = next_flags;
  assign {next_received_read, next_length_read}    = next_length;

  // --------------------------------------------------------------------------
  // Planner: classify, place the start
  // --------------------------------------------------------------------------
  action_t     action_next;
  logic        carry_next;
  logic [6:0]  position_next;
  logic [6:0]  received_end_next;
  logic [6:0]  available_next;
  logic        releasable_next;
  logic [6:0]  tag_end_next;
  logic [7:0]  payload_dw;
  logic [7:0]  limit_floor_next;
  logic [6:0]  length_available_next;
  logic [7:0]  length_limit_next;
  logic [6:0]  to_block_end_next;
  logic [12:0] bytes_before;
  logic [11:0] remaining_next;
  logic [6:0]  lower_address_next;
  logic [8:0]  merge_room_next;
  logic        merge_reaches_next;
  logic [8:0]  merge_spare_next;

  logic [6:0] t_data_end;
  logic       t_settled;

  assign t_data_end = {1'b0, t_start} + t_received;
  assign t_settled  = (t_received == 7'd0) || ({t_written, 3'b000} >= t_data_end);

  always_comb begin
    action_next = ACTION_NONE;
    carry_next  = 1'b1;
    if (!t_outstanding || !t_front) begin
      action_next = ACTION_NONE;
    end else if (t_passing) begin
      carry_next = t_carry;
      if (t_aborted && !t_carry) begin
        action_next = ACTION_ABORT;
      end else if ((t_linked || t_last) && t_settled) begin
        action_next = ACTION_PASS;
      end
    end else if (t_ended) begin
      if ((t_final || t_aborted) && (t_linked || t_last) && t_settled) begin
        action_next = ACTION_PASS;
      end
    end else if (t_aborted) begin
      action_next = ACTION_ABORT;
    end else if (releasable_next) begin
      action_next = ACTION_DATA;
    end else if (t_error) begin
      action_next = ACTION_ERROR;
    end
  end

  assign payload_dw         = (cfg_max_payload == 2'd0) ? 8'd32 : ((cfg_max_payload == 2'd1) ? 8'd64 : 8'd128);
  assign position_next      = {1'b0, t_start} + t_sent;
  // Released data ends on a 64-byte boundary unless it ends the read, so a
  // fabric completion that ends between two boundaries is held back until
  // the next one arrives.
  assign received_end_next  = {1'b0, t_start} + t_received;
  assign available_next     = ((received_end_next[3:0] == 4'd0) || (t_last && (t_received == t_length)))
                              ? received_end_next : {received_end_next[6:4], 4'd0};
  assign releasable_next    = available_next > position_next;
  assign tag_end_next       = {1'b0, t_start} + t_length;
  // Max payload is a multiple of 64 bytes, so the 64-byte floor of the end
  // limit is the floor of the start plus max payload.
  assign limit_floor_next      = {1'b0, position_next[6:4], 4'd0} + payload_dw;
  assign length_available_next = available_next - position_next;
  assign length_limit_next     = payload_dw - {4'd0, position_next[3:0]};
  assign to_block_end_next     = 7'd64 - position_next;
  assign bytes_before       = {4'd0, t_sent, 2'b00} - {11'd0, t_first_offset};
  assign remaining_next     = 12'((t_sent == 7'd0) ? t_byte_count : (t_byte_count - bytes_before));
  assign lower_address_next = {position_next[4:0], (t_sent == 7'd0) ? t_first_offset : 2'd0};
  assign merge_room_next    = {1'b0, payload_dw} + {2'd0, position_next};
  // The fit compare is taken against the room less one block, worked out
  // beside the read of the following tag.
  assign merge_reaches_next = merge_room_next >= 9'd64;
  assign merge_spare_next   = merge_room_next - 9'd64;

  action_t     action;
  logic        pass_carry;
  logic [5:0]  position;
  logic [6:0]  available;
  logic [6:0]  tag_end;
  logic [6:0]  limit_floor;
  logic [6:0]  length_available;
  logic [7:0]  length_limit;
  logic        available_fits;
  logic [3:0]  last_beat_available;
  logic [3:0]  last_beat_limit;
  logic        full_limit;
  logic        limit_beyond_block;
  logic [11:0] remaining;
  logic [6:0]  lower_address;
  logic        t_complete;
  logic        n_ep;
  logic [7:0]  n_stamp;
  logic        n_stamp_valid;
  logic [5:0]  n_next;
  logic        n_last;
  logic        n_linked;
  logic [6:0]  n_length;
  logic        n_complete;
  logic        merge_reaches;
  logic        merge_fits;
  logic [7:0]  merge_length;
  logic [3:0]  merge_last_beat;
  logic [6:0]  sent_limit;
  logic [6:0]  sent_available;

  always_ff @(posedge clk) begin
    if (plan_state == PLAN_NEXT) begin
      action        <= action_next;
      pass_carry    <= carry_next;
      position      <= position_next[5:0];
      available     <= available_next;
      tag_end       <= tag_end_next;
      limit_floor         <= limit_floor_next[6:0];
      length_available    <= length_available_next;
      length_limit        <= length_limit_next;
      available_fits      <= {1'b0, length_available_next} <= payload_dw;
      last_beat_available <= 4'((available_next - 7'd1) >> 3);
      last_beat_limit     <= 4'((limit_floor_next - 8'd1) >> 3);
      full_limit          <= limit_floor_next >= {1'b0, tag_end_next};
      limit_beyond_block  <= limit_floor_next > 8'd64;
      remaining     <= remaining_next;
      lower_address <= lower_address_next;
      t_complete    <= t_final && !t_error && (t_received == t_length);
      n_ep          <= next_ep_read;
      n_stamp       <= next_stamp;
      n_stamp_valid <= next_stamp_valid_read;
      n_next        <= next_next_read;
      n_last        <= next_last_read;
      n_linked      <= next_linked_read;
      n_length      <= next_length_read;
      n_complete    <= next_outstanding_read && next_final_read && !next_error_read && !next_aborted_read
                       && (next_received_read == next_length_read);
      merge_reaches   <= merge_room_next > 9'd64;
      merge_fits      <= merge_reaches_next && ({2'd0, next_length_read} <= merge_spare_next);
      merge_length    <= {1'b0, to_block_end_next} + {1'b0, next_length_read};
      merge_last_beat <= 4'((8'd63 + {1'b0, next_length_read}) >> 3);
      sent_limit      <= limit_floor_next[6:0] - {1'b0, t_start};
      sent_available  <= available_next - {1'b0, t_start};
    end
  end

  // --------------------------------------------------------------------------
  // Planner: shape the completion
  // --------------------------------------------------------------------------
  logic       merge_allowed;
  logic       use_merge;
  logic       use_limit;
  logic [7:0] length_shape;
  logic [3:0] last_beat_shape;
  logic       tag_full_shape;
  logic       merged_shape;

  // A following sub-request joins only when all of its data has been accepted.
  // The compares of the merge decision are made in the next step.
  assign merge_allowed = (action == ACTION_DATA) && t_complete && !t_last && t_linked
                         && n_complete && merge_reaches;
  assign use_merge     = merge_allowed && merge_fits;
  assign use_limit     = !use_merge && (merge_allowed || !available_fits);

  // The end is one of three candidates prepared a stage earlier. It is kept
  // modulo 128, because an end of 128 only occurs with both sub-requests sent.
  always_comb begin
    if (use_merge) begin
            length_shape    = merge_length;
      last_beat_shape = merge_last_beat;
      tag_full_shape  = 1'b1;
      merged_shape    = 1'b1;
    end else if (use_limit) begin
            length_shape    = length_limit;
      last_beat_shape = last_beat_limit;
      tag_full_shape  = full_limit;
      merged_shape    = merge_allowed && limit_beyond_block;
    end else begin
            length_shape    = {1'b0, length_available};
      last_beat_shape = last_beat_available;
      tag_full_shape  = available == tag_end;
      merged_shape    = 1'b0;
    end
  end

  action_t     shape_action;
  logic        shape_merged;
  logic        shape_tag_full;
  logic        shape_next_full;
  logic [7:0]  shape_length;
  logic [3:0]  shape_last_beat;
  logic [4:0]  shape_outputs;
  logic [2:0]  shape_last_empty;
  logic [2:0]  shape_status;
  logic        shape_ep;
  logic        shape_wait_tag;
  logic        shape_wait_next;

  // The shape is worked out in the commit cycle itself, from the values
  // registered by the next step, which stay put until the commit.
  assign shape_action     = action;
  assign shape_merged     = merged_shape;
  assign shape_tag_full   = tag_full_shape;
  assign shape_next_full  = use_merge;
  assign shape_length     = length_shape;
  assign shape_last_beat  = last_beat_shape;
  assign shape_status     = (action == ACTION_ERROR) ? t_status : ((action == ACTION_ABORT) ? 3'b100 : 3'b000);
  assign shape_ep         = (action == ACTION_DATA) && (t_ep || (merged_shape && n_ep));
  assign shape_wait_tag   = ((action == ACTION_DATA) || (action == ACTION_ERROR)) && t_stamp_valid;
  assign shape_wait_next  = merged_shape && n_stamp_valid;

  // Beat count and tail of the output
  assign shape_outputs    = (shape_action == ACTION_DATA) ? 5'(({1'b0, shape_length} + 9'd10) >> 3) : 5'd1;
  assign shape_last_empty = (shape_action == ACTION_DATA) ? (3'd5 - shape_length[2:0]) : 3'd5;

  // --------------------------------------------------------------------------
  // Planner: commit
  // --------------------------------------------------------------------------
  logic       posted_ok;
  logic       stream_action;
  logic       stream_active;
  logic       stream_free;
  logic       commit_stream;
  logic       commit_pass;
  logic       commit_data;
  logic       commit_report;

  // Posted ordering: wait until every posted TLP ahead of the completion has left.
  // The comparison is registered; tx_posted_sent only moves forward, so a
  // stale result can only hold a completion one cycle longer. The reorder
  // unit drops a stamp once the count has reached it, so a valid stamp is
  // never far enough behind the count for the compare to wrap.
  logic posted_behind_tag;
  logic posted_behind_next;
  logic commit_first;

  always_ff @(posedge clk) begin
    posted_behind_tag  <= 8'(tx_posted_sent - t_stamp) > 8'd127;
    posted_behind_next <= 8'(tx_posted_sent - n_stamp) > 8'd127;
  end

  // n_stamp is loaded at the end of the next step, so its compare is valid
  // from the second commit cycle on.
  always_ff @(posedge clk) begin
    if (reset) begin
      commit_first <= 1'b0;
    end else begin
      commit_first <= plan_state == PLAN_NEXT;
    end
  end

  assign posted_ok = !(shape_wait_tag && posted_behind_tag)
                     && !(shape_wait_next && (posted_behind_next || commit_first));

  assign stream_action = (shape_action == ACTION_DATA) || (shape_action == ACTION_ERROR) || (shape_action == ACTION_ABORT);
  assign commit_stream = (plan_state == PLAN_COMMIT) && stream_action && !stream_active && posted_ok;
  assign commit_pass   = (plan_state == PLAN_COMMIT) && (shape_action == ACTION_PASS) && !stream_active;
  assign commit_data   = commit_stream && (shape_action == ACTION_DATA);
  assign commit_report = commit_stream && (shape_action != ACTION_DATA);
  assign commit        = commit_stream || commit_pass || ((plan_state == PLAN_COMMIT) && (shape_action == ACTION_NONE));

  logic [95:0] header;
  logic [9:0]  header_length;
  logic [11:0] header_byte_count;

  assign header_length     = (shape_action == ACTION_DATA) ? {2'b00, shape_length} : 10'd0;
  assign header_byte_count = remaining;

  // The tag table fields arrive the cycle after a commit in the first
  // commit cycle, so they are added to the stored header later.
  always_comb begin
    header        = 96'd0;
    header[7:0]   = (shape_action == ACTION_DATA) ? 8'h4A : 8'h0A;
    header[15:8]  = {1'b0, t_tc, 4'b0000};
    header[23:16] = {1'b0, shape_ep, 4'b0000, header_length[9:8]};
    header[31:24] = header_length[7:0];
    header[39:32] = cfg_bridge_id[15:8];
    header[47:40] = cfg_bridge_id[7:0];
    header[55:48] = {shape_status, 1'b0, header_byte_count[11:8]};
    header[63:56] = header_byte_count[7:0];
    header[95:88] = {1'b0, lower_address};
  end

  // --------------------------------------------------------------------------
  // Release state updates
  // --------------------------------------------------------------------------
  logic [6:0] tag_sent_new;
  logic [6:0] next_sent_new;

  // Sent counts are taken from ends prepared in the next step. A merge
  // always fills the picked slot, so only the limit and available ends remain.
  assign tag_sent_new  = use_limit ? sent_limit : sent_available;
  assign next_sent_new = {~limit_floor[6], limit_floor[5:0]};

  // The release state is written in the cycle after the commit, from
  // registered decisions, so the commit logic does not reach every tag. The
  // committed slot sits out the pick of that cycle, because its candidate
  // would still show the old state. The slots, lengths and link flags used
  // below are planner registers that hold until the end of the next tag read.
  logic       applied_data;
  logic       applied_report;
  logic       applied_pass;
  logic       applied_tag_full;
  logic       applied_merged;
  logic       applied_next_full;
  logic [6:0] applied_tag_sent;
  logic [6:0] applied_next_sent;

  always_ff @(posedge clk) begin
    if (reset) begin
      applied_data   <= 1'b0;
      applied_report <= 1'b0;
      applied_pass   <= 1'b0;
    end else begin
      applied_data   <= commit_data;
      applied_report <= commit_report;
      applied_pass   <= commit_pass;
    end
  end

  always_ff @(posedge clk) begin
    applied_tag_full  <= shape_tag_full;
    applied_merged    <= shape_merged;
    applied_next_full <= shape_next_full;
    applied_tag_sent  <= tag_sent_new;
    applied_next_sent <= next_sent_new;
  end

  // The committed slot sits out the pick in the cycle after the commit, in
  // which its release state is written
  always_ff @(posedge clk) begin
    if (reset) begin
      plan_blocked <= 64'd0;
    end else begin
      for (int i = 0; i < NUM_TAGS; i++) begin
        plan_blocked[i] <= (plan_state == PLAN_COMMIT) && (plan_slot == 6'(i));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int i = 0; i < NUM_TAGS; i++) begin
        front[i]   <= 1'b0;
        passing[i] <= 1'b0;
        carry[i]   <= 1'b0;
        ended[i]   <= 1'b0;
        sent_dw[i] <= 7'd0;
      end
    end else begin
      for (int i = 0; i < NUM_TAGS; i++) begin
        if (init_valid && (init_slot == 6'(i))) begin
          front[i]   <= init_first;
          passing[i] <= 1'b0;
          carry[i]   <= 1'b0;
          ended[i]   <= 1'b0;
          sent_dw[i] <= 7'd0;
        end

        // Data completion
        if (applied_data && (plan_slot == 6'(i))) begin
          if (!applied_tag_full) begin
            sent_dw[i] <= applied_tag_sent;
          end else if (applied_merged || t_last || t_linked) begin
            front[i] <= 1'b0;
          end else begin
            passing[i] <= 1'b1;
            sent_dw[i] <= t_length;
          end
        end
        if (applied_data && applied_merged && (t_next == 6'(i))) begin
          if (!applied_next_full) begin
            front[i]   <= 1'b1;
            sent_dw[i] <= applied_next_sent;
          end else if (!n_last && !n_linked) begin
            front[i]   <= 1'b1;
            passing[i] <= 1'b1;
            sent_dw[i] <= n_length;
          end
        end
        if (applied_data && !applied_merged && applied_tag_full && !t_last && t_linked && (t_next == 6'(i))) begin
          front[i] <= 1'b1;
        end
        if (applied_data && applied_merged && applied_next_full && !n_last && n_linked && (n_next == 6'(i))) begin
          front[i] <= 1'b1;
        end

        // Error or abort completion
        if (applied_report && (plan_slot == 6'(i))) begin
          passing[i] <= 1'b1;
          carry[i]   <= 1'b1;
        end

        // Hand the request to the following tag and free this one
        if (applied_pass && (plan_slot == 6'(i))) begin
          front[i]   <= 1'b0;
          passing[i] <= 1'b0;
        end
        if (applied_pass && t_linked && !t_last && (t_next == 6'(i))) begin
          front[i] <= 1'b1;
          ended[i] <= pass_carry;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Streamer: reorder buffer reads
  // --------------------------------------------------------------------------
  logic       stream_reading;
  logic       stream_load;
  logic       stream_header_only;
  logic [3:0] stream_beat;
  logic [3:0] stream_last_beat;
  logic [5:0] stream_tag;
  logic [5:0] stream_next;
  logic       stream_merged;
  logic       stream_free_tag;
  logic       stream_free_next;
  logic [7:0] stream_held_lanes;
  logic [7:0] stream_shift_hot;
  logic       stream_prefix;
  logic [2:0] stream_last_empty;
  logic [95:0] stream_header;
  logic [5:0] stream_head;
  logic       stream_tag_last_sub;
  logic       stream_next_last_sub;
  logic       stream_tag_is_head;
  logic       stream_next_is_head;
  logic       issue;

  logic [2:0] fifo_count;
  logic       return_1;
  logic       return_2;
  logic [3:0] pending_outputs;
  logic [3:0] pending_next;
  logic [2:0] fifo_count_next;

  // The stream registers take the planned values in every commit cycle
  // without an active stream, so the wide load enable stays off the commit
  // decision. The slot registers follow the planner until the first read
  // and so already hold the picked and following slots in the commit cycle.
  assign stream_load = (plan_state == PLAN_COMMIT) && !stream_active;

  always_ff @(posedge clk) begin
    if (!stream_reading) begin
      stream_tag          <= plan_slot;
      stream_next         <= t_next;
      stream_head         <= tt_read_slot;
      stream_tag_last_sub <= t_last;
      stream_tag_is_head  <= plan_slot == tt_read_slot;
      stream_next_is_head <= t_next == tt_read_slot;
    end
  end

  // Written counts of both slots, through one-hot selects of their own
  logic [63:0] tag_select;
  logic [63:0] next_select;
  logic [3:0]  tag_written;
  logic [3:0]  next_written;

  always_ff @(posedge clk) begin
    if (!stream_reading) begin
      for (int i = 0; i < 64; i++) begin
        tag_select[i]  <= plan_slot == 6'(i);
        next_select[i] <= t_next == 6'(i);
      end
    end
  end

  always_comb begin
    tag_written  = 4'd0;
    next_written = 4'd0;
    for (int i = 0; i < NUM_TAGS; i++) begin
      tag_written  = tag_written  | ({4{tag_select[i]}} & tag_written_beats[4*i +: 4]);
      next_written = next_written | ({4{next_select[i]}} & tag_written_beats[4*i +: 4]);
    end
  end

  // Read decision. The first read of a completion leaves in the commit
  // cycle to save a cycle of latency. It is always in the picked slot, at
  // the planned position.
  logic [3:0] first_beat;
  logic       written_ok;
  logic       written_first;
  logic       last_stream;
  logic       last_commit;
  logic       room_last;
  logic       room_more;
  logic       issue_stream;
  logic       issue_first;

  assign first_beat    = {1'b0, position[5:3]};
  assign written_ok    = stream_beat[3] ? (next_written > {1'b0, stream_beat[2:0]})
                                        : (tag_written > {1'b0, stream_beat[2:0]});
  assign written_first = tag_written > first_beat;
  assign last_stream   = stream_beat == stream_last_beat;
  // The three possible ends are compared with the first beat beside the
  // shape choice rather than after it
  assign last_commit   = use_merge ? (first_beat == merge_last_beat)
                                   : (use_limit ? (first_beat == last_beat_limit) : (first_beat == last_beat_available));
  // Queue entries and reads in flight, counted a cycle ahead except for the
  // newest read, so issue stays out of the adder.
  assign room_last    = (pending_outputs + {3'd0, rd_valid}) <= 4'(Depth - 2);
  assign room_more    = (pending_outputs + {3'd0, rd_valid}) <= 4'(Depth - 1);
  assign issue_stream = stream_reading && written_ok && (last_stream ? room_last : room_more);
  assign issue_first  = commit_stream && (shape_action == ACTION_DATA) && written_first
                        && (last_commit ? room_last : room_more);
  assign issue        = issue_stream || issue_first;

  always_ff @(posedge clk) begin
    if (reset) begin
      stream_reading <= 1'b0;
    end else if (stream_reading) begin
      stream_reading <= !(issue && last_stream);
    end else begin
      stream_reading <= commit_stream && (shape_action == ACTION_DATA) && !(issue && last_commit);
    end
  end

  // Both sums are formed ahead of issue, which arrives last
  logic [3:0] beat_base;
  logic [3:0] beat_step;

  assign beat_base = stream_reading ? stream_beat : first_beat;
  assign beat_step = beat_base + 4'd1;

  always_ff @(posedge clk) begin
    stream_beat <= issue ? beat_step : beat_base;
  end

  // The reorder buffer samples the address only with rd_valid
  always_ff @(posedge clk) begin
    rd_slot <= (stream_reading && stream_beat[3]) ? stream_next : stream_tag;
    rd_beat <= beat_base[2:0];
  end

  // Freeing. The decision is registered and the slot leaves a cycle after
  // its last read. A merged completion always ends in the following slot,
  // so the commit cycle can only free the picked one. The head slot indexes
  // the tag table, so it is held until the last sub-request of its read is
  // freed and then freed alongside it.
  logic       freeing_tag;
  logic       freeing_next;
  logic       freed_tag;
  logic       freed_next;
  logic [5:0] freed_slot;
  logic       freed_last_sub;
  logic       freed_is_head;
  logic       pass_is_head;

  assign freeing_tag  = stream_reading
                        ? (issue_stream && stream_free_tag && (stream_merged ? (stream_beat == 4'd7) : last_stream))
                        : (issue_first && shape_tag_full && (shape_merged || t_last || t_linked)
                           && (shape_merged ? (first_beat == 4'd7) : last_commit));
  assign freeing_next = issue_stream && stream_free_next && stream_merged && last_stream;

  always_ff @(posedge clk) begin
    if (reset) begin
      freed_tag  <= 1'b0;
      freed_next <= 1'b0;
    end else begin
      freed_tag  <= freeing_tag;
      freed_next <= freeing_next;
    end
  end

  assign stream_free    = freed_tag || freed_next;
  assign freed_slot     = freed_tag ? stream_tag : stream_next;
  assign freed_last_sub = freed_tag ? stream_tag_last_sub : stream_next_last_sub;
  assign freed_is_head  = freed_tag ? stream_tag_is_head : stream_next_is_head;
  assign pass_is_head   = plan_slot == tt_read_slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      rd_valid   <= 1'b0;
      pending_outputs <= 4'd0;
      return_1   <= 1'b0;
      return_2   <= 1'b0;
      free_valid      <= 1'b0;
      free_head_valid <= 1'b0;
    end else begin
      rd_valid        <= issue;
      pending_outputs <= pending_next;
      return_1        <= rd_valid;
      return_2        <= return_1;
      free_valid      <= (stream_free && !(freed_is_head && !freed_last_sub)) || (commit_pass && !(pass_is_head && !t_last));
      free_head_valid <= (stream_free && freed_last_sub && !freed_is_head) || (commit_pass && t_last && !pass_is_head);
    end
  end

  always_ff @(posedge clk) begin
    free_slot      <= stream_free ? freed_slot : plan_slot;
    free_head_slot <= stream_free ? stream_head : tt_read_slot;
  end

  logic        table_pending;
  logic [27:0] stream_table;

  always_ff @(posedge clk) begin
    if (reset) begin
      table_pending <= 1'b0;
    end else begin
      table_pending <= commit_stream;
    end
  end

  always_ff @(posedge clk) begin
    if (table_pending) begin
      stream_table <= tt_read_data;
    end
  end

  always_ff @(posedge clk) begin
    if (stream_load) begin
      stream_last_beat     <= shape_last_beat;
      stream_merged        <= shape_merged;
      stream_free_tag      <= shape_tag_full && (shape_merged || t_last || t_linked);
      stream_free_next     <= shape_merged && shape_next_full && (n_last || n_linked);
      stream_next_last_sub <= n_last;
    end
  end

  // The output shape is first needed two cycles after the commit. It is
  // loaded in the cycle after it, from planner registers that hold until
  // the next plan reaches its tag read, so the shape arithmetic has a cycle
  // of its own.
  logic [2:0] shift_planned;

  assign shift_planned = position[2:0] - 3'd3;

  always_ff @(posedge clk) begin
    if (table_pending) begin
      stream_header_only <= shape_action != ACTION_DATA;
      stream_shift_hot   <= 8'd1 << shift_planned;
      stream_prefix      <= position[2:0] <= 3'd3;
      stream_last_empty  <= shape_last_empty;
      stream_header      <= header;
      for (int lane = 0; lane < 8; lane++) begin
        stream_held_lanes[lane] <= (shift_planned != 3'd0) && (3'(lane) < 3'(3'd0 - shift_planned));
      end
    end
  end

  // --------------------------------------------------------------------------
  // Streamer: realign returned beats and insert the header
  // --------------------------------------------------------------------------
  logic [255:0] returned_rotated;
  logic [255:0] held_rotated;
  logic         held_seen;
  logic [4:0]   outputs_left;
  logic         first_output;
  logic         last_output;
  logic         outputs_done;
  logic         drained;
  logic [255:0] merged_beat;
  logic         push;
  logic         push_tail;
  logic         push_header_only;
  logic [255:0] push_data;
  logic         push_sop;
  logic         push_eop;
  logic [2:0]   push_empty;

  // Rotation by a one-hot shift, lane i taking returned lane (i + shift) mod 8.
  // A single AND-OR level keeps the path from the reorder's read register to
  // the transmit port short.
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      returned_rotated[32*lane +: 32] = 32'd0;
      for (int shift = 0; shift < 8; shift++) begin
        returned_rotated[32*lane +: 32] = returned_rotated[32*lane +: 32]
                                          | ({32{stream_shift_hot[shift]}} & rd_data[32*((lane + shift) % 8) +: 32]);
      end
    end
  end

  logic         fifo_full;

  // Lane sources are chosen from flops only
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      if (!return_2 || stream_held_lanes[lane]) begin
        merged_beat[32*lane +: 32] = held_rotated[32*lane +: 32];
      end else begin
        merged_beat[32*lane +: 32] = returned_rotated[32*lane +: 32];
      end
    end
  end

  // No read is in flight and none is left once a stream has spent a cycle
  // with neither a read to issue nor one in its first two return stages.
  always_ff @(posedge clk) begin
    if (reset) begin
      drained <= 1'b0;
    end else begin
      drained <= stream_active && !stream_reading && !rd_valid && !return_1;
    end
  end

  assign push_tail        = drained && stream_active && !stream_header_only && !outputs_done && !fifo_full;
  assign push_header_only = stream_active && stream_header_only && !table_pending && first_output && !fifo_full;
  assign push             = (return_2 && (held_seen || stream_prefix)) || push_tail || push_header_only;
  assign push_sop         = first_output;
  assign push_eop         = last_output;
  assign push_empty       = push_eop ? stream_last_empty : 3'd0;

  always_comb begin
    push_data = merged_beat;
    if (push_sop) begin
      push_data[95:0]  = stream_header;
      push_data[15]    = stream_table[11];
      push_data[11]    = stream_table[10];
      push_data[21:20] = stream_table[1:0];
      push_data[71:64] = stream_table[27:20];
      push_data[79:72] = stream_table[19:12];
      push_data[87:80] = stream_table[9:2];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stream_active <= 1'b0;
    end else if (commit_stream) begin
      stream_active <= 1'b1;
    end else if (push && push_eop) begin
      stream_active <= 1'b0;
    end
  end

  // Output count kept as the number left, with its end states as flags
  always_ff @(posedge clk) begin
    if (table_pending) begin
      outputs_left <= shape_outputs;
      first_output <= 1'b1;
      last_output  <= shape_outputs == 5'd1;
      outputs_done <= 1'b0;
      held_seen    <= 1'b0;
    end else begin
      if (push) begin
        outputs_left <= outputs_left - 5'd1;
        first_output <= 1'b0;
        last_output  <= outputs_left == 5'd2;
        outputs_done <= last_output;
      end
      if (return_2) begin
        held_seen <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (return_2) begin
      held_rotated <= returned_rotated;
    end
  end

  // --------------------------------------------------------------------------
  // Output queue
  // --------------------------------------------------------------------------
  logic [255:0] fifo_data  [Depth];
  logic         fifo_sop   [Depth];
  logic         fifo_eop   [Depth];
  logic [2:0]   fifo_empty [Depth];
  logic [2:0]   fifo_head;
  logic [2:0]   fifo_tail;
  logic         pop;
  logic         store;
  logic         fifo_empty_q;
  logic [2:0]   count_push;
  logic [2:0]   count_idle;
  logic [3:0]   pending_push;
  logic [3:0]   pending_idle;

  // An empty queue passes the beat straight through to save a cycle. Both
  // outcomes of the count are formed ahead of push, which arrives last.
  assign pop             = !fifo_empty_q && cb_ready;
  assign store           = push && !(fifo_empty_q && cb_ready);
  assign count_push      = fifo_count + {2'd0, !cb_ready};
  assign count_idle      = fifo_count - {2'd0, pop};
  assign fifo_count_next = push ? count_push : count_idle;
  assign pending_push    = {1'b0, count_push} + {3'd0, rd_valid} + {3'd0, return_1};
  assign pending_idle    = {1'b0, count_idle} + {3'd0, rd_valid} + {3'd0, return_1};
  assign pending_next    = push ? pending_push : pending_idle;

  always_ff @(posedge clk) begin
    if (reset) begin
      fifo_head  <= 3'd0;
      fifo_tail  <= 3'd0;
      fifo_count <= 3'd0;
      fifo_empty_q <= 1'b1;
      fifo_full    <= 1'b0;
    end else begin
      if (store) begin
        fifo_tail <= (fifo_tail == 3'(Depth - 1)) ? 3'd0 : fifo_tail + 3'd1;
      end
      if (pop) begin
        fifo_head <= (fifo_head == 3'(Depth - 1)) ? 3'd0 : fifo_head + 3'd1;
      end
      fifo_count   <= fifo_count_next;
      fifo_empty_q <= push ? (count_push == 3'd0) : (count_idle == 3'd0);
      fifo_full    <= push ? (count_push == 3'(Depth)) : (count_idle == 3'(Depth));
    end
  end

  // Every push is written at the tail, also when it bypasses the queue,
  // to keep cb_ready off the storage enables.
  always_ff @(posedge clk) begin
    if (push) begin
      fifo_data[fifo_tail]  <= push_data;
      fifo_sop[fifo_tail]   <= push_sop;
      fifo_eop[fifo_tail]   <= push_eop;
      fifo_empty[fifo_tail] <= push_empty;
    end
  end

  assign cb_valid = !fifo_empty_q || push;
  assign cb_data  = !fifo_empty_q ? fifo_data[fifo_head] : push_data;
  assign cb_sop   = !fifo_empty_q ? fifo_sop[fifo_head] : push_sop;
  assign cb_eop   = !fifo_empty_q ? fifo_eop[fifo_head] : push_eop;
  assign cb_empty = !fifo_empty_q ? fifo_empty[fifo_head] : push_empty;

endmodule
