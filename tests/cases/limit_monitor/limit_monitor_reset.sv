module limit_monitor_reset
  import oic_pkg::*;
(
  input  logic                          clk_core,
  input  logic                          rst_core_n,
  input  logic                          clk_reg,
  input  logic                          rst_reg_n,
  input  logic                          smp_valid,
  input  logic [CODE_WIDTH*LANES-1:0]   smp_code,
  input  logic                          thru_in_valid,
  input  logic [CODE_WIDTH*LANES-1:0]   thru_in_data,
  input  logic                          obs_valid,
  input  logic [OBS_WIDTH*LANES-1:0]    obs_data,
  input  logic                          reg_req,
  input  logic                          reg_we,
  input  logic [15:0]                   reg_addr,
  input  logic [31:0]                   reg_wdata,
  input  logic                          scan_en,
  input  logic [TOP_SCAN_CHAINS-1:0]    scan_in
);

  localparam logic [15:0] COUNT_ADDRESS = 16'h000A;

  logic                          thru_out_valid;
  logic [CODE_WIDTH*LANES-1:0]   thru_out_data;
  logic                          dac_valid;
  logic [CODE_WIDTH*LANES-1:0]   dac_code;
  logic [CORR_WIDTH*LANES-1:0]   dac_corr;
  logic                          reg_ack;
  logic [31:0]                   reg_rdata;
  logic [TOP_SCAN_CHAINS-1:0]    scan_out;

  oic_top top (.*);

  logic [LANES-1:0] events;
  logic [15:0]      count;
  logic             count_write;

  assign events = top.u_limit_monitor.limit_events;
  assign count = top.u_limit_monitor.limit_count;
  assign count_write = top.register_write & (top.access_addr == COUNT_ADDRESS);

  // rst_core_n low and count writes in the last cycles, newest in bit 0
  logic [2:0] history = 3'd0;
  logic [4:0] reset_low = '0;
  logic [1:0] count_written = '0;

  always_ff @(posedge clk_core) begin
    if (history != 3'd6) begin
      history <= history + 3'd1;
    end
    reset_low <= {reset_low[3:0], ~rst_core_n};
    count_written <= {count_written[0], count_write};
  end

  // A core reset lasts at least two cycles, well short of its specified minimum. After a one-cycle
  // reset a hit flag from before it would set LIMIT_EVENTS, because the flags have no reset.
  always_comb begin
    if (reset_low[0] & ~reset_low[1]) begin
      assume (~rst_core_n);
    end
  end

  // Both registers hold their reset values from the third edge after rst_core_n falls. At the two
  // edges after the synchronized reset ends they keep them unless the count is written, so no
  // block sent before the reset ends can set them.
  always_comb begin
    if (history == 3'd6) begin
      if (reset_low[2]) begin
        assert (events == '0);
        assert (count == '0);
      end
      if (reset_low[3] | reset_low[4]) begin
        assert (events == '0);
        if (count_written == '0) begin
          assert (count == '0);
        end
      end
    end
  end

endmodule
