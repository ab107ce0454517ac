module oic_limit_monitor
  import oic_pkg::*;
(
  input  logic                         clk_core,
  input  logic                         core_reset,

  // DAC output register
  input  logic                         dac_valid,
  input  logic [CORR_WIDTH*LANES-1:0]  dac_corr,

  // access from the bridge
  input  logic                         register_write,
  input  logic [15:0]                  access_addr,
  input  logic [15:0]                  access_wdata,
  output logic [31:0]                  read_data
);

  localparam logic [15:0] EVENTS_ADDRESS = 16'h0003;
  localparam logic [15:0] COUNT_ADDRESS = 16'h000A;
  localparam logic [15:0] COUNT_LIMIT = 16'hFFFF;

  logic [LANES-1:0] lane_hit;
  logic [LANES-1:0] limit_events;
  logic [15:0]      limit_count;
  logic             events_write;
  logic             count_write;
  logic             count_step;

  // limit hits per lane
  // no reset: dac_valid clears at the first edge of a core reset and stays low through it, so the
  // hits are clear before the reset ends
  always_ff @(posedge clk_core) begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_hit[lane] <= dac_valid & ((dac_corr[CORR_WIDTH*lane +: CORR_WIDTH] == '0) | (dac_corr[CORR_WIDTH*lane +: CORR_WIDTH] == '1));
    end
  end

  // write decode
  assign events_write = register_write & (access_addr == EVENTS_ADDRESS);
  assign count_write = register_write & (access_addr == COUNT_ADDRESS);
  assign count_step = (lane_hit != '0) & (limit_count != COUNT_LIMIT);

  // sticky events and count
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      limit_events <= '0;
      limit_count <= '0;
    end else begin
      if (events_write) begin
        limit_events <= (limit_events & ~access_wdata[LANES-1:0]) | lane_hit;
      end else begin
        limit_events <= limit_events | lane_hit;
      end
      if (count_write) begin
        limit_count <= access_wdata;
      end else if (count_step) begin
        limit_count <= limit_count + 16'd1;
      end
    end
  end

  // read word
  always_comb begin
    case (access_addr)
      EVENTS_ADDRESS: begin
        read_data = {1'b1, 23'b0, limit_events};
      end
      COUNT_ADDRESS: begin
        read_data = {16'b0, limit_count};
      end
      default: begin
        read_data = '0;
      end
    endcase
  end

endmodule
