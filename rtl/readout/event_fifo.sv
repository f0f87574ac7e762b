// Dual-clock event FIFO that publishes whole committed events to the Ethernet clock.
module event_fifo #(
  parameter int AW = 10
) (
  // WRITE SIDE
  input  logic          clk_proc,
  input  logic          wr_en,
  input  logic [31:0]   wr_data,
  input  logic          commit,       // with the last word of an event
  input  logic          abort,        // drop the uncommitted words; wins over commit
  output logic [AW:0]   free_words,

  // READ SIDE
  input  logic          clk_eth,
  input  logic          rst_eth,
  input  logic          rd_en,        // data four cycles later
  output logic [31:0]   rd_data,
  input  logic          event_done,   // the event at the read pointer has been read out
  output logic [AW-1:0] events_ready  // committed events not yet read out
);

  function automatic logic [AW:0] to_gray(input logic [AW:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [AW:0] from_gray(input logic [AW:0] gray);
    logic [AW:0] value;
    value[AW] = gray[AW];
    for (int i = AW - 1; i >= 0; i--) value[i] = value[i+1] ^ gray[i];
    return value;
  endfunction

  // POINTERS
  // Pointers and event counts are cleared by the Ethernet reset alone, on both sides, because that
  // reset restarts the whole image with the processing side held in reset beyond it. A processing
  // reset alone leaves them, so the Ethernet side keeps its view of the FIFO. The write side takes
  // the Ethernet reset through a synchronizer of its own.
  logic rst_write;

  reset_sync write_reset (.clk(clk_proc), .rst_in(rst_eth), .rst_out(rst_write));

  logic [AW:0] wr_ptr;
  logic [AW:0] commit_events;
  logic [AW:0] commit_gray;
  logic [AW:0] rd_ptr;
  logic [AW:0] boundary_ptr;
  logic [AW:0] release_ptr;
  logic [AW:0] rd_gray;
  logic [AW:0] read_events;
  logic [AW:0] commit_ptr;

  // STORAGE
  // Two EBRs of 1,024 x 18. The read enable is registered beside the EBRs, the read port uses
  // the EBR output register, and a slice register follows, so no logic sits on either side of
  // the long route between the EBR column and the stream.
  logic [13:0] write_address;
  logic [13:0] read_address;
  logic [35:0] write_word;
  logic [35:0] read_word;

  assign write_address = {wr_ptr[9:0], 4'b0011};
  assign read_address  = {rd_ptr[9:0], 4'b0000};
  assign write_word    = {2'b00, wr_data[31:16], 2'b00, wr_data[15:0]};

  logic read_issue;
  logic read_issue_d;
  logic read_issue_dd;

  for (genvar b = 0; b < 2; b++) begin : block
    logic [17:0] data_in;
    logic [17:0] data_out;
    logic [17:0] port_a_out;   // write port, read data not used

    assign data_in = write_word[18*b +: 18];
    assign read_word[18*b +: 18] = data_out;

    DP16KD #(
      .DATA_WIDTH_A (18), .DATA_WIDTH_B (18),
      .REGMODE_A ("NOREG"), .REGMODE_B ("OUTREG"),
      .RESETMODE ("SYNC"), .CSDECODE_A ("0b000"), .CSDECODE_B ("0b000"),
      .WRITEMODE_A ("NORMAL"), .WRITEMODE_B ("NORMAL"), .GSR ("DISABLED")
    ) ram (
      .CLKA (clk_proc), .CEA (wr_en), .OCEA (1'b1), .WEA (wr_en), .RSTA (1'b0),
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
      .CLKB (clk_eth), .CEB (read_issue), .OCEB (read_issue_d), .WEB (1'b0), .RSTB (1'b0),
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

  // WRITE SIDE
  always_ff @(posedge clk_proc or posedge rst_write)
    if (rst_write) begin
      wr_ptr        <= '0;
      commit_ptr    <= '0;
      commit_events <= '0;
    end else if (abort)
      wr_ptr <= commit_ptr;
    else begin
      if (wr_en) wr_ptr <= wr_ptr + 1'b1;
      if (commit) begin
        commit_ptr    <= wr_ptr + 1'b1;
        commit_events <= commit_events + 1'b1;
      end
    end

  always_ff @(posedge clk_proc or posedge rst_write)
    if (rst_write) commit_gray <= '0;
    else           commit_gray <= to_gray(commit_events);

  logic [AW:0] rd_gray_sync;
  cdc_sync #(.WIDTH(AW+1)) rd_ptr_sync (.clk(clk_proc), .rst(rst_write), .d(rd_gray), .q(rd_gray_sync));

  // Registered, so the value lags the pointers by one cycle.
  always_ff @(posedge clk_proc or posedge rst_write)
    if (rst_write) free_words <= (AW+1)'(2**AW);
    else           free_words <= (AW+1)'(2**AW) - (wr_ptr - from_gray(rd_gray_sync));

  // READ SIDE
  logic [AW:0] commit_gray_sync;
  cdc_sync #(.WIDTH(AW+1)) commit_sync (.clk(clk_eth), .rst(rst_eth), .d(commit_gray), .q(commit_gray_sync));

  always_ff @(posedge clk_eth or posedge rst_eth)
    if (rst_eth) begin
      read_issue    <= 1'b0;
      read_issue_d  <= 1'b0;
      read_issue_dd <= 1'b0;
    end else begin
      read_issue    <= rd_en;
      read_issue_d  <= read_issue;
      read_issue_dd <= read_issue_d;
    end

  always_ff @(posedge clk_eth)
    if (read_issue_dd) rd_data <= {read_word[33:18], read_word[15:0]};

  // The words of the event being read are released to the write side only once it is done,
  // one word per cycle so the Gray code moves by one bit at a time.
  always_ff @(posedge clk_eth or posedge rst_eth)
    if (rst_eth) begin
      rd_ptr       <= '0;
      read_events  <= '0;
      boundary_ptr <= '0;
      release_ptr  <= '0;
      rd_gray      <= '0;
    end else begin
      if (read_issue) rd_ptr <= rd_ptr + 1'b1;
      if (event_done) begin
        read_events  <= read_events + 1'b1;
        boundary_ptr <= rd_ptr + (AW+1)'(read_issue);
      end
      if (release_ptr != boundary_ptr) release_ptr <= release_ptr + 1'b1;
      rd_gray <= to_gray(release_ptr);
    end

  // Registered with the completion of this cycle already counted, so a finished event never
  // shows as ready in the next cycle.
  logic [AW:0] ready_count;
  logic [AW:0] commit_count;

  always_ff @(posedge clk_eth or posedge rst_eth)
    if (rst_eth) commit_count <= '0;
    else         commit_count <= from_gray(commit_gray_sync);

  assign ready_count = commit_count - read_events - (AW+1)'(event_done);

  always_ff @(posedge clk_eth or posedge rst_eth)
    if (rst_eth) events_ready <= '0;
    else         events_ready <= ready_count[AW-1:0];   // at most 2**AW / 4 events fit

endmodule
