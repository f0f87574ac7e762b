Receive groups
==============

Each of the four receive groups captures its LVDS lanes (eight sample lanes, the
check lane and the frame clock) with one DELAYF and one IDDR71B per lane, finds
the eye and the word boundary, assembles one 14-bit word per lane and crossing,
checks the check-lane CRC and writes the crossing into a four-entry handover
buffer indexed by ``seq[1:0]``. Every group finds its delay from the CRC and
sequence of all its lanes. Groups 1 and 3 take the word boundary from their
frame lane. The frame clocks of groups 0 and 2 also feed the PLLs, and nextpnr
does not accept a DELAYF or IDDR71B on a pad that drives a PLL, so these two
groups leave the frame lane uncaptured and find the boundary from the check
lane. Groups 0 and 1 run on the
left word clock (``clk_word_l``), groups 2 and 3 on the right one
(``clk_word_r``). The processing side (``rx_handover_rd``) reads every group's
entry for its expected sequence number at a fixed slot of ``clk_proc`` and
decides per crossing whether the group is valid. ``rx_regs`` is register
page 1 in ``clk_eth``.

rx_group parameters and ports
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Parameter
     - Default
     - Function
   * - ``FRAME_CAPTURED``
     - 1
     - 1: the frame lane is captured and gives the word boundary. 0: the
       frame lane gets no DELAYF or IDDR71B and the boundary comes from the
       check lane. The top sets 0 for groups 0 and 2.
   * - ``OOC_STANDIN``
     - 0
     - 1 replaces the I/O cells by fabric shift registers for the
       out-of-context timing run

The other parameters (search step, settle and observation lengths) keep their
defaults in the image.

The top connects ``clk_edge`` and ``clk_word`` of the group's side and the
group's own word-clock reset. All outputs are registers in ``clk_word``.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk_edge``
     - in
     - 1
     - 280 MHz edge clock of the side (ECLKSYNCB/ECLKBRIDGECS output), drives only
       the IDDR71B ECLK inputs
   * - ``clk_word``
     - in
     - 1
     - 80 MHz word clock of the side (CLKDIVF ``DIV="3.5"`` of ``clk_edge``)
   * - ``rst_word``
     - in
     - 1
     - word-clock domain reset, active high, released synchronously to
       ``clk_word``; also resets the IDDR71B gearboxes
   * - ``lane_in``
     - in
     - 10
     - ``{frame, check, lane7 .. lane0}``, single-ended outputs of the
       differential input buffers. The frame bit has no load when
       ``FRAME_CAPTURED`` is 0.
   * - ``realign``
     - in
     - 1
     - one-cycle pulse: restart eye search and word alignment
   * - ``hand_entry``
     - out
     - 4 x 119
     - handover buffer, entry ``e`` at ``[119e+118 : 119e]``; inside an entry
       sample ``l`` at ``[14l+13 : 14l]``, ``seq`` at ``[117:112]``,
       ``crc_ok`` at ``[118]``
   * - ``last_seq``
     - out
     - 6
     - sequence number of the entry written last
   * - ``status``
     - out
     - 32
     - alignment status, see the ``GROUP_STATUS`` register
   * - ``eye``
     - out
     - 32
     - eye search result, see the ``GROUP_EYE`` register
   * - ``crc_errors``
     - out
     - 32
     - crossings whose check-lane CRC failed while aligned (wraps)
   * - ``frame_errors``
     - out
     - 32
     - while aligned, words in which the frame lane broke its pattern, or with
       ``FRAME_CAPTURED`` = 0 crossings whose sequence number was not the
       expected one (wraps)

An entry is written once per crossing, in the ``clk_word`` cycle that completes
the crossing's second 7-bit half. Nothing is written while the group is not
aligned, so a stopped or lost group leaves its last four entries in place and
``last_seq`` still. A crossing whose ``seq[1:0]`` equals that of ``last_seq`` is
not written and leaves ``last_seq`` as it is, because the reader may still be
taking that entry (see Handover timing). Its CRC is still checked and counted.

rx_handover_rd ports
--------------------

All ports are in ``clk_proc`` except ``hand_entry``, ``last_seq`` and
``group_aligned``, which come from the groups' word clocks. ``hand_entry`` and
``last_seq`` are a listed crossing made safe by timing (see below);
``group_aligned`` passes a two-register synchronizer.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk_proc``, ``rst_proc``
     - in
     - 1, 1
     - processing clock and the reset of the read strobe, read number and missed-read count
   * - ``rst_group``
     - in
     - 4
     - reset of each group's arming, check and counters, released in the same cycle as
       ``rst_proc``
   * - ``xing_start``
     - in
     - 1
     - one-cycle pulse in slot 0 of every crossing
   * - ``xnum``
     - in
     - 32
     - crossing number in ``clk_proc``, label of the crossing whose slot 0 is current
   * - ``path_enable``
     - in
     - 1
     - level; a group arms only while it is high
   * - ``group_enable``
     - in
     - 4
     - level per group (from ``rx_regs``); a disabled group is disarmed
   * - ``hand_entry``
     - in
     - 4 x 476
     - ``hand_entry`` of groups 3 .. 0
   * - ``last_seq``
     - in
     - 4 x 6
     - ``last_seq`` of groups 3 .. 0
   * - ``group_aligned``
     - in
     - 4
     - ``status[0]`` of groups 3 .. 0
   * - ``hv_valid``
     - out
     - 1
     - one-cycle pulse per crossing
   * - ``hv_xnum``
     - out
     - 32
     - crossing number of the data, as taken at the crossing's own ``xing_start``
   * - ``hv_lane``
     - out
     - 32 x 14
     - lane ``8q + l`` = sample ``l`` of group ``q``, as read, valid with ``hv_valid`` (wired
       from ``cdc_entry``)
   * - ``hv_ok``
     - out
     - 4
     - per group: armed, ``seq`` and ``last_seq`` equal to the expected number,
       CRC good, and the acceptance run complete (see Per-crossing check); valid in the
       cycle after ``hv_valid``
   * - ``armed``
     - out
     - 4
     - per group, armed
   * - ``accepted``, ``rejected``, ``seq_errors``
     - out
     - 4 x 32 each
     - per-group counters of crossings with ``hv_ok`` set, of armed crossings
       with ``hv_ok`` clear, and of armed crossings whose ``seq`` or
       ``last_seq`` differs from the expected number
   * - ``realign_request``
     - out
     - 4
     - one-cycle pulse per group after 256 rejected crossings in a row
   * - ``realigns``
     - out
     - 4 x 32
     - per-group counter of ``realign_request`` pulses

