// Pedestal, gain and filter array of the 32 supercells, with the bank swap and the copy engine.
module filter_array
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
  input  logic                              xing_start,

  // crossbar side
  input  logic                              xb_valid,
  input  logic [CELL_VALIDS-1:0]            xb_valid_cells,  // copies of xb_valid for the supercells
  input  logic [XNUM_W-1:0]                 xb_xnum,
  input  logic [CELLS-1:0][SAMPLE_W-1:0]    xb_sample,
  input  logic [CELLS-1:0]                  xb_ok,

  // selection side
  output logic                              fa_valid,
  output logic                              fa_valid_early,  // fa_valid one cycle ahead
  output logic [XNUM_W-1:0]                 fa_xnum,
  output logic [CELLS-1:0][E_W-1:0]         fa_e,
  output logic [CELLS-1:0][ET_W-1:0]        fa_et,
  output logic [CELLS-1:0]                  fa_bad,
  output logic [CELLS-1:0][SAMPLE_W-1:0]    fa_sample,
  output logic                              fa_bank,
  output logic                              fa_mixed,
  output logic                              fa_restored,     // the bank was restored when this crossing's sample arrived

  // commands from the register block
  input  logic                              command_enable,  // low while the register side restarts
  input  logic                              swap_request,
  input  logic [XNUM_W-1:0]                 swap_target,     // target - 1, the crossing that decides
  input  logic                              restore_request,
  input  logic                              restore_bank,
  input  logic                              copy_request,
  input  logic [2:0]                        copy_set,

  // staging memory read port
  output logic [9:0]                        stage_address,
  input  logic [15:0][COEF_W-1:0]           stage_word,

  // status
  output logic                              active_bank,
  output logic                              bank_restored,
  output logic                              xnum_seen,
  output logic [XNUM_W-1:0]                 xnum_lead,       // first crossing a new swap is sure to reach
  output logic                              swap_pending,
  output logic [XNUM_W-1:0]                 swap_xnum,
  output logic                              swap_done_toggle,
  output logic                              copy_busy,
  output logic                              copy_done_toggle,
  output logic                              copy_loaded,     // the inactive bank holds a finished copy
  output logic [2:0]                        copied_set
);

  localparam int D       = BANK_STAGE + PED_STAGE + 2 + MULT_PIPE;
  localparam int LATENCY = D + 1 + SAT_STAGE;

  // CROSSING PHASE
  logic [LATENCY:0] vd;

  assign vd[0] = xb_valid;

  always_ff @(posedge clk_proc or posedge rst_proc)
    if (rst_proc) vd[LATENCY:1] <= '0;
    else          vd[LATENCY:1] <= vd[LATENCY-1:0];

  // BANK SWAP
  // The bank of crossing n + 1 is decided when crossing n arrives, by comparing its number with the
  // target minus one. The comparison is made here once and registered, and the bank changes in the
  // cycle after, which is still ahead of crossing n + 1 because crossings are at least two cycles
  // apart. Every supercell takes the bank and the restore flag from its own copy register, loaded
  // from the same next-state value as the array's register.
  logic              state_load;
  logic              state_bank;
  logic              swap_load;
  logic [XNUM_W-1:0] swap_decision;
  logic              cells_state_load;
  logic              cells_state_bank;
  logic              in_flight;
  logic              restore_ready;
  logic [6:0]        restore_count;

  // The restored bank takes effect exactly RESTORE_CYCLES after the processing reset ends, so that
  // exactly 16 crossings are cleared whatever their phase, and the model can follow. The bank
  // arrives from the register side after about eight crossing periods.
  localparam int RESTORE_CYCLES = 16 * SLOTS;
  logic [XNUM_W-1:0] decision;
  logic              bank_next;
  logic              bank_next_d;
  logic              bank_restored_d;
  logic              swap_hit;
  logic              swap_hit_q;
  logic              swap_accept;

  assign swap_hit    = xb_valid && swap_pending && (xb_xnum == decision);
  assign in_flight   = state_load || cells_state_load || swap_load;
  assign swap_accept = swap_request && !swap_pending && !in_flight && !copy_busy && bank_restored;

  always_ff @(posedge clk_proc or posedge rst_proc)
    if (rst_proc) begin
      state_load       <= 1'b0;
      swap_load        <= 1'b0;
      cells_state_load <= 1'b0;
      swap_hit_q       <= 1'b0;
    end else begin
      state_load       <= restore_ready && command_enable && !bank_restored && !in_flight &&
                          restore_count == 7'(RESTORE_CYCLES - 3);
      swap_load        <= swap_accept && command_enable;
      cells_state_load <= state_load;
      swap_hit_q       <= swap_hit && command_enable;
    end

  always_ff @(posedge clk_proc or posedge rst_proc)
    if (rst_proc) begin
      restore_ready <= 1'b0;
      restore_count <= '0;
    end else begin
      if (restore_request && command_enable) restore_ready <= 1'b1;
      if (restore_count != 7'(RESTORE_CYCLES - 3)) restore_count <= restore_count + 1'b1;
    end

  // The decision crossing needs no reset because it is compared only while a swap is pending.
  always_ff @(posedge clk_proc) begin
    if (restore_request) state_bank    <= restore_bank;
    if (swap_request)    swap_decision <= swap_target;
    cells_state_bank <= state_bank;
    if (swap_load)       decision      <= swap_decision;
  end

  always_comb begin
    bank_next_d     = bank_next;
    bank_restored_d = bank_restored;
    if (swap_hit_q) bank_next_d = ~bank_next;
    else if (cells_state_load) begin
      bank_next_d     = cells_state_bank;
      bank_restored_d = 1'b1;
    end
  end

  // A restart of the register side cancels a pending swap, so both sides start again from even toggles.
  // A bank restore already on its way completes, so that each band can follow it from registers.
  always_ff @(posedge clk_proc or posedge rst_proc)
    if (rst_proc) begin
      bank_next        <= 1'b0;
      active_bank      <= 1'b0;
      bank_restored    <= 1'b0;
      swap_pending     <= 1'b0;
      swap_xnum        <= '0;
      swap_done_toggle <= 1'b0;
    end else begin
      bank_next     <= bank_next_d;
      bank_restored <= bank_restored_d;
      if (cells_state_load) begin
        active_bank <= cells_state_bank;
        if (!command_enable) begin
          swap_pending     <= 1'b0;
          swap_done_toggle <= 1'b0;
        end
      end else if (!command_enable) begin
        swap_pending     <= 1'b0;
        swap_done_toggle <= 1'b0;
      end else begin
        if (swap_hit_q) begin
          swap_pending <= 1'b0;
        end else if (swap_load) begin
          swap_pending <= 1'b1;
        end
        if (xb_valid) begin
          active_bank <= bank_next;
          if (bank_next != active_bank) begin
            swap_xnum        <= xb_xnum;
            swap_done_toggle <= ~swap_done_toggle;
          end
        end
      end
    end

  always_ff @(posedge clk_proc or posedge rst_proc)
    if (rst_proc) begin
      xnum_seen <= 1'b0;
      xnum_lead <= '0;
    end else if (xb_valid) begin
      xnum_seen <= 1'b1;
      xnum_lead <= xb_xnum + XNUM_W'(XNUM_LEAD);
    end

  // COPY ENGINE
  // Steps 0..63 move coefficient rows {cell[2:0], gain, half} to four cells at once, steps 64..95
  // move pedestals {cell[2:0], gain}. Only the inactive bank is written.
  localparam int STEPS = 96;

  logic [6:0] step;
  logic       issuing;
  logic       write_bank;
  logic [2:0] set_q;
  logic [6:0] read_step;
  logic       read_valid;
  logic [6:0] fetch_step;
  logic       fetch_valid;
  logic [6:0] word_step;
  logic       word_valid;
  logic       copy_last;

  always_ff @(posedge clk_proc or posedge rst_proc)
    if (rst_proc) begin
      copy_busy        <= 1'b0;
      issuing          <= 1'b0;
      step             <= '0;
      set_q            <= '0;
      write_bank       <= 1'b1;
      copy_done_toggle <= 1'b0;
      copy_loaded      <= 1'b0;
      copied_set       <= '0;
    end else if (!command_enable) begin
      copy_busy        <= 1'b0;
      issuing          <= 1'b0;
      copy_done_toggle <= 1'b0;
      if (copy_busy) copy_loaded <= 1'b0;
    end else begin
      if (copy_request && !copy_busy && !swap_pending && !in_flight && bank_restored) begin
        copy_busy   <= 1'b1;
        issuing     <= 1'b1;
        step        <= '0;
        set_q       <= copy_set;
        write_bank  <= ~bank_next;
        copy_loaded <= 1'b0;
      end else if (issuing) begin
        step <= step + 1'b1;
        if (step == 7'(STEPS - 1)) issuing <= 1'b0;
      end

      if (copy_last) begin
        copy_busy        <= 1'b0;
        copy_done_toggle <= ~copy_done_toggle;
        copy_loaded      <= 1'b1;
        copied_set       <= set_q;
      end

      if (xb_valid && bank_next != active_bank) copy_loaded <= 1'b0;
    end

  // address, EBR read and output registers, write registers
  // Only the valid bits are reset. The steps beside them are read only while their valid bit is set.
  always_ff @(posedge clk_proc or posedge rst_proc)
    if (rst_proc) begin
      read_valid  <= 1'b0;
      fetch_valid <= 1'b0;
      word_valid  <= 1'b0;
    end else begin
      read_valid  <= issuing;
      fetch_valid <= read_valid;
      word_valid  <= fetch_valid;
    end

  always_ff @(posedge clk_proc) begin
    read_step  <= step;
    fetch_step <= read_step;
    word_step  <= fetch_step;
  end

  assign stage_address = {set_q, (read_step < 64) ? read_step : (7'd64 + 7'(read_step[4:2]))};

  // stage_word lands two cycles after stage_address. Row A of a gain arrives one step before row B;
  // it is held, and the two working rows are written in the cycles that follow row B.
  logic [3:0][TAPS*COEF_W-1:0] row_bus;
  logic [3:0][TAPS*COEF_W-1:0] row_a;
  logic [3:0][TAPS*COEF_W-1:0] row_b;
  logic [3:0][PED_W-1:0]       ped_bus;
  logic [CELLS-1:0]            coef_we;
  logic [CELLS-1:0]            ped_we;
  logic [3:0]                  coef_waddr;
  logic [3:0]                  coef_waddr_next;
  logic [2:0]                  ped_waddr;
  logic [2:0]                  ped_waddr_next;
  logic                        write_last;
  logic                        second_row;
  logic [2:0]                  second_group;
  logic                        row_b_step;

  assign row_b_step = word_valid && word_step < 64 && word_step[0];

  function automatic logic [TAPS*COEF_W-1:0] work_row(input logic [TAPS*COEF_W-1:0] a, input logic [TAPS*COEF_W-1:0] b,
                                                     input logic half);
    logic [COEF_W-1:0] ta [TAPS];
    logic [COEF_W-1:0] tb [TAPS];
    for (int k = 0; k < TAPS; k++) begin
      ta[k] = a[k*COEF_W +: COEF_W];
      tb[k] = b[k*COEF_W +: COEF_W];
    end
    if (MULT_PER_SC == 3) return half ? {tb[2], ta[2], tb[3], tb[1]} : {ta[3], ta[1], tb[0], ta[0]};
    return half ? {tb[3], ta[3], tb[2], ta[2]} : {tb[1], ta[1], tb[0], ta[0]};
  endfunction

  // WRITE STEP COPIES
  // Each third of the supercells (one floorplan band) decodes its write enables from its own copy
  // of the write step. From one shared copy, the enables of cells eight apart came from one LUT,
  // which tied flip-flops of two bands into one slice and stopped placement (run ZH).
  localparam int ENABLE_GROUPS = 3;

  logic [ENABLE_GROUPS-1:0]      group_word_valid;
  logic [ENABLE_GROUPS-1:0][6:0] group_word_step;
  logic [ENABLE_GROUPS-1:0]      group_row_b;
  logic [ENABLE_GROUPS-1:0]      group_second_row;
  logic [ENABLE_GROUPS-1:0][2:0] group_second_group;

  for (genvar g = 0; g < ENABLE_GROUPS; g++) begin : g_step
    copy_reg_async #(.WIDTH(1)) valid_copy (.clk(clk_proc), .rst(rst_proc), .d(fetch_valid), .q(group_word_valid[g]));
    copy_reg #(.WIDTH(7)) step_copy (.clk(clk_proc), .d(fetch_step), .q(group_word_step[g]));

    assign group_row_b[g] = group_word_valid[g] && group_word_step[g] < 64 && group_word_step[g][0];

    always_ff @(posedge clk_proc or posedge rst_proc)
      if (rst_proc) group_second_row[g] <= 1'b0;
      else          group_second_row[g] <= group_row_b[g];

    always_ff @(posedge clk_proc)
      if (group_row_b[g]) group_second_group[g] <= group_word_step[g][5:3];
  end

  logic [CELLS-1:0] coef_we_next;
  logic [CELLS-1:0] ped_we_next;

  always_comb
    for (int c = 0; c < CELLS; c++) begin
      automatic int g = c * ENABLE_GROUPS / CELLS;
      coef_we_next[c] = (group_row_b[g] && group_word_step[g][5:3] == c[2:0]) ||
                        (group_second_row[g] && group_second_group[g] == c[2:0]);
      ped_we_next[c]  = group_word_valid[g] && group_word_step[g] >= 64 && group_word_step[g][4:2] == c[2:0];
    end

  always_ff @(posedge clk_proc or posedge rst_proc)
    if (rst_proc) begin
      write_last  <= 1'b0;
      second_row  <= 1'b0;
    end else begin
      write_last  <= word_valid && word_step == 7'(STEPS - 1);
      second_row  <= row_b_step;
    end

  assign copy_last = write_last;

  assign coef_waddr_next = row_b_step ? {write_bank, word_step[2:1], 1'b0} : {write_bank, coef_waddr[2:1], 1'b1};
  assign ped_waddr_next  = {write_bank, word_step[1:0]};

  always_ff @(posedge clk_proc) begin
    if (row_b_step) second_group <= word_step[5:3];
    coef_waddr <= coef_waddr_next;
    ped_waddr  <= ped_waddr_next;
    for (int j = 0; j < 4; j++) begin
      if (word_valid && !word_step[0]) row_a[j] <= {stage_word[4*j+3], stage_word[4*j+2], stage_word[4*j+1], stage_word[4*j]};
      if (row_b_step)                  row_b[j] <= {stage_word[4*j+3], stage_word[4*j+2], stage_word[4*j+1], stage_word[4*j]};
      row_bus[j] <= row_b_step ? work_row(row_a[j], {stage_word[4*j+3], stage_word[4*j+2], stage_word[4*j+1], stage_word[4*j]}, 1'b0)
                               : work_row(row_a[j], row_b[j], 1'b1);
      ped_bus[j] <= stage_word[4*j + int'(word_step[1:0])][PED_W-1:0];
    end
  end

  // WRITE ADDRESS COPIES
  // Every group of four supercells has its own copy of the write addresses, so one register
  // drives 72 RAM write ports instead of 576.
  logic [CELLS/4-1:0][3:0] group_coef_waddr;
  logic [CELLS/4-1:0][2:0] group_ped_waddr;

  for (genvar g = 0; g < CELLS / 4; g++) begin : g_waddr
    copy_reg #(.WIDTH(7)) copy (
      .clk(clk_proc),
      .d  ({coef_waddr_next, ped_waddr_next}),
      .q  ({group_coef_waddr[g], group_ped_waddr[g]})
    );
  end

  // SUPERCELLS
  // The copies have no reset: their input is the reset state of the array's registers, and the
  // processing reset is held for several clocks before it is released.
  // Supercell s takes reset copy s * CELL_RESETS / CELLS. With a multiple of three reset copies no
  // copy serves two floorplan bands (three or four neighbours each with 9 copies, two or three with 12).
  logic [CELLS-1:0] cell_bank;
  logic [CELLS-1:0] cell_restored;

  // BANK STATE PER BAND
  // Each band decides its next bank from its own copies of the bank state and of the swap and
  // restore strobes, because the one decision LUT reached the state copies of all 32 supercells
  // (11.03 ns, run ZJ).
  logic [ENABLE_GROUPS-1:0] band_swap_hit;
  logic [ENABLE_GROUPS-1:0] band_state_load;
  logic [ENABLE_GROUPS-1:0] band_state_bank;
  logic [ENABLE_GROUPS-1:0] band_bank;
  logic [ENABLE_GROUPS-1:0] band_restored;
  logic [ENABLE_GROUPS-1:0] band_bank_d;
  logic [ENABLE_GROUPS-1:0] band_restored_d;

  for (genvar g = 0; g < ENABLE_GROUPS; g++) begin : g_band_state
    copy_reg_async #(.WIDTH(4)) strobe_copy (
      .clk(clk_proc),
      .rst(rst_proc),
      .d  ({swap_hit && command_enable, state_load, band_bank_d[g], band_restored_d[g]}),
      .q  ({band_swap_hit[g], band_state_load[g], band_bank[g], band_restored[g]})
    );

    copy_reg #(.WIDTH(1)) state_bank_copy (.clk(clk_proc), .d(state_bank), .q(band_state_bank[g]));

    always_comb begin
      band_bank_d[g]     = band_bank[g];
      band_restored_d[g] = band_restored[g];
      if (band_swap_hit[g]) band_bank_d[g] = ~band_bank[g];
      else if (band_state_load[g]) begin
        band_bank_d[g]     = band_state_bank[g];
        band_restored_d[g] = 1'b1;
      end
    end
  end

  for (genvar s = 0; s < CELLS; s++) begin : g_cell
    copy_reg #(.WIDTH(2)) state_copy (
      .clk(clk_proc),
      .d  ({band_bank_d[s * ENABLE_GROUPS / CELLS], band_restored_d[s * ENABLE_GROUPS / CELLS]}),
      .q  ({cell_bank[s], cell_restored[s]})
    );

    // Cells s, s + 8, s + 16 and s + 24 load equal write enables. Each cell keeps its own copy
    // beside its RAMs, because synthesis merged the equal registers and one drove a cell two bands away.
    copy_reg_async #(.WIDTH(2)) write_enable_copy (
      .clk(clk_proc),
      .rst(rst_cells[s * CELL_RESETS / CELLS]),
      .d  ({coef_we_next[s], ped_we_next[s]}),
      .q  ({coef_we[s], ped_we[s]})
    );

    filter_cell #(
      .MULT_PER_SC (MULT_PER_SC),
      .SLOTS       (SLOTS),
      .BANK_STAGE  (BANK_STAGE),
      .PED_STAGE   (PED_STAGE),
      .MULT_PIPE   (MULT_PIPE),
      .SAT_STAGE   (SAT_STAGE),
      .OK_LAG      (OK_LAG)
    ) supercell (
      .clk           (clk_proc),
      .rst           (rst_cells[s * CELL_RESETS / CELLS]),
      .valid_in      (xb_valid_cells[s * CELL_VALIDS / CELLS]),
      .sample_in     (xb_sample[s]),
      .ok_in         (xb_ok[s]),
      .bank_next     (cell_bank[s]),
      .restored      (cell_restored[s]),
      .coef_we       (coef_we[s]),
      .coef_waddr    (group_coef_waddr[s / 4]),
      .coef_wdata    (row_bus[s / 8]),
      .ped_we        (ped_we[s]),
      .ped_waddr     (group_ped_waddr[s / 4]),
      .ped_wdata     (ped_bus[s / 8]),
      .e_out         (fa_e[s]),
      .et_out        (fa_et[s])
    );
  end

  // WINDOW FLAGS
  // History registers clear on reset, so the first three windows after it are bad and not mixed.
  // The ok bits are taken OK_LAG cycles after the sample, and a sample that arrived before the bank
  // was restored counts as bad. Restoring the bank also fills the bank history with it.
  logic [CELLS-1:0][2:0] ok_history;
  logic [2:0]            bank_history;
  logic                  usable_q;
  logic [CELLS-1:0]      usable;
  logic [CELLS-1:0]      ok_now;
  logic [CELLS-1:0]      bad_now;
  logic                  mixed_now;

  always_ff @(posedge clk_proc)
    if (xb_valid) usable_q <= bank_restored;

  // Without the lag each supercell reads the restore flag from its band's copy, which equals
  // bank_restored from the first reset on (asserted below). The array's own flag, read by the
  // flags of every band, took 13.72 ns to route in the full image.
  for (genvar s = 0; s < CELLS; s++) begin : g_bad
    assign usable[s]  = (OK_LAG == 0) ? band_restored[s * ENABLE_GROUPS / CELLS] : usable_q;
    assign ok_now[s]  = xb_ok[s] && usable[s];
    assign bad_now[s] = !(ok_now[s] && (&ok_history[s]));
  end

  assign mixed_now = (bank_history != {3{bank_next}});

  always_ff @(posedge clk_proc or posedge rst_proc)
    if (rst_proc)
      bank_history <= '0;
    else if (cells_state_load)
      bank_history <= {3{cells_state_bank}};
    else if (xb_valid)
      bank_history <= {bank_history[1:0], bank_next};

  // CROSSING-RATE HOLDS
  // Each hold keeps one crossing for SLOTS cycles, enough to carry the label beside the filter. The
  // label is taken into a free-running register first and the holds load from it one cycle after
  // the sample, so that xb_valid enables no label bit. The label runs in 16 slices and the ok and
  // bad flags in groups of four supercells, each slice and group with its own valid chain.
  localparam int LABEL_W      = XNUM_W + CELLS * SAMPLE_W + 3;
  localparam int LABEL_HOLDS  = (LATENCY - 3) / SLOTS;
  localparam int LABEL_SLICES = 16;
  localparam int SLICE_W      = (LABEL_W + LABEL_SLICES - 1) / LABEL_SLICES;
  localparam int BAD_HOLDS    = (LATENCY - 2 - OK_LAG) / SLOTS;

  initial
    if (LATENCY < 3 || (LABEL_SLICES - 1) * SLICE_W >= LABEL_W) $fatal(1, "filter_array: label holds do not fit");

  logic [LABEL_W-1:0] label_next;
  logic [LABEL_W-1:0] label_q;
  wire  [LABEL_W-1:0] label_out;

  // The restore flag is the one that the supercells take with the sample, so the record's window
  // history counts the same crossings as not ok as the filter does.
  assign label_next = {xb_xnum, xb_sample, bank_next, mixed_now, bank_restored};

  always_ff @(posedge clk_proc)
    label_q <= label_next;

  for (genvar i = 0; i < LABEL_SLICES; i++) begin : g_label
    localparam int LOW   = i * SLICE_W;
    localparam int WIDTH = (LOW + SLICE_W > LABEL_W) ? LABEL_W - LOW : SLICE_W;

    logic [LATENCY-1:1] slice_vd;
    logic [WIDTH-1:0]   slice_hold [LABEL_HOLDS + 1];
    logic [WIDTH-1:0]   slice_out;

    filter_valid_chain #(.LENGTH(LATENCY - 1)) phase (.clk(clk_proc), .rst(rst_proc), .valid(xb_valid), .delayed(slice_vd));

    always_ff @(posedge clk_proc) begin
      if (slice_vd[1]) slice_hold[0] <= label_q[LOW +: WIDTH];
      for (int k = 1; k <= LABEL_HOLDS; k++)
        if (slice_vd[1 + k * SLOTS]) slice_hold[k] <= slice_hold[k - 1];
      if (slice_vd[LATENCY - 1]) slice_out <= slice_hold[LABEL_HOLDS];
    end

    assign label_out[LOW +: WIDTH] = slice_out;
  end

  assign {fa_xnum, fa_sample, fa_bank, fa_mixed, fa_restored} = label_out;

  for (genvar g = 0; g < CELLS / 4; g++) begin : g_flags
    logic [LATENCY-1:0]    group_vd;
    logic [3:0][2:0]       group_history;
    logic [3:0]            group_bad_hold [BAD_HOLDS + 1];
    logic [3:0]            group_bad;

    // With OK_LAG 0 the flags load in the cycle of the sample, so they take the copy of xb_valid
    // that their four supercells use.
    assign group_vd[0] = xb_valid_cells[4 * g * CELL_VALIDS / CELLS];

    filter_valid_chain #(.LENGTH(LATENCY - 1)) phase (.clk(clk_proc), .rst(rst_proc), .valid(xb_valid),
                                                      .delayed(group_vd[LATENCY-1:1]));

    always_ff @(posedge clk_proc or posedge rst_proc)
      if (rst_proc)
        group_history <= '0;
      else if (group_vd[OK_LAG])
        for (int c = 0; c < 4; c++) group_history[c] <= {group_history[c][1:0], ok_now[4 * g + c]};

    always_ff @(posedge clk_proc) begin
      if (group_vd[OK_LAG]) group_bad_hold[0] <= bad_now[4 * g +: 4];
      for (int k = 1; k <= BAD_HOLDS; k++)
        if (group_vd[k * SLOTS + OK_LAG]) group_bad_hold[k] <= group_bad_hold[k - 1];
      if (group_vd[LATENCY - 1]) group_bad <= group_bad_hold[BAD_HOLDS];
    end

    assign ok_history[4 * g +: 4] = group_history;
    assign fa_bad[4 * g +: 4]     = group_bad;
  end

  always_ff @(posedge clk_proc or posedge rst_proc)
    if (rst_proc) fa_valid <= 1'b0;
    else          fa_valid <= vd[LATENCY - 1];

  assign fa_valid_early = vd[LATENCY - 1];

  // CHECKS
  // synopsys translate_off
  int unsigned since_valid;

  always_ff @(posedge clk_proc or posedge rst_proc)
    if (rst_proc) since_valid <= SLOTS;
    else if (xb_valid) begin
      assert (since_valid >= SLOTS - 1) else $error("filter_array: xb_valid closer than %0d cycles", SLOTS);
      since_valid <= 0;
    end else since_valid <= since_valid + 1;

  always_ff @(posedge clk_proc)
    assert (rst_cells == {CELL_RESETS{rst_proc}}) else $error("filter_array: a supercell reset copy differs from rst_proc");

  always_ff @(posedge clk_proc)
    if (!rst_proc)
      for (int g = 0; g < ENABLE_GROUPS; g++)
        assert (group_word_valid[g] == word_valid && (!word_valid || group_word_step[g] == word_step) &&
                group_second_row[g] == second_row && (!second_row || group_second_group[g] == second_group))
          else $error("filter_array: write step copy %0d differs from the write step", g);

  always_ff @(posedge clk_proc)
    if (!rst_proc)
      assert (xb_valid_cells == {CELL_VALIDS{xb_valid}}) else $error("filter_array: a supercell's copy of xb_valid differs");

  always_ff @(posedge clk_proc)
    if (!rst_proc)
      assert (cell_bank == {CELLS{bank_next}} && cell_restored == {CELLS{bank_restored}})
        else $error("filter_array: a supercell's bank copy differs");

  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk_proc or posedge rst_proc) if (rst_proc) reset_seen <= 1'b1;

  always_ff @(posedge clk_proc)
    if (reset_seen)
      assert (band_bank == {ENABLE_GROUPS{bank_next}} && band_restored == {ENABLE_GROUPS{bank_restored}} &&
              band_swap_hit == {ENABLE_GROUPS{swap_hit_q}} && band_state_load == {ENABLE_GROUPS{cells_state_load}})
        else $error("filter_array: a band's bank state differs from the array's");

  always_ff @(posedge clk_proc)
    if (!rst_proc && restore_count == 7'(RESTORE_CYCLES - 3) && !bank_restored)
      assert (restore_ready || state_load || cells_state_load) else $error("filter_array: bank restore arrived too late");

  // The decision crossing of an accepted swap must not have passed: the register side refuses
  // targets that are not after its leading crossing number, and this checks that the lead is enough.
  logic [XNUM_W-1:0] last_xnum;

  always_ff @(posedge clk_proc)
    if (xb_valid) last_xnum <= xb_xnum;

  always_ff @(posedge clk_proc)
    if (!rst_proc && swap_accept && command_enable && xnum_seen)
      assert ((swap_target - (xb_valid ? xb_xnum : last_xnum) - 2) < 32'h8000_0000)
        else $error("filter_array: swap decision crossing %0d already passed", swap_target);

  always_ff @(posedge clk_proc)
    if (!rst_proc && coef_we != '0)
      assert (coef_waddr[3] != active_bank && coef_waddr[3] != bank_next) else $error("filter_array: copy wrote the bank in use");
  // synopsys translate_on

endmodule
