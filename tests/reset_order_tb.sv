module reset_order_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // reset lengths and clk_reg period (Escalante-OIC integration, Resets)
  localparam int CORE_RESET_CYCLES = 8;
  localparam int REGISTER_RESET_CYCLES = 4;
  localparam real REGISTER_PERIOD_NS = 4.0;

  // OBS_ALIGN holds delay [7:0] and offset [10:8], reset value 0
  localparam logic [15:0] OBS_ALIGN_ADDRESS = 16'h0009;
  localparam logic [31:0] OBS_ALIGN_RESET = 32'h0000_0000;
  localparam logic [31:0] FIRST_WORD = 32'h0000_03a5;
  localparam logic [31:0] ABANDONED_WORD = 32'h0000_07ff;
  localparam logic [31:0] LAST_WORD = 32'h0000_045a;

  // A core reset that ends before the third clk_core edge after rst_reg_n falls may still let the
  // abandoned write through, so shorter releases have no single expected outcome and are refused.
  localparam int FIRST_DEFINED_RELEASE = 3;

  localparam int HANDSHAKE_CYCLES = 64;
  localparam int PENDING_CYCLES = 6;

  logic        clk_core;
  logic        clk_reg;
  logic        rst_core_n;
  logic        rst_reg_n;
  logic        reg_req;
  logic        reg_we;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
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

  real period_ns;
  real register_phase_ns;
  int  release_cycles;
  int  error_count;
  bit  watch_abandoned;

  // reporting
  function automatic void fail(string message);
    error_count++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
  endfunction

  task automatic finish_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", error_count);
    end
    // The caller is held here, since the run only ends after the current time step.
    $finish;
    wait (1'b0);
  endtask

  // run settings, every one required
  function automatic bit read_settings();
    if (!$value$plusargs("core_release=%d", release_cycles)) begin
      fail("missing +core_release=<clk_core edges after the fall of rst_reg_n>");
    end else if (!$value$plusargs("reg_phase_ns=%f", register_phase_ns)) begin
      fail("missing +reg_phase_ns=<first rising edge of clk_reg>");
    end else if (!$value$plusargs("period_ns=%f", period_ns)) begin
      fail("missing +period_ns=<clk_core period>");
    end else if (period_ns <= 0.0) begin
      fail($sformatf("clk_core period %0.3f ns", period_ns));
    end else if (register_phase_ns <= 0.0 || register_phase_ns >= REGISTER_PERIOD_NS) begin
      fail($sformatf("clk_reg phase %0.3f ns outside (0, %0.1f)", register_phase_ns, REGISTER_PERIOD_NS));
    end else if (release_cycles < FIRST_DEFINED_RELEASE) begin
      fail($sformatf("core release %0d: before clk_core edge %0d either outcome is allowed", release_cycles,
                     FIRST_DEFINED_RELEASE));
    end
    return error_count == 0;
  endfunction

  // clocks
  task automatic run_core_clock();
    clk_core = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk_core = ~clk_core;
    end
  endtask

  task automatic run_register_clock();
    clk_reg = 1'b0;
    #(register_phase_ns);
    forever begin
      clk_reg = ~clk_reg;
      #(REGISTER_PERIOD_NS / 2.0);
    end
  endtask

  // four-phase access, driven and sampled at the falling edge of clk_reg
  task automatic wait_acknowledge(logic level, string what);
    int cycles;
    cycles = 0;
    while (reg_ack !== level) begin
      if (cycles == HANDSHAKE_CYCLES) begin
        fail($sformatf("reg_ack not %b within %0d clk_reg cycles (%s)", level, HANDSHAKE_CYCLES, what));
        finish_run();
      end
      @(negedge clk_reg);
      cycles++;
    end
  endtask

  task automatic access(logic write, logic [15:0] address, logic [31:0] data, output logic [31:0] read_data);
    string what;
    if (write) begin
      what = $sformatf("write of %h", address);
    end else begin
      what = $sformatf("read of %h", address);
    end
    @(negedge clk_reg);
    wait_acknowledge(1'b0, {what, ", before the request"});
    reg_we = write;
    reg_addr = address;
    reg_wdata = write ? data : '0;
    @(negedge clk_reg);
    reg_req = 1'b1;
    wait_acknowledge(1'b1, what);
    read_data = reg_rdata;
    reg_req = 1'b0;
    wait_acknowledge(1'b0, {what, ", after the request fell"});
  endtask

  task automatic write_register(logic [15:0] address, logic [31:0] data);
    logic [31:0] unused;
    access(1'b1, address, data, unused);
  endtask

  task automatic expect_register(logic [15:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    access(1'b0, address, '0, data);
    if (data !== expected) fail($sformatf("%s: %h reads %h, expected %h", what, address, data, expected));
  endtask

  // the abandoned write must never be acknowledged
  always @(posedge reg_ack) begin
    if (watch_abandoned) fail("reg_ack rose for the abandoned write");
  end

  // power-up with both resets low from time 0, each released after its minimum length
  task automatic power_up();
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk_core);
        @(negedge clk_core);
        rst_core_n = 1'b1;
      end
      begin
        #(REGISTER_RESET_CYCLES * REGISTER_PERIOD_NS);
        @(negedge clk_reg);
        rst_reg_n = 1'b1;
      end
    join
  endtask

  // Write while the core is in reset, then withdraw it with a register reset. rst_core_n rises half
  // a clk_core period after the K-th clk_core edge that follows the fall of rst_reg_n.
  task automatic abandoned_write();
    @(negedge clk_core);
    rst_core_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge clk_core);

    @(negedge clk_reg);
    wait_acknowledge(1'b0, "abandoned write, before the request");
    reg_we = 1'b1;
    reg_addr = OBS_ALIGN_ADDRESS;
    reg_wdata = ABANDONED_WORD;
    @(negedge clk_reg);
    reg_req = 1'b1;
    watch_abandoned = 1'b1;
    repeat (PENDING_CYCLES) @(negedge clk_reg);

    rst_reg_n = 1'b0;
    reg_req = 1'b0;
    fork
      begin
        repeat (REGISTER_RESET_CYCLES) @(negedge clk_reg);
        rst_reg_n = 1'b1;
      end
      begin
        repeat (release_cycles) @(posedge clk_core);
        @(negedge clk_core);
        if (rst_reg_n !== 1'b0) fail("rst_core_n would rise after rst_reg_n, the resets no longer overlap");
        rst_core_n = 1'b1;
      end
    join
  endtask

  initial begin
    error_count = 0;
    watch_abandoned = 1'b0;
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    clk_core = 1'b0;
    clk_reg = 1'b0;

    if (!read_settings()) finish_run();
    $display("clk_core %0.3f ns, clk_reg phase %0.3f ns, rst_core_n rises after clk_core edge %0d of the register reset",
             period_ns, register_phase_ns, release_cycles);

    fork
      run_core_clock();
      run_register_clock();
    join_none

    // power-up and a normal access
    power_up();
    expect_register(OBS_ALIGN_ADDRESS, OBS_ALIGN_RESET, "reset value after power-up");
    write_register(OBS_ALIGN_ADDRESS, FIRST_WORD);
    expect_register(OBS_ALIGN_ADDRESS, FIRST_WORD, "read-back after power-up");

    // both resets meet a write that the core has not performed
    abandoned_write();
    watch_abandoned = 1'b0;
    expect_register(OBS_ALIGN_ADDRESS, OBS_ALIGN_RESET, "first read after both resets");

    write_register(OBS_ALIGN_ADDRESS, LAST_WORD);
    expect_register(OBS_ALIGN_ADDRESS, LAST_WORD, "read-back after both resets");
    finish_run();
  end

  // watchdog
  initial begin
    #5us;
    fail("watchdog, the run did not finish");
    finish_run();
  end

endmodule