rx_regs ports
-------------

``rx_regs`` is a register-bus slave (page 1) in ``clk_eth``. The group status
inputs are taken in each group's ``clk_word`` and the reader counters in
``clk_proc``, through ``cdc_bus``.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk_eth``, ``rst_eth``
     - in
     - 1, 3
     - register clock and three copies of its reset, released in the same cycle: [0] page,
       reader snapshot and group enable, [1] snapshots of groups 0 and 1, [2] groups 2 and 3
   * - ``reg_req`` .. ``reg_rdata``
     - 
     - 
     - register bus slave side
   * - ``clk_word``, ``rst_word``
     - in
     - 4, 4
     - word clock and reset of each group (groups 0 and 1 get the left ones)
   * - ``group_status``, ``group_eye``, ``group_crc_errors``, ``group_frame_errors``
     - in
     - 4 x 32 each
     - from the groups, in their ``clk_word``. The ``clk_eth`` snapshot of these words has no
       reset and is read only after a snapshot has arrived since the last reset of either side
   * - ``group_realign``
     - out
     - 4
     - one-cycle pulse in the group's ``clk_word``, from a write to
       ``RX_REALIGN`` or from ``realign_request``
   * - ``clk_proc``, ``rst_proc``
     - in
     - 1, 1
     - processing clock and reset
   * - ``accepted``, ``rejected``, ``seq_errors``, ``armed``, ``realigns``
     - in
     - from ``rx_handover_rd``
     - in ``clk_proc``. As for the group words, the ``clk_eth`` snapshot has no reset and is
       read only after a snapshot has arrived since the last reset of either side
   * - ``realign_request``
     - in
     - 4
     - from ``rx_handover_rd`` in ``clk_proc``, passed to ``group_realign``
   * - ``group_enable``
     - out
     - 4
     - to ``rx_handover_rd``, in ``clk_proc``

Alignment
---------

After ``rst_word`` or a realign command, the group searches the eye and then
the word boundary. All DELAYF cells of the group share one control, so every
lane gets the same delay. The sweep steps the delay up from tap 0 in steps of
two taps, waits 4 words after each step (6 after the delay is reloaded to
tap 0) and then observes the lanes. A run is a set of consecutive good steps
with the same result, and a run of a single step counts as failing. The delay
is set to the middle of the highest eye in the range:

- A run bounded by failing steps or changed results on both sides is an eye. A
  later one replaces the eye found before unless it is narrower by more than
  two steps, because two eyes of one group differ only by the step grid.
- A run that is still good at the last step (tap 126) and follows failing
  steps that follow a good run is taken as an eye one bit (71 taps) less those
  failing taps wide. It is chosen if its middle lies at or below tap 126.
- If no eye is found, the search starts again.

The sweep ends before tap 127 as soon as no later eye could have its middle at
a step. Taking the highest eye leaves the last bit of a crossing on one of two
edge-clock edges over the assumed skews, which keeps the handover write in its
window (specification, Word-to-processing handover). The widest eye, taken
before, could be the lower of two equal eyes. In both variants a good step
needs crossings that pass the CRC and advance the sequence, so the delay is
centred on the eye common to all lanes. The variants differ in how a step finds
the word boundary for that check.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Step
     - Frame lane captured (groups 1, 3)
     - Check lane only (groups 0, 2)
   * - Boundary during the step
     - the shifter offset follows the frame word while the delay settles
     - the tracked boundary and its neighbours (see below)
   * - Good tap
     - the frame lane reads a word and its complement on alternate words for
       16 words, and every crossing checked in them (at least 4) passes the
       CRC and, from the second one on, advances the sequence by one
     - 4 crossings in a row pass the CRC, and from the second one on the
       sequence number advances by one
   * - Result of a good tap
     - the frame word read
     - the word boundary that passed
   * - Word boundary
     - shifter offset 0 to 6 at which the frame lane reads ``1111111`` and
       ``0000000`` on alternate words for 8 crossings
     - shifter offset 0 to 6 and half-word phase (14 boundaries) at which
       8 crossings in a row pass the CRC and advance the sequence by one
   * - Lost while running
     - 4 consecutive frame words differ from the word before and break the
       pattern (a frame lane that stops changing keeps the alignment)
     - the check lane stops changing for 4 words, or 2 consecutive crossings
       carry a sequence number other than the expected one
   * - ``frame_errors`` counts
     - words with a broken frame pattern
     - crossings with an unexpected sequence number

