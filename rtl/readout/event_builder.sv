// Event builder: queues accepts, reads their records and writes whole events into the event FIFO.
module event_builder #(
  parameter int FIFO_AW = 10,
  parameter int SLOTS   = 3,
  parameter int ADDRESS_COPIES = 8     // copies of the read address for the latency buffer's blocks
) (
  input  logic                clk_proc,
  input  logic                rst_proc,
  input  logic                xing_start,

  // ACCEPTS
  input  logic                accept_valid,
  input  logic [31:0]         accept_sample_xnum,
  input  logic [10:0]         accept_latency,

  // CLOSE HANDSHAKE AND ACCEPT INDEX with the Ethernet clock
  input  logic                close_req,      // clk_eth level
  output logic                close_ack,      // level, read in clk_eth
  input  logic [7:0]          eth_accepts,    // clk_eth accept count, Gray code
  output logic [7:0]          open_base,      // first accept index built, stable while open

  // LATENCY BUFFER
  output logic                buffer_find,    // index of accept_sample_xnum, two cycles later
  input  logic                buffer_found,
  input  logic [15:0]         buffer_found_index,
  output logic                buffer_rd_en,   // record four cycles later
  output logic [15:0]         buffer_rd_index,
  output logic                buffer_rd_known,
  output logic [ADDRESS_COPIES-1:0][10:0] buffer_rd_address,   // equal copies of buffer_rd_index[10:0]
  output logic [3:0][2:0]     buffer_cell,    // word select per output group, a cycle ahead
  input  logic [3:0][31:0]    buffer_word,
  input  logic [10:0]         buffer_status,  // record bits 1034 to 1024
  input  logic [1:0]          buffer_age,

  // EVENT FIFO
  output logic                fifo_wr_en,
  output logic [31:0]         fifo_wr_data,
  output logic                fifo_commit,    // with the last word
  output logic                fifo_abort,
  input  logic [FIFO_AW:0]    fifo_free
);

  localparam int EVENT_WORDS = 36;   // words sent, after the tag word
  localparam int EMPTY_WORDS = 4;
  localparam int TAG_DELAY   = 4;    // cycles from the capture to the count read
  localparam int RULE_GAP    = 4;    // crossings from one accept to the next
  localparam int QUEUE_AW    = 5;
  localparam int OPEN_GUARD  = 4;   // crossings from the open request to the first accept taken
  localparam int STEADY      = 5 * SLOTS;   // cycles without a count change before opening

  // CLOSE HANDSHAKE
  logic       close_sync;
  logic       closed;
  logic [2:0] guard;
  logic       close_synchronized;

  // The request is registered once more after the synchronizer, because the synchronizer sits by
  // the Ethernet side and its output drove the open logic at the latency buffer across the die.
  // A close taken one clk_proc cycle later is the same as a request made one cycle later.
  cdc_sync #(.RESET_VALUE(1'b1)) close_sync_reg (.clk(clk_proc), .rst(rst_proc), .d(close_req), .q(close_synchronized));

  always_ff @(posedge clk_proc or posedge rst_proc)
    if (rst_proc) close_sync <= 1'b1;
    else          close_sync <= close_synchronized;

  // ACCEPT INDEX
  // The Ethernet clock counts accepts at the pin and sends the count in Gray code. An accept is
  // tagged with the count read TAG_DELAY cycles after its capture, which includes that accept and,
  // while accepts keep the rule, not the next one. Both clocks then name each accept alike. The
  // delay is set for the three crossing-clock registers that the top puts between the pin and
  // the capture, as late as that allows at 80 and 120 MHz: a read before the accept's own count
  // hands its index to the next accept, while a read that already holds the next accept does
  // no harm once the builder is open.
  logic [7:0] count_gray;
  logic [7:0] count;

  cdc_sync #(.WIDTH(8)) count_sync (.clk(clk_proc), .rst(rst_proc), .d(eth_accepts), .q(count_gray));

  always_ff @(posedge clk_proc or posedge rst_proc)
    if (rst_proc) count <= '0;
    else
      for (int i = 0; i < 8; i++) count[i] <= ^(count_gray >> i);

  // The base is the count of the cycle before the builder opens, which the next index follows
  // while closed. The Ethernet clock answers every accept below it with an empty event and
  // expects built events from the base on. The builder opens only after the count has stood
  // still for STEADY cycles, so every accept counted before the base has had its count read
  // while closed. An accept counted just before the base and read after the opening would find
  // the count of a close successor and send its record under the successor's index.
  localparam int STEADY_WIDTH = $clog2(STEADY + 1);

  logic                    opening;
  logic [7:0]              next_index;
  logic [7:0]              count_previous;
  logic [STEADY_WIDTH-1:0] steady;

  always_ff @(posedge clk_proc or posedge rst_proc)
    if (rst_proc) begin
      count_previous <= '0;
      steady         <= '0;
    end else begin
      count_previous <= count;
      if (count != count_previous) steady <= '0;
      else if (steady != STEADY_WIDTH'(STEADY)) steady <= steady + 1'b1;
    end

  assign opening = !close_sync && closed && xing_start && guard == 3'(OPEN_GUARD - 1) && steady == STEADY_WIDTH'(STEADY);

  always_ff @(posedge clk_proc or posedge rst_proc)
    if (rst_proc) begin
      closed    <= 1'b1;
      guard     <= '0;
      open_base <= '0;
    end else if (close_sync) begin
      closed <= 1'b1;
      guard  <= '0;
    end else if (closed && xing_start) begin
      if (opening) begin
        closed    <= 1'b0;
        open_base <= next_index;
      end
      if (guard != 3'(OPEN_GUARD - 1)) guard <= guard + 1'b1;
    end

  // The acknowledge trails the last commit by at least one cycle, so the Ethernet clock
  // never sees the acknowledge before the committed event count that precedes it.
  always_ff @(posedge clk_proc or posedge rst_proc)
    if (rst_proc) close_ack <= 1'b1;
    else          close_ack <= closed;

  // ACCEPT RULE
  // The distance to the previous accept is counted in clk_proc cycles from its capture, because the
  // sampled numbers jump at a bc reset and stand still while the crossing domain is reset. Captures
  // fall on crossing starts, so the count is SLOTS times the distance in crossings. It starts full,
  // so the first accept after a processing reset is not flagged.
  localparam int RULE_CYCLES = RULE_GAP * SLOTS;
  localparam int RULE_WIDTH  = $clog2(RULE_CYCLES + 1);

  logic [RULE_WIDTH-1:0] since_accept;
  logic                  accept_close;

  assign accept_close = since_accept < RULE_WIDTH'(RULE_CYCLES);

  always_ff @(posedge clk_proc or posedge rst_proc)
    if (rst_proc)                                       since_accept <= RULE_WIDTH'(RULE_CYCLES);
    else if (accept_valid)                              since_accept <= RULE_WIDTH'(1);
    else if (since_accept != RULE_WIDTH'(RULE_CYCLES))  since_accept <= since_accept + 1'b1;

  // TAG DELAY
  // The count is read TAG_DELAY cycles after the capture, and the entry is pushed one cycle later.
  logic [TAG_DELAY:0]       delay_valid;
  logic [TAG_DELAY:0][31:0] delay_xnum;
  logic [TAG_DELAY:0]       delay_violated;

  always_ff @(posedge clk_proc or posedge rst_proc)
    if (rst_proc) delay_valid <= '0;
    else          delay_valid <= {delay_valid[TAG_DELAY-1:0], accept_valid};

  always_ff @(posedge clk_proc) begin
    delay_xnum        <= {delay_xnum[TAG_DELAY-1:0], accept_sample_xnum};
    delay_violated    <= {delay_violated[TAG_DELAY-1:0], accept_close};
  end

  // The latency buffer looks up the index of the sampled crossing in the capture cycle, and the
  // answer joins the delay line two cycles later.
  logic [TAG_DELAY-2:0]       delay_found;
  logic [TAG_DELAY-2:0][15:0] delay_index;

  assign buffer_find = accept_valid;

  always_ff @(posedge clk_proc) begin
    delay_found <= {delay_found[TAG_DELAY-3:0], buffer_found};
    delay_index <= {delay_index[TAG_DELAY-3:0], buffer_found_index};
  end

  logic        tag_ready;
  logic [31:0] tag_xnum;
  logic        tag_violated;
  logic        tag_found;
  logic [15:0] tag_index;

  assign tag_ready    = delay_valid[TAG_DELAY];
  assign tag_xnum     = delay_xnum[TAG_DELAY];
  assign tag_violated = delay_violated[TAG_DELAY];
  assign tag_found    = delay_found[TAG_DELAY-2];
  assign tag_index    = delay_index[TAG_DELAY-2];

  // INDEX
  // The Ethernet clock counts every crossing with the pin high, so a count past the next index
  // names the next index. A count that has not moved means the accept was counted before the
  // base and is already answered empty, and the Ethernet clock drops its event. Accepts are at
  // least two cycles apart, so the index taken one cycle ahead of the push already follows the
  // previous accept.
  logic [7:0] count_ahead;
  logic       counted;
  logic [7:0] tag_count;

  assign count_ahead = count - next_index;

  always_ff @(posedge clk_proc or posedge rst_proc)
    if (rst_proc) begin
      counted   <= 1'b0;
      tag_count <= '0;
    end else if (delay_valid[TAG_DELAY-1]) begin
      counted   <= count_ahead != '0 && !count_ahead[7];
      tag_count <= (count_ahead != '0 && !count_ahead[7]) ? next_index : next_index - 1'b1;
    end

  always_ff @(posedge clk_proc or posedge rst_proc)
    if (rst_proc)
      next_index <= '0;
    else if (closed && !opening)
      next_index <= count;
    else if (!closed && tag_ready && counted)
      next_index <= next_index + 1'b1;

  // PENDING ACCEPTS
  // Entry: placeholder flag, rule violated, index, found flag and record index of the accepted
  // crossing, accepted crossing, crossing at sampling.
  localparam int ENTRY = 91;
  logic [ENTRY-1:0]    queue [2**QUEUE_AW];
  logic [QUEUE_AW:0]   head;
  logic [QUEUE_AW:0]   tail;
  logic [5:0]          missed;
  logic [7:0]          missed_index;
  logic                queue_full;
  logic                queue_empty;
  logic                pop;
  logic                push;
  logic [ENTRY-1:0]    push_entry;
  logic [ENTRY-1:0]    head_entry;

  logic [QUEUE_AW:0]   used;

  logic                missed_any;

  assign queue_full  = used[QUEUE_AW];
  assign queue_empty = used == '0;
  assign head_entry  = queue[head[QUEUE_AW-1:0]];

  // A full queue records the accept as missed, and a placeholder event with the same index
  // takes its place later, so the accept still yields exactly one event.
  always_comb begin
    push       = 1'b0;
    push_entry = '0;
    if (!closed && !queue_full) begin
      if (tag_ready) begin
        push       = 1'b1;
        push_entry = {1'b0, tag_violated, tag_count, tag_found, tag_index - 16'(accept_latency),
                      tag_xnum - 32'(accept_latency), tag_xnum};
      end else if (missed_any) begin
        push       = 1'b1;
        push_entry = {1'b1, 1'b0, missed_index, 81'd0};
      end
    end
  end

  always_ff @(posedge clk_proc)
    if (push) queue[tail[QUEUE_AW-1:0]] <= push_entry;

  always_ff @(posedge clk_proc or posedge rst_proc)
    if (rst_proc) begin
      head         <= '0;
      tail         <= '0;
      used         <= '0;
      missed       <= '0;
      missed_any   <= 1'b0;
      missed_index <= '0;
    end else if (closed) begin
      head   <= tail;
      used       <= '0;
      missed     <= '0;
      missed_any <= 1'b0;
    end else begin
      used <= used + (QUEUE_AW+1)'(push) - (QUEUE_AW+1)'(pop);
      if (push) tail <= tail + 1'b1;
      if (pop)  head <= head + 1'b1;
      if (tag_ready && queue_full && missed != '1) begin
        missed     <= missed + 1'b1;
        missed_any <= 1'b1;
        if (!missed_any) missed_index <= tag_count;
      end else if (push && !tag_ready) begin
        missed       <= missed - 1'b1;
        missed_any   <= missed != 6'd1;
        missed_index <= missed_index + 1'b1;
      end
    end

  // BUILD SEQUENCE
  typedef enum logic [2:0] {B_IDLE, B_READ, B_WAIT, B_WAIT2, B_WAIT3, B_WORDS} build_state_t;
  build_state_t state;

  logic        placeholder;
  logic        violated;
  logic [7:0]  index;
  logic [31:0] sample_xnum;
  logic [31:0] accepted_xnum;
  logic [15:0] accepted_index;
  logic        accepted_known;
  logic [5:0]  issue;          // word being selected, all ones for the tag word
  logic [5:0]  length;

  // The free count and the room flag each lag by one cycle, and the last two words of the
  // previous event may still be in the write pipeline, so five words of margin are kept.
  logic room;

  always_ff @(posedge clk_proc or posedge rst_proc)
    if (rst_proc) room <= 1'b0;
    else          room <= fifo_free >= (FIFO_AW+1)'(EVENT_WORDS + 1 + 5);

  assign pop            = (state == B_IDLE) && !closed && !queue_empty && room;
  assign buffer_rd_index = accepted_index;
  assign buffer_rd_known = accepted_known;

  // The read enable is a register of its own because it fans out to all 115 EBRs.
  always_ff @(posedge clk_proc or posedge rst_proc)
    if (rst_proc) buffer_rd_en <= 1'b0;
    else          buffer_rd_en <= pop && !head_entry[90] && !closed;

  // Closing discards the event under construction; the FIFO drops its uncommitted words.
  logic abort;
  assign abort = closed;

  // READ ADDRESS AND WORD SELECT COPIES
  // The read address reaches the 115 blocks of the latency buffer from its own copies, and the
  // word select of each output group from its own copy, all loaded from the next values in the
  // cycle that accepted_index and issue load. One register for each took 13.5 and 6.2 ns of
  // routing in the full image. The latency buffer registers the picked word, so the select
  // names the word of the next issue, which is issue + 1 throughout the data words.
  logic [15:0]      accepted_next;
  logic [5:0]       issue_next;

  always_comb begin
    accepted_next = accepted_index;
    issue_next    = issue;
    if (!rst_proc && !abort)
      case (state)
        B_IDLE:  if (pop) begin
                   accepted_next = head_entry[79:64];
                   issue_next    = '1;
                 end
        B_WORDS: issue_next = issue + 1'b1;
        default: ;
      endcase
  end

  for (genvar c = 0; c < ADDRESS_COPIES; c++) begin : address_copy
    copy_reg #(.WIDTH(11)) copy (.clk(clk_proc), .d(accepted_next[10:0]), .q(buffer_rd_address[c]));
  end

  for (genvar g = 0; g < 4; g++) begin : select_copy
    copy_reg #(.WIDTH(3)) copy (.clk(clk_proc), .d(3'(issue_next - 6'd3)), .q(buffer_cell[g]));
  end

  always_ff @(posedge clk_proc or posedge rst_proc)
    if (rst_proc) begin
      state         <= B_IDLE;
      placeholder   <= 1'b0;
      violated      <= 1'b0;
      index         <= '0;
      sample_xnum   <= '0;
      accepted_xnum  <= '0;
      accepted_index <= '0;
      accepted_known <= 1'b0;
      issue          <= '0;
      length        <= '0;
    end else if (abort) begin
      state <= B_IDLE;
    end else
      case (state)
        B_IDLE:
          if (pop) begin
            placeholder    <= head_entry[90];
            violated       <= head_entry[89];
            index          <= head_entry[88:81];
            accepted_known <= head_entry[80];
            accepted_index <= head_entry[79:64];
            accepted_xnum  <= head_entry[63:32];
            sample_xnum    <= head_entry[31:0];
            issue          <= '1;
            length         <= head_entry[90] ? 6'(EMPTY_WORDS) : 6'(EVENT_WORDS);
            state          <= head_entry[90] ? B_WORDS : B_READ;
          end
        B_READ:  state <= B_WAIT;
        B_WAIT:  state <= B_WAIT2;
        B_WAIT2: state <= B_WAIT3;
        B_WAIT3: state <= B_WORDS;
        B_WORDS: begin
          issue <= issue + 1'b1;
          if (issue == length - 1'b1) state <= B_IDLE;
        end
        default: state <= B_IDLE;
      endcase

  // STATUS WORD
  logic        fresh;
  logic [3:0]  reason;
  logic [31:0] status_word;
  logic [9:0]  flags;

  assign fresh = buffer_age == 2'd0 && !placeholder;
  assign flags = fresh ? buffer_status[10:1] : '0;

  always_comb begin
    if (placeholder)               reason = 4'd6;
    else if (buffer_age == 2'd2)   reason = 4'd3;
    else if (buffer_age == 2'd1)   reason = 4'd2;
    else if (!buffer_status[0])    reason = 4'd1;
    else                           reason = 4'd0;
    status_word = {4'hE, reason, 2'b00, length, placeholder, reason != 4'd0 || violated,
                   fresh && buffer_status[0], violated, flags[3:0], flags[9:6], flags[4], flags[5], 2'b00};
  end

  // WORD SELECTION, two registered stages
  logic              stage1_valid;
  logic [5:0]        stage1_index;
  logic              stage1_head;
  logic              stage1_last;
  logic [3:0][31:0]  stage1_words;
  logic [31:0]       stage1_header;
  logic [31:0]       tag_word;

  always_ff @(posedge clk_proc or posedge rst_proc)
    if (rst_proc) begin
      stage1_valid <= 1'b0;
      stage1_index <= '0;
      stage1_head  <= 1'b0;
      stage1_last  <= 1'b0;
    end else begin
      stage1_valid <= state == B_WORDS && !abort;
      stage1_index <= issue;
      stage1_head  <= issue < 6'd4 || issue == '1;
      stage1_last  <= issue == length - 1'b1;
    end

  // The words of a stale record are zeroed after the cell group is chosen, from a registered copy
  // of fresh, because fresh cleared the word registers of all four groups across the die.
  logic stage1_fresh;

  always_ff @(posedge clk_proc) begin
    for (int g = 0; g < 4; g++)
      stage1_words[g] <= buffer_word[g];
    stage1_fresh <= fresh;
    case (issue[2:0])
      3'd7:    stage1_header <= tag_word;
      3'd0:    stage1_header <= status_word;
      3'd1:    stage1_header <= 32'd0;            // event number, inserted on the Ethernet side
      3'd2:    stage1_header <= sample_xnum;
      default: stage1_header <= placeholder ? 32'd0 : accepted_xnum;
    endcase
  end

  // TAG WORD, read and removed on the Ethernet side
  assign tag_word = {23'd0, violated, index};

  logic [1:0] cell_group;
  assign cell_group = 2'((stage1_index - 6'd4) >> 3);

  always_ff @(posedge clk_proc or posedge rst_proc)
    if (rst_proc) begin
      fifo_wr_en  <= 1'b0;
      fifo_commit <= 1'b0;
    end else begin
      fifo_wr_en  <= stage1_valid && !abort;
      fifo_commit <= stage1_valid && stage1_last && !abort;
    end

  always_ff @(posedge clk_proc)
    fifo_wr_data <= stage1_head ? stage1_header : stage1_fresh ? stage1_words[cell_group] : 32'd0;

  assign fifo_abort = abort;

endmodule
