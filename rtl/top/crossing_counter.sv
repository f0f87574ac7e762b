// Crossing clock domain: crossing toggle, crossing number, bc reset and accept sampling.
module crossing_counter (
  input  logic        clk_xing,
  input  logic        rst_xing,
  input  logic        rst_lock,       // PLL_LL not locked, released on clk_xing
  input  logic        bc_reset_pin,   // synchronous to the crossings
  input  logic        accept_pin,     // synchronous to the crossings

  output logic        xing_toggle,
  output logic [31:0] xnum,
  output logic        accept_pulse,   // high for every crossing sampled with the pin high
  output logic [31:0] accept_xnum     // xnum of the crossing the accept was sampled in
);

  // PIN REGISTERS
  // Both lines are timed to the crossing clock by the link device, so they are sampled as
  // ordinary inputs (budget in the interface timing table), not synchronized.
  logic bc_reset_in;
  logic accept_in;

  always_ff @(posedge clk_xing or posedge rst_xing)
    if (rst_xing) begin
      bc_reset_in <= 1'b0;
      accept_in   <= 1'b0;
    end else begin
      bc_reset_in <= bc_reset_pin;
      accept_in   <= accept_pin;
    end

  // RUN SYNCHRONIZER
  // The toggle and the number stop and clear on a clock edge, two edges after the reset is
  // asserted. The crossing phase takes both in one register without a synchronizer, so an
  // asynchronous clear of a high toggle was a crossing start labelled 0 in the middle of a
  // crossing. The release is synchronous already and reaches the run bit cleanly. Only the PLL_LL
  // lock clears them at once, to give the toggle a defined start; that reset also holds the
  // processing domain in reset and the output in its stop hold, so no start it makes is used.
  (* keep *) logic [1:0] run_sync;

  initial run_sync = '0;

  always_ff @(posedge clk_xing)
    run_sync <= {run_sync[0], !rst_xing};

  // CROSSING NUMBER
  initial begin
    xing_toggle = 1'b0;
    xnum        = '0;
  end

  always_ff @(posedge clk_xing or posedge rst_lock)
    if (rst_lock) begin
      xing_toggle <= 1'b0;
      xnum        <= '0;
    end else if (!run_sync[1]) begin
      xnum <= '0;
    end else begin
      xing_toggle <= ~xing_toggle;
      xnum        <= bc_reset_in ? 32'd0 : xnum + 32'd1;
    end

  // ACCEPTS
  always_ff @(posedge clk_xing or posedge rst_xing)
    if (rst_xing) begin
      accept_pulse <= 1'b0;
      accept_xnum  <= '0;
    end else begin
      accept_pulse <= accept_in;
      if (accept_in)
        accept_xnum <= xnum;
    end

endmodule