The two latest IDDR71B words of every lane pass a shifter that takes 7 bits at
offset 0 to 6. With the frame lane the ``1111111`` word marks the first half of
a crossing. Without it, the word parity marks the halves, and the search holds
the parity for one cycle to move the boundary by a half word. The 14 boundaries
are searched in a fixed order. The next boundary has the offset one higher, and
after offset 6 it is offset 0 with the half-word phase held. Each boundary in
this order starts one bit earlier than the one before it.

Frame-lane sweep
~~~~~~~~~~~~~~~~

A frame word with one edge in it gives the shifter offset at once: it is the
number of bits after the last edge, 0 when the word has no edge. While the
delay settles after a step, the offset is set from every frame word, so the
crossings of the step are split into halves on the frame lane's boundary and
checked as in the running group. The first checked crossing of a step is
exempt from the sequence check, because the number before it may have been
taken at another offset. A frame lane on its own eye edge breaks the
alternating pattern, and any lane on its edge fails the CRC, so the run of good
steps is the eye common to all ten lanes, and the frame word identifies the
run. The step keeps its length of 4 settling and 16 observed words, in which
7 or 8 crossings are checked. The boundary at the chosen tap is still found by
the frame pattern alone.

Check-lane sweep
~~~~~~~~~~~~~~~~

A wrong boundary fails the CRC just as a tap on an eye edge does, so without a
known boundary a failing tap costs all 14 boundaries (about 100 words). The
check-lane variant therefore locates a boundary first and then tracks it:

- Locate. At taps 0, 24, 48 and so on, all 14 boundaries are tried from the
  current one, and the first that passes 4 crossings is kept. The failing region
  between two eyes is at most 36 taps wide in the testbench (71 taps per bit less
  the narrowest eye of 35 taps), so at most two of these taps fail before one
  passes. An eye narrower than 24 taps can lie between the locate taps, so a
  locate that finds nothing is followed by one at taps 12, 36, 60 and so on. A
  boundary found a whole bit (71 taps) or more above tap 0 is moved one bit on,
  to the next boundary, because tap 0 then lies at least one eye lower.
- Sweep. Tap 0 is reloaded and every step tries the tracked boundary, then the
  previous one in search order, and before the first good step also the next
  one. A passing boundary becomes the tracked one. A step fails when these two
  or three all fail (about 25 words), and the tracked boundary is set again.

Two neighbours are enough because more delay moves the data later, so the
right boundary moves to the previous one across each failing region and never
by more than one bit. Before the first good step the located boundary can be
one bit off in either direction, which the third try covers. If no boundary
passes at any locate tap, or the sweep finds no eye, the search starts again
with the locate.

A sweep step observes 4 crossings, half of what the boundary check at the eye
centre uses. A lane sampled on its eye edge takes a
random bit at about half of its transitions, so with random data about a
quarter of its 14 bits per crossing are wrong. Such a crossing passes with a
probability of about 2% (CRC and sequence included), and 4 crossings in a row
pass with about 1 in 4 million. At a soft eye edge in hardware (jitter) a short
observation passes marginal taps more often. Both edges are then found at the
same error rate, so the centre stays put and only the reported width grows. The
boundary at the centre is still confirmed over 8 crossings, so a wrong boundary
is rejected as before.

Boundary at the eye centre
~~~~~~~~~~~~~~~~~~~~~~~~~~

In the check-lane variant the boundary search at the eye centre starts from the
boundary of the chosen eye and tries the others in search order. A failing
boundary that is not the last one is followed by the next boundary and never
restarts the eye search. Each boundary first settles for 5 words. A wrong one
is left at its first failing crossing, and the right one needs 8 crossings. When
every wrong boundary fails its first crossing, the group therefore reports
aligned at most 13 x (5 + 2) + (5 + 16) + 2 = 114 words (1,425 ns) after the
search at the centre starts, the last 2 words being the first written entry.
The testbench delays the link by one bit once the eye is chosen, so the
boundary of the chosen eye fails and the right one is the last tried, and
checks this bound and that no sweep step follows.

Running and lost
~~~~~~~~~~~~~~~~

The group reports aligned from its first written entry on. A lost group stops
writing and starts its search again at once, from tap 0 as after a realign
command, and reports lost until it is aligned again. A frame-lane group whose
frame lane stops changing writes nothing, so the per-crossing check rejects its
stale entries, and it keeps its boundary because the edge clock of its side
still runs. When the link resumes in phase the group is taken again after the
usual run of matching crossings, without a realign. Every crossing of that run
comes after the resume, because a crossing counts only where the link wrote it.
A group that is enabled or re-armed during the stop arms only once the link
writes again (see Per-crossing check). The crossing whose words complete after
the first missing edge may be passed or rejected. A link that resumes out of
phase breaks the frame pattern and drops the alignment. Without a frame lane a
CRC failure alone never drops the alignment, because a stuck sample lane fails
every CRC while the boundary is still right. The expected sequence number runs
free while aligned, so a corrupted number fails only its own crossing.

A group that stays aligned can still be rejected in every crossing, for
example a frame-lane group whose link jumped its sequence, or any group with a
lane that stays stuck. The group check then realigns it after 256 rejected
crossings in a row (see Per-crossing check). The two kinds of group therefore
differ in how they come back, but both come back without a command:

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Fault
     - Frame lane captured (groups 1, 3)
     - Check lane only (groups 0, 2)
   * - Sequence jump
     - stays aligned, rejected, realigned by the group check after 256
       crossings
     - lost after 2 crossings, searches again at once
   * - Check lane stuck
     - stays aligned and rejected, taken again after the usual run if the
       lane clears within 256 crossings, else realigned by the group check
     - lost after 4 words, searches again at once
   * - Sample lane stuck
     - rejected, realigned by the group check after 256 crossings
     - rejected, realigned by the group check after 256 crossings
   * - Link stopped
     - keeps its boundary, rejected, realigned by the group check after 256
       crossings
     - lost after 4 words, searches again at once

