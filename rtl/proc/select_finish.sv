// Code stage of a selection unit: the 10-bit energy code from the word of select_code.
module select_finish
  import scp_pkg::*;
(
  input  select_word_t       word,
  output logic [CODE_W-1:0]  code
);

  // CLAMP AND OFFSET
  // (E >>> S) + 32 lies in 1 to 1023 exactly when E >>> S lies in -31 to 991. Bits 16 to 10 of
  // E >>> S copy the sign when the upper E bits picked by the mask do, so the clamps need no
  // compare. The offset of 32 is an increment of bits 9 to 5, written as gates to keep it off a chain.
  logic [CODE_W-1:0] raised;
  logic [CODE_W-1:0] clamped;
  logic              ones;         // bits 5 up to the current one are all set

  always_comb begin
    raised = word.shifted;
    ones   = 1'b1;
    for (int j = 5; j < CODE_W; j++) begin
      raised[j] = word.shifted[j] ^ ones;
      ones      = ones && word.shifted[j];
    end
    if (word.e_negative)
      clamped = (word.upper_ok && &word.shifted[9:5] && |word.shifted[4:0]) ? raised : CODE_W'(1);
    else
      clamped = (word.upper_ok && !(&word.shifted[9:5])) ? raised : CODE_W'(1023);
  end

  // SHIFT PICK AND GATE
  // With ET < 0 the bound holds when the sum is not negative. The code is gated by each window
  // enable ahead of the chains' results, so one gate per bit follows the shift pick. The picks, and
  // the window enables in select_code, are kept as nets because logic mapping otherwise merges them
  // into a deeper cone behind the carry chains, which cost the 80 MHz form its clock.
  logic [3:0]        in_bound;
  (* keep *) logic   pick_a;
  (* keep *) logic   pick_b;
  logic [CODE_W-1:0] code_a;
  logic [CODE_W-1:0] code_b;

  assign in_bound = word.sum_negative ^ {4{word.et_negative}};
  assign pick_a   = in_bound[word.shift_a];
  assign pick_b   = in_bound[word.shift_b];
  assign code_a   = word.use_a ? clamped : '0;
  assign code_b   = word.use_b ? clamped : '0;
  assign code     = ({CODE_W{pick_a}} & code_a) | ({CODE_W{pick_b}} & code_b);

endmodule
