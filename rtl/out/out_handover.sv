// Fixed-slot handover of the selection words into the output clock, followed by the code stage.
module out_handover
  import scp_pkg::*;
#(
  parameter bit SAME_CLOCK = 1'b0,   // 80 MHz structure: clk_proc is clk_out
  parameter int LAT_OUT    = 5,      // crossings from the entry's crossing to the reading crossing
  parameter int READ_SLOT  = 1,      // clk_out cycle of the crossing at which the entry is read
  parameter int LINE_DELAY = 0,      // same clock only: cycles from sel_valid to the entry register
  parameter int READ_COPIES = 4,     // read select copies of the buffered form, a divisor of CELLS
  parameter int WRITE_COPIES = 1     // copies of sel_valid, a divisor of READ_COPIES or of CELLS
) (
  // WRITE SIDE (clk_proc)
  input  logic                           clk_proc,
  input  logic                           rst_proc,
  input  logic [WRITE_COPIES-1:0]        sel_valid,        // equal copies
  input  logic [XNUM_W-1:0]              sel_xnum,
  input  select_word_t [CELLS-1:0]       word,             // selection stage 1, before its register

  // READ SIDE (clk_out)
  input  logic                           clk_out,
  input  logic                           rst_out,
  input  logic                           xing_start_out,   // slot 0 of the output crossing
  input  logic [XNUM_W-1:0]              xnum_out,         // valid with xing_start_out
  input  logic [GROUPS-1:0]              armed,            // equal copies, one per output group
  output logic [GROUPS-1:0]              ho_start,         // one cycle per crossing read, per output group
  output logic [GROUPS-1:0]              ho_send,          // codes valid, otherwise idle, per output group
  output logic [XNUM_W-1:0]              ho_xnum,          // crossing the codes belong to
  output logic [CELLS-1:0][CODE_W-1:0]   ho_code
);

  localparam int ENTRY_W = XNUM_W + CELLS * CODE_W;

  initial if (LAT_OUT < 2) $fatal(1, "out_handover: LAT_OUT must be 2 or more");

  // READ SLOT COUNTER
  // The next values are kept apart because the buffered form loads its read-select copies from them.
  logic [1:0]        slot;
  logic [1:0]        slot_next;
  logic [XNUM_W-1:0] read_xnum;
  logic [XNUM_W-1:0] read_xnum_next;
  logic              read_valid;
  logic              read_valid_next;

  // ENTERED LABELS
  // The label expected at a read is the number that the output crossing LAT_OUT starts earlier
  // carried, not xnum_out - LAT_OUT, because the numbers jump at a bc reset while the entries in
  // flight keep the old numbering. A start that does not come two cycles after the last one clears
  // every stage, so that no label from before a gap in the crossings (a reset of the crossing
  // domain) is expected after it. The line has no reset, so an output reset during running
  // crossings leaves it whole.
  logic [LAT_OUT-1:0][XNUM_W-1:0] entered_xnum;
  logic [LAT_OUT-1:0]             entered_valid;
  logic [1:0]                     since_start;        // cycles since the last start, saturating at 3
  logic                           after_gap;

  initial begin
    entered_valid = '0;
    since_start   = 2'd3;
  end

  assign after_gap = since_start == 2'd3;

  always_ff @(posedge clk_out) begin
    if (xing_start_out)   since_start <= 2'd1;
    else if (!after_gap)  since_start <= since_start + 2'd1;

    if (xing_start_out) begin
      entered_xnum  <= {entered_xnum[LAT_OUT-2:0], xnum_out};
      entered_valid <= {entered_valid[LAT_OUT-2:0] & {(LAT_OUT-1){!after_gap}}, 1'b1};
    end else if (since_start[1]) begin
      entered_valid <= '0;
    end
  end

  // Without a valid stage the read still names xnum_out - LAT_OUT, for status, but sends nothing.
  always_comb begin
    slot_next       = slot;
    read_xnum_next  = read_xnum;
    read_valid_next = read_valid;
    if (xing_start_out) begin
      slot_next       = 2'd1;
      read_valid_next = entered_valid[LAT_OUT-1] && !after_gap;
      read_xnum_next  = read_valid_next ? entered_xnum[LAT_OUT-1] : xnum_out - XNUM_W'(LAT_OUT);
    end else if (slot != 2'd3) begin
      slot_next       = slot + 2'd1;
    end
  end

  always_ff @(posedge clk_out or posedge rst_out)
    if (rst_out) begin
      slot       <= 2'd3;
      read_xnum  <= '0;
      read_valid <= 1'b0;
    end else begin
      slot       <= slot_next;
      read_xnum  <= read_xnum_next;
      read_valid <= read_valid_next;
    end

  // ENTRY STORAGE AND READ
  logic [CELLS-1:0][CODE_W-1:0] entry_code;

  generate
    if (!SAME_CLOCK) begin : buffered

      // FOUR ENTRIES WRITTEN IN CLK_PROC
      // The entries end the first selection stage and hold its words, written straight from its
      // logic. Each read group keeps the words of its own supercells under its own copy of
      // sel_valid, because one strobe for all 1,280 code bits took 13.5 ns to route in the full image.
      localparam int GROUP_CELLS = CELLS / READ_COPIES;

      logic [3:0][XNUM_W-1:0] entry_label_buf;
      logic [3:0]             entry_valid_buf;

      always_ff @(posedge clk_proc)
        if (sel_valid[0])
          entry_label_buf[sel_xnum[1:0]] <= sel_xnum;

      // An entry written before a processing reset never matches a read after it, even when a bc
      // reset brings its label round again.
      always_ff @(posedge clk_proc or posedge rst_proc)
        if (rst_proc)          entry_valid_buf <= '0;
        else if (sel_valid[0]) entry_valid_buf[sel_xnum[1:0]] <= 1'b1;

      // READ SELECT COPIES
      // Each output group reads its own eight supercells with its own copy of the entry index and
      // read strobe, loaded from their next values, because one register driving every entry mux
      // took 17.6 ns to route in the full image. The strobe copies are cleared while rst_out is
      // high, and a stray load of the read registers while the output is disarmed sends nothing.
      // Each group also reads its own label and makes its own send decision, because a single
      // decision drove all 88 output cells and took up to 12 ns to route.
      initial if (READ_SLOT == 0) $fatal(1, "out_handover: the buffered form reads at slot 1 or later");
      initial if (READ_COPIES != GROUPS) $fatal(1, "out_handover: one read copy per output group");

      // LISTED CROSSING
      // The entry of crossing n is read a fixed time after its write and rewritten only by
      // crossing n + 4, so the cdc_ registers sample a word that is still. The routed delay
      // from the entry registers to cdc_entry and cdc_label must stay inside the bound of the
      // interface note.
      for (genvar g = 0; g < READ_COPIES; g++) begin : read_group
        select_word_t [3:0][GROUP_CELLS-1:0]  entry_word_buf;
        logic                                 read_copy;
        logic [1:0]                           index_copy;
        logic                                 read_done;
        logic [XNUM_W-1:0]                    label_held;
        logic                                 label_valid;
        (* keep *) select_word_t [GROUP_CELLS-1:0] cdc_entry;
        (* keep *) logic [XNUM_W-1:0]              cdc_label;
        (* keep *) logic                           cdc_label_valid;

        always_ff @(posedge clk_proc)
          if (sel_valid[g * WRITE_COPIES / READ_COPIES])
            entry_word_buf[sel_xnum[1:0]] <= word[g * GROUP_CELLS +: GROUP_CELLS];

        copy_reg #(.WIDTH(3)) select_copy (
          .clk(clk_out),
          .d  ({!rst_out && slot_next == 2'(READ_SLOT), read_xnum_next[1:0]}),
          .q  ({read_copy, index_copy})
        );

        always_ff @(posedge clk_out)
          if (read_copy) begin
            cdc_entry       <= entry_word_buf[index_copy];
            cdc_label       <= entry_label_buf[index_copy];
            cdc_label_valid <= entry_valid_buf[index_copy];
            label_held      <= read_xnum;
            label_valid     <= read_valid;
          end

        always_ff @(posedge clk_out or posedge rst_out)
          if (rst_out) read_done <= 1'b0;
          else         read_done <= read_copy;

        // CODE STAGE
        // The codes are made from cdc_entry in the read cycle, between the read registers and the
        // framer's slot selection, so this logic can be placed beside the group's pins.
        for (genvar c = 0; c < GROUP_CELLS; c++) begin : code_stage
          select_finish finish (.word(cdc_entry[c]), .code(entry_code[g * GROUP_CELLS + c]));
        end

        assign ho_start[g] = read_done;
        assign ho_send[g]  = read_done && armed[g] && label_valid && cdc_label_valid && (cdc_label == label_held);

        if (g == 0) begin : label_out
          assign ho_xnum = label_held;
        end
      end

    end else begin : delay_line

      // DELAY LINE IN ONE CLOCK
      // The code stage follows the first stage in the same cycle, and the entry register after it
      // drives the framer at the read slot without a read register, so the one-clock form has the
      // same pin latency as the crossing.
      localparam int GROUP_CELLS = CELLS / GROUPS;

      initial if (READ_SLOT == 0) $fatal(1, "out_handover: the one-clock form reads at slot 1 or later");

      logic [LINE_DELAY:0]                             valid_line;
      logic [LINE_DELAY:0][XNUM_W+CELLS*CODE_W-1:0]    word_line;
      logic [CELLS-1:0][CODE_W-1:0]                    code;

      for (genvar s = 0; s < CELLS; s++) begin : code_stage
        select_finish finish (.word(word[s]), .code(code[s]));
      end

      assign valid_line[0] = sel_valid[0];
      assign word_line[0]  = {sel_xnum, code};

      for (genvar i = 1; i <= LINE_DELAY; i++) begin : tap
        always_ff @(posedge clk_proc or posedge rst_proc)
          if (rst_proc) valid_line[i] <= 1'b0;
          else          valid_line[i] <= valid_line[i-1];

        always_ff @(posedge clk_proc)
          word_line[i] <= word_line[i-1];
      end

      // ENTRY AND SEND DECISION PER OUTPUT GROUP
      // Each output group holds its own codes, label, read strobe and read label, and makes its own
      // send decision, because one decision drove the slot registers of all four banks and the
      // held label was compared far from most of them. The copies of a label or strobe load the
      // same next value, so they never differ.
      logic [XNUM_W-1:0] line_xnum;

      assign line_xnum = word_line[LINE_DELAY][CELLS*CODE_W +: XNUM_W];

      for (genvar g = 0; g < GROUPS; g++) begin : group
        logic                              write_now;
        logic [GROUP_CELLS-1:0]            write_cell;
        logic [GROUP_CELLS-1:0][CODE_W-1:0] held_code;
        logic [XNUM_W-1:0]                 entry_xnum;
        logic                              entry_valid;
        logic                              read_now;
        logic [XNUM_W-1:0]                 label_held;
        logic                              label_valid;
        logic                              read_done;

        // With no line delay each supercell's code is written on its own copy of sel_valid when
        // there is one per supercell, and the label on the copy of the group's first supercell.
        assign write_now = (LINE_DELAY == 0) ? sel_valid[g * WRITE_COPIES / GROUPS] : valid_line[LINE_DELAY];

        for (genvar c = 0; c < GROUP_CELLS; c++) begin : supercell
          assign write_cell[c] = (LINE_DELAY == 0) ? sel_valid[(g * GROUP_CELLS + c) * WRITE_COPIES / CELLS]
                                                   : valid_line[LINE_DELAY];

          always_ff @(posedge clk_proc)
            if (write_cell[c])
              held_code[c] <= word_line[LINE_DELAY][(g * GROUP_CELLS + c) * CODE_W +: CODE_W];
        end

        copy_reg #(.WIDTH(XNUM_W)) entry_label (
          .clk(clk_proc), .d(write_now ? line_xnum : entry_xnum), .q(entry_xnum));

        // The held entry is refused after a processing reset, because no entry is written while
        // the reset lasts and a bc reset can bring its label round again.
        copy_reg_async #(.WIDTH(1)) entry_written (
          .clk(clk_proc), .rst(rst_proc), .d(write_now || entry_valid), .q(entry_valid));

        // Each strobe compares the slot in a LUT instance of its own. A compare shared by the four
        // strobes was packed with the flip-flop of whichever group came first in the netlist, which
        // tied another group's box to it and stopped the placer in legalisation.
        logic read_next;

`ifdef SYNTHESIS
`ifndef VERILATOR
        LUT4 #(.INIT(16'h1111 << READ_SLOT)) read_compare (
          .A(slot_next[0]), .B(slot_next[1]), .C(1'b0), .D(1'b0), .Z(read_next));
`else
        assign read_next = slot_next == 2'(READ_SLOT);
`endif
`else
        assign read_next = slot_next == 2'(READ_SLOT);
`endif

        copy_reg_async #(.WIDTH(1)) read_strobe (
          .clk(clk_out), .rst(rst_out), .d(read_next), .q(read_now));

        copy_reg #(.WIDTH(XNUM_W + 1)) read_label (
          .clk(clk_out), .d(read_now ? {read_valid, read_xnum} : {label_valid, label_held}), .q({label_valid, label_held}));

        always_ff @(posedge clk_out or posedge rst_out)
          if (rst_out) read_done <= 1'b0;
          else         read_done <= read_now;

        assign entry_code[g * GROUP_CELLS +: GROUP_CELLS] = held_code;
        assign ho_start[g] = read_done;
        assign ho_send[g]  = read_done && armed[g] && label_valid && entry_valid && (entry_xnum == label_held);

        if (g == 0) begin : label_out
          assign ho_xnum = label_held;
        end
      end

    end
  endgenerate

  assign ho_code = entry_code;

endmodule
