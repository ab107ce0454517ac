module oic_top
  import oic_pkg::*;
(
  input  logic                          clk_core,
  input  logic                          rst_core_n,
  input  logic                          clk_reg,
  input  logic                          rst_reg_n,

  // samples, south edge
  input  logic                          smp_valid,
  input  logic [CODE_WIDTH*LANES-1:0]   smp_code,

  // pass-through
  input  logic                          thru_in_valid,
  input  logic [CODE_WIDTH*LANES-1:0]   thru_in_data,
  output logic                          thru_out_valid,
  output logic [CODE_WIDTH*LANES-1:0]   thru_out_data,

  // DAC output, north edge
  output logic                          dac_valid,
  output logic [CODE_WIDTH*LANES-1:0]   dac_code,
  output logic [CORR_WIDTH*LANES-1:0]   dac_corr,

  // observation, west edge
  input  logic                          obs_valid,
  input  logic [OBS_WIDTH*LANES-1:0]    obs_data,

  // register port
  input  logic                          reg_req,
  input  logic                          reg_we,
  input  logic [15:0]                   reg_addr,
  input  logic [31:0]                   reg_wdata,
  output logic                          reg_ack,
  output logic [31:0]                   reg_rdata,

  // scan
  input  logic                          scan_en,
  input  logic [TOP_SCAN_CHAINS-1:0]    scan_in,
  output logic [TOP_SCAN_CHAINS-1:0]    scan_out
);

  localparam int COLUMNS = LANES / 2;
  localparam int PARTIAL_BITS = STATE_WIDTH * BRANCHES;
  localparam int POLE_BITS = POLE_WIDTH * BRANCHES;
  localparam int ALL_POLE_BITS = POLE_WIDTH * POWERS * BRANCHES;

  logic core_reset;

  oic_reset_sync u_core_reset_sync (
    .clk        (clk_core),
    .reset_n_in (rst_core_n),
    .reset_out  (core_reset)
  );

  // pass-through
  oic_pass_through u_pass_through (
    .clk_core  (clk_core),
    .in_valid  (thru_in_valid),
    .in_data   (thru_in_data),
    .out_valid (thru_out_valid),
    .out_data  (thru_out_data)
  );

  // ingress
  logic [LANES-1:0]             lane_reset;
  logic [LANES-1:0]             lane_valid;
  logic [LANES-1:0]             lane_switch;
  logic [CODE_WIDTH*LANES-1:0]  lane_code;
  logic [COUNT_WIDTH*LANES-1:0] lane_nprev;
  logic                         block_live;
  logic                         block_valid;
  logic                         block_switch;
  logic [COUNT_WIDTH-1:0]       held_count;
  logic                         switch_request;

  oic_ingress u_ingress (
    .clk_core       (clk_core),
    .core_reset     (core_reset),
    .scan_en        (scan_en),
    .smp_valid      (smp_valid),
    .smp_code       (smp_code),
    .switch_request (switch_request),
    .lane_reset     (lane_reset),
    .lane_valid     (lane_valid),
    .lane_switch    (lane_switch),
    .lane_code      (lane_code),
    .lane_nprev     (lane_nprev),
    .block_live     (block_live),
    .block_valid    (block_valid),
    .block_switch   (block_switch),
    .held_count     (held_count)
  );

  // lane chain and hop
  logic [PARTIAL_BITS-1:0] chain_partial [LANES];
  logic [PARTIAL_BITS-1:0] hop_partial;

  oic_hop u_hop (
    .clk_core      (clk_core),
    .lane3_partial (chain_partial[3]),
    .lane4_partial (hop_partial)
  );

  // poles for the lanes: p^1 to every lane, p^(i+1) to lane i
  logic [ALL_POLE_BITS-1:0] pole_active;
  logic [ALL_POLE_BITS-1:0] pole_broadcast;
  logic [POLE_BITS-1:0]     lane_pole;
  logic [POLE_BITS-1:0]     lane_pole_power [LANES];

  always_comb begin
    for (int branch = 0; branch < BRANCHES; branch++) begin
      lane_pole[POLE_WIDTH*branch +: POLE_WIDTH] = pole_broadcast[POLE_WIDTH*POWERS*branch +: POLE_WIDTH];
      for (int lane = 0; lane < LANES; lane++) begin
        lane_pole_power[lane][POLE_WIDTH*branch +: POLE_WIDTH] = pole_broadcast[POLE_WIDTH*(POWERS*branch+lane) +: POLE_WIDTH];
      end
    end
  end

  // block state
  logic                                 capture_start;
  logic [PARTIAL_BITS*COLUMNS-1:0]      column_state;
  logic [STATE_WIDTH*4*BRANCHES-1:0]    snap_state;
  logic [STATE_WIDTH*3*BRANCHES-1:0]    snap_partial;

  oic_block_state u_block_state (
    .clk_core       (clk_core),
    .core_reset     (core_reset),
    .scan_en        (scan_en),
    .block_live     (block_live),
    .block_switch   (block_switch),
    .capture_start  (capture_start),
    .lane7_partial  (chain_partial[7]),
    .pole_broadcast (pole_broadcast),
    .column_state   (column_state),
    .snap_state     (snap_state),
    .snap_partial   (snap_partial)
  );

  // lane tiles
  logic [LANES-1:0]             lane_coef_read;
  logic [6*LANES-1:0]           lane_coef_addr;
  logic [COEF_WIDTH*LANES-1:0]  lane_coef_data;
  logic [LANES-1:0]             lane_out_valid;
  logic [CODE_WIDTH*LANES-1:0]  lane_out_code;
  logic [CORR_WIDTH*LANES-1:0]  lane_out_corr;

  oic_tile u_lane0 (
    .clk_core        (clk_core),
    .lane_reset      (lane_reset[0]),
    .lane_skew       (SKEW_WIDTH'(0)),
    .lane_valid      (lane_valid[0]),
    .lane_code       (lane_code[CODE_WIDTH*0 +: CODE_WIDTH]),
    .lane_nprev      (lane_nprev[COUNT_WIDTH*0 +: COUNT_WIDTH]),
    .lane_switch     (lane_switch[0]),
    .lane_pole       (lane_pole),
    .lane_pole_power (lane_pole_power[0]),
    .lane_state      (column_state[PARTIAL_BITS*0 +: PARTIAL_BITS]),
    .lane_coef_read  (lane_coef_read[0]),
    .lane_coef_addr  (lane_coef_addr[6*0 +: 6]),
    .lane_coef_data  (lane_coef_data[COEF_WIDTH*0 +: COEF_WIDTH]),
    .lane_out_valid  (lane_out_valid[0]),
    .lane_out_code   (lane_out_code[CODE_WIDTH*0 +: CODE_WIDTH]),
    .lane_out_corr   (lane_out_corr[CORR_WIDTH*0 +: CORR_WIDTH]),
    .chain_in_ps     ('0),
    .chain_out_ps    (chain_partial[0]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[TILE_SCAN_CHAINS*0 +: TILE_SCAN_CHAINS]),
    .scan_out        (scan_out[TILE_SCAN_CHAINS*0 +: TILE_SCAN_CHAINS])
  );

  oic_tile u_lane1 (
    .clk_core        (clk_core),
    .lane_reset      (lane_reset[1]),
    .lane_skew       (SKEW_WIDTH'(1)),
    .lane_valid      (lane_valid[1]),
    .lane_code       (lane_code[CODE_WIDTH*1 +: CODE_WIDTH]),
    .lane_nprev      (lane_nprev[COUNT_WIDTH*1 +: COUNT_WIDTH]),
    .lane_switch     (lane_switch[1]),
    .lane_pole       (lane_pole),
    .lane_pole_power (lane_pole_power[1]),
    .lane_state      (column_state[PARTIAL_BITS*1 +: PARTIAL_BITS]),
    .lane_coef_read  (lane_coef_read[1]),
    .lane_coef_addr  (lane_coef_addr[6*1 +: 6]),
    .lane_coef_data  (lane_coef_data[COEF_WIDTH*1 +: COEF_WIDTH]),
    .lane_out_valid  (lane_out_valid[1]),
    .lane_out_code   (lane_out_code[CODE_WIDTH*1 +: CODE_WIDTH]),
    .lane_out_corr   (lane_out_corr[CORR_WIDTH*1 +: CORR_WIDTH]),
    .chain_in_ps     (chain_partial[0]),
    .chain_out_ps    (chain_partial[1]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[TILE_SCAN_CHAINS*1 +: TILE_SCAN_CHAINS]),
    .scan_out        (scan_out[TILE_SCAN_CHAINS*1 +: TILE_SCAN_CHAINS])
  );

  oic_tile u_lane2 (
    .clk_core        (clk_core),
    .lane_reset      (lane_reset[2]),
    .lane_skew       (SKEW_WIDTH'(2)),
    .lane_valid      (lane_valid[2]),
    .lane_code       (lane_code[CODE_WIDTH*2 +: CODE_WIDTH]),
    .lane_nprev      (lane_nprev[COUNT_WIDTH*2 +: COUNT_WIDTH]),
    .lane_switch     (lane_switch[2]),
    .lane_pole       (lane_pole),
    .lane_pole_power (lane_pole_power[2]),
    .lane_state      (column_state[PARTIAL_BITS*2 +: PARTIAL_BITS]),
    .lane_coef_read  (lane_coef_read[2]),
    .lane_coef_addr  (lane_coef_addr[6*2 +: 6]),
    .lane_coef_data  (lane_coef_data[COEF_WIDTH*2 +: COEF_WIDTH]),
    .lane_out_valid  (lane_out_valid[2]),
    .lane_out_code   (lane_out_code[CODE_WIDTH*2 +: CODE_WIDTH]),
    .lane_out_corr   (lane_out_corr[CORR_WIDTH*2 +: CORR_WIDTH]),
    .chain_in_ps     (chain_partial[1]),
    .chain_out_ps    (chain_partial[2]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[TILE_SCAN_CHAINS*2 +: TILE_SCAN_CHAINS]),
    .scan_out        (scan_out[TILE_SCAN_CHAINS*2 +: TILE_SCAN_CHAINS])
  );

  oic_tile u_lane3 (
    .clk_core        (clk_core),
    .lane_reset      (lane_reset[3]),
    .lane_skew       (SKEW_WIDTH'(3)),
    .lane_valid      (lane_valid[3]),
    .lane_code       (lane_code[CODE_WIDTH*3 +: CODE_WIDTH]),
    .lane_nprev      (lane_nprev[COUNT_WIDTH*3 +: COUNT_WIDTH]),
    .lane_switch     (lane_switch[3]),
    .lane_pole       (lane_pole),
    .lane_pole_power (lane_pole_power[3]),
    .lane_state      (column_state[PARTIAL_BITS*3 +: PARTIAL_BITS]),
    .lane_coef_read  (lane_coef_read[3]),
    .lane_coef_addr  (lane_coef_addr[6*3 +: 6]),
    .lane_coef_data  (lane_coef_data[COEF_WIDTH*3 +: COEF_WIDTH]),
    .lane_out_valid  (lane_out_valid[3]),
    .lane_out_code   (lane_out_code[CODE_WIDTH*3 +: CODE_WIDTH]),
    .lane_out_corr   (lane_out_corr[CORR_WIDTH*3 +: CORR_WIDTH]),
    .chain_in_ps     (chain_partial[2]),
    .chain_out_ps    (chain_partial[3]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[TILE_SCAN_CHAINS*3 +: TILE_SCAN_CHAINS]),
    .scan_out        (scan_out[TILE_SCAN_CHAINS*3 +: TILE_SCAN_CHAINS])
  );

  oic_tile u_lane4 (
    .clk_core        (clk_core),
    .lane_reset      (lane_reset[4]),
    .lane_skew       (SKEW_WIDTH'(6)),
    .lane_valid      (lane_valid[4]),
    .lane_code       (lane_code[CODE_WIDTH*4 +: CODE_WIDTH]),
    .lane_nprev      (lane_nprev[COUNT_WIDTH*4 +: COUNT_WIDTH]),
    .lane_switch     (lane_switch[4]),
    .lane_pole       (lane_pole),
    .lane_pole_power (lane_pole_power[4]),
    .lane_state      (column_state[PARTIAL_BITS*0 +: PARTIAL_BITS]),
    .lane_coef_read  (lane_coef_read[4]),
    .lane_coef_addr  (lane_coef_addr[6*4 +: 6]),
    .lane_coef_data  (lane_coef_data[COEF_WIDTH*4 +: COEF_WIDTH]),
    .lane_out_valid  (lane_out_valid[4]),
    .lane_out_code   (lane_out_code[CODE_WIDTH*4 +: CODE_WIDTH]),
    .lane_out_corr   (lane_out_corr[CORR_WIDTH*4 +: CORR_WIDTH]),
    .chain_in_ps     (hop_partial),
    .chain_out_ps    (chain_partial[4]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[TILE_SCAN_CHAINS*4 +: TILE_SCAN_CHAINS]),
    .scan_out        (scan_out[TILE_SCAN_CHAINS*4 +: TILE_SCAN_CHAINS])
  );

  oic_tile u_lane5 (
    .clk_core        (clk_core),
    .lane_reset      (lane_reset[5]),
    .lane_skew       (SKEW_WIDTH'(7)),
    .lane_valid      (lane_valid[5]),
    .lane_code       (lane_code[CODE_WIDTH*5 +: CODE_WIDTH]),
    .lane_nprev      (lane_nprev[COUNT_WIDTH*5 +: COUNT_WIDTH]),
    .lane_switch     (lane_switch[5]),
    .lane_pole       (lane_pole),
    .lane_pole_power (lane_pole_power[5]),
    .lane_state      (column_state[PARTIAL_BITS*1 +: PARTIAL_BITS]),
    .lane_coef_read  (lane_coef_read[5]),
    .lane_coef_addr  (lane_coef_addr[6*5 +: 6]),
    .lane_coef_data  (lane_coef_data[COEF_WIDTH*5 +: COEF_WIDTH]),
    .lane_out_valid  (lane_out_valid[5]),
    .lane_out_code   (lane_out_code[CODE_WIDTH*5 +: CODE_WIDTH]),
    .lane_out_corr   (lane_out_corr[CORR_WIDTH*5 +: CORR_WIDTH]),
    .chain_in_ps     (chain_partial[4]),
    .chain_out_ps    (chain_partial[5]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[TILE_SCAN_CHAINS*5 +: TILE_SCAN_CHAINS]),
    .scan_out        (scan_out[TILE_SCAN_CHAINS*5 +: TILE_SCAN_CHAINS])
  );

  oic_tile u_lane6 (
    .clk_core        (clk_core),
    .lane_reset      (lane_reset[6]),
    .lane_skew       (SKEW_WIDTH'(8)),
    .lane_valid      (lane_valid[6]),
    .lane_code       (lane_code[CODE_WIDTH*6 +: CODE_WIDTH]),
    .lane_nprev      (lane_nprev[COUNT_WIDTH*6 +: COUNT_WIDTH]),
    .lane_switch     (lane_switch[6]),
    .lane_pole       (lane_pole),
    .lane_pole_power (lane_pole_power[6]),
    .lane_state      (column_state[PARTIAL_BITS*2 +: PARTIAL_BITS]),
    .lane_coef_read  (lane_coef_read[6]),
    .lane_coef_addr  (lane_coef_addr[6*6 +: 6]),
    .lane_coef_data  (lane_coef_data[COEF_WIDTH*6 +: COEF_WIDTH]),
    .lane_out_valid  (lane_out_valid[6]),
    .lane_out_code   (lane_out_code[CODE_WIDTH*6 +: CODE_WIDTH]),
    .lane_out_corr   (lane_out_corr[CORR_WIDTH*6 +: CORR_WIDTH]),
    .chain_in_ps     (chain_partial[5]),
    .chain_out_ps    (chain_partial[6]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[TILE_SCAN_CHAINS*6 +: TILE_SCAN_CHAINS]),
    .scan_out        (scan_out[TILE_SCAN_CHAINS*6 +: TILE_SCAN_CHAINS])
  );

  oic_tile u_lane7 (
    .clk_core        (clk_core),
    .lane_reset      (lane_reset[7]),
    .lane_skew       (SKEW_WIDTH'(9)),
    .lane_valid      (lane_valid[7]),
    .lane_code       (lane_code[CODE_WIDTH*7 +: CODE_WIDTH]),
    .lane_nprev      (lane_nprev[COUNT_WIDTH*7 +: COUNT_WIDTH]),
    .lane_switch     (lane_switch[7]),
    .lane_pole       (lane_pole),
    .lane_pole_power (lane_pole_power[7]),
    .lane_state      (column_state[PARTIAL_BITS*3 +: PARTIAL_BITS]),
    .lane_coef_read  (lane_coef_read[7]),
    .lane_coef_addr  (lane_coef_addr[6*7 +: 6]),
    .lane_coef_data  (lane_coef_data[COEF_WIDTH*7 +: COEF_WIDTH]),
    .lane_out_valid  (lane_out_valid[7]),
    .lane_out_code   (lane_out_code[CODE_WIDTH*7 +: CODE_WIDTH]),
    .lane_out_corr   (lane_out_corr[CORR_WIDTH*7 +: CORR_WIDTH]),
    .chain_in_ps     (chain_partial[6]),
    .chain_out_ps    (chain_partial[7]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[TILE_SCAN_CHAINS*7 +: TILE_SCAN_CHAINS]),
    .scan_out        (scan_out[TILE_SCAN_CHAINS*7 +: TILE_SCAN_CHAINS])
  );

  // the top's own chains are stitched by the flow
  assign scan_out[TOP_SCAN_CHAINS-1:LANES*TILE_SCAN_CHAINS] = '0;

  // coefficient store
  logic                          update_write;
  logic [5:0]                    update_write_addr;
  logic [COEF_WIDTH-1:0]         update_write_data;
  logic                          update_read_request;
  logic [5:0]                    update_read_addr;
  logic                          update_read_valid;
  logic [COEF_WIDTH-1:0]         update_read_data;
  logic                          register_coef_write;
  logic [5:0]                    register_coef_write_addr;
  logic [COEF_WIDTH-1:0]         register_coef_write_data;
  logic                          register_coef_read_request;
  logic [5:0]                    register_coef_read_addr;
  logic                          register_coef_read_grant;
  logic                          register_coef_read_done;
  logic [COEF_WIDTH-1:0]         register_coef_read_data;
  logic [COLUMNS-1:0]            column_write_enable;
  logic [6*COLUMNS-1:0]          column_write_addr;
  logic [COEF_WIDTH*COLUMNS-1:0] column_write_data;
  logic                          master_write_enable;
  logic [5:0]                    master_write_addr;
  logic [COEF_WIDTH-1:0]         master_write_data;
  logic                          master_read_enable;
  logic [5:0]                    master_read_addr;
  logic [COEF_WIDTH-1:0]         master_read_data;

  oic_coef_store u_coef_store (
    .clk_core              (clk_core),
    .core_reset            (core_reset),
    .scan_en               (scan_en),
    .update_write          (update_write),
    .update_write_addr     (update_write_addr),
    .update_write_data     (update_write_data),
    .update_read_request   (update_read_request),
    .update_read_addr      (update_read_addr),
    .update_read_valid     (update_read_valid),
    .update_read_data      (update_read_data),
    .register_write        (register_coef_write),
    .register_write_addr   (register_coef_write_addr),
    .register_write_data   (register_coef_write_data),
    .register_read_request (register_coef_read_request),
    .register_read_addr    (register_coef_read_addr),
    .register_read_grant   (register_coef_read_grant),
    .register_read_done    (register_coef_read_done),
    .register_read_data    (register_coef_read_data),
    .column_write_enable   (column_write_enable),
    .column_write_addr     (column_write_addr),
    .column_write_data     (column_write_data),
    .master_write_enable   (master_write_enable),
    .master_write_addr     (master_write_addr),
    .master_write_data     (master_write_data),
    .master_read_enable    (master_read_enable),
    .master_read_addr      (master_read_addr),
    .master_read_data      (master_read_data)
  );

  oic_coef_ram u_coef_lane0 (
    .clk          (clk_core),
    .read_enable  (lane_coef_read[0]),
    .read_addr    (lane_coef_addr[6*0 +: 6]),
    .read_data    (lane_coef_data[COEF_WIDTH*0 +: COEF_WIDTH]),
    .write_enable (column_write_enable[0]),
    .write_addr   (column_write_addr[6*0 +: 6]),
    .write_data   (column_write_data[COEF_WIDTH*0 +: COEF_WIDTH])
  );

  oic_coef_ram u_coef_lane1 (
    .clk          (clk_core),
    .read_enable  (lane_coef_read[1]),
    .read_addr    (lane_coef_addr[6*1 +: 6]),
    .read_data    (lane_coef_data[COEF_WIDTH*1 +: COEF_WIDTH]),
    .write_enable (column_write_enable[1]),
    .write_addr   (column_write_addr[6*1 +: 6]),
    .write_data   (column_write_data[COEF_WIDTH*1 +: COEF_WIDTH])
  );

  oic_coef_ram u_coef_lane2 (
    .clk          (clk_core),
    .read_enable  (lane_coef_read[2]),
    .read_addr    (lane_coef_addr[6*2 +: 6]),
    .read_data    (lane_coef_data[COEF_WIDTH*2 +: COEF_WIDTH]),
    .write_enable (column_write_enable[2]),
    .write_addr   (column_write_addr[6*2 +: 6]),
    .write_data   (column_write_data[COEF_WIDTH*2 +: COEF_WIDTH])
  );

  oic_coef_ram u_coef_lane3 (
    .clk          (clk_core),
    .read_enable  (lane_coef_read[3]),
    .read_addr    (lane_coef_addr[6*3 +: 6]),
    .read_data    (lane_coef_data[COEF_WIDTH*3 +: COEF_WIDTH]),
    .write_enable (column_write_enable[3]),
    .write_addr   (column_write_addr[6*3 +: 6]),
    .write_data   (column_write_data[COEF_WIDTH*3 +: COEF_WIDTH])
  );

  oic_coef_ram u_coef_lane4 (
    .clk          (clk_core),
    .read_enable  (lane_coef_read[4]),
    .read_addr    (lane_coef_addr[6*4 +: 6]),
    .read_data    (lane_coef_data[COEF_WIDTH*4 +: COEF_WIDTH]),
    .write_enable (column_write_enable[0]),
    .write_addr   (column_write_addr[6*0 +: 6]),
    .write_data   (column_write_data[COEF_WIDTH*0 +: COEF_WIDTH])
  );

  oic_coef_ram u_coef_lane5 (
    .clk          (clk_core),
    .read_enable  (lane_coef_read[5]),
    .read_addr    (lane_coef_addr[6*5 +: 6]),
    .read_data    (lane_coef_data[COEF_WIDTH*5 +: COEF_WIDTH]),
    .write_enable (column_write_enable[1]),
    .write_addr   (column_write_addr[6*1 +: 6]),
    .write_data   (column_write_data[COEF_WIDTH*1 +: COEF_WIDTH])
  );

  oic_coef_ram u_coef_lane6 (
    .clk          (clk_core),
    .read_enable  (lane_coef_read[6]),
    .read_addr    (lane_coef_addr[6*6 +: 6]),
    .read_data    (lane_coef_data[COEF_WIDTH*6 +: COEF_WIDTH]),
    .write_enable (column_write_enable[2]),
    .write_addr   (column_write_addr[6*2 +: 6]),
    .write_data   (column_write_data[COEF_WIDTH*2 +: COEF_WIDTH])
  );

  oic_coef_ram u_coef_lane7 (
    .clk          (clk_core),
    .read_enable  (lane_coef_read[7]),
    .read_addr    (lane_coef_addr[6*7 +: 6]),
    .read_data    (lane_coef_data[COEF_WIDTH*7 +: COEF_WIDTH]),
    .write_enable (column_write_enable[3]),
    .write_addr   (column_write_addr[6*3 +: 6]),
    .write_data   (column_write_data[COEF_WIDTH*3 +: COEF_WIDTH])
  );

  oic_coef_ram u_coef_master (
    .clk          (clk_core),
    .read_enable  (master_read_enable),
    .read_addr    (master_read_addr),
    .read_data    (master_read_data),
    .write_enable (master_write_enable),
    .write_addr   (master_write_addr),
    .write_data   (master_write_data)
  );

  // capture
  logic                          capture_arm;
  logic [7:0]                    capture_delay;
  logic [2:0]                    capture_offset;
  logic                          capture_consume;
  logic                          capture_armed;
  logic                          capture_filling;
  logic                          capture_complete;
  logic                          capture_valid;
  logic                          capture_invalidated;
  logic                          capture_read_request;
  logic                          capture_read_observation;
  logic [7:0]                    capture_read_row;
  logic [1:0]                    capture_read_word;
  logic                          capture_read_grant;
  logic                          capture_read_done;
  logic [31:0]                   capture_read_data;
  logic                          row_request;
  logic [7:0]                    row_addr;
  logic                          row_valid;
  logic [CODE_WIDTH*LANES-1:0]   row_codes;
  logic [OBS_WIDTH*LANES-1:0]    row_obs;
  logic                          row_obs_valid;
  logic [COUNT_WIDTH-1:0]        snap_count;
  logic                          code_enable;
  logic                          code_write_enable;
  logic [7:0]                    code_addr;
  logic [127:0]                  code_write_data;
  logic [127:0]                  code_read_data;
  logic                          obs_enable;
  logic                          obs_write_enable;
  logic [7:0]                    obs_addr;
  logic [127:0]                  obs_write_data;
  logic [127:0]                  obs_read_data;

  oic_capture u_capture (
    .clk_core            (clk_core),
    .core_reset          (core_reset),
    .scan_en             (scan_en),
    .block_valid         (block_valid),
    .block_switch        (block_switch),
    .block_codes         (lane_code),
    .held_count          (held_count),
    .capture_start       (capture_start),
    .obs_valid           (obs_valid),
    .obs_data            (obs_data),
    .arm                 (capture_arm),
    .arm_delay           (capture_delay),
    .arm_offset          (capture_offset),
    .consume             (capture_consume),
    .capture_armed       (capture_armed),
    .capture_filling     (capture_filling),
    .capture_complete    (capture_complete),
    .capture_valid       (capture_valid),
    .capture_invalidated (capture_invalidated),
    .read_request        (capture_read_request),
    .read_observation    (capture_read_observation),
    .read_row            (capture_read_row),
    .read_word           (capture_read_word),
    .read_grant          (capture_read_grant),
    .read_done           (capture_read_done),
    .read_data           (capture_read_data),
    .row_request         (row_request),
    .row_addr            (row_addr),
    .row_valid           (row_valid),
    .row_codes           (row_codes),
    .row_obs             (row_obs),
    .row_obs_valid       (row_obs_valid),
    .snap_count          (snap_count),
    .code_enable         (code_enable),
    .code_write_enable   (code_write_enable),
    .code_addr           (code_addr),
    .code_write_data     (code_write_data),
    .code_read_data      (code_read_data),
    .obs_enable          (obs_enable),
    .obs_write_enable    (obs_write_enable),
    .obs_addr            (obs_addr),
    .obs_write_data      (obs_write_data),
    .obs_read_data       (obs_read_data)
  );

  oic_capture_ram u_capture_code (
    .clk          (clk_core),
    .enable       (code_enable),
    .write_enable (code_write_enable),
    .addr         (code_addr),
    .write_data   (code_write_data),
    .read_data    (code_read_data)
  );

  oic_capture_ram u_capture_obs (
    .clk          (clk_core),
    .enable       (obs_enable),
    .write_enable (obs_write_enable),
    .addr         (obs_addr),
    .write_data   (obs_write_data),
    .read_data    (obs_read_data)
  );

  // register port
  logic        access_valid;
  logic        access_write;
  logic [15:0] access_addr;
  logic [31:0] access_wdata;
  logic        access_done;
  logic [31:0] access_rdata;
  logic        register_write;
  logic [31:0] monitor_rdata;

  oic_register_bridge u_register_bridge (
    .clk_reg      (clk_reg),
    .rst_reg_n    (rst_reg_n),
    .clk_core     (clk_core),
    .core_reset   (core_reset),
    .scan_en      (scan_en),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .access_valid (access_valid),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_done  (access_done),
    .access_rdata (access_rdata)
  );

  logic       update_start;
  logic [3:0] update_step;
  logic       update_busy;
  logic       update_done;

  oic_register_block u_register_block (
    .clk_core                 (clk_core),
    .core_reset               (core_reset),
    .scan_en                  (scan_en),
    .access_valid             (access_valid),
    .access_write             (access_write),
    .access_addr              (access_addr),
    .access_wdata             (access_wdata),
    .access_done              (access_done),
    .access_rdata             (access_rdata),
    .register_write           (register_write),
    .monitor_rdata            (monitor_rdata),
    .pole_active              (pole_active),
    .pole_broadcast           (pole_broadcast),
    .switch_request           (switch_request),
    .capture_arm              (capture_arm),
    .capture_delay            (capture_delay),
    .capture_offset           (capture_offset),
    .capture_consume          (capture_consume),
    .capture_armed            (capture_armed),
    .capture_filling          (capture_filling),
    .capture_complete         (capture_complete),
    .capture_valid            (capture_valid),
    .capture_invalidated      (capture_invalidated),
    .capture_read_request     (capture_read_request),
    .capture_read_observation (capture_read_observation),
    .capture_read_row         (capture_read_row),
    .capture_read_word        (capture_read_word),
    .capture_read_grant       (capture_read_grant),
    .capture_read_done        (capture_read_done),
    .capture_read_data        (capture_read_data),
    .coef_write               (register_coef_write),
    .coef_write_addr          (register_coef_write_addr),
    .coef_write_data          (register_coef_write_data),
    .coef_read_request        (register_coef_read_request),
    .coef_read_addr           (register_coef_read_addr),
    .coef_read_grant          (register_coef_read_grant),
    .coef_read_done           (register_coef_read_done),
    .coef_read_data           (register_coef_read_data),
    .update_start             (update_start),
    .update_step              (update_step),
    .update_busy              (update_busy),
    .update_done              (update_done)
  );

  // coefficient update
  oic_lms u_lms (
    .clk_core       (clk_core),
    .core_reset     (core_reset),
    .start          (update_start),
    .busy           (update_busy),
    .done           (update_done),
    .step           (update_step),
    .poles          (pole_active),
    .snap_state     (snap_state),
    .snap_partial   (snap_partial),
    .snap_count     (snap_count),
    .row_request    (row_request),
    .row_addr       (row_addr),
    .row_valid      (row_valid),
    .row_codes      (row_codes),
    .row_obs        (row_obs),
    .row_obs_valid  (row_obs_valid),
    .master_request (update_read_request),
    .master_addr    (update_read_addr),
    .master_valid   (update_read_valid),
    .master_data    (update_read_data),
    .coef_write     (update_write),
    .coef_addr      (update_write_addr),
    .coef_data      (update_write_data)
  );

  // DAC output
  oic_egress u_egress (
    .clk_core    (clk_core),
    .core_reset  (core_reset),
    .lane0_valid (lane_out_valid[0]),
    .lane_code   (lane_out_code),
    .lane_corr   (lane_out_corr),
    .dac_valid   (dac_valid),
    .dac_code    (dac_code),
    .dac_corr    (dac_corr)
  );

  // limit monitor
  oic_limit_monitor u_limit_monitor (
    .clk_core       (clk_core),
    .core_reset     (core_reset),
    .dac_valid      (dac_valid),
    .dac_corr       (dac_corr),
    .register_write (register_write),
    .access_addr    (access_addr),
    .access_wdata   (access_wdata[15:0]),
    .read_data      (monitor_rdata)
  );

endmodule
