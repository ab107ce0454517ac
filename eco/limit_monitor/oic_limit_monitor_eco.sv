// The frozen top's registers are scan flops with a QN output only, so the monitor's cells join
// each register's complement and the glue turns it back. The read word joins the released read
// data at the read data register's D pins, which the glue's outputs take over. Only bits 15 to 0
// and 31 of the read word can be set.
module oic_limit_monitor_eco
  import oic_pkg::*;
(
  input  logic                         clk_core,
  input  logic                         core_reset_qn,
  input  logic                         dac_valid_qn,
  input  logic [CORR_WIDTH*LANES-1:0]  dac_corr_qn,
  input  logic [2:0]                   state_qn,
  input  logic                         access_valid_qn,
  input  logic                         access_write_qn,
  input  logic [15:0]                  access_addr_qn,
  input  logic [15:0]                  access_wdata_qn,
  input  logic [15:0]                  released_rdata_low,
  input  logic                         released_rdata_top,
  output logic [15:0]                  read_data_low,
  output logic                         read_data_top
);

  // the register block's EXECUTE state
  localparam logic [2:0] EXECUTE = 3'd2;

  logic        register_write;
  logic [31:0] monitor_rdata;

  assign register_write = (~state_qn == EXECUTE) & ~access_valid_qn & ~access_write_qn;

  oic_limit_monitor u_limit_monitor (
    .clk_core       (clk_core),
    .core_reset     (~core_reset_qn),
    .dac_valid      (~dac_valid_qn),
    .dac_corr       (~dac_corr_qn),
    .register_write (register_write),
    .access_addr    (~access_addr_qn),
    .access_wdata   (~access_wdata_qn),
    .read_data      (monitor_rdata)
  );

  assign read_data_low = released_rdata_low | monitor_rdata[15:0];
  assign read_data_top = released_rdata_top | monitor_rdata[31];

endmodule
