// Preamble strip, frame check and the receive ring that keeps good frames until they are handled.
module eth_mac_rx (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic [9:0]  in_data,       // {end of frame, error, byte}

  // RING READ PORT, two cycles latency
  input  logic [11:0] rd_addr,
  output logic [7:0]  rd_data,

  // FRAME QUEUE
  output logic        frame_valid,
  output logic [11:0] frame_start,
  output logic [10:0] frame_length,  // without the frame check sequence
  input  logic        frame_done,

  output logic        count_good,
  output logic        count_fcs_error,
  output logic        count_dropped
);

  import eth_pkg::*;

  localparam int QUEUE = 4;

  // The ring is held as two 4096 x 4 memories, one EBR each, so the read data needs no
  // multiplexer after the EBR outputs
  // The reader never reads the bytes being written, so collision logic is left out
  (* no_rw_check *) logic [3:0] ring_low [4096];
  (* no_rw_check *) logic [3:0] ring_high [4096];
  logic [11:0] write_base, tail;
  logic [10:0] count;
  logic [31:0] crc;
  logic        bad, frame_ok;
  logic [22:0] queue [QUEUE];
  logic [1:0]  queue_head, queue_tail;
  logic [2:0]  queue_used;

  typedef enum logic [1:0] {HUNT, DATA, DISCARD, CHECK} state_t;
  state_t state;

  wire        frame_end = in_valid && in_data[9];
  wire        byte_in   = in_valid && !in_data[9];
  wire [7:0]  data      = in_data[7:0];
  // Ring use is registered and taken one byte late, so the limit keeps a margin
  logic [11:0] write_addr, used;
  logic        ring_full;

  always_ff @(posedge clk) begin
    used      <= write_addr - tail;
    ring_full <= used >= 12'd4090;
  end

  wire        pop = frame_done && queue_used != 0;

  // RING WRITE
  always_ff @(posedge clk)
    if (state == DATA && byte_in) begin
      ring_low[write_addr]  <= data[3:0];
      ring_high[write_addr] <= data[7:4];
    end

  // The EBR output is registered once more next to the memory, because its clock-to-output
  // delay leaves too little of the cycle for routing to the frame handler
  logic [7:0] ring_out;

  always_ff @(posedge clk) begin
    ring_out[3:0] <= ring_low[rd_addr];
    ring_out[7:4] <= ring_high[rd_addr];
    rd_data       <= ring_out;
  end

  // FRAME RECEIVE
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state           <= HUNT;
      write_base      <= '0;
      write_addr      <= '0;
      count           <= '0;
      crc             <= '1;
      bad             <= 1'b0;
      frame_ok        <= 1'b0;
      queue_tail      <= '0;
      count_good      <= 1'b0;
      count_fcs_error <= 1'b0;
      count_dropped   <= 1'b0;
    end else begin
      count_good      <= 1'b0;
      count_fcs_error <= 1'b0;
      count_dropped   <= 1'b0;

      case (state)
        // A receive error in the preamble discards the frame at once, because a later clean
        // preamble byte must not hide it.
        HUNT:
          if (byte_in) begin
            count      <= '0;
            write_addr <= write_base;
            crc        <= '1;
            bad        <= 1'b0;
            if (in_data[8]) begin
              state           <= DISCARD;
              count_fcs_error <= 1'b1;
            end else if (data == 8'hD5) state <= DATA;
            else if (data != 8'h55)     state <= DISCARD;
          end

        DATA:
          if (frame_end) begin
            state    <= CHECK;
            frame_ok <= !bad && !in_data[8] && crc == FCS_RESIDUE && count >= 11'd64;
          end else if (byte_in) begin
            crc <= crc32_byte(crc, data);
            if (in_data[8] || count == 11'd1518 || ring_full) begin
              bad   <= 1'b1;
              state <= DISCARD;
              if (in_data[8] || count == 11'd1518) count_fcs_error <= 1'b1;
              else                                 count_dropped   <= 1'b1;
            end else begin
              count      <= count + 1'b1;
              write_addr <= write_addr + 1'b1;
            end
          end

        // The frame is judged one cycle after its end, on registered checks. An entry in this
        // cycle can only be a preamble byte of the next frame, which hunting does not need.
        CHECK: begin
          state <= HUNT;
          if (!frame_ok)
            count_fcs_error <= 1'b1;
          else if (queue_used - 3'(pop) == 3'(QUEUE))
            count_dropped <= 1'b1;
          else begin
            queue[queue_tail] <= {write_base, count - 11'd4};
            queue_tail        <= queue_tail + 1'b1;
            write_base        <= write_base + 12'(count - 11'd4);
            count_good        <= 1'b1;
          end
        end

        default:
          if (frame_end) state <= HUNT;
      endcase
    end

  // QUEUE OF GOOD FRAMES
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      queue_head <= '0;
      queue_used <= '0;
      tail       <= '0;
    end else begin
      if (pop) begin
        queue_head <= queue_head + 1'b1;
        tail       <= frame_start + 12'(frame_length);
      end
      queue_used <= queue_used + 3'(count_good) - 3'(pop);
    end

  assign frame_valid  = queue_used != 0;
  assign frame_start  = queue[queue_head][22:11];
  assign frame_length = queue[queue_head][10:0];

endmodule
