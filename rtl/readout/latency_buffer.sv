// Record store of the last 2,048 crossings, one 1,035-bit record per crossing.
module latency_buffer #(
  parameter int SLOTS          = 3,     // processing cycles per crossing
  parameter int ADDRESS_COPIES = 8      // copies of the read address, and of the write address and enable
) (
  input  logic                  clk_proc,
  input  logic                  rst_proc,

  // CROSSING STARTS
  input  logic                  xing_start,
  input  logic [31:0]           start_xnum,   // number of the crossing that xing_start begins

  // LOOKUP, index of a crossing by its number, two cycles after find
  input  logic                  find,
  input  logic [31:0]           find_xnum,
  output logic                  found,        // the number names exactly one of the last eight starts
  output logic [15:0]           found_index,

  // WRITE, once per crossing
  input  logic                  rec_valid,
  input  logic [31:0]           rec_xnum,
  input  logic [31:0][13:0]     rec_sample,
  input  logic [31:0][17:0]     rec_e,
  input  logic [3:0]            rec_group_ok,
  input  logic                  rec_restored,  // the filter's bank was restored when it took this crossing
  input  logic                  rec_armed,
  input  logic                  rec_bank,
  input  logic                  rec_mixed,

  // READ, record four cycles after rd_en
  input  logic                  rd_en,
  input  logic [15:0]           rd_index,
  input  logic                  rd_known,     // the accepted crossing's index was found
  input  logic [ADDRESS_COPIES-1:0][10:0] rd_address,   // equal copies of rd_index[10:0]
  input  logic [3:0][2:0]       rd_cell,      // supercell of each output group, a cycle ahead
  output logic [3:0][31:0]      rd_word,      // {E, sample} of supercell 8g + rd_cell[g]
  output logic [10:0]           rd_status,    // record bits 1034 to 1024
  output logic [1:0]            rd_age       // 0 current, 1 not written since reset, 2 overwritten
);

  localparam int DEPTH = 2048;
  // The builder takes its last data word from the blocks 37 cycles after the age is judged, in
  // which up to 19 crossings are written at two slots. The guard keeps one crossing more, so a
  // record trusted at the start of its read is never overwritten before its last word.
  localparam int GUARD = 20;  // crossings that may be written while a read is under way

  // CROSSING INDEX
  // Records are addressed by a count of crossing starts, which a bc reset does not clear, so an
  // accept finds its crossing's record across a reset of the numbers. The number and index of the
  // last eight starts are kept, which reaches every write (four starts after its own in the image)
  // and every accept.
  localparam int RING = 8;

  logic [15:0]            start_index;
  logic [RING-1:0]        ring_valid;
  logic [RING-1:0][31:0]  ring_xnum;
  logic [RING-1:0][15:0]  ring_index;
  logic [2:0]             start_slot;
  logic [15:0]            start_next;
  logic [15:0]            next_index;        // index of the next write

  // A start more than SLOTS cycles after the previous one ends a stop of the crossings, such as a
  // reset of the crossing domain, in which crossings went by uncounted. The index then jumps by
  // twice the buffer, so the first write after the stop breaks the written run and no accept
  // reaches a record from before the stop.
  localparam int STOP_JUMP = 4096;

  logic [2:0] since_start;
  logic       start_late;

  assign start_late = since_start > 3'(SLOTS);
  assign start_next = start_index + (start_late ? 16'(STOP_JUMP + 1) : 16'd1);
  assign start_slot = start_next[2:0];

  always_ff @(posedge clk_proc or posedge rst_proc)
    if (rst_proc) begin
      since_start <= '0;
      start_index <= '0;
      ring_valid  <= '0;
    end else begin
      if (xing_start)             since_start <= 3'd1;
      else if (since_start != '1) since_start <= since_start + 1'b1;
      if (xing_start) begin
        start_index            <= start_next;
        ring_valid[start_slot] <= 1'b1;
      end
    end

  always_ff @(posedge clk_proc)
    if (xing_start) begin
      ring_xnum[start_slot]  <= start_xnum;
      ring_index[start_slot] <= start_next;
    end

  // LOOKUP
  // A number held by two of the kept starts, after two bc resets less than eight crossings apart,
  // is not found, so its crossing is never taken for the other.
  function automatic logic [RING-1:0] ring_match(input logic [31:0] xnum);
    for (int j = 0; j < RING; j++)
      ring_match[j] = ring_valid[j] && ring_xnum[j] == xnum;
  endfunction

  function automatic logic [16:0] ring_pick(input logic [RING-1:0] match);
    logic [15:0] index;
    index = '0;
    for (int j = 0; j < RING; j++)
      if (match[j]) index |= ring_index[j];
    return {match != 0 && (match & (match - 1'b1)) == 0, index};
  endfunction

  // The slot that the next start rewrites is left out, because its index changes before the pick.
  logic [RING-1:0] overwritten;
  logic [RING-1:0] find_match;
  logic            find_d;

  assign overwritten = xing_start ? RING'(1) << start_slot : '0;

  always_ff @(posedge clk_proc or posedge rst_proc)
    if (rst_proc) begin
      find_d      <= 1'b0;
      find_match  <= '0;
      found       <= 1'b0;
      found_index <= '0;
    end else begin
      find_d <= find;
      if (find) find_match <= ring_match(find_xnum) & ~overwritten;
      if (find_d) {found, found_index} <= ring_pick(find_match);
    end

  // GROUP WINDOW HISTORY
  // A crossing counts as not ok where the filter counts it so: its group failed the check, it came
  // before a processing-domain reset (the history clears), or the filter took it before the bank
  // was restored.
  logic [3:0][2:0] ok_history;
  logic [3:0]      window_ok_now;
  logic [3:0]      group_window_bad;

  assign window_ok_now = rec_group_ok & {4{rec_restored}};

  always_comb
    for (int q = 0; q < 4; q++)
      group_window_bad[q] = !(window_ok_now[q] && (&ok_history[q]));

  always_ff @(posedge clk_proc or posedge rst_proc)
    if (rst_proc) ok_history <= '0;
    else if (rec_valid)
      for (int q = 0; q < 4; q++)
        ok_history[q] <= {ok_history[q][1:0], window_ok_now[q]};

  // RECORD
  logic [1034:0] record;

  always_comb begin
    for (int s = 0; s < 32; s++) begin
      record[14*s +: 14]       = rec_sample[s];
      record[448 + 18*s +: 18] = rec_e[s];
    end
    record[1024]      = rec_armed && (&rec_group_ok);
    record[1028:1025] = ~rec_group_ok;
    record[1029]      = rec_bank;
    record[1030]      = rec_mixed;
    record[1034:1031] = group_window_bad;
  end

  // STORE
  // Each EBR holds 9 bits of the record for 2,048 crossings. The read port uses the output
  // register of the EBR, because the bare EBR output is too slow to reach a slice register
  // across the die at the processing clock. A read never meets a write to the same address
  // (the age guard below), so no collision logic is needed.
  localparam int BLOCKS = 115;

  logic [BLOCKS*9-1:0] read_raw;

  // WRITE STAGE
  // The record is written one cycle after rec_valid, through registers beside the blocks, with
  // the address and enable from their own copies, because one label register driving 115 blocks
  // took 14 ns to route in the full image. A read never comes within GUARD crossings of a write.
  logic [1034:0]                          record_held;
  logic [ADDRESS_COPIES-1:0][10:0]        write_index;
  logic [ADDRESS_COPIES-1:0]              write_enable;

  always_ff @(posedge clk_proc)
    record_held <= record;

  // The enable copies take the reset as a synchronous clear of their own flip-flops. A shared
  // gate for rec_valid && !rst_proc drove every copy across the die (18.8 ns in the full image).
  for (genvar c = 0; c < ADDRESS_COPIES; c++) begin : write_copy
    copy_reg #(.WIDTH(11)) copy (.clk(clk_proc), .d(next_index[10:0]), .q(write_index[c]));
    copy_reg_clear #(.WIDTH(1)) enable_copy (.clk(clk_proc), .clear(rst_proc), .d(rec_valid), .q(write_enable[c]));
  end

  for (genvar b = 0; b < BLOCKS; b++) begin : block
    localparam int COPY = b * ADDRESS_COPIES / BLOCKS;

    logic [17:0] data_in;
    logic [17:0] data_out;
    logic [17:0] port_a_out;   // write port, read data not used
    logic [13:0] write_address;
    logic [13:0] read_address;

    assign write_address = {write_index[COPY], 3'b000};
    assign read_address  = {rd_address[COPY], 3'b000};
    assign data_in = {9'd0, record_held[9*b +: 9]};
    assign read_raw[9*b +: 9] = data_out[8:0];

    DP16KD #(
      .DATA_WIDTH_A (9), .DATA_WIDTH_B (9),
      .REGMODE_A ("NOREG"), .REGMODE_B ("OUTREG"),
      .RESETMODE ("SYNC"), .CSDECODE_A ("0b000"), .CSDECODE_B ("0b000"),
      .WRITEMODE_A ("NORMAL"), .WRITEMODE_B ("NORMAL"), .GSR ("DISABLED")
    ) ram (
      .CLKA (clk_proc), .CEA (write_enable[COPY]), .OCEA (1'b1), .WEA (write_enable[COPY]), .RSTA (1'b0),
      .CSA2 (1'b0), .CSA1 (1'b0), .CSA0 (1'b0),
      .ADA13 (write_address[13]), .ADA12 (write_address[12]), .ADA11 (write_address[11]),
      .ADA10 (write_address[10]), .ADA9 (write_address[9]), .ADA8 (write_address[8]),
      .ADA7 (write_address[7]), .ADA6 (write_address[6]), .ADA5 (write_address[5]),
      .ADA4 (write_address[4]), .ADA3 (write_address[3]), .ADA2 (write_address[2]),
      .ADA1 (write_address[1]), .ADA0 (write_address[0]),
      .DIA17 (data_in[17]), .DIA16 (data_in[16]), .DIA15 (data_in[15]), .DIA14 (data_in[14]),
      .DIA13 (data_in[13]), .DIA12 (data_in[12]), .DIA11 (data_in[11]), .DIA10 (data_in[10]),
      .DIA9 (data_in[9]), .DIA8 (data_in[8]), .DIA7 (data_in[7]), .DIA6 (data_in[6]),
      .DIA5 (data_in[5]), .DIA4 (data_in[4]), .DIA3 (data_in[3]), .DIA2 (data_in[2]),
      .DIA1 (data_in[1]), .DIA0 (data_in[0]),
      .DOA17 (port_a_out[17]), .DOA16 (port_a_out[16]), .DOA15 (port_a_out[15]), .DOA14 (port_a_out[14]), .DOA13 (port_a_out[13]), .DOA12 (port_a_out[12]),
      .DOA11 (port_a_out[11]), .DOA10 (port_a_out[10]), .DOA9 (port_a_out[9]), .DOA8 (port_a_out[8]), .DOA7 (port_a_out[7]), .DOA6 (port_a_out[6]),
      .DOA5 (port_a_out[5]), .DOA4 (port_a_out[4]), .DOA3 (port_a_out[3]), .DOA2 (port_a_out[2]), .DOA1 (port_a_out[1]), .DOA0 (port_a_out[0]),
      .CLKB (clk_proc), .CEB (1'b1), .OCEB (1'b1), .WEB (1'b0), .RSTB (1'b0),
      .CSB2 (1'b0), .CSB1 (1'b0), .CSB0 (1'b0),
      .ADB13 (read_address[13]), .ADB12 (read_address[12]), .ADB11 (read_address[11]),
      .ADB10 (read_address[10]), .ADB9 (read_address[9]), .ADB8 (read_address[8]),
      .ADB7 (read_address[7]), .ADB6 (read_address[6]), .ADB5 (read_address[5]),
      .ADB4 (read_address[4]), .ADB3 (read_address[3]), .ADB2 (read_address[2]),
      .ADB1 (read_address[1]), .ADB0 (read_address[0]),
      .DIB17 (1'b0), .DIB16 (1'b0), .DIB15 (1'b0), .DIB14 (1'b0), .DIB13 (1'b0), .DIB12 (1'b0),
      .DIB11 (1'b0), .DIB10 (1'b0), .DIB9 (1'b0), .DIB8 (1'b0), .DIB7 (1'b0), .DIB6 (1'b0),
      .DIB5 (1'b0), .DIB4 (1'b0), .DIB3 (1'b0), .DIB2 (1'b0), .DIB1 (1'b0), .DIB0 (1'b0),
      .DOB17 (data_out[17]), .DOB16 (data_out[16]), .DOB15 (data_out[15]), .DOB14 (data_out[14]),
      .DOB13 (data_out[13]), .DOB12 (data_out[12]), .DOB11 (data_out[11]), .DOB10 (data_out[10]),
      .DOB9 (data_out[9]), .DOB8 (data_out[8]), .DOB7 (data_out[7]), .DOB6 (data_out[6]),
      .DOB5 (data_out[5]), .DOB4 (data_out[4]), .DOB3 (data_out[3]), .DOB2 (data_out[2]),
      .DOB1 (data_out[1]), .DOB0 (data_out[0])
    );
  end

  // Two free-running stages after the EBR output register. The first sits beside its EBR, and
  // the word of each output group is picked from it beside the blocks, because the whole record
  // carried to the event builder was the widest bus across the die.
  logic [1034:0]     read_near;
  logic [31:0][31:0] near_word;

  always_ff @(posedge clk_proc)
    read_near <= read_raw;

  always_comb
    for (int s = 0; s < 32; s++)
      near_word[s] = {read_near[448 + 18*s +: 18], read_near[14*s +: 14]};

  always_ff @(posedge clk_proc) begin
    for (int g = 0; g < 4; g++)
      rd_word[g] <= near_word[{2'(g), rd_cell[g]}];
    rd_status <= read_near[1034:1024];
  end

  logic rd_en_d;
  logic rd_en_dd;
  always_ff @(posedge clk_proc or posedge rst_proc)
    if (rst_proc) begin
      rd_en_d  <= 1'b0;
      rd_en_dd <= 1'b0;
    end else begin
      rd_en_d  <= rd_en;
      rd_en_dd <= rd_en_d;
    end

  // WRITE INDEX
  // A write takes the index after the last one. In the next cycle its number is compared with
  // every kept start, and the write is trusted if the start at its own index matched. A write that
  // fails the check is not trusted, and the writes that follow take their indexes from the start
  // that matched, so the index settles two writes after a processing reset or a gap in the writes.
  logic            written;
  logic [31:0]     written_xnum;
  logic [15:0]     written_index;
  logic            checked;
  logic            check_good;
  logic            index_kept;
  logic [15:0]     checked_index;
  logic [RING-1:0] written_match;
  logic [2:0]      written_slot;
  logic [16:0]     resync;

  assign written_slot = written_index[2:0];
  assign check_good   = written_match[checked_index[2:0]] && index_kept;
  assign resync       = ring_pick(written_match);

  always_ff @(posedge clk_proc or posedge rst_proc)
    if (rst_proc) begin
      next_index    <= '0;
      written       <= 1'b0;
      written_xnum  <= '0;
      written_index <= '0;
      checked       <= 1'b0;
      index_kept    <= 1'b0;
      checked_index <= '0;
      written_match <= '0;
    end else begin
      written <= rec_valid;
      if (rec_valid) begin
        written_xnum  <= rec_xnum;
        written_index <= next_index;
      end

      checked <= written;
      if (written) begin
        index_kept    <= ring_index[written_slot] == written_index;
        checked_index <= written_index;
        written_match <= ring_match(written_xnum) & ~overwritten;
      end

      if (checked && !check_good && resync[16])
        next_index <= resync[15:0] + (rec_valid ? 16'd2 : 16'd1);
      else if (rec_valid)
        next_index <= next_index + 1'b1;
    end

  // WRITTEN RANGE
  // A run of consecutive indexes written since the last reset. A record outside the run is stale,
  // so records written before a reset, before a gap or under a failed check are never trusted.
  logic [15:0] last_index;
  logic [11:0] run_length;

  always_ff @(posedge clk_proc or posedge rst_proc)
    if (rst_proc) begin
      last_index <= '0;
      run_length <= '0;
    end else if (checked) begin
      last_index <= checked_index;
      if (!check_good)
        run_length <= '0;
      else if (run_length != '0 && checked_index != last_index + 1'b1)
        run_length <= 12'd1;
      else if (run_length != 12'(DEPTH))
        run_length <= run_length + 1'b1;
    end

  // AGE OF THE READ RECORD
  // Distance and run length are taken together in the read cycle and judged in the next.
  logic [15:0] distance;
  logic [11:0] run_at_read;
  logic        known_at_read;
  logic [1:0]  age_next;

  always_ff @(posedge clk_proc or posedge rst_proc)
    if (rst_proc) begin
      distance      <= '1;
      run_at_read   <= '0;
      known_at_read <= 1'b0;
    end else if (rd_en) begin
      distance      <= last_index - rd_index;
      run_at_read   <= run_length;
      known_at_read <= rd_known;
    end

  always_comb
    if (!known_at_read)
      age_next = 2'd1;
    else if (distance < 16'(run_at_read) && distance < 16'(DEPTH - GUARD))
      age_next = 2'd0;
    else if (run_at_read >= 12'(DEPTH - GUARD) && distance >= 16'(DEPTH - GUARD) && !distance[15])
      age_next = 2'd2;
    else
      age_next = 2'd1;

  logic [1:0] age_d;

  always_ff @(posedge clk_proc or posedge rst_proc)
    if (rst_proc) begin
      age_d  <= 2'd1;
      rd_age <= 2'd1;
    end else begin
      if (rd_en_d)  age_d  <= age_next;
      if (rd_en_dd) rd_age <= age_d;
    end

endmodule
