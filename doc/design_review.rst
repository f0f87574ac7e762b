Design review
=============

The plan was reviewed before design work by working concrete cases through it and recomputing its
budgets. A second review read the plan and the requirements again for limits, errors and clock
loss. Every finding below held for the plan, and the plan and specification were fixed for each.
The last column names what covers the finding now.

- "Model" means the reference model's unit tests (``make -f flow/model.mk model-test``).
- Every scenario named below is one of the 52 top-level scenarios of the CI list
  (``TB_CI_SCENARIOS`` in ``flow/tb.mk``), and every make target named below is a CI target
  (``flow/ci.py``) except ``rx-recovery``, ``rx-lockstep``, ``latency-test``, ``latency-plant``,
  ``hold-probe``, ``tb-xcheck``, ``tb-release``, ``short_stops_sweep``, the ``*-reset-plant`` and ``*-proc120`` targets
  and ``pnr``, which run outside CI. CI runs ``make readout-test`` as part of ``readout-ci``.
- A commit named in a cell is where the scenario first passed on the failing case of its row.
  Rows written before the image became the 80 MHz structure at both grades say "grade 8" for the
  120 MHz structure and "grade 7" for the 80 MHz one, which is now the image.
- The latency testbench (``make -f flow/xso.mk latency-test``) passes on both structures. It is not
  in the CI list.