A search that runs while the fault lasts fails at every tap and starts again,
so the group aligns once the fault has cleared. A frame-lane sweep that the
fault leaves half way sees only the taps after it, and can centre the delay on
the part of an eye that it saw (see Results).

Both variants write an entry in the same word-clock cycle, because the 14
boundaries are distinct and only the true one passes. The handover timing
below therefore holds for both. With random data a wrong boundary passes a
crossing with a probability of about 1 in 16,000 (CRC and sequence), so 8 in a
row are not expected in the life of the system.

IDDR71B ``ALIGNWD`` is held low. The word boundary is chosen in the fabric,
because a slip of the shared CLKDIVF would also move the word clock of the
other group on the same side.

Results
~~~~~~~

The unit testbench (``make -f flow/rx.mk rx-test``) restarts both variants at 7
divider phases and 4 frame-clock skews (-1,000, -300, 400 and 1,000 ps) with
random lane skews of up to +-0.3 ns. It requires every alignment after a reset
to end within 30 us, and the eye margin at the chosen tap to be within 50 ps of
the best tap from 0 to 127. The margin of a tap is the distance of the nearest
data transition from the sampling edges, less the 150 ps setup or hold window
of the IDDR71B model. It is taken for groups 1 and 3 over all ten lanes, which
must sample the bit that the frame lane gives, and for groups 0 and 2 over the
nine captured lanes, which must all sample the same bit. Both variants must
write every entry in the same word-clock cycle, inside the write window of 48.6
to 61.1 ns. Two readers take the entries of both groups, the image's and that
of the 120 MHz reference structure (see Handover timing).

Eight more cases spread the sample and check lanes evenly over -300 to +300 ps
and put the frame lane at -300 or +300 ps, at each of the four frame-clock
skews. The middle of the common eye is then 12 taps from the middle of the
frame lane's own eye. Each variant must set its tap within one sweep step (2
taps) of the middle of the taps at which all its lanes have a positive margin.
A sweep judged on the frame lane alone, as groups 1 and 3 once used, fails all
eight cases (11 to 13 taps off), and so does the planted fault
``frame_only_eye`` of ``make -f flow/rx.mk rx-plant``, which drops the crossing
check from the frame-lane step.

Sixty-three more cases cover the corners of the assumed skew at every divider
phase: a frame-clock skew of -1,000 or +1,000 ps with the lanes spread as above
and the frame lane at either end, and all ten lanes at one skew of -1,300,
-1,150, -700, +700 or +1,300 ps (a group 1.0 ns early or late with every lane
0.3 or 0.15 ns early or 0.3 ns late). They are held to the write window and the
eye margin like the others. The group before the highest-eye choice took the
lower eye at -1,000 ps (frame lane at -300 ps) and at -1,300 ps and wrote at
46.8 ns at one phase, and at -1,150 ps, where no eye is bounded at both ends, its
frame-lane variant gave away 75 ps and its check-lane variant sampled inside the
setup and hold window (both fail the test).

Nine more cases set the lanes 1,000 ps apart (alternately -500 and +500 ps),
beyond the lane skew of the link, at frame-clock skews from -1,000 to 1,000 ps
in steps of 250 ps. The check-lane eye is then about 19 taps wide. These cases
locate a boundary at tap 72 (moved one bit on) and, at a skew of 1,000 ps, only
in the second locate at tap 12. They align within 24.4 us and give away at most
11 ps of margin. The handover write window is not checked in them, because the
lane skew lies outside the assumed one (their writes fall at 50.4 to 61.1 ns).
Both variants choose the same tap and write in the same cycle here too. A frame-lane group that centred on its
frame lane alone chose another eye in two of these cases and wrote 12.5 ns later
than the check-lane group, which the same-cycle check rejects.

Twenty-eight more cases come last, at the same divider phases and frame-clock
skews with other random lane skews. Once both groups are aligned they are
realigned, so the sweep reloads the delay from the chosen tap and not from
tap 0. The command is timed so that the frame-lane settle after the reload is
the shortest one. Both groups must come back to the tap, boundary and eye that
they found after the reset, within 30 us. They do in all 28 cases.

A word taken in the first two bit times after a reload can hold samples of the
old delay, and with the shortest settle of 5 words the first crossing of the
tap 0 step could include such a word, because the capture and the crossing check
take it into a crossing that is judged four words later. The group of commit
53e7134, run beside the group under test by ``rx-lockstep``, does so in 3 of
the 28 cases, and with the highest-eye choice the group under test did so in
one (frame-clock skew 1,000 ps, phase 0), whose first edge moved from tap 34
after the reset to tap 2 after the realign, as a failed tap 0 step gives. The tap 0
step after a reload therefore settles 2 words longer, which costs 25 ns per
sweep.

