// The 32 selection units with their crossing label, valid pulse and settings held per unit.
module select_array
  import scp_pkg::*;
#(
  parameter int VALID_COPIES = 1,      // equal copies of sel_valid for a wide consumer
  parameter int VALID_LEAD = 0         // cycles from lead_valid to fa_valid; 0 copies fa_valid itself
) (
  input  logic                              clk,      // clk_proc
  input  logic                              rst,

  // FILTER SIDE
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                              lead_valid,        // fa_valid VALID_LEAD cycles early
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                              fa_valid,
  input  logic [XNUM_W-1:0]                 fa_xnum,
  input  logic [CELLS-1:0][E_W-1:0]         fa_e,
  input  logic [CELLS-1:0][ET_W-1:0]        fa_et,
  input  logic [CELLS-1:0]                  fa_bad,

  // SETTINGS (from select_regs, this clock)
  input  logic [E_W-1:0]                    t_high,
  input  logic [E_W-1:0]                    t_neg,
  input  logic [1:0]                        sh_high,
  input  logic [1:0]                        sh_mid,
  input  logic [1:0]                        sh_neg,
  input  logic [2:0]                        code_shift,
  input  logic                              settings_update,   // one cycle, new settings above
  output logic [XNUM_W-1:0]                 settings_xnum,     // first crossing under the current settings
  output logic [7:0]                        settings_count,    // settings sets in force since reset

  // OUTPUT SIDE
  output logic [VALID_COPIES-1:0]           sel_valid,
  output logic [XNUM_W-1:0]                 sel_xnum,
  output select_word_t [CELLS-1:0]          word       // with sel_valid, for the entry register
);

  // SETTINGS
  // Every unit loads its own copy in the same cycle, so all units change at the same crossing
  // and a crossing never sees a mix of old and new fields. The copy blocks are kept so that
  // synthesis does not merge them back into one set with a fanout across the array.
  typedef struct packed {
    logic [E_W-1:0] t_high;
    logic [E_W-1:0] t_neg;
    logic [1:0]     sh_high;
    logic [1:0]     sh_mid;
    logic [1:0]     sh_neg;
    logic [2:0]     code_shift;
    logic [6:0]     upper_mask;    // bit i set when i >= S
  } settings_t;

  settings_t settings_in;

  assign settings_in = '{t_high, t_neg, sh_high, sh_mid, sh_neg, code_shift, 7'(7'h7F << code_shift)};

  // BAND COPIES
  // The units load from one copy per multiplier band instead of from the register block, because
  // a single register driving all 32 units across the die took 14 ns to route in the full image.
  // The change is counted a cycle later to match.
  localparam int BANDS = 3;

  logic [BANDS-1:0][$bits(settings_t)-1:0] settings_band;
  logic                                    update_band;

  for (genvar b = 0; b < BANDS; b++) begin : band
    copy_reg #(.WIDTH($bits(settings_t))) settings_copy (.clk(clk), .d(settings_in), .q(settings_band[b]));
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) update_band <= 1'b0;
    else     update_band <= settings_update;

  // EFFECTIVE CROSSING OF A SETTINGS CHANGE
  logic fresh;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      fresh          <= 1'b0;
      settings_xnum  <= '0;
      settings_count <= '0;
    end else if (update_band) begin
      fresh <= 1'b1;
    end else if (fresh && fa_valid) begin
      fresh          <= 1'b0;
      settings_xnum  <= fa_xnum;
      settings_count <= settings_count + 8'd1;
    end

  // UNITS
  for (genvar s = 0; s < CELLS; s++) begin : unit
    settings_t settings_local;

    (* keep *)
    always_ff @(posedge clk)
      settings_local <= settings_band[s * BANDS / CELLS];

    select_code select (
      .e(fa_e[s]), .et(fa_et[s]), .bad(fa_bad[s]),
      .t_high(settings_local.t_high), .t_neg(settings_local.t_neg),
      .sh_high(settings_local.sh_high), .sh_mid(settings_local.sh_mid),
      .sh_neg(settings_local.sh_neg), .code_shift(settings_local.code_shift),
      .upper_mask(settings_local.upper_mask),
      .word(word[s]));
  end

  // CROSSING PULSE
  // The words leave with fa_valid, because the consumer's entry register ends the stage. A wide
  // consumer gets equal copies registered from lead_valid delayed to one cycle ahead of fa_valid,
  // because copies taken from fa_valid itself would come a cycle late. The image takes lead_valid
  // from the filter's last valid stage (VALID_LEAD 1).
  assign sel_xnum = fa_xnum;

  generate
    if (VALID_LEAD == 0) begin : valid_direct
      assign sel_valid = {VALID_COPIES{fa_valid}};
    end else begin : valid_copies
      logic [VALID_LEAD-1:0] lead_line;

      assign lead_line[0] = lead_valid;

      for (genvar i = 1; i < VALID_LEAD; i++) begin : lead_stage
        always_ff @(posedge clk or posedge rst)
          if (rst) lead_line[i] <= 1'b0;
          else     lead_line[i] <= lead_line[i-1];
      end

      // The copies take rst asynchronously like fa_valid, so no copy writes in the cycle that rst
      // asserts. A shared gate on their input would again be one net across the die.
      copy_reg_async #(.WIDTH(VALID_COPIES)) valid_copy (
        .clk(clk), .rst(rst), .d({VALID_COPIES{lead_line[VALID_LEAD-1]}}), .q(sel_valid));

      // synopsys translate_off
      always_ff @(posedge clk)
        if (!rst)
          assert (sel_valid == {VALID_COPIES{fa_valid}})
            else $error("select_array: sel_valid copies %b differ from fa_valid %b, VALID_LEAD is wrong",
                        sel_valid, fa_valid);
      // synopsys translate_on
    end
  endgenerate

endmodule
