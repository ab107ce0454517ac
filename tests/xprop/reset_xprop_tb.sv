`timescale 1ns / 1ps

module reset_xprop_tb;

  // clocks and minimum reset lengths (Escalante-OIC plan, Clocks, resets and modes)
  localparam real CORE_PERIOD_NS = 0.8;
  localparam real REGISTER_PERIOD_NS = 4.0;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int REGISTER_RESET_CYCLES = 4;

  // The control outputs, and the rising edge after its reset falls from which each must be known
  // and low (Escalante-OIC interface, Resets). thru_out_valid is left out, since the pass-through
  // stages have no reset by design and carry the adjacent channel's valid; scan_out too, since in
  // func mode it shows the last flop of each chain, often a data register.
  localparam int DAC_VALID_FROM = 4;
  localparam int REG_ACK_FROM = REGISTER_RESET_CYCLES;

  localparam int IDLE_CYCLES = 100;
  localparam int REPORTED = 10;

  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n;
  logic rst_reg_n;

  logic         thru_out_valid;
  logic [127:0] thru_out_data;
  logic         dac_valid;
  logic [127:0] dac_code;
  logic [63:0]  dac_corr;
  logic         reg_ack;
  logic [31:0]  reg_rdata;

  // Idle: no sample, pass-through word, observation or register request is valid. Data inputs
  // stay unknown, since nothing qualifies them.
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
    .reg_req        (1'b0),
    .reg_we         (1'bx),
    .reg_addr       ('x),
    .reg_wdata      ('x),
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
  int failures = 0;
  int dac_valid_known = -1;
  int reg_ack_known = -1;
  int dac_code_known = -1;
  int core_release_edge = -1;

  // both resets fall at the start and rise after their minimum number of rising edges
  initial begin
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
  end

  always @(posedge clk_core) begin
    core_edges <= core_edges + 1;
  end

  always @(posedge clk_reg) begin
    register_edges <= register_edges + 1;
  end

  always @(negedge clk_core) begin
    if (core_edges == CORE_RESET_CYCLES) begin
      rst_core_n <= 1'b1;
      core_release_edge <= core_edges;
    end
  end

  always @(negedge clk_reg) begin
    if (register_edges == REGISTER_RESET_CYCLES) begin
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
    if (reg_ack !== 1'b0) begin
      reg_ack_known <= -1;
      if (register_edges >= REG_ACK_FROM) begin
        failures <= failures + 1;
        if (failures < REPORTED) begin
          $display("reg_ack is %b after clk_reg edge %0d", reg_ack, register_edges);
        end
      end
    end else if (reg_ack_known < 0) begin
      reg_ack_known <= register_edges;
    end
  end

  function automatic string edge_text(int edge_number);
    return edge_number < 0 ? "never" : $sformatf("%0d", edge_number);
  endfunction

  initial begin
    wait (core_release_edge > 0);
    repeat (IDLE_CYCLES) @(posedge clk_core);
    @(negedge clk_core);
    #0;
    $display("dac_valid known and low from clk_core edge %s (required from %0d)", edge_text(dac_valid_known), DAC_VALID_FROM);
    $display("reg_ack known and low from clk_reg edge %s (required from %0d)", edge_text(reg_ack_known), REG_ACK_FROM);
    $display("dac_code known from clk_core edge %s (data, not judged)", edge_text(dac_code_known));
    $display("%0d clk_core and %0d clk_reg edges run", core_edges, register_edges);
    if (failures != 0 || dac_valid_known < 0 || reg_ack_known < 0) begin
      $error("XPROP FAIL: %0d samples of a control output unknown or high after reset", failures);
    end else begin
      $display("XPROP PASS");
    end
    $finish;
  end

endmodule