"Passes at a574d0d" is written only where the scenario drives the failing case of the row. Where
it does not, the cell says what is still not run. Every scenario compares each code of each
supercell on each crossing of its case with the model and requires the latency of every compared
output frame to be 162.5 ns within 0.25 ns. On the crossings that a disturbance hides from the
model, a code must be zero or may be either zero or the model code, as the row says. The domain reset scenarios
accept zero or the model code for 800 crossings after the reset and the case ends inside that
window, so they show that no wrong code leaves but not how soon the codes return.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Grade 7 with the grade 8 stage counts at 80 MHz takes 175 to 200 ns before I/O delays, and
       grade 8 is padded to it, so both images miss 175 ns.
     - high
     - Grade 7 processes on the output clock with merged stages. Both grades are budgeted in ns
       with I/O, DCSC and output-edge rounding. The fixed latency is 162.5 ns in simulation and
       169.0 ns with assumed I/O delays. The built allocation has 8 processing registers at
       grade 8 (75.0 to 133.3 ns, with five filter cycles, the code stage following the output
       read in ``clk_out``) and 6 at grade 7 (87.5 to 150.0 ns), reaches 162.5 ns on both grades
       and leaves no room for another output cycle.
     - Latency tables of the specification. The latency testbench passes on both grades with
       every entry written at 48.6, 54.85 or 61.1 ns. Every scenario measures the latency of every
       compared frame, and all pass at a574d0d at 162.49 to 162.51 ns on grade 8. The four grade 7
       scenarios give the same figures. The 169.0 ns with I/O delays rests on assumed figures and
       is not measured.
   * - R2
     - The CLKDIVF /3.5 restart phase spreads the word write over 10.7 ns. With skew and margin a
       relock can move the latency by a crossing.
     - high
     - Four-entry handover indexed by ``seq[1:0]``, read at a fixed slot after the latest write
       (skew, alignment offset, restart phase and margin).
     - ``make rx-test`` passes with entries written within 48.6 to 61.1 ns over all seven divider
       phases and skews of -1.0 to +1.0 ns, one latency, both kinds of group. clkdivf_phases
       relocks the image 21 times, at frame-clock skews of -1, 0 and +1 ns and each of the seven
       restart phases, and replays the pileup case after each lock. It passes at a574d0d with
       162.49 to 162.51 ns in every combination, and at grade 7. The relock scenario passes too but
       compares codes only before its stop.
   * - R3
     - A 1 ms loss of frame clock 0 loses 440 accepts, leaves busy low and shifts every later
       event number.
     - high
     - Accepts counted in ``clk_eth``, which owns the event number and drives busy. Busy resets
       asserted and stays asserted while the path is down. Flagged empty events.
     - ``make readout-test`` passes on both grades, and ``make test-top`` (supervisor and PLL
       model) passes. accept_clock_loss passes at a574d0d. Frame clock 0 stops for 200 crossings
       with the PLL model's outputs stopping, and accepts come before the stop, during it and every
       9 crossings of the recovery (469 accepts, 441 of them empty events). Every accept gets one
       event with continuous numbers, the ``clk_eth`` counters agree, and busy is high through the
       outage and low again within 150 us of the return. clock_outage_1ms, added later, stops frame
       clock 0 for 1 ms with accepts at 400 kHz (489 accepts and events, reason set by time window,
       busy high through the outage) and passes on the sources of 8f2eea8.
   * - R4
     - A stopped side keeps returning its last word with a good CRC, and a frozen peak selects
       16 supercells every crossing until the supervisor acts.
     - high
     - Per-crossing group check (sequence, CRC, acceptance run), substitute ``x = 0`` and code zero
       in every window holding the bad crossing.
     - Model: group-check tests and the ``crc_error``, ``stuck_lane``, ``stopped_group`` and
       ``stale_entries`` cases. ``make rx-test`` passes with a single CRC error, a stuck lane and a
       stopped group. crc_error, lane_stuck, group_stop and stale_handover replay those cases
       against the model. side_stop stops frame clocks 2 and 3 for 40 crossings, so the right word
       clock stops and its entries go stale, and requires code zero for groups 2 and 3 in every
       window that holds a stopped crossing. All pass at a574d0d. After the stop side_stop accepts
       zero for groups 2 and 3 to the end of its case, so it does not show their return.
   * - R5
     - PLL_LL fed from PLL_UL puts two locks in series, leaving each under 48 us of the 100 us.
     - high
     - PLL_LL takes frame clock 0 directly, and both lock in parallel. Lock time is an assumed
       figure.
     - Recovery budget of the specification, 83.2 us against 100 us with the assumed 50 us lock
       time, which holds for a lock time up to 66.8 us. The PLL model locks in the assumed 50 us,
       and relock, clkdivf_phases and accept_clock_loss pass at a574d0d after each clock return.
       The probe of ``make -f flow/rx.mk rx-recovery`` measured every group valid 65.7 to 74.3 us
       after the return over 21 relocks (commit fe825ca). recovery_time, added later, measures the
       first valid frame 72.8 us after the return and fails above 100 us. It passes on the sources
       of 8f2eea8, with the lock time still assumed.
   * - R6
     - After a data-path reset, an accept reads a record written before the reset and sends it
       unflagged.
     - medium
     - ``record_valid`` in every record, set only for crossings that passed the group check.
     - ``make readout-test`` passes, with accepts that read records written before a processing
       reset flagged. In accept_clock_loss (passes at a574d0d) the accepts after the clock return
       gave 10 events of reason 2, but the scenario also allows reason 0 for them, so an unflagged
       stale record would pass. The six reset_accepts scenarios, added later, require the stale
       reason after each kind of reset and a relock, and pass on the sources of 8f2eea8; the one
       for the crossing-clock reset first found the fault in the table below.
   * - R7
     - 114 EBRs give 1,026 bits, 2 spare after 1,024, but the status needs 7.
     - medium
     - 115 EBRs, 1,035-bit record.
     - Model: record layout test. ``make readout-test`` passes with the flags of all four groups
       carried into the event header. replaced_sample_readout passes at a574d0d with group 1
       failing its CRC on accepted row 100 and group 0 on row 150, and compares the status bits of
       every record read with the model, among them bits 1026, 1031 and 1032, which 114 EBRs would
       not hold. group3_readout, added later, compares bits 1028 and 1034 on accepted rows where
       group 3 is stopped, and passes on the sources of 8f2eea8.
   * - R8
     - Coefficient rows of 144 bits in 16 x 4 RAMs cost about 6,900 LUT sites.
     - medium
     - Rows of 4 x 18 bits addressed ``{bank, gain, half}`` read over two slots, about 3,500 LUT
       sites. EBR working set as fallback.
     - Out-of-context runs of the filter array with their cell counts (run record "Filter array
       out of context"). ``make filter-test`` passes on both grades.
   * - R9
     - A bank swap taken by handshake lands at crossing S or S + 1, so the model cannot predict
       the mixed windows.
     - medium
     - Swap and map switch at a programmed crossing number, latched into status and records.
     - Model: ``bank_swap`` and ``map_switch`` cases. ``make filter-test`` (swap at a programmed
       crossing, refused targets) and ``make xso-test`` (map switch) pass. coef_swap and
       map_switch program the swap and the switch over the register protocol and compare every
       code with the model, the mixed windows included. Both pass at a574d0d.
   * - R10
     - 8 EBRs give 24 read-modify-write updates per crossing against 32 supercells.
     - medium
     - Rotating subset: group ``q`` enters at crossing ``xnum`` when
       ``(q - SLOTS x xnum) mod 4 < SLOTS``.
     - Model: fill-rule test. ``make readout-test`` passes with the histograms compared with a
       reference of the fill rule, the same bin hit on consecutive crossings included.
       histogram_readout, added later, reads 2,048 bins over RGMII after a 200-crossing fill and
       compares them with the fill rule applied to the samples sent; it passes on the sources of
       8f2eea8.
   * - R11
     - nextpnr does not time transfers between outputs of one PLL, so the handovers are unbounded.
     - medium
     - Every transfer between clocks is a listed crossing with a routed-delay bound checked on
       every place-and-route run.
     - ``flow/crossing_report.py`` runs on every routed result of ``make pnr8-<seed>``. In every
       routed run so far it finds the receive handover (5.56 to 7.13 ns against 4.3) and the output
       handover (8.97 to 13.23 ns against 5.8) above their bounds, so it fails there, and these two
       crossings are open (crossing note, run record of the full place and route, runs up to AH).
       It also found an unlisted ``cdc_`` register (the readout's open base) at 68f214a and a
       crossing register renamed by synthesis at 32fb122, both since fixed. ``make crossings-bad``
       requires its bad report to give exactly the 3 faults planted in it and no other, and
       passes. No routed run passes the report yet.
   * - R12
     - With 86 pins in banks 0, 1 and 4, group 3 was split over the top and bottom edges.
     - low
     - Groups 0 to 2 on banks 0 and 1, group 3 on banks 4 and 8 (14 + 8), bank 8 at 1.5 V.
     - Pin table generated from the device database. ``make check-pins`` passes (147 ports).
       ``make check-pins-bad`` requires its bad constraint file to give exactly the 4 faults
       planted in it and no other, and passes.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - An accept 50 ns before frame clock 0 stops is erased with its unfinished event, and one
       0.3 us after finds no crossing clock while the Ethernet domain still sees the path up.
       Both use an event number and send nothing.
     - high
     - The Ethernet domain keeps the list of outstanding accepts, retires each at its committed
       event, and when the path goes down drains the event FIFO and sends a flagged empty event for
       each accept left. An accept is built if its event is due before the stop (builder schedule
       in the specification).
     - ``make readout-test`` (owed accepts answered with reason 5, numbers continuous, planted
       fault ``lost`` caught). accept_clock_loss places accepts from 14 crossings before to 44
       after the stop and requires one event per accept, built or reason 5 as the schedule says,
       at both grades.
   * - 2
     - A single CRC error in group 1 at crossing 100 replaces a sample that enters the stored
       energies of crossings 100 to 103, which are read out marked good. The substitute value was
       not defined.
     - high
     - ``group_window_bad[3:0]`` in record bits 1031 to 1034 and event status bits 7 to 4. The
       substitute is ``x = 0`` after pedestal subtraction.
     - Model whole-path test and the ``crc_error`` case. replaced_sample_readout compares the
       records of rows 100 to 103 with the model. It fails with the bits tied low (review cases
       record).
   * - 3
     - A stopped word clock leaves entries 6 and 7, read as 6, 7, 6, 7. With a check no wider than
       the buffer index every second crossing, or every crossing, passes with stale samples.
     - high
     - Free-running 6-bit expected sequence, wider than the 2-bit index, and acceptance only after
       5 matching crossings in a row, more than the 4 entries.
     - Model stale-entry tests, ``make rx-test`` with a stopped word clock, stale_handover and
       side_stop. They fail with a 2-bit compare (review cases record). A link that replays a loop
       of 8 or more good crossings is not caught (known issues).
   * - 4
     - One edge clock captures two groups. A group lagging by 0.9 ns is sampled on its
       transitions, and whole-bit alignment cannot fix it. The behavioural IDDR71B hides it.
     - high
     - A DELAYF setting per group found by a sweep over the eye that judges each step by the CRC
       and sequence of all lanes, in every group. Groups 1 and 3 keep the frame lane for the word
       boundary. The rest of the eye is budgeted in the timing budgets of the external interfaces,
       which leave 49 ps per side for every group with the assumed figures.
     - ``make rx-test`` passes over +-1 ns of frame-clock skew and, with the frame lane at either
       edge of a +-0.3 ns lane spread, puts the delay of both variants within one tap of the
       middle of the common eye (the frame-lane centring was 11 to 13 taps off and fails). Every
       scenario draws group skews within +-1 ns and lane skews within +-0.3 ns, and clkdivf_phases
       sets -1, 0 and +1 ns. All pass at a574d0d and the eleven receive-path scenarios again at
       53e7134, with an IDDR71B model whose setup and hold window (150 ps each) is an assumed
       figure. The eye itself can only be shown on the board and is not run.
   * - 5
     - Busy registered on the crossing clock keeps its last low value when frame clock 0 stops,
       so the trigger keeps sending accepts.
     - high
     - The busy pin is driven from a ``clk_eth`` register and is not on the crossing clock.
     - accept_clock_loss, with the PLL model's outputs stopping with frame clock 0, checks busy
       high every 100 ns of the outage. It fails with busy on ``clk_xing`` (review cases record).

Faults found by the top-level testbench
---------------------------------------

Running the scenarios from commit 3339ce1 to 7b9b018, and later on the grade 7 image, found the
design faults below, each fixed in the commit named. The grade 7 arming fault was found by the
latency testbench. Faults of the
testbench and its link model are described in the run record of the scenarios and are not listed.

.. list-table::
   :header-rows: 1
   :widths: 7 30 7 30 26

   * - Commit
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 8681c31
     - Group 3 stops for 80 crossings and resumes in phase (group_stop). Its frame-lane group took
       the still frame lane as a broken pattern after 4 words, dropped its alignment and stayed
       lost until a realign, so its supercells sent code zero where the model takes the group again
       after 5 matching crossings.
     - medium
     - A frame word equal to the one before is a still lane, and the group keeps its boundary.
       Its stale entries fail the per-crossing check, and it is taken again after the usual run of
       matches. A link that resumes out of phase still drops the alignment.
     - ``make rx-test`` (stopped link, frame-lane group taken again without a realign).
       group_stop passes at a574d0d.
   * - ad24184
     - After a reset of the output domain alone (reset_out), the crossing phase compared its first
       sample of the crossing toggle with the reset value. With the toggle high it started a
       crossing mid-way, and one output frame left 12.5 ns early, overlapping the next.
     - high
     - The crossing phase takes no toggle edge until both of its registers hold samples.
     - reset_out and reset_proc, which check the form of every frame and the latency of every
       frame of the case after the reset, pass at a574d0d and at grade 7.
   * - ad729b1
     - A reset of the crossing clock's domain alone (reset_xing) stops the crossing starts, so the
       handover reads stop. The expected sequence numbers fell behind and never matched again, and
       every code stayed zero after the reset.
     - high
     - The reader disarms every group after two crossings without a read strobe and arms again at
       the next read.
     - reset_xing passes at a574d0d. It allows zero codes after the reset and caught the fault by
       its floor of 5% nonzero codes, so a late return of the codes would still pass.
   * - e9c643e
     - Two accepts on consecutive crossings (rows 100 and 101 of replaced_sample_readout). The
       crossing counter passed only the first crossing of a high accept level to the readout, so
       the second accept had no event.
     - medium
     - Every crossing sampled with the accept pin high is one accept.
     - replaced_sample_readout, with accepts 1 to 5 crossings apart, passes at a574d0d.
   * - 477f19c
     - About two frame periods after frame clock 0 stops, PLL_LL stops ``clk_out`` in the middle
       of the output pipeline (relock, clkdivf_phases, accept_clock_loss). The arming synchronizer
       cannot fall without clock edges, so the frame whose read was pending left on the first
       fallback edges, at 173.3 ns with wrong codes, or malformed where it met the cut frame.
     - high
     - ``clk_out`` is watched from ``clk_eth``, and the arming is cleared asynchronously while it
       is stopped. The fallback switch waits 128 ns after the path goes down, so the output is
       disarmed before the first fallback edge.
     - relock, clkdivf_phases and accept_clock_loss pass at a574d0d with the PLL model's outputs
       stopping. Half a frame cut by the stop can still leave late, which is a known issue.
   * - 757cc25
     - Accepts on consecutive crossings hold the pin high for two crossings. ``clk_eth`` counted
       rising edges, so the pair counted once, and the builder's guess of an extra accept needed
       the count read before the next pin edge, which the top level does not meet (capture 106 ns
       and read 190 ns after the edge). One accept lost its event and every later event carried
       the next accept's record.
     - high
     - ``clk_eth`` counts a pin held for n crossings as n accepts, one at the edge and one more per
       25 ns of high time. The builder's extra-accept guess is removed.
     - ``make readout-test`` adds a consecutive pair followed by spacings of 2, 3, 5 and 4
       crossings and compares the accept counter, which the old design fails.
       replaced_sample_readout, which compares the ``clk_eth`` accept and event counters at its
       end, passes at a574d0d.
   * - 67732aa
     - With event sending stopped, busy rose with the 19th owed accept at a threshold of 18. An
       event answered at its tag read was no longer counted as owed while its words still filled
       the FIFO and the link waited.
     - medium
     - Busy and PENDING count an accept as owed until its event has left the stream.
     - ``make readout-test`` requires busy at exactly the 18th accept, which the old stream fails.
       replaced_sample_readout requires busy within 100 ns of the 18th owed accept and passes at
       a574d0d.
   * - 01e8265
     - At grade 7 the handover read at 75.0 ns follows the earliest write of the next crossing
       (73.6 ns), so a group arming from ``last_seq`` could expect one crossing too far. The
       latency testbench measured 137.5 ns instead of 162.5 ns for the earliest write.
     - high
     - The grade 7 reader arms from ``last_seq_fall``, a copy of ``last_seq`` taken on the falling
       edge of the word clock. Grade 8 still arms from ``last_seq``. The margins are 6.8 ns before
       and 4.0 ns after the read if the divider output is high for 3 or 4 edge-clock half periods.
     - ``make rx-test`` measures the copy changing 55.8 to 68.3 ns after the frame edge and
       requires 4.0 ns to the grade 7 read edge, and a planted rising-edge copy fails it. The
       latency testbench passes at grade 7, and ``make -f flow/xso.mk latency-plant`` catches
       arming from ``last_seq``. The four grade 7 scenarios pass at 162.49 to 162.51 ns.
   * - 68f214a, 7b9b018
     - ``DOMAIN_RESET`` bit 5 is set while a register request arrives (reset_refusal).
       The bit reached only the ``DOMAIN_IN_RESET`` readback, so the request was received and
       executed during the reset. With the bit wired to the receive side alone, the receive FIFO's
       write pointer was reset but not its read side, and the first request after the reset got no
       answer (reset_accepts_rx).
     - medium
     - The bit resets the RGMII receive side and both sides of the receive FIFO, and a frame cut
       short by the reset is closed with an error mark so the next frame is not appended to it.
     - reset_refusal, reset_accepts_rx and reset_rx pass at 7b9b018 and fail before it.
   * - ff7a439
     - A processing reset or a relock on the grade 7 image (reset_accepts_proc in one build,
       reset_accepts_relock in another). The reset clears the held word of the filter status
       crossing to bank 0, not restored, at once, and a transfer of that word reached ``clk_eth``
       6 ns after the reset, two cycles before the register side saw the reset. The kept bank
       became 0 and the restore sent it back, so bank 0 was in use after the reset where bank 1 had
       been, and every record carried bank 0.
     - high
     - The register side keeps the bank only from a status that shows the bank restored.
     - reset_accepts_proc and reset_accepts_relock compare the bank bit of every record read after
       the reset with the model. Both pass at ff7a439 on both grades, and reset_accepts_relock fails
       before it at grade 7. The fault needs a status transfer in those two cycles, so a run that
       misses them passes with it too. The cases hold equal sets in both banks, so the codes cannot
       show a wrong bank.

Review of the grade 8 output handover change
--------------------------------------------

Commit 6c7f1a8 moved the grade 8 output handover one ``clk_proc`` stage earlier: the entries hold
the first selection stage's word, written at 133.3 ns, and the code stage runs in ``clk_out``
after the read at 150.0 ns. A review that had no part in the change worked cases through it,
simulating one of them with two output handovers and the crossing phase in a separate testbench.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - The crossing phase takes ``xing_toggle`` into ``clk_out`` in one register on edges of one
       VCO. ``clk_out`` reaches its registers about 2.0 ns after ``clk_xing`` (assumed DCSC and
       uncompensated insertion), and the routed toggle arrived in 1.72 to 2.24 ns, so the
       coincident ``clk_out`` edge can take it. The read then comes at 137.5 ns (139.5 ns with the
       lag), 6.2 ns after the entry write at 133.3 ns, and with the entry's label and words arriving
       at 3 and 8 ns the simulation sent 373 of 374 frames with the codes of crossing ``n - 4``.
       Before the change the early read found no entry and every frame left idle.
     - high
     - ``crossing_phase`` takes the toggle and the crossing number on the falling edge of the
       reading clock, half a period from the ``clk_xing`` launch, and copies them onto the next
       rising edge. Slot 0, the read slots and the 162.5 ns are unchanged. A reset now waits for
       three rising edges before it takes a crossing start (45cf85d).
     - ``tb_crossing_phase`` in ``test-top`` (26 of 104 cases fail on the old form), the lagged
       runs of ``latency-test`` (fail on the old form at 152.0 and 177.0 ns) and the
       ``output_clock_lag`` scenario (DCSC model 2.0 ns late; 1,016 latency errors on the old
       form, 164.5 ns with the lag on the new form, at both grades).
   * - O2
     - The framer with the code stage in front, in its out-of-context harness, reaches 102.1 MHz
       against the 107 MHz target, so ``make -f flow/xso.mk xso-ooc`` fails.
     - medium
     - Not fixed. Clamping in the first stage and carrying the 10-bit clamped value would leave only
       the shift pick and the gate in ``clk_out``.
     - ``xso-ooc`` (fails). Listed in the known issues.
   * - O3
     - The bound was rounded up to 14.2 ns from 16.7 - 2.5 = 14.17 ns, so an arrival of 14.18 ns
       would pass while breaking the derivation.
     - low
     - Bound 14.1 ns (1e05ddd).
     - Crossing list and ``make crossings-bad``.

The review found no fault in the ``sel_valid`` copies made five cycles ahead from ``xb_valid``, in
a settings change between the stages, a bank swap, the rewriting of an entry, the resets, a relock,
the fallback clock, grade 7 or the latency, and it noted that the out-of-context harness of the
selection does not time the entries' write enables of the image.

Review of the closure plan
--------------------------

The closure plan (floorplan note, closure plan, and timing budgets, latency allocation) makes the
80 MHz processing structure the grade 8 structure as well and moves the lane selection into the
receive crossing at each side. A review that had no part in the plan got the requirements and the
plan with the specification's latency and handover sections, worked cases through them with the
plan's own delay model and the device database, and reported thirteen faults.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - Frame clock 0 cannot reach both PLL_UL and PLL_LL on a dedicated input, so PLL_LL takes it
       through the fabric, and that delay (about 5 ns by the plan's model for 52 tiles) is in
       neither the write window nor the I/O allowance. With it the hardware latency becomes 174.1
       to 175.75 ns, and the grade 7 arming margin after the read becomes negative.
     - high
     - Measured with ``make -f flow/clocks.mk clock-probe``: the pad reaches PLL_LL through 16 to
       17 general wires, 3.96 to 4.09 ns (speed 8) and 4.54 to 4.67 ns (speed 7) later than PLL_UL.
       CLKOS of PLL_LL, unused in the 80 MHz structure, is now the 40 MHz feedback output, and the
       other three outputs lead it by 17 eighths of a VCO period (4.43 ns), which leaves -0.47 to
       -0.34 ns (speed 8) and +0.11 to +0.24 ns (speed 7). The 120 MHz structure keeps the lag.
     - ``clock-probe`` and ``clock-probe-bad`` (outside CI; the old ``clock_gen`` fails by 3.96 and
       4.56 ns), ``tb_pll`` in ``test-top``, ``rx-test`` and ``tb-ci`` with the route modelled
       (162.60 to 162.62 ns). One timing corner only; in the known issues.
   * - P2
     - With lane selection at the sides, the lane index acts at the read edge (75.0 ns) and the
       side bit beside the supercell one cycle later. A map switch that lands between them gives a
       supercell a lane that neither map names.
     - high
     - The lane selection routed worse than the one-stage crossbar (run AN) and is not in the
       image, so the case does not arise. If that form returns, the side bit must come from the
       same map as the lane index of the same crossing, with a map switch at every phase tested.
     - Not applicable to the image.
   * - P3
     - With the CLKDIVF output high for 5.4 ns (the shorter of the two assumed high times) and the
       early write at 46.8 ns, the arming source of crossing ``n + 1`` changes 2.2 ns after the
       75.0 ns read, below the 4.0 ns the test requires. The testbench models 7.1 ns only.
     - high
     - The reader samples ``last_seq`` on the falling edge of ``clk_proc`` inside the read cycle
       (68.75 ns), 7.65 ns after the latest write and 4.85 ns before the next crossing's earliest,
       whatever the divider's duty cycle, and copies it onto the read edge.
     - ``rx-test`` at both high times (8.14 ns before and 4.36 ns after with the reader 0.5 ns late;
       the old reader gives 3.67 ns after with the short high time) and ``rx-plant-arm_on_read``.
   * - P4
     - The crossing toggle is taken on an edge coincident with its launch (O1 above), and since
       ``clk_proc`` is now ``clk_out`` behind a DCSC, the grade 8 processing path has it too.
     - high
     - See O1.
     - See O1.
   * - P5
     - Option C removes the fanout of the lane route but not its length: 143 tiles from a side to
       the farthest supercell is 10.4 ns by the plan's model at grade 8 and 12.1 ns at grade 7,
       13.5 ns with the 90% figure, above 12.5 ns.
     - medium
     - Not fixed. Place the 2-to-1 and the supercell input register in the middle of the die, so
       the pedestal stage carries the second half of the route.
     - Open; full-size run AN routes option C without it.
   * - P6
     - The stage from 137.5 to 150.0 ns holds the selection compare, the code and the route to
       the output banks (102 to 171 tiles), which leaves 0.85 ns for the logic at grade 8 and
       does not fit at grade 7.
     - medium
     - Not fixed. Place the supercells by output group (groups 0 to 2 in the upper two multiplier
       rows, group 3 in the lowest), so this hop stays near 70 tiles.
     - Open.
   * - P7
     - The tiles-per-hop limits were taken from median delays at grade 8. A hop is set by its
       slowest connection, and run AK's 106 to 119 tile connections took 8.96 to 10.30 ns.
     - medium
     - The floorplan note now sizes hops on the 90% figures and on grade 7 delays (80 and 60
       tiles at 80 MHz, 25 and under 20 at 125 MHz).
     - Floorplan note, closure plan.
   * - P8
     - The ``clk_eth`` hops of the plan do not fit 8.0 ns: an answer from a page 136 tiles away
       is 9.9 ns by the model, and the reset copies at 119 tiles 9.6 ns.
     - medium
     - Not fixed. Pipeline the request, answer and reset paths in hops of 25 tiles or less.
     - Open.
   * - P9
     - The arming crossing (``cdc_last_seq``, 4.3 ns) allows about 24 tiles of route at grade 8
       and 12 at grade 7.
     - medium
     - Not fixed. Keep each group's arming registers inside the group's region.
     - Open; the crossing report checks the bound on every routed run.
   * - P10
     - Output group 3 does not fit the bottom bank: bank 4 has 14 of its 22 pins, and 8 are in
       bank 8, 90 to 117 tiles away.
     - medium
     - The plan now places group 3's slot registers at both bottom corners. The pin and bank plan
       already has the split.
     - Floorplan note, closure plan.
   * - P11
     - The choice of the 80 MHz structure rests on placement estimates of runs that did not
       route, and run AM is worse than AL on ``clk_eth`` and the right word clock.
     - medium
     - The choice rests on the latency arithmetic (no hop can be added at 120 MHz), and it is
       taken: ``PROC80=1`` is the image at both grades, one netlist, with the 120 MHz structure
       behind ``PROC80=0`` and unbuilt (9fcf316). Neither structure has routed since; AM also left
       the crossbar columns outside the bands (X3).
     - Runs AN to AV (full-size run record). Closure open.
   * - P12
     - The specification still describes grade 8 as the 120 MHz structure.
     - low
     - The specification, clock and reset plan, timing budgets, interfaces, floorplan and crossing
       note describe one 80 MHz structure (03ce120).
     - ``make docs``.
   * - P13
     - Document errors: option A had no figures, 55,020 cells are 66% of the device, AM has 8%
       fewer wires than AL, a PLL phase moves in steps of 0.26 ns, and the device data gives
       0.74 ns (grade 8) and 0.87 ns (grade 7) for the ODDRX1F clock to output against the
       assumed 0.5 ns.
     - low
     - The plan's figures are corrected. The ODDRX1F figure raises the assumed I/O delay to at
       most 6.9 ns and the hardware latency to 169.4 ns, still inside 175 ns; the specification's
       table is not changed yet.
     - Floorplan note and timing budgets.

Defects found after the reviews
-------------------------------

These faults came from reading the known issues and the run records again, from a probe of the
place and route tool, and from testbenches that present a transfer in the first cycle after each
domain reset ends (the reset-edge testbenches of each unit). Each was fixed at its cause, or is
listed as open, and each covering test was seen to fail on the old form.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - ``clk_eth`` is reset 0 to 5 cycles after the filter page takes a swap or copy command: the
       processing side takes the reset word, a swap at crossing 0 or a copy of set 0 (3 and 4 of
       48 trials at grade 8, 7 and 5 at grade 7).
     - medium (in the image an Ethernet reset also resets the processing domain)
     - The swap and copy words cross with a valid bit (``cdc_bus`` ``VALID_BIT``). A reset of the
       register side clears only that bit, and the processing side judges it a cycle after the
       load (2db9dd9).
     - ``filter-test`` (48 trials per grade) and ``filter-plant-valid``.
   * - D10
     - ``clk_out`` stops between the two cycles of a frame: slots 2 and 3 leave on the first edges
       of the fallback clock, 3 us late in ``tb_out``.
     - medium
     - The ``clk_out`` stop flag of the output page also clears the framer's second cycle and the
       pad line's send flags, so slots 2 and 3 go out idle and nothing leaves on the fallback clock
       (f556ace). Slots 0 and 1 have left before the stop, so the link device sees that crossing
       with zero upper codes (specification, output).
     - ``xso-test`` (``tb_out8``, ``tb_out8p0``, ``tb_out7``; 8 errors on the old form) and
       ``xso-plant`` ``late_half``.
   * - D5
     - No test presented a transfer in the first cycle after a reset ends. The new reset-edge
       testbenches found that after a processing reset the crossbar page's switch bus delivered
       the last switch target again, so a dropped switch returned and ``STATUS`` could show a
       switch pending for good.
     - high
     - The switch bus's source side is held in reset while the processing domain is (719e5ad).
     - ``xso-test`` ``tb_reset_edge8/7`` (16 errors on the old form). The reset-edge testbenches
       cover the decoder, the handshake buses, pages 1 to 7, both handovers, the event FIFO and
       the accept capture, each with a planted fault caught (``*-reset-plant`` targets).
   * - D5a
     - The event FIFO's ready count (and page 6 ``FIFO_EVENTS``) showed up to 1,022 events for three
       ``clk_eth`` cycles after an Ethernet reset, because the reset cleared the synchronized
       commit count and kept the read count.
     - low (the event stream ignores the count while closed)
     - The Ethernet reset now clears the pointers and counts of both sides, the write side through
       its own synchronizer into ``clk_proc`` (1b2e323), so the read count is cleared with the
       commit count and the three-cycle hold went.
     - ``readout-reset8/7`` (the Ethernet case requires the FIFO empty after the reset and the next
       event whole) and two planted faults in ``readout-reset-plant`` (pointer reset removed).
   * - D5b
     - The filter page answered 18 cycles after an Ethernet reset, where its note said it refuses
       for 20.
     - low (the answers were correct)
     - The note now gives the page's rule: refused until the second status word after the reset
       (18 cycles with both clocks running).
     - ``filter-reset8/7``, and ``filter-reset-plant`` for the gate itself.
   * - D2
     - An accept counted just before the readout reopens, followed 1 to 4 crossings later by
       another, gave the later event the earlier accept's record, because the builder read the
       accept count one cycle after the capture while the top puts three ``clk_xing`` registers in
       front of it (3 of 16 pairs in the new scenario).
     - high (wrong data in a good-looking event)
     - The builder reads the count 4 cycles after the capture at both grades, 32.7 ns (grade 8) and
       28.5 ns (grade 7) after the accept's own count and 8.3 and 12.5 ns before the next one, and
       opens only after the count has stood still for 5 crossings; the readout unit testbench takes
       the accept through the top's registers (4b644b3, fd4c562).
     - Scenario ``reopen_accepts`` (CI list; 3 of 16 pairs fail on the old builder) and
       ``readout-test`` (176 errors at grade 8 on the old builder).
   * - D3
     - A jump of the check-lane sequence, or a stuck check lane that later clears, left the group
       rejected until a realign command or a reset.
     - medium
     - A group that loses its alignment searches again at once, and the reader realigns an armed
       group after 256 rejected crossings in a row (``GROUP_REALIGNS`` counts them). Both kinds of
       group are valid again within 100 us, 0.3 to 29.2 us after the fault ends in ``rx-test``
       (53f8959).
     - ``rx-test`` (short and long stuck check lane, sequence jump; the previous groups fail), and
       the scenarios ``sequence_jump`` and ``check_lane_stuck`` (CI list): groups 1 and 2 meet the
       fault for 400 crossings and are valid again 25.8 and 18.7 us (sequence jump) and 15.8 and
       17.2 us (stuck check lane) after it ends, at 162.49 to 162.50 ns (606354c).
   * - D4
     - The domain reset scenarios ended inside their 800-crossing window, so they never showed
       the codes returning.
     - medium (verification gap)
     - Each reset scenario replays its case every 320 crossings until a replay starts past the
       specification's limit (2 us, 31 us for a word domain), compares that replay without the zero
       allowance and prints the recovery time: reset_xing 0.41 us, reset_proc 0.57 us, reset_out
       0.09 us, reset_word 17.4 us, reset_rx 0.003 us at grade 8, 162.5 ns after each (e70d849).
     - The five reset scenarios of the CI list.
   * - D6
     - The frequency meters' dividers and the output page's activity toggle had no reset, so with
       every flip-flop unknown at start the path never armed in the four-state run. After that fix
       Busy still never fell in the run, because the event FIFO pointers had no reset.
     - medium (verification gap)
     - Both are cleared by the Ethernet reset through a reset synchronizer on the watched clock
       (a8d7a22, 07fc915), and the event FIFO's pointers and counts by the Ethernet reset on both
       sides (1b2e323). The four-state run arms the path and sends register requests, an accept
       and a processing and an output reset (70cbe7d), and requires Busy known and low within
       10 us of the armed path, high and low again around the processing reset (cf0bfee).
     - ``tb_supervisor`` in ``test-top`` (fails on the old divider), ``make tb-xcheck`` (outside CI;
       Busy falls at 36.5 us, rises at 50.1 us for the processing reset and falls at 50.7 us, no
       unknown on any output pin to 61.4 us, on 26f64b2; five failures on the old netlist) and its
       planted unknowns.
   * - D7
     - With a group skew of -1.0 ns and lanes at -0.3 ns the entry was written at 46.8 ns, outside
       the window, and the grade 7 arming margin fell to 3.97 ns. With the shorter assumed CLKDIVF
       high time (P3) it falls further.
     - high
     - The groups take the highest eye in the delay range instead of the widest, which fixes the
       sampling edge of the last bit over the whole assumed skew, so every write falls in 48.6 to
       61.1 ns again and the grade 7 margin in the testbench is 5.76 ns (787541d).
     - ``rx-test`` checks the window in every case and adds 63 corner cases at every divider
       phase (fails on the previous group). The testbench still models one CLKDIVF high time
       (7.1 ns), so P3's 5.4 ns case is not simulated.
   * - D8
     - No top-level scenario ran at grade 7 in CI.
     - medium (verification gap)
     - Both grades now build one netlist from the same RTL, so the CI list simulates the grade 7
       image as well, and the separate grade 7 subset (``tb-ci7``, 9f2e057) left CI with the
       structure change. The speed grade changes timing only, which no simulation covers.
     - ``tb-ci`` (the one image); the grade 7 timing has no routed run.
   * - D9
     - The saturation scenario once started without output in the coverage run and failed. With
       every variable random at start it failed in 7 of 12 Verilator seeds on one to three output
       frames at 0.075 to 0.085 us, before any PLL locks. The ODDRX1F model left its registers
       random until the first ``clk_out`` edge (60 ns with seed 3, on the fallback clock), so frame
       and clock lines were high from time 0 and the output monitor took that for slot 0 of a frame.
     - low (simulation model only)
     - The ODDRX1F model starts both registers cleared with GSR enabled, as the configuration leaves
       them, and all 12 seeds pass (50eac48). The empty start is not explained by it, because that
       run had zero start values and this failure prints its progress. With zero start values the
       simulation is single-threaded, its skews come from a fixed seed and it reads only committed
       case files, so one binary writes one log. Every end of it (a hang to the time-out, a
       crash, an assertion, a kill, a silent exit) left the runner's exit line when forced on the
       runner of that time. Only log writes that fail (a full file system) and a failed fork of
       the scenario's job (a process limit) gave the recorded line and no coverage file, the
       first with an empty log and the second with none. The machine's state during that run was
       not recorded, so the cause lies in the machine but which of the two it was is not shown,
       and the empty start has not come back since. The runner names a log without its own start
       line as not written and a missing log as a job that did not start, with the free space.
     - ``prims-test`` (the old model fails all nine runs), and the runs ``saturation_random3`` and
       ``saturation_random7`` of ``tb-ci`` (``TB_CI_RANDOM_START``), which fail on the old model.
       ``tb-runner-bad`` forces an unwritable log, a log that cannot be created and a silent
       simulation and needs the three lines, and it fails on the runners of b77e5b6 and of the
       commit before the missing-log line.
   * - X1
     - The hold probe (``make hold-probe``) places a register pair whose capture clock passes
       through 12 LUTs: by nextpnr's own routed delays hold is violated by about 5.9 ns, and
       nextpnr 0.11.1 reports nothing, while it reports a violation of 7.55 ns on the mirrored pair,
       which has 6.7 ns of margin.
     - medium (a tool fault: hold is checked in part)
     - The crossing report checks the least routed delay of every crossing between outputs of one
       PLL against a lower bound. Crossings between PLLs have none.
     - ``make hold-probe`` (outside CI) and ``make crossings-bad`` (a fourth planted fault).
   * - X2
     - At grade 8 the accept register loads at 25.0 ns, on the ``clk_proc`` edge that coincides with
       the ``clk_xing`` launch. A routed report gave 0.70 ns against the new lower bound of 1.3 ns.
     - medium
     - Applies to the 120 MHz structure only, which is no longer built. In the image the accept
       register loads 12.5 ns after its launch, and the crossing list gives it no lower bound. A
       capture one cycle later for the 120 MHz structure was built with a testbench that skews
       ``clk_proc`` by up to 2 ns against ``clk_xing`` (the old form fails all seven three-slot
       skews, the two-slot form passes all seven), but it is not in the image's history.
     - Not applicable to the image; the skew testbench is not in the image's history.
   * - X3
     - The floorplan's band pattern named only the two-stage crossbar, so the 12,192 column cells
       of the one-stage crossbar were placed freely in runs AM, AP, AQ and AQc and in the grade 7
       runs of 68a6aac and 32fb122, and the comparison of AL with AM was not like for like.
     - high (the structure choice leaned on it)
     - The pattern names the one-stage columns and their map-choice copies, and the script fails
       unless it finds every supercell in each block (cd78a38).
     - ``make pack`` runs the floorplan check on the packed netlist and fails on the old script.
   * - X4
     - The crossing list carried the 120 MHz output handover and one 4.3 ns receive bound, so a
       routed report of the image would fail on a crossing with no net.
     - medium
     - The list is the image's: no output handover, receive entries at 11.4 ns, the arming copy at
       4.2 ns, the processing phase register at 3.7 ns (74e7dcd).
     - ``make crossings-bad`` with a fixture that the old list fails. With every lower bound of the
       image's list at zero, the least-delay check cannot fail on that list (not covered).
   * - X5
     - ``latency-plant`` stopped at its planting step since 53f8959, because its search pattern no
       longer matched the reader.
     - low (a check that did not run)
     - The pattern follows the reader again, and all three plants are caught (79f00dd).
     - ``latency-plant`` (outside CI).
   * - X6
     - The register ``VERSION`` gave a speed grade, which one netlist for both grades cannot know.
     - low
     - ``VERSION[15:8]`` gives the processing clock in MHz (9fcf316).
     - Scenario ``register_pages``, which fails on the old RTL.
   * - X7
     - The reset-edge access task used by four unit testbenches did not flag a request presented
       after its intended edge, an acknowledge outside its answer cycle, or two pages answering at
       once.
     - low (verification gap)
     - The task flags all three, and a bus monitor in each including testbench watches every
       page's acknowledge (10ca12c).
     - The four reset-edge testbenches, and ``xso-access-plant`` (outside CI), which catches each
       of the three planted faults. The old task passed the late request and the long acknowledge.
   * - X8
     - The crossbar as PFU trees (17 LUT4 per bit, 4,450 fewer logic cells, 139.7 MHz out of
       context against 118.8) exists only under synthesis, so no RTL test would see a wrong INIT or
       swapped multiplexer input.
     - high, had it been taken
     - The form was built with a test against the synthesis tool's cell models and two planted
       faults, routed worse on four seeds (run AT), and is not in the image.
     - Not applicable to the image.
   * - X9
     - The one-stage crossbar sent each of the 448 lane bits to 32 column multiplexers over three
       bands in the multiplexer's own 12.5 ns cycle: 161 tiles from a handover read register to a
       column register in the placement of run AR, and no netlist of the image routed (runs AQ to
       AV).
     - high
     - Two-stage crossbar with eight lane copies in the bands, paid for by the filter's pedestal
       register, so the subtraction loads the multiplier operands and the latency stays 162.5 ns
       (280d800).
     - ``tb-ci`` and ``latency-test`` (162.5 ns), ``make pack`` floorplan check, runs W and Y
       (``runs/pnr_full.rst``). Overuse a quarter lower at iteration 10; no run routed.
   * - X10
     - With the operands loaded in the sample's own cycle, an ok bit that arrives a cycle after the
       sample would clear the previous crossing's operand.
     - high
     - Each crossbar column picks its group's ok bit with its registered select in the
       multiplexer cycle, so ``xb_ok`` loads with ``xb_sample``.
     - ``xso-plant`` ``late_ok`` (2,008 errors) and ``filter-plant`` ``oklag``.
   * - X11
     - Lane copies 2 and 5 feed columns on both sides of a band edge (columns 11, 20 and 21),
       because eight copies cannot follow bands of 11, 11 and 10 supercells.
     - low
     - Not fixed. Nine copies would follow the bands for 448 more flip-flops.
     - Open. The floorplan check accepts any band that a copy feeds.
   * - X12
     - After a processing reset the crossings reach the filter one cycle later than before, so
       in half of the reset phases one more crossing passes the 16-crossing clear (reset_proc
       gives codes back after 0.537 us instead of 0.562 us, 1,535 codes instead of 1,532).
     - low
     - Not fixed. Moving the restore by one cycle would break the rule that exactly 16 crossings
       are cleared at any phase. The latency after the reset is unchanged.
     - Scenario ``reset_proc`` (passes, with the figures above).
   * - X13
     - The pedestal path of the three-cycle filter is not shown to meet 107 MHz at speed 7.
     - medium
     - Open. At speed 8 it meets 113.7 MHz out of context with 0.45 ns of slack; the speed 7 run
       stopped with 47 overused wires after 6,872 s (placement estimate 94.0 MHz).
     - ``filter-ooc`` (outside CI), open at speed 7.
   * - X14
     - The pulse crossing compares toggles across two clocks, and a reset of one side alone leaves
       them apart: after a word reset a group realigned without a request or twice for one, and
       after a processing reset a running group realigned (about 20 us of its crossings, beyond
       the 2 us recovery limit).
     - medium
     - The destination follows the source's reset through the toggle's synchronizer and takes up
       the toggle without a pulse while the source is in reset and for four cycles after its own
       reset (996d974).
     - ``rx-reset`` (16 of 103 checks fail on the old crossing) and ``rx-reset-plant`` ``quiet``
       and ``source``. The same form on the Ethernet overflow pulse at an RGMII-side reset is
       fixed by the same change but not tested.
   * - X15
     - One ``clk_out`` arming register and one send decision drove the slot registers of the top
       and bottom banks (191 tiles and 4 hops in the placement of run W), and one read strobe
       enabled the handover entry registers at both die edges (159 tiles).
     - high
     - Arming copy, entry, label, read strobe and send decision per output group, and a read
       strobe copy per receive group, each loaded from the same value as its original. The arming
       copy adds one ``clk_out`` cycle before the send decision (disarm after 37.5 ns instead of
       25 ns), so arming starts one crossing later (31ee5f8, eb0fa52).
     - ``tb_out``, ``tb_latency`` and ``tb_rx_reset`` compare every copy with its original;
       ``copy-plant`` (outside CI) catches three planted differences. Placement estimate of
       ``clk_out`` 49.1 to 60.3 MHz; no routed figure.
   * - X16
     - The builder's synchronized close flag reached the open logic at the latency buffer (147
       tiles, 3 hops), and the fresh flag cleared 128 word registers across the die (138 tiles).
     - medium
     - One more register beside the open logic (one ``clk_proc`` cycle on the close handshake),
       and the word is zeroed at the FIFO word multiplexer from a registered flag (c6ce23a).
     - ``readout-ci`` (six planted faults caught).
   * - X17
     - The region script took nextpnr's cell map into a generator, which nextpnr's embedded Python
       3.13 refuses, so every placement of the two-stage netlist stopped. The floorplan check ran
       under the system's Python 3.11, which accepts it, and passed.
     - medium (a check that did not check)
     - The copies are collected in a loop, and ``make pack`` runs the check under the Python that
       nextpnr embeds, with a context whose iterator behaves like nextpnr's (1958312, fe7d51c).
     - ``make pack``; the check fails on the generator form with a TypeError.
   * - X18
     - The receive group clears its handover entries on a word reset, where the specification
       keeps them. A reset that meets a read could pass part of a cleared entry with its CRC flag
       still set. Found by reading.
     - medium
     - The entries have no reset and are written only while the group is aligned, so a word reset
       leaves them as they were and the reader refuses them as stale.
     - ``make -f flow/rx.mk rx-test`` compares both groups' entries across each of 136 word resets
       and fails on the old form at every reset that met written entries.
   * - X19
     - In the first routed image (run ZA, seed 2) frame clock 0 reaches PLL_LL over 19 general
       wires at grade 8 and 22 at grade 7, where the probe design took 17. The lead of 4.43 ns
       leaves 0.33 ns at speed 8 but 1.17 ns at speed 7 (0.99 ns for the grade 8 route timed at
       speed 7), above the 0.5 ns that the accept windows and the arming margin allow. The route
       depends on the placement, so the lead alone cannot hold it.
     - high (grade 7)
     - ``flow/frame_clock_route.py`` binds the whole net at locked strength before router2 runs:
       the probe's route into PLL_LL (26 wires, 17 general) and PLL_UL's dedicated input, which
       router2 took off the bound route over 3 general wires when it was left free. router2 keeps
       both. No wire of them is a cell pin, so they are legal for every placement, and the script
       stops the run if a wire is taken or a pip is missing. The lead stays at 4.43 ns and leaves
       -0.34 ns (speed 8) and +0.24 ns (speed 7).
     - ``flow/pnr.sh`` on every routed run: it times the routes into the PLLs at the run's grade
       and fails outside 0.5 ns, off PLL_UL's dedicated input or without a bound route. It fails
       on run ZA's grade 7 design (1.172 ns) and on the run with PLL_LL's arc bound alone, and
       passes on run ZB (seed 2, grade 7, +0.241 ns) and the probe's routed designs.
       ``clock-probe`` binds the same routes, and ``frame-route-bad`` (outside CI) shows a taken
       wire stopping the run before routing. No grade 8 run has routed with the bound route.
   * - X20
     - With each receive group in a region beside its pins (run ZC), the receive page read its
       1,028 snapshot bits through one mux in the cycle after the request, from the bus copy on
       the right to snapshots spread towards the groups and back: 23.8 to 26.1 ns of ``clk_eth``
       against 8 ns.
     - medium (timing)
     - Not fixed. Commit 56c5605 holds the request, registers each group's field and then the
       group, and answers four cycles after the request; a realign is refused for a group in
       reset at the request or at the answer. In run ZD the field stage of one group still
       spanned the die (29.1 ns), because a group's word snapshot sits beside the group and the
       processing snapshot in the middle. The field stage is now split by source: each group's
       word field and the processing field are registered apart, and the group stage picks
       group and source, still four cycles from the request. The page region tried with it
       stayed in strict legalisation (run ZH) with no split slice tie, so it is not used and
       its cause is not known.
     - ``rx-test`` (page reads of every field and the reset-edge cases, which failed once on a
       realign judged only at the answer), run ZD, and run ZK for the split, where the page's
       worst path took 13.77 and 14.20 ns (17.17 ns in run ZJ without it).
   * - X21
     - The label compare and slot selection of an output group were placed far from its bank:
       output group 2's held label at the bottom edge drove slot selection for the top-right
       bank, 16.6 ns with a 9.0 ns hop (run ZC, seed 3), and group 1's at the bottom in run ZC
       seed 2 (20.1 ns).
     - medium (timing)
     - Placement fixed, timing open. Each group's label, compare, slot selection and data LUTs go
       in a strip along its pins. The boxes of run ZD never legalised because the bits of
       ``read_xnum``, which ride in a carry chain's slices, were named after one group or another
       and tied that chain to all four boxes. Carry-fed flip-flops stay free now. Registering
       the ODDRX1F data is not done: the codes, the read strobe and the label compare reach the
       framer at the 150.0 ns edge, one cycle before the ODDRX1F takes slot 0, so a register in
       front of it needs the output handover to deliver them a cycle earlier.
     - ``xso-test``, ``make pack`` and ``floorplan-bad`` (slice ties), and a placement of seed 2
       (about 6 minutes). No routed run has been made with the strips.
   * - X22
     - The readout's write-enable copies all load ``rec_valid && !rst_proc`` from one shared LUT,
       so one net reaches every copy across the die, and the processing valid reaches that LUT
       over 31 tiles: 18.8 ns of ``clk_out`` in run ZC (D, seed 2), 14.6 ns in one hop.
     - medium (timing)
     - Changed. Each write-enable copy takes ``rec_valid`` on its data input and ``rst_proc`` as
       the synchronous clear of its own slice flip-flop (``copy_reg_clear``), so no gate is shared
       and the enable still drops in the cycle after the reset is seen.
     - ``readout-test`` (records and reset edges) and ``tb-ci``. Placed first together with the
       filter enable copies, which stopped placement (run ZH, X25), then placed and routed in
       runs ZJ and ZK.
   * - X23
     - With the receive groups beside their pins, the level synchronizers from a group into
       ``clk_eth`` (aligned, CRC and handover status) exceed their 8.0 ns bound by up to 1.9 ns
       (run ZC, three of five routed runs), likely because their first stage is placed near its
       ``clk_eth`` loads. In run ZD the handover's group-ok levels into ``clk_eth`` took 13.39
       and 12.43 ns on seeds 1 and 4.
     - low (the levels are slow, the bound is the crossing list's)
     - Not fixed. In run ZF the worst level is no longer a status level but the source-reset
       bit of the realign pulse into a word clock (``rx_page.g_group[0].realign_cdc``, 8.27 ns
       on seed 3, 7.44 ns for group 3 on seed 2). It is driven by a ``clk_eth`` reset copy shared
       by two groups. A source register per pulse crossing, set by the source reset and placed
       with its destination, would shorten that route. The group-ok levels took 5.13 and 6.38 ns
       in run ZF. In run ZG (grade 7, seed 1) a group-ok bit took 10.85 ns from ``hv_ok``, a
       register with 37 loads, while a 100-tile route from a single-load source took 5.86 ns,
       so the delay comes from sitting on a large net's route tree. The word clock ends of the
       realign pulses now go in their group's box (run ZK), which takes the group's word reset
       off the die-crossing route. A trial that also put the group-level first stages in the
       group boxes brought them within 28 tiles of their sources but moves the long route into
       the ``clk_eth`` hop after the first stage, so it is not used. A per-pulse source-reset
       register built as an inferred flip-flop was merged by synthesis into one per reset copy.
       With the pulse ends boxed, the check-realign pulse's source-reset bit crosses from the
       middle of the die into group 2's box and took 15.11 ns at grade 7 (run ZK). Each pulse
       now has its own source-reset register, a ``copy_reg_async`` slice flip-flop set by the
       source reset and released at the next source edge, left free beside its source, so the
       crossing starts from a single-load register. The group-ok synchronizer now takes a copy
       of ``hv_ok`` of its own (X28), and the filter page's processing reset status comes from a
       reset copy with the page's 130 loads instead of the array's 390 (X30). With these, every
       crossing met its bound in run ZL (seed 2, worst level 7.30 ns).
     - Crossing report of every routed run. Run ZG: 10.85 and 11.69 ns at grade 7 (seeds 1 and 3).
       Run ZJ: 12.15 ns (group-ok, seed 2). Run ZK: 10.48 ns (processing reset status into the
       filter page), 12.69 ns (group-ok) and 15.11 ns (check-realign reset bit, grade 7).
   * - X24
     - Each receive group's handover entries were written under an enable decoded from the frame
       word of the same cycle, through the slip mux, the frame compare, ``write_now`` and the
       index decode, one net to 476 entry bits: 12.7 and 13.3 ns of the word clocks in run ZF.
     - medium (timing)
     - The frame compare is split at the slip. The bits from the word before and the entry index
       are registered a cycle early, the bits of this word are masked by a registered slip mask,
       and each half of an entry has its own copies, which leaves two LUT levels from the frame
       capture. The entries are written at the same edge as before.
     - ``rx-test`` and ``tb-ci``; a lockstep run of the unit testbench against the group of
       2d13d89 (0 of 589,623 word-clock edges differ) was made once and is not committed. Run ZI.
       In simulation the group asserts at every word-clock edge out of reset that each entry
       enable equals ``write_now`` on the entry of the crossing's sequence number, and a copy
       whose enables leave out ``aligned`` stops ``rx-test`` on it.
   * - X25
     - The static placer's strict legalisation never ends when one packed cluster is given
       regions that do not overlap. A carry chain whose flip-flops were named after four output
       groups hung the output group boxes (run ZD), and a next-value LUT that synthesis shared
       between filter cells of two bands hung the filter enable copies (run ZH). nextpnr gives
       no error.
     - high (flow: a run never finishes)
     - ``floorplan_check.py`` (in ``make pack``) fails when a carry chain or a LUT and the
       flip-flop it feeds are given regions that do not overlap, and the region script leaves a
       carry-fed flip-flop free. CI packs every landed netlist, but ``make pnr`` does not run the
       check first.
       The filter enable copies now decode from a copy of the write step per band, so no
       next-value LUT feeds cells of two bands.
     - ``floorplan-bad`` plants run ZD's boxes and must see exactly the slice-tie failure. The
       check names 12 ties on the filter enable copies of run ZH and none on those of run ZJ,
       which placed on both seeds.
   * - X26
     - The entry enables of X24 take ``aligned`` in place of the alignment state. The default
       branch of the state machine sent an unused state code back to the sweep but left
       ``aligned`` set, so after an upset in a first-half word the second half was written in the
       next cycle while ``write_now`` was low.
     - low (an upset of the state register only, and the entry holds a crossing received while
       aligned)
     - The default branch clears ``aligned`` as well. An upset in a second-half word still writes
       the entry of that word, because the enables see the state only through ``aligned``.
     - The "unused state code" case of ``rx-test`` forces code 15 into each group in a
       first-half word, needs ``aligned`` low after the next edge and the group aligned and
       good again. On the old default branch it stops on the entry enable assertion.
   * - X27
     - One processing reset copy (``rst_proc[1]``) cleared all 659 registers of the handover
       reader, whose per-group arming, checks and counters lie between the four groups at the
       corners: 16.9 ns of ``clk_out`` in run ZF and 18.6 ns in run ZG (seed 4, grade 8).
     - medium (timing)
     - Each group's part of the reader takes a copy of its own (``rst_proc_group``, 155 loads
       each, released with every other copy), and ``rst_proc[1]`` keeps the 39 shared
       registers. The reset behaviour is unchanged.
     - ``make reset-loads``, ``latency-test``, ``rx-test`` and ``tb-ci``; run ZK, where the reset
       no longer appears among the worst paths and ``clk_out`` reached 70.91 MHz (seed 1). The
       reader's ``hv_ok`` to the filter cells then took 14.18 ns (seed 2). No unit test releases
       the group copies apart, since ``copy_reset`` releases them together.
   * - X28
     - The handover reader's per-group result ``hv_ok`` is one register per group that feeds the
       ok bits of all 32 crossbar columns, placed in the three bands, and the ``clk_eth``
       group-ok synchronizer: 14.18 ns of ``clk_out`` into the ok bit of supercell 10 and
       12.69 ns into the synchronizer (run ZK, seed 2).
     - medium (timing)
     - The reader loads the next value of ``hv_ok`` into four slice copies beside the register
       (``copy_reg_async`` on the group's reset copy). Columns of band ``b`` read copy ``b``, and
       the synchronizer reads copy 3. The values and cycles are unchanged.
     - ``rx-test``, ``xso-test``, ``latency-test`` and ``tb-ci``. The reader asserts every cycle
       that each copy equals ``hv_ok``; ``make rx-plant-ok-copy`` loads one copy from the
       register instead, a cycle late, and the assertion fires. Run ZL (seed 2): ``hv_ok`` is off
       the worst paths and the group-ok synchronizer is within its bound.
   * - X29
     - The filter array's bank decision (``bank_next_d``, a LUT after the swap hit and restore
       strobes) drove the bank state copy of every supercell in the three bands: 11.03 ns of
       ``clk_out`` into the copy of supercell 12 (run ZJ, seed 2).
     - medium (timing)
     - Each band keeps copies of the bank, the restore flag, the swap hit and the restore strobe
       and computes the next bank for its own supercells. To follow the array exactly, the
       restore strobe no longer waits for the register side's command enable in the cycle it
       takes effect: a restore already started completes when the register side restarts.
       Before, it was dropped and repeated once the enable returned. The interface note's bank
       decision and reset sections say so.
     - ``filter-test`` (model vectors, reset edges), ``tb-ci``. The array asserts every cycle
       that each band's state equals its own; ``make filter-plant-band`` stops one band's bank
       from following a swap and ``filter-plant-restore`` breaks the array's restore, and the
       assertions fire on both. Run ZL (seed 2): the bank decision is off the worst paths, and
       ``clk_out`` is now held by the restore flag that the flags of every supercell still read
       from the array's register (13.72 ns), which the band copies can serve next.
   * - X30
     - The filter page's ``clk_proc`` side shared the array's reset copy ``rst_proc[3]`` (390
       loads spread over the array's control and the write step copies): 12.62 ns to the page's
       handshake registers (run ZK, seed 1), and 10.48 ns into its ``clk_eth`` reset status
       synchronizer against the 8.0 ns bound.
     - medium (timing)
     - The page takes a copy of its own, ``rst_proc[11]`` (130 loads), released with the other
       copies. Reset behaviour is unchanged.
     - ``make reset-loads`` (61 of 61 nets), ``filter-test`` with the page's reset edges,
       ``tb-ci``. Run ZL (seed 2): the filter page's reset status is no longer the worst level;
       the worst, the receive page's, took 7.30 ns against 8.0.
   * - X31
     - The crossbar maps cross into ``clk_proc`` through one handshake bus whose load enable
       (``req_toggle_dst ^ req_seen``) is one LUT driving all 320 bits of ``cdc_data``:
       ``xbar_page.map_bus.req_seen`` to the map took 11.57 ns of ``clk_out`` (run ZK, seed 1).
     - medium (timing)
     - ``cdc_bus`` takes ``LOAD_COPIES``. The load condition is registered in that many slice
       flip-flops, each enabling its own slice of ``cdc_data``, and the load, ``update_dst`` and the
       acknowledge all come one destination cycle later, so the held word keeps its margin. The
       maps use eight copies of 40 bits and keep their reset value. With the default of 0 the bus
       is the old one (equivalence proved by yosys on a 320-bit and a valid-bit instance).
     - ``test-top`` (handshake bus testbench with 4, 3 and 2 copies, one of them with the valid
       bit), ``test-cdc-copies-plant`` (one copy held low, which the copy check reports and the
       testbench fails on), ``xso-test`` and a placement of seed 2 on 42eeac1, against the netlist of 2241182 on the same seed. The worst
       hop into the map's load enables went from 4.94 to 3.19 ns (nextpnr's distance estimate on
       the placed cells). Run ZM (seed 2): the map handshake is off the worst ``clk_out`` paths
       and its data took 3.22 ns against the 16.0 ns bound.
   * - X32
     - The receive page's one offset register fed the field mux of all four word snapshots,
       placed towards the groups at the left and right edges, and of the processing snapshot:
       ``rx_page.offset_held`` to ``word_field_value``, ``proc_field_value`` and ``group_value``
       took 13.8 to 14.2 ns of ``clk_eth`` with single hops of 6.3 to 8.9 ns (run ZK, seeds 1
       and 2).
     - medium (timing)
     - Each snapshot selects its field from its own copy of the address bits (a slice flip-flop
       holding through its own LUT, loaded with the request), and the 32-bit results are
       registered once more before the group and source select. The page now answers five
       ``clk_eth`` cycles after the request, within the 64 cycles that every page has.
     - ``rx-test``, ``rx-reset``, ``rx-reset-plant`` (the fresh and realign plants still apply)
       and ``tb-ci``, and the same placement: ``clk_eth`` 76.05 MHz against 60.89 (placer estimate). The worst
       hop of ``offset_held`` went from 9.35 to 7.07 ns and now ends in the group select, and the
       worst hop into the field and group registers from 11.70 to 8.06 ns, which is now a group's
       fresh flag. Run ZM (seed 2): ``clk_eth`` 75.00 MHz against 65.39 in run ZL. The worst path
       is now the processing snapshot's own select copy into its 516-bit field mux (8.61 ns in
       one hop), which needs the same split as the word snapshots.
   * - X33
     - The snapshot registers of the receive page's group and reader handshakes had an
       asynchronous reset, so ``eth_reset_copies.bit_reg[9]`` reached the LSR of about 170
       ``clk_eth`` flip-flops of ``rx_page.g_group[0/1].status_cdc`` at 9.5 to 10 ns (estimated
       endpoints, run ZK).
     - low (timing)
     - ``cdc_bus`` takes ``DATA_RESET = 0``, which leaves ``cdc_data`` without reset. The group
       and reader snapshots use it, because the page reads a snapshot only once it is fresh, that
       is after an update since the last reset of either side. The split load copies of X31
       (four per group snapshot, eight for the reader) keep their reset.
     - ``rx-reset`` (reads in the first cycles after each reset answer err), the "no data reset"
       case of the handshake bus testbench, and the same placement, where ``eth_reset_copies.bit_reg[9]`` drives 24 LSR loads in
       place of 251. In run ZM the copy still reaches the load copies of groups 0 and 1 at 9.9 to
       10.8 ns (estimated endpoints), so those handshakes need a reset copy per group.
   * - X34
     - The four read strobes of the output handover loaded one shared slot compare. In the netlist
       with X31 to X33 the packer paired that LUT with group 2's strobe flip-flop while its name
       boxed it with group 0, so ``make pack`` found a slice tie between boxes ``output0`` and
       ``output2`` and the placer stayed in strict legalisation for over ten minutes (X25).
     - medium (the image does not place)
     - Each strobe compares the slot in a ``LUT4`` instance of its own, which synthesis does not
       merge. The logic is unchanged.
     - ``make pack`` (12 of 12 blocks, no slice tie), ``xso-test``, ``tb-gate`` (the LUT4 instances
       in the netlist) and run ZM, which placed in the usual time.

Defects found at the pins of the image
--------------------------------------

The image was run from its pins with input that the specification allows, and every register was
reached over the register protocol. Each row below broke a rule of the specification, and each
mend is in the netlist of run ZN.

.. list-table::
   :header-rows: 1
   :widths: 32 10 34 24

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - X35. A frame-lane group aligned and passing, whose link jumps its sequence by +1 to +3 with
       a correct CRC, passed every later crossing with the samples of the crossing 1 to 3 before
       and was never rejected. The entries are indexed by ``seq[1:0]``, so a reader 1 to 3 behind
       the link finds an old entry carrying exactly the number it expects.
     - high
     - The reader compares ``last_seq`` with the expected number in every crossing. A crossing
       counts in the match run only where both the entry and ``last_seq`` carry it, so an entry
       taken after the run was written for its own crossing.
     - ``rx-test`` (``rx-handover-faults``: jumps of 1 to 3 rejected until the group check
       realigns, no good crossing with another crossing's samples), ``tb_rx`` jump cases, the
       model's group check test. Both pass at fb5a7dc; on the RTL before the mend the jumps passed about 1,950 good crossings of older crossings and the stops 1,600 to 1,700.
   * - X36. A frame-lane group armed 1 to 3 crossings after its link stopped ran behind the link
       after the resume and passed the samples of older crossings until a realign command.
     - high
     - Same cause as X35. While disarmed the expected number follows ``last_seq`` plus one, and
       the group arms only where ``last_seq`` advanced since the read before, so a stopped link
       is never armed on; this holds for the group enable, a processing reset and a crossing
       reset during the stop.
     - ``rx-test`` (``rx-handover-faults``: 21 stops armed by the enable, held crossing starts
       and the processing reset). Both pass at fb5a7dc; on the RTL before the mend the jumps passed about 1,950 good crossings of older crossings and the stops 1,600 to 1,700.
   * - X37. One group that cannot align (a sample lane stuck) kept its side and the path down
       after the frame clocks returned, and from power-up, and the side restarted every 50 us.
     - high
     - A side comes up with both groups aligned, or from 30 us after its word domains are
       released with one of them. Only a side with no group aligned at 50 us restarts. The
       path check expects every aligned group of an up side (specification, Lost clocks and
       recovery).
     - ``test-top`` (``tb_supervisor``: groups 0, 1 and 3 stuck, power-up with group 1 stuck,
       bad divider phase), scenarios ``unaligned_group_left``, ``unaligned_group_right`` and
       ``unaligned_group_power_up``. All pass at fb5a7dc (path up 82.9 us after the return in ``tb_supervisor``); before the mend the path was not up 118 us after the return, or 200 us after power-up.
   * - X38. A stop of every frame clock for 2 crossings sent frames of codes two crossings old at
       153.8 ns, and stops of 1 and 1.5 crossings sent malformed frames. The ``clk_eth`` stop
       detector acts only after clk_out runs again, and the disarm reaches the send decision
       through the clk_out synchronizer.
     - high
     - Page 5 keeps a stop hold in clk_out, set asynchronously while PLL_LL is unlocked or the
       detector sees clk_out stopped, and released only by a fresh disarm through the arming
       synchronizer. It rests on PLL_LL dropping its lock no later than its outputs stop,
       which the PLL model does and hardware must confirm (known issues).
     - ``xso-test`` (``tb_out`` stalls of 0.5 to 20 crossings), scenario ``short_stops``, and
       ``short_stops_sweep`` outside CI. Pass at fb5a7dc; before the mend ``tb_out`` found 77 errors and ``short_stops`` frames at 153.8 ns.
   * - X39. A reset of the crossing domain alone cleared the toggle asynchronously, which the
       other domains took as a crossing start labelled 0. Its entry matched label 0 after the
       release, and the first frame carried the codes of the last crossing before the reset.
     - high
     - The toggle and ``xnum`` have no asynchronous reset. A synchronizer of the reset stops the
       toggle and clears the number on a clock edge. Held output entries carry a written flag
       that the processing reset clears.
     - ``xso-test`` (``tb_labels``), scenario ``reset_xing_holds`` (16 resets of 7.7 to 929
       crossings). Pass at fb5a7dc; before, 7 of 16 resets sent old codes.
   * - X40. Every bc reset pulse left three crossings unframed on every output group, because the
       output handover expected labels of the new numbering while the codes in flight carried
       the old.
     - high
     - The expected label comes from a line of the numbers that the output crossings carried
       as they entered, and the receive reader labels each crossing with the number taken at
       its own start. Latency buffer records and the group-ok bits are mended in X49 and X50.
     - ``xso-test`` (``tb_labels``), scenario ``bc_reset_phases`` (pulses 1 to 19 ns after the
       frame edge). Pass at fb5a7dc; before, every pulse left crossings c - 2 to c unframed.
   * - X41. At ``ACCEPT_LATENCY`` 2,031 to 2,040, and for a queued accept from 2,020, an event of
       reason 0 carried words of the crossing 2,048 later. The age was judged once, 2 crossings
       short of the overwrite, while the builder read the 32 words over 37 cycles.
     - high
     - The guard is 20 crossings, which covers the whole read, and ``ACCEPT_LATENCY`` takes at
       most 2,020 (readout interface, page 6).
     - ``readout-ci`` (``readout-parts`` ``record_age``: every latency from 2,020 to 2,040, a
       lone accept and a burst). Passes at fb5a7dc; before, 31 events were torn.
   * - X42. A write of ``DOMAIN_RESET`` bit 5 held the receive side in reset, and no later
       request reached the board to clear it.
     - high
     - Bit 5 starts a receive reset of 1,000 ``clk_eth`` cycles (8 us) that ends by itself.
     - ``test-top`` (``tb_global_regs``), ``eth-test`` (a request in every cycle around the end
       of the receive reset), scenario ``rx_reset_release``. All pass at fb5a7dc; before, the reset was still applied 10 us after the write.
   * - X43. ``LOSS_COUNT`` and ``RETRY_COUNT`` counted one where both sides went down, or two
       time-outs came, in one cycle.
     - low
     - Each counter sums its events before its adder.
     - ``test-top`` (``tb_supervisor +both_sides``). Passes at fb5a7dc; before, 1 for two sides.
   * - X44. Frames longer than 1,518 bytes, and frames with RX_ER, were discarded without an FCS
       error count.
     - low
     - The step into the discard state counts the error.
     - ``eth-test`` (1,518, 1,519 and 1,604 bytes, RX_ER on one byte). Passes at fb5a7dc; before, the count stayed.
   * - X45. ``SWAP_XNUM`` read 0 after a processing reset, while the bank was kept and restored.
     - low
     - The page keeps ``SWAP_XNUM`` beside the kept bank.
     - ``filter-test`` (``filter-swap-xnum``). Passes at fb5a7dc; before, 0.
   * - X46. The accept-rule flag was judged from the sampled crossing numbers, which jump at a bc
       reset and stand still while the crossing domain is reset.
     - medium
     - The builder counts ``clk_proc`` cycles since the previous capture.
     - ``readout-ci`` (``readout-parts`` ``accept_rule``, cases across a bc reset and a restart
       of the crossing domain). Passes at fb5a7dc; before, cases (a) and (c) flagged and (b) not.
   * - X47. When the output moved to the fallback clock, the clock line could give a rising edge
       while the output cells still held the last slot of the last frame.
     - medium
     - The clock-line DCSC follows the clk_out DCSC by two ``clk_eth`` cycles, so clk_out has
       had a fallback edge that loaded idle.
     - ``xso-test`` (``tb_fallback``, 24 switches), ``xso-plant``, scenario
       ``fallback_idle``. Pass at fb5a7dc; before, 2 of 24 switches put an edge on a held slot.
   * - X48. ``make seeds`` and ``seeds7`` dropped every pnr target's exit status, so a seed that
       met every clock but broke a crossing bound or the route bound passed the release.
     - high (release check)
     - Each pnr target writes its status, and a seed passes only with status 0 and every clock
       met.
     - ``seed-table-bad`` (CI). Run ZN is the first release run with it.
   * - X49. For about ``ACCEPT_LATENCY`` crossings after every bc reset, an accept whose accepted
       crossing lay before the reset got reason 2 and zero data, because the latency buffer
       addressed its records by ``xnum[10:0]`` and restarted its written run at the jump.
     - medium
     - Records are addressed by a count of crossing starts that a bc reset does not clear. A
       write and an accept find their crossing's index by its number among the last eight
       starts, and a write whose number does not match its index is not trusted. A stop of the
       crossings makes the index jump, so a crossing-domain reset still breaks the run.
     - ``readout-ci`` (``readout-bc``: bc resets with accepted crossings 1 to 2,020 before them,
       two resets 3 crossings apart, a crossing-domain reset, at write delays of 1, 9 and 12
       cycles), scenarios ``bc_reset_accepts``, ``reset_accepts_xing``, ``reset_accepts_relock``
       and ``clock_outage_1ms``, which expect reason 0 or 1 after their bc reset. On the RTL
       before the mend ``readout-bc`` failed with 162 errors per write delay (first: reason 2 for
       an accepted crossing before the reset) and ``bc_reset_accepts`` with reason 2 on 68 of 92
       events.
   * - X50. The top level kept each crossing's group-ok bits in a table indexed by ``xnum[1:0]``,
       so across a bc reset a record could take another crossing's group flags. Found by
       reading the code.
     - medium
     - The bits go through a four-entry queue indexed by counts of ``hv_valid`` and
       ``fa_valid``. A simulation assertion compares each entry's crossing number with the
       record's in every top-level scenario.
     - Scenario ``bc_reset_accepts`` (four replays of a stopped group with a bc reset beside
       each change of its ok state, events compared word for word with the model) and the
       assertion in every scenario of ``tb-ci``. With the crossing index mended and the old table
       kept, the scenario failed on group flags in one replay of the four.
   * - X51. After a sequence jump of -1, with a group's handover writes at the start of the
       write window (48.2 to 48.6 ns), the crossing before the jump passed the group check with
       the next crossing's samples and the crossing of the jump with those of the crossing after
       it. The read at 75.0 ns follows the next crossing's earliest write by 1.4 ns, a repeated
       number rewrote the entry under read, and ``hv_ok`` left the crossing's own ``last_seq``
       compare to the match run. Found by running the image from its pins.
     - high
     - A crossing whose ``seq[1:0]`` equals that of ``last_seq`` is not written, so the entry
       of a read is never rewritten before it, and ``hv_ok`` requires ``last_seq`` to equal the
       expected number at the crossing itself.
     - ``rx-test`` (``rx-handover-faults``: a jump of -1 with both groups 1.0 ns early, writing
       at 48.6 ns, both readers). Passes at f7fb5f7. On the RTL before the mend the 80 MHz
       reader passed crossing ``n - 1`` of both groups with the samples of crossing ``n`` and
       crossing ``n`` with those of ``n + 1``. The reader's assertions on the state taken at the
       read edge each fired in ``rx-test`` on a planted fault (the compare against the next
       number, a match run one short, a check in the cycle of the read).
   * - X52. The image's final netlist did not route. Router2 levelled out at 591 to 4,400
       overused wires on every seed and setting tried and then rose (runs ZS to ZW). The
       placer drew each crossbar column to its lane copy rather than to its filter cell, and
       copies 2 and 5 fed columns of two bands, so the columns, selects and lanes of band 2
       crowded its left half. Found from router2's heat maps.
     - high (no routed image, no routed crossing delays, no bitstream)
     - The lane copies follow the bands (3, 3 and 2 copies), and each copy, its columns and
       their selects share a window over those columns' selection windows. The crossing counter,
       the accept capture and the latency buffer's lookup of crossing numbers, which then met in
       the middle of the die, go into a box at its right.
     - Runs ZX and ZY (three of six seeds routed at grade 8) and release 1.1 (seeds 6, 2 and 3
       routed at grade 8, seeds 6 and 2 at grade 7). ``make floorplan-bad`` plants a
       copy moved into the next window and a copy rule that differs from the crossbar's, and the
       region check reports each.
   * - X53. Every supercell's window flags read the filter array's one restore flag, which took
       13.72 and 13.95 ns to route, the worst ``clk_out`` path of runs ZL and ZM.
     - medium (timing)
     - Each supercell reads the flag from its band's copy, which equals the array's flag from the
       first reset on.
     - ``filter-test`` and the filter array's assertion that the band copies equal the array's
       state, ``tb-ci``. Run ZY: the worst ``clk_out`` path no longer starts at the restore flag.
   * - X54. One copy of the offset bits selected the field of the receive page's 516-bit
       processing snapshot, a hop of 8.61 ns, the worst ``clk_eth`` path of run ZM.
     - medium (timing)
     - Each group's words pick their field from their own copy of the offset bits, and the carry
       stage picks the group, so the page still answers five ``clk_eth`` cycles after the request.
     - ``rx-page`` (in ``rx-test``: every register of all four groups read against values that
       change in each of ten rounds, each answer five ``clk_eth`` cycles after the request),
       whose plants (``rx-page-plant``) include the group of block + 4 to + 8 off by one and
       block + 6 picking block + 5. ``rx-reset`` and ``tb-ci``. Run ZY: the worst ``clk_eth``
       path is the global page's status read.
   * - X55. The receive page's last stage selected the group and source from ``offset_held``
       in front of the pick, so its select and its data each crossed half the die (12.5 and
       15.0 ns, the worst ``clk_eth`` paths of release 1.1 seeds 3 and 2). The global page read
       its status inputs straight from the supervisor's logic and the synchronizers, nine LUT
       levels to ``page_rdata`` (13.37 ns, seed 6).
     - medium (timing)
     - Each group's carry stage and the processing carry stage pass only the addressed source
       and clear the others, by a one-hot pick copied beside each at the request, and the page
       takes the OR of the carries. The global page registers its status inputs before the read
       select, so a read shows the status one ``clk_eth`` cycle late.
     - ``rx-page`` with its plants (the field boundary plant now moves the boundary in both pick
       copies), ``rx-reset``, ``tb_global_regs`` in ``test-top`` and ``tb-ci``. Run ZZ.
   * - X56. Four ``clk_eth`` cones of the register pages failed on every route of release 1.1 and
       run ZZ (endpoint report): the crossbar map bus's take gated all 320 held bits and the
       request toggle (115 endpoints, 10.94 ns), page 0 selected its read straight from the
       address (nine LUT levels, 14.08 ns), page 3's table read reached the decoder's answer
       register over five LUT levels (12.0 ns), and the crossbar page wrote its map entries from
       its request decisions (seven levels, 12.2 ns).
     - medium (timing)
     - Page 0 decodes a one-hot pick of the word in the cycle after the request and answers two
       cycles after it. Page 3 registers its answer once more
       and answers four cycles after the request. The crossbar page writes each entry from a
       registered one-hot of the held index and the state. A split take for the map bus (eight
       registered take copies, with the request toggling on the copies) was built in ``cdc_bus``,
       but the image does not use it, because with it none of six seed routes finished (run ZZb)
       and without it the take met (runs ZZ and ZZc).
     - ``tb_cdc_bus_take`` in ``test-top`` (nine buses, resets swept around every take) and
       ``test-cdc-take-plant`` (five faults of the split take, each caught), ``tb_global_regs``
       (requires no answer one cycle after the request), ``filter-test`` with its reset plant,
       ``xso-test`` with ``xso-access-plant`` and ``xso-reset-plant``, the scenarios
       ``register_pages``, ``reset_refusal``, ``mdio_access`` and ``smoke``, and ``tb-ci``.
   * - X57. After a processing reset the records of the windows that held a crossing cleared
       for the bank restore read as good windows once the group check had armed again: reason 0,
       ``record_valid`` set, ``group_window_bad`` 0000 and E = 0 from the cleared samples. The
       record's window history was made from the group check alone, while the filter also counts a
       crossing taken before the bank is restored as not ok.
     - high (wrong data reported as valid)
     - The filter array carries the restore flag that its supercells take with each sample in the
       crossing's label (``fa_restored``), in both processing structures, and the latency buffer
       counts a crossing without it as not ok for every group. The other readers of the group
       check were read against the filter's rule: ``record_valid`` and ``group_invalid`` describe
       the crossing's own check, and the monitor's histograms and calibration take the raw samples
       of one crossing with ``record_valid``, so neither judges a window and neither changed.
     - Scenario ``proc_reset_windows`` (four processing resets from the bus, every crossing from 4
       before to 24 after a reset read once, each event compared with the model's restart table)
       and the readout unit case that drives ``rec_restored`` low, with the plant ``restored`` in
       ``readout-planted``. On d240aef the scenario failed with 5 records of crossings 14 to 18
       after a reset read as good (6 at PROC80=0), and after the mend it passes in both structures
       (``runs/top_scenarios.rst``).

Open after the review
---------------------

Checking the coverage above against the built design left these items open:

- The grade 7 arming margins of 01e8265 rest on an assumed CLKDIVF duty cycle, because the
  duty cycle of the device was not available. The 4.0 ns hold side also assumes that the clock
  insertion difference between the word clock and ``clk_proc`` stays below it, which no routed
  check covers.
- The recovery after lost clocks rests on the assumed PLL lock time (see R5).
- The RGMII receive budget leaves 0.8 ns less the RXC clock-network delay, which nextpnr does
  not report (timing budgets of the external interfaces).
- The receive handover exceeded its routed-delay bound in every routed run (R11), all of the
  120 MHz structure; the image's 11.4 ns bound has no routed figure.
- The ten scenarios for R3, R5, R6, R7 and R10 were added after this table was first written and
  are in the CI list, which runs on the image of both grades.
