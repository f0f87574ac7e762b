Supercell energy processor specification
========================================

The processor receives the samples of 32 supercells from the blade's link device, computes an
energy E and an energy-times-time ET per supercell and crossing with a four-tap optimal filter,
selects the crossing of each pulse and returns a 10-bit energy code per supercell to the link
device at a fixed latency. Every crossing's samples and energies are kept for 2,048 crossings, and
one crossing is read out over Gigabit Ethernet for each accept. The device is the LFE5U-85F in
CABGA554. One netlist is built for speed grade 8 and for speed grade 7, so both grades have the same
pinout, rates, latency and features. Its processing runs at 80 MHz on the output clock.

The bit-exact reference model (``model/scpmodel``) implements the rules of this document for the
link format, the group check, the crossbar, the arithmetic, the selection, the code and the
latency-buffer record. Where the model and this document disagree, the model is wrong.

Data path
---------

Per crossing (25 ns), the data moves through these steps:

- four receive groups capture their lanes, align the words, check the CRC and write the crossing
  into a four-entry handover buffer in their word clock;
- the processing clock reads every group's entry at a fixed slot and checks the group
  (sequence, CRC, acceptance);
- the crossbar routes the 32 received lanes to the 32 supercell columns with one of two maps;
- the filter array subtracts pedestals and computes E and ET per supercell with coefficients
  chosen per sample by gain and bank;
- 32 selection units turn E and ET into a code;
- the framer sends the codes on four groups of 20 lines in the same clock;
- the same crossing's samples, energies and status are written into the latency buffer.

Supercell ``s`` takes input lane ``map[sel][s]``; lane ``8q + l`` is sample lane ``l`` of group
``q``. Output group ``s / 8`` carries supercell ``s`` at position ``s mod 8``.

Link format
-----------

The link device's format was not supplied. This section defines it as an assumed external
interface, and every figure in it is assumed.

- There are four groups. Group ``q`` has eight sample lanes, one check lane and one frame clock, all
  LVDS at 560 Mb/s, 14 bits per lane and crossing. Groups 0 and 1 enter on the left (banks 7 and
  6), groups 2 and 3 on the right (banks 2 and 3).
- The frame clock runs at 40 MHz. It is high for the first 7 bit times of a crossing and low for the
  last 7, and its rising edge starts the crossing.
- A sample word is ``{gain[1:0], adc[11:0]}``, sent MSB first, so bit 13 is the first bit after the
  frame clock's rising edge. Gain 0 is the highest gain (finest count), gain 3 the lowest.
- The check word is ``{seq[5:0], crc[7:0]}``, MSB first. ``seq`` advances by one (mod 64) every
  crossing, including crossings in which the group is stopped.
- The CRC is CRC-8 with polynomial x^8 + x^2 + x + 1 (0x07), initial value 0xFF, no reflection and
  no final XOR, computed MSB first over 118 bits: lane 0's word (14 bits), lane 1's, up to lane 7's,
  then ``seq[5:0]``.
- The skew between the four frame clocks is static and at most +-1.0 ns. Every lane of a group lies
  within +-0.3 ns of its group's frame clock, so two lanes of one group can differ by up to 0.6 ns.

Per-crossing group check
------------------------

The receive side writes each crossing of a group into a four-entry handover buffer at index
``seq[1:0]``, together with the result of its CRC check. Nothing is written while the group is not
aligned, so a stopped group leaves its last four entries and its last written sequence
(``last_seq``) in place. A crossing whose index is that of the write before it is not written
either, because that entry may still be under its read (see Latency). In a running link only a
repeated or jumping sequence asks for it. The processing side keeps a 6-bit expected sequence per group and takes
``last_seq`` at every read slot. While the group is disarmed the expected sequence is ``last_seq``
plus one, loaded at every read, and the group arms at a read where ``last_seq`` equals it, that is
where ``last_seq`` has advanced by one since the read before. The first read after a reset or after
missed reads only loads it. Once armed, the expected sequence advances by one every crossing. At
the read slot the entry at index ``expected[1:0]`` is read and an armed group is checked:

- ``match`` is true when the entry's ``seq`` and ``last_seq`` both equal the expected sequence;
- ``run`` counts the consecutive matching crossings before the current one, saturating at 5. A
  mismatch clears it. The arming crossing already has ``last_seq`` equal to the expected sequence,
  so it starts the run at 1 when its entry matches and at 0 otherwise;
- ``hv_ok`` is true when the crossing matches, the CRC is good and ``run`` is 5.

A group is therefore taken again only at the sixth matching crossing in a row after a mismatch,
the arming crossing included, which is the seventh read after a reset. A CRC failure with the right sequence rejects only its own crossing. The run is
longer than the buffer, so the link wrote all four entries during it. A matching ``last_seq``
shows that the crossing's own write carried the expected sequence, and no later write reaches its
entry before the read, so an entry that passes was written for its own crossing. Stale entries
never pass. When a link repeats a number, the crossing of the repeat is not written, and the
crossing after it finds its expected sequence in an entry that the next crossing wrote, while
``last_seq`` still holds the repeated number. A stopped group's ``last_seq`` stands still and matches the expected sequence in one crossing in 64.
A link whose sequence jumped writes ``last_seq`` ahead of the expected sequence in every crossing,
even where the entry at the expected index, written 1 to 3 crossings before, carries the expected
sequence. A group is never armed on a stopped link, so it cannot arm behind the link's own
sequence. The model starts a case with every group armed and accepted.

A group recovers from a fault without a command:

- A group that loses its alignment (a broken frame pattern, a check lane that stops changing, or
  two crossings in a row with an unexpected sequence number without a frame lane) starts its
  search again at once.
- An armed group that is rejected in 256 crossings in a row (``REALIGN_RUN``) is realigned by the
  group check, as a realign command would do. This covers a link that jumps or restarts its
  sequence without a break in its clocks, which leaves a frame-lane group aligned but never
  matching, and a lane that stays stuck.

The group is then disarmed and its crossings are rejected until it is aligned and armed again
and has passed the acceptance run, so it returns at the fixed latency. The run of 256 crossings
(6.4 us) is longer than the stops and stuck lanes that a group rides out without a realign (up to
100 crossings in the test cases) and short against the alignment that follows it. The registers
show the realign as set out in the receive interface. The model does not time a realign and
refuses a link that rejects a group for 256 crossings in a row.

A crossing whose group is not ok contributes ``x = 0`` to every window of its supercells (the
pedestal-subtracted value, not a raw zero). Its supercells' ``window_bad`` is set in the four
windows that contain it, and their codes are zero. The record and event of every crossing carry
the per-group flags described under Readout.

Crossbar
--------

The crossbar holds two maps of 32 entries of 5 bits. Output ``s`` takes lane ``map[sel][s]`` and
the ok bit of that lane's group, ``sc_ok[s] = hv_ok[map[sel][s] / 8]``. A map switch is requested
with a 32-bit target crossing number. The switch is decided on the crossing numbered target - 1,
and the crossing that follows it is the first that uses the other map. While the crossing numbers
advance by one, that is the crossing whose number equals the target. After a jump of the numbers
(a crossing counter reset) a target reached by the jump itself is not taken, and the switch waits
until its deciding number comes round again. The bank swap of the filter array follows the same
rule. The effective crossing is latched into status and the switch reads as pending until then. After a reset of the processing domain map 0 is in use and no switch is pending.

Arithmetic
----------

Per supercell ``s`` and sample ``m`` (sample word of crossing ``m``, gain ``g(m)``, bank ``b(m)``):

- ``x(m) = sc_ok(m) ? 4 adc(m) - P[b(m)][s][g(m)] : 0``. The pedestal ``P`` is 14-bit unsigned
  with 2 fraction bits (12.2), so ``x`` is in quarter counts, 15-bit signed, from -16383 to 16380.
- ``E(n) = sat18((sum over k of A[b(n-k)][s][g(n-k)][k] x(n-k) + 2^12) >>> 13)``
- ``ET(n) = sat24((sum over k of B[b(n-k)][s][g(n-k)][k] x(n-k) + 2^9) >>> 10)``

Here ``k = 0..3`` and ``k = 0`` is the newest sample. ``A`` and ``B`` are 18-bit signed. The sums are
exact, ``>>>`` is an arithmetic shift (floor), so rounding is half up. ``sat18`` clamps to
[-131072, 131071] and ``sat24`` to [-8388608, 8388607].

