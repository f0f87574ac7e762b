// Timing harnesses that give the crossbar and the selection array registered neighbours, as in the image.

// SELECTION
// The inputs come from registers, as the filter outputs and settings copies do, and the array ends
// in an entry register loaded with sel_valid, as in the output handover. At 80 MHz the code stage
// comes before that register. At 120 MHz the entry holds the words and the code stage runs in
// clk_out after the read, so it is not timed here.
module select_timing_top
  import scp_pkg::*;
#(
  parameter bit CODE_STAGE = 1'b0,
  localparam int ENTRY_W = CODE_STAGE ? CODE_W : SELECT_W
) (
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              fa_valid_in,
  input  logic [XNUM_W-1:0]                 fa_xnum_in,
  input  logic [CELLS-1:0][E_W-1:0]         fa_e_in,
  input  logic [CELLS-1:0][ET_W-1:0]        fa_et_in,
  input  logic [CELLS-1:0]                  fa_bad_in,
  input  logic [E_W-1:0]                    t_high_in,
  input  logic [E_W-1:0]                    t_neg_in,
  input  logic [1:0]                        sh_high_in,
  input  logic [1:0]                        sh_mid_in,
  input  logic [1:0]                        sh_neg_in,
  input  logic [2:0]                        code_shift_in,
  input  logic                              settings_update_in,
  output logic [XNUM_W-1:0]                 settings_xnum,
  output logic [7:0]                        settings_count,
  output logic [XNUM_W-1:0]                 entry_xnum,
  output logic [CELLS-1:0][ENTRY_W-1:0]     entry_data
);

  logic                         fa_valid;
  logic [XNUM_W-1:0]            fa_xnum;
  logic [CELLS-1:0][E_W-1:0]    fa_e;
  logic [CELLS-1:0][ET_W-1:0]   fa_et;
  logic [CELLS-1:0]             fa_bad;
  logic [E_W-1:0]               t_high, t_neg;
  logic [1:0]                   sh_high, sh_mid, sh_neg;
  logic [2:0]                   code_shift;
  logic                         settings_update;

  always_ff @(posedge clk) begin
    fa_valid        <= fa_valid_in;
    fa_xnum         <= fa_xnum_in;
    fa_e            <= fa_e_in;
    fa_et           <= fa_et_in;
    fa_bad          <= fa_bad_in;
    t_high          <= t_high_in;
    t_neg           <= t_neg_in;
    sh_high         <= sh_high_in;
    sh_mid          <= sh_mid_in;
    sh_neg          <= sh_neg_in;
    code_shift      <= code_shift_in;
    settings_update <= settings_update_in;
  end

  logic                          sel_valid;
  logic [XNUM_W-1:0]             sel_xnum;
  select_word_t [CELLS-1:0]      word;
  logic [CELLS-1:0][ENTRY_W-1:0] entry_next;

  select_array selection (
    .clk, .rst, .lead_valid(1'b0), .fa_valid, .fa_xnum, .fa_e, .fa_et, .fa_bad,
    .t_high, .t_neg, .sh_high, .sh_mid, .sh_neg, .code_shift, .settings_update,
    .settings_xnum, .settings_count, .sel_valid, .sel_xnum, .word);

  for (genvar s = 0; s < CELLS; s++) begin : supercell
    if (CODE_STAGE) begin : code_stage
      select_finish finish (.word(word[s]), .code(entry_next[s]));
    end else begin : word_only
      assign entry_next[s] = word[s];
    end
  end

  always_ff @(posedge clk)
    if (sel_valid) begin
      entry_xnum <= sel_xnum;
      entry_data <= entry_next;
    end

endmodule

// CROSSBAR
// The handover side and the maps come from registers, as the handover read and the register
// page outputs do. The crossbar registers its own outputs.
module crossbar_timing_top
  import scp_pkg::*;
#(
  parameter int OK_LAG = 0
) (
  input  logic                                 clk,
  input  logic                                 rst,
  input  logic                                 hv_valid_in,
  input  logic [XNUM_W-1:0]                    hv_xnum_in,
  input  logic [CELLS-1:0][SAMPLE_W-1:0]       hv_lane_in,
  input  logic [GROUPS-1:0]                    hv_ok_in,
  input  logic [1:0][CELLS-1:0][4:0]           map_in,
  input  logic                                 switch_request_in,
  input  logic [XNUM_W-1:0]                    switch_xnum_in,
  output logic                                 switch_pending,
  output logic [XNUM_W-1:0]                    switch_effective_xnum,
  output logic [7:0]                           switch_count,
  output logic                                 xb_valid,
  output logic [XNUM_W-1:0]                    xb_xnum,
  output logic [CELLS-1:0][SAMPLE_W-1:0]       xb_sample,
  output logic [CELLS-1:0]                     xb_ok,
  output logic                                 xb_map_sel
);

  logic                              hv_valid;
  logic [XNUM_W-1:0]                 hv_xnum;
  logic [CELLS-1:0][SAMPLE_W-1:0]    hv_lane;
  logic [GROUPS-1:0]                 hv_ok;
  logic [1:0][CELLS-1:0][4:0]        map;
  logic                              switch_request;
  logic [XNUM_W-1:0]                 switch_xnum;

  always_ff @(posedge clk) begin
    hv_valid       <= hv_valid_in;
    hv_xnum        <= hv_xnum_in;
    hv_lane        <= hv_lane_in;
    hv_ok          <= hv_ok_in;
    map            <= map_in;
    switch_request <= switch_request_in;
    switch_xnum    <= switch_xnum_in;
  end

  crossbar #(.OK_LAG(OK_LAG)) xbar (
    .clk, .rst, .hv_valid, .hv_xnum, .hv_lane, .hv_ok,
    .map, .switch_request, .switch_xnum,
    .switch_pending, .switch_effective_xnum, .switch_count,
    .xb_valid, .xb_xnum, .xb_sample, .xb_ok, .xb_map_sel);

endmodule