.. list-table::
   :header-rows: 1

   * - Testbench result (300 ps IDDR71B sampling window, +-0.3 ns lane skew)
     - Frame lane
     - Check lane
   * - Eye width over 7 divider phases and 4 frame-clock skews
     - 35 to 47 taps
     - 35 to 47 taps
   * - Longest alignment after reset, the corners included
     - 23.8 us
     - 19.4 us
   * - Largest margin given away against the best tap
     - 25 ps
     - 25 ps
   * - Largest margin given away in the 63 corner cases
     - 11 ps
     - 11 ps
   * - Frame lane at the edge of the lane spread, largest distance of the
       tap from the middle of the common eye
     - 1 tap
     - 1 tap
   * - Boundary search at the eye centre, all 14 boundaries tried
     - not run
     - 1,243 ns (bound 1,425 ns)
   * - Realign from the chosen tap, same tap, boundary and eye as after the
       reset
     - 28 of 28
     - 28 of 28
   * - Longest alignment after a realign
     - 23.9 us
     - 19.3 us

Three faults follow the single CRC error and the stuck sample lane, with no
command given, and both groups must give good crossings again within 100 us
of the fault's end, with the delay centred as after a reset:

- the check lane stuck high for 12 crossings, which the frame-lane group rides
  out and after which the check-lane group searches again;
- a jump of the check-lane sequence by 21, which the check-lane group takes as
  a lost alignment and which leaves the frame-lane group rejected until the
  group check realigns it;
- the check lane stuck high for 320 crossings, so that the group check also
  realigns the frame-lane group while the lane is still stuck.

``GROUP_REALIGNS`` must read 1 for the frame-lane group after the jump and 2
after the long stuck lane, and 0 for the check-lane group throughout.

.. list-table::
   :header-rows: 1

   * - From the fault's end to the first good crossing
     - Frame lane
     - Check lane
   * - Check lane stuck for 12 crossings
     - 0.3 us
     - 20.2 us
   * - Sequence jump
     - 29.2 us
     - 16.9 us
   * - Check lane stuck for 320 crossings
     - 21.2 us
     - 17.7 us
   * - Margin given away at the tap after each recovery
     - 11 ps
     - 11 ps

The frame-lane figure after the jump holds the 256 rejected crossings
(6.4 us) before the realign. The top-level scenarios ``sequence_jump`` and
``check_lane_stuck`` give groups 1 (frame lane) and 2 (check lane) the same
faults in mid-case, the stuck lane for 400 crossings, and compare every code
with the model. Each group's first output frame with the model's codes came
after the fault's end at the fixed latency:

.. list-table::
   :header-rows: 1

   * - Scenario
     - Group 1 (frame lane)
     - Group 2 (check lane)
   * - ``sequence_jump``
     - 25.8 us, 162.49 ns
     - 18.7 us, 162.50 ns
   * - ``check_lane_stuck``
     - 15.8 us, 162.49 ns
     - 17.2 us, 162.50 ns

Three more sets of unit cases check the reader against entries that carry the
expected number but were written for another crossing. Every crossing that
either reader marks good must carry its own samples:

- jumps of the sequence by 1, 2 and 3, after which the entry at the expected
  index was written 1 to 3 crossings before. The frame-lane group must be
  rejected from the jump on, realigned by the group check and valid again after
  more than 256 crossings, with ``GROUP_REALIGNS`` one higher each time;
- a stop of the link of 30 crossings in which the frame-lane group is enabled
  2, 3 or 4 crossings into the stop, its reader is reset in the processing
  domain, or two crossing starts are left out, so that a reader arming on
  ``last_seq`` would run 1 to 3 crossings behind the link. The group must be
  taken again without the group check once the link resumes;
- a jump of the sequence by -1 at crossing ``n``, with both groups 1.0 ns
  early and restarted at the divider phase that writes at 48.6 ns. Crossing
  ``n`` carries the index of crossing ``n - 1``, whose entry a write would
  reach 1.9 ns before the 80 MHz read. Crossing ``n - 1`` may pass only with
  its own samples. From crossing ``n`` on both groups must be rejected until
  they are aligned again, the check-lane group lost after crossing ``n + 1``
  and the frame-lane group realigned by the group check at its 256th rejected
  crossing, with ``GROUP_REALIGNS`` one higher for it alone.

.. list-table::
   :header-rows: 1

   * - From the fault's end to the first good crossing
     - Frame lane
     - Check lane
   * - Sequence jump of 1, 2 or 3
     - 29.2 to 30.5 us
     - 21.5 to 21.9 us
   * - Link stopped, group enabled, reset or without reads during the stop
     - 0.1 to 0.2 us
     - 16.0 to 21.2 us
   * - Sequence jump of -1
     - 26.6 us
     - 14.7 us

The figures are those of ``rx-handover-faults`` on the RTL of commit f7fb5f7. In
the jump of -1 both readers pass crossing ``n - 1`` with its own samples and
reject crossing ``n``.

The group of commit 787541d, before the groups recovered by themselves, fails
the three unit cases: the check-lane group stays lost, and
both groups stay rejected after the jump and after the long stuck lane.

The same testbench run on the earlier check-lane search (all 14 boundaries at
every step, 8 crossings per step, full sweep) chose the same tap, boundary and
eye in all 28 cases, gave away the same margins, and took up to 49.9 us, which
fails the 30 us limit. Before the highest-eye choice the longest alignments were
22.1 us (frame lane) and 18.5 us (check lane), and the largest margin given away
15 ps. The highest eye is found later in the sweep, and the sweep more often
runs to its end.

In the 28 cases both variants choose the same tap, because they measure the
same common eye. The lane-to-lane skew is inside the measured eye, and only its
part that the sweep cannot see (board and package skew, the tap-to-tap spread
of the DELAYF cells) is left to the capture timing budget.

Handover timing
---------------

