module oic_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import oic_tb_model::*;

  localparam int NEVER = 32'h7fff_ffff;

  // register map
  localparam int ADDRESS_ID = 'h0000;
  localparam int ADDRESS_STATUS = 'h0001;
  localparam int ADDRESS_EVENTS = 'h0002;
  localparam int ADDRESS_LIMIT_EVENTS = 'h0003;
  localparam int ADDRESS_CAPTURE_ARM = 'h0004;
  localparam int ADDRESS_UPDATE_START = 'h0005;
  localparam int ADDRESS_POLE_COMMIT = 'h0006;
  localparam int ADDRESS_LMS_STEP = 'h0008;
  localparam int ADDRESS_OBS_ALIGN = 'h0009;
  localparam int ADDRESS_LIMIT_COUNT = 'h000a;
  localparam int ADDRESS_POLE_SHADOW = 'h0100;
  localparam int ADDRESS_POLE_ACTIVE = 'h0200;
  localparam int ADDRESS_COEF = 'h1000;
  localparam int ADDRESS_CAPTURE_CODE = 'h2000;
  localparam int ADDRESS_CAPTURE_OBS = 'h3000;

  localparam bit [31:0] STATUS_ARMED = 32'h1;
  localparam bit [31:0] STATUS_FILLING = 32'h2;
  localparam bit [31:0] STATUS_COMPLETE = 32'h4;
  localparam bit [31:0] STATUS_UPDATING = 32'h8;
  localparam bit [31:0] STATUS_SWITCHING = 32'h10;
  localparam bit [31:0] EVENT_DONE = 32'h1;
  localparam bit [31:0] EVENT_REFUSED = 32'h2;
  localparam bit [31:0] EVENT_INVALIDATED = 32'h4;

  // traffic modes
  localparam int TRAFFIC_IDLE = 0;
  localparam int TRAFFIC_RANDOM = 1;
  localparam int TRAFFIC_LEVELS = 2;
  localparam int TRAFFIC_ALTERNATE = 3;
  localparam int TRAFFIC_PATTERN = 4;
  localparam int TRAFFIC_CHOICE = 5;

  // on-counts of the words that the limits run writes, with their corrections at zero state
  localparam int COUNT_NEUTRAL = 20;
  localparam int COUNT_HIGH_SATURATED = 40;
  localparam int COUNT_HIGH_EXACT = 41;
  localparam int COUNT_LOW_EXACT = 42;
  localparam int COUNT_LOW_SATURATED = 43;
  localparam int COUNT_BELOW_HIGH = 44;
  localparam int COUNT_ABOVE_LOW = 45;

  localparam int ACCESS_TIMEOUT = 400;
  localparam int HELD_TIMEOUT = 4000;

  // ports
  logic clk_core;
  logic rst_core_n;
  logic clk_reg;
  logic rst_reg_n;
  logic smp_valid;
  logic [127:0] smp_code;
  logic thru_in_valid;
  logic [127:0] thru_in_data;
  logic thru_out_valid;
  logic [127:0] thru_out_data;
  logic dac_valid;
  logic [127:0] dac_code;
  logic [63:0] dac_corr;
  logic obs_valid;
  logic [95:0] obs_data;
  logic reg_req;
  logic reg_we;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en;

  oic_top dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .clk_reg        (clk_reg),
    .rst_reg_n      (rst_reg_n),
    .smp_valid      (smp_valid),
    .smp_code       (smp_code),
    .thru_in_valid  (thru_in_valid),
    .thru_in_data   (thru_in_data),
    .thru_out_valid (thru_out_valid),
    .thru_out_data  (thru_out_data),
    .dac_valid      (dac_valid),
    .dac_code       (dac_code),
    .dac_corr       (dac_corr),
    .obs_valid      (obs_valid),
    .obs_data       (obs_data),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .scan_en        (scan_en),
    .scan_in        ('0),
    .scan_out       ()
  );

  // run state
  string test_name;
  bit trace;
  real period_ns;
  int error_count;
  int branches;
  real reg_half_period_ns;
  longint unsigned random_state;

  // core domain
  int core_cycle;
  int core_reset_request;
  int core_fall_edge;
  int core_rise_edge;
  int judge_from;
  int valid_low_from;
  int valid_low_to;
  int exit_first;
  int exit_last;

  // candidate histories of the datapath
  datapath candidates[$];
  coef_store coefs;

  // pole switch window
  bit switch_open_request;
  bit switch_window_active;
  int switch_first_edge;
  int switch_last_edge;
  int switch_resolve_cycle;
  bit switch_strict;
  int switch_found_block;
  int switch_found_count;
  int switch_poles[MAX_BRANCHES][POWERS];
  int switches_resolved;

  // traffic
  int traffic_mode;
  int saved_traffic_mode;
  int valid_percent;
  int gap_percent;
  int gap_max;
  int gap_left;
  int force_valid;
  int count_low;
  int count_high;
  int level_now;
  int level_dwell;
  int dwell_min;
  int dwell_max;
  int change_lane_fixed;
  int pattern_count[8];
  int choice_counts[$];
  int obs_gap_percent;
  int obs_gap_max;
  int obs_gap_left;
  bit obs_from_plant;
  bit [128:0] thru_driven[4];

  // plant behind the DAC and observation receiver
  bit [63:0] plant_word[64];
  int plant_delay;
  int residual[8192];
  int residual_tag[8192];

  // capture as the bench sees it
  int capture_phase;
  int capture_start;
  int capture_delay;
  int capture_offset;
  int capture_code_rows[ROWS][8];
  bit capture_obs_valid[ROWS + 1];
  bit [95:0] capture_obs_words[ROWS + 1];
  int capture_snap_chain[MAX_BRANCHES][3];
  int capture_snap_state[MAX_BRANCHES][4];
  int capture_snap_count;
  int arm_request_cycle;
  int arm_ack_cycle;

  // recent blocks, to place a capture armed under traffic
  localparam int HISTORY = 2048;
  bit history_valid[HISTORY];
  int history_code[HISTORY][8];
  int history_chain[HISTORY][MAX_BRANCHES][3];
  int history_state[HISTORY][MAX_BRANCHES][4];
  int history_count[HISTORY];
  bit history_obs_valid[HISTORY];
  bit [95:0] history_obs_word[HISTORY];

  // observed output figures
  int measure_from;
  int measure_to;
  int measured_valid;
  int corrections_low;
  int corrections_high;
  int watch_count;
  bit [63:0] watch_words[4];
  int watch_discriminating;

  // register master
  int access_posted;
  int access_completed;
  int access_state;
  bit access_we;
  int access_addr;
  bit [31:0] access_wdata;
  int access_timeout;
  int access_wait;
  bit [31:0] access_rdata;
  int access_req_cycle;
  int access_ack_cycle;
  int access_raised;
  bit access_aborted;
  bit access_acked;
  bit access_busy;
  bit reg_reset_request;
  int reg_reset_remaining;
  int reg_cycle;
  bit monitor_ready;
  logic ack_before;
  logic req_before;

  // register contents as written
  int shadow_pole[MAX_BRANCHES][POWERS];
  bit [31:0] staging;

  // limit monitor: candidate histories and the accesses that reach it
  limit_monitor limit_candidates[$];
  limit_block limit_sent[LIMIT_HISTORY];
  bit limit_write_open;
  bit limit_write_droppable;
  int limit_write_first;
  int limit_write_last;
  bit limit_read_open;
  int limit_reads;
  int limit_reads_exact;
  int limit_widest_read;
  int limit_writes;
  int limit_clears_meeting_sets;
  int limit_loads_meeting_increments;
  int limit_candidates_most;
  int commits_since_core_reset;
  string limit_section;

  // limit blocks as sent, for the limits run's own figures
  int limit_valid_blocks;
  int limit_single_lane[8];
  int limit_several_lanes;
  int limit_near[8];
  int limit_ends[4][8];
  int limit_invalid_blocks;
  int limit_invalid_unset;

  // edges at which a coefficient copy may be read
  int lane_reads_barred_from;
  int lane_reads_barred_to;
  int master_checked_from;
  int master_reads_until;
  int update_reads_until;
  int update_start_ack;
  int copy_violations_reported;

  // clocks
  initial begin
    period_ns = 0.8889;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.8889;
    clk_core = 0;
    forever begin
      #(period_ns * 0.5ns);
      clk_core = ~clk_core;
    end
  end

  initial begin
    reg_half_period_ns = 2.0;
    clk_reg = 0;
    #1.3ns;
    forever begin
      clk_reg = ~clk_reg;
      #(reg_half_period_ns * 1ns);
    end
  end

  always @(posedge clk_core) core_cycle <= core_cycle + 1;

  always @(posedge clk_reg) reg_cycle <= reg_cycle + 1;

  // random numbers
  function longint unsigned random64();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function int random_range(int low, int high);
    longint unsigned span;
    span = longint'(high) - longint'(low) + 1;
    return low + int'(random64() % span);
  endfunction

  function bit chance(int percent);
    return random_range(0, 99) < percent;
  endfunction

  // reporting
  function void fail(string message);
    error_count++;
    if (error_count <= 40) $display("BENCH FAIL cycle %0d: %s", core_cycle, message);
  endfunction

  function void note(string message);
    if (trace) $display("cycle %0d: %s", core_cycle, message);
  endfunction

  task automatic finish_run();
    if (limit_reads + limit_writes > 0) begin
      $display("limit monitor: %0d reads checked, %0d of them exact and %0d within their window (at most %0d values), %0d writes, at most %0d candidate histories",
               limit_reads, limit_reads_exact, limit_reads - limit_reads_exact, limit_widest_read, limit_writes,
               limit_candidates_most);
    end
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", error_count);
    end
    $finish;
  endtask

  // start state: both resets asserted from time zero at their minimum lengths
  initial begin
    datapath first_candidate;
    limit_monitor first_limit;
    error_count = 0;
    trace = 0;
    branches = MAX_BRANCHES;
    random_state = 64'h9e37_79b9_7f4a_7c15;
    core_cycle = 0;
    reg_cycle = 0;
    core_reset_request = 0;
    core_fall_edge = 1;
    core_rise_edge = 9;
    judge_from = NEVER;
    valid_low_from = core_fall_edge + 4;
    valid_low_to = NEVER;
    exit_first = NEVER;
    exit_last = NEVER;
    switch_open_request = 0;
    switch_window_active = 0;
    switch_first_edge = NEVER;
    switch_last_edge = NEVER;
    switch_resolve_cycle = NEVER;
    switch_strict = 0;
    switch_found_block = -1;
    switch_found_count = 0;
    switches_resolved = 0;
    traffic_mode = TRAFFIC_IDLE;
    saved_traffic_mode = TRAFFIC_IDLE;
    valid_percent = 100;
    gap_percent = 0;
    gap_max = 1;
    gap_left = 0;
    force_valid = 0;
    count_low = 0;
    count_high = 63;
    level_now = 32;
    level_dwell = 0;
    dwell_min = 1;
    dwell_max = 8;
    change_lane_fixed = -1;
    obs_gap_percent = 0;
    obs_gap_max = 1;
    obs_gap_left = 0;
    obs_from_plant = 0;
    plant_delay = 0;
    capture_phase = 0;
    capture_start = NEVER;
    capture_delay = 0;
    capture_offset = 0;
    capture_snap_count = 0;
    arm_request_cycle = 0;
    arm_ack_cycle = 0;
    measure_from = NEVER;
    measure_to = NEVER;
    measured_valid = 0;
    corrections_low = 0;
    corrections_high = 0;
    watch_count = -1;
    watch_discriminating = 0;
    access_posted = 0;
    access_completed = 0;
    access_state = 0;
    access_we = 0;
    access_addr = 0;
    access_wdata = 0;
    access_timeout = ACCESS_TIMEOUT;
    access_wait = 0;
    access_rdata = 0;
    access_req_cycle = 0;
    access_ack_cycle = 0;
    access_raised = 0;
    access_aborted = 0;
    access_acked = 0;
    access_busy = 0;
    reg_reset_request = 0;
    reg_reset_remaining = 4;
    monitor_ready = 0;
    ack_before = 0;
    req_before = 0;
    staging = 0;
    lane_reads_barred_from = core_fall_edge + 5;
    lane_reads_barred_to = core_rise_edge + 18;
    master_checked_from = core_fall_edge + 5;
    master_reads_until = -1;
    update_reads_until = -1;
    update_start_ack = NEVER;
    copy_violations_reported = 0;
    for (int i = 0; i < 8; i++) pattern_count[i] = 32;
    limit_candidates.delete();
    first_limit = new;
    limit_candidates.push_back(first_limit);
    foreach (limit_sent[e]) limit_sent[e] = '0;
    limit_write_open = 0;
    limit_write_droppable = 0;
    limit_write_first = NEVER;
    limit_write_last = NEVER;
    limit_read_open = 0;
    limit_reads = 0;
    limit_reads_exact = 0;
    limit_widest_read = 0;
    limit_writes = 0;
    limit_clears_meeting_sets = 0;
    limit_loads_meeting_increments = 0;
    limit_candidates_most = 1;
    commits_since_core_reset = 0;
    limit_section = "start";
    limit_valid_blocks = 0;
    limit_several_lanes = 0;
    limit_invalid_blocks = 0;
    limit_invalid_unset = 0;
    for (int i = 0; i < 8; i++) begin
      limit_single_lane[i] = 0;
      limit_near[i] = 0;
      for (int kind = 0; kind < 4; kind++) limit_ends[kind][i] = 0;
    end
    for (int i = 0; i < 4; i++) begin
      thru_driven[i] = 0;
      watch_words[i] = 0;
    end
    for (int q = 0; q < 8192; q++) begin
      residual[q] = 0;
      residual_tag[q] = -1;
    end
    for (int n = 0; n < 64; n++) plant_word[n] = 0;
    for (int b = 0; b < MAX_BRANCHES; b++) begin
      for (int j = 0; j < POWERS; j++) begin
        shadow_pole[b][j] = 0;
        switch_poles[b][j] = 0;
      end
    end
    for (int h = 0; h < HISTORY; h++) begin
      history_valid[h] = 0;
      history_count[h] = 0;
      history_obs_valid[h] = 0;
      history_obs_word[h] = 0;
      for (int i = 0; i < 8; i++) history_code[h][i] = 0;
      for (int b = 0; b < MAX_BRANCHES; b++) begin
        for (int j = 0; j < 3; j++) history_chain[h][b][j] = 0;
        for (int j = 0; j < 4; j++) history_state[h][b][j] = 0;
      end
    end
    for (int r = 0; r <= ROWS; r++) begin
      capture_obs_valid[r] = 0;
      capture_obs_words[r] = 0;
    end
    for (int r = 0; r < ROWS; r++) begin
      for (int l = 0; l < 8; l++) capture_code_rows[r][l] = 0;
    end
    coefs = new;
    candidates.delete();
    first_candidate = new(MAX_BRANCHES);
    first_candidate.in_reset = 1;
    candidates.push_back(first_candidate);

    rst_core_n = 0;
    rst_reg_n = 0;
    scan_en = 0;
    reg_req = 0;
    reg_we = 0;
    reg_addr = 0;
    reg_wdata = 0;
    smp_valid = 0;
    smp_code = 0;
    obs_valid = 0;
    obs_data = 0;
    thru_in_valid = 0;
    thru_in_data = 0;
    drive_pass_through(0);
  end

  // pass-through, driven every cycle and checked two edges later
  task automatic drive_pass_through(int cycle);
    thru_in_valid = random64() & 1;
    thru_in_data = {random64(), random64()};
    thru_driven[cycle & 3] = {thru_in_valid, thru_in_data};
  endtask

  task automatic check_pass_through(int cycle);
    bit [128:0] expected;
    if (cycle < 2) return;
    expected = thru_driven[(cycle - 2) & 3];
    if ({thru_out_valid, thru_out_data} !== expected) begin
      fail($sformatf("pass-through: expected valid %0d data %h, got valid %b data %h",
                     expected[128], expected[127:0], thru_out_valid, thru_out_data));
    end
  endtask

  // dac outputs against every live candidate
  task automatic check_dac(int cycle);
    int block;
    int survivors;
    string first_message;
    bit alive[$];
    int chosen[$];
    block = cycle - 24;

    if (cycle >= valid_low_from && cycle <= valid_low_to && dac_valid !== 1'b0) begin
      fail($sformatf("dac_valid %b during core reset", dac_valid));
    end

    // until the outputs are judged, only a valid block captured after the reset may raise dac_valid
    if (cycle > valid_low_to && cycle < judge_from) begin
      if ($isunknown(dac_valid)) begin
        fail($sformatf("dac_valid %b after core reset", dac_valid));
      end else if (dac_valid && (block < core_rise_edge || !history_valid[block % HISTORY])) begin
        fail($sformatf("dac_valid high %0d cycles after core reset for block %0d, which no valid sample entered",
                       cycle - core_rise_edge, block));
      end
    end
    if (cycle < judge_from || block < 0) return;

    survivors = 0;
    first_message = "";
    for (int k = 0; k < candidates.size(); k++) begin
      block_result result;
      string message;
      bit match;
      result = candidates[k].ring[block % RING];
      match = 1;
      message = "";
      if (result.judged) begin
        if (dac_valid !== result.valid) begin
          match = 0;
          message = $sformatf("block %0d: dac_valid %b, expected %0d", block, dac_valid, result.valid);
        end
        for (int i = 0; i < 8; i++) begin
          logic [15:0] code;
          logic [7:0] corr;
          int index;
          code = dac_code[16 * i +: 16];
          corr = dac_corr[8 * i +: 8];
          if (code !== 16'(result.code[i])) begin
            if (match) message = $sformatf("block %0d lane %0d: dac_code %h, expected %h", block, i, code, result.code[i]);
            match = 0;
          end
          if ($isunknown(corr)) begin
            index = 0;
            if (!coefs.may_be_unknown(result.count[i], block + 19)) begin
              if (match) message = $sformatf("block %0d lane %0d: dac_corr %b", block, i, corr);
              match = 0;
            end
          end else if (!coefs.check(result.count[i], branches, result.state[i], block + 19, int'(corr), index)) begin
            if (match) begin
              message = $sformatf("block %0d lane %0d: dac_corr %h, expected one of word %0d's versions%s (states %0d %0d %0d %0d)",
                                  block, i, corr, result.count[i],
                                  coefs.describe(result.count[i], branches, result.state[i], block + 19),
                                  result.state[i][0], result.state[i][1], result.state[i][2], result.state[i][3]);
            end
            match = 0;
          end
          if (k == 0) chosen.push_back(index);
        end
      end
      if (k == 0) first_message = message;
      alive.push_back(match);
      if (match) survivors++;
    end

    if (survivors == 0) begin
      fail(first_message);
    end else begin
      for (int k = candidates.size() - 1; k >= 0; k--) begin
        if (!alive[k]) candidates.delete(k);
      end
      if (candidates.size() == 1 && alive[0] && chosen.size() == 8) begin
        block_result result;
        result = candidates[0].ring[block % RING];
        if (result.judged) begin
          for (int i = 0; i < 8; i++) coefs.advance(result.count[i], chosen[i]);
        end
      end
    end

    observe_outputs(cycle, block);
  endtask

  // figures, watched word and plant residuals from the first candidate
  task automatic observe_outputs(int cycle, int block);
    block_result result;
    if (candidates.size() == 0) return;
    result = candidates[0].ring[block % RING];
    if (cycle >= measure_from && cycle < measure_to && dac_valid === 1'b1) measured_valid++;
    if (!result.judged) return;

    for (int i = 0; i < 8; i++) begin
      int applied;
      int required;
      int position;
      applied = int'(dac_corr[8 * i +: 8]);
      if (applied == 0) corrections_low++;
      if (applied == 255) corrections_high++;

      // a range end reached exactly or by saturation, as the latest word gives it
      if (result.valid && (applied == 0 || applied == 255)) begin
        longint unsaturated;
        unsaturated = correction_unsaturated(coefs.latest(result.count[i]), branches, result.state[i]);
        if (int'(saturate(unsaturated, 8)) + 128 == applied) begin
          limit_ends[(applied == 255 ? 2 : 0) + ((unsaturated < -128 || unsaturated > 127) ? 1 : 0)][i]++;
        end
      end

      // a rewritten word is told apart from a mix of its halves only where both mixes differ from it
      if (result.count[i] == watch_count) begin
        int values[4];
        for (int w = 0; w < 4; w++) values[w] = correction(watch_words[w], branches, result.state[i]);
        if (values[2] != values[0] && values[2] != values[1] && values[3] != values[0] && values[3] != values[1]) begin
          watch_discriminating++;
        end
      end

      position = 8 * block + i;
      required = required_sixteenths(plant_word[result.count[i]], branches, result.state[i]);
      residual[position & 8191] = int'(saturate(required - 16 * (applied - 128), 12));
      residual_tag[position & 8191] = position;
    end
  endtask

  // core reset control, driven for the next edge
  task automatic control_core_reset(int cycle);
    if (rst_core_n === 1'b0) begin
      if (cycle + 1 == core_rise_edge) begin
        rst_core_n = 1;
        judge_from = core_rise_edge + 32;
        valid_low_to = core_rise_edge;
        exit_first = core_rise_edge;
        exit_last = core_rise_edge + 8;
      end
    end else if (core_reset_request > 0) begin
      datapath kept;
      rst_core_n = 0;
      core_fall_edge = cycle + 1;
      core_rise_edge = cycle + 1 + core_reset_request;
      core_reset_request = 0;
      judge_from = NEVER;
      valid_low_from = core_fall_edge + 4;
      lane_reads_barred_from = core_fall_edge + 5;
      lane_reads_barred_to = core_rise_edge + 18;
      if (update_reads_until > core_fall_edge + 4) update_reads_until = core_fall_edge + 4;
      valid_low_to = NEVER;
      exit_first = NEVER;
      exit_last = NEVER;
      commits_since_core_reset = 0;
      kept = candidates[0];
      kept.core_reset();
      kept.in_reset = 1;
      kept.awaiting_switch = 0;
      kept.switch_now = 0;
      candidates.delete();
      candidates.push_back(kept);
      switch_window_active = 0;
      switch_open_request = 0;
      switch_resolve_cycle = NEVER;
      capture_phase = 0;
    end
  endtask

  // one block of sample traffic
  task automatic make_block(output bit valid, output bit [127:0] codes);
    int change_lane;
    int level_before;
    valid = 0;
    codes = {random64(), random64()};
    if (traffic_mode == TRAFFIC_IDLE) return;

    if (force_valid > 0) begin
      force_valid--;
      valid = 1;
    end else if (gap_left > 0) begin
      gap_left--;
    end else if (chance(gap_percent)) begin
      gap_left = random_range(0, gap_max - 1);
    end else begin
      valid = chance(valid_percent);
    end

    level_before = level_now;
    change_lane = 0;
    if (traffic_mode == TRAFFIC_LEVELS || traffic_mode == TRAFFIC_ALTERNATE) begin
      if (level_dwell == 0) begin
        if (traffic_mode == TRAFFIC_LEVELS) begin
          level_now = random_range(count_low, count_high);
        end else begin
          level_now = (level_now == count_low) ? count_high : count_low;
        end
        level_dwell = random_range(dwell_min, dwell_max);
        change_lane = (change_lane_fixed >= 0) ? change_lane_fixed : random_range(0, 7);
      end else begin
        level_dwell--;
      end
    end

    for (int i = 0; i < 8; i++) begin
      int count;
      case (traffic_mode)
        TRAFFIC_RANDOM: count = random_range(count_low, count_high);
        TRAFFIC_PATTERN: count = pattern_count[i];
        TRAFFIC_CHOICE: count = (pattern_count[i] >= 0) ? pattern_count[i]
                                : choice_counts[random_range(0, choice_counts.size() - 1)];
        default: count = (i < change_lane) ? level_before : level_now;
      endcase
      codes[16 * i + 10 +: 6] = 6'(count);
    end
  endtask

  // observation word for the next edge
  task automatic make_observation(int block_edge);
    bit valid;
    bit [95:0] data;
    data = {random64(), random64()};
    if (obs_gap_left > 0) begin
      obs_gap_left--;
      valid = 0;
    end else if (chance(obs_gap_percent)) begin
      obs_gap_left = random_range(0, obs_gap_max - 1);
      valid = 0;
    end else begin
      valid = 1;
    end
    if (obs_from_plant) begin
      for (int j = 0; j < 8; j++) begin
        int position;
        position = 8 * block_edge + j - plant_delay;
        data[12 * j +: 12] = (position >= 0 && residual_tag[position & 8191] == position)
                             ? 12'(residual[position & 8191]) : 12'd0;
      end
    end
    obs_valid = valid;
    obs_data = data;
    history_obs_valid[block_edge % HISTORY] = valid;
    history_obs_word[block_edge % HISTORY] = data;

    if (capture_phase == 2) begin
      int row;
      row = block_edge - capture_start - capture_delay;
      if (row >= 0 && row <= ROWS) begin
        capture_obs_valid[row] = valid;
        capture_obs_words[row] = data;
      end
      if (row == ROWS) capture_phase = 3;
    end
  endtask

  // drive the block for the next edge and step every candidate
  task automatic drive_block(int block_edge);
    bit valid;
    bit [127:0] codes;
    int count;

    // leaving reset: the first block after it may be any in the window
    if (block_edge >= exit_first && block_edge <= exit_last) begin
      count = candidates.size();
      for (int k = 0; k < count; k++) begin
        if (candidates[k].in_reset) begin
          datapath copy;
          copy = candidates[k].clone();
          copy.in_reset = 0;
          copy.exit_block = block_edge;
          candidates.push_back(copy);
        end
      end
      if (block_edge == exit_last) begin
        for (int k = candidates.size() - 1; k >= 0; k--) begin
          if (candidates[k].in_reset) candidates.delete(k);
        end
        exit_first = NEVER;
        exit_last = NEVER;
      end
    end

    // pole commit: the switch block may be any in the window
    if (switch_open_request) begin
      switch_open_request = 0;
      switch_window_active = 1;
      switch_resolve_cycle = NEVER;
      switch_first_edge = block_edge;
      switch_last_edge = NEVER;
      for (int k = 0; k < candidates.size(); k++) candidates[k].awaiting_switch = 1;
    end
    if (switch_window_active && block_edge >= switch_first_edge) begin
      count = candidates.size();
      for (int k = 0; k < count; k++) begin
        if (candidates[k].awaiting_switch) begin
          datapath copy;
          copy = candidates[k].clone();
          copy.awaiting_switch = 0;
          copy.switch_now = 1;
          copy.previous_switch_block = copy.switch_block;
          copy.switch_block = block_edge;
          candidates.push_back(copy);
        end
      end
      if (block_edge >= switch_last_edge) begin
        for (int k = candidates.size() - 1; k >= 0; k--) begin
          if (candidates[k].awaiting_switch) candidates.delete(k);
        end
        switch_window_active = 0;
        switch_resolve_cycle = block_edge + 24 + 48;
      end
      if (candidates.size() > 3000) begin
        fail("too many candidate switch blocks");
        finish_run();
      end
    end

    make_block(valid, codes);
    smp_valid = valid;
    smp_code = codes;
    for (int k = 0; k < candidates.size(); k++) begin
      candidates[k].branches = branches;
      candidates[k].step(block_edge, valid, codes, switch_poles);
    end

    history_valid[block_edge % HISTORY] = valid;
    history_code[block_edge % HISTORY] = candidates[0].ring[block_edge % RING].code;
    history_chain[block_edge % HISTORY] = candidates[0].snap_chain;
    history_state[block_edge % HISTORY] = candidates[0].snap_state;
    history_count[block_edge % HISTORY] = candidates[0].snap_count;

    // capture of the processed blocks
    if (capture_phase == 1 && valid) begin
      capture_phase = 2;
      capture_start = block_edge;
      capture_snap_chain = candidates[0].snap_chain;
      capture_snap_state = candidates[0].snap_state;
      capture_snap_count = candidates[0].snap_count;
    end
    if (capture_phase >= 2) begin
      int row;
      row = block_edge - capture_start;
      if (row >= 0 && row < ROWS) begin
        for (int i = 0; i < 8; i++) capture_code_rows[row][i] = candidates[0].ring[block_edge % RING].code[i];
      end
    end

    make_observation(block_edge);
  endtask

  task automatic resolve_candidates(int cycle);
    // switch window closed and every candidate block seen at the output
    if (cycle == switch_resolve_cycle) begin
      switch_resolve_cycle = NEVER;
      switch_found_count = candidates.size();
      switch_found_block = candidates[0].switch_block;
      switches_resolved++;
      if (switch_strict && candidates.size() != 1) begin
        fail($sformatf("pole switch: %0d candidate switch blocks match the outputs", candidates.size()));
      end
    end

    // candidates that can no longer differ are merged
    if (candidates.size() > 1 && !switch_window_active && switch_resolve_cycle == NEVER && (cycle % 4) == 0) begin
      for (int k = candidates.size() - 1; k >= 1; k--) begin
        for (int j = 0; j < k; j++) begin
          if (candidates[j].same_as(candidates[k], cycle - 24, cycle + 1)) begin
            candidates.delete(k);
            break;
          end
        end
      end
    end
  endtask

  // A lane copy is read only for a block that entered after the last core reset, and the master
  // copy only for a COEF_LO read or an update.
  task automatic set_copy_reads(int next_edge);
    coef_copy_reads::lane_barred = next_edge >= lane_reads_barred_from && next_edge <= lane_reads_barred_to;
    coef_copy_reads::master_barred = next_edge >= master_checked_from && next_edge > master_reads_until
                                     && next_edge > update_reads_until;
    if (coef_copy_reads::violations != copy_violations_reported) begin
      fail($sformatf("%0d coefficient copy reads outside their use at edge %0d, among them %s",
                     coef_copy_reads::violations - copy_violations_reported, next_edge - 1,
                     coef_copy_reads::last_violation));
      copy_violations_reported = coef_copy_reads::violations;
    end
  endtask

  // limit monitor: every candidate history takes the block sent two edges before, and a write
  // raised to the monitor may be performed in any cycle of its window that is not in reset
  task automatic limit_step(int cycle);
    limit_block sent;
    bit reset_now;
    int count;
    sent = limit_hits(dac_valid, dac_corr);
    limit_sent[cycle % LIMIT_HISTORY] = sent;
    limit_figures(cycle, sent);
    if (cycle < 2) return;

    if (limit_write_open && cycle > limit_write_last) limit_close_write();
    reset_now = cycle > core_fall_edge && cycle <= core_rise_edge;
    foreach (limit_candidates[k]) limit_candidates[k].step(cycle, limit_sent[(cycle - 2) % LIMIT_HISTORY], reset_now);

    if (limit_write_open && !reset_now && cycle >= limit_write_first && cycle <= limit_write_last) begin
      count = limit_candidates.size();
      for (int k = 0; k < count; k++) begin
        if (limit_candidates[k].write_pending) begin
          limit_monitor copy;
          copy = limit_candidates[k].clone();
          copy.write_pending = 0;
          copy.write_edge = cycle;
          limit_candidates.push_back(copy);
        end
      end
    end

    // candidates that can no longer differ are merged while no access to the monitor is open
    if (!limit_write_open && !limit_read_open && limit_candidates.size() > 1) begin
      for (int k = limit_candidates.size() - 1; k >= 1; k--) begin
        for (int j = 0; j < k; j++) begin
          if (limit_candidates[j].same_as(limit_candidates[k])) begin
            limit_candidates.delete(k);
            break;
          end
        end
      end
    end
    if (limit_candidates.size() > limit_candidates_most) limit_candidates_most = limit_candidates.size();
    if (limit_candidates.size() > 2000) begin
      fail("too many candidate histories of the limit monitor");
      finish_run();
    end
  endtask

  task automatic limit_figures(int cycle, limit_block sent);
    int lanes;
    if (cycle < judge_from) return;
    lanes = $countones(sent.lanes);
    if (lanes > 0) limit_valid_blocks++;
    if (lanes == 1) begin
      for (int i = 0; i < 8; i++) if (sent.lanes[i]) limit_single_lane[i]++;
    end
    if (lanes > 1) limit_several_lanes++;
    for (int i = 0; i < 8; i++) begin
      logic [7:0] code;
      code = dac_corr[8 * i +: 8];
      if (dac_valid === 1'b1 && (code === 8'h01 || code === 8'hfe)) limit_near[i]++;
    end
    if (dac_valid === 1'b0) begin
      bit [7:0] ends;
      ends = limit_hits(1'b1, dac_corr).lanes;
      if (ends != 0) limit_invalid_blocks++;
      if ((ends & ~limit_candidates[0].now.events) != 0) limit_invalid_unset++;
    end
  endtask

  // the write was performed in its window, or for a request that a register reset dropped, perhaps never
  task automatic limit_close_write();
    for (int k = limit_candidates.size() - 1; k >= 0; k--) begin
      if (limit_candidates[k].write_pending && limit_write_droppable) begin
        limit_candidates[k].write_pending = 0;
      end else if (limit_candidates[k].write_pending || limit_candidates[k].write_edge > limit_write_last) begin
        limit_candidates.delete(k);
      end
    end
    limit_write_open = 0;
    if (limit_candidates.size() == 0) begin
      fail($sformatf("%s: no cycle in which the core may have performed the limit monitor write", limit_section));
      finish_run();
    end
  endtask

  function automatic bit limit_address(int address);
    return address == ADDRESS_LIMIT_EVENTS || address == ADDRESS_LIMIT_COUNT;
  endfunction

  function automatic string limit_name(int address);
    return address == ADDRESS_LIMIT_EVENTS ? "LIMIT_EVENTS" : "LIMIT_COUNT";
  endfunction

  // register master hooks, called as reg_req rises, as reg_ack is seen and as a register reset cuts an access
  task automatic limit_access_raised();
    if (limit_write_open) limit_close_write();
    if (!limit_address(access_addr)) return;
    if (access_we) begin
      foreach (limit_candidates[k]) begin
        limit_candidates[k].write_pending = 1;
        limit_candidates[k].write_edge = -1;
        limit_candidates[k].write_address = access_addr;
        limit_candidates[k].write_data = access_wdata;
      end
      limit_write_open = 1;
      limit_write_droppable = 0;
      limit_write_first = access_req_cycle + 2;
      limit_write_last = NEVER;
    end else begin
      limit_read_open = 1;
    end
  endtask

  // Two flops take the request into the core and two take the acknowledge back, so the core
  // performs the access at least two edges after the request and two before the acknowledge.
  task automatic limit_access_acknowledged();
    bit meets;
    if (!limit_address(access_addr)) return;
    if (!access_we) begin
      limit_read_open = 0;
      limit_check_read(access_addr, access_rdata, access_req_cycle + 2, access_ack_cycle - 2);
      return;
    end

    limit_write_last = access_ack_cycle - 2;
    limit_writes++;
    meets = limit_write_last >= limit_write_first;
    for (int cycle = limit_write_first; cycle <= limit_write_last; cycle++) begin
      limit_block previous;
      previous = limit_sent[(cycle - 1) % LIMIT_HISTORY];
      if (access_addr == ADDRESS_LIMIT_EVENTS && (previous.lanes & access_wdata[7:0]) == 0) meets = 0;
      if (access_addr == ADDRESS_LIMIT_COUNT && previous.lanes == 0) meets = 0;
    end
    if (meets && access_addr == ADDRESS_LIMIT_EVENTS) limit_clears_meeting_sets++;
    if (meets && access_addr == ADDRESS_LIMIT_COUNT) limit_loads_meeting_increments++;
  endtask

  task automatic limit_access_aborted();
    if (!limit_address(access_addr) || access_acked) return;
    if (access_we) begin
      limit_write_last = core_cycle + 24;
      limit_write_droppable = 1;
    end else begin
      limit_read_open = 0;
    end
  endtask

  // a read is accepted if some candidate history holds its value in some cycle of its window
  task automatic limit_check_read(int address, bit [31:0] data, int first, int last);
    bit [31:0] values[$];
    bit keep[$];
    int kept;
    string expected;
    if (last < first || last - first >= LIMIT_HISTORY - 8) begin
      fail($sformatf("%s: %s read between edges %0d and %0d cannot be judged", limit_section, limit_name(address), first, last));
      return;
    end

    kept = 0;
    foreach (limit_candidates[k]) begin
      keep.push_back(limit_candidates[k].reads(address, data, first, last));
      if (keep[k]) kept++;
      for (int cycle = first; cycle <= last; cycle++) begin
        limit_state state;
        bit [31:0] value;
        bit seen;
        state = limit_candidates[k].history[cycle % LIMIT_HISTORY];
        value = limit_value(state, address);
        seen = state.in_reset;
        foreach (values[v]) if (values[v] == value) seen = 1;
        if (!seen) values.push_back(value);
      end
    end
    limit_reads++;
    if (values.size() == 1) limit_reads_exact++;
    if (values.size() > limit_widest_read) limit_widest_read = values.size();
    note($sformatf("%s read %h, %0d candidate values, %0d of %0d histories kept", limit_name(address), data,
                   values.size(), kept, limit_candidates.size()));

    if (kept == 0) begin
      expected = "";
      foreach (values[v]) expected = {expected, $sformatf(" %h", values[v])};
      fail($sformatf("%s: %s read %h between edges %0d and %0d, expected one of%s", limit_section,
                     limit_name(address), data, first, last, expected));
      return;
    end
    for (int k = limit_candidates.size() - 1; k >= 0; k--) begin
      if (!keep[k]) limit_candidates.delete(k);
    end
  endtask

  // the model's value once the candidates agree
  function automatic bit [31:0] limit_now(int address);
    return limit_value(limit_candidates[0].now, address);
  endfunction

  always @(negedge clk_core) begin
    int cycle;
    cycle = core_cycle;
    check_pass_through(cycle);
    check_dac(cycle);
    limit_step(cycle);
    resolve_candidates(cycle);
    control_core_reset(cycle);
    set_copy_reads(cycle + 1);
    drive_pass_through(cycle);
    drive_block(cycle + 1);
  end

  function automatic bit coef_low_read_open();
    return access_state != 0 && !access_we && access_addr >= ADDRESS_COEF && access_addr < ADDRESS_COEF + 128
           && access_addr % 2 == 0;
  endfunction

  // register master: four-phase on clk_reg, inputs driven and ack sampled at the falling edge
  always @(negedge clk_reg) begin
    // the next falling edge of clk_reg comes within six clk_core cycles
    if (coef_low_read_open()) master_reads_until = core_cycle + 6;

    if (rst_reg_n === 1'b0) begin
      reg_reset_remaining--;
      if (reg_reset_remaining <= 0) begin
        rst_reg_n = 1;
        monitor_ready = 0;
      end
    end else if (reg_reset_request) begin
      reg_reset_request = 0;
      rst_reg_n = 0;
      reg_reset_remaining = 4;
      reg_req = 0;

      // the core drops a COEF_LO read that it has not performed only once it sees the request fall
      if (coef_low_read_open()) master_reads_until = core_cycle + 24;
      if (access_state != 0) begin
        limit_access_aborted();
        access_aborted = 1;
        access_state = 0;
        access_completed = access_raised;
      end
    end

    if (rst_reg_n === 1'b1) begin
      // handshake rules
      if (monitor_ready) begin
        if ($isunknown(reg_ack)) fail("reg_ack unknown");
        if (reg_ack === 1'b1 && ack_before === 1'b0 && req_before !== 1'b1) fail("reg_ack rose without a request");
        if (reg_ack === 1'b0 && ack_before === 1'b1 && req_before === 1'b1) fail("reg_ack fell while the request was high");
      end
      ack_before = reg_ack;

      case (access_state)
        0: begin
          if (access_posted != access_completed) begin
            reg_we = access_we;
            reg_addr = 16'(access_addr);
            reg_wdata = access_wdata;
            reg_req = 1;
            access_req_cycle = core_cycle;
            access_raised = access_posted;
            access_aborted = 0;
            access_acked = 0;
            access_wait = 0;
            access_state = 1;
            if (access_we && access_addr == ADDRESS_POLE_COMMIT) switch_open_request = 1;
            if (access_we && access_addr == ADDRESS_UPDATE_START) update_reads_until = NEVER;
            limit_access_raised();
          end
        end
        1: begin
          access_wait++;
          if (reg_ack === 1'b1) begin
            access_rdata = reg_rdata;
            access_ack_cycle = core_cycle;
            access_acked = 1;
            reg_req = 0;
            access_state = 2;
            access_wait = 0;
            if (access_we && access_addr == ADDRESS_POLE_COMMIT) begin
              switch_last_edge = core_cycle + 2;
              commits_since_core_reset++;
            end
            limit_access_acknowledged();
          end else if (access_wait > access_timeout) begin
            fail($sformatf("register access to %h not acknowledged after %0d clk_reg cycles", access_addr, access_timeout));
            finish_run();
          end
        end
        2: begin
          access_wait++;
          if (reg_ack === 1'b0) begin
            access_state = 0;
            access_completed = access_raised;
          end else if (access_wait > ACCESS_TIMEOUT) begin
            fail($sformatf("reg_ack of the access to %h never fell", access_addr));
            finish_run();
          end
        end
        default: access_state = 0;
      endcase
      req_before = reg_req;
      monitor_ready = 1;
    end
  end

  // register access primitives
  task automatic access(bit we, int addr, bit [31:0] data, int timeout, output bit [31:0] rdata, output bit aborted);
    int serial;
    while (access_busy) wait (!access_busy);
    access_busy = 1;
    access_we = we;
    access_addr = addr;
    access_wdata = data;
    access_timeout = timeout;
    access_posted++;
    serial = access_posted;
    wait (access_completed == serial);
    rdata = access_rdata;
    aborted = access_aborted;
    if (we && addr == ADDRESS_UPDATE_START) update_start_ack = access_ack_cycle;
    if (!we && addr == ADDRESS_STATUS && !aborted && !(rdata & STATUS_UPDATING) && access_req_cycle > update_start_ack
        && update_reads_until > access_ack_cycle) begin
      update_reads_until = access_ack_cycle;
    end
    note($sformatf("%s %h %h%s (request %0d, acknowledge %0d)", we ? "write" : "read", addr, we ? data : rdata,
                   aborted ? " aborted" : "", access_req_cycle, access_ack_cycle));
    access_busy = 0;
  endtask

  task automatic reg_write(int addr, bit [31:0] data, int timeout = ACCESS_TIMEOUT);
    bit [31:0] unused;
    bit aborted;
    access(1, addr, data, timeout, unused, aborted);
    if (aborted) fail($sformatf("write to %h aborted", addr));
  endtask

  task automatic reg_read(int addr, output bit [31:0] data, input int timeout = ACCESS_TIMEOUT);
    bit aborted;
    access(0, addr, 0, timeout, data, aborted);
    if (aborted) fail($sformatf("read of %h aborted", addr));
  endtask

  task automatic expect_read(int addr, bit [31:0] expected, string what, bit [31:0] mask = 32'hffff_ffff);
    bit [31:0] data;
    reg_read(addr, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("%s (%h): read %h, expected %h", what, addr, data, expected));
    end
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic wait_until_cycle(int cycle);
    while (core_cycle < cycle) @(posedge clk_core);
  endtask

  // coefficient words: a version may reach the copies from its request on
  task automatic write_coef_high(int n, bit [31:0] high);
    coef_version pending;
    pending = coefs.add_version(n, {high, staging}, core_cycle, NEVER);
    reg_write(ADDRESS_COEF + 2 * n + 1, high);
    pending.written_by = access_ack_cycle + 2;
  endtask

  task automatic write_coef(int n, bit [63:0] word);
    reg_write(ADDRESS_COEF + 2 * n, word[31:0]);
    staging = word[31:0];
    write_coef_high(n, word[63:32]);
  endtask

  task automatic read_coef(int n, output bit [63:0] word);
    bit [31:0] low;
    bit [31:0] high;
    reg_read(ADDRESS_COEF + 2 * n, low, HELD_TIMEOUT);
    reg_read(ADDRESS_COEF + 2 * n + 1, high, HELD_TIMEOUT);
    word = {high, low};
  endtask

  function bit [63:0] random_word(int c0_range, int gain_range);
    bit [63:0] word;
    word = random64();
    word = with_field(word, 0, random_range(-c0_range, c0_range));
    for (int b = 0; b < 4; b++) word = with_field(word, 12 * b + 12, random_range(-gain_range, gain_range));
    return word;
  endfunction

  task automatic write_all_coefs(int c0_range, int gain_range);
    for (int n = 0; n < 64; n++) write_coef(n, random_word(c0_range, gain_range));
  endtask

  // poles: p^1 to p^8, p^16, p^24, p^32 as software writes them
  function void consistent_poles(int pole, output int powers[POWERS]);
    real base;
    real value;
    int exponent;
    base = real'(pole) / 4096.0;
    for (int j = 0; j < POWERS; j++) begin
      exponent = (j < 8) ? j + 1 : 16 + 8 * (j - 8);
      value = 4096.0 * (base ** exponent);
      powers[j] = int'(value + 0.5);
      if (powers[j] > 4095) powers[j] = 4095;
    end
  endfunction

  task automatic write_poles(int poles[MAX_BRANCHES][POWERS]);
    for (int b = 0; b < branches; b++) begin
      for (int j = 0; j < POWERS; j++) begin
        reg_write(ADDRESS_POLE_SHADOW + 16 * b + j, 32'(poles[b][j]));
        shadow_pole[b][j] = poles[b][j];
      end
    end
  endtask

  task automatic set_consistent_poles(int p0, int p1, int p2, int p3);
    int poles[MAX_BRANCHES][POWERS];
    int values[4];
    values = '{p0, p1, p2, p3};
    for (int b = 0; b < MAX_BRANCHES; b++) begin
      int powers[POWERS];
      consistent_poles(values[b], powers);
      for (int j = 0; j < POWERS; j++) poles[b][j] = (b < branches) ? powers[j] : 0;
    end
    write_poles(poles);
  endtask

  // commit the shadow set; strict asks for a single matching switch block
  task automatic commit_poles(bit strict, bit wait_for_switch = 1);
    int resolved;
    switch_poles = shadow_pole;
    switch_strict = strict;
    resolved = switches_resolved;
    reg_write(ADDRESS_POLE_COMMIT, 0);
    if (wait_for_switch) wait (switches_resolved != resolved || rst_core_n === 1'b0);
  endtask

  task automatic check_active_poles();
    for (int b = 0; b < branches; b++) begin
      for (int j = 0; j < POWERS; j++) begin
        expect_read(ADDRESS_POLE_ACTIVE + 16 * b + j, 32'(shadow_pole[b][j]), "POLE_ACTIVE");
      end
    end
  endtask

  task automatic core_reset(int length = 8);
    core_reset_request = length;
    wait (rst_core_n === 1'b0);
    wait (rst_core_n === 1'b1);
    staging = 0;
    for (int b = 0; b < MAX_BRANCHES; b++) begin
      for (int j = 0; j < POWERS; j++) shadow_pole[b][j] = 0;
    end
  endtask

  task automatic reg_reset();
    reg_reset_request = 1;
    wait (rst_reg_n === 1'b0);
    wait (rst_reg_n === 1'b1);
  endtask

  // the read is posted while the register reset is on, so it starts in the first cycle after it
  task automatic reg_reset_then_read(int addr, bit [31:0] expected, bit [31:0] mask, string what);
    bit [31:0] data;
    reg_reset_request = 1;
    wait (rst_reg_n === 1'b0);
    reg_read(addr, data);
    if ((data & mask) !== (expected & mask)) fail($sformatf("%s (%h): read %h, expected %h", what, addr, data, expected));
  endtask

  task automatic begin_run();
    bit [31:0] id;
    wait (rst_core_n === 1'b1 && rst_reg_n === 1'b1);
    reg_read(ADDRESS_ID, id);
    if (id[31:8] !== 24'h4f4943 || id[7:0] < 2 || id[7:0] > 4) begin
      fail($sformatf("ID reads %h", id));
      finish_run();
    end
    branches = int'(id[7:0]);
    $display("branch count %0d", branches);
  endtask

  task automatic wait_status(bit [31:0] mask, bit [31:0] value, int limit, string what);
    bit [31:0] status;
    int start;
    start = core_cycle;
    forever begin
      reg_read(ADDRESS_STATUS, status, HELD_TIMEOUT);
      if ((status & mask) == value) break;
      if (core_cycle - start > limit) begin
        fail($sformatf("%s: STATUS %h after %0d cycles", what, status, limit));
        break;
      end
    end
  endtask

  task automatic wait_event(bit [31:0] mask, int limit, string what, output int seen_cycle);
    bit [31:0] events;
    int start;
    start = core_cycle;
    seen_cycle = NEVER;
    forever begin
      reg_read(ADDRESS_EVENTS, events, HELD_TIMEOUT);
      if ((events & mask) == mask) begin
        seen_cycle = access_ack_cycle;
        break;
      end
      if (core_cycle - start > limit) begin
        fail($sformatf("%s: EVENTS %h after %0d cycles", what, events, limit));
        break;
      end
    end
  endtask

  task automatic traffic(int mode, int valid_chance, int gap_chance, int longest_gap, int low, int high);
    traffic_mode = mode;
    valid_percent = valid_chance;
    gap_percent = gap_chance;
    gap_max = longest_gap;
    count_low = low;
    count_high = high;
  endtask

  // capture: arm in a gap of the sample stream so that its first block is known
  task automatic arm_capture(int delay, int offset, bit resume = 1);
    int mode;
    mode = traffic_mode;
    traffic_mode = TRAFFIC_IDLE;
    wait_cycles(3);
    reg_write(ADDRESS_OBS_ALIGN, 32'(delay) | (32'(offset) << 8));
    capture_delay = delay;
    capture_offset = offset;
    wait_cycles(2);
    reg_write(ADDRESS_CAPTURE_ARM, 0);
    capture_phase = 1;
    saved_traffic_mode = mode;
    force_valid = 8;
    if (resume) traffic_mode = mode;
  endtask

  // a capture armed under traffic: its first block is the one whose codes row 0 holds
  task automatic place_capture(int earliest, int latest);
    bit [127:0] row;
    int found;
    int match_count;
    for (int k = 0; k < 4; k++) begin
      bit [31:0] data;
      reg_read(ADDRESS_CAPTURE_CODE + k, data, HELD_TIMEOUT);
      row[32 * k +: 32] = data;
    end
    match_count = 0;
    found = -1;
    for (int edge_index = earliest; edge_index <= latest; edge_index++) begin
      bit same;
      same = history_valid[edge_index % HISTORY];
      for (int i = 0; i < 8; i++) begin
        if (history_code[edge_index % HISTORY][i] != int'(row[16 * i +: 16])) same = 0;
      end
      if (same) begin
        if (found < 0) found = edge_index;
        match_count++;
      end
    end
    if (match_count != 1) begin
      fail($sformatf("capture row 0 %h matches %0d blocks sent between edges %0d and %0d", row, match_count, earliest, latest));
      if (found < 0) found = earliest;
    end
    if (core_cycle - found > HISTORY - ROWS - capture_delay - 8) fail("capture placed too late for the block history");
    capture_start = found;
    for (int r = 0; r < ROWS; r++) capture_code_rows[r] = history_code[(found + r) % HISTORY];
    for (int r = 0; r <= ROWS; r++) begin
      capture_obs_valid[r] = history_obs_valid[(found + capture_delay + r) % HISTORY];
      capture_obs_words[r] = history_obs_word[(found + capture_delay + r) % HISTORY];
    end
    capture_snap_chain = history_chain[found % HISTORY];
    capture_snap_state = history_state[found % HISTORY];
    capture_snap_count = history_count[found % HISTORY];
    capture_phase = 3;
    note($sformatf("capture placed at edge %0d", found));
  endtask

  // observation rows as the capture must hold them
  task automatic capture_rows(lms_model lms);
    for (int r = 0; r < ROWS; r++) begin
      lms.obs_valid[r] = capture_obs_valid[r] && (capture_offset == 0 || capture_obs_valid[r + 1]);
      for (int l = 0; l < 8; l++) begin
        int sample;
        bit [11:0] value;
        sample = l + capture_offset;
        value = (sample < 8) ? capture_obs_words[r][12 * sample +: 12] : capture_obs_words[r + 1][12 * (sample - 8) +: 12];
        lms.obs_rows[r][l] = int'($signed(value));
        lms.code_rows[r][l] = capture_code_rows[r][l];
      end
    end
    lms.snap_chain = capture_snap_chain;
    lms.snap_state = capture_snap_state;
    lms.snap_count = capture_snap_count;
  endtask

  task automatic check_capture_codes(lms_model lms, int r);
    bit [127:0] codes;
    for (int i = 0; i < 8; i++) codes[16 * i +: 16] = 16'(lms.code_rows[r][i]);
    for (int k = 0; k < 4; k++) begin
      expect_read(ADDRESS_CAPTURE_CODE + 4 * r + k, codes[32 * k +: 32], $sformatf("CAPTURE_CODE row %0d", r));
    end
  endtask

  task automatic check_capture_observation(lms_model lms, int r);
    bit [95:0] samples;
    for (int l = 0; l < 8; l++) samples[12 * l +: 12] = 12'(lms.obs_rows[r][l]);
    for (int k = 0; k < 3; k++) begin
      expect_read(ADDRESS_CAPTURE_OBS + 4 * r + k, samples[32 * k +: 32], $sformatf("CAPTURE_OBS row %0d", r));
    end
    expect_read(ADDRESS_CAPTURE_OBS + 4 * r + 3, 32'(lms.obs_valid[r]), $sformatf("CAPTURE_OBS valid row %0d", r), 32'h1);
  endtask

  task automatic check_capture_row(lms_model lms, int r);
    check_capture_codes(lms, r);
    check_capture_observation(lms, r);
  endtask

  // the update as the model replays it; its words may reach the copies from now on
  task automatic prepare_update(lms_model lms, int step_size, ref coef_version pending[$]);
    int now;
    now = core_cycle;
    lms.branches = branches;
    lms.pole = candidates[0].pole;
    lms.step_size = step_size;
    for (int n = 0; n < 64; n++) lms.master[n] = coefs.latest(n);
    capture_rows(lms);
    lms.replay();
    pending.delete();
    foreach (lms.writes[q]) begin
      pending.push_back(coefs.add_version(lms.writes[q].count, lms.writes[q].word, now + 4 * lms.writes[q].sample, NEVER));
    end
  endtask

  // write q of the replay lands within a few cycles of 4q after the start
  task automatic start_update(lms_model lms, int step_size, bit held, output int start_cycle);
    coef_version pending[$];
    bit [31:0] unused;
    bit aborted;
    int request_cycle;
    if (held) begin
      // any word may change once the fill ends, until row 0 tells where the capture began
      for (int n = 0; n < 64; n++) coefs.add_unknown(n, core_cycle);
      access(1, ADDRESS_UPDATE_START, 0, HELD_TIMEOUT, unused, aborted);
      request_cycle = access_req_cycle;
      start_cycle = access_ack_cycle;
      place_capture(arm_request_cycle, arm_ack_cycle + 4);
      if (start_cycle < capture_start + capture_delay + ROWS) fail("update start acknowledged before the fill completed");
      for (int n = 0; n < 64; n++) coefs.drop_unknown(n);
      prepare_update(lms, step_size, pending);
      foreach (pending[q]) pending[q].not_before = request_cycle + 4 * lms.writes[q].sample;
    end else begin
      prepare_update(lms, step_size, pending);
      access(1, ADDRESS_UPDATE_START, 0, HELD_TIMEOUT, unused, aborted);
      start_cycle = access_ack_cycle;
    end
    if (aborted) fail("update start aborted");
    foreach (pending[q]) pending[q].written_by = start_cycle + 4 * lms.writes[q].sample + 400;
  endtask

  task automatic finish_update(lms_model lms, int start_cycle);
    int done_cycle;
    bit [63:0] word;
    wait_event(EVENT_DONE, 10000, "update done", done_cycle);
    if (update_reads_until > done_cycle) update_reads_until = done_cycle;
    if (done_cycle < start_cycle + 8192 - 64 || done_cycle > start_cycle + 8192 + 600) begin
      fail($sformatf("update took %0d cycles from its acknowledge", done_cycle - start_cycle));
    end
    coefs.written_by_edge(done_cycle);
    reg_write(ADDRESS_EVENTS, EVENT_DONE);
    for (int n = 0; n < 64; n++) begin
      read_coef(n, word);
      if (word !== lms.master[n]) fail($sformatf("master word %0d after update: %h, expected %h", n, word, lms.master[n]));
    end
  endtask

  // plant: the correction the DAC needs differs from the written one
  task automatic set_plant(int spread);
    for (int n = 0; n < 64; n++) begin
      bit [63:0] word;
      word = coefs.latest(n);
      word = with_field(word, 0, int'(saturate(field(word, 0) + random_range(-spread, spread), 12)));
      for (int b = 0; b < 4; b++) begin
        word = with_field(word, 12 * b + 12, int'(saturate(field(word, 12 * b + 12) + random_range(-spread, spread), 12)));
      end
      plant_word[n] = word;
    end
  endtask

  // Every write decodes one register, so a write elsewhere whose address ends in the low byte of a
  // pole shadow (branch in bits 7:4, power in 3:0) must leave that shadow alone.
  task automatic check_shadow_aliases();
    int elsewhere[$];
    bit [31:0] data;
    bit [31:0] step;
    bit [31:0] align;

    for (int b = 0; b < branches; b++) begin
      for (int j = 0; j < POWERS; j++) begin
        data = random64();
        reg_write(ADDRESS_POLE_SHADOW + 16 * b + j, data);
        shadow_pole[b][j] = int'(data[11:0]);
      end
    end

    // read-only, unmapped and coefficient addresses
    elsewhere = '{ADDRESS_POLE_ACTIVE, 'h0300, ADDRESS_CAPTURE_CODE, ADDRESS_CAPTURE_OBS, 'hff00};
    for (int b = 0; b < branches; b++) begin
      for (int j = 0; j < POWERS; j++) begin
        int low;
        low = 16 * b + j;
        foreach (elsewhere[k]) reg_write(elsewhere[k] + low, random64());
        if (b > 0) reg_write(low, random64());
        data = random64();
        if (low % 2 == 0) begin
          reg_write(ADDRESS_COEF + low, data);
          staging = data;
        end else begin
          write_coef_high(low / 2, data);
        end
      end
    end

    // registers and commands, which share the low bytes of branch 0
    step = random64();
    align = random64();
    reg_write(ADDRESS_ID, random64());
    reg_write(ADDRESS_STATUS, random64());
    reg_write('h0003, random64());
    reg_write('h0007, random64());
    reg_write('h000a, random64());
    reg_write(ADDRESS_LMS_STEP, step);
    reg_write(ADDRESS_OBS_ALIGN, align);
    reg_write(ADDRESS_EVENTS, 32'hffff_ffff);
    reg_write(ADDRESS_CAPTURE_ARM, random64());
    reg_write(ADDRESS_UPDATE_START, random64());
    commit_poles(0);

    for (int b = 0; b < branches; b++) begin
      for (int j = 0; j < POWERS; j++) begin
        expect_read(ADDRESS_POLE_SHADOW + 16 * b + j, 32'(shadow_pole[b][j]), "POLE_SHADOW after writes that share its low address byte");
      end
    end
    check_active_poles();
    expect_read(ADDRESS_LMS_STEP, step & 32'hf, "LMS_STEP among the aliasing writes");
    expect_read(ADDRESS_OBS_ALIGN, align & 32'h7ff, "OBS_ALIGN among the aliasing writes");
    expect_read(ADDRESS_STATUS, STATUS_ARMED, "STATUS after an arm with no traffic", 32'h0f);
    expect_read(ADDRESS_EVENTS, EVENT_REFUSED, "EVENTS after a start on a capture only armed");

    // a core reset empties the armed capture
    core_reset();
    expect_read(ADDRESS_STATUS, 0, "STATUS after a core reset of an armed capture");
  endtask

  // runs
  task automatic run_workload();
    int window;
    real rate;
    begin_run();
    write_all_coefs(1200, 2047);
    set_consistent_poles(random_range(3500, 4095), random_range(2000, 4095), random_range(3000, 4095), random_range(1000, 4095));
    commit_poles(0);
    check_active_poles();

    traffic(TRAFFIC_RANDOM, 100, 0, 1, 0, 63);
    obs_gap_percent = 5;
    obs_gap_max = 4;
    wait_cycles(64);
    window = 4096;
    measure_from = core_cycle + 40;
    measure_to = measure_from + window;
    $display("FIGURE window_start_ns %0d", int'(real'(measure_from) * period_ns));
    wait_until_cycle(measure_to + 2);
    $display("FIGURE window_end_ns %0d", int'(real'(measure_to) * period_ns));
    rate = 8.0 * real'(measured_valid) / real'(window);
    $display("FIGURE samples_per_cycle %g", rate);
    if (rate < 8.0) fail($sformatf("throughput %g samples per cycle", rate));
    traffic(TRAFFIC_IDLE, 0, 0, 1, 0, 63);
    wait_cycles(40);
    $display("limit blocks sent: %0d", limit_valid_blocks);
    $display("FIGURE cycles %0d", core_cycle);
  endtask

  task automatic run_gaps();
    int poles[MAX_BRANCHES][POWERS];
    begin_run();
    write_all_coefs(800, 1500);

    // full-scale words saturate the correction both ways
    write_coef(0, {4'h0, 12'h7ff, 12'h7ff, 12'h7ff, 12'h7ff, 12'h7ff});
    write_coef(63, {4'h0, 12'h800, 12'h800, 12'h800, 12'h800, 12'h800});

    // poles next to one, gaps in both streams
    set_consistent_poles(4095, 4094, 4090, 4064);
    commit_poles(0);
    obs_gap_percent = 10;
    obs_gap_max = 20;
    traffic(TRAFFIC_LEVELS, 85, 4, 24, 0, 63);
    dwell_max = 12;
    wait_cycles(1200);

    // full-scale changes 0 <-> 63
    traffic(TRAFFIC_ALTERNATE, 80, 5, 16, 0, 63);
    dwell_max = 5;
    wait_cycles(1000);

    // a long gap repeats the held sample
    traffic(TRAFFIC_IDLE, 0, 0, 1, 0, 63);
    wait_cycles(150);
    traffic(TRAFFIC_RANDOM, 60, 10, 30, 0, 63);
    wait_cycles(600);

    // powers that disagree with the pole drive the states into saturation
    for (int b = 0; b < MAX_BRANCHES; b++) begin
      for (int j = 0; j < POWERS; j++) poles[b][j] = (j == 7 || j == 8 || j == 9) ? 0 : 4095;
      poles[b][0] = 0;
    end
    write_poles(poles);
    traffic(TRAFFIC_PATTERN, 90, 3, 6, 0, 63);
    pattern_count = '{0, 0, 0, 0, 0, 0, 0, 63};
    commit_poles(0);
    wait_cycles(400);
    pattern_count = '{63, 63, 63, 63, 63, 63, 63, 0};
    wait_cycles(500);
    pattern_count = '{40, 0, 63, 0, 63, 20, 63, 1};
    wait_cycles(200);
    traffic(TRAFFIC_IDLE, 0, 0, 1, 0, 63);
    wait_cycles(60);

    if (candidates[0].saturated_block_states == 0) fail("stimulus never saturated a block state");
    if (candidates[0].saturated_full_states == 0) fail("stimulus never saturated a full state");
    if (corrections_low == 0 || corrections_high == 0) fail("stimulus never saturated the correction both ways");
    $display("saturated block states %0d, full states %0d, corrections %0d low %0d high",
             candidates[0].saturated_block_states, candidates[0].saturated_full_states,
             corrections_low, corrections_high);
    check_limit_registers();
    $display("FIGURE cycles %0d", core_cycle);
  endtask

  task automatic run_registers();
    bit [31:0] data;
    bit [63:0] word;
    bit [63:0] words[64];
    int unmapped[$];
    begin_run();

    // reset values
    expect_read(ADDRESS_ID, 32'h4f494300 + branches, "ID");
    expect_read(ADDRESS_STATUS, 0, "STATUS after reset");
    expect_read(ADDRESS_EVENTS, 0, "EVENTS after reset");
    expect_read(ADDRESS_LMS_STEP, 0, "LMS_STEP after reset");
    expect_read(ADDRESS_OBS_ALIGN, 0, "OBS_ALIGN after reset");
    expect_read(ADDRESS_COEF + 1, 0, "COEF_HI latch after reset");
    for (int b = 0; b < branches; b++) begin
      for (int j = 0; j < POWERS; j++) begin
        expect_read(ADDRESS_POLE_SHADOW + 16 * b + j, 0, "POLE_SHADOW after reset");
        expect_read(ADDRESS_POLE_ACTIVE + 16 * b + j, 0, "POLE_ACTIVE after reset");
      end
    end

    // unmapped addresses read zero and ignore writes
    unmapped = '{'h0007, 'h000f, 'h00ff, 'h010b, 'h010f, 'h01ff, 'h020b, 'h02ff, 'h0300,
                 'h0fff, 'h1080, 'h10ff, 'h1fff, 'h2400, 'h2fff, 'h3400, 'h4000, 'h8000, 'hffff};
    for (int b = branches; b < MAX_BRANCHES; b++) begin
      unmapped.push_back(ADDRESS_POLE_SHADOW + 16 * b);
      unmapped.push_back(ADDRESS_POLE_ACTIVE + 16 * b + 10);
    end
    foreach (unmapped[u]) begin
      reg_write(unmapped[u], 32'hffff_ffff);
      expect_read(unmapped[u], 0, "unmapped address");
    end

    // the limit monitor's registers, at two addresses that release 1.1 left unmapped
    reg_write(ADDRESS_LIMIT_EVENTS, 32'hffff_ffff);
    expect_read(ADDRESS_LIMIT_EVENTS, LIMIT_EVENTS_RESET, "LIMIT_EVENTS with no block sent");
    reg_write(ADDRESS_LIMIT_COUNT, 32'hffff_ffff);
    expect_read(ADDRESS_LIMIT_COUNT, 32'h0000_ffff, "LIMIT_COUNT loaded with ones");

    // read/write fields
    reg_write(ADDRESS_LMS_STEP, 32'hffff_ffff);
    expect_read(ADDRESS_LMS_STEP, 32'h0000_000f, "LMS_STEP field");
    reg_write(ADDRESS_OBS_ALIGN, 32'hffff_ffff);
    expect_read(ADDRESS_OBS_ALIGN, 32'h0000_07ff, "OBS_ALIGN fields");
    reg_write(ADDRESS_LMS_STEP, 32'h0000_0005);
    reg_write(ADDRESS_OBS_ALIGN, 32'h0000_0312);
    for (int b = 0; b < branches; b++) begin
      for (int j = 0; j < POWERS; j++) begin
        data = random64();
        reg_write(ADDRESS_POLE_SHADOW + 16 * b + j, data);
        shadow_pole[b][j] = int'(data[11:0]);
      end
    end
    for (int b = 0; b < branches; b++) begin
      for (int j = 0; j < POWERS; j++) begin
        expect_read(ADDRESS_POLE_SHADOW + 16 * b + j, 32'(shadow_pole[b][j]), "POLE_SHADOW");
        expect_read(ADDRESS_POLE_ACTIVE + 16 * b + j, 0, "POLE_ACTIVE before commit");
      end
    end

    // read-only registers ignore writes, and reads of the command registers do nothing
    reg_write(ADDRESS_ID, 32'h1234_5678);
    reg_write(ADDRESS_STATUS, 32'hffff_ffff);
    reg_write(ADDRESS_POLE_ACTIVE + 3, 32'hfff);
    expect_read(ADDRESS_ID, 32'h4f494300 + branches, "ID after a write");
    expect_read(ADDRESS_STATUS, 0, "STATUS after a write");
    expect_read(ADDRESS_POLE_ACTIVE + 3, 0, "POLE_ACTIVE after a write");
    reg_read(ADDRESS_CAPTURE_ARM, data);
    reg_read(ADDRESS_UPDATE_START, data);
    reg_read(ADDRESS_POLE_COMMIT, data);
    expect_read(ADDRESS_STATUS, 0, "STATUS after reading the command registers");
    expect_read(ADDRESS_EVENTS, 0, "EVENTS after reading the command registers");
    expect_read(ADDRESS_LMS_STEP, 5, "LMS_STEP after unmapped writes");
    expect_read(ADDRESS_OBS_ALIGN, 32'h312, "OBS_ALIGN after unmapped writes");
    expect_read(ADDRESS_POLE_SHADOW, 32'(shadow_pole[0][0]), "POLE_SHADOW after unmapped writes");

    // commit makes the shadow set active
    commit_poles(0);
    check_active_poles();

    // sticky events clear on a written one only
    reg_write(ADDRESS_UPDATE_START, 0);
    expect_read(ADDRESS_EVENTS, EVENT_REFUSED, "EVENTS after a start with no capture");
    reg_write(ADDRESS_EVENTS, 0);
    expect_read(ADDRESS_EVENTS, EVENT_REFUSED, "EVENTS after writing zero");
    reg_write(ADDRESS_EVENTS, ~EVENT_REFUSED);
    expect_read(ADDRESS_EVENTS, EVENT_REFUSED, "EVENTS after writing other bits");
    reg_write(ADDRESS_EVENTS, EVENT_REFUSED);
    expect_read(ADDRESS_EVENTS, 0, "EVENTS after clearing");

    // every coefficient word through staging and latch
    for (int n = 0; n < 64; n++) begin
      words[n] = random64();
      write_coef(n, words[n]);
    end
    for (int n = 0; n < 64; n++) begin
      read_coef(n, word);
      if (word !== words[n]) fail($sformatf("coefficient word %0d: read %h, wrote %h", n, word, words[n]));
    end
    expect_read(ADDRESS_COEF + 2 * 7, words[7][31:0], "COEF_LO word 7");
    expect_read(ADDRESS_COEF + 2 * 40 + 1, words[7][63:32], "COEF_HI of word 40 after reading word 7");

    // one staged low half serves two upper-half writes
    reg_write(ADDRESS_COEF + 2 * 10, 32'h1357_9bdf);
    staging = 32'h1357_9bdf;
    write_coef_high(10, 32'h0aaa_5555);
    write_coef_high(11, 32'h0555_aaaa);
    read_coef(10, word);
    if (word !== {32'h0aaa_5555, 32'h1357_9bdf}) fail($sformatf("word 10 through staging: %h", word));
    read_coef(11, word);
    if (word !== {32'h0555_aaaa, 32'h1357_9bdf}) fail($sformatf("word 11 through staging: %h", word));

    // a core reset clears staging and latch, not the words
    reg_write(ADDRESS_COEF + 2 * 12, 32'hdead_beef);
    expect_read(ADDRESS_COEF + 2 * 13, words[13][31:0], "COEF_LO word 13");
    core_reset();
    expect_read(ADDRESS_COEF + 2 * 20 + 1, 0, "COEF_HI latch after core reset");
    write_coef_high(12, 32'h0123_4567);
    read_coef(12, word);
    if (word !== {32'h0123_4567, 32'h0}) fail($sformatf("word 12 after core reset of staging: %h", word));
    read_coef(13, word);
    if (word !== words[13]) fail($sformatf("word 13 after core reset: %h", word));
    expect_read(ADDRESS_LMS_STEP, 0, "LMS_STEP after core reset");
    expect_read(ADDRESS_POLE_SHADOW, 0, "POLE_SHADOW after core reset");
    expect_read(ADDRESS_POLE_ACTIVE, 0, "POLE_ACTIVE after core reset");

    check_shadow_aliases();

    // a word whose gain 2 straddles bit 32, rewritten under traffic
    write_all_coefs(600, 1200);
    set_consistent_poles(3800, 4032, 3900, 3700);
    commit_poles(0);
    word = 64'h0;
    word = with_field(word, 24, -1);
    write_coef(60, word);
    watch_count = 60;
    watch_words[0] = word;
    watch_words[1] = with_field(word, 24, 1);
    watch_words[2] = {watch_words[1][63:32], watch_words[0][31:0]};
    watch_words[3] = {watch_words[0][63:32], watch_words[1][31:0]};
    traffic(TRAFFIC_ALTERNATE, 95, 2, 4, 4, 60);
    dwell_max = 4;
    wait_cycles(200);
    for (int turn = 0; turn < 6; turn++) begin
      write_coef(60, watch_words[(turn + 1) % 2]);
      wait_cycles(random_range(60, 160));
    end
    traffic(TRAFFIC_IDLE, 0, 0, 1, 0, 63);
    wait_cycles(40);
    $display("straddling word: %0d discriminating corrections", watch_discriminating);
    if (watch_discriminating < 50) fail("rewritten word never told its halves apart at the output");
    watch_count = -1;
    check_limit_registers();
    $display("FIGURE cycles %0d", core_cycle);
  endtask

  task automatic run_update(bit back_to_back);
    lms_model lms;
    bit [31:0] data;
    bit [31:0] unused;
    bit aborted;
    int start_cycle;
    int step_size;
    int delay;
    int offset;
    int valid_rows;
    int first_start;
    lms = new;
    begin_run();
    write_all_coefs(400, 600);
    set_plant(back_to_back ? 200 : 60);
    obs_from_plant = 1;
    step_size = back_to_back ? 0 : 3;
    delay = back_to_back ? 40 : 28;
    offset = back_to_back ? 7 : 3;
    plant_delay = 8 * delay + offset;
    reg_write(ADDRESS_LMS_STEP, 32'(step_size));

    // slow poles and traffic ahead of the capture
    set_consistent_poles(4095, back_to_back ? 4000 : 4088, 3900, 3500);
    commit_poles(0);
    obs_gap_percent = 6;
    obs_gap_max = 12;
    traffic(TRAFFIC_LEVELS, 85, 3, 10, 0, 63);
    dwell_max = 10;
    wait_cycles(700);

    if (!back_to_back) begin
      // a new arm in mid-fill discards the capture, and the next one takes K and o as they are then
      arm_capture(5, 6);
      wait (capture_phase >= 2);
      first_start = capture_start;
      wait_until_cycle(first_start + 5 + 60);
      arm_capture(delay, offset, 0);
      if (access_ack_cycle > first_start + 5 + ROWS) fail("second arm performed after the first fill");
      expect_read(ADDRESS_STATUS, STATUS_ARMED, "STATUS armed");
      traffic_mode = saved_traffic_mode;
      wait (capture_phase >= 2);
      expect_read(ADDRESS_STATUS, STATUS_FILLING, "STATUS filling");

      // a capture read during the fill waits for its end
      reg_read(ADDRESS_CAPTURE_CODE + 1, data, HELD_TIMEOUT);
      if (access_ack_cycle < capture_start + capture_delay + ROWS) fail("capture read acknowledged during the fill");
      wait_status(STATUS_COMPLETE, STATUS_COMPLETE, 2000, "capture complete");
      capture_rows(lms);
      if (data !== {16'(lms.code_rows[0][3]), 16'(lms.code_rows[0][2])}) fail($sformatf("capture read during the fill: %h", data));
      valid_rows = 0;
      for (int r = 0; r < ROWS; r++) valid_rows += lms.obs_valid[r];
      $display("capture rows with valid observations: %0d", valid_rows);
      if (valid_rows < 64 || valid_rows == ROWS) fail("observation gaps missing from the capture");
      foreach (lms.code_rows[r]) begin
        if (r < 3 || r == 127 || r == 128 || r > 252 || random_range(0, 99) < 2) check_capture_codes(lms, r);
        check_capture_observation(lms, r);
      end
      start_update(lms, step_size, 0, start_cycle);
    end else begin
      // armed under traffic, so the snapshot holds partial sums; the start waits for the fill
      traffic(TRAFFIC_RANDOM, 85, 3, 10, 0, 63);
      reg_write(ADDRESS_OBS_ALIGN, 32'(delay) | (32'(offset) << 8));
      capture_delay = delay;
      capture_offset = offset;
      force_valid = 80;
      reg_write(ADDRESS_CAPTURE_ARM, 0);
      arm_request_cycle = access_req_cycle;
      arm_ack_cycle = access_ack_cycle;
      start_update(lms, step_size, 1, start_cycle);
      if (capture_snap_chain[0][0] == 0 && capture_snap_chain[0][1] == 0 && capture_snap_chain[0][2] == 0) begin
        fail("snapshot of a capture armed under traffic holds no partial sums");
      end
      for (int r = 0; r < ROWS; r++) begin
        if (r < 2 || r > 253 || random_range(0, 99) < 2) check_capture_row(lms, r);
      end
    end
    expect_read(ADDRESS_STATUS, STATUS_UPDATING, "STATUS updating");

    // reads of the master copy during the update see some version
    for (int i = 0; i < 6; i++) begin
      int n;
      coef_version standing[$];
      bit seen;
      n = random_range(0, 63);

      // lane checks can retire a version while the read is in flight, so those standing at its request are kept
      standing = coefs.versions[n];
      reg_read(ADDRESS_COEF + 2 * n, data, HELD_TIMEOUT);
      seen = coefs.any_version_low(n, data);
      foreach (standing[v]) if (!standing[v].known || standing[v].word[31:0] == data) seen = 1;
      if (!seen) fail($sformatf("COEF_LO %0d during the update: %h", n, data));
    end

    if (back_to_back) begin
      // a write held by the update and cut by a register reset is dropped
      fork
        begin
          access(1, ADDRESS_LMS_STEP, 32'h9, HELD_TIMEOUT, unused, aborted);
          if (!aborted) fail("held LMS_STEP write completed across a register reset");
        end
        begin
          wait_cycles(300);
          reg_reset_then_read(ADDRESS_STATUS, STATUS_UPDATING, 32'hffff_ffff, "STATUS in the first access after a register reset");
        end
      join

      // a capture arm waits for the update to end
      reg_write(ADDRESS_CAPTURE_ARM, 0, HELD_TIMEOUT);
      if (access_ack_cycle < start_cycle + 8192 - 64) fail("capture arm performed during the update");
      expect_read(ADDRESS_EVENTS, EVENT_DONE, "EVENTS when the held arm is acknowledged", EVENT_DONE);
    end else begin
      // a held write completes once the update ends
      reg_write(ADDRESS_OBS_ALIGN, 32'h0000_0123, HELD_TIMEOUT);
      if (access_ack_cycle < start_cycle + 8192 - 64) fail("OBS_ALIGN write performed during the update");
      expect_read(ADDRESS_EVENTS, EVENT_DONE, "EVENTS when the held write is acknowledged", EVENT_DONE);
    end
    finish_update(lms, start_cycle);
    expect_read(ADDRESS_LMS_STEP, 32'(step_size), "LMS_STEP after the update");
    if (back_to_back) begin
      expect_read(ADDRESS_STATUS, STATUS_ARMED | STATUS_FILLING | STATUS_COMPLETE, "STATUS after the held arm",
                  STATUS_UPDATING | STATUS_SWITCHING);
    end else begin
      expect_read(ADDRESS_STATUS, 0, "STATUS after the update");
    end
    wait_cycles(300);
    traffic(TRAFFIC_IDLE, 0, 0, 1, 0, 63);
    wait_cycles(40);
    $display("FIGURE cycles %0d", core_cycle);
  endtask

  // STATUS[4] is set from edge p + 1 for 32 cycles, and the switch block is captured at p + 3
  task automatic check_switch_status(int pause, inout int reads_inside, inout int reads_after);
    int resolved;
    int commit_edge;
    int request[$];
    int acknowledge[$];
    bit seen[$];
    bit [31:0] status;
    resolved = switches_resolved;
    commit_poles(1, 0);
    wait_cycles(pause);
    for (int k = 0; k < 16; k++) begin
      reg_read(ADDRESS_STATUS, status);
      request.push_back(access_req_cycle);
      acknowledge.push_back(access_ack_cycle);
      seen.push_back(status[4]);
      if (!status[4]) break;
    end
    wait (switches_resolved != resolved);
    commit_edge = switch_found_block - 3;
    if (seen[seen.size() - 1]) fail("STATUS[4] never seen clear after a commit");
    foreach (seen[k]) begin
      note($sformatf("STATUS[4] %0d, read from %0d to %0d after the commit", seen[k],
                     request[k] - commit_edge, acknowledge[k] - commit_edge));
      if (acknowledge[k] <= commit_edge + 32) reads_inside++;
      if (request[k] >= commit_edge + 33) reads_after++;
      if (seen[k] && request[k] > commit_edge + 32) begin
        fail($sformatf("STATUS[4] set in a read requested %0d cycles after the commit", request[k] - commit_edge));
      end
      if (!seen[k] && acknowledge[k] < commit_edge + 33) begin
        fail($sformatf("STATUS[4] clear in a read acknowledged %0d cycles after the commit", acknowledge[k] - commit_edge));
      end
    end
  endtask

  task automatic run_switch();
    int poles[MAX_BRANCHES][POWERS];
    int ack_delay;
    int gap;
    int reads_inside;
    int reads_after;
    begin_run();
    write_all_coefs(300, 2047);

    // old set zero, the lane 7 on-count steps every four blocks, new pole next to one
    traffic(TRAFFIC_ALTERNATE, 100, 0, 1, 0, 63);
    dwell_min = 3;
    dwell_max = 3;
    change_lane_fixed = 7;
    set_consistent_poles(4095, 4095, 4095, 4095);
    wait_cycles(100);
    commit_poles(0);
    $display("switch block %0d found among %0d", switch_found_block, switch_found_count);
    check_active_poles();
    change_lane_fixed = -1;
    dwell_min = 1;

    // random traffic: exactly one switch block matches
    traffic(TRAFFIC_RANDOM, 100, 0, 1, 0, 63);
    for (int turn = 0; turn < 3; turn++) begin
      for (int b = 0; b < MAX_BRANCHES; b++) begin
        int powers[POWERS];
        consistent_poles(random_range(3500, 4095), powers);
        for (int j = 0; j < POWERS; j++) poles[b][j] = (b < branches) ? powers[j] : 0;
      end
      write_poles(poles);
      if (turn == 2) traffic(TRAFFIC_RANDOM, 85, 5, 4, 0, 63);
      wait_cycles(50);
      commit_poles(1);
      $display("switch block %0d, %0d cycles after the commit request", switch_found_block, switch_found_block - access_req_cycle);
      check_active_poles();
    end

    // a start with no capture is acknowledged at once and refused
    reg_write(ADDRESS_UPDATE_START, 0);
    ack_delay = access_ack_cycle - access_req_cycle;
    if (ack_delay > 120) fail($sformatf("start with no capture took %0d cycles", ack_delay));
    expect_read(ADDRESS_EVENTS, EVENT_REFUSED, "EVENTS after a start with no capture");
    expect_read(ADDRESS_STATUS, 0, "STATUS after a refused start");
    reg_write(ADDRESS_EVENTS, 32'hffff_ffff);

    // a commit during the fill invalidates the capture
    traffic(TRAFFIC_RANDOM, 100, 0, 1, 0, 63);
    arm_capture(30, 0);
    wait (capture_phase >= 2);
    expect_read(ADDRESS_STATUS, STATUS_FILLING, "STATUS filling");
    commit_poles(0);
    wait_cycles(ROWS + 80);
    expect_read(ADDRESS_EVENTS, EVENT_INVALIDATED, "EVENTS after a commit during the fill");
    expect_read(ADDRESS_STATUS, 0, "STATUS after an invalidated fill", STATUS_COMPLETE | STATUS_UPDATING);
    reg_write(ADDRESS_UPDATE_START, 0);
    ack_delay = access_ack_cycle - access_req_cycle;
    if (ack_delay > 120) fail($sformatf("start on an invalidated capture took %0d cycles", ack_delay));
    expect_read(ADDRESS_EVENTS, EVENT_REFUSED | EVENT_INVALIDATED, "EVENTS after a start on an invalidated capture");
    expect_read(ADDRESS_STATUS, 0, "STATUS after the refused start", STATUS_UPDATING);
    reg_write(ADDRESS_EVENTS, EVENT_REFUSED | EVENT_INVALIDATED);

    // a commit after a complete fill invalidates it too; a new arm discards it
    arm_capture(30, 0);
    wait_status(STATUS_COMPLETE, STATUS_COMPLETE, 2000, "capture complete");
    arm_capture(30, 0, 0);
    expect_read(ADDRESS_STATUS, STATUS_ARMED, "STATUS after arming over a complete capture", STATUS_ARMED | STATUS_COMPLETE);
    traffic_mode = saved_traffic_mode;
    wait_status(STATUS_COMPLETE, STATUS_COMPLETE, 2000, "second capture complete");
    commit_poles(0);
    expect_read(ADDRESS_EVENTS, EVENT_INVALIDATED, "EVENTS after a commit on a complete capture");
    expect_read(ADDRESS_STATUS, 0, "STATUS after invalidating a complete capture", STATUS_COMPLETE);
    reg_write(ADDRESS_UPDATE_START, 0);
    expect_read(ADDRESS_EVENTS, EVENT_REFUSED | EVENT_INVALIDATED, "EVENTS after the refused start");
    wait_cycles(400);
    expect_read(ADDRESS_EVENTS, EVENT_REFUSED | EVENT_INVALIDATED, "EVENTS well after the refused start");

    // At the specified clock rates no access comes within the 32 cycles of a switch. A register
    // clock faster than that brings the next one inside, so a second commit must be held there.
    traffic(TRAFFIC_RANDOM, 100, 0, 1, 0, 63);
    for (int b = 0; b < MAX_BRANCHES; b++) begin
      int powers[POWERS];
      consistent_poles(random_range(3500, 4095), powers);
      for (int j = 0; j < POWERS; j++) poles[b][j] = (b < branches) ? powers[j] : 0;
    end
    write_poles(poles);
    reg_half_period_ns = 0.55;
    wait_cycles(50);
    commit_poles(1, 0);
    commit_poles(1);
    gap = candidates[0].switch_block - candidates[0].previous_switch_block;
    $display("second switch block %0d, %0d cycles after its commit request and %0d after the first",
             switch_found_block, switch_found_block - access_req_cycle, gap);
    if (gap < 32) fail($sformatf("second commit performed %0d cycles after the first, inside its switch", gap));
    check_active_poles();
    reads_inside = 0;
    reads_after = 0;
    for (int pause = 0; pause <= 9; pause += 3) check_switch_status(pause, reads_inside, reads_after);
    $display("STATUS[4] reads wholly inside a switch %0d, wholly after it %0d", reads_inside, reads_after);
    if (reads_inside == 0 || reads_after == 0) fail("no STATUS read fell wholly inside a switch and one wholly after it");
    reg_half_period_ns = 2.0;
    traffic(TRAFFIC_IDLE, 0, 0, 1, 0, 63);
    wait_cycles(40);
    $display("FIGURE cycles %0d", core_cycle);
  endtask

  // core reset while one access crosses between the clocks
  task automatic core_reset_in_access(int offset, bit write);
    bit [31:0] low;
    bit [31:0] high;
    bit [31:0] rdata;
    bit aborted;
    int request_cycle;
    int ack_cycle;
    int serial;
    bit [63:0] word;
    if (write) begin
      low = random64() | 1;
      high = random64();
      reg_write(ADDRESS_COEF + 2 * 63, low);
    end else begin
      word = coefs.latest(62);
    end
    serial = access_posted + 1;
    fork
      begin
        if (write) begin
          access(1, ADDRESS_COEF + 2 * 63 + 1, high, ACCESS_TIMEOUT, rdata, aborted);
        end else begin
          access(0, ADDRESS_COEF + 2 * 62, 0, ACCESS_TIMEOUT, rdata, aborted);
        end
        request_cycle = access_req_cycle;
        ack_cycle = access_ack_cycle;
      end
      begin
        wait (access_raised == serial);
        wait_until_cycle(access_req_cycle + offset);
        core_reset();
      end
    join
    if (aborted) fail("access aborted by a core reset");
    note($sformatf("core reset at offset %0d: request %0d, acknowledge %0d, reset %0d to %0d",
                   offset, request_cycle, ack_cycle, core_fall_edge, core_rise_edge));

    if (write) begin
      bit [63:0] staged_word;
      bit [63:0] cleared_word;
      staged_word = {high, low};
      cleared_word = {high, 32'h0};
      read_coef(63, word);
      if (word !== staged_word && word !== cleared_word) begin
        fail($sformatf("word 63 after a core reset in its write: %h, expected %h or %h", word, staged_word, cleared_word));
      end else if (ack_cycle < core_fall_edge && word !== staged_word) begin
        fail("write acknowledged before the core reset was performed after it");
      end else if (core_fall_edge <= request_cycle + 1 && word !== cleared_word) begin
        fail("write requested at the core reset was performed before it");
      end
      coefs.add(63, word, 0, core_cycle);
    end else begin
      bit [31:0] latched;
      if (rdata !== word[31:0]) fail($sformatf("COEF_LO read across a core reset: %h, expected %h", rdata, word[31:0]));
      reg_read(ADDRESS_COEF + 1, latched);
      if (latched !== word[63:32] && latched !== 0) begin
        fail($sformatf("COEF_HI latch after a core reset in its read: %h", latched));
      end else if (ack_cycle < core_fall_edge && latched !== 0) begin
        fail("latch of a read performed before the core reset survived it");
      end else if (core_fall_edge <= request_cycle + 1 && latched !== word[63:32]) begin
        fail("read requested at the core reset was performed before it");
      end
    end
  endtask

  task automatic run_resets_core();
    bit [31:0] data;
    bit [31:0] unused;
    bit aborted;
    int length;
    begin_run();
    write_all_coefs(800, 1500);
    set_consistent_poles(4000, 3000, 3900, 3500);
    commit_poles(0);
    traffic(TRAFFIC_RANDOM, 90, 3, 5, 0, 61);
    wait_cycles(100);

    // core reset alone in mid-traffic, then an access in its first cycle
    core_reset();
    reg_write(ADDRESS_LMS_STEP, 7);
    expect_read(ADDRESS_LMS_STEP, 7, "LMS_STEP written in the first cycle after a core reset");
    expect_read(ADDRESS_STATUS, 0, "STATUS after a core reset");
    expect_read(ADDRESS_POLE_ACTIVE, 0, "POLE_ACTIVE after a core reset");
    wait_cycles(80);

    // the length of one transfer sets the sweep
    reg_read(ADDRESS_ID, data);
    length = access_ack_cycle - access_req_cycle + 24;
    $display("core reset sweep over %0d cycles of a transfer", length);
    for (int offset = 0; offset <= length; offset++) begin
      core_reset_in_access(offset, 1);
      core_reset_in_access(offset, 0);
    end
    wait_cycles(60);

    // a core reset during an update start held by a long fill: the start is refused after it
    arm_capture(200, 0);
    wait (capture_phase >= 2);
    fork
      begin
        access(1, ADDRESS_UPDATE_START, 0, HELD_TIMEOUT, unused, aborted);
        if (aborted) fail("held update start aborted");
        if (access_ack_cycle < core_rise_edge) fail("held update start acknowledged before the core reset");
      end
      begin
        wait_cycles(100);
        core_reset();
      end
    join
    expect_read(ADDRESS_EVENTS, EVENT_REFUSED, "EVENTS after a held start met a core reset");
    expect_read(ADDRESS_STATUS, 0, "STATUS after a held start met a core reset");
    traffic(TRAFFIC_RANDOM, 90, 3, 5, 0, 61);
    wait_cycles(100);

    // a write held by an update and a core reset during the hold: the write is performed after the reset
    // (no valid observation, so the update changes no word)
    reg_write(ADDRESS_EVENTS, EVENT_REFUSED);
    obs_gap_percent = 100;
    arm_capture(0, 0);
    wait_status(STATUS_COMPLETE, STATUS_COMPLETE, 2000, "capture before the held write");
    reg_write(ADDRESS_UPDATE_START, 0);
    fork
      begin
        access(1, ADDRESS_LMS_STEP, 9, HELD_TIMEOUT, unused, aborted);
        if (aborted) fail("LMS_STEP write held by an update aborted");
        if (access_ack_cycle < core_rise_edge) fail("LMS_STEP write held by an update acknowledged before the core reset ended");
      end
      begin
        wait_cycles(300);
        core_reset();
      end
    join
    expect_read(ADDRESS_LMS_STEP, 9, "LMS_STEP written during an update, held, and met by a core reset");
    expect_read(ADDRESS_EVENTS, 0, "EVENTS after an update stopped by a core reset");
    obs_gap_percent = 0;
    wait_cycles(100);

    // both resets together, at their minimum lengths
    fork
      core_reset();
      reg_reset();
      expect_read(ADDRESS_ID, 32'h4f494300 + branches, "ID in the first cycle after both resets");
    join
    expect_read(ADDRESS_EVENTS, 0, "EVENTS after both resets");
    wait_cycles(60);
    fork
      core_reset(20);
      begin
        wait_cycles(5);
        reg_reset();
      end
    join
    expect_read(ADDRESS_LMS_STEP, 0, "LMS_STEP after both resets");
    wait_cycles(80);
    traffic(TRAFFIC_IDLE, 0, 0, 1, 0, 63);
    wait_cycles(40);
    check_limit_registers();
    $display("FIGURE cycles %0d", core_cycle);
  endtask

  // register reset while one access crosses between the clocks
  task automatic reg_reset_in_access(int offset, bit write);
    bit [31:0] low;
    bit [31:0] high;
    bit [31:0] rdata;
    bit [31:0] first_read;
    bit aborted;
    bit acked;
    int serial;
    bit [63:0] old_word;
    bit [63:0] word;
    old_word = coefs.latest(write ? 61 : 60);
    if (write) begin
      low = ~old_word[31:0];
      high = random64();
      reg_write(ADDRESS_COEF + 2 * 61, low);
    end
    serial = access_posted + 1;
    fork
      begin
        if (write) begin
          access(1, ADDRESS_COEF + 2 * 61 + 1, high, ACCESS_TIMEOUT, rdata, aborted);
        end else begin
          access(0, ADDRESS_COEF + 2 * 60, 0, ACCESS_TIMEOUT, rdata, aborted);
        end
        acked = access_acked;
      end
      begin
        wait (access_raised == serial);
        repeat (offset) @(posedge clk_reg);
        reg_reset_request = 1;
        wait (rst_reg_n === 1'b0);

        // posted during the reset, so it starts in the first cycle after it
        if (write) begin
          reg_read(ADDRESS_COEF + 2 * 61, first_read);
        end else begin
          reg_read(ADDRESS_POLE_SHADOW, first_read);
        end
      end
    join

    if (write) begin
      reg_read(ADDRESS_COEF + 2 * 61 + 1, rdata);
      word = {rdata, first_read};
      if (word !== old_word && word !== {high, low}) begin
        fail($sformatf("word 61 after a register reset in its write: %h, expected %h or %h", word, old_word, {high, low}));
      end else if (acked && word !== {high, low}) begin
        fail("acknowledged write lost to a register reset");
      end
      coefs.add(61, word, 0, core_cycle);
    end else begin
      // the first access after the reset gets its own data, never the dropped read's
      if (first_read !== 32'h0a5a) fail($sformatf("first read after a register reset in a read: %h, expected 0a5a", first_read));
      if (!aborted && rdata !== old_word[31:0]) fail($sformatf("COEF_LO read across a register reset: %h", rdata));
    end
  endtask

  task automatic run_resets_reg();
    bit [31:0] data;
    bit [31:0] unused;
    bit aborted;
    int length;
    begin_run();
    write_all_coefs(800, 1500);
    write_coef(60, {32'h0123_4567, 32'h89ab_c000});
    set_consistent_poles(3000, 4090, 2000, 4000);
    commit_poles(0);
    reg_write(ADDRESS_POLE_SHADOW, 32'h0a5a);
    shadow_pole[0][0] = 'h0a5a;
    traffic(TRAFFIC_RANDOM, 90, 3, 5, 0, 59);
    wait_cycles(100);

    // register reset alone in mid-traffic, then an access in its first cycle
    fork
      reg_reset();
      expect_read(ADDRESS_ID, 32'h4f494300 + branches, "ID in the first cycle after a register reset");
    join
    wait_cycles(50);

    // the sweep covers every clk_reg cycle of a transfer
    reg_read(ADDRESS_ID, data);
    length = (access_ack_cycle - access_req_cycle) * 2 / 9 + 6;
    $display("register reset sweep over %0d clk_reg cycles of a transfer", length);
    for (int offset = 0; offset <= length; offset++) begin
      reg_reset_in_access(offset, 1);
      reg_reset_in_access(offset, 0);
    end

    // an update start held by a long fill and cut by a register reset never runs
    arm_capture(200, 0);
    wait (capture_phase >= 2);
    fork
      begin
        access(1, ADDRESS_UPDATE_START, 0, HELD_TIMEOUT, unused, aborted);
        if (!aborted) fail("held update start completed across a register reset");
      end
      begin
        wait_cycles(100);
        reg_reset_then_read(ADDRESS_STATUS, 0, STATUS_UPDATING | STATUS_ARMED, "STATUS in the first access after the register reset");
      end
    join
    wait_status(STATUS_COMPLETE, STATUS_COMPLETE, 2000, "capture complete");
    wait_cycles(300);
    expect_read(ADDRESS_STATUS, STATUS_COMPLETE, "STATUS after the dropped start");
    expect_read(ADDRESS_EVENTS, 0, "EVENTS after the dropped start");

    // both resets together, at their minimum lengths
    fork
      core_reset();
      reg_reset();
      expect_read(ADDRESS_STATUS, 0, "STATUS in the first cycle after both resets");
    join
    wait_cycles(80);
    traffic(TRAFFIC_IDLE, 0, 0, 1, 0, 63);
    wait_cycles(40);
    check_limit_registers();
    $display("FIGURE cycles %0d", core_cycle);
  endtask

  // limit monitor stimulus
  function bit [63:0] limit_word(int n);
    bit [63:0] word;
    int c0;
    int gain;
    word = random_word(1200, 16);
    gain = 0;
    case (n)
      COUNT_HIGH_SATURATED: c0 = 2047;
      COUNT_HIGH_EXACT: c0 = 2030;
      COUNT_LOW_EXACT: c0 = -2048;
      COUNT_LOW_SATURATED: begin
        c0 = -2048;
        gain = -2048;
      end
      COUNT_BELOW_HIGH: c0 = 2015;
      COUNT_ABOVE_LOW: c0 = -2032;
      default: return word;
    endcase
    word = with_field(word, 0, c0);
    for (int b = 0; b < 4; b++) word = with_field(word, 12 * b + 12, gain);
    return word;
  endfunction

  // blocks with these on-counts, then none until they have left the DAC output register
  task automatic limit_burst(int counts[8], int blocks);
    @(posedge clk_core);
    pattern_count = counts;
    traffic(TRAFFIC_PATTERN, 100, 0, 1, 0, 63);
    wait_cycles(blocks);
    traffic(TRAFFIC_IDLE, 0, 0, 1, 0, 63);
    wait_cycles(32);
  endtask

  task automatic limit_choice(int valid_chance, int gap_chance, int longest_gap);
    pattern_count = '{default: -1};
    traffic(TRAFFIC_CHOICE, valid_chance, gap_chance, longest_gap, 0, 63);
  endtask

  task automatic read_limits();
    bit [31:0] data;
    reg_read(ADDRESS_LIMIT_EVENTS, data);
    reg_read(ADDRESS_LIMIT_COUNT, data);
  endtask

  task automatic clear_limits(bit [7:0] lanes);
    bit [31:0] data;
    data = random64();
    data[7:0] = lanes;
    reg_write(ADDRESS_LIMIT_EVENTS, data);
  endtask

  task automatic expect_limits(bit [31:0] events, bit [31:0] count, string what);
    if (limit_now(ADDRESS_LIMIT_EVENTS) !== events || limit_now(ADDRESS_LIMIT_COUNT) !== count) begin
      fail($sformatf("stimulus %s: the model holds LIMIT_EVENTS %h and LIMIT_COUNT %h, meant %h and %h", what,
                     limit_now(ADDRESS_LIMIT_EVENTS), limit_now(ADDRESS_LIMIT_COUNT), events, count));
    end
  endtask

  // core reset while one access to the monitor crosses between the clocks
  task automatic limit_core_reset_in_access(int offset, bit write);
    bit [31:0] rdata;
    bit aborted;
    int serial;
    serial = access_posted + 1;
    fork
      begin
        if (write) begin
          access(1, ADDRESS_LIMIT_COUNT, random64() | 32'h100, ACCESS_TIMEOUT, rdata, aborted);
        end else begin
          access(0, ADDRESS_LIMIT_EVENTS, 0, ACCESS_TIMEOUT, rdata, aborted);
        end
      end
      begin
        wait (access_raised == serial);
        wait_until_cycle(access_req_cycle + offset);
        core_reset();
      end
    join
    if (aborted) fail("limit monitor access aborted by a core reset");
    reg_read(ADDRESS_LIMIT_COUNT, rdata);
  endtask

  // register reset while a LIMIT_COUNT write crosses between the clocks
  task automatic limit_reg_reset_in_write(int offset);
    bit [31:0] rdata;
    bit aborted;
    int serial;
    serial = access_posted + 1;
    fork
      access(1, ADDRESS_LIMIT_COUNT, random64(), ACCESS_TIMEOUT, rdata, aborted);
      begin
        wait (access_raised == serial);
        repeat (offset) @(posedge clk_reg);
        reg_reset_request = 1;
        wait (rst_reg_n === 1'b0);
        reg_read(ADDRESS_LIMIT_COUNT, rdata);
      end
    join
  endtask

  task automatic run_limits();
    int ends[4];
    int counts[8];
    int mask;
    int length;
    bit [31:0] data;
    begin_run();

    // reset values; bit 31 tells a block with the monitor
    limit_section = "reset values";
    expect_read(ADDRESS_LIMIT_EVENTS, LIMIT_EVENTS_RESET, "LIMIT_EVENTS after reset");
    expect_read(ADDRESS_LIMIT_COUNT, 0, "LIMIT_COUNT after reset");

    // No commit after the reset, so the poles are zero and a word with no gains sets its lane's
    // correction from its static term alone. Only COUNT_LOW_SATURATED needs a rising on-count.
    for (int n = 0; n < 64; n++) write_coef(n, limit_word(n));

    // each lane alone at each end, exactly and saturated
    limit_section = "one lane at a time";
    ends = '{COUNT_HIGH_SATURATED, COUNT_HIGH_EXACT, COUNT_LOW_EXACT, COUNT_LOW_SATURATED};
    foreach (ends[e]) begin
      for (int lane = 0; lane < 8; lane++) begin
        clear_limits(8'hff);
        reg_write(ADDRESS_LIMIT_COUNT, random64());
        counts = '{default: COUNT_NEUTRAL};
        counts[lane] = ends[e];
        limit_burst(counts, random_range(1, 4));
        read_limits();
        if (limit_now(ADDRESS_LIMIT_EVENTS) !== (LIMIT_EVENTS_RESET | (32'h1 << lane))) begin
          fail($sformatf("stimulus: lane %0d alone at on-count %0d left LIMIT_EVENTS %h in the model", lane, ends[e],
                         limit_now(ADDRESS_LIMIT_EVENTS)));
        end
      end
    end

    // one step inside the range counts nothing
    limit_section = "one step inside the range";
    clear_limits(8'hff);
    reg_write(ADDRESS_LIMIT_COUNT, 32'h0000_1234);
    for (int turn = 0; turn < 6; turn++) begin
      foreach (counts[i]) counts[i] = chance(50) ? COUNT_BELOW_HIGH : COUNT_ABOVE_LOW;
      limit_burst(counts, random_range(2, 6));
    end
    read_limits();
    expect_limits(LIMIT_EVENTS_RESET, 32'h1234, "one step inside the range");

    // several lanes at once
    limit_section = "several lanes at once";
    for (int turn = 0; turn < 12; turn++) begin
      clear_limits(8'hff);
      mask = 0;
      while ($countones(mask) < 2) mask = random_range(1, 255);
      foreach (counts[i]) begin
        if (mask[i]) counts[i] = ends[random_range(0, 2)];
        else counts[i] = chance(50) ? COUNT_NEUTRAL : (chance(50) ? COUNT_BELOW_HIGH : COUNT_ABOVE_LOW);
      end
      limit_burst(counts, random_range(1, 5));
      read_limits();
      expect_limits(LIMIT_EVENTS_RESET | mask, limit_now(ADDRESS_LIMIT_COUNT), "several lanes at once");
    end

    // clears and loads under traffic, lane 0 at the high end in every block
    limit_section = "clears and loads under traffic";
    choice_counts = '{COUNT_NEUTRAL, 30, 12, COUNT_HIGH_EXACT, COUNT_LOW_SATURATED, COUNT_BELOW_HIGH, COUNT_ABOVE_LOW};
    limit_choice(100, 0, 1);
    pattern_count[0] = COUNT_HIGH_SATURATED;
    wait_cycles(40);
    for (int turn = 0; turn < 8; turn++) begin
      clear_limits(8'(random64() | 1));
      reg_read(ADDRESS_LIMIT_EVENTS, data);
      reg_write(ADDRESS_LIMIT_COUNT, random64());
      reg_read(ADDRESS_LIMIT_COUNT, data);
    end

    // sparse limits, and gaps whose blocks carry them
    limit_section = "sparse limits with gaps";
    choice_counts = '{COUNT_NEUTRAL, COUNT_NEUTRAL, COUNT_NEUTRAL, 30, 30, 12, 12, 50, 50, 5, 5, 33, 33,
                      COUNT_HIGH_SATURATED, COUNT_LOW_EXACT, COUNT_BELOW_HIGH};
    limit_choice(70, 5, 12);
    wait_cycles(40);
    for (int turn = 0; turn < 8; turn++) begin
      if (turn % 2 == 0) clear_limits(8'(random64()));
      else reg_write(ADDRESS_LIMIT_COUNT, random64());
      read_limits();
    end
    traffic(TRAFFIC_IDLE, 0, 0, 1, 0, 63);
    wait_cycles(32);
    read_limits();

    // a count loaded near the top saturates and never wraps
    limit_section = "saturation";
    counts = '{default: COUNT_HIGH_SATURATED};
    reg_write(ADDRESS_LIMIT_COUNT, 32'h5a5a_fff0);
    expect_read(ADDRESS_LIMIT_COUNT, 32'h0000_fff0, "LIMIT_COUNT loaded near the top");
    limit_burst(counts, 40);
    expect_read(ADDRESS_LIMIT_COUNT, 32'h0000_ffff, "LIMIT_COUNT after 40 limit blocks from fff0");
    reg_write(ADDRESS_LIMIT_COUNT, 32'h0000_ffff);
    limit_burst(counts, 3);
    expect_read(ADDRESS_LIMIT_COUNT, 32'h0000_ffff, "LIMIT_COUNT loaded at the top");
    reg_write(ADDRESS_LIMIT_COUNT, 32'hffff_fffd);
    limit_burst(counts, 2);
    expect_read(ADDRESS_LIMIT_COUNT, 32'h0000_ffff, "LIMIT_COUNT after 2 limit blocks from fffd");
    reg_write(ADDRESS_LIMIT_COUNT, 32'h0000_fffd);
    limit_burst(counts, 1);
    expect_read(ADDRESS_LIMIT_COUNT, 32'h0000_fffe, "LIMIT_COUNT after 1 limit block from fffd");
    choice_counts = '{COUNT_NEUTRAL, COUNT_HIGH_SATURATED, COUNT_LOW_EXACT};
    limit_choice(90, 0, 1);
    reg_write(ADDRESS_LIMIT_COUNT, 32'h0000_fffa);
    reg_read(ADDRESS_LIMIT_COUNT, data);
    wait_cycles(20);
    reg_read(ADDRESS_LIMIT_COUNT, data);
    traffic(TRAFFIC_IDLE, 0, 0, 1, 0, 63);
    wait_cycles(32);
    if (limit_candidates[0].saturated_blocks == 0) fail("stimulus: no limit block found LIMIT_COUNT saturated");

    // writes to the read-only and reserved bits
    limit_section = "read-only and reserved bits";
    counts = '{COUNT_HIGH_SATURATED, COUNT_LOW_EXACT, COUNT_HIGH_EXACT, COUNT_LOW_SATURATED,
               COUNT_HIGH_SATURATED, COUNT_LOW_EXACT, COUNT_HIGH_EXACT, COUNT_LOW_SATURATED};
    limit_burst(counts, 3);
    expect_read(ADDRESS_LIMIT_EVENTS, 32'h8000_00ff, "LIMIT_EVENTS with every lane at a limit");
    reg_write(ADDRESS_LIMIT_EVENTS, 32'hffff_ff00);
    expect_read(ADDRESS_LIMIT_EVENTS, 32'h8000_00ff, "LIMIT_EVENTS after writing bits 31:8");
    reg_write(ADDRESS_LIMIT_EVENTS, 32'h7fff_ff55);
    expect_read(ADDRESS_LIMIT_EVENTS, 32'h8000_00aa, "LIMIT_EVENTS after clearing the even lanes");
    reg_write(ADDRESS_LIMIT_EVENTS, 32'h8000_00aa);
    expect_read(ADDRESS_LIMIT_EVENTS, 32'h8000_0000, "LIMIT_EVENTS after clearing the odd lanes");
    reg_write(ADDRESS_LIMIT_COUNT, 32'hffff_0000);
    expect_read(ADDRESS_LIMIT_COUNT, 32'h0000_0000, "LIMIT_COUNT after writing bits 31:16");
    reg_write(ADDRESS_LIMIT_COUNT, 32'h8001_a5c3);
    expect_read(ADDRESS_LIMIT_COUNT, 32'h0000_a5c3, "LIMIT_COUNT loaded");
    expect_read(ADDRESS_LIMIT_EVENTS, 32'h8000_0000, "LIMIT_EVENTS after loading LIMIT_COUNT");

    // core reset alone in mid-traffic, LIMIT_EVENTS read in the first cycle after it
    limit_section = "core reset";
    choice_counts = '{COUNT_NEUTRAL, COUNT_NEUTRAL, 30, 12, COUNT_HIGH_SATURATED, COUNT_LOW_EXACT, COUNT_ABOVE_LOW};
    limit_choice(90, 3, 6);
    wait_cycles(100);
    fork
      core_reset();
      begin
        wait (rst_core_n === 1'b0);
        expect_read(ADDRESS_LIMIT_EVENTS, LIMIT_EVENTS_RESET, "LIMIT_EVENTS in the first access after a core reset");
      end
    join
    reg_read(ADDRESS_LIMIT_COUNT, data);

    // Limit traffic with no commit since the reset: a monitor clocked behind the pole copy's clock
    // gate would count nothing here.
    limit_section = "limit traffic after a core reset with no commit";
    wait_cycles(1000);
    read_limits();
    traffic(TRAFFIC_IDLE, 0, 0, 1, 0, 63);
    wait_cycles(32);
    read_limits();
    if (commits_since_core_reset != 0) fail("a pole commit came between the core reset and the limit traffic");
    if (limit_now(ADDRESS_LIMIT_COUNT) == 0 || limit_now(ADDRESS_LIMIT_EVENTS) == LIMIT_EVENTS_RESET) begin
      fail("stimulus: no limit block after the core reset");
    end

    // core reset alone, with each register's first access a write or a read
    limit_section = "core reset, first access";
    limit_choice(90, 3, 6);
    wait_cycles(60);
    fork
      core_reset();
      begin
        wait (rst_core_n === 1'b0);
        reg_write(ADDRESS_LIMIT_COUNT, random64());
      end
    join
    read_limits();
    wait_cycles(60);
    fork
      core_reset();
      begin
        wait (rst_core_n === 1'b0);
        expect_read(ADDRESS_LIMIT_COUNT, 0, "LIMIT_COUNT in the first access after a core reset");
      end
    join
    wait_cycles(60);
    fork
      core_reset();
      begin
        wait (rst_core_n === 1'b0);
        clear_limits(8'hff);
      end
    join
    read_limits();

    // register reset alone in mid-traffic leaves both registers
    limit_section = "register reset";
    wait_cycles(100);
    fork
      reg_reset();
      begin
        wait (rst_reg_n === 1'b0);
        reg_read(ADDRESS_LIMIT_COUNT, data);
      end
    join
    fork
      reg_reset();
      begin
        wait (rst_reg_n === 1'b0);
        clear_limits(8'(random64()));
      end
    join
    read_limits();
    fork
      reg_reset();
      begin
        wait (rst_reg_n === 1'b0);
        reg_read(ADDRESS_LIMIT_EVENTS, data);
      end
    join
    fork
      reg_reset();
      begin
        wait (rst_reg_n === 1'b0);
        reg_write(ADDRESS_LIMIT_COUNT, random64());
      end
    join
    read_limits();

    // both resets together in mid-traffic
    limit_section = "both resets";
    wait_cycles(100);
    fork
      core_reset();
      reg_reset();
      begin
        wait (rst_core_n === 1'b0);
        expect_read(ADDRESS_LIMIT_EVENTS, LIMIT_EVENTS_RESET, "LIMIT_EVENTS[31] in the first access after both resets",
                    LIMIT_EVENTS_RESET);
      end
    join
    reg_read(ADDRESS_LIMIT_COUNT, data);
    wait_cycles(100);
    fork
      core_reset();
      reg_reset();
      begin
        wait (rst_core_n === 1'b0);
        reg_write(ADDRESS_LIMIT_COUNT, random64());
      end
    join
    read_limits();
    wait_cycles(100);
    fork
      core_reset();
      reg_reset();
      begin
        wait (rst_core_n === 1'b0);
        reg_read(ADDRESS_LIMIT_COUNT, data);
      end
    join
    wait_cycles(100);
    fork
      core_reset();
      reg_reset();
      begin
        wait (rst_core_n === 1'b0);
        clear_limits(8'(random64()));
      end
    join
    read_limits();

    // a core reset in every cycle of a monitor access
    limit_section = "core reset in an access";
    reg_read(ADDRESS_ID, data);
    length = access_ack_cycle - access_req_cycle + 24;
    for (int offset = 0; offset <= length; offset++) begin
      limit_core_reset_in_access(offset, 1);
      wait_cycles(40);
      limit_core_reset_in_access(offset, 0);
      wait_cycles(40);
    end

    // a register reset in every clk_reg cycle of a LIMIT_COUNT write
    limit_section = "register reset in a write";
    traffic(TRAFFIC_IDLE, 0, 0, 1, 0, 63);
    length = (access_ack_cycle - access_req_cycle) * 2 / 9 + 6;
    for (int offset = 0; offset <= length; offset++) limit_reg_reset_in_write(offset);

    // after a core reset every block carries the held sample's correction, here at the high end
    limit_section = "held sample at a limit";
    write_coef(32, limit_word(COUNT_HIGH_SATURATED));
    wait_cycles(40);
    core_reset();
    wait_cycles(120);
    read_limits();
    expect_limits(LIMIT_EVENTS_RESET, 0, "held sample at a limit");
    counts = '{default: COUNT_NEUTRAL};
    limit_burst(counts, 4);
    wait_cycles(40);
    read_limits();
    write_coef(32, limit_word(COUNT_NEUTRAL));

    // the stimulus reached every case
    $display("limit blocks: %0d valid, %0d with several lanes, %0d invalid, %0d invalid in lanes held clear",
             limit_valid_blocks, limit_several_lanes, limit_invalid_blocks, limit_invalid_unset);
    $display("limit writes meeting the block before: %0d clears, %0d loads; %0d blocks found the count saturated",
             limit_clears_meeting_sets, limit_loads_meeting_increments, limit_candidates[0].saturated_blocks);
    for (int i = 0; i < 8; i++) begin
      $display("lane %0d: 0x00 %0d exact %0d saturated, 0xff %0d exact %0d saturated, alone %0d, one step inside %0d",
               i, limit_ends[0][i], limit_ends[1][i], limit_ends[2][i], limit_ends[3][i], limit_single_lane[i], limit_near[i]);
      for (int kind = 0; kind < 4; kind++) begin
        if (limit_ends[kind][i] == 0) fail($sformatf("stimulus: lane %0d never reached range end case %0d", i, kind));
      end
      if (limit_single_lane[i] == 0 || limit_near[i] == 0) fail($sformatf("stimulus: lane %0d never alone or one step inside", i));
    end
    if (limit_several_lanes == 0 || limit_invalid_unset == 0) fail("stimulus: no block with several lanes or no invalid limit block");
    if (limit_clears_meeting_sets == 0 || limit_loads_meeting_increments == 0) fail("stimulus: no write met the block before it");
    $display("FIGURE cycles %0d", core_cycle);
  endtask

  // both monitor registers against the model, at the end of a run
  task automatic check_limit_registers();
    limit_section = "end of run";
    read_limits();
  endtask

  // run selection
  initial begin
    int seed;
    test_name = "workload";
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    #0;
    random_state = 64'h9e37_79b9_7f4a_7c15 ^ (longint'(seed) * 64'h0000_0100_0000_01b3);
    for (int i = 0; i < 8; i++) void'(random64());
    $display("test %s seed %0d", test_name, seed);
    case (test_name)
      "workload": run_workload();
      "gaps": run_gaps();
      "registers": run_registers();
      "update": run_update(0);
      "update_held": run_update(1);
      "switch": run_switch();
      "resets_core": run_resets_core();
      "resets_reg": run_resets_reg();
      "limits": run_limits();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  // watchdog
  initial begin
    #200us;
    fail("watchdog");
    finish_run();
  end

endmodule
