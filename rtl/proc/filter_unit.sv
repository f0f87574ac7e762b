// Filter array with its register page, as placed in the processing path.
module filter_unit
  import scp_pkg::*;
#(
  parameter int MULT_PER_SC = 3,
  parameter int SLOTS       = 3,
  parameter int BANK_STAGE  = 0,
  parameter int PED_STAGE   = 1,
  parameter int MULT_PIPE   = 0,
  parameter int SAT_STAGE   = 1,
  parameter int OK_LAG      = 1,
  parameter int XNUM_LEAD   = 16,
  parameter int CELL_RESETS = 9,
  parameter int CELL_VALIDS = 1
) (
  input  logic                              clk_proc,
  input  logic                              rst_proc,
  input  logic [CELL_RESETS-1:0]            rst_cells,       // copies of rst_proc for the supercells
  input  logic                              rst_regs,        // copy of rst_proc for the register page
  input  logic                              xing_start,

  input  logic                              xb_valid,
  input  logic [CELL_VALIDS-1:0]            xb_valid_cells,  // copies of xb_valid for the supercells
  input  logic [XNUM_W-1:0]                 xb_xnum,
  input  logic [CELLS-1:0][SAMPLE_W-1:0]    xb_sample,
  input  logic [CELLS-1:0]                  xb_ok,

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

  logic                     command_enable;
  logic                     swap_request;
  logic [XNUM_W-1:0]        swap_target;
  logic                     copy_request;
  logic [2:0]               copy_set;
  logic [9:0]               stage_address;
  logic [15:0][COEF_W-1:0]  stage_word;
  logic                     restore_request;
  logic                     restore_bank;
  logic                     active_bank;
  logic                     bank_restored;
  logic                     xnum_seen;
  logic [XNUM_W-1:0]        xnum_lead;
  logic                     swap_pending;
  logic [XNUM_W-1:0]        swap_xnum;
  logic                     swap_done_toggle;
  logic                     copy_busy;
  logic                     copy_done_toggle;
  logic                     copy_loaded;
  logic [2:0]               copied_set;

  filter_array #(
    .MULT_PER_SC (MULT_PER_SC),
    .SLOTS       (SLOTS),
    .BANK_STAGE  (BANK_STAGE),
    .PED_STAGE   (PED_STAGE),
    .MULT_PIPE   (MULT_PIPE),
    .SAT_STAGE   (SAT_STAGE),
    .OK_LAG      (OK_LAG),
    .XNUM_LEAD   (XNUM_LEAD),
    .CELL_RESETS (CELL_RESETS),
    .CELL_VALIDS (CELL_VALIDS)
  ) array (.*);

  filter_regs regs (.*, .rst_proc(rst_regs));

endmodule