An entry is written in the ``clk_word`` cycle that completes the second half of
its crossing. The reader captures it with the ``clk_proc`` edge that ends cycle
``READ_SLOT`` after ``xing_start`` (registers ``cdc_entry`` and
``cdc_last_seq``) and raises ``hv_valid`` in the next cycle, with the lanes
wired straight from ``cdc_entry``. The group check is made in that cycle and
``hv_ok`` is registered at its end, so it is valid one cycle after
``hv_valid``. The unit testbench measures the write instant against the
frame-clock-0 edge that starts the crossing (zero I/O buffer delay, clock phase
of the testbench):

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Entry write, earliest and latest over 7 divider phases, +-1 ns group
       skew and +-0.3 ns lane skew, both variants
     - 48.6 ns, 61.1 ns
   * - Read edge of the 80 MHz reader, ``READ_SLOT`` = 5, 0.5 ns late
     - 75.5 ns
   * - Entry margin before the read edge
     - 14.4 ns
   * - Next crossing's earliest write before the read edge
     - 1.9 ns
   * - ``last_seq`` taken on the falling edge before the read
     - 69.25 ns
   * - ``hv_valid`` asserted from (seen at the edge that ends its cycle)
     - 75.5 ns (88.0 ns)

In the image ``xing_start`` comes from ``crossing_phase``, which takes the
crossing toggle on the falling edge after the crossing edge and copies it onto
the next rising edge, so slot 0 starts 25.0 ns after the frame edge. The top
level therefore sets ``READ_SLOT`` to 3, which puts the read at 75.0 ns. The
next crossing's earliest write (73.6 ns) comes before the read. It does not
disturb the entry read, because a crossing never writes the index of the write
before it, but ``last_seq`` may already hold the next number at that edge, so with ``ARM_ON_FALL`` set the reader takes ``last_seq`` into
``cdc_last_seq`` on the falling edge of ``clk_proc`` inside the read cycle
(68.75 ns) and copies it, with its compare against the expected number, onto the read edge. That edge lies
7.65 ns after the latest write and 4.85 ns before the next crossing's earliest
write, whatever the duty cycle of the word clock.

Frame clock 0 reaches PLL_LL through general routing (specification, Clocks).
The image's lead leaves at most 0.5 ns of that delay, and the 120 MHz
structure keeps all of it, 3.96 to 4.09 ns. The testbench reads both groups
with two readers. One has the image's structure (``SLOTS`` 2, ``READ_SLOT`` 5
at 80 MHz, ``ARM_ON_FALL``) and runs 0.5 ns behind the frame edge. The other
has the 120 MHz reference structure (``SLOTS`` 3, ``READ_SLOT`` 7, arming from
``last_seq`` at the read edge) and runs 4.09 ns behind it. They read at 75.5
and 70.8 ns. Every crossing that either marks good must carry its own samples,
each reader must give one latency to all of them (88.0 and 79.1 ns to
``hv_valid``), and both must accept and reject the same crossings in the checks
of each case. The testbench runs twice, with the divider output high for 4 and
for 3 edge-clock half periods, and at every load of ``cdc_last_seq`` it
measures how long the reader's arming source has been stable and how long it
stays so. It requires 4.0 ns on both sides at 80 MHz and 1.0 ns at 120 MHz. It
measured 8.14 ns before and 4.36 ns after at 80 MHz and 9.64 and 2.86 ns at
120 MHz, the same at both high times.

The spread of 12.5 ns comes from the seven restart phases of the divider and
from the skew moving the last bit across an edge-clock edge. The path from
``hand_entry`` through the read multiplexer to ``cdc_entry`` must have a routed
delay (clock to output, route and setup, with the clock insertion difference
between the word and processing clocks) of at most 13.9 ns, and the path from
``last_seq`` to ``cdc_last_seq`` at most 7.65 ns, both less the I/O buffer
delay of the frame and data inputs and the 0.5 ns that the lead may leave. The
crossing list bounds them at 11.4 and 5.1 ns. The hold side of the arming
sample is met while that difference stays below 4.35 ns. ``last_seq`` is
compared in every crossing, so a sample outside this window rejects crossings
but never passes a stale one. Because every
entry stays in place for four crossings, a late read would still find a
complete entry but would give a latency one crossing longer, so the testbench
checks the margin of 1 ns on both sides in every case, requires every entry of
both variants inside 48.6 to 61.1 ns, and requires one latency for all
accepted crossings of both groups. The corner cases of the skew are held to the
same window. Before the highest-eye choice one of them (frame-clock skew
-1.0 ns, lanes spread with the frame lane at -0.3 ns) wrote at 46.8 ns, so
the next write came 5.2 ns after the 120 MHz read edge.

Each lane's bit-slip multiplexer takes the slip value from its own copy
(``copy_reg``) beside the lane, and the copies load ``slip`` itself. In run AH
of the full image they loaded the next value of ``slip``, and the path from the
alignment state machine through that value to the copies was the worst of the
right word clock (20.5 ns with 9.4 ns of routing, 48.8 MHz). From ``slip`` to a
copy there is now one route between two flip-flops.

A new boundary therefore reaches the lanes one word after ``slip`` takes it.
This changes no decision of the alignment:

- In the frame-lane sweep the shifter follows the frame lane. A crossing starts
  only on a frame word of ``1111111``, and the frame word passes the same
  lagging multiplexer as the data, so every crossing is assembled on one offset.
- Every other boundary change is followed by a settle of at least 5 words. The
  first crossing judged after it was taken in the fourth and fifth of them,
  2 words after the lanes took the new boundary.

