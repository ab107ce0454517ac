module oic_register_block
  import oic_pkg::*;
(
  input  logic                                   clk_core,
  input  logic                                   core_reset,
  input  logic                                   scan_en,

  // access from the bridge
  input  logic                                   access_valid,
  input  logic                                   access_write,
  input  logic [15:0]                            access_addr,
  input  logic [31:0]                            access_wdata,
  output logic                                   access_done,
  output logic [31:0]                            access_rdata,

  // limit monitor
  output logic                                   register_write,
  input  logic [31:0]                            monitor_rdata,

  // poles
  output logic [POLE_WIDTH*POWERS*BRANCHES-1:0]  pole_active,
  output logic [POLE_WIDTH*POWERS*BRANCHES-1:0]  pole_broadcast,
  output logic                                   switch_request,

  // capture
  output logic                                   capture_arm,
  output logic [7:0]                             capture_delay,
  output logic [2:0]                             capture_offset,
  output logic                                   capture_consume,
  input  logic                                   capture_armed,
  input  logic                                   capture_filling,
  input  logic                                   capture_complete,
  input  logic                                   capture_valid,
  input  logic                                   capture_invalidated,
  output logic                                   capture_read_request,
  output logic                                   capture_read_observation,
  output logic [7:0]                             capture_read_row,
  output logic [1:0]                             capture_read_word,
  input  logic                                   capture_read_grant,
  input  logic                                   capture_read_done,
  input  logic [31:0]                            capture_read_data,

  // coefficient store
  output logic                                   coef_write,
  output logic [5:0]                             coef_write_addr,
  output logic [COEF_WIDTH-1:0]                  coef_write_data,
  output logic                                   coef_read_request,
  output logic [5:0]                             coef_read_addr,
  input  logic                                   coef_read_grant,
  input  logic                                   coef_read_done,
  input  logic [COEF_WIDTH-1:0]                  coef_read_data,

  // update unit
  output logic                                   update_start,
  output logic [3:0]                             update_step,
  input  logic                                   update_busy,
  input  logic                                   update_done
);

  localparam logic [31:0] IDENTIFIER = 32'h4F49_4300 + 32'(BRANCHES);
  localparam int SWITCH_CYCLES = 32;
  localparam int POLE_BITS = POLE_WIDTH * POWERS * BRANCHES;

  typedef enum logic [3:0] {
    TARGET_NONE,
    TARGET_ID,
    TARGET_STATUS,
    TARGET_EVENTS,
    TARGET_ARM,
    TARGET_START,
    TARGET_COMMIT,
    TARGET_STEP,
    TARGET_ALIGN,
    TARGET_SHADOW,
    TARGET_ACTIVE,
    TARGET_COEF_LOW,
    TARGET_COEF_HIGH,
    TARGET_CAPTURE_CODE,
    TARGET_CAPTURE_OBS
  } target_t;

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    EXECUTE,
    MEMORY_REQUEST,
    MEMORY_WAIT
  } access_state_t;

  logic          block_reset;
  access_state_t state;
  access_state_t next_state;
  target_t       target;
  target_t       decoded_target;
  logic          pole_index_valid;

  always_ff @(posedge clk_core) begin
    block_reset <= core_reset;
  end

  // address decode
  assign pole_index_valid = (32'(access_addr[7:4]) < BRANCHES) & (32'(access_addr[3:0]) < POWERS);

  always_comb begin
    decoded_target = TARGET_NONE;
    if (access_addr == 16'h0000) begin
      decoded_target = TARGET_ID;
    end else if (access_addr == 16'h0001) begin
      decoded_target = TARGET_STATUS;
    end else if (access_addr == 16'h0002) begin
      decoded_target = TARGET_EVENTS;
    end else if (access_addr == 16'h0004) begin
      decoded_target = TARGET_ARM;
    end else if (access_addr == 16'h0005) begin
      decoded_target = TARGET_START;
    end else if (access_addr == 16'h0006) begin
      decoded_target = TARGET_COMMIT;
    end else if (access_addr == 16'h0008) begin
      decoded_target = TARGET_STEP;
    end else if (access_addr == 16'h0009) begin
      decoded_target = TARGET_ALIGN;
    end else if ((access_addr[15:8] == 8'h01) & pole_index_valid) begin
      decoded_target = TARGET_SHADOW;
    end else if ((access_addr[15:8] == 8'h02) & pole_index_valid) begin
      decoded_target = TARGET_ACTIVE;
    end else if (access_addr[15:7] == 9'h020) begin
      decoded_target = access_addr[0] ? TARGET_COEF_HIGH : TARGET_COEF_LOW;
    end else if (access_addr[15:10] == 6'h08) begin
      decoded_target = TARGET_CAPTURE_CODE;
    end else if (access_addr[15:10] == 6'h0C) begin
      decoded_target = TARGET_CAPTURE_OBS;
    end
  end

  always_ff @(posedge clk_core) begin
    if (state == DECODE) begin
      target <= decoded_target;
    end
  end

  // configuration and status registers
  logic [3:0]       step;
  logic [7:0]       delay;
  logic [2:0]       offset;
  logic [2:0]       events;
  logic [31:0]      staging;
  logic [31:0]      latch;
  logic [5:0]       switch_count;
  logic             switch_in_flight;
  logic             update_running;
  logic [POLE_BITS-1:0] pole_shadow;

  assign switch_in_flight = (switch_count != '0);
  assign update_running = update_start | update_busy;

  // access execution
  logic hold;
  logic perform;
  logic [2:0] event_set;
  logic [31:0] register_rdata;
  logic [31:0] block_rdata;
  logic [31:0] pole_rdata;
  logic [3:0] pole_branch;
  logic [3:0] pole_power;

  assign pole_branch = access_addr[7:4];
  assign pole_power = access_addr[3:0];

  always_comb begin
    case (target)
      TARGET_ARM, TARGET_STEP, TARGET_ALIGN, TARGET_SHADOW, TARGET_COEF_LOW, TARGET_COEF_HIGH: begin
        hold = access_write & update_running;
      end
      TARGET_COMMIT: begin
        hold = access_write & (update_running | switch_in_flight);
      end
      TARGET_START: begin
        hold = access_write & capture_filling & capture_valid;
      end
      default: begin
        hold = 1'b0;
      end
    endcase
  end

  // pole read, selected while the access decodes
  logic [POLE_WIDTH-1:0] pole_selected;
  logic [POLE_WIDTH-1:0] pole_read;

  always_comb begin
    pole_selected = '0;
    for (int branch = 0; branch < BRANCHES; branch++) begin
      for (int power = 0; power < POWERS; power++) begin
        if ((pole_branch == 4'(branch)) & (pole_power == 4'(power))) begin
          if (access_addr[9]) begin
            pole_selected = pole_active[POLE_WIDTH*(POWERS*branch+power) +: POLE_WIDTH];
          end else begin
            pole_selected = pole_shadow[POLE_WIDTH*(POWERS*branch+power) +: POLE_WIDTH];
          end
        end
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (state == DECODE) begin
      pole_read <= pole_selected;
    end
  end

  assign pole_rdata = 32'(pole_read);

  always_comb begin
    case (target)
      TARGET_ID: begin
        register_rdata = IDENTIFIER;
      end
      TARGET_STATUS: begin
        register_rdata = {27'b0, switch_in_flight, update_running, capture_complete, capture_filling, capture_armed};
      end
      TARGET_EVENTS: begin
        register_rdata = {29'b0, events};
      end
      TARGET_STEP: begin
        register_rdata = {28'b0, step};
      end
      TARGET_ALIGN: begin
        register_rdata = {21'b0, offset, delay};
      end
      TARGET_SHADOW, TARGET_ACTIVE: begin
        register_rdata = pole_rdata;
      end
      TARGET_COEF_HIGH: begin
        register_rdata = latch;
      end
      default: begin
        register_rdata = '0;
      end
    endcase
  end

  logic memory_read;
  logic memory_grant;
  logic memory_done;

  assign memory_read = (target == TARGET_COEF_LOW) | (target == TARGET_CAPTURE_CODE) | (target == TARGET_CAPTURE_OBS);
  assign memory_grant = (target == TARGET_COEF_LOW) ? coef_read_grant : capture_read_grant;
  assign memory_done = (target == TARGET_COEF_LOW) ? coef_read_done : capture_read_done;
  assign perform = (state == EXECUTE) & access_valid & access_write & ~hold;

  // the limit monitor's addresses decode to no target, so hold is low there and register_write
  // equals perform at those addresses
  assign register_write = (state == EXECUTE) & access_valid & access_write;

  always_comb begin
    next_state = state;
    access_done = 1'b0;
    block_rdata = register_rdata;
    case (state)
      IDLE: begin
        if (access_valid) begin
          next_state = DECODE;
        end
      end
      DECODE: begin
        next_state = access_valid ? EXECUTE : IDLE;
      end
      EXECUTE: begin
        if (~access_valid) begin
          next_state = IDLE;
        end else if (access_write) begin
          access_done = ~hold;
        end else if (memory_read) begin
          next_state = MEMORY_REQUEST;
        end else begin
          access_done = 1'b1;
        end
      end
      MEMORY_REQUEST: begin
        if (~access_valid) begin
          next_state = IDLE;
        end else if (memory_grant) begin
          next_state = MEMORY_WAIT;
        end
      end
      MEMORY_WAIT: begin
        access_done = access_valid & memory_done;
        block_rdata = (target == TARGET_COEF_LOW) ? coef_read_data[31:0] : capture_read_data;
        if (~access_valid | memory_done) begin
          next_state = IDLE;
        end
      end
      default: begin
        next_state = IDLE;
      end
    endcase
    if (access_done) begin
      next_state = IDLE;
    end
  end

  // an OR is enough because each word is zero at the other's addresses
  assign access_rdata = block_rdata | monitor_rdata;

  always_ff @(posedge clk_core) begin
    if (block_reset) begin
      state <= IDLE;
    end else begin
      state <= next_state;
    end
  end

  // memory reads
  assign coef_read_request = (state == MEMORY_REQUEST) & (target == TARGET_COEF_LOW);
  assign coef_read_addr = access_addr[6:1];
  assign capture_read_request = (state == MEMORY_REQUEST) & (target != TARGET_COEF_LOW);
  assign capture_read_observation = (target == TARGET_CAPTURE_OBS);
  assign capture_read_row = access_addr[9:2];
  assign capture_read_word = access_addr[1:0];

  // an update start runs on a valid complete capture, waits on a valid fill, and is refused otherwise
  logic start_now;
  logic start_refused;

  assign start_now = perform & (target == TARGET_START) & capture_complete;
  assign start_refused = perform & (target == TARGET_START) & ~capture_complete;
  assign event_set = {capture_invalidated, start_refused, update_done};

  // writes
  always_ff @(posedge clk_core) begin
    if (block_reset) begin
      step <= '0;
      delay <= '0;
      offset <= '0;
      events <= '0;
      staging <= '0;
      latch <= '0;
      update_start <= 1'b0;
      capture_arm <= 1'b0;
    end else begin
      update_start <= start_now;
      capture_arm <= perform & (target == TARGET_ARM);
      if (perform & (target == TARGET_STEP)) begin
        step <= access_wdata[3:0];
      end
      if (perform & (target == TARGET_ALIGN)) begin
        delay <= access_wdata[7:0];
        offset <= access_wdata[10:8];
      end
      if (perform & (target == TARGET_EVENTS)) begin
        events <= (events & ~access_wdata[2:0]) | event_set;
      end else begin
        events <= events | event_set;
      end
      if (perform & (target == TARGET_COEF_LOW)) begin
        staging <= access_wdata;
      end
      if ((state == MEMORY_WAIT) & access_valid & coef_read_done & (target == TARGET_COEF_LOW)) begin
        latch <= coef_read_data[63:32];
      end
    end
  end

  // A coefficient write that was performed is acknowledged and must land in the copies, so its
  // request has no reset. The state register leaves EXECUTE at the first reset edge, which
  // clears it one cycle later.
  always_ff @(posedge clk_core) begin
    coef_write <= perform & (target == TARGET_COEF_HIGH);
  end

  assign capture_consume = update_start;
  assign capture_delay = delay;
  assign capture_offset = offset;
  assign update_step = step;
  assign coef_write_addr = access_addr[6:1];
  assign coef_write_data = {access_wdata, staging};

  // pole commit: active set two edges after the commit, broadcast copy and switch token one edge later
  logic commit;
  logic commit_relay;
  logic active_clk;
  logic broadcast_clk;

  always_ff @(posedge clk_core) begin
    if (block_reset) begin
      commit <= 1'b0;
      commit_relay <= 1'b0;
      switch_count <= '0;
    end else begin
      commit <= perform & (target == TARGET_COMMIT);
      commit_relay <= commit;
      if (perform & (target == TARGET_COMMIT)) begin
        switch_count <= 6'(SWITCH_CYCLES);
      end else if (switch_in_flight) begin
        switch_count <= switch_count - 6'd1;
      end
    end
  end

  assign switch_request = commit_relay;

  for (genvar branch = 0; branch < BRANCHES; branch++) begin : g_shadow_branch
    for (genvar power = 0; power < POWERS; power++) begin : g_shadow_power
      logic                  shadow_clk;
      logic                  shadow_write;
      logic [POLE_WIDTH-1:0] shadow;

      assign shadow_write = perform & (target == TARGET_SHADOW) & (pole_branch == 4'(branch)) & (pole_power == 4'(power));

      oic_clock_gate u_shadow_gate (
        .clk         (clk_core),
        .enable      (shadow_write | block_reset),
        .test_enable (scan_en),
        .gated_clk   (shadow_clk)
      );

      always_ff @(posedge shadow_clk) begin
        if (block_reset) begin
          shadow <= '0;
        end else begin
          shadow <= access_wdata[POLE_WIDTH-1:0];
        end
      end

      assign pole_shadow[POLE_WIDTH*(POWERS*branch+power) +: POLE_WIDTH] = shadow;
    end
  end

  oic_clock_gate u_active_gate (
    .clk         (clk_core),
    .enable      (commit | block_reset),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  // the active set and its broadcast copy have no reset term: they clear by loading the cleared
  // shadow set while the reset is held, within three of the eight cycles that a reset lasts
  always_ff @(posedge active_clk) begin
    pole_active <= pole_shadow;
  end

  // the broadcast copy stands mid-spine and feeds the lanes and the block-state loop
  oic_clock_gate u_broadcast_gate (
    .clk         (clk_core),
    .enable      (commit_relay | block_reset),
    .test_enable (scan_en),
    .gated_clk   (broadcast_clk)
  );

  always_ff @(posedge broadcast_clk) begin
    pole_broadcast <= pole_active;
  end

endmodule
