module oic_register_bridge (
  input  logic        clk_reg,
  input  logic        rst_reg_n,
  input  logic        clk_core,
  input  logic        core_reset,
  input  logic        scan_en,

  // register port, register clock
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // access, compute clock
  output logic        access_valid,
  output logic        access_write,
  output logic [15:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata
);

  logic        register_reset;
  logic        forward_request;
  logic        held_write;
  logic [15:0] held_addr;
  logic [31:0] held_wdata;
  logic        acknowledge;
  logic        acknowledge_sync;
  logic        request_sync;
  logic [31:0] core_rdata;
  logic        accept;
  logic        return_data;

  // register clock side
  oic_reset_sync u_register_reset_sync (
    .clk        (clk_reg),
    .reset_n_in (rst_reg_n),
    .reset_out  (register_reset)
  );

  oic_sync_bit u_acknowledge_sync (
    .clk      (clk_reg),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  // a new request waits until the acknowledge of the last one has fallen, also after a reset
  assign accept = reg_req & ~forward_request & ~reg_ack & ~acknowledge_sync;
  assign return_data = forward_request & ~reg_ack & acknowledge_sync;

  always_ff @(posedge clk_reg) begin
    if (register_reset) begin
      forward_request <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      if (accept) begin
        forward_request <= 1'b1;
      end else if (reg_ack & ~reg_req) begin
        forward_request <= 1'b0;
      end
      if (return_data) begin
        reg_ack <= 1'b1;
      end else if (~forward_request & ~acknowledge_sync) begin
        reg_ack <= 1'b0;
      end
    end
  end

  logic held_clk;
  logic rdata_clk;

  oic_clock_gate u_held_gate (
    .clk         (clk_reg),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_write <= reg_we;
    held_addr <= reg_addr;
    held_wdata <= reg_wdata;
  end

  oic_clock_gate u_rdata_gate (
    .clk         (clk_reg),
    .enable      (return_data),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    reg_rdata <= core_rdata;
  end

  // compute clock side
  logic bridge_reset;
  logic capture;
  logic capture_clk;
  logic done_clk;

  always_ff @(posedge clk_core) begin
    bridge_reset <= core_reset;
  end

  // The compute side takes no request while the register reset is in effect. Until that reset has
  // cleared the forwarded request, the request and the held word can be left from power-up, and
  // the core may leave its own reset first.
  logic register_reset_core;

  oic_reset_sync u_register_reset_core_sync (
    .clk        (clk_core),
    .reset_n_in (rst_reg_n),
    .reset_out  (register_reset_core)
  );

  oic_sync_bit u_request_sync (
    .clk      (clk_core),
    .data_in  (forward_request),
    .data_out (request_sync)
  );

  // an access is dropped when the request falls before it is performed
  assign capture = request_sync & ~register_reset_core & ~acknowledge & ~access_valid;

  always_ff @(posedge clk_core) begin
    if (bridge_reset | register_reset_core) begin
      access_valid <= 1'b0;
    end else if (~request_sync | access_done) begin
      access_valid <= 1'b0;
    end else if (~acknowledge) begin
      access_valid <= 1'b1;
    end
  end

  oic_clock_gate u_capture_gate (
    .clk         (clk_core),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    access_write <= held_write;
    access_addr <= held_addr;
    access_wdata <= held_wdata;
  end

  // the acknowledge has no reset: it falls only once the synchronized request has fallen
  always_ff @(posedge clk_core) begin
    acknowledge <= request_sync & (acknowledge | (access_valid & access_done));
  end

  oic_clock_gate u_done_gate (
    .clk         (clk_core),
    .enable      (access_valid & access_done),
    .test_enable (scan_en),
    .gated_clk   (done_clk)
  );

  always_ff @(posedge done_clk) begin
    core_rdata <= access_rdata;
  end

endmodule
