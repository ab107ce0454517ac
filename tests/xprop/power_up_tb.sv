`timescale 1ns / 1ps

module power_up_tb;

  // clocks and minimum reset lengths (Escalante-OIC plan, Clocks, resets and modes)
  localparam real CORE_PERIOD_NS = 0.8;
  localparam real REGISTER_PERIOD_NS = 4.0;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int REGISTER_RESET_CYCLES = 4;

  // OBS_ALIGN and its reset value (Escalante-OIC interface, Register map)
  localparam logic [15:0] OBS_ALIGN_ADDRESS = 16'h0009;
  localparam logic [31:0] OBS_ALIGN_RESET = 32'h0000_0000;

  // power-up state of the bridge: a write of 0x7FF to OBS_ALIGN forwarded, not yet acknowledged
  localparam logic [31:0] HELD_WORD = 32'h0000_07FF;

  localparam int HANDSHAKE_CYCLES = 64;
  localparam int SETTLE_CYCLES = 8;

  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_reg_n = 1'b0;

  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  oic_top dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .clk_reg        (clk_reg),
    .rst_reg_n      (rst_reg_n),
    .smp_valid      (1'b0),
    .smp_code       ('0),
    .thru_in_valid  (1'b0),
    .thru_in_data   ('0),
    .thru_out_valid (),
    .thru_out_data  (),
    .dac_valid      (),
    .dac_code       (),
    .dac_corr       (),
    .obs_valid      (1'b0),
    .obs_data       ('0),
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

  int core_edges = 0;
  int register_edges = 0;
  bit request_made = 1'b0;
  bit state_set = 1'b0;
  int unrequested = 0;

  // Every other flop starts at zero from the simulator. The bridge's flops are forced before the
  // first clock edge and released, so that each keeps its value until its next assignment.
  initial begin
    force dut.u_register_bridge.forward_request = 1'b1;
    force dut.u_register_bridge.acknowledge = 1'b0;
    force dut.u_register_bridge.held_write = 1'b1;
    force dut.u_register_bridge.held_addr = OBS_ALIGN_ADDRESS;
    force dut.u_register_bridge.held_wdata = HELD_WORD;
    #(CORE_PERIOD_NS / 8);
    release dut.u_register_bridge.forward_request;
    release dut.u_register_bridge.acknowledge;
    release dut.u_register_bridge.held_write;
    release dut.u_register_bridge.held_addr;
    release dut.u_register_bridge.held_wdata;
    #(CORE_PERIOD_NS / 8);
    $display("power-up state at %0.2f ns: forward_request %b, acknowledge %b, held_write %b, held_addr %h, held_wdata %h",
             $realtime, dut.u_register_bridge.forward_request, dut.u_register_bridge.acknowledge,
             dut.u_register_bridge.held_write, dut.u_register_bridge.held_addr, dut.u_register_bridge.held_wdata);
    state_set = dut.u_register_bridge.forward_request === 1'b1 && dut.u_register_bridge.acknowledge === 1'b0
        && dut.u_register_bridge.held_write === 1'b1 && dut.u_register_bridge.held_addr === OBS_ALIGN_ADDRESS
        && dut.u_register_bridge.held_wdata === HELD_WORD;
  end

  // both resets low from time 0, each released after exactly its minimum length
  always @(posedge clk_core) begin
    core_edges <= core_edges + 1;
  end

  always @(posedge clk_reg) begin
    register_edges <= register_edges + 1;
  end

  always @(negedge clk_core) begin
    if (core_edges == CORE_RESET_CYCLES) begin
      rst_core_n <= 1'b1;
    end
  end

  always @(negedge clk_reg) begin
    if (register_edges == REGISTER_RESET_CYCLES) begin
      rst_reg_n <= 1'b1;
    end
  end

  // accesses that the core performs before the master's first request
  always @(negedge clk_core) begin
    if (!request_made && dut.u_register_bridge.access_valid === 1'b1 && dut.u_register_bridge.access_done === 1'b1) begin
      unrequested <= unrequested + 1;
      $display("unrequested %s of %h at %h performed at clk_core edge %0d (%0.2f ns), rst_reg_n %b",
               dut.u_register_bridge.access_write ? "write" : "read", dut.u_register_bridge.access_wdata,
               dut.u_register_bridge.access_addr, core_edges + 1, $realtime + CORE_PERIOD_NS / 2, rst_reg_n);
    end
  end

  // Four-phase read of OBS_ALIGN, driven and sampled at the falling edge of clk_reg. Each edge of
  // reg_ack is waited for at most HANDSHAKE_CYCLES cycles.
  logic [31:0] read_word = 'x;
  bit read_done = 1'b0;
  int cycles;

  initial begin
    wait (rst_core_n === 1'b1 && rst_reg_n === 1'b1);
    @(negedge clk_reg);
    reg_we = 1'b0;
    reg_addr = OBS_ALIGN_ADDRESS;
    reg_req = 1'b1;
    request_made = 1'b1;

    cycles = 0;
    while (reg_ack !== 1'b1 && cycles < HANDSHAKE_CYCLES) begin
      @(negedge clk_reg);
      cycles++;
    end
    read_word = reg_rdata;
    if (reg_ack !== 1'b1) begin
      $display("handshake: no rise of reg_ack within %0d clk_reg cycles of the read request (reg_ack is %b)",
               HANDSHAKE_CYCLES, reg_ack);
    end else begin
      reg_req = 1'b0;
      cycles = 0;
      while (reg_ack !== 1'b0 && cycles < HANDSHAKE_CYCLES) begin
        @(negedge clk_reg);
        cycles++;
      end
      read_done = reg_ack === 1'b0;
      if (!read_done) begin
        $display("handshake: no fall of reg_ack within %0d clk_reg cycles after the read (reg_ack is %b)",
                 HANDSHAKE_CYCLES, reg_ack);
      end
    end

    repeat (SETTLE_CYCLES) @(negedge clk_reg);
    $display("%0d clk_core and %0d clk_reg edges run", core_edges, register_edges);
    $display("OBS_ALIGN read after power-up returned %h (reset value %h), %0d accesses performed without a request",
             read_word, OBS_ALIGN_RESET, unrequested);
    if (!state_set) begin
      $error("POWER-UP FAIL: the bridge did not start in the power-up state");
    end else if (!read_done || read_word !== OBS_ALIGN_RESET || unrequested != 0) begin
      $error("POWER-UP FAIL: %0d accesses performed without a request, OBS_ALIGN read %s with %h",
             unrequested, read_done ? "completed" : "not completed", read_word);
    end else begin
      $display("POWER-UP PASS");
    end
    $finish;
  end

endmodule