Each product uses the coefficients of its own sample's gain and bank, also when the filter array
adds it into a later window, so a window whose samples change gain gives the same energy as the
model. The array adds the products in another order than the sum above, which changes nothing
because the sums are exact. The filter is transposed, with three partial sums per output, and its
schedule is given in the filter array's interface note.

``window_bad(n)`` is set unless the samples ``n`` to ``n-3`` are all ok, and ``mixed_bank(n)`` is
set when their banks are not all equal. A reset of the processing domain clears the history. Samples before the reset count as not ok and take no part in ``mixed_bank``,
and the 16 crossings until the bank is restored count as not ok as well (see Coefficient and
pedestal banks), so the first 19 windows after a reset are bad and not mixed.

Ranges:

- The largest sum is 4 x 131072 x 16383, so E saturates for large coefficients and samples.
- ET cannot saturate. Its extreme values are ``(4 x 131072 x 16383 + 512) >>> 10 = 8388096`` and
  ``(-4 x 131071 x 16383 + 512) >>> 10 = -8388032``, both inside 24 bits. The clamp is kept.

Coefficient scale
~~~~~~~~~~~~~~~~~

The coefficients fold in the gain of each sample and the output scales. E has an LSB of 25 MeV and
ET an LSB of 25 MeV x 1 ns, so ``ET / E`` is the pulse time in ns. With ``a_k`` and ``b_k`` the
optimal-filter weights of one gain for an amplitude in ADC counts and an amplitude times time in
counts x ns, and ``L_g`` the energy of one count at gain ``g``:

- ``A[g][k] = round(a_k x L_g / 25 MeV x 2^13 / 4)``
- ``B[g][k] = round(b_k x L_g / 25 MeV x 2^10 / 4)``
- ``L_g = L_0 x 4^g`` (nominal gain ratio of 4 per step, a parameter of the model only).

Coefficients are derived in the model as in "Firmware Development for the first level trigger of
ATLAS LAr Calorimeter", section 3 (equations 3.1 and 3.2), with the optimal filtering method of
Cleland and Stern that it cites. The pulse is a triangular ionization current of 450 ns
drift time shaped by CR-RC2 with a 15 ns time constant and sampled every 25 ns. The window samples
the crossing before the peak, the peak and the two after it. The noise autocorrelation is that of
the shaped electronic noise (40 MeV per sample), minimum-bias pile-up (a deposit in 25% of
crossings, exponential with a mean of 200 MeV) and white ADC noise (0.5 count plus quantization).
With ``L_0 = 8 MeV`` every quantized coefficient fits 18 bits. The headroom of the largest
coefficient of each gain is written by the model's efficiency run into the selection efficiency
record (``runs/selection_efficiency.rst``), together with the efficiency obtained with these
coefficients. The B coefficients of gain 3 are the binding limit. A shaping time of 13 ns with
the same ``L_0`` gives a B coefficient of 180,032, which does not fit, so ``L_0`` and the shaping
are linked and a new pulse shape needs this check again (the model refuses a set that does not
fit).

Coefficient and pedestal banks
------------------------------

Two banks of coefficients and pedestals are held in distributed RAM beside each supercell's
multipliers. The coefficients fill 16 rows of 4 x 18 bits addressed by ``{bank, gain, half}`` (18
TRELLIS_DPR16X4), and the pedestals 8 words addressed by ``{bank, gain}`` (4 more). Row 0 is read in
the first slot of a sample and row 1 in the second. The copy engine lays out the fields so that
``A0`` and ``B0`` are multiplied in the first slot and both final sums close in the same cycle:

========================  ========================
Row 0 (fields 0 to 3)     Row 1 (fields 0 to 3)
========================  ========================
``A0 B0 A1 B1``           ``A2 B2 A3 B3``
========================  ========================

Multiplier ``j`` takes field ``j`` in both slots. The layout is not visible on the register page,
whose address map is unchanged.