The testbench checks every copy against the value that ``slip`` held one cycle
before, in every cycle out of reset. It also checks that every crossing the
alignment judges, every frame-pattern check and every written entry was taken
with the lanes on the slip value that the state machine holds at that moment.
In the frame-lane sweep this is checked in the steps whose frame lane read its
pattern in every word, because a frame lane on its eye edge changes its offset
at random and the step fails anyway. Both counts are zero. ``make -f
flow/rx.mk rx-lockstep`` runs both variants beside the receive group of commit
53e7134, which had a single slip register. Up to commit 74c8743 it found no
output that differed at any of the 148,164 word-clock edges before the realign
cases. Since the tap 0 step after a reload settles 2 words longer and the
highest eye is taken, the group under test leaves the reference in the first
step after the reset, and ``rx-lockstep`` fails. It no longer shows anything
about the slip copies, and has been kept as it was.

Out of context on speed grade 8 (``make -f flow/rx.mk rx-ooc``, I/O cells replaced by
fabric shift registers) and with each lane's capture registers placed beside
its pad in group 2 of the image (``rx-ooc-sited``, held to 80 MHz), nextpnr-ecp5
gives these figures for ``clk_word``:

.. list-table::
   :header-rows: 1

   * - Run
     - Copies loaded from the next value
     - Copies loaded from ``slip``
   * - ``rx-ooc``, seed 1, check lane / frame lane
     - 131.8 / 122.9 MHz
     - 130.6 / 127.2 MHz
   * - ``rx-ooc-sited``, seed 1, check lane / frame lane
     - 97.3 / 89.6 MHz
     - 96.1 / 92.2 MHz
   * - ``rx-ooc-sited``, seed 2, check lane / frame lane
     - 99.7 / 93.3 MHz
     - 96.5 / 92.2 MHz
   * - Longest path into a slip copy, sited, seeds 1 and 2, check lane
     - 8.1, 7.9 ns
     - 1.9, 2.2 ns
   * - Same, frame lane
     - 11.0, 10.7 ns
     - 2.0, 1.9 ns

The out-of-context target is 106.7 MHz. The highest-eye choice first gave
104.0 MHz with the check lane in ``rx-ooc``, seed 1, because the middle of an
open eye and the early end of the sweep were added up in the cycle that ends
the sweep. Both are now registered when a run starts or a best run is taken,
and ``rx-ooc`` gives 123.8 MHz (check lane) and 124.2 MHz (frame lane) at
seed 1. The sited runs were not repeated. With the copies loaded from the next
value, the worst path of the sited frame-lane variant in seed 2 ran from the
frame lane's capture register through the frame word, ``is_first`` and the next
slip value into the copy of lane 7. With the copies loaded from ``slip`` the
longest path runs from a capture register through the multiplexer and the CRC
into an entry register with the check lane (10.4 ns), and from the frame word
through the frame-pattern check into the alignment state machine with the frame
lane (10.9 ns). The sited runs place the state machine beside the lanes, so they
do not reproduce the routes of the image, and the full image has not been placed
and routed with this change. The crossing check in the frame-lane sweep costs
that variant 47 LUT4, 4 CCU2C and 12 flip-flops after synthesis.

Per-crossing check
------------------

At every read the reader takes ``last_seq``, the number of the entry written
last, into ``cdc_last_seq`` (on the falling edge before the read, or at the
read edge in the 120 MHz structure). While a group is disarmed, its 6-bit
expected number is loaded with that number plus one at every read. The group
arms when ``path_enable``, its ``group_enable`` bit and its synchronized
aligned status are all high and ``last_seq`` equals the expected number, that
is when it has advanced by one since the read before. A stopped link leaves
``last_seq`` still, so a group is never armed on it, whether it is enabled,
reset or left without reads during the stop. The first read after a reset or
after missed reads only loads the expected number. From the arming on the
expected number advances by one every crossing whatever is read. The arming
crossing is checked as an armed one, so it starts the match run when its entry
matches. The crossing check of an armed group is:

.. list-table::
   :header-rows: 1

   * - Condition at the read
     - ``hv_ok``
     - Effect on later crossings
   * - not armed
     - 0
     - none
   * - ``seq`` or ``last_seq`` differs from the expected number
     - 0
     - the match run restarts, ``seq_errors`` counts
   * - ``seq`` and ``last_seq`` match, fewer than 5 matches since the arming
       crossing or the last mismatch
     - 0
     - the match run grows
   * - ``seq`` and ``last_seq`` match, CRC fails
     - 0
     - none (the match run is kept)
   * - ``seq`` and ``last_seq`` match, CRC good, 5 matches before it
     - 1
     - none

The first good crossing is therefore the sixth matching one in a row, the
arming crossing included, which is the seventh read after a reset of the
reader. The run holds five crossings in which ``last_seq`` was the
expected number, so the link wrote the four entries in them. A ``last_seq`` that
matches at the crossing itself shows that its own write carried the expected
number, and no later write reaches that entry before the read, so an entry
that passes was written for its own crossing. A stale entry never passes:

- a stopped link or word clock leaves ``last_seq`` still, which matches the
  expected number in one crossing in 64;
- a link whose sequence jumped by ``d`` (not a multiple of 64) without a break
  in its clocks writes ``last_seq`` ``d`` ahead of the expected number in every
  crossing, although the entry at the expected index, written ``d`` crossings
  before, carries the expected number when ``d`` is 1 to 3;
- a link that repeats a number (a jump of -1) is not written in the crossing of
  the repeat. The crossing after it finds the expected number in the entry that
  the next crossing wrote, while ``last_seq`` still holds the repeated number.

