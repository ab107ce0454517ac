module oic_top (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_reg,
  input  logic         rst_reg_n,
  input  logic         smp_valid,
  input  logic [127:0] smp_code,
  input  logic         thru_in_valid,
  input  logic [127:0] thru_in_data,
  output logic         thru_out_valid,
  output logic [127:0] thru_out_data,
  output logic         dac_valid,
  output logic [127:0] dac_code,
  output logic [63:0]  dac_corr,
  input  logic         obs_valid,
  input  logic [95:0]  obs_data,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  input  logic         scan_en,
  input  logic [47:0]  scan_in,
  output logic [47:0]  scan_out
);

  logic [1:0] core_reset;
  logic [1:0] register_reset;

  always_ff @(posedge clk_core) begin
    core_reset <= {core_reset[0], ~rst_core_n};
  end

  always_ff @(posedge clk_reg) begin
    register_reset <= {register_reset[0], ~rst_reg_n};
  end

  always_ff @(posedge clk_core) begin
    if (core_reset[1]) begin
      dac_valid <= 1'b0;
    end else begin
      dac_valid <= smp_valid;
    end
    dac_code <= smp_code;
    dac_corr <= smp_code[63:0];
    thru_out_valid <= thru_in_valid;
    thru_out_data <= thru_in_data;
  end

  always_ff @(posedge clk_reg) begin
    if (register_reset[1]) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= reg_req;
    end
    if (reg_req & reg_we & ~reg_ack) begin
      reg_rdata <= reg_wdata;
    end
  end

  assign scan_out = '0;

endmodule
