// Page 0 registers: identity, clock and lock status, domain resets and supervisor.
module global_regs #(
  parameter bit  PROC80 = 1'b1,
  parameter int  SLOTS  = 2
) (
  input  logic        clk_eth,
  input  logic        rst_eth,

  // REGISTER PAGE
  input  logic        page_req,
  input  logic        reg_wr,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        page_ack,
  output logic        page_err,
  output logic [31:0] page_rdata,

  // STATUS, clk_eth
  input  logic [3:0]  lock,              // {lr, ll, ur, ul}
  input  logic        word_good_l,
  input  logic        word_good_r,
  input  logic        xing_good,
  input  logic [15:0] word_freq_l,
  input  logic [15:0] word_freq_r,
  input  logic [15:0] xing_freq,
  input  logic [3:0]  group_aligned,
  input  logic [3:0]  group_ok,
  input  logic [3:0]  crc_error,         // one cycle per check-lane CRC error
  input  logic [5:0]  domain_in_reset,   // {rx, word_r, word_l, out, proc, xing}
  input  logic        path_up,
  input  logic        out_fallback,
  input  logic [1:0]  side_up,
  input  logic [1:0]  path_state,
  input  logic [15:0] loss_count,
  input  logic [15:0] recovery_count,
  input  logic [15:0] retry_count,
  input  logic [19:0] recovery_cycles,

  // CONTROL
  output logic [5:0]  domain_reset,
  output logic        force_fallback,
  output logic        restart_request
);

  localparam logic [31:0] ID      = 32'h0053_4350;   // "SCP"
  localparam logic [31:0] VERSION = {8'd1, 8'd0, PROC80 ? 8'd80 : 8'd120, 8'(SLOTS)};
  localparam int          RX_RESET_CYCLES = 1000;    // 8 us

  // ADDRESS MAP
  localparam logic [11:0] A_ID = 12'h000, A_VERSION = 12'h001, A_STATUS = 12'h002, A_LOCK = 12'h003,
                          A_DOMAIN_RESET = 12'h004, A_DOMAIN_IN_RESET = 12'h005, A_SUPERVISOR = 12'h006,
                          A_LOSS_COUNT = 12'h007, A_RECOVERY_COUNT = 12'h008, A_RETRY_COUNT = 12'h009,
                          A_RECOVERY_CYCLES = 12'h00A, A_WORD_FREQ_L = 12'h00B, A_WORD_FREQ_R = 12'h00C,
                          A_XING_FREQ = 12'h00D, A_CRC_ERRORS = 12'h00E, A_SCRATCH = 12'h012;

  // STICKY LOCK LOSS AND CRC COUNTERS
  logic [3:0]  lock_seen;
  logic [3:0]  lock_lost;
  logic [31:0] crc_count [4];
  logic [31:0] scratch;
  logic        clear_lost;
  logic [11:0] offset_held;
  logic        write_held;
  logic [31:0] wdata_held;
  logic        answer_stage;     // the cycle after the request

  always_ff @(posedge clk_eth or posedge rst_eth)
    if (rst_eth) begin
      lock_seen <= '0;
      lock_lost <= '0;
      for (int q = 0; q < 4; q++) crc_count[q] <= '0;
    end else begin
      lock_seen <= lock_seen | lock;
      lock_lost <= (lock_lost & ~(clear_lost ? wdata_held[7:4] : 4'd0)) | (lock_seen & ~lock);
      for (int q = 0; q < 4; q++)
        if (crc_error[q] && crc_count[q] != '1)
          crc_count[q] <= crc_count[q] + 1'b1;
    end

  // STATUS SNAPSHOT
  // The status arrives from synchronizers and supervisor logic all over the die, so it is
  // registered here before the read select. A read shows it one cycle late.
  logic [3:0]  lock_held;
  logic        word_good_l_held, word_good_r_held, xing_good_held;
  logic [15:0] word_freq_l_held, word_freq_r_held, xing_freq_held;
  logic [3:0]  group_aligned_held, group_ok_held;
  logic [5:0]  domain_in_reset_held;
  logic        path_up_held, out_fallback_held;
  logic [1:0]  side_up_held, path_state_held;
  logic [15:0] loss_count_held, recovery_count_held, retry_count_held;
  logic [19:0] recovery_cycles_held;

  always_ff @(posedge clk_eth) begin
    lock_held            <= lock;
    word_good_l_held     <= word_good_l;
    word_good_r_held     <= word_good_r;
    xing_good_held       <= xing_good;
    word_freq_l_held     <= word_freq_l;
    word_freq_r_held     <= word_freq_r;
    xing_freq_held       <= xing_freq;
    group_aligned_held   <= group_aligned;
    group_ok_held        <= group_ok;
    domain_in_reset_held <= domain_in_reset;
    path_up_held         <= path_up;
    out_fallback_held    <= out_fallback;
    side_up_held         <= side_up;
    path_state_held      <= path_state;
    loss_count_held      <= loss_count;
    recovery_count_held  <= recovery_count;
    retry_count_held     <= retry_count;
    recovery_cycles_held <= recovery_cycles;
  end

  // ACCESS
  // The request is held and acted on in the next cycle, together with the answer, because its
  // decode in the request cycle reached the answer error and the receive reset over ten LUT levels.
  logic [11:0] offset;
  logic        read_only;
  logic        mapped;

  assign offset = reg_addr[11:0];

  always_ff @(posedge clk_eth)
    if (page_req) begin
      offset_held <= offset;
      write_held  <= reg_wr;
      wdata_held  <= reg_wdata;
    end

  assign clear_lost = answer_stage && write_held && offset_held == A_LOCK;

  always_comb begin
    mapped    = 1'b1;
    read_only = 1'b1;
    case (offset_held)
      A_ID, A_VERSION, A_STATUS, A_DOMAIN_IN_RESET, A_LOSS_COUNT, A_RECOVERY_COUNT, A_RETRY_COUNT,
      A_RECOVERY_CYCLES, A_WORD_FREQ_L, A_WORD_FREQ_R, A_XING_FREQ, A_CRC_ERRORS + 0, A_CRC_ERRORS + 1,
      A_CRC_ERRORS + 2, A_CRC_ERRORS + 3: ;
      A_LOCK, A_DOMAIN_RESET, A_SUPERVISOR, A_SCRATCH: read_only = 1'b0;
      default: mapped = 1'b0;
    endcase
  end

  // READ SELECT
  // The request is decoded into a one-hot pick of the word, and the word is taken from the pick
  // in the next cycle, so the page answers two cycles after the request. A read value selected
  // straight from the address took nine LUT levels and 13.4 to 14.1 ns. Word w sits at offset w.
  localparam int WORDS = 19;

  logic [31:0]      word_value [WORDS];
  logic [WORDS-1:0] pick;
  logic [31:0]      picked;

  always_comb begin
    word_value[0]  = ID;
    word_value[1]  = VERSION;
    word_value[2]  = {11'd0, xing_good_held, word_good_r_held, word_good_l_held, lock_held, group_ok_held,
                      group_aligned_held, path_state_held, side_up_held, out_fallback_held, path_up_held};
    word_value[3]  = {24'd0, lock_lost, lock_held};
    word_value[4]  = {26'd0, domain_reset};
    word_value[5]  = {26'd0, domain_in_reset_held};
    word_value[6]  = {31'd0, force_fallback};
    word_value[7]  = {16'd0, loss_count_held};
    word_value[8]  = {16'd0, recovery_count_held};
    word_value[9]  = {16'd0, retry_count_held};
    word_value[10] = {12'd0, recovery_cycles_held};
    word_value[11] = {16'd0, word_freq_l_held};
    word_value[12] = {16'd0, word_freq_r_held};
    word_value[13] = {16'd0, xing_freq_held};
    word_value[14] = crc_count[0];
    word_value[15] = crc_count[1];
    word_value[16] = crc_count[2];
    word_value[17] = crc_count[3];
    word_value[18] = scratch;
  end

  always_comb begin
    picked = '0;
    for (int w = 0; w < WORDS; w++)
      if (pick[w]) picked = picked | word_value[w];
  end

  always_ff @(posedge clk_eth or posedge rst_eth)
    if (rst_eth) begin
      pick         <= '0;
      answer_stage <= 1'b0;
    end else begin
      answer_stage <= page_req;
      for (int w = 0; w < WORDS; w++)
        pick[w] <= page_req && !reg_wr && offset == 12'(w);
    end

  // RECEIVE RESET
  // A write with bit 5 set holds the receive side in reset for RX_RESET_CYCLES, and the reset ends
  // by itself, because every later request, the clearing write included, arrives through the
  // receive side that it holds. Bit 5 written as 0 does nothing.
  logic [4:0] domain_hold;            // {word_r, word_l, out, proc, xing}
  logic       rx_reset;
  logic       rx_reset_start;
  logic [9:0] rx_reset_count;

  assign domain_reset = {rx_reset, domain_hold};

  assign rx_reset_start = answer_stage && write_held && offset_held == A_DOMAIN_RESET && wdata_held[5];

  always_ff @(posedge clk_eth or posedge rst_eth)
    if (rst_eth) begin
      rx_reset_count <= '0;
      rx_reset       <= 1'b0;
    end else if (rx_reset_start) begin
      rx_reset_count <= 10'(RX_RESET_CYCLES - 1);
      rx_reset       <= 1'b1;
    end else if (rx_reset_count != '0) begin
      rx_reset_count <= rx_reset_count - 1'b1;
    end else begin
      rx_reset       <= 1'b0;
    end

  always_ff @(posedge clk_eth or posedge rst_eth)
    if (rst_eth) begin
      page_ack        <= 1'b0;
      page_err        <= 1'b0;
      page_rdata      <= '0;
      domain_hold     <= '0;
      force_fallback  <= 1'b0;
      restart_request <= 1'b0;
      scratch         <= '0;
    end else begin
      page_ack        <= answer_stage;
      page_err        <= answer_stage && (!mapped || write_held && read_only);
      page_rdata      <= picked;
      restart_request <= 1'b0;
      if (answer_stage && write_held && mapped && !read_only)
        case (offset_held)
          A_DOMAIN_RESET: domain_hold <= wdata_held[4:0];
          A_SUPERVISOR:   begin force_fallback <= wdata_held[0]; restart_request <= wdata_held[1]; end
          A_SCRATCH:      scratch <= wdata_held;
          default: ;
        endcase
    end

endmodule
