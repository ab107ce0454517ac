`timescale 1ns / 1ps

module reset_xprop_tb;

  // clocks and minimum reset lengths (Escalante-OIC plan, Clocks, resets and modes)
  localparam real CORE_PERIOD_NS = 0.8;
  localparam real REGISTER_PERIOD_NS = 4.0;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int REGISTER_RESET_CYCLES = 4;

  // With +order=register_first the core reset ends 3.2 ns after the register reset, so that the
  // register side is already out of reset while the core is still in it.
  localparam int CORE_LATE_RESET_CYCLES = 24;

  // The control outputs, and the rising edge after its reset falls from which each must be known
  // and low (Escalante-OIC interface, Resets). thru_out_valid is left out, since the pass-through
  // stages have no reset by design and carry the adjacent channel's valid; scan_out too, since in
  // func mode it shows the last flop of each chain, often a data register. reg_ack may rise once
  // the first request is made, but must stay known.
  localparam int DAC_VALID_FROM = 4;
  localparam int REG_ACK_FROM = REGISTER_RESET_CYCLES;

  // access after both resets (Escalante-OIC interface, Register map)
  localparam logic [15:0] OBS_ALIGN_ADDRESS = 16'h0009;
  localparam logic [31:0] OBS_ALIGN_WORD = 32'h0000_05A3;
  localparam int HANDSHAKE_CYCLES = 64;

  localparam int IDLE_CYCLES = 100;
  localparam int SETTLE_CYCLES = 8;
  localparam int REPORTED = 10;

  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n;
  logic rst_reg_n;

  logic        reg_req = 1'b0;
  logic        reg_we = 1'bx;
  logic [15:0] reg_addr = 'x;
  logic [31:0] reg_wdata = 'x;

  logic         thru_out_valid;
  logic [127:0] thru_out_data;
  logic         dac_valid;
  logic [127:0] dac_code;
  logic [63:0]  dac_corr;
  logic         reg_ack;
  logic [31:0]  reg_rdata;

  // No sample, pass-through word or observation is valid, and the register port makes one write
  // and one read after both resets. Data inputs stay unknown whenever nothing qualifies them.
  oic_top dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .clk_reg        (clk_reg),
    .rst_reg_n      (rst_reg_n),
    .smp_valid      (1'b0),
    .smp_code       ('x),
    .thru_in_valid  (1'b0),
    .thru_in_data   ('x),
    .thru_out_valid (thru_out_valid),
    .thru_out_data  (thru_out_data),
    .dac_valid      (dac_valid),
    .dac_code       (dac_code),
    .dac_corr       (dac_corr),
    .obs_valid      (1'b0),
    .obs_data       ('x),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       ()
  );

  always #(CORE_PERIOD_NS / 2) clk_core = ~clk_core;
  always #(REGISTER_PERIOD_NS / 2) clk_reg = ~clk_reg;

  string order;
  int core_reset_cycles = -1;
  int register_reset_cycles = -1;
  int core_edges = 0;
  int register_edges = 0;
  int failures = 0;
  int dac_valid_known = -1;
  int reg_ack_known = -1;
  int dac_code_known = -1;
  int core_release_edge = -1;
  bit request_made = 1'b0;
  bit reading = 1'b0;
  int read_samples = 0;

  // order of release
  initial begin
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    if (!$value$plusargs("order=%s", order)) begin
      order = "(none)";
    end
    case (order)
      "core_first": begin
        core_reset_cycles = CORE_RESET_CYCLES;
        register_reset_cycles = REGISTER_RESET_CYCLES;
      end
      "register_first": begin
        core_reset_cycles = CORE_LATE_RESET_CYCLES;
        register_reset_cycles = REGISTER_RESET_CYCLES;
      end
      default: begin
        $error("XPROP FAIL: +order is %s, not core_first or register_first", order);
        $finish;
      end
    endcase
    $display("order %s: rst_core_n rises after %0d clk_core cycles, rst_reg_n after %0d clk_reg cycles",
             order, core_reset_cycles, register_reset_cycles);
  end

  always @(posedge clk_core) begin
    core_edges <= core_edges + 1;
  end

  always @(posedge clk_reg) begin
    register_edges <= register_edges + 1;
  end

  always @(negedge clk_core) begin
    if (core_edges == core_reset_cycles) begin
      rst_core_n <= 1'b1;
      core_release_edge <= core_edges;
    end
  end

  always @(negedge clk_reg) begin
    if (register_edges == register_reset_cycles) begin
      rst_reg_n <= 1'b1;
    end
  end

  // outputs are sampled half a cycle after each rising edge
  always @(negedge clk_core) begin
    if (dac_valid !== 1'b0) begin
      dac_valid_known <= -1;
      if (core_edges >= DAC_VALID_FROM) begin
        failures <= failures + 1;
        if (failures < REPORTED) begin
          $display("dac_valid is %b after clk_core edge %0d", dac_valid, core_edges);
        end
      end
    end else if (dac_valid_known < 0) begin
      dac_valid_known <= core_edges;
    end
    if ($isunknown(dac_code)) begin
      dac_code_known <= -1;
    end else if (dac_code_known < 0) begin
      dac_code_known <= core_edges;
    end
  end

  always @(negedge clk_reg) begin
    if ($isunknown(reg_ack) || (!request_made && reg_ack !== 1'b0)) begin
      reg_ack_known <= -1;
      if (register_edges >= REG_ACK_FROM) begin
        failures <= failures + 1;
        if (failures < REPORTED) begin
          $display("reg_ack is %b after clk_reg edge %0d%s", reg_ack, register_edges,
                   request_made ? "" : ", before the first request");
        end
      end
    end else if (reg_ack_known < 0) begin
      reg_ack_known <= register_edges;
    end
  end

  always @(negedge clk_reg) begin
    if (reading && reg_ack === 1'b1) begin
      read_samples <= read_samples + 1;
      if (reg_rdata !== OBS_ALIGN_WORD) begin
        failures <= failures + 1;
        if (failures < REPORTED) begin
          $display("reg_rdata is %h with reg_ack high for the read, after clk_reg edge %0d", reg_rdata, register_edges);
        end
      end
    end
  end

  logic [31:0] read_word = 'x;

  // Four-phase handshake on OBS_ALIGN, driven and sampled at the falling edge of clk_reg. Each
  // edge of reg_ack is waited for at most HANDSHAKE_CYCLES cycles.
  task automatic handshake(input logic write, output bit complete);
    string kind;
    int cycles;

    kind = write ? "write" : "read";
    @(negedge clk_reg);
    reg_we = write;
    reg_addr = OBS_ALIGN_ADDRESS;
    reg_wdata = write ? OBS_ALIGN_WORD : 'x;
    reg_req = 1'b1;
    request_made = 1'b1;
    reading = !write;

    cycles = 0;
    while (reg_ack !== 1'b1 && cycles < HANDSHAKE_CYCLES) begin
      @(negedge clk_reg);
      cycles++;
    end
    if (!write) begin
      read_word = reg_rdata;
    end
    complete = reg_ack === 1'b1;
    if (!complete) begin
      $display("handshake: no rise of reg_ack within %0d clk_reg cycles of the %s request (reg_ack is %b)",
               HANDSHAKE_CYCLES, kind, reg_ack);
      return;
    end

    reg_req = 1'b0;
    reg_we = 1'bx;
    reg_addr = 'x;
    reg_wdata = 'x;
    cycles = 0;
    while (reg_ack !== 1'b0 && cycles < HANDSHAKE_CYCLES) begin
      @(negedge clk_reg);
      cycles++;
    end
    reading = 1'b0;
    complete = reg_ack === 1'b0;
    if (!complete) begin
      $display("handshake: no fall of reg_ack within %0d clk_reg cycles after the %s (reg_ack is %b)",
               HANDSHAKE_CYCLES, kind, reg_ack);
    end
  endtask

  function automatic string edge_text(int edge_number);
    return edge_number < 0 ? "never" : $sformatf("%0d", edge_number);
  endfunction

  bit write_done = 1'b0;
  bit read_done = 1'b0;

  initial begin
    wait (rst_core_n === 1'b1 && rst_reg_n === 1'b1);
    handshake(1'b1, write_done);
    if (write_done) begin
      handshake(1'b0, read_done);
    end

    repeat (SETTLE_CYCLES) @(negedge clk_reg);
    wait (core_edges >= core_release_edge + IDLE_CYCLES);
    @(negedge clk_core);
    #0;
    $display("dac_valid known and low from clk_core edge %s (required from %0d)", edge_text(dac_valid_known), DAC_VALID_FROM);
    $display("reg_ack known from clk_reg edge %s and low until the first request (required from %0d)",
             edge_text(reg_ack_known), REG_ACK_FROM);
    $display("dac_code known from clk_core edge %s (data, not judged)", edge_text(dac_code_known));
    $display("%0d clk_core and %0d clk_reg edges run", core_edges, register_edges);
    $display("OBS_ALIGN write of %h %s, read %s, returned %h in %0d samples with reg_ack high (expected %h)",
             OBS_ALIGN_WORD, write_done ? "completed" : "not completed", read_done ? "completed" : "not completed",
             read_word, read_samples, OBS_ALIGN_WORD);
    if (failures != 0 || dac_valid_known < 0 || reg_ack_known < 0 || !write_done || !read_done
        || read_samples == 0 || read_word !== OBS_ALIGN_WORD) begin
      $error("XPROP FAIL: order %s, %0d samples of a control output or read data unknown or wrong, handshakes %s",
             order, failures, (write_done && read_done) ? "completed" : "not completed");
    end else begin
      $display("XPROP PASS");
    end
    $finish;
  end

endmodule
