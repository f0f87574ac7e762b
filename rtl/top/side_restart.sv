// Edge clock and divider restart of one side after its PLL relocks, then lane alignment.
module side_restart #(
  parameter int STABLE_CYCLES  = 250,   // lock held 2 us before restart
  parameter int STEP_CYCLES    = 16,
  parameter int ALIGN_WAIT     = 3750,  // 30 us for both groups before one may go up alone
  parameter int ALIGN_TIMEOUT  = 6250   // 50 us
) (
  input  logic clk_eth,
  input  logic rst_eth,
  input  logic lock,            // synchronized
  input  logic word_good,       // word clock frequency in range
  input  logic [1:0] aligned,   // each group of the side
  input  logic restart,         // one cycle, start over

  output logic edge_stop,
  output logic divider_reset,
  output logic hold_word,
  output logic up,
  output logic lost,            // one cycle when an up side goes down
  output logic retry            // one cycle when alignment timed out
);

  typedef enum logic [2:0] {SIDE_DOWN, SIDE_STOP, SIDE_DIVIDER, SIDE_START, SIDE_ALIGN, SIDE_UP} side_state_t;
  side_state_t state;
  logic [12:0] timer;
  logic        wait_over;

  always_ff @(posedge clk_eth or posedge rst_eth)
    if (rst_eth) begin
      state <= SIDE_DOWN;
      timer <= '0;
      lost  <= 1'b0;
      retry <= 1'b0;
    end else begin
      lost  <= 1'b0;
      retry <= 1'b0;
      timer <= timer + 1'b1;
      if (!lock && state != SIDE_DOWN || restart) begin
        state <= SIDE_DOWN;
        timer <= '0;
        lost  <= state == SIDE_UP;
      end else begin
        case (state)
          SIDE_DOWN:
            if (!lock) timer <= '0;
            else if (timer == STABLE_CYCLES - 1) begin state <= SIDE_STOP; timer <= '0; end
          SIDE_STOP:
            if (timer == STEP_CYCLES - 1) begin state <= SIDE_DIVIDER; timer <= '0; end
          SIDE_DIVIDER:
            if (timer == STEP_CYCLES - 1) begin state <= SIDE_START; timer <= '0; end
          SIDE_START:
            if (timer == STEP_CYCLES - 1) begin state <= SIDE_ALIGN; timer <= '0; end
          SIDE_ALIGN:
            if (word_good && (&aligned || (|aligned && wait_over))) begin
              state <= SIDE_UP;
            end else if (timer == ALIGN_TIMEOUT - 1) begin
              state <= SIDE_DOWN;
              timer <= '0;
              retry <= 1'b1;
            end
          SIDE_UP:
            if (!word_good) begin
              state <= SIDE_DOWN;
              timer <= '0;
              lost  <= 1'b1;
            end
          default:
            state <= SIDE_DOWN;
        endcase
      end
    end

  // ALIGNMENT WAIT
  // A group that cannot align (a stuck lane) must not hold back its side, so after the alignment
  // budget one aligned group is enough and the other is armed when it aligns. Only a side with no
  // group aligned times out, as after a bad CLKDIVF phase.
  always_ff @(posedge clk_eth or posedge rst_eth)
    if (rst_eth) wait_over <= 1'b0;
    else         wait_over <= state == SIDE_ALIGN && (wait_over || timer == 13'(ALIGN_WAIT - 1));

  // RESTART ORDER
  // The divider is reset while the edge clock is stopped and released before the edge clock
  // starts again, so both banks of the side and the divider start on one edge. The controls
  // are registered because they drive asynchronous inputs (STOP, RST and reset synchronizers),
  // where a decoding glitch would act.
  always_ff @(posedge clk_eth or posedge rst_eth)
    if (rst_eth) begin
      edge_stop     <= 1'b1;
      divider_reset <= 1'b1;
      hold_word     <= 1'b1;
      up            <= 1'b0;
    end else begin
      edge_stop     <= state == SIDE_DOWN || state == SIDE_STOP || state == SIDE_DIVIDER;
      divider_reset <= state == SIDE_DOWN || state == SIDE_STOP;
      hold_word     <= state != SIDE_ALIGN && state != SIDE_UP;
      up            <= state == SIDE_UP;
    end

endmodule
