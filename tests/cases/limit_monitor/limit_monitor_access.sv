module limit_monitor_access
  import oic_pkg::*;
(
  input  logic                          clk_core,
  input  logic                          core_reset,
  input  logic                          access_valid,
  input  logic                          access_write,
  input  logic [15:0]                   access_addr,
  input  logic [31:0]                   access_wdata,
  input  logic [31:0]                   monitor_rdata,
  input  logic                          capture_armed,
  input  logic                          capture_filling,
  input  logic                          capture_complete,
  input  logic                          capture_valid,
  input  logic                          capture_invalidated,
  input  logic                          capture_read_grant,
  input  logic                          capture_read_done,
  input  logic [31:0]                   capture_read_data,
  input  logic                          coef_read_grant,
  input  logic                          coef_read_done,
  input  logic [COEF_WIDTH-1:0]         coef_read_data,
  input  logic                          update_busy,
  input  logic                          update_done
);

  localparam logic [15:0] EVENTS_ADDRESS = 16'h0003;
  localparam logic [15:0] COUNT_ADDRESS = 16'h000A;

  logic        access_done;
  logic [31:0] access_rdata;
  logic        register_write;

  oic_register_block block (
    .clk_core                 (clk_core),
    .core_reset               (core_reset),
    .scan_en                  (1'b0),
    .access_valid             (access_valid),
    .access_write             (access_write),
    .access_addr              (access_addr),
    .access_wdata             (access_wdata),
    .access_done              (access_done),
    .access_rdata             (access_rdata),
    .register_write           (register_write),
    .monitor_rdata            (monitor_rdata),
    .pole_active              (),
    .pole_broadcast           (),
    .switch_request           (),
    .capture_arm              (),
    .capture_delay            (),
    .capture_offset           (),
    .capture_consume          (),
    .capture_armed            (capture_armed),
    .capture_filling          (capture_filling),
    .capture_complete         (capture_complete),
    .capture_valid            (capture_valid),
    .capture_invalidated      (capture_invalidated),
    .capture_read_request     (),
    .capture_read_observation (),
    .capture_read_row         (),
    .capture_read_word        (),
    .capture_read_grant       (capture_read_grant),
    .capture_read_done        (capture_read_done),
    .capture_read_data        (capture_read_data),
    .coef_write               (),
    .coef_write_addr          (),
    .coef_write_data          (),
    .coef_read_request        (),
    .coef_read_addr           (),
    .coef_read_grant          (coef_read_grant),
    .coef_read_done           (coef_read_done),
    .coef_read_data           (coef_read_data),
    .update_start             (),
    .update_step              (),
    .update_busy              (update_busy),
    .update_done              (update_done)
  );

  // a core reset first, which reaches the access state two edges later
  logic [1:0] history = 2'd0;

  always_ff @(posedge clk_core) begin
    if (history != 2'd2) begin
      history <= history + 2'd1;
    end
  end

  always_comb begin
    if (history == 2'd0) begin
      assume (core_reset);
    end
  end

  // The bridge loads the access only while access_valid is low, so an access stays as it is for
  // as long as access_valid stays high.
  logic        valid_before = 1'b0;
  logic        write_before;
  logic [15:0] addr_before;
  logic [31:0] wdata_before;

  always_ff @(posedge clk_core) begin
    valid_before <= access_valid;
    write_before <= access_write;
    addr_before <= access_addr;
    wdata_before <= access_wdata;
  end

  always_comb begin
    if (valid_before & access_valid) begin
      assume (access_write == write_before);
      assume (access_addr == addr_before);
      assume (access_wdata == wdata_before);
    end
  end

  // An access past its decode keeps the target of its own address, and only a read waits for a
  // memory. Both are needed for the induction, which may start in any state.
  localparam logic [2:0] DECODE = 3'd1;
  localparam logic [2:0] MEMORY_REQUEST = 3'd3;
  localparam logic [2:0] MEMORY_WAIT = 3'd4;

  always_comb begin
    if ((history == 2'd2) & access_valid & (block.state > DECODE)) begin
      assert (block.target == block.decoded_target);
    end
    if ((history == 2'd2) & access_valid & ((block.state == MEMORY_REQUEST) | (block.state == MEMORY_WAIT))) begin
      assert (~access_write & block.memory_read);
    end
  end

  // At the monitor's addresses a write reaches the monitor in exactly the cycle in which the
  // access is performed, and a read returns the monitor's word of that cycle alone.
  always_comb begin
    if ((history == 2'd2) & ((access_addr == EVENTS_ADDRESS) | (access_addr == COUNT_ADDRESS))) begin
      assert (register_write == (access_valid & access_done & access_write));
      if (access_valid & access_done & ~access_write) begin
        assert (access_rdata == monitor_rdata);
      end
    end
  end

endmodule
