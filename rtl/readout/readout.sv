// Readout unit: latency buffer, event builder, event FIFO and accept bookkeeping.
module readout #(
  parameter int SLOTS       = 3,   // processing cycles per crossing
  parameter int ACCEPT_SLOT = 0    // slot whose closing edge captures the accept
) (
  // CROSSING CLOCK
  input  logic                  clk_xing,
  input  logic                  rst_xing,
  input  logic                  accept_xing,    // accept pin after two clk_xing registers
  input  logic [31:0]           accept_xnum,    // xnum at that sampling

  // PROCESSING CLOCK
  input  logic                  clk_proc,
  input  logic                  rst_proc,
  input  logic                  xing_start,
  input  logic [31:0]           start_xnum,     // number of the crossing that xing_start begins
  input  logic                  rec_valid,      // one pulse per crossing
  input  logic [31:0]           rec_xnum,
  input  logic [31:0][13:0]     rec_sample,     // post-crossbar supercell order
  input  logic [31:0][17:0]     rec_e,
  input  logic [3:0]            rec_group_ok,   // hv_ok of this crossing
  input  logic                  rec_restored,   // the filter's bank was restored when it took this crossing
  input  logic                  rec_armed,
  input  logic                  rec_bank,
  input  logic                  rec_mixed,

  // ETHERNET CLOCK
  input  logic                  clk_eth,
  input  logic                  rst_eth,
  input  logic                  accept_async,   // accept pin, unsynchronized
  input  logic                  path_up,
  output logic                  busy,           // drives the busy pin

  // EVENT STREAM
  output logic [31:0]           evt_data,
  output logic                  evt_valid,
  output logic                  evt_last,
  input  logic                  evt_ready,

  // REGISTER BUS, PAGE 6
  input  logic                  reg_req,
  input  logic                  reg_wr,
  input  logic [15:0]           reg_addr,
  input  logic [31:0]           reg_wdata,
  output logic                  page_ack,
  output logic                  page_err,
  output logic [31:0]           page_rdata,

  // MONITOR TAPS (clk_eth)
  output logic                  accept_seen,    // one cycle per accept counted
  output logic                  event_sent,     // one cycle per event finished
  output logic                  event_empty     // with event_sent, the event had no data words
);

  localparam int FIFO_AW = 10;

  // PROCESSING SIDE CONFIGURATION
  logic [10:0] accept_latency;
  logic [5:0]  busy_threshold;

  // ACCEPT CAPTURE
  logic        proc_accept;
  logic [31:0] proc_accept_xnum;

  accept_capture #(.SLOTS(SLOTS), .ACCEPT_SLOT(ACCEPT_SLOT)) accept_in (
    .clk_xing, .rst_xing, .accept_xing, .accept_xnum,
    .clk_proc, .rst_proc, .xing_start,
    .accept_valid (proc_accept),
    .accept_sample_xnum (proc_accept_xnum)
  );

  // LATENCY BUFFER
  logic          buffer_find;
  logic          buffer_found;
  logic [15:0]   buffer_found_index;
  logic          buffer_rd_en;
  logic [15:0]   buffer_rd_index;
  logic          buffer_rd_known;
  logic [7:0][10:0] buffer_rd_address;
  logic [3:0][2:0]  buffer_cell;
  logic [3:0][31:0] buffer_word;
  logic [10:0]      buffer_status;
  logic [1:0]    buffer_age;

  latency_buffer #(.SLOTS(SLOTS)) buffer (
    .clk_proc, .rst_proc, .xing_start, .start_xnum,
    .find       (buffer_find),
    .find_xnum  (proc_accept_xnum),
    .found      (buffer_found),
    .found_index(buffer_found_index),
    .rec_valid, .rec_xnum, .rec_sample, .rec_e, .rec_group_ok, .rec_restored, .rec_armed, .rec_bank, .rec_mixed,
    .rd_en     (buffer_rd_en),
    .rd_index  (buffer_rd_index),
    .rd_known  (buffer_rd_known),
    .rd_address(buffer_rd_address),
    .rd_cell   (buffer_cell),
    .rd_word   (buffer_word),
    .rd_status (buffer_status),
    .rd_age    (buffer_age)
  );

  // EVENT BUILDER
  logic               fifo_wr_en;
  logic [31:0]        fifo_wr_data;
  logic               fifo_commit;
  logic               fifo_abort;
  logic [FIFO_AW:0]   fifo_free;
  logic               close_req;
  logic               close_ack;

  logic [7:0] accept_gray;
  logic [7:0] open_base;

  event_builder #(.FIFO_AW(FIFO_AW), .SLOTS(SLOTS)) builder (
    .clk_proc, .rst_proc, .xing_start,
    .accept_valid (proc_accept),
    .accept_sample_xnum (proc_accept_xnum),
    .accept_latency,
    .close_req,
    .close_ack,
    .eth_accepts (accept_gray),
    .open_base,
    .buffer_find, .buffer_found, .buffer_found_index,
    .buffer_rd_en, .buffer_rd_index, .buffer_rd_known, .buffer_rd_address, .buffer_cell, .buffer_word, .buffer_status, .buffer_age,
    .fifo_wr_en, .fifo_wr_data, .fifo_commit, .fifo_abort, .fifo_free
  );

  // EVENT FIFO
  logic               fifo_rd_en;
  logic [31:0]        fifo_rd_data;
  logic               fifo_event_done;
  logic [FIFO_AW-1:0] fifo_events;

  event_fifo #(.AW(FIFO_AW)) fifo (
    .clk_proc,
    .wr_en (fifo_wr_en), .wr_data (fifo_wr_data), .commit (fifo_commit), .abort (fifo_abort),
    .free_words (fifo_free),
    .clk_eth, .rst_eth,
    .rd_en (fifo_rd_en), .rd_data (fifo_rd_data), .event_done (fifo_event_done),
    .events_ready (fifo_events)
  );

  // ACCEPT BOOKKEEPING AND STREAM
  logic [2:0]  stream_state;
  logic [7:0]  outstanding;
  logic [7:0]  empty_pending;
  logic [31:0] next_event;
  logic [15:0] dropped;
  logic        close_timeout;

  event_stream #(.FIFO_AW(FIFO_AW)) stream (
    .clk_eth, .rst_eth, .accept_async, .path_up,
    .busy_threshold,
    .close_req, .close_ack, .accept_gray, .open_base,
    .fifo_rd_en, .fifo_rd_data, .fifo_event_done, .fifo_events,
    .busy,
    .evt_data, .evt_valid, .evt_last, .evt_ready,
    .accept_seen, .event_sent, .event_empty,
    .state (stream_state), .outstanding, .empty_pending, .next_event, .dropped,
    .close_timeout
  );

  // REGISTERS
  readout_regs regs (
    .clk_eth, .rst_eth,
    .reg_req, .reg_wr, .reg_addr, .reg_wdata, .page_ack, .page_err, .page_rdata,
    .busy_threshold,
    .stream_state, .busy, .path_up, .close_timeout,
    .outstanding, .empty_pending, .next_event, .fifo_events, .dropped,
    .clk_proc, .rst_proc,
    .accept_latency
  );

endmodule
