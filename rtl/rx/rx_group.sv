// One receive group: 7:1 capture, eye search, word alignment, check-lane CRC and handover write side.
module rx_group
  import scp_pkg::*;
#(
  parameter bit FRAME_CAPTURED = 1'b1, // 0: frame lane left uncaptured, alignment from the check lane
  parameter int SWEEP_STEP     = 2,   // taps per eye-search step
  parameter int SETTLE_WORDS   = 4,
  parameter int RELOAD_WORDS   = 2,   // more settle after the delay is reloaded to tap 0
  parameter int OBSERVE_WORDS  = 16,  // even, frame-lane steps
  parameter int STEP_CROSSINGS = 4,   // check-lane crossings per sweep step
  parameter int LOCATE_STEP    = 24,  // taps between boundary searches before the check-lane sweep
  parameter int UI_TAPS        = 71,  // one bit time in DELAYF taps
  parameter int SLIP_CROSSINGS = 8,
  parameter int LOST_CROSSINGS = 2,
  parameter bit OOC_STANDIN    = 1'b0, // fabric shift registers instead of the I/O cells
  localparam int ENTRY_W       = LANES * SAMPLE_W + SEQ_W + 1
) (
  input  logic                         clk_edge,
  input  logic                         clk_word,
  input  logic                         rst_word,
  input  logic [9:0]                   lane_in,     // {frame, check, lane7 .. lane0}
  input  logic                         realign,
  output logic [HANDOVER_DEPTH*ENTRY_W-1:0] hand_entry,
  output logic [SEQ_W-1:0]             last_seq,
  output logic [31:0]                  status,
  output logic [31:0]                  eye,
  output logic [31:0]                  crc_errors,
  output logic [31:0]                  frame_errors
);

  localparam int FRAME = 9;
  localparam int CHECK = 8;
  localparam int HALF  = SAMPLE_W / 2;
  localparam int MSG_W = LANES * SAMPLE_W + SEQ_W;

  // CAPTURE
  // ALIGNWD stays low: the boundary is chosen in the fabric, because a divider slip would move the
  // word clock of the other group on this side too.
  logic             delay_loadn;
  logic             delay_move;
  logic [HALF-1:0]  raw [10];      // bit 6 is the earliest sample (Q0)

  for (genvar i = 0; i < 10; i++) begin : g_lane
    // A frame pad that also feeds a PLL takes no DELAYF or IDDR71B in nextpnr.
    if (i == FRAME && !FRAME_CAPTURED) begin : g_uncaptured
      logic unused_frame;
      assign unused_frame = lane_in[i];
      assign raw[i]       = '0;
    end else if (OOC_STANDIN) begin : g_standin
      // The out-of-context timing run has no pads, and nextpnr places DELAYF and IDDR71B only at a pad.
      always_ff @(posedge clk_word)
        raw[i] <= {raw[i][5:0], lane_in[i]};
    end else begin : g_cells
      logic delayed;

      DELAYF #(
        .DEL_MODE ("USER_DEFINED"),
        .DEL_VALUE(0)
      ) delay (
        .A        (lane_in[i]),
        .LOADN    (delay_loadn),
        .MOVE     (delay_move),
        .DIRECTION(1'b0),
        .Z        (delayed),
        .CFLAG    ()
      );

      IDDR71B #(
        .GSR("DISABLED")
      ) capture (
        .D      (delayed),
        .SCLK   (clk_word),
        .ECLK   (clk_edge),
        .RST    (rst_word),
        .ALIGNWD(1'b0),
        .Q0     (raw[i][6]),
        .Q1     (raw[i][5]),
        .Q2     (raw[i][4]),
        .Q3     (raw[i][3]),
        .Q4     (raw[i][2]),
        .Q5     (raw[i][1]),
        .Q6     (raw[i][0])
      );
    end
  end

  // BIT SLIP
  logic [HALF-1:0] raw_prev [10];
  logic [HALF-1:0] half_word [10];
  logic [2:0]      slip;
  logic [2:0]      lane_slip [10];

  always_ff @(posedge clk_word)
    for (int i = 0; i < 10; i++)
      raw_prev[i] <= raw[i];

  // Every lane multiplexer has its own copy of slip beside the lane, loaded from slip itself, so the
  // route from the middle of the group ends at a register. A new boundary reaches the lanes one word
  // after slip, which no decision sees: every change is followed by a settle of at least five words,
  // and in the frame-lane sweep a crossing starts only on a frame word taken through the same copy.
  // The copies have no reset. They take the reset value of slip at the clock edges that the
  // synchronous release of rst_word always leaves inside the reset.
  for (genvar i = 0; i < 10; i++) begin : g_slip
    if (i == FRAME && !FRAME_CAPTURED) begin : g_unused
      assign lane_slip[i] = '0;
    end else begin : g_copy
      copy_reg #(.WIDTH(3)) slip_copy (.clk(clk_word), .d(slip), .q(lane_slip[i]));
    end
  end

  // The slip multiplexer and the CRC parities share one cycle, because a register between them
  // costs a word cycle of latency.
  always_comb
    for (int i = 0; i < 10; i++)
      half_word[i] = 7'({raw_prev[i], raw[i]} >> lane_slip[i]);

  // HALF-WORD PHASE
  // Without a frame lane the halves of a crossing are told apart by the word parity, and the alignment
  // holds the parity for one cycle to move the boundary by a whole half word.
  logic [HALF-1:0] frame_word;
  logic [HALF-1:0] frame_prev;
  logic            frame_pattern_ok;
  logic            parity;
  logic            is_first;
  logic            is_second;

  assign frame_word       = half_word[FRAME];
  assign frame_pattern_ok = (frame_word == 7'h7F && frame_prev == 7'h00) ||
                            (frame_word == 7'h00 && frame_prev == 7'h7F);

  always_ff @(posedge clk_word)
    frame_prev <= frame_word;

  if (FRAME_CAPTURED) begin : g_frame_phase
    assign is_first  = (frame_word == 7'h7F);
    assign is_second = (frame_word == 7'h00);
  end else begin : g_check_phase
    assign is_first  = !parity;
    assign is_second = parity;
  end

  // LANE ACTIVITY
  // A live check lane differs between words two apart, because its sequence bit 0 toggles every crossing.
  localparam int WATCHED = FRAME_CAPTURED ? FRAME : CHECK;

  logic [2:0] idle_words;
  logic       lane_active;

  always_ff @(posedge clk_word or posedge rst_word)
    if (rst_word)
      idle_words <= '0;
    else if (raw[WATCHED] != raw_prev[WATCHED])
      idle_words <= '0;
    else if (idle_words != 3'd7)
      idle_words <= idle_words + 3'd1;

  assign lane_active = (idle_words < 3'd4);

  // ALIGNMENT STATE
  typedef enum logic [3:0] {
    S_SWEEP_LOAD, S_SWEEP_SETTLE, S_SWEEP_OBSERVE, S_SWEEP_MOVE,
    S_CENTRE_LOAD, S_CENTRE_MOVE, S_SLIP_SETTLE, S_SLIP_OBSERVE,
    S_ALIGNED
  } state_t;

  state_t state;

  // WORD ASSEMBLY AND CRC
  // The CRC is affine in its message, so the first halves (with the sequence number) are folded in one
  // cycle early and the second halves are added in the write cycle.
  function automatic logic [CRC_W-1:0] crc_serial(input logic [CRC_W-1:0] init,
                                                  input logic [MSG_W-1:0] message);
    logic [CRC_W-1:0] crc;
    crc = init;
    for (int b = MSG_W - 1; b >= 0; b--)
      crc = crc8_bit(crc, message[b]);
    return crc;
  endfunction

  // Each CRC bit is written as a parity of masked message bits, because the serial form elaborates to
  // a chain of about fifteen LUTs that synthesis does not rebalance.
  function automatic logic [CRC_W*MSG_W-1:0] crc_masks();
    logic [CRC_W*MSG_W-1:0] masks;
    logic [CRC_W-1:0] column;
    masks = '0;
    for (int b = 0; b < MSG_W; b++) begin
      column = crc_serial('0, MSG_W'(1) << b);
      for (int i = 0; i < CRC_W; i++)
        masks[i*MSG_W + b] = column[i];
    end
    return masks;
  endfunction

  localparam logic [CRC_W*MSG_W-1:0] CRC_MASKS = crc_masks();

  function automatic logic [CRC_W-1:0] crc_message(input logic [CRC_W-1:0] init,
                                                   input logic [MSG_W-1:0] message);
    logic [CRC_W-1:0] crc;
    crc = crc_serial(init, '0);
    for (int i = 0; i < CRC_W; i++)
      crc[i] ^= ^(message & CRC_MASKS[i*MSG_W +: MSG_W]);
    return crc;
  endfunction

  logic [HALF-1:0]  first_half [9];
  logic [CRC_W-1:0] crc_first;
  logic             first_valid;
  logic [MSG_W-1:0] message_first;
  logic [MSG_W-1:0] message_second;
  logic [SEQ_W-1:0] word_seq;
  logic [CRC_W-1:0] word_crc;
  logic             word_crc_ok;
  logic [LANES*SAMPLE_W-1:0] word_samples;
  logic             write_now;
  logic             aligned;
  logic             crc_error_seen;
  logic             frame_error_seen;
  logic             checked;           // a crossing was checked in the cycle before
  logic             checked_crc_ok;
  logic             checked_seq_ok;

  always_comb begin
    message_first  = '0;
    message_second = '0;
    for (int l = 0; l < LANES; l++) begin
      message_first [MSG_W-1-l*SAMPLE_W -: HALF] = half_word[l];
      message_second[MSG_W-1-l*SAMPLE_W-HALF -: HALF] = half_word[l];
      word_samples[l*SAMPLE_W +: SAMPLE_W] = {first_half[l], half_word[l]};
    end
    message_first[SEQ_W-1:0] = half_word[CHECK][HALF-1:1];
    word_seq    = first_half[CHECK][HALF-1:1];
    word_crc    = {first_half[CHECK][0], half_word[CHECK]};
    word_crc_ok = ((crc_first ^ crc_message('0, message_second)) == word_crc);
  end

  // A crossing never writes the entry of the write before it, whose read may still be under way
  // (the read comes 1.4 ns after the next crossing's earliest write). Only a link that repeats or
  // jumps its numbering asks for that entry, and the reader rejects such a crossing by last_seq.
  logic word_done;

  assign word_done = (state == S_ALIGNED) && first_valid && is_second;
  assign write_now = word_done && word_seq[1:0] != last_seq[1:0];

  always_ff @(posedge clk_word)
    if (is_first) begin
      for (int i = 0; i < 9; i++)
        first_half[i] <= half_word[i];
      crc_first <= crc_message(CRC_INIT, message_first);
    end

  // HANDOVER WRITE ENABLES
  // The entry is written in the cycle that brings the second half, so the frame check of that cycle
  // cannot be registered. Its compare is split at the slip instead. The frame-word bits from the word
  // before are checked a cycle early with the entry index, and the bits from this word are masked by a
  // register, which leaves two LUT levels between the frame capture and the enables. Every part of an
  // entry has its own copies, so the enable trees are not merged into one net with 476 loads.
  localparam int PARTS  = 2;
  localparam int PART_W = LANES / 2 * SAMPLE_W;

  logic [HALF-1:0]           this_word_next;  // frame-word bits from the word at the next edge
  logic [HANDOVER_DEPTH-1:0] armed_next;
  logic [HANDOVER_DEPTH-1:0] entry_write [PARTS];

  always_comb begin
    for (int b = 0; b < HALF; b++)
      this_word_next[b] = (3'(b) >= slip);
    for (int k = 0; k < HANDOVER_DEPTH; k++)
      armed_next[k] = is_first && half_word[CHECK][2:1] == 2'(k) && last_seq[1:0] != 2'(k) &&
                      (!FRAME_CAPTURED || (raw[FRAME] & ~this_word_next) == '0);
  end

  for (genvar p = 0; p < PARTS; p++) begin : g_part
    logic [HANDOVER_DEPTH-1:0] armed;
    logic [HALF-1:0]           this_word;
    logic                      second_now;

    copy_reg_async #(.WIDTH(HANDOVER_DEPTH)) armed_copy (.clk(clk_word), .rst(rst_word), .d(armed_next), .q(armed));
    copy_reg #(.WIDTH(HALF)) mask_copy (.clk(clk_word), .d(this_word_next), .q(this_word));

    assign second_now = FRAME_CAPTURED ? (raw[FRAME] & this_word) == '0 : parity;

    for (genvar k = 0; k < HANDOVER_DEPTH; k++) begin : g_entry
      assign entry_write[p][k] = aligned && armed[k] && second_now;  // aligned is set and cleared with every entry to and exit from S_ALIGNED
    end
  end

  // synopsys translate_off
  // Each entry enable must equal write_now on the entry of the crossing's sequence number.
  for (genvar p = 0; p < PARTS; p++) begin : g_write_check
    always_ff @(posedge clk_word)
      if (!rst_word)
        for (int k = 0; k < HANDOVER_DEPTH; k++)
          assert (entry_write[p][k] == (write_now && word_seq[1:0] == 2'(k)))
            else $error("rx_group: entry %0d write enable of part %0d is %b, write_now %b with entry %0d",
                        k, p, entry_write[p][k], write_now, word_seq[1:0]);
  end
  // synopsys translate_on

  // HANDOVER ENTRIES
  // The entries keep their contents through a word reset, where the reader refuses them as
  // stale. Each entry is written under its own enable, because an indexed part-select
  // elaborates to a feedback multiplexer in front of every one of the 476 bits.
  always_ff @(posedge clk_word)
    for (int k = 0; k < HANDOVER_DEPTH; k++) begin
      if (entry_write[0][k])
        hand_entry[k*ENTRY_W +: PART_W] <= word_samples[PART_W-1:0];
      if (entry_write[1][k])
        hand_entry[k*ENTRY_W + PART_W +: ENTRY_W - PART_W] <= {word_crc_ok, word_seq, word_samples[LANES*SAMPLE_W-1:PART_W]};
    end

  always_ff @(posedge clk_word or posedge rst_word)
    if (rst_word) begin
      first_valid  <= 1'b0;
      last_seq     <= '0;
      crc_errors   <= '0;
      frame_errors <= '0;
      crc_error_seen <= 1'b0;
      frame_error_seen <= 1'b0;
    end else begin
      first_valid <= is_first;
      if (write_now)
        last_seq <= word_seq;

      // The error counts lag by one cycle to keep the counters off the CRC compare path and the
      // alignment logic, because they are placed by the register page's snapshot.
      crc_error_seen <= word_done && !word_crc_ok;
      if (crc_error_seen)
        crc_errors <= crc_errors + 32'd1;
      frame_error_seen <= FRAME_CAPTURED ? (state == S_ALIGNED && !frame_pattern_ok)
                                         : (state == S_ALIGNED && checked && !checked_seq_ok);
      if (frame_error_seen)
        frame_errors <= frame_errors + 32'd1;
    end

  // CROSSING CHECK FOR ALIGNMENT
  // The result is registered, so the alignment sequence adds nothing to the CRC compare path. While
  // aligned the expected sequence runs free, so one corrupted number fails only its own crossing.
  logic [SEQ_W-1:0] seq_expected;

  always_ff @(posedge clk_word or posedge rst_word)
    if (rst_word) begin
      checked        <= 1'b0;
      checked_crc_ok <= 1'b0;
      checked_seq_ok <= 1'b0;
      seq_expected   <= '0;
    end else begin
      checked        <= first_valid && is_second;
      checked_crc_ok <= word_crc_ok;
      checked_seq_ok <= (word_seq == seq_expected);
      if (first_valid && is_second)
        seq_expected <= (state == S_ALIGNED ? seq_expected : word_seq) + SEQ_W'(1);
    end

  // ALIGNMENT SEQUENCE
  logic [7:0] count;
  logic [6:0] tap;
  logic [6:0] centre;
  logic [6:0] first_word;
  logic       stable;
  logic       move_phase;
  logic       phase_held;      // parity held an odd number of times
  logic [3:0] slip_tries;
  logic       located;         // a check-lane boundary is known, the sweep tracks it
  logic [3:0] track_word;      // {phase held, offset} that passed last
  logic       locate_shift;    // locate taps half a step up
  logic [2:0] step_checks;     // crossings checked in a frame-lane step
  logic       reloaded;        // the settle follows a reload of the delay

  logic       in_run;
  logic       run_from_edge;
  logic [6:0] run_start;
  logic [6:0] run_last;
  logic [6:0] run_word;
  logic       bounded;
  logic [6:0] best_start;
  logic [7:0] best_width;
  logic [3:0] best_word;
  logic       edge_seen;
  logic [6:0] first_edge;
  logic       any_good;
  logic       eye_found;
  logic [6:0] gap_start;       // first failing step after the last good run
  logic       gap_known;
  logic [6:0] run_gap;         // failing taps just below the current run
  logic       run_top_usable;  // those taps follow a good run and are less than a bit
  logic [7:0] run_top_centre;  // middle of the current run if it is still open at the last step
  logic [6:0] best_centre;
  logic [7:0] settle_from;     // first tap at which no later eye can have its middle at a step

  logic [7:0] bad_words;
  logic       alignment_lost;
  logic       lost;
  logic [11:0] align_count;
  logic        align_step;

  // Result of one sweep step, with the run that ends at an edge compared against the best one. The
  // frame lane gives a step its sampled word, the check lane the word boundary that passed.
  logic       observe_match;
  logic       first_check;
  logic       crossing_ok;
  logic       last_boundary;
  logic       step_done;
  logic       step_good;
  logic [6:0] step_word;
  logic       step_continues;
  logic [7:0] run_width;
  logic       run_single;
  logic       last_try;
  logic [3:0] try_word;
  logic [3:0] located_word;
  logic       sweep_end;
  logic       sweep_settled;

  assign observe_match = (raw[FRAME] == (parity ? ~first_word : first_word));
  assign first_check   = FRAME_CAPTURED ? (step_checks == 3'd0) : (count == 8'd0);
  assign crossing_ok   = checked_crc_ok && (checked_seq_ok || first_check);
  assign last_boundary = (slip_tries == 4'(2 * HALF - 1));

  // BOUNDARY TRACKING
  // A boundary is {phase held, offset}. The next one in search order starts one bit earlier, so more
  // delay moves the right boundary to the previous one.
  function automatic logic [3:0] boundary_next(input logic [3:0] word);
    return (word[2:0] == 3'(HALF - 1)) ? {~word[3], 3'd0} : {word[3], word[2:0] + 3'd1};
  endfunction

  function automatic logic [3:0] boundary_previous(input logic [3:0] word);
    return (word[2:0] == 3'd0) ? {~word[3], 3'(HALF - 1)} : {word[3], word[2:0] - 3'd1};
  endfunction

  // Once located, a step tries the tracked boundary and the previous one, and before the first good
  // step also the next one, because tap 0 and the located tap can lie in different eyes.
  always_comb begin
    if (!located) begin
      last_try = last_boundary;
      try_word = boundary_next({phase_held, slip});
    end else begin
      last_try = (slip_tries == (any_good ? 4'd1 : 4'd2));
      try_word = (slip_tries == 4'd0) ? boundary_previous(track_word) : boundary_next(track_word);
    end
  end

  assign located_word = (32'(tap) >= UI_TAPS) ? boundary_next({phase_held, slip}) : {phase_held, slip};

  // Offset of the frame lane's word boundary in its sampled word, from the bits that follow the
  // last frame edge in it.
  function automatic logic [2:0] frame_offset(input logic [HALF-1:0] word);
    logic [2:0] offset;
    logic       edge_found;
    offset     = 3'd1;
    edge_found = 1'b0;
    for (int b = 1; b < HALF; b++)
      if (word[b] != word[0])
        edge_found = 1'b1;
      else if (!edge_found)
        offset = 3'(b + 1);
    return (offset == 3'(HALF)) ? 3'd0 : offset;
  endfunction

  // A frame-lane step is good only when every crossing it checked passed, so the chosen eye is the
  // one common to all lanes and not the frame lane's own.
  always_comb
    if (FRAME_CAPTURED) begin
      step_done = (count == 8'(OBSERVE_WORDS - 2));
      step_good = stable && observe_match && !(checked && !crossing_ok) &&
                  step_checks >= 3'(STEP_CROSSINGS);
      step_word = first_word;
    end else begin
      step_done = checked && (crossing_ok ? (count == 8'(STEP_CROSSINGS - 1)) : last_try);
      step_good = crossing_ok;
      step_word = {3'd0, phase_held, slip};
    end

  assign step_continues = step_good && in_run && (step_word == run_word);
  assign run_width      = 8'(run_last - run_start) + 8'd1;
  assign run_single     = (run_last == run_start);

  // EYE CHOICE
  // The highest eye in the delay range is taken, not the widest, so the last bit of a crossing is
  // sampled on one of only two edge-clock edges over the assumed skews and the handover write stays
  // inside its window. A later bounded run replaces the best one unless it is narrower by more than two
  // steps, since two eyes of one group differ only by the step grid. A run still good at the last step
  // is taken as one bit less the failing taps below it when its middle lies at or below that step.
  // A run of a single step counts as failing, because a group whose lanes all switch together can
  // pass one step inside the failing taps now and then. The middles and the early end are registered
  // when a run starts or a best run is taken, which keeps the adders off the end-of-sweep decision.
  localparam int WIDTH_SLACK = 2 * SWEEP_STEP;
  localparam int TAP_LAST    = 127 - 127 % SWEEP_STEP;

  logic take_top;

  assign take_top = in_run && run_from_edge && run_top_usable && run_top_centre <= 8'(tap);

  // The sweep ends early once no later eye could have its middle at a step.
  function automatic logic [7:0] first_settled_tap(input logic [7:0] width);
    int first;
    first = TAP_LAST - SWEEP_STEP + 1 - (int'(width) - 1) / 2;
    return 8'((first < 0) ? 0 : first);
  endfunction

  assign sweep_settled = bounded && !in_run && 8'(tap) >= settle_from;
  assign sweep_end     = (32'(tap) + ((FRAME_CAPTURED || located) ? SWEEP_STEP : LOCATE_STEP) > 127) ||
                         ((FRAME_CAPTURED || located) && sweep_settled);

  // LOSS OF ALIGNMENT
  assign alignment_lost = FRAME_CAPTURED ?
      bad_words >= 8'(2 * LOST_CROSSINGS - 1) && !frame_pattern_ok && frame_word != frame_prev :
      !lane_active || (checked && !checked_seq_ok && bad_words >= 8'(LOST_CROSSINGS - 1));

  // WORD BOUNDARY
  // Slip, the held half-word phase and the parity are loaded from next values made once here. The
  // conditions are those of the sequence below, which leaves these three registers alone.
  logic [2:0] slip_next;
  logic       phase_held_next;
  logic       parity_next;

  always_comb begin
    slip_next       = slip;
    phase_held_next = phase_held;
    parity_next     = ~parity;

    if (!realign)
      case (state)
        S_SWEEP_SETTLE:
          if (FRAME_CAPTURED)
            slip_next = frame_offset(raw[FRAME]);

        S_SWEEP_OBSERVE: begin
          if (!FRAME_CAPTURED && checked && !crossing_ok && !last_try) begin
            slip_next = try_word[2:0];
            if (try_word[3] != phase_held) begin
              parity_next     = parity;
              phase_held_next = try_word[3];
            end
          end

          if (step_done && !FRAME_CAPTURED && !located && step_good) begin
            slip_next = located_word[2:0];
            if (located_word[3] != phase_held) begin
              parity_next     = parity;
              phase_held_next = located_word[3];
            end
          end

          if (step_done && !FRAME_CAPTURED && located && !step_good) begin
            slip_next = track_word[2:0];
            if (track_word[3] != phase_held) begin
              parity_next     = parity;
              phase_held_next = track_word[3];
            end
          end
        end

        S_CENTRE_MOVE:
          if (tap == centre) begin
            if (FRAME_CAPTURED)
              slip_next = '0;
            else if (bounded) begin
              slip_next = best_word[2:0];
              if (best_word[3] != phase_held) begin
                parity_next     = parity;
                phase_held_next = best_word[3];
              end
            end
          end

        S_SLIP_OBSERVE:
          if (FRAME_CAPTURED) begin
            if (count == 8'(2 * SLIP_CROSSINGS - 1) && !(stable && frame_pattern_ok) && slip_tries != 4'd6)
              slip_next = (slip == 3'd6) ? 3'd0 : slip + 3'd1;
          end else if (checked && !crossing_ok && !last_boundary) begin
            slip_next = (slip == 3'd6) ? 3'd0 : slip + 3'd1;
            if (slip == 3'd6) begin
              parity_next     = parity;
              phase_held_next = ~phase_held;
            end
          end

        default: ;
      endcase
  end

  always_ff @(posedge clk_word or posedge rst_word)
    if (rst_word) begin
      slip       <= '0;
      phase_held <= 1'b0;
      parity     <= 1'b0;
    end else begin
      slip       <= slip_next;
      phase_held <= phase_held_next;
      parity     <= parity_next;
    end

  always_ff @(posedge clk_word or posedge rst_word)
    if (rst_word) begin
      state         <= S_SWEEP_LOAD;
      count         <= '0;
      tap           <= '0;
      centre        <= '0;
      first_word    <= '0;
      stable        <= 1'b0;
      move_phase    <= 1'b0;
      slip_tries    <= '0;
      located       <= 1'b0;
      track_word    <= '0;
      locate_shift  <= 1'b0;
      step_checks   <= '0;
      reloaded      <= 1'b0;
      in_run        <= 1'b0;
      run_from_edge <= 1'b0;
      run_start     <= '0;
      run_last      <= '0;
      run_word      <= '0;
      bounded       <= 1'b0;
      best_start    <= '0;
      best_width    <= '0;
      best_word     <= '0;
      edge_seen     <= 1'b0;
      first_edge    <= '0;
      any_good      <= 1'b0;
      eye_found     <= 1'b0;
      gap_start     <= '0;
      gap_known     <= 1'b0;
      run_gap        <= '0;
      run_top_usable <= 1'b0;
      run_top_centre <= '0;
      best_centre    <= '0;
      settle_from    <= '0;
      bad_words     <= '0;
      aligned       <= 1'b0;
      lost          <= 1'b0;
      align_step    <= 1'b0;
      delay_loadn   <= 1'b1;
      delay_move    <= 1'b0;
    end else begin
      delay_loadn <= 1'b1;
      delay_move  <= 1'b0;
      align_step  <= 1'b0;

      if (realign) begin
        state   <= S_SWEEP_LOAD;
        aligned <= 1'b0;
        lost    <= 1'b0;
        located <= 1'b0;
        locate_shift <= 1'b0;
      end else begin
        unique case (state)

          // EYE SEARCH
          S_SWEEP_LOAD: begin
            delay_loadn <= 1'b0;
            tap         <= '0;
            in_run      <= 1'b0;
            bounded     <= 1'b0;
            best_width  <= '0;
            edge_seen   <= 1'b0;
            gap_known   <= 1'b0;
            any_good    <= 1'b0;
            aligned     <= 1'b0;
            slip_tries  <= '0;
            count       <= '0;
            reloaded    <= 1'b1;
            state       <= S_SWEEP_SETTLE;

            // An eye narrower than the locate step can lie between its taps, so every other locate
            // starts half a step up.
            if (!FRAME_CAPTURED && !located && locate_shift) begin
              count      <= 8'(LOCATE_STEP / 2);
              move_phase <= 1'b0;
              reloaded   <= 1'b0;
              state      <= S_SWEEP_MOVE;
            end
          end

          // The shifter follows the frame lane while the delay settles, so the crossings of the
          // step are checked on the frame lane's boundary and half-word phase. A reload from a high
          // tap leaves edges of the old delay in flight for up to two bit times, and the capture and
          // the crossing check take the words that hold them into the first crossing after the
          // shortest settle, so the tap 0 step settles longer.
          S_SWEEP_SETTLE: begin
            count <= count + 8'd1;
            if (count >= 8'(SETTLE_WORDS + (reloaded ? RELOAD_WORDS : 0)) && (parity == 1'b0 || !FRAME_CAPTURED)) begin
              reloaded    <= 1'b0;
              count       <= '0;
              first_word  <= raw[FRAME];
              stable      <= 1'b1;
              step_checks <= '0;
              state       <= S_SWEEP_OBSERVE;
            end
          end

          // Frame words alternate between a word and its complement while no sample is on an edge. On
          // both variants every crossing must pass its CRC and advance the sequence. Without a frame
          // lane a failing boundary is replaced by the next of the fourteen before the step counts as
          // failed.
          S_SWEEP_OBSERVE: begin
            if (FRAME_CAPTURED) begin
              count <= count + 8'd1;
              if (!observe_match || (checked && !crossing_ok))
                stable <= 1'b0;
              if (checked && step_checks != 3'd7)
                step_checks <= step_checks + 3'd1;
            end else if (checked) begin
              count <= count + 8'd1;
              if (!crossing_ok && !last_try) begin
                count      <= '0;
                slip_tries <= slip_tries + 4'd1;
                state      <= S_SWEEP_SETTLE;
              end
            end

            // The first boundary that passes before the sweep is taken over, one bit on when it
            // was found a whole bit or more above tap 0, and the sweep starts again from tap 0.
            if (step_done && !FRAME_CAPTURED && !located && step_good) begin
              located    <= 1'b1;
              track_word <= located_word;
            end

            if (step_done && !FRAME_CAPTURED && located && step_good)
              track_word <= {phase_held, slip};

            if (step_done && !FRAME_CAPTURED && !located && step_good) begin
              count      <= '0;
              slip_tries <= '0;
              state      <= S_SWEEP_LOAD;
            end else if (step_done) begin
              count      <= '0;
              move_phase <= 1'b0;
              slip_tries <= '0;
              state      <= S_SWEEP_MOVE;

              if (step_good)
                any_good <= 1'b1;
              if (step_continues)
                run_last <= tap;
              else begin
                if (in_run && run_from_edge && !run_single && (!bounded || run_width + 8'(WIDTH_SLACK) > best_width)) begin
                  bounded    <= 1'b1;
                  best_start <= run_start;
                  best_width <= run_width;
                  best_word   <= run_word[3:0];
                  best_centre <= 7'(8'(run_start) + (run_width - 8'd1) / 8'd2);
                  settle_from <= first_settled_tap(run_width);
                end
                if (tap != 0 && !edge_seen) begin
                  edge_seen  <= 1'b1;
                  first_edge <= tap;
                end
                if (in_run && !run_single && !step_good) begin
                  gap_start <= tap;
                  gap_known <= 1'b1;
                end
                // The steps fall on even taps, so one bit less the gap has its middle at the middle of
                // the gap plus half a bit less one tap.
                run_gap        <= tap - gap_start;
                run_top_usable <= gap_known && (!in_run || run_single) && 32'(tap - gap_start) < UI_TAPS;
                run_top_centre <= 8'((9'(tap) + 9'(gap_start)) >> 1) + 8'((UI_TAPS - 1) / 2);
                in_run        <= step_good;
                run_from_edge <= (tap != 0);
                run_start     <= tap;
                run_last      <= tap;
                run_word      <= step_word;
              end
            end
          end

          // The end is decided in the first cycle only, because the tap advances during the move.
          S_SWEEP_MOVE: begin
            if (count == 8'd0 && !move_phase && sweep_end) begin
              eye_found <= bounded || take_top;
              state     <= (bounded || take_top) ? S_CENTRE_LOAD : S_SWEEP_LOAD;
              if (take_top) begin
                bounded    <= 1'b1;
                best_start <= run_start;
                best_width <= 8'(UI_TAPS) - 8'(run_gap);
                best_word  <= run_word[3:0];
                centre     <= run_top_centre[6:0];
              end else
                centre <= best_centre;
              if (!(bounded || take_top))
                located <= 1'b0;
              if (!located)
                locate_shift <= ~locate_shift;
            end else begin
              move_phase <= ~move_phase;
              delay_move <= ~move_phase;
              if (move_phase) begin
                count <= count + 8'd1;
                tap   <= tap + 7'd1;
                if (count == 8'((FRAME_CAPTURED || located) ? SWEEP_STEP - 1 : LOCATE_STEP - 1)) begin
                  count <= '0;
                  state <= S_SWEEP_SETTLE;
                end
              end
            end
          end

          // ALL LANES TO THE EYE CENTRE
          S_CENTRE_LOAD: begin
            delay_loadn <= 1'b0;
            tap         <= '0;
            move_phase  <= 1'b0;
            state       <= S_CENTRE_MOVE;
          end

          // The check-lane search starts from the boundary that passed across the chosen eye.
          S_CENTRE_MOVE: begin
            if (tap == centre) begin
              slip_tries <= '0;
              count      <= '0;
              state      <= S_SLIP_SETTLE;
            end else begin
              move_phase <= ~move_phase;
              delay_move <= ~move_phase;
              if (move_phase)
                tap <= tap + 7'd1;
            end
          end

          // WORD BOUNDARY
          S_SLIP_SETTLE: begin
            count <= count + 8'd1;
            if (count == 8'(SETTLE_WORDS)) begin
              count  <= '0;
              stable <= 1'b1;
              state  <= S_SLIP_OBSERVE;
            end
          end

          S_SLIP_OBSERVE: begin
            if (FRAME_CAPTURED) begin
              count <= count + 8'd1;
              if (!frame_pattern_ok)
                stable <= 1'b0;
              if (count == 8'(2 * SLIP_CROSSINGS - 1)) begin
                count <= '0;
                if (stable && frame_pattern_ok) begin
                  aligned     <= 1'b1;
                  lost        <= 1'b0;
                  bad_words   <= '0;
                  align_step  <= 1'b1;
                  state       <= S_ALIGNED;
                end else if (slip_tries == 4'd6) begin
                  state <= S_SWEEP_LOAD;
                end else begin
                  slip_tries <= slip_tries + 4'd1;
                  state      <= S_SLIP_SETTLE;
                end
              end
            end else if (checked) begin
              count <= count + 8'd1;
              if (!crossing_ok) begin
                count <= '0;
                if (last_boundary)
                  state <= S_SWEEP_LOAD;
                else begin
                  slip_tries <= slip_tries + 4'd1;
                  state      <= S_SLIP_SETTLE;
                end
              end else if (count == 8'(SLIP_CROSSINGS - 1)) begin
                count       <= '0;
                aligned     <= 1'b1;
                lost        <= 1'b0;
                bad_words   <= '0;
                align_step  <= 1'b1;
                state       <= S_ALIGNED;
              end
            end
          end

          // RUNNING
          // Without a frame lane only sequence failures and a silent check lane drop the alignment,
          // because a stuck sample lane fails every CRC and must not force a realign.
          S_ALIGNED: begin
            // A frame word equal to the one before is a stopped lane, not a broken pattern. The group
            // keeps its boundary, because the edge clock still runs and a group that resumes in phase
            // must be taken again without a realign. Its stale entries fail the per-crossing check.
            if (FRAME_CAPTURED) begin
              if (frame_pattern_ok || frame_word == frame_prev)
                bad_words <= '0;
              else
                bad_words <= bad_words + 8'd1;
            end else if (checked)
              bad_words <= checked_seq_ok ? 8'd0 : bad_words + 8'd1;

            // A lost group searches again at once, as after a realign command, and reports lost until
            // it is aligned again.
            if (alignment_lost) begin
              state        <= S_SWEEP_LOAD;
              aligned      <= 1'b0;
              lost         <= 1'b1;
              located      <= 1'b0;
              locate_shift <= 1'b0;
            end
          end

          // An illegal state also drops aligned, which the entry enables take in place of the state.
          default: begin
            state   <= S_SWEEP_LOAD;
            aligned <= 1'b0;
          end
        endcase
      end
    end

  // ALIGNMENT COUNT
  // The count steps one cycle after the alignment, for the same reason as the error counts, and
  // the status adds the pending step, so the status word shows the count of the original timing.
  always_ff @(posedge clk_word or posedge rst_word)
    if (rst_word)        align_count <= '0;
    else if (align_step) align_count <= align_count + 12'd1;

  // STATUS
  // Aligned is reported from the first entry written on, so that a reader arming on it finds last_seq
  // already counting.
  logic aligned_written;

  always_ff @(posedge clk_word or posedge rst_word)
    if (rst_word)
      aligned_written <= 1'b0;
    else if (!aligned)
      aligned_written <= 1'b0;
    else if (write_now)
      aligned_written <= 1'b1;

  // Every field but aligned is registered once more, so that the slip and tap registers drive only
  // their own group's logic and are not pulled towards the register snapshot.
  logic [31:1] status_held;

  always_ff @(posedge clk_word)
    status_held <= {align_count + 12'(align_step), state, 1'b0, tap, phase_held, slip, lane_active, eye_found, lost};

  assign status = {status_held, aligned_written};
  assign eye    = {8'd0, edge_seen ? {1'b0, first_edge} : 8'hFF, best_width, bounded ? {1'b0, best_start} : 8'hFF};

endmodule