When no read strobe comes for two crossings (``2 x SLOTS`` cycles of
``clk_proc``, as during a reset of the crossing clock's domain), every group
disarms, because its expected number has fallen behind, and arms again from the
second read after it. A single CRC error rejects only its own crossing.

The reader counts the rejected crossings of each armed group in a row
(``REALIGN_RUN``, 256). At the 256th it sends a one-cycle ``realign_request``,
which ``rx_regs`` passes to the group's word clock through a pulse
synchronizer and merges with the realign command of the register page, and it
starts the count again. The group then drops aligned as for a realign command,
the reader disarms it, and it arms again from ``last_seq`` once it is aligned
and writing, so it returns at the fixed latency. An accepted crossing, a disarmed group and
a missed read clear the count. A request that meets a group in reset is lost
with that reset, which realigns the group anyway. This holds for a request
that the group's word clock first samples on the first edge after its reset
ends, and a later one arrives once. A reset of the processing domain alone
clears the request's toggle, which the word clock takes up without a realign.

Registers (page 1)
------------------

Addresses are word offsets inside page 1 (``reg_addr[15:12]`` = 1). Group
``q`` (0 to 3) has its block at ``0x010 * (q + 1)``. Every register answers
five ``clk_eth`` cycles after the request. The request is held, each word
snapshot and each group's part of the processing snapshot selects its field
from its own copy of the address, the field is registered once more on its way
to the page (the processing snapshot's group is picked there), and the group
is registered before the answer.

.. list-table::
   :header-rows: 1
   :widths: 12 20 8 60

   * - Offset
     - Name
     - Access
     - Content
   * - 0x000
     - ``RX_CONTROL``
     - rw
     - [3:0] group enable, reset value 0xF
   * - 0x001
     - ``RX_REALIGN``
     - w
     - writing 1 to bit ``q`` restarts the alignment of group ``q``; reads 0
   * - block + 0
     - ``GROUP_STATUS``
     - r
     - [0] aligned, [1] lost (set when the group loses its alignment by
       itself, cleared when it is aligned again, by a realign command and by
       a reset), [2] eye found, [3] frame lane active (check
       lane active when ``FRAME_CAPTURED`` = 0), [6:4] word boundary offset,
       [7] half-word phase held (``FRAME_CAPTURED`` = 0, else 0), [14:8] delay
       tap, [19:16] sequence state, [31:20] alignments completed
   * - block + 1
     - ``GROUP_EYE``
     - r
     - [7:0] start tap of the chosen eye (0xFF when none), [15:8] its width in
       taps (for an eye still open at tap 126, the width taken for it),
       [23:16] first tap at which the step result changed (0xFF when none)
   * - block + 2
     - ``GROUP_CRC_ERRORS``
     - r
     - crossings with a failed check-lane CRC
   * - block + 3
     - ``GROUP_FRAME_ERRORS``
     - r
     - while aligned, words with a broken frame pattern, or crossings with an
       unexpected sequence number (``FRAME_CAPTURED`` = 0)
   * - block + 4
     - ``GROUP_ACCEPTED``
     - r
     - crossings with ``hv_ok`` set
   * - block + 5
     - ``GROUP_REJECTED``
     - r
     - armed crossings with ``hv_ok`` clear
   * - block + 6
     - ``GROUP_SEQ_ERRORS``
     - r
     - armed crossings whose ``seq`` or ``last_seq`` differs from the expected
       number
   * - block + 7
     - ``GROUP_ARMED``
     - r
     - [0] armed
   * - block + 8
     - ``GROUP_REALIGNS``
     - r
     - realigns started by the group check after 256 rejected crossings in
       a row

Counters are 32 bits, wrap, and are cleared by the reset of the domain that
counts them (``rst_word`` for block + 2 and + 3, ``rst_proc`` for + 4 to + 6
and + 8).

While a group is realigned by the group check, ``GROUP_STATUS`` shows aligned
clear, lost clear and the search in its sequence state, ``GROUP_ARMED`` reads
0, ``GROUP_REJECTED`` stops counting once the group is disarmed, and
``GROUP_REALIGNS`` has counted the request. A group that lost its alignment by
itself shows lost set and aligned clear until it is aligned again, and
``GROUP_REALIGNS`` does not count it. In both cases the alignment count in
``GROUP_STATUS`` [31:20] goes up by one when the group is aligned again.

Errors and ordering
-------------------

- A read of block + 0 to + 3 returns err while the group's ``rst_word`` is
  asserted, and until the first snapshot taken after that reset has arrived
  (a few ``clk_eth`` cycles). Block + 4 to + 8 do the same for ``rst_proc``.
  An access that arrives within those cycles after the reset ends returns err,
  and a later one answers normally.
- A write to ``RX_REALIGN`` returns err, and realigns no group, if any group
  it names has ``rst_word`` asserted at the request or at the answer.
- Writes to read-only registers and accesses to unmapped offsets return err.
- ``RX_CONTROL`` lives in ``clk_eth`` and never returns err. A write while
  ``rst_proc`` is asserted takes effect when the processing domain leaves reset.
  After that reset the enables read as 0 in ``clk_proc`` until the value lands,
  so no group arms early.
- A realign command during an alignment restarts the eye search from tap 0.
  A realign command while the group is running drops aligned at once, so the
  reader disarms the group. Two commands within three word-clock cycles merge,
  and so do a command and a request of the group check.
- A counter read while the counter increments returns a value that the counter
  held in one source cycle within the last snapshot period (a few ``clk_eth``
  cycles). All four group words of one read come from the same ``clk_word``
  cycle.
