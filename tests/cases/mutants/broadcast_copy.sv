module broadcast_copy
  import oic_pkg::*;
#(
  parameter int FIRST = 0,
  parameter int WIDTH = POLE_WIDTH,
  parameter int SHORTEST_RESET = 3
) (
  input  logic        clk_core,
  input  logic        core_reset,
  input  logic        access_valid,
  input  logic        access_write,
  input  logic [15:0] access_addr,
  input  logic [31:0] access_wdata,
  input  logic        capture_armed,
  input  logic        capture_filling,
  input  logic        capture_complete,
  input  logic        capture_valid,
  input  logic        capture_invalidated,
  input  logic        capture_read_grant,
  input  logic        capture_read_done,
  input  logic [31:0] capture_read_data,
  input  logic        coef_read_grant,
  input  logic        coef_read_done,
  input  logic [63:0] coef_read_data,
  input  logic        update_busy,
  input  logic        update_done
);

  localparam int POLE_BITS = POLE_WIDTH * POWERS * BRANCHES;

  logic [POLE_BITS-1:0] pole_active;
  logic [POLE_BITS-1:0] pole_broadcast;
  logic [WIDTH-1:0]     active_before;
  logic [3:0]           reset_cycles = 4'd0;
  logic                 reset_seen = 1'b0;

  oic_register_block u_block (
    .clk_core                 (clk_core),
    .core_reset               (core_reset),
    .scan_en                  (1'b0),
    .access_valid             (access_valid),
    .access_write             (access_write),
    .access_addr              (access_addr),
    .access_wdata             (access_wdata),
    .access_done              (),
    .access_rdata             (),
    .register_write           (),
    .monitor_rdata            ('0),
    .pole_active              (pole_active),
    .pole_broadcast           (pole_broadcast),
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

  // consecutive cycles of reset, and whether a whole one has passed
  always_ff @(posedge clk_core) begin
    active_before <= pole_active[FIRST +: WIDTH];
    if (!core_reset) begin
      reset_cycles <= 4'd0;
    end else if (reset_cycles != 4'd15) begin
      reset_cycles <= reset_cycles + 4'd1;
    end
    if (core_reset && reset_cycles >= 4'(SHORTEST_RESET)) reset_seen <= 1'b1;
  end

  // With every reset held long enough, the copy always equals the active set of the cycle before,
  // so a clock gate held open would load nothing new.
  always_comb begin
    if (!core_reset && reset_cycles != 4'd0) assume (reset_cycles >= 4'(SHORTEST_RESET));
    if (reset_seen) assert (pole_broadcast[FIRST +: WIDTH] == active_before);
  end

endmodule
