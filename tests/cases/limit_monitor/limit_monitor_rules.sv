module limit_monitor_rules
  import oic_pkg::*;
(
  input  logic                         clk_core,
  input  logic                         core_reset,
  input  logic                         dac_valid,
  input  logic [CORR_WIDTH*LANES-1:0]  dac_corr,
  input  logic                         register_write,
  input  logic [15:0]                  access_addr,
  input  logic [15:0]                  access_wdata
);

  localparam logic [15:0] EVENTS_ADDRESS = 16'h0003;
  localparam logic [15:0] COUNT_ADDRESS = 16'h000A;

  logic [31:0] read_data;

  oic_limit_monitor monitor (
    .clk_core       (clk_core),
    .core_reset     (core_reset),
    .dac_valid      (dac_valid),
    .dac_corr       (dac_corr),
    .register_write (register_write),
    .access_addr    (access_addr),
    .access_wdata   (access_wdata),
    .read_data      (read_data)
  );

  logic [LANES-1:0] events;
  logic [15:0]      count;

  assign events = monitor.limit_events;
  assign count = monitor.limit_count;

  // hits of the block sent at this edge
  logic [LANES-1:0] hits;
  logic             events_write;
  logic             count_write;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      hits[lane] = dac_valid & (dac_corr[8*lane +: 8] inside {8'h00, 8'hFF});
    end
  end

  assign events_write = register_write & (access_addr == EVENTS_ADDRESS);
  assign count_write = register_write & (access_addr == COUNT_ADDRESS);

  // the cycle of the access (edge p) and the block sent one edge before it
  logic [1:0]       history = 2'd0;
  logic             access_reset;
  logic             access_events_write;
  logic             access_count_write;
  logic [15:0]      access_data;
  logic [LANES-1:0] access_events;
  logic [15:0]      access_count;
  logic             access_valid;
  logic [LANES-1:0] access_hits;
  logic             earlier_valid;
  logic [LANES-1:0] earlier_hits;

  always_ff @(posedge clk_core) begin
    if (history != 2'd2) begin
      history <= history + 2'd1;
    end
    access_reset <= core_reset;
    access_events_write <= events_write;
    access_count_write <= count_write;
    access_data <= access_wdata;
    access_events <= events;
    access_count <= count;
    access_valid <= dac_valid;
    access_hits <= hits;
    earlier_valid <= access_valid;
    earlier_hits <= access_hits;
  end

  // each check compares the registers from edge p + 1 with an access performed in the cycle of
  // edge p and the block sent at edge p - 1
  logic checked;

  assign checked = (history == 2'd2) & ~access_reset;

  always_comb begin
`ifdef CLEAR_MEETS_SET
    if (checked & access_events_write) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (access_data[lane]) begin
          assert (events[lane] == earlier_hits[lane]);
        end
      end
    end
`endif

`ifdef WRITE_MEETS_INCREMENT
    if (checked & access_count_write) begin
      assert (count == access_data);
    end
`endif

`ifdef SATURATION
    if (checked & ~access_count_write) begin
      if (access_count == 16'hFFFF) begin
        assert (count == 16'hFFFF);
      end else begin
        assert ((count == access_count) | (count == access_count + 16'd1));
      end
    end
`endif

    // a block sent at edge e reaches both registers at edge e + 2 and not before
`ifdef HIT_TIMING
    if (checked) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (earlier_hits[lane]) begin
          assert (events[lane]);
        end
        if (~earlier_hits[lane] & ~access_events[lane]) begin
          assert (~events[lane]);
        end
      end
      if (~access_count_write & (access_count != 16'hFFFF)) begin
        assert (count == access_count + 16'((earlier_hits != '0) ? 1 : 0));
      end
    end
`endif

`ifdef INVALID_BLOCKS
    if (checked & ~earlier_valid & ~access_events_write & ~access_count_write) begin
      assert (events == access_events);
      assert (count == access_count);
    end
`endif

`ifdef CORE_RESET
    if ((history != 2'd0) & access_reset) begin
      assert (events == '0);
      assert (count == '0);
    end
`endif

`ifdef READ_WORD
    if (access_addr == EVENTS_ADDRESS) begin
      assert (read_data == {1'b1, 23'b0, events});
    end else if (access_addr == COUNT_ADDRESS) begin
      assert (read_data == {16'b0, count});
    end else begin
      assert (read_data == '0);
    end
`endif
  end

endmodule
