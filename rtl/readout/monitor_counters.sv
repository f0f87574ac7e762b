// Readout counters on the Ethernet clock: accepts, events, empty events and busy time.
module monitor_counters (
  input  logic        clk_eth,
  input  logic        rst_eth,
  input  logic        clear,
  input  logic        accept_seen,
  input  logic        event_sent,
  input  logic        event_empty,
  input  logic        busy,
  output logic [31:0] accepts,
  output logic [31:0] events,
  output logic [31:0] empty_events,
  output logic [31:0] busy_time      // microseconds
);

  localparam int CYCLES_PER_US = 125;

  logic [6:0] busy_cycles;
  logic       busy_seen;

  // Busy is counted one cycle late, because the pin's register sits at bank 3 and the counter by
  // the register page.
  always_ff @(posedge clk_eth or posedge rst_eth)
    if (rst_eth) busy_seen <= 1'b1;
    else         busy_seen <= busy;

  always_ff @(posedge clk_eth or posedge rst_eth)
    if (rst_eth) begin
      accepts      <= '0;
      events       <= '0;
      empty_events <= '0;
      busy_time    <= '0;
      busy_cycles  <= '0;
    end else if (clear) begin
      accepts      <= '0;
      events       <= '0;
      empty_events <= '0;
      busy_time    <= '0;
      busy_cycles  <= '0;
    end else begin
      if (accept_seen)               accepts      <= accepts + 1'b1;
      if (event_sent)                events       <= events + 1'b1;
      if (event_sent && event_empty) empty_events <= empty_events + 1'b1;
      if (busy_seen) begin
        if (busy_cycles == 7'(CYCLES_PER_US - 1)) begin
          busy_cycles <= '0;
          busy_time   <= busy_time + 1'b1;
        end else
          busy_cycles <= busy_cycles + 1'b1;
      end
    end

endmodule
