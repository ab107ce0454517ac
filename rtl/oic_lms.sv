module oic_lms
  import oic_pkg::*;
(
  input  logic clk_core,
  input  logic core_reset,
  input  logic start,
  output logic busy,
  output logic done,
  input  logic [3:0] step,
  input  logic [POLE_WIDTH*POWERS*BRANCHES-1:0] poles,
  input  logic [16*4*BRANCHES-1:0] snap_state,
  input  logic [16*3*BRANCHES-1:0] snap_partial,
  input  logic [5:0] snap_count,
  output logic row_request,
  output logic [7:0] row_addr,
  input  logic row_valid,
  input  logic [127:0] row_codes,
  input  logic [95:0] row_obs,
  input  logic row_obs_valid,
  output logic master_request,
  output logic [5:0] master_addr,
  input  logic master_valid,
  input  logic [63:0] master_data,
  output logic coef_write,
  output logic [5:0] coef_addr,
  output logic [63:0] coef_data
);

  // Sample j owns slot j, the four cycles from position 4j (phases 0 to 3). Its word is read in
  // slot j and written in phase 2 of slot j+1, so slot 2048 only drains the pipeline.
  localparam logic [13:0] LAST_POSITION = 14'd8195;

  logic starting;
  logic advance;
  logic [13:0] position;
  logic [1:0] phase;
  logic [2:0] lane;
  logic picking;
  logic row_wait;
  logic word_wait;
  logic [3:0] step_held;
  logic [8:0] row_count;
  logic row_pending;
  logic row_ask;
  logic next_full;
  logic [COUNT_WIDTH*LANES-1:0] next_counts;
  logic [OBS_WIDTH*LANES-1:0] next_errors;
  logic next_observed;
  logic current_full;
  logic transfer;
  logic [COUNT_WIDTH*LANES-1:0] current_counts;
  logic [OBS_WIDTH*LANES-1:0] current_errors;
  logic current_observed;
  logic [COUNT_WIDTH-1:0] count;
  logic signed [CHANGE_WIDTH-1:0] change;
  logic [COUNT_WIDTH-1:0] pick_count;
  logic signed [OBS_WIDTH-1:0] pick_error;
  logic pick_valid;
  logic signed [16:0] error_rounding;
  logic signed [OBS_WIDTH-1:0] error_change;
  logic [COUNT_WIDTH-1:0] update_count;
  logic signed [OBS_WIDTH-1:0] update_change;
  logic update_valid;
  logic [28:7] addend;
  logic reading;
  logic master_pending;
  logic [COEF_WIDTH-1:0] word;
  logic written_newest;
  logic written_older;
  logic [COUNT_WIDTH-1:0] older_addr;
  logic [COEF_WIDTH-1:0] older_data;
  logic signed [COEF_FIELD_WIDTH:0] static_sum;
  logic signed [COEF_FIELD_WIDTH-1:0] static_next;
  logic signed [COEF_FIELD_WIDTH-1:0] gain [BRANCHES];
  logic signed [COEF_FIELD_WIDTH-1:0] gain_next [BRANCHES];
  logic [COEF_WIDTH-1:0] word_next;
  logic writing;

  // Reset one edge after the core reset, as the register block and the bridge are. Busy falling
  // an edge earlier would release a write that the update holds into the reset, which clears it.
  logic update_reset;

  always_ff @(posedge clk_core) begin
    update_reset <= core_reset;
  end

  assign phase = position[1:0];
  assign lane = position[4:2];
  assign picking = phase == 2'd0 && !position[13];

  // stalls, from registered state only: the pick waits for its row, the word load for its read
  assign row_wait = picking && !current_full;
  assign word_wait = phase == 2'd1 && master_pending;
  assign advance = busy && !starting && !row_wait && !word_wait;

  // The snapshot and step are taken in the cycle after start, so that start drives one register
  // and not the load of every state register.
  always_ff @(posedge clk_core) begin
    if (update_reset) begin
      busy <= 1'b0;
      starting <= 1'b0;
      done <= 1'b0;
      position <= '0;
    end else begin
      starting <= start && !busy;
      done <= advance && position == LAST_POSITION;
      if (start && !busy) begin
        busy <= 1'b1;
      end
      if (starting) begin
        position <= '0;
      end else if (advance) begin
        if (position == LAST_POSITION) begin
          busy <= 1'b0;
        end
        position <= position + 14'd1;
      end
    end
  end

  // step size, held for the whole update
  always_ff @(posedge clk_core) begin
    if (starting) begin
      step_held <= step;
    end
  end

  // row fetch, one row ahead of the row being picked
  assign row_ask = busy && !row_pending && !next_full && !row_count[8];
  assign row_addr = row_count[7:0];

  always_ff @(posedge clk_core) begin
    if (update_reset) begin
      row_request <= 1'b0;
      row_pending <= 1'b0;
      row_count <= '0;
    end else begin
      row_request <= row_ask;
      if (row_ask) begin
        row_pending <= 1'b1;
      end else if (row_valid) begin
        row_pending <= 1'b0;
      end
      if (starting) begin
        row_count <= '0;
      end else if (row_request) begin
        row_count <= row_count + 9'd1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (row_valid) begin
      for (int i = 0; i < LANES; i++) begin
        next_counts[COUNT_WIDTH*i +: COUNT_WIDTH] <= row_codes[CODE_WIDTH*i+CODE_WIDTH-COUNT_WIDTH +: COUNT_WIDTH];
      end
      next_errors <= row_obs;
      next_observed <= row_obs_valid;
    end
  end

  assign transfer = next_full && !current_full;

  always_ff @(posedge clk_core) begin
    if (transfer) begin
      current_counts <= next_counts;
      current_errors <= next_errors;
      current_observed <= next_observed;
    end
  end

  always_ff @(posedge clk_core) begin
    if (update_reset) begin
      next_full <= 1'b0;
      current_full <= 1'b0;
    end else begin
      if (row_valid) begin
        next_full <= 1'b1;
      end else if (transfer) begin
        next_full <= 1'b0;
      end
      if (transfer) begin
        current_full <= 1'b1;
      end else if (advance && picking && lane == 3'd7) begin
        current_full <= 1'b0;
      end
    end
  end

  // sample pick, and the write-back stage one slot behind it
  assign count = current_counts[COUNT_WIDTH*lane +: COUNT_WIDTH];
  assign change = CHANGE_WIDTH'(count) - CHANGE_WIDTH'(pick_count);

  // rndk(e, k) of the static term
  assign error_rounding = (17'sd1 <<< step_held) >>> 1;
  assign error_change = OBS_WIDTH'((17'(pick_error) + error_rounding) >>> step_held);

  always_ff @(posedge clk_core) begin
    if (starting) begin
      pick_count <= snap_count;
      pick_valid <= 1'b0;
      update_valid <= 1'b0;
    end else if (advance && phase == 2'd0) begin
      pick_count <= count;
      pick_error <= current_errors[OBS_WIDTH*lane +: OBS_WIDTH];
      pick_valid <= picking && current_observed;
      update_count <= pick_count;
      update_change <= error_change;
      update_valid <= pick_valid;
    end
  end

  // multiplier addend: 64 d for the chain, and the rounding of each product (bits 6 to 0 are zero)
  always_ff @(posedge clk_core) begin
    if (advance) begin
      case (phase)
        2'd0: addend <= 22'(signed'({change, 11'd16}));
        2'd3: addend <= 22'd1 << step_held;
        default: addend <= 22'd16;
      endcase
    end
  end

  // master word read, one outstanding
  assign reading = advance && phase == 2'd1 && pick_valid;

  always_ff @(posedge clk_core) begin
    if (update_reset) begin
      master_request <= 1'b0;
      master_pending <= 1'b0;
    end else begin
      master_request <= reading;
      if (reading) begin
        master_pending <= 1'b1;
      end else if (master_valid) begin
        master_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (reading) begin
      master_addr <= pick_count;
    end
  end

  // forwarding
  // The two latest writes may be missing from the word read back, so the newer of them to the
  // same on-count replaces it the cycle before the write-back.
  always_ff @(posedge clk_core) begin
    if (advance && phase == 2'd1) begin
      if (written_newest && coef_addr == update_count) begin
        word <= coef_data;
      end else if (written_older && older_addr == update_count) begin
        word <= older_data;
      end
    end else if (master_valid) begin
      word <= master_data;
    end
  end

  // word update
  assign static_sum = 13'(signed'(word[COEF_FIELD_WIDTH-1:0])) + 13'(update_change);

  always_comb begin
    if (static_sum > 13'sd2047) begin
      static_next = 12'sh7ff;
    end else if (static_sum < -13'sd2048) begin
      static_next = 12'sh800;
    end else begin
      static_next = static_sum[COEF_FIELD_WIDTH-1:0];
    end
  end

  for (genvar b = 0; b < BRANCHES; b++) begin : branch
    assign gain[b] = word[COEF_FIELD_WIDTH*(b+1) +: COEF_FIELD_WIDTH];

    oic_lms_branch u_branch (
      .clk_core     (clk_core),
      .load         (starting),
      .advance      (advance),
      .phase        (phase),
      .lane         (lane),
      .step         (step_held),
      .poles        (poles[POLE_WIDTH*POWERS*b +: POLE_WIDTH*POWERS]),
      .snap_state   (snap_state[STATE_WIDTH*4*b +: STATE_WIDTH*4]),
      .snap_partial (snap_partial[STATE_WIDTH*3*b +: STATE_WIDTH*3]),
      .addend       ({addend, 7'd0}),
      .error        (pick_error),
      .gain         (gain[b]),
      .gain_next    (gain_next[b])
    );
  end

  always_comb begin
    word_next = word;
    word_next[COEF_FIELD_WIDTH-1:0] = static_next;
    for (int b = 0; b < BRANCHES; b++) begin
      word_next[COEF_FIELD_WIDTH*(b+1) +: COEF_FIELD_WIDTH] = gain_next[b];
    end
  end

  // write to all nine copies, keeping the two latest writes for forwarding
  assign writing = advance && phase == 2'd2 && update_valid;

  always_ff @(posedge clk_core) begin
    if (update_reset) begin
      coef_write <= 1'b0;
    end else begin
      coef_write <= writing;
    end
  end

  always_ff @(posedge clk_core) begin
    if (writing) begin
      coef_addr <= update_count;
      coef_data <= word_next;
      older_addr <= coef_addr;
      older_data <= coef_data;
    end
  end

  always_ff @(posedge clk_core) begin
    if (starting) begin
      written_newest <= 1'b0;
      written_older <= 1'b0;
    end else if (writing) begin
      written_newest <= 1'b1;
      written_older <= written_newest;
    end
  end

endmodule
