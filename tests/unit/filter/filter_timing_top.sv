// Timing harness that feeds the filter unit from registers, as the crossbar's output stage does.
module filter_timing_top
  import scp_pkg::*;
#(
  parameter int MULT_PER_SC = 4,
  parameter int SLOTS       = 2,
  parameter int BANK_STAGE  = 0,
  parameter int PED_STAGE   = 0,
  parameter int MULT_PIPE   = 0,
  parameter int SAT_STAGE   = 0,
  parameter int OK_LAG      = 0,
  parameter int CELL_RESETS = 12,
  parameter int CELL_VALIDS = 8
) (
  input  logic                              clk_proc,
  input  logic                              rst_proc,
  input  logic [CELL_RESETS-1:0]            rst_cells,
  input  logic                              rst_regs,
  input  logic                              xing_start,

  // CROSSBAR SIDE
  input  logic                              xb_valid_in,
  input  logic [XNUM_W-1:0]                 xb_xnum_in,
  input  logic [CELLS-1:0][SAMPLE_W-1:0]    xb_sample_in,
  input  logic [CELLS-1:0]                  xb_ok_in,

  // SELECTION SIDE
  output logic                              fa_valid,
  output logic                              fa_valid_early,
  output logic [XNUM_W-1:0]                 fa_xnum,
  output logic [CELLS-1:0][E_W-1:0]         fa_e,
  output logic [CELLS-1:0][ET_W-1:0]        fa_et,
  output logic [CELLS-1:0]                  fa_bad,
  output logic [CELLS-1:0][SAMPLE_W-1:0]    fa_sample,
  output logic                              fa_bank,
  output logic                              fa_mixed,
  output logic                              fa_restored,

  // REGISTER PAGE
  input  logic                              clk_eth,
  input  logic                              rst_eth,
  input  logic                              reg_req,
  input  logic                              reg_wr,
  input  logic [15:0]                       reg_addr,
  input  logic [31:0]                       reg_wdata,
  output logic                              reg_ack,
  output logic                              reg_err,
  output logic [31:0]                       reg_rdata
);

  // CROSSBAR OUTPUT REGISTERS
  logic                           xb_valid;
  logic [CELL_VALIDS-1:0]         xb_valid_cells;
  logic [XNUM_W-1:0]              xb_xnum;
  logic [CELLS-1:0][SAMPLE_W-1:0] xb_sample;
  logic [CELLS-1:0]               xb_ok;

  always_ff @(posedge clk_proc) begin
    xb_xnum   <= xb_xnum_in;
    xb_sample <= xb_sample_in;
    xb_ok     <= xb_ok_in;
  end

  always_ff @(posedge clk_proc or posedge rst_proc)
    if (rst_proc) xb_valid <= 1'b0;
    else          xb_valid <= xb_valid_in;

  copy_reg #(.WIDTH(CELL_VALIDS)) valid_copy (
    .clk(clk_proc), .d({CELL_VALIDS{xb_valid_in && !rst_proc}}), .q(xb_valid_cells));

  filter_unit #(
    .MULT_PER_SC (MULT_PER_SC),
    .SLOTS       (SLOTS),
    .BANK_STAGE  (BANK_STAGE),
    .PED_STAGE   (PED_STAGE),
    .MULT_PIPE   (MULT_PIPE),
    .SAT_STAGE   (SAT_STAGE),
    .OK_LAG      (OK_LAG),
    .CELL_RESETS (CELL_RESETS),
    .CELL_VALIDS (CELL_VALIDS)
  ) filter (.*);

endmodule
