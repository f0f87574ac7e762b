// Lost-clock supervisor: output fallback, data path hold, ordered restart and re-arming.
module supervisor #(
  parameter int ARM_CYCLES   = 64,
  parameter int CHECK_TIMEOUT = 2500,  // 20 us for the first good crossings
  parameter int FALLBACK_DELAY = 16    // 128 ns from path down to the fallback switch
) (
  input  logic        clk_eth,
  input  logic        rst_eth,

  // CLOCK STATUS, clk_eth
  input  logic        lock_ul,
  input  logic        lock_ur,
  input  logic        lock_ll,
  input  logic        word_good_l,
  input  logic        word_good_r,
  input  logic        xing_good,
  input  logic [3:0]  group_aligned,
  input  logic [3:0]  group_ok,          // processing side per-crossing check

  // CONTROL
  input  logic        force_fallback,
  input  logic        restart_request,   // one cycle from the register bus

  // CLOCKING
  output logic [1:0]  edge_stop,
  output logic [1:0]  divider_reset,
  output logic        out_fallback,
  output logic        out_mux_mode,

  // DOMAIN HOLDS AND ARMING
  output logic [1:0]  hold_word,
  output logic        hold_path,          // crossing and processing domains
  output logic [3:0]  arm_group,
  output logic        path_up,

  // STATUS
  output logic [1:0]  side_up,
  output logic [1:0]  path_state,
  output logic [15:0] loss_count,
  output logic [15:0] recovery_count,
  output logic [15:0] retry_count,
  output logic [19:0] recovery_cycles      // clk_eth cycles from master relock to path up
);

  // SIDES
  logic [1:0] side_lost;
  logic [1:0] side_retry;
  logic       path_retry;
  logic       lock_left;

  assign lock_left = lock_ul && lock_ll;

  side_restart left (
    .clk_eth, .rst_eth, .lock(lock_left), .word_good(word_good_l && xing_good),
    .aligned(group_aligned[1:0]), .restart(restart_request || path_retry),
    .edge_stop(edge_stop[0]), .divider_reset(divider_reset[0]), .hold_word(hold_word[0]),
    .up(side_up[0]), .lost(side_lost[0]), .retry(side_retry[0])
  );

  side_restart right (
    .clk_eth, .rst_eth, .lock(lock_ur), .word_good(word_good_r),
    .aligned(group_aligned[3:2]), .restart(restart_request),
    .edge_stop(edge_stop[1]), .divider_reset(divider_reset[1]), .hold_word(hold_word[1]),
    .up(side_up[1]), .lost(side_lost[1]), .retry(side_retry[1])
  );

  // MASTER PATH
  // Group 0 is the master: the crossing, processing and output clocks follow frame clock 0, so
  // the path goes down with the left side. A lost right side only drops the arming of its groups.
  // The path check expects every aligned group of an up side and at least one of them, so a group
  // that cannot align, group 0 included, leaves the path to the others.
  logic        arm_out;
  localparam logic [1:0] PATH_DOWN = 2'd0, PATH_ARM = 2'd1, PATH_CHECK = 2'd2, PATH_UP = 2'd3;
  logic [11:0] timer;
  logic [3:0]  groups_expected;

  always_ff @(posedge clk_eth or posedge rst_eth)
    if (rst_eth) begin
      path_state      <= PATH_DOWN;
      timer           <= '0;
      path_retry      <= 1'b0;
      groups_expected <= '0;
    end else begin
      path_retry      <= 1'b0;
      groups_expected <= group_aligned & {{2{side_up[1]}}, {2{side_up[0]}}};
      timer           <= timer + 1'b1;
      if (!side_up[0] || force_fallback) begin
        path_state <= PATH_DOWN;
        timer      <= '0;
      end else begin
        case (path_state)
          PATH_DOWN:
            begin path_state <= PATH_ARM; timer <= '0; end
          PATH_ARM:
            if (timer == ARM_CYCLES - 1) begin path_state <= PATH_CHECK; timer <= '0; end
          PATH_CHECK:
            if (groups_expected != '0 && (group_ok & groups_expected) == groups_expected) begin
              path_state <= PATH_UP;
            end else if (timer == CHECK_TIMEOUT - 1) begin
              path_state <= PATH_DOWN;
              path_retry <= 1'b1;
            end
          default: ;
        endcase
      end
    end

  // Registered for the same reason as the side controls: they reach the DCSC selects and
  // reset synchronizers asynchronously. The switch to the fallback waits FALLBACK_DELAY cycles
  // after path_up falls, so that clk_out is disarmed before the first fallback edge, through its
  // synchronizer if clk_out still runs and by its stop detector if it has stopped.
  always_ff @(posedge clk_eth or posedge rst_eth)
    if (rst_eth) begin
      hold_path    <= 1'b1;
      out_mux_mode <= 1'b1;
      arm_out      <= 1'b0;
    end else begin
      hold_path    <= path_state == PATH_DOWN;
      out_mux_mode <= !side_up[0];
      arm_out      <= path_state == PATH_CHECK || path_state == PATH_UP;
    end

  hold_timer #(.CYCLES(FALLBACK_DELAY), .RESET_VALUE(1'b1)) fallback_hold (
    .clk(clk_eth), .rst(rst_eth), .condition(path_state == PATH_DOWN), .flag(out_fallback));

  assign arm_group = {{2{side_up[1] && arm_out}}, {2{arm_out}}};
  assign path_up   = path_state == PATH_UP;

  // COUNTERS
  // Both sides can go down, and every time-out can fall, in one cycle, and each counts.
  logic [1:0]  losses_now;
  logic [1:0]  retries_now;
  logic        recovering;
  logic [19:0] recovery_timer;

  assign losses_now  = 2'(side_lost[0]) + 2'(side_lost[1]);
  assign retries_now = 2'(side_retry[0]) + 2'(side_retry[1]) + 2'(path_retry);

  always_ff @(posedge clk_eth or posedge rst_eth)
    if (rst_eth) begin
      loss_count      <= '0;
      recovery_count  <= '0;
      retry_count     <= '0;
      recovery_cycles <= '0;
      recovery_timer  <= '0;
      recovering      <= 1'b0;
    end else begin
      loss_count  <= loss_count + 16'(losses_now);
      retry_count <= retry_count + 16'(retries_now);

      if (path_state == PATH_UP) begin
        if (recovering) begin
          recovery_cycles <= recovery_timer;
          recovery_count  <= recovery_count + 1'b1;
        end
        recovering <= 1'b0;
      end else if (!lock_left) begin
        recovering     <= 1'b0;
      end else if (!recovering) begin
        recovering     <= 1'b1;
        recovery_timer <= '0;
      end else if (recovery_timer != '1) begin
        recovery_timer <= recovery_timer + 1'b1;
      end
    end

endmodule