New values are written from the register bus into 16 staging EBRs, which hold eight sets. A copy
command moves a staged set into the inactive bank. A swap carries a 32-bit target crossing number.
The sample of the crossing whose number equals the target is the first to use the new bank (with
the crossbar's rule after a jump of the crossing numbers), and pedestals swap together with the
coefficients. The array compares the crossing numbers with the
target once for all supercells, a crossing ahead, and every supercell takes the bank and the restore
flag from its own copy of the array's register. The effective crossing is latched into status and
the swap reads as pending until then. Because the bank is chosen per sample, the three windows after
a swap mix banks and are flagged ``mixed_bank``. Swaps are meant for the beam's empty gap.

A swap target must lie ahead of the ``XNUM`` register (the last crossing number the filter received,
plus 16): ``(target - XNUM) mod 2^32`` must be in 1 to 2^31 - 1, or the request is refused. A target
is also refused while no crossing has been received since a processing reset, while a swap is
pending and while a copy runs. The register answers and the order of such requests are given in the
interface document.

A reset of the processing domain clears the filter history, cancels a pending swap and aborts a
running copy, but keeps the bank in use. The register side in ``clk_eth`` keeps the bank last
reported and sends it back, and the filter loads it exactly 16 crossing periods (``16 x SLOTS``
``clk_proc`` cycles, 400 ns) after the reset ends, so that the count does not depend on the clock
crossings. The samples of those 16 crossings are cleared as if their group had failed its check, so
the first 19 windows after the reset are ``window_bad`` and their codes are zero. The first 5 of
those crossings in the image (4 in the 120 MHz structure) do not reach the filter at all, as
measured by the scenario ``proc_reset_windows``. They have no record, so the records written of the
first 19 crossings are the last 14 (15) of them, and each carries every group's
``group_window_bad`` flag. The bank reads 0 in
status and records until it is restored, ``mixed_bank`` stays clear until the next swap, and every
access to the page is refused. A processing reset within about ten ``clk_eth`` cycles after a swap
took effect can restore the bank from before the swap, which status then shows.

Selection and code
------------------

The selection follows the windows of equation 3.3 in section 3 of "Firmware Development for the
first level trigger of ATLAS LAr Calorimeter". E is 18-bit signed
and ET 24-bit signed, and every compare is made at full width. The registers are:

==========  ======  =======  ==================================
Register    Width   Default  Meaning
==========  ======  =======  ==================================
T_high      18 s    400      high-energy threshold (10 GeV)
T_neg       18 s    -40      negative threshold (-1 GeV)
sh_high     2       1        shift of the high window (2E)
sh_mid      2       3        shift of the middle window (8E)
sh_neg      2       3        shift of the negative window (8E)
code_shift  3       2        S, code scale (100 MeV per step)
==========  ======  =======  ==================================

The energy ranges are tried in the order high, mid, neg, and the first that holds E picks the window.
ET is then checked against that window only, as the model does:

=======  ======================  ========================================
Window   Energy range            Selected when
=======  ======================  ========================================
high     ``E >= T_high``         ``-(E << sh_high) < ET < (E << sh_high)``
mid      ``0 <= E < T_high``     ``-(E << sh_mid) < ET < (E << sh_mid)``
neg      ``T_neg <= E < 0``      ``(E << sh_neg) < ET < -(E << sh_neg)``
=======  ======================  ========================================

Every bound is strict, so ``E = 0`` never selects, and a value of ET exactly on a bound is not
selected. If ``T_high <= 0`` the mid range is empty and every E from ``T_high`` up falls in the high
range, where ``E <= 0`` cannot select. An E below ``T_neg`` (and below ``T_high``) is never selected.

``code = (not selected or window_bad) ? 0 : clamp((E >>> S) + 32, 1, 1023)``

The code is 10 bits. With the defaults one step is 100 MeV and 32 is zero energy, so a negative
selected energy gives codes 22 to 31 (-1 GeV up to just below zero) and a positive one saturates at 1023 from
E = 3964 (99.1 GeV). Code 0 always means "nothing selected".

Trigger output
--------------

Each output group has 20 data lines, one frame line and one clock line, LVCMOS15, driven by
ODDRX1F at 80 MHz, so 160 Mb/s per line. The group word is
``W[79:0] = {code[8q+7], ..., code[8q]}`` with ``code[8q]`` in bits 9 to 0. A crossing has four bit
slots ``t = 0..3`` in time order. Slot ``t`` carries ``W[20t+19 : 20t]``, line ``i`` with bit
``20t + i``. Slots 0 and 1 are the first ``clk_out`` cycle (D0 then D1 of the ODDRX1F), slots 2 and 3
the second. The frame line is 1, 1, 0, 0 over slots 0 to 3. The clock line forwards ``clk_out`` from
an ODDRX1F on ``clk_out90`` with D0 = 1 and D1 = 0.

Idle is all data lines and the frame line at 0 while the clock line keeps toggling. Idle is sent
while the path is not armed, while the clocks are lost (on the fallback clock) and for any crossing
whose held codes do not carry the expected crossing number. The expected number is the label of the
output crossing ``LAT_OUT`` starts earlier, and there is none in the first ``LAT_OUT`` crossings
after a gap in the crossing starts or for codes written before a processing reset.

A frame leaves whole, on two consecutive ``clk_out`` cycles, or not at all, except in two cases.
Where clk_out stops or PLL_LL loses its lock after the first cycle of a frame, slots 0 and 1 have
left already and cannot be recalled, slots 2 and 3 go out idle, and the link device takes the frame
with zero codes in its upper half. A reset of the output domain from the PLL_LR lock (the
oscillator lost) can cut a frame at any slot. Output resets requested over the bus cut none. No
slot of any frame leaves on the fallback clock, which
starts with idle.

Latency
-------

The latency is measured from the frame-clock-0 rising edge that starts crossing ``n`` at the input
pins to the start of slot 0 of crossing ``n``'s codes at the output pins. It must be at most 175 ns
in hardware, identical on both grades and after every reset and relock. In simulation, with zero
I/O buffer delay, the fixed figure is 162.5 ns (6.5 crossings, 13 output clock cycles). It holds with
the frame clock 0 route into PLL_LL in the PLL model, as the top-level testbench sets it (4.536 ns).
An RTL simulation without that route shows the pins 4.43 ns earlier (158.07 ns), the lead of PLL_LL.

Every figure below counts from the frame edge at 0 ns, with the processing and output clocks phase
aligned to frame clock 0. ``crossing_phase`` takes the crossing toggle on the first falling edge
after the crossing edge and copies it onto the next rising edge, so slot 0 of ``clk_proc`` (which
is ``clk_out``) starts 25.0 ns after the frame edge. No rising edge that could take the toggle
coincides with its launch, so this time holds whatever the clock's lag and the toggle's routed
delay within the bounds of the crossing list, and the edges are only moved by the clock's own lag
(see Clocks). The handover entry of crossing ``n`` is written between 48.6 and 61.1 ns over all
seven CLKDIVF restart phases, frame-clock skews from -1.0 to +1.0 ns and lane skews of +-0.3 ns,
for both kinds of receive group (see Word-to-processing handover). The codes enter the output
register at a ``clk_out`` edge, and the ODDRX1F puts slot 0 on the pins one ``clk_out`` cycle
later.

The allocation below is the one built. It holds at both speed grades, because the netlist is the
same. The latency testbench (``make -f flow/xso.mk latency-test``, from the handover buffer through
the trigger path to the pins) measures it with every entry written at 48.6, 54.85 or 61.1 ns,
after the start and after a processing and an output reset. It also runs with ``clk_out`` 2.0 ns
behind ``clk_xing`` (entries at 48.6 and 61.1 ns), where the pins follow ``clk_out`` and the
latency must be 162.5 ns plus its lag.

``clk_proc`` equal to ``clk_out`` at 80 MHz, four multipliers and two slots per supercell:

====================================================================  ==========
Step (register that takes crossing ``n``)                             At (ns)
====================================================================  ==========
Handover read into ``cdc_entry`` (``READ_SLOT`` 3)                    75.0
Crossbar, two stages (lane copies, then the lane mux)                 100.0
Filter, 3 cycles (no pedestal or saturation stage)                    137.5
Selection and code into the output register                           150.0
ODDRX1F, slot 0 at the pins                                           162.5
====================================================================  ==========

The handover read at 75.0 ns comes after the earliest write of the next crossing (73.6 ns). The
entry read is not disturbed, because a crossing never writes the entry of the write before it. A group that armed
from ``last_seq`` at that edge could, however, find the next crossing's number there and expect one
crossing too far, which the testbench measured as 137.5 ns. The reader therefore takes ``last_seq``
on the falling edge of ``clk_proc`` half a cycle before the read (see Word-to-processing handover),
and the measured latency is 162.5 ns at every write time.

The testbench checks the latency of every frame whose crossing label is at or after the first
label at which all four groups pass the group check following a processing reset. The frames
before that label carry crossings read while the groups armed (the first read, which only loads
the expected sequence, at most one more read before the aligned status is synchronized, and the
run of 5 matches that starts with the arming crossing). They belong to no input
crossing, so no latency can be assigned to them, and they must carry code zero. At most 7 of them
may come before the first accepted crossing, and each part of the run must check at least 100
frames. The crossings already written into the output stage when a processing reset begins still
leave after it. They were read before the reset, so they are neither checked nor counted among those
frames. A reader that arms on the wrong crossing still passes the group check, so it shows in the
checked frames as a latency one crossing short, or as no accepted crossing at all
(``make -f flow/xso.mk latency-plant`` plants both kinds).

In hardware the following delays are added. They are assumed figures until the board is measured,
except the routed one.

==========================================================  ==========
Added delay                                                 ns
==========================================================  ==========
LVDS input buffer of frame clock 0 ahead of the PLL         1.0
Output clock network insertion not compensated by the PLL   1.5
DCSC in the output clock path                               0.5
ODDRX1F clock to output                                     0.5
LVCMOS15 output buffer and pad                              3.0
Frame clock 0 route into PLL_LL left after the lead         -0.5 to +0.5 (routed)
Total                                                       6.0 to 7.0
==========================================================  ==========

The hardware latency is therefore 168.5 to 169.5 ns, at least 5.5 ns inside the limit, and it is
the same after every reset and relock because the route is fixed once the image is placed. The
route term is the part of the frame clock 0 route into PLL_LL that the lead of PLL_LL does not
cancel (see Clocks). The next simulation figure, 175.0 ns, would leave nothing for the I/O delays,
so no stage can be added. The margins of the handover are given below.

Clocks
------

=============  =========  ===========================================================
Clock          Frequency  Source
=============  =========  ===========================================================
clk_edge_l/r   280 MHz    PLL_UL (frame clock 0) and PLL_UR (frame clock 2), CLKOP,
                          one ECLKSYNCB per side, ECLKBRIDGECS to both banks
clk_word_l/r   80 MHz     CLKDIVF ``DIV="3.5"`` of the side's edge clock
clk_xing       40 MHz     PLL_LL CLKOP, phase aligned to frame clock 0 through the
                          fed-back CLKOS
clk_proc       80 MHz     ``clk_out`` itself
clk_out        80 MHz     PLL_LL CLKOS2 through a DCSC, ``clk_out90`` from CLKOS3
                          through a second DCSC for the forwarded clock
clk_out_fb     75 MHz     PLL_LR CLKOS2 and CLKOS3 (90 degrees), fallback for ``clk_out``
                          and ``clk_out90`` while frame clock 0 is lost
clk_eth        125 MHz    PLL_LR CLKOP from the 25 MHz oscillator, ``clk_eth90`` (CLKOS)
                          for RGMII TXC
clk_rx         125 MHz    RGMII RXC pin
=============  =========  ===========================================================

PLL settings (ECP5 VCO range 400 to 800 MHz, feedback from CLKOP except at PLL_LL, which is fed
back from CLKOS on a net that drives only CLKFB, so its output networks are not compensated):

=======  =========  =======  ========  ==========  =============================================
PLL      Reference  CLKI     CLKFB     VCO         Outputs (divider)
=======  =========  =======  ========  ==========  =============================================
PLL_UL   40 MHz     1        7         560 MHz     CLKOP 280 MHz (2)
PLL_UR   40 MHz     1        7         560 MHz     CLKOP 280 MHz (2)
PLL_LL   40 MHz     1        1         480 MHz     CLKOP 40 MHz (12), CLKOS 120 MHz (4),
                                                   CLKOS2 80 MHz (6), CLKOS3 80 MHz at 90 deg (6)
PLL_LR   25 MHz     1        5         750 MHz     CLKOP 125 MHz (6), CLKOS 125 MHz at 90 deg (6),
                                                   CLKOS2 75 MHz (10), CLKOS3 75 MHz at 90 deg
                                                   (10)
=======  =========  =======  ========  ==========  =============================================

The processing runs on ``clk_out`` after the DCSC, so the image needs no 120 MHz output. Every
transfer between two clocks, including two outputs of one PLL, is a listed crossing with its own
scheme and a routed-delay bound.

Frame clock 0 enters PLL_UL on the PLL's dedicated input pin and reaches PLL_LL through general
routing down the left edge, because no pin is a dedicated input of both. Every run binds the same
route into PLL_LL before routing (clock and reset plan, Frame clock route), and the two routes
differ by the figures below (``make -f flow/clocks.mk clock-probe``, the routed delays of nextpnr
0.11.1 for the image's pin and PLL sites). The pad's input buffer is common to both and is not in
them.

====================================================  ==================  ==================
Route                                                 Speed 8             Speed 7
====================================================  ==================  ==================
Pin to PLL_UL CLKI (dedicated)                        0.25 ns             0.25 ns
Pin to PLL_LL CLKI (bound, 17 general wires)          4.34 ns             4.92 ns
Difference                                            4.09 ns             4.67 ns
Lead of PLL_LL, 17 eighths of a VCO period            4.43 ns             4.43 ns
Left after the lead                                   -0.34 ns            +0.24 ns
====================================================  ==================  ==================

CLKOS of PLL_LL is free, so it becomes a 40 MHz output fed back to the PLL, and ``clk_xing``,
``clk_out`` and ``clk_out90`` lead it by 17 eighths of the VCO period. Their edges then fall where
the plan put them, within what the lead leaves. A lead is a whole number of eighths (0.26 ns) and
one netlist serves both speed grades, so what the lead leaves in a routed run must stay within
0.5 ns (``flow/pnr.sh`` checks it), and the margins below take 0.5 ns on either side. The 120 MHz
structure uses every output of PLL_LL and keeps the lag.

=======  ============================================================================
PLL_LL   Outputs (DIV, CPHASE, FPHASE)
=======  ============================================================================
CLKOP    ``clk_xing`` 40 MHz (12, 20, 7)
CLKOS    40 MHz (12, 11, 0), fed back
CLKOS2   ``clk_out`` 80 MHz (6, 8, 7)
CLKOS3   ``clk_out90`` 80 MHz at 90 degrees (6, 10, 3)
=======  ============================================================================

The crossing clock toggles ``xing_toggle`` every crossing. The processing and output units each take
it in one register on the falling edge of ``clk_out``, half a cycle from the ``clk_xing`` edge that
launches it (a listed crossing between outputs of PLL_LL at a fixed phase), and form
``xing_start``, a one-cycle pulse in slot 0. A rising-edge register would share an edge with that
launch, and with the reading clock lagging by about the toggle's routed delay it could start the
crossing a cycle early. The 32-bit crossing number ``xnum`` belongs to
``clk_xing``, advances by one per crossing and is cleared by the external reset line, which is
synchronous to the crossings. The line is registered once and the counter clears at the next edge, so
the second crossing after the one in which the line is high carries number 0. An accept is sampled
the same way and takes the number of the crossing after its own. The number is copied into
``clk_proc`` and ``clk_out`` at a fixed slot.

Every crossing keeps the number it started with as its label through the data path, and the output
handover expects the label that the output crossing ``LAT_OUT`` starts earlier carried. Labels of
the old and the new count therefore never meet in a compare, and every crossing is framed across a
counter reset.

Word-to-processing handover
---------------------------

The handover buffer has 4 entries per group, indexed by ``seq[1:0]``, written in the group's word
clock and read in ``clk_proc`` at a fixed slot without a synchronizer. The read of crossing ``n`` is
safe when its entry was written at least the margin before the read and is not rewritten until after
it. The write of crossing ``n`` falls between 48.6 and 61.1 ns after its frame edge for every group
skew of +-1.0 ns, lane skew of +-0.3 ns and CLKDIVF restart phase, in both kinds of group. The
12.5 ns spread comes from the seven restart phases (the divider can start on any of 7 edge-clock
phases, 1.79 ns apart, 10.7 ns in all) and from the skew, which moves the last bit of the crossing
by one edge-clock edge. Both kinds of group write in the same word-clock cycle.

We derive the window from the edge that samples the last bit. The edge clock of a side is locked to
frame clock 0, so its edges fall at ``e + k UI`` after the frame edge, with ``UI`` = 1.786 ns and
``e`` the phase of the edge clock at the capture cells (0.4 ns in the testbench). The lanes of a
group arrive ``x`` after frame clock 0 (group skew plus the middle of its lane skews, -1.3 to +1.3
ns), and their common eye has its centre at the delays ``e - x - UI/2 + j UI`` for integer ``j``. A
group sampling eye ``j`` takes bit ``b`` of crossing ``n`` on edge ``14n + b + j``. The word clock
completes the crossing 0 to 6 edges after its last bit, by the restart phase ``i``, and the capture
and entry registers add a fixed 13 edges (23.2 ns). The write time is therefore

``W = e + (26 + j + i) UI``

and only ``j`` depends on the skew. The DELAYF range of 127 taps (3.2 ns, 1.78 bits) holds one or
two eye centres, and the group takes the highest eye (see the receive interface). Exactly one eye
centre lies in the upper bit of the range, so ``j`` is 1 for ``x - e`` below -0.5 ns and 2 above,
and stays 1 or 2 for ``x - e`` from -2.3 to +1.3 ns. The assumed skews give -1.7 to +0.9 ns with
the testbench phase, so ``W`` takes 8 values from 48.6 ns (``j`` = 1, ``i`` = 0) to 61.1 ns
(``j`` = 2, ``i`` = 6). Another phase ``e`` moves the whole window. Over every phase it starts
between 47.4 and 49.2 ns and stays 12.5 ns long, so the phase counts against the margins below like
the clock insertion difference.

The groups first took the widest eye. Both eyes of a group are equally wide, and the lower one
(``j`` = 0) was taken when both were bounded by failing taps or only the lower one was. A group skew
of -1.0 ns with early lanes then wrote at 46.8 ns at one restart phase. A group whose lanes all
arrived at -1.15 ns found no bounded eye. Its frame-lane variant then gave away 75 ps of margin, and
its check-lane variant took a run of one step on the eye edge and sampled inside the setup and hold
window. The receive-group testbench (``make -f flow/rx.mk rx-test``) runs every restart phase at
group skews of -1.0 and +1.0 ns with the frame lane at either end of the lane spread and with all
lanes 0.3 ns early, 0.15 ns early or 0.3 ns late, and requires every write of both kinds of group
inside the window.

The read slot follows from that window. For a value that changes every crossing (``last_seq``,
below) a read edge is safe only between the latest write of crossing ``n`` plus the margin ``m``
and the earliest write of crossing ``n + 1`` less ``m``, a window of ``25 - 12.5 - 2m`` ns. A read
clock of period ``T`` has an edge in every such window only when ``12.5 + 2m + T`` is at most 25 ns.
At 80 MHz ``T`` is 12.5 ns, as long as the whole window, so no edge leaves a margin on both sides
of a value that changes every crossing. The entry itself stays in place for four crossings, so
only its margin before the read counts. ``READ_SLOT`` 3 (75.0 ns) reads it 13.9 ns after the latest
write, where slot 2 (62.5 ns) would leave 1.4 ns. The lead of PLL_LL leaves at most 0.5 ns of the
route, so the read edge lies between 74.5 and 75.5 ns.

At every read the reader also takes the sequence number of the last written entry. A disarmed
group expects that number plus one at the next read, and an armed group compares it with the
expected number. The number must name crossing ``n`` when it is taken.
``last_seq`` changes with every write, so it holds crossing ``n`` from 61.1 to 73.6 ns, and the read
edge comes 1.4 ns after the earliest write of crossing ``n + 1``. The reader (``ARM_ON_FALL``)
therefore takes ``last_seq`` on the falling edge of ``clk_proc`` inside the read cycle, at 68.75 ns,
and copies it onto the read edge. The copy is a half-cycle path inside ``clk_proc``, timed by
nextpnr. The falling edge lies 7.65 ns after the latest write of crossing ``n`` and 4.85 ns before
the earliest write of ``n + 1``, and it does not depend on the duty cycle of the CLKDIVF output.

=================================================  ===========================
Quantity                                           Value
=================================================  ===========================
``clk_proc`` behind its planned phase              -0.5 to +0.5 ns
Latest write of crossing ``n``                     61.1 ns
Read edge                                          74.5 to 75.5 ns
Entry margin before the read                       13.4 ns
Arming sample of ``last_seq``                      falling edge, 68.25 to
                                                   69.25 ns
Arming margin before the sample                    7.15 ns
Arming margin after the sample                     4.35 ns
=================================================  ===========================

The reader first armed at the read edge from ``last_seq_fall``, a copy of ``last_seq`` on the
falling edge of the word clock. The CLKDIVF ``DIV="3.5"`` output changes only on edge-clock edges,
so that copy came 3 or 4 edge-clock half periods (5.4 or 7.1 ns) after the write. With the shorter
high time it changed 3.97 ns after the read at the planned phase and 3.47 ns with the 0.5 ns that
the lead may leave, below the 4.0 ns that the testbench requires. The duty cycle of the device was
not available to us, so the word clock's falling edge is no longer used.

No crossing rewrites the entry of crossing ``n`` before its read, because the next crossing never
writes the index of the write before it, so the entry has no margin after the read to keep. The routed delay from ``hand_entry`` to ``cdc_entry``, with the clock
insertion difference between the word and processing clocks, must be at most 13.4 ns less the I/O
buffer delay of the frame and data inputs, and that from ``last_seq`` to ``cdc_last_seq`` at most
7.15 ns less the same. The crossing list takes the 2.5 ns allowance into ``clk_out`` off both
(10.9 and 4.6 ns). The hold side is met while the insertion difference stays below the margin after
the arming sample, 4.35 ns.

The receive-group testbench (``make -f flow/rx.mk rx-test``) puts the route into its clock model.
The image's reader (``READ_SLOT`` 5 from a slot 0 that starts at the frame edge) runs 0.5 ns behind
the planned phase, the most that the probe accepts, and a reader of the 120 MHz structure
(``READ_SLOT`` 7) runs 4.09 ns behind it, since that structure keeps the route. The testbench runs
once with the CLKDIVF output high for 4 edge-clock half periods and once for 3, and at every load of
``cdc_last_seq`` it measures how long the arming source has been stable and how long it stays so.
It requires 4.0 ns on both sides at 80 MHz and 1.0 ns at 120 MHz, and measured 8.14 ns before and
4.36 ns after at 80 MHz and 9.64 and 2.86 ns at 120 MHz, the same at both high times. It requires
every accepted crossing of each reader to carry its own samples at one latency.

Two entries would cover the write spread. Four are kept because the group check needs an
acceptance run longer than the buffer and a deeper buffer costs nothing in distributed RAM.

Every group finds its DELAYF setting by a sweep over the eye in which a delay step counts as good
only if every crossing checked in it passes the CRC and the sequence check of all ten lanes, so the
setting is centred on the eye common to all lanes. Of the eyes in the delay range it takes the
highest, which fixes the edge that samples the last bit as derived above. The groups differ in how
they find the word boundary. Groups 1 and 3 take it from their frame lane. The frame clocks of groups 0 and 2 also
feed PLLs, so their frame lanes are not captured, and these groups find the boundary from the check
lane (8 crossings in a row with a good CRC and a sequence advancing by one). Within a group the
lanes share one delay, so a group skewed by up to 1.0 ns against the side's edge clock is still
sampled near the centre of its own bits. What is left of the eye is budgeted in the note on the
timing budgets of the external interfaces, and is checked on the board, since the behavioural
IDDR71B samples cleanly at any skew. The testbench sweeps all seven CLKDIVF restart phases across
the skew range and requires the same latency for each.

Output stage
------------

The selection and its code stage (clamp, offset, shift pick and window gate) run in the cycle after
``fa_valid``, and the codes with their crossing label enter a one-entry register at the ``clk_out``
edge of 150.0 ns. The output side takes that register at ``READ_SLOT`` 1 of output crossing
``n + 4`` (``LAT_OUT`` 4), checks its label and drives the framer's slot selection into the ODDRX1F
cells, which put slot 0 on the pins at 162.5 ns. The processing and output units share one clock,
so this path has no clock crossing. The code stage reads only fields of the selection word, so a
settings change cannot mix two sets in one crossing. The word is given in the crossbar and
selection interfaces.

120 MHz structure
-----------------

The RTL keeps a second processing structure behind ``PROC80 = 0``, which no build, release or CI
target uses. It runs ``clk_proc`` at 120 MHz from CLKOS of PLL_LL with three multipliers and three
slots per supercell, a two-stage crossbar, a five-cycle filter and an output handover that carries
the first selection stage's words into ``clk_out`` (written at 133.3 ns, read at 150.0 ns). It was
set aside because of the latency arithmetic of the closure plan. Its trigger path already holds
eight ``clk_proc`` stages and two clock crossings in the 88.9 ns from the latest handover write to
the output edge, with 5.6 and 16.7 ns of crossing margin. The long routes of the die would need
three more register hops on the lane route and two on the output route at 120 MHz, and the 6.0 ns
left of the 175 ns limit carry none (timing budgets, latency allocation). Its unit testbench forms run outside CI (the ``*-proc120`` targets).

The 120 MHz structure uses every output of PLL_LL, so it cannot cancel the frame clock 0 route into
PLL_LL (see Clocks). All its PLL_LL clocks then come 3.96 to 4.09 ns late at speed 8. Its read at
``READ_SLOT`` 5 moves to 70.6 to 70.8 ns, 2.8 ns before the next crossing's earliest write, its
hardware latency to 173.0 to 173.1 ns, and its accept sampling out of the trigger window (timing
budgets, accept).

Resets
------

Each domain has its own reset, asserted asynchronously, released synchronously in its own clock by
``reset_sync`` and held while the feeding PLL is unlocked. The register bus can reset every domain
except ``clk_eth`` alone (``DOMAIN_RESET`` bits 0 to 5), because a reset of ``clk_eth`` would cut
the bus itself. Bits 0 to 4 hold their domain in reset while set. Bit 5 resets the receive domain
for 1,000 ``clk_eth`` cycles (8 us) and the reset then ends by itself, because every request,
the one that would clear it included, arrives through that domain. While a domain is in reset no
port of it accepts a transfer: a register access to a unit whose domain is in reset is answered
with an error (never lost, never stalled), the handover readers ignore a side in reset, and the
output sends idle.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Domain reset
     - Clears
     - Keeps
   * - word (per side)
     - alignment and eye state, gearboxes, ``last_seq``, CRC and frame error counters
     - handover entries (stale, refused by the group check), DELAYF settings in registers
   * - xing
     - crossing phase, ``xnum`` and toggle (two ``clk_xing`` edges after the assertion), accept
       sampling
     - accept count and event number (``clk_eth``)
   * - proc
     - pipelines, expected sequences and arming, filter history, map 0 in use, pending swap and
       switch, copy engine, histogram fill state
     - bank in use (restored from ``clk_eth`` 16 crossing periods after the reset), coefficient and
       pedestal RAMs, maps, staging EBRs, latency-buffer contents (records stay but are not valid
       for accepts of the next 1,200 crossings)
   * - out
     - output read state, framer (idle)
     - the held codes (refused by their crossing label)
   * - rx
     - RGMII receive side and both sides of the receive FIFO. A frame cut short is counted as a
       frame check error, and a request that arrives during the reset is lost
     - transmit side, register bus, protocol state and every other domain
   * - eth (PLL_LR lock only)
     - register bus, MAC, protocol state, every register page back to its reset value, event
       number and owed accepts, both sides of the event FIFO, busy (asserted), supervisor
     - nothing. The supervisor's reset state holds the word, crossing and processing domains in
       reset, the receive and output domains follow the same lock, so the whole image restarts

While the crossing clock's domain alone is reset, accepts are not sampled, so the readout closes
from the reset request until the reset has ended in ``clk_xing``, and every accept counted in
``clk_eth`` meanwhile gets a flagged empty event.

A reset of the output domain requested over the register bus first disarms the output, so the
framer sends idle, and reaches the output cells 16 ``clk_eth`` cycles (128 ns) later, when no frame
is in flight. An asynchronous reset in the middle of a frame would cut it. A reset from the PLL lock
takes effect at once, because the clock is then lost anyway.

The settings of each unit live in its own register block in ``clk_eth`` and are moved into its
domain by ``cdc_bus``, so a reset of a processing-side domain does not lose them. They are loaded
again into the domain when its reset ends. The filter's swap and copy commands cross with a valid
bit that a reset of the register side clears, and the processing side takes a command only with that
bit set. A ``clk_eth`` reset in the first cycles after a command therefore lets the written command
through, to be cancelled by the restart, or drops it, and never passes the reset word on as a command. A page whose state comes from the reset domain answers
with an error until that state has reached ``clk_eth`` again (a few ``clk_eth`` cycles, and for the
filter page until the bank is restored). An access in the first cycle after a reset ends must get
an answer, an error or the correct value, never a wrong value. The top-level testbench cannot place
an access over RGMII on that cycle, so its reset scenarios access each page about 15 ``clk_eth``
cycles after the release (a known issue). The reset testbenches of the units place the transfer
in the first cycles after each reset ends and in its last cycle, at the register decoder, every
page with a crossing, the handshake bus, the realign pulses into the word clocks, the receive
handover buffer, the output stage, the event FIFO and the accept capture. The Ethernet unit
testbench starts a request in each ``clk_rx`` cycle from 12 before to 3 after the end of the
receive reset, and every request that starts out of reset is answered. A pulse that crosses by
toggle gives no pulse when the reset of either side ends, because one side's reset alone would
otherwise leave the toggles apart.

After a reset of one domain alone the codes come back by themselves, at the fixed latency. We count
from the release of the reset at the domain to the output of the first crossing from which every
code matches the model again. The limits are:

- 2 us for the crossing, processing, output and receive domains. The processing domain is the
  slowest of these, because the 19 windows that hold one of its 16 cleared crossings (475 ns) must
  pass first, and the arming run of the reader overlaps them;
- 31 us for a word domain, because its groups must realign first. This is the 30 us alignment
  budget of the recovery below and the arming run.

The reset scenarios of the top-level testbench replay their case until the codes are back, fail
beyond these limits and compare every crossing after them without the allowance for zero codes.

Lost clocks and recovery
------------------------

The Ethernet domain runs a supervisor for the left side, the right side and the master group
(group 0). It watches the locks of PLL_UL, PLL_UR and PLL_LL, the frequency of each word clock and
of ``clk_xing`` against ``clk_eth``, the alignment of every group and the per-crossing group check.
A frequency is measured over a window of 256 ``clk_eth`` cycles (2.048 us) and must lie within 3
quarter-rate edges of its expected count, and a clock is taken as stopped after 32 ``clk_eth``
cycles (256 ns) without an edge. When frame clock 0 stops, the supervisor switches ``clk_out`` to
the fallback through the DCSC, holds the data path in reset and sends idle, while registers and
Ethernet keep running. Loss of the right side or of one group alone marks only its supercells
invalid (code zero, counted), and the rest runs on.

The supervisor is too slow to protect the trigger. A stopped clock is seen after about 10
crossings, a wrong frequency only at the end of a window (82 crossings), and the time a PLL takes
to drop its lock is not known. The per-crossing group check therefore stops stale samples, and the
supervisor only decides when to realign. When the clocks return, the sequence is:

- wait until the locks have held for 250 ``clk_eth`` cycles (2 us);
- restart the edge clocks and dividers (ECLKSYNCB stopped, CLKDIVF reset released, ECLKSYNCB
  started), 16 ``clk_eth`` cycles per step;
- release the word domains and realign every lane. The side comes up when its word clock measures
  right and both its groups are aligned or, from 30 us (``ALIGN_WAIT``) after the release on, when
  one of them is aligned. A side with no group aligned after 50 us starts over;
- release the crossing and processing domains and switch ``clk_out`` back;
- arm the handovers at their fixed slots 64 ``clk_eth`` cycles later;
- report the path up when every aligned group of an up side passes the group check and at least
  one group does (after 20 us without it the left side and the path start over).

Every group of an up side is armed, but the handover reader takes a group only while it is aligned,
so a group that aligns after the path is up is taken after its own arming run, at the fixed
latency.

The budget from the return of frame clock 0 to the first valid code:

.. list-table::
   :header-rows: 1
   :widths: 60 12 28

   * - Recovery step
     - Time (us)
     - Figure
   * - PLL relock, PLL_UL, PLL_UR and PLL_LL in parallel
     - 50.0
     - assumed
   * - Lock held before the restart (250 ``clk_eth`` cycles)
     - 2.0
     - design
   * - Edge clock stop, divider release and edge clock start (3 x 16 ``clk_eth`` cycles)
     - 0.4
     - design
   * - Eye search and word alignment of the slowest group, at most ``ALIGN_WAIT`` when one group of
       a side cannot align
     - 30.0
     - testbench limit (22.5 measured)
   * - Word clock frequency check, one full window after the divider restart (at most two windows,
       4.1 us)
     - 0
     - design, runs during the alignment
   * - Arming delay (64 ``clk_eth`` cycles). The processing reset ends, ``clk_out`` switches back and
       the bank is restored within it
     - 0.5
     - design
   * - Arming run of at most 7 crossings and the synchronizers on both sides
     - 0.2
     - design
   * - Three more crossings until the first window of four good samples
     - 0.1
     - design
   * - Total
     - 83.2
     - limit 100

The lock time was to be read from the ECP5 family data sheet (sysCLOCK PLL timing). The data sheet
was not available to us when this was written, so 50 us is an assumed figure. With the other steps
as budgeted, the recovery stays within 100 us for a lock time up to 66.8 us. The alignment time is
budgeted at the 30 us that the receive-group testbench (``make -f flow/rx.mk rx-test``) requires of
every alignment after a reset over 7 divider phases and 4 frame-clock skews. The longest it
measured is 22.5 us for the frame-lane groups and 18.5 us for the groups that align from the check
lane. The check-lane groups locate a word boundary before the eye sweep and then track it, and took
up to 49.9 us when every step searched all 14 boundaries. A group whose alignment takes longer
than 30 us no longer holds back its side, which comes up on the other group, and it is taken
once it aligns. Only a side with no group aligned
when the 50 us timeout runs out is restarted, and the recovery then misses the limit.

A group that cannot align, for example with a sample lane stuck so that every CRC fails, holds back
neither its side nor the path. Its side comes up on the other group when ``ALIGN_WAIT`` ends, so
the recovery keeps the 83.2 us of the budget, and only the supercells of the failed group are at
code zero. Both groups of a side failing cannot be told from a bad CLKDIVF phase, so that side
restarts every 50 us and each restart counts in RETRY_COUNT. A right side in that state leaves the
path running, and a left side keeps the path down.

Group 0 differs from the others only in its frame clock, which feeds PLL_UL and PLL_LL. When group 0
is the group that cannot align while frame clock 0 runs, the left side comes up on group 1, the
crossing, processing and output clocks still follow frame clock 0, and the path and the other
groups keep the fixed latency. When frame clock 0 itself stops, the left side and the path go down
as above, whatever group 1 does.

The supervisor's unit testbench (``make test-top``) stops frame clock 0 with group 0 or group 1
unable to align, and the right side's clocks with group 3 unable to align. With the PLL model's
50 us lock and a group alignment of 20 us, the path was up 82.9 us after the return of frame
clock 0 and the right side 82.4 us after the return of its clocks, and no restart was counted.

The top-level scenario of the divider phases relocks 21 times (7 phases at 3 skews), and a probe in
its testbench (``make -f flow/rx.mk rx-recovery``) measures each recovery from the first edge of
frame clock 0 after the stop. The PLL model locks 50 us after its reference is steady. The figures
below were measured at commit fe825ca and have not been measured again since. They place the
alignment 12.5 to 21.7 us after the restart, inside its budget.

=========================================  =============  ==================================
Measured after the return (us)             21 relocks     Earlier check-lane search
=========================================  =============  ==================================
All three PLLs locked                      50.0 to 50.1   50.0 to 50.1
Last group aligned                         64.9 to 74.1   93.0 to 93.5
Path up                                    65.7 to 73.2   93.7 to 94.3
Every group valid                          65.7 to 74.3   93.7 to 94.3
=========================================  =============  ==================================

At commit 53e7134, after every group came to find its delay from the CRC of all lanes, the same
probe gave every group valid 70.2 to 76.4 us after the return over the 21 relocks, and the
recovery_time scenario gave 70.0 us to the first valid output frame. Both are inside the budget.

The right side does not hold back the path. With group 3 the last to align (frame-clock skew of
+1 ns) the path was up as much as 3.4 us before every group was valid at 53e7134, and 3.9 us with
the highest-eye delay choice of the receive groups (probe of reset_accepts_relock at 5fe0593).
An event of an accept in that time carries reason 1 for the groups not yet valid. The recovery_time scenario of
the CI list fails if the first valid output frame comes more than 100 us after the return, and the
run record of the top-level scenarios gives 72.8 us for it.

When frame clock 0 stops, no code of a later crossing is sent, and every frame that leaves has the
fixed latency. Whether PLL_LL stops its outputs with its reference or lets them run on is not known
to us, and the simulation covers both. ``clk_out``, ``clk_xing`` and ``clk_proc`` stop together, so
the crossing labels of the output handover go on matching across a stop of any length, and the
label check cannot refuse a read that was pending when the clocks stopped. If clk_out stops, the
frames due after that point are never sent. With the latency of 162.5 ns the frame of the sixth
crossing before the first missing frame edge starts 12.5 ns after it and may be cut after its first
cycle, and the five crossings after it are not sent. No frame is left pending for the clock that
follows, whether PLL_LL comes back or the fallback starts:

- the output register page holds the output idle while PLL_LL is unlocked or ``clk_eth`` sees
  clk_out stopped (its toggle unchanged over five ``clk_eth`` samples, 40 ns). Both set the hold
  asynchronously, so it acts without a clk_out edge, and the lock loss covers stops too short for
  the detector. The hold clears the arming copies at once, and it is released only when the arming
  synchronizer shows a disarm sampled after the set has ended;
- the same hold clears the framer's second cycle (and its pad line, if any), so the upper half of a
  frame cut by the stop never leaves late;
- the supervisor switches clk_out to the fallback 128 ns (``FALLBACK_DELAY``, 16 cycles) after the
  path goes down, and the clock lines follow two ``clk_eth`` cycles (16 ns) later, so the data and
  frame cells take their idle inputs on a fallback edge of clk_out before the link device sees a
  fallback clock edge.

The hold relies on PLL_LL dropping its lock no later than its outputs stop or change period. The
PLL model does so: it drops the lock two reference periods after the last reference edge, together
with its outputs, and at the first edge of a changed reference period, before its outputs follow
it. Hardware must confirm this. A stop seen only by the clk_out detector also disarms the path in
``clk_eth`` while it lasts, so the hold is released after the stop even if the supervisor did not
see it.

The link device then sees the clock line run on the fallback clock with every data and frame line
at 0 on every rising edge, from the first. It takes the rest of a cut frame on the first fallback
clock edges as zeros. If PLL_LL runs on, its lost lock resets the crossing and processing domains
and holds the output idle, so the crossings in flight and the frames already read go out idle. A
frame whose first cycle has left when the lock falls is cut after it. In hardware a frame can also
leave incomplete if the lock falls within the setup time of its launch edge.

Readout
-------

We rely on these accept rules:

- an accept is a level of at least one crossing, timed to the crossings and sampled on
  ``clk_xing`` (its window is in the timing budgets of the external interfaces). The accepted
  crossing is the one that started the accept latency (register ``ACCEPT_LATENCY``, default 1,200,
  at most 2,020, so that the record of a lone accept is read whole before it is overwritten) crossings
  before the one sampled, counted in crossings as they happen, so a bc reset between them changes
  nothing. A stop of the crossings between them, such as a reset of the crossing domain, leaves
  the event flagged. The event names it by the sampled ``xnum`` minus the latency;
- two accepts are at least 4 crossings apart, and accepts are at most 400 kHz on average;
- the trigger stops sending accepts within 400 ns of busy at our pin (assumed).

An accept that comes less than 4 crossings after the previous one still gets exactly one event,
flagged as breaking the rule (status bits 12 and 14 of the event). The distance is measured in time,
as ``clk_proc`` cycles between the captures of the two accepts, so a counter reset or a restart of
the crossing domain between them does not change the flag. Accepts are also counted in
``clk_eth`` through a synchronizer, and a 25 ns pulse is seen at least three times at 125 MHz.

The latency buffer is written every crossing with one record of 1,035 bits in 115 EBRs of
2,048 x 9. A record's address is the low 11 bits of its crossing's index, a count of crossing starts
in ``clk_proc`` that a bc reset does not clear. Each write and each accept finds its crossing's index
by its number among the last eight crossing starts, as the readout interface describes:

============  ================================================================
Bits          Field
============  ================================================================
447:0         ``sample[s]`` at ``[14s+13 : 14s]``, post-crossbar supercell order
1023:448      ``E[s]`` at ``[448+18s+17 : 448+18s]``
1024          ``record_valid``: all four groups ok at this crossing and path armed (the
              handover readers armed with the path up; page 5's output enable plays
              no part)
1028:1025     ``group_invalid[q]``: ``hv_ok`` of group ``q`` false at this crossing
1029          ``bank`` of this crossing's sample
1030          ``mixed_bank`` of the window ending at this crossing
1034:1031     ``group_window_bad[q]``: the window ending here holds a bad crossing of group ``q``
============  ================================================================

A group's flag in ``group_window_bad`` tells the user that E of its supercells was computed with a
substitute sample, although the group's own words at the crossing were good. The sample fields of a
supercell whose group is not ok hold whatever the handover returned and are not compared by the
testbench. A record written before a reset of the processing domain, or during realignment, is not
valid, so accepts in the first 1,200 crossings after any reset read flagged records.

The Ethernet domain owns the event number and busy. Every accept gives exactly one event: a built
event from the processing side, or a flagged empty event made in ``clk_eth`` for an accept while the
data path is down or one still outstanding when it went down. The Ethernet domain keeps the list of
outstanding accepts, retires each at its committed event, and when the path goes down it drains the
event FIFO and then sends a flagged empty event for each accept left. Busy is a ``clk_eth`` register
driving the pin. It resets to asserted, stays asserted while the readout is closed (the data path
down), and is asserted when the accepts not yet answered, built events in the FIFO and those being
built included, reach ``BUSY_THRESHOLD`` (default 18, at most 22 for the 27 events the FIFO holds).

Both domains name each accept by one 8-bit index. The builder takes it from the ``clk_eth``
accept count, which it reads a fixed number of cycles after the capture (``TAG_DELAY``, 4
cycles). The read must come after the accept's own count has reached
``clk_proc`` and before the count of an accept 4 crossings later can. The accept passes three
``clk_xing`` registers from the pin to the capture (the pin register, the crossing counter's
accept register and the held pair), and the window is, in ns after the pin edge for an accept
1 to 19 ns after the frame edge:

===================================================  ===============
Event (ns after the pin edge)                        Time
===================================================  ===============
Own count in ``clk_proc``                            49.0 to 90.0
Capture (87.5 ns after the frame edge)               68.5 to 86.5
Count read by the builder                            118.5 to 136.5
Count of an accept 4 crossings later, earliest       149.0
===================================================  ===============

The read is placed as late as the window allows, which leaves 28.5 ns after the accept's own count
and 12.5 ns before the next one. A read before the accept's own count would give the accept's index
to the next accept and its record with it. A read that already holds the next accept is harmless
while the builder is open, and the opening rule below keeps it harmless at a reopening. The capture
times are those of the top-level testbench.

When the builder opens it takes the count as its base, and ``clk_eth`` answers every accept below
the base with an empty event. The builder opens only once the count has not moved for 5
crossings (125 ns, against at most 87.5 ns from an accept's own count to its read), so every accept counted before the base has had its count read while the
builder was still closed. Without that wait, an accept counted just before the base and captured
after the opening would read a count that may already hold the next accept, and its record would
go out under the next accept's index. Two accepts less than 5 crossings apart are therefore never
on different sides of the base.

The builder takes the accepts in order and spends 42 ``clk_proc`` cycles (525 ns) on each event,
so accepts that come closer together wait in its queue. With the queue empty, the event of an
accept on crossing ``n`` is committed 712.5 ns after the frame edge of that crossing. This covers
the capture (``accept_valid`` at 100.0 ns), the read of the accept count and the push into the queue (6 cycles) and
43 cycles from the start of the event to its commit. Behind other accepts it is committed one
event time after the event before it. These two terms give every accept the time at which its
event is due.

When frame clock 0 stops, PLL_LL stops the processing clock or drops its lock, which resets the
processing domain. The builder's queue and any event not yet committed are lost with the domain,
so their accepts get empty events of reason 5 although their records were complete. An accept
whose event is due before the first missing edge of frame clock 0 is built, and one whose event is
due after the processing domain has stopped gets reason 5. The PLL model of the testbench stops or
drops its lock two reference periods after the last edge (25 to 31 ns after the first missing
edge). How long the device's PLL runs on is not known, so there an event due shortly after the
stop may also be built. At 400 kHz the queue is mostly empty and only the accepts of the last
0.71 us are lost, but a burst that fills the queue loses every accept whose event is due after the
stop.

An event is 144 bytes: a header of four 32-bit words (event number, crossing number, status and
flags) and 32 words of ``{E[s], sample[s]}`` (18 + 14 bits). The word layout is in the interface
document. An event frame holds a two-word header and, per event, a length word and the event's
words, so a built event takes 148 bytes of the frame. At the default maximum UDP payload of 1,472
bytes a frame carries at most 9 built events (8 + 9 x 148 = 1,340 bytes). Frames are sent when full
or when the flush time-out (register) expires. Bandwidth at 400 kHz on the 1,000 Mb/s line, with 74
bytes per frame of overhead (preamble 8, Ethernet header 14, FCS 4, gap 12, IPv4 20, UDP 8 and the
8-byte frame header):

=================  =============  ==============
Events per frame   Bytes / event  Line use
=================  =============  ==============
1                  222            710 Mb/s (71%)
4                  166.5          533 Mb/s (53%)
8                  157.25         503 Mb/s (50%)
=================  =============  ==============

Histograms, calibration and counters
------------------------------------

The pedestal histograms are 8 EBRs filled by read-modify-write, one update per EBR per
``clk_proc`` cycle, so ``SLOTS`` updates per EBR and crossing (16 in all).
At crossing ``xnum`` the samples of supercell group ``q`` (supercells ``8q`` to ``8q + 7``) are
entered when ``(q - SLOTS x xnum) mod 4 < SLOTS``, so groups {0, 1} and {2, 3} alternate. A crossing is entered only if its ``record_valid`` is set, so a single
group that is not ok keeps the samples of every supercell of that crossing out. EBR ``r`` serves
supercells ``r``, ``r + 8``, ``r + 16`` and ``r + 24``. Bins and the read-while-fill rule are in the
interface document, and the model's ``histogram_groups`` gives the same subset.

Calibration averaging and counters follow the interface document.

Ethernet and register protocol
------------------------------

The link is RGMII at 1000BASE-T, full duplex. The processor answers ARP requests for its address
and ICMP echo requests, accepts IPv4 without options or fragments, and uses UDP. Register requests
arrive on UDP port 23552 (0x5C00), events go to the configured host address and port (default
23553, 0x5C01). The defaults are MAC 02:00:00:5C:00:01 and IP 192.168.1.50.

Each register request carries a 16-bit sequence number ``s``, and its response repeats it. With
``L`` the number of the last executed request, only newer numbers execute:
``(s - L) mod 65536`` from 1 to 32767, or any number when nothing has been executed since reset. A
request with ``s = L`` is not executed again and its stored response is sent again, so a repeated
write has no second effect. An older number (32768 to 65535) is not executed and gets a stale
answer that carries ``L``, so a delayed duplicate cannot apply a write twice. A lost request or
response is recovered by the host sending the same request again. The register bus allows one access at a time, and every slave answers
within 64 cycles or the master answers with an error. Register maps are in the interface document.

Resources
---------

The device has 208 DP16KD (18 Kb each), 156 MULT18X18D and 83,640 LUT4. The sizes below follow from
the parameters of the RTL (``RECORD_W``, ``BUFFER_DEPTH``, ``MULT_PER_SC``, ``SLOTS`` and the RAM
shapes of each unit).

.. list-table:: Block RAM
   :header-rows: 1
   :widths: 30 50 20

   * - Use
     - Size
     - DP16KD
   * - Latency buffer
     - 2,048 records of 1,035 bits in blocks of 2,048 x 9, 1,035 / 9 = 115
     - 115
   * - Event FIFO
     - 1,024 words of 32 bits in two blocks of 1,024 x 18
     - 2
   * - Coefficient and pedestal staging
     - 16 blocks of 1,024 x 18
     - 16
   * - Pedestal histograms
     - 8 blocks of 1,024 x 18, 256 bins of 18 bits for each of 4 supercells
     - 8
   * - Ethernet
     - receive ring (two of 4,096 x 4), event ring (two of 1,024 x 18), register responses (one of
       512 x 36)
     - 5
   * - Total
     - 146 of 208 (70%), 62 left
     - 146

The plan counted 147 (115 + 16 + 8 + 8). The built Ethernet block needs 5 where 8 were planned,
and the event FIFO adds 2. The EBR working set that the plan keeps as the fallback of the
coefficient store (48 EBRs) would bring the total to 194 of 208.

.. list-table:: Multipliers
   :header-rows: 1
   :widths: 60 40

   * - Quantity
     - Image
   * - Products per crossing (32 supercells x 4 taps x 2)
     - 256
   * - MULT18X18D (``MULT_PER_SC`` x 32)
     - 128 of 156 (82%)
   * - Product slots per crossing (multipliers x ``SLOTS``)
     - 256 (100% used)

The requirements estimate 96 multipliers. At 80 MHz the 256 products of a crossing take two slots
of 128 multipliers, and 96 would need the 120 MHz structure (three slots of 96, 288 slots of which
256 are used).

The requirements estimate 45,500 LUT4, 54% of the device, which leaves 38,140 LUT4. The coefficient and pedestal store is 22 TRELLIS_DPR16X4 per supercell (18 for the rows of
coefficients, 4 for the pedestals), 704 in all, which the plan counted as about 3,500 LUT sites.

The netlist of the RTL of commit 9fcf316, the first with one structure for both grades
(``make synth`` and ``make pack``), has 32,377 LUT4, 9,737 CCU2C, 760 TRELLIS_DPR16X4 and 36,667
flip-flops, and packs into 59,954 logic cells of 83,640 (71%) with 146 DP16KD and 128 MULT18X18D.
Counting each CCU2C as two LUT4 this is about 52,600 LUT equivalents, above the estimate of 45,500,
which the known issues list. The same figures hold at both speed grades, since the netlist is the
same.

Contradictions between figures
------------------------------

- Output lines against pins. 4 groups of 20 data lines with a frame and a clock line make 88 lines,
  which the requirements fix. The Trellis package table gives 32 + 40 + 14 = 86 pins in banks 0, 1
  and 4 of CABGA554, so 2 more are needed. Group 3 uses 14 pins of bank 4 and 8 of bank 8, which has
  13 pins, all of them configuration pins. We keep the 88 external lines.
- Bank 8 at 1.5 V. VCCIO8 also supplies the configuration interface. WRITEN has no usable output
  cell in this package, so output group 3 takes D2 to D7, CS1N and HOLDN/DI, and the configuration
  flash keeps D0, D1 and its chip select, which limits it to dual SPI. The flash must then work with
  1.5 V signalling, or the board needs level translation. These 8 lines also carry configuration
  activity before user mode, so the link device must ignore output group 3 until its frame pattern
  appears.
- PLL lock time against the 100 us recovery. The recovery budget holds for a lock time up to
  66.8 us. The data sheet figure has not been read, so this stays open (see Lost clocks and
  recovery).
- Latency buffer EBRs. The requirements estimate 114 EBRs for the latency buffer and event builder.
  114 x 9 = 1,026 bits leave 2 bits after the 1,024 bits of samples and energies, and the record
  needs 11 status bits, so it takes 1,035 bits in 115 EBRs, and the readout unit takes 117 with its
  event FIFO. The requirements' total of 146 EBRs is kept, because the Ethernet block needs 5 of
  its 8 (see Resources).
- Latency against the plan's estimate of 140 to 160 ns. The built allocation gives 162.5 ns in
  simulation and 169.0 ns with the assumed I/O delays, within the external limit of 175 ns, which
  stands. The filter takes three ``clk_proc`` cycles (37.5 ns) against the plan's 33.3 ns, and the
  handover read at 75.0 ns uses all of the plan's 50 ns of arrival and capture plus a whole
  crossing of handover.

Verification
------------

The model's vectors are in ``tests/cases`` (one folder per case, format in ``model/README.rst``),
and the model's unit tests run with ``python3 -m unittest discover -s tests/model``. The top-level
testbench compares every code of every supercell on every crossing with the model by crossing
number and measures the latency on every crossing.

=============================  ===============================================================
Case                           Contents
=============================  ===============================================================
pileup                         pulses over heavy pile-up and noise, natural gain choice
gain_transitions               every ordered gain pair at every tap position of a window
negative_energy                negative pulses, raised pedestals
window_edges                   at, one below and one above every window boundary, both signs of
                               ET, code saturation, default registers
window_edges_programmed        the same with other thresholds, shifts and code scale
window_edges_low_threshold     the same with ``T_high`` below zero
saturation                     largest ADC codes, pedestals and coefficients
bank_swap                      bank swap at crossing 100, three mixed windows
map_switch                     map switch at crossing 120, CRC error behind the new map
crc_error                      one bad check word in group 1, one flipped sample bit in group 0
stuck_lane                     a lane of group 2 stuck high for 100 crossings
stopped_group                  group 3 stopped for 80 crossings (past a sequence wrap), then back
stale_entries                  group 3 repeats its words of sequence 6 and 7 for 100 crossings
=============================  ===============================================================
