Top-level scenarios against the model
=====================================

These runs use the top-level testbench (``tb/tb_top.sv``) on Verilator 5.046 with the grade 8
image, the device models of ``sim/prims/`` and the cases of ``tests/cases/``. Each scenario
configures the image over RGMII only, then compares every code of every supercell on every
crossing with the model and measures the pin-to-pin latency of every output frame. The 22
scenarios are the CI list (``TB_CI_SCENARIOS`` in ``flow/tb.mk``). A probe module that printed
internal signals through hierarchical names was built beside the testbench for the diagnosis and
is not part of the repository.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Change before the run
     - Pass
     - Fail
   * - 1
     - 34df3f4
     - none (state at the start)
     - 0
     - 22
   * - 2
     - 3339ce1
     - case rows start on a crossing that continues the check-lane sequence
     - 11
     - 11
   * - 3
     - 2bdaf98
     - crossing number 0 is the second crossing after the bc reset, the frame-lane group keeps its boundary while its frame lane is still, and the crossing phase ignores the toggle right after a reset
     - 17
     - 5
   * - 4
     - ad729b1
     - the handover reader re-arms after missed reads, reset synchronizers and busy start asserted, and the event scenarios keep the link running through the configuration
     - 18
     - 4
   * - 5
     - e9c643e
     - every crossing with the accept pin high is one accept, and the record's bank bit is compared with set 0 in bank 1
     - 18
     - 4
   * - 6
     - b5a4f16
     - the output is disarmed at once while clk_out is stopped and the fallback switch waits 128 ns; the clock-loss event scenario spaces its accepts 12 crossings apart
     - 21
     - 1
   * - 7
     - a574d0d
     - clk_eth counts a pin held for n crossings as n accepts; busy counts an accept as owed until its event has left; the readout scenario waits for earlier events before the busy test and plans its second batch ahead of the register write
     - 22
     - 0
   * - 8
     - 191c38a
     - register bus pipelined per page; an output reset from the register bus waits 128 ns behind a disarm
     - 22
     - 0
   * - 9
     - 1535d87
     - ten scenarios for review findings added (32 in all); the readout closes while the crossing clock's domain alone is reset
     - 31
     - 1
   * - 10
     - c564f0b
     - eight scenarios for defects found at the image's pins added to the 43 and the two random-start entries (53 entries), run on the RTL before their mends
     - 45
     - 8
   * - 11
     - 47e4404
     - the pin-level mends (design review X35 to X47) and the crossing toggle's lock reset
     - 53
     - 0

Run 3 includes the changes of commits 8681c31, ad24184 and 2bdaf98, run 4 those of d96b2e3,
30a2e66 and ad729b1, run 6 those of 477f19c and b5a4f16, and run 7 those of 757cc25, 67732aa and
a574d0d. Run 8 was made on 191c38a's RTL before its commit, and run 9 on 1535d87. In run 10 the
45 old entries passed in CI and the eight new scenarios failed one by one on c564f0b's RTL (short
stops, fallback idle, crossing resets, bc reset phases, three unaligned groups and the receive
reset release); run 11 is ``tb-ci`` of CI in a clean clone of 47e4404.

Causes and fixes
----------------

**Every code zero (run 1).** The link model computed the idle rows' check-lane sequence from the
row index of the case, so setting the case's first crossing made the sequence jump once. The
check-lane groups took the jump as a lost alignment and stopped writing, and the frame-lane groups
failed the sequence check on every crossing, because the reader's expected number runs free. Every
window was bad, so every code was zero. The case now starts on a crossing where the sequence
continues (``continuous_start`` in the link model). A real link device does not jump its sequence,
so the design was left alone here.

**Swap and map switch late (run 2).** The bank swap took effect 2 crossings and the map switch
5 crossings after the model's. Both passed with the testbench's crossing numbering moved by 2:
the design registers the bc reset line once and clears the counter at the next edge, so crossing
number 0 is the second crossing after the one with the line high. The specification now says so,
and the testbench numbers crossings the same way.

**Stopped group never returned (run 2).** Group 3 stopped for 80 crossings and came back in phase,
but the design gave zero codes to the end of the case, where the model takes it again after the
run of 5 matching crossings. A frame-lane group dropped its alignment when its frame lane stopped
changing and stayed lost until a realign. It now keeps its boundary while the frame word does not
change and drops it only when a changing frame word breaks the pattern.

**Output reset gave a frame 12.5 ns early (run 2).** After ``rst_out`` the crossing phase compared
the first sample of the toggle with its reset value and started a crossing mid-way. It now waits
until both toggle registers hold samples.

**Crossing-clock reset left every code zero (run 3).** No handover read happens while the crossing
clock's domain is in reset, so the reader's expected numbers fell behind and never matched again.
The reader now disarms every group after two crossings without a read strobe and arms again at the
next read.

**Event scenarios lost the link (run 3).** They started the link for 6,000 to 12,000 crossings,
which ended in the middle of the 32,000-crossing configuration. The link now runs for the
configuration as well. In the same runs busy was 0 at time zero: the simulation gave the Ethernet
domain no reset before its PLL locked, where the configuration leaves every register at its reset
value. The reset synchronizers and the busy register now carry that value as their initial value.

**Accepts on consecutive crossings (run 4).** The crossing counter passed only the first crossing
of a high accept level to the readout, so the second of two consecutive accepts had no event. It
now passes every crossing sampled high, as the readout interface specifies.

**Frames at a clock stop (run 5).** About two frame periods after frame clock 0 stops, PLL_LL
stops ``clk_out`` in the middle of the output pipeline. The arming synchronizer cannot fall without
clock edges, so the read pending at the stop left on the first edges of the fallback clock (173.3 ns,
and a malformed frame where it met the cut one). ``clk_out`` is now watched from ``clk_eth`` and the
arming is cleared at once while it is stopped, and the fallback switch waits 128 ns after the path
goes down. The three clock-loss scenarios pass with the PLL model's outputs stopping and running.

**Accept count in clk_eth (run 6).** The Ethernet clock counted rising edges of the accept pin, so
two accepts on consecutive crossings counted once, and the builder's guess of an extra accept
depended on timing that the top level does not meet (capture 106 ns and count read 190 ns after
the pin edge). A pin held for n crossings now counts as n accepts. Two testbench faults in the same
scenario were found behind it: the busy test assumed no event was still owed, and the second batch of
accepts was planned behind the end of a 15 us register write and never sent.

**An output reset cut a frame (run 8, before the fix).** With the register bus pipelined, the
testbench's output reset landed in the middle of a frame and the asynchronous reset of the output cells
sent a malformed frame. Before, it had missed the frames by chance. A register-bus output reset
now disarms the output first and reaches the output cells 128 ns later.

**Accepts during a crossing-clock reset (run 9).** The scenario ``reset_accepts_xing`` showed that
accepts arriving while the crossing clock's domain alone is reset were counted in ``clk_eth`` but
never captured, so four accepts had no event and every later event carried the record of the accept
four places later. The readout now closes from the reset request until the reset has ended in
``clk_xing``, so each of those accepts gets its flagged empty event.

**Replay placement (after run 9).** ``reset_accepts_rx`` gave zero codes for rows 3 to 15 of the
case rows it replays after a reset of the Ethernet receive domain. The testbench had planned the
replay from a crossing that had already been sent when the reset request ended, so the rows began
in the middle of a window. The replay now starts at least 40 crossings ahead (commit 8f2eea8), and
the scenario passes.

Results of run 7
----------------

::

    PASS smoke          8096 codes (821 nonzero), latency 162.496 to 162.508 ns, 0 code errors
    PASS replaced_sample_readout  55 accepts, 55 events, 37 records compared, 6 window-bad
    22 passed, 0 failed

The measured latency is 162.5 ns in every scenario, and in ``clkdivf_phases`` it is 162.49 to
162.51 ns at each of the 21 combinations of skew (-1, 0 and +1 ns) and CLKDIVF restart phase.
With the grade 7 image (``TB_GRADE7=1``) smoke, reset_proc, reset_out and clkdivf_phases pass at
162.49 to 162.51 ns; the other grade 7 scenarios were not run. The reset scenarios compare every
crossing outside an 800-crossing window after the reset, and the case ends inside that window, so
they show that no wrong code leaves but not how soon the codes return.

Review findings
---------------

Ten scenarios cover the findings that the runs above leave unrun: the 1 ms outage (R3), accepts
after each kind of reset (R6), group 3 failing on accepted crossings (R7), the histograms (R10) and
the recovery time after a relock. They were run on the grade 8 image at commit ff98129 with seed 1.
Each takes under two minutes (histogram_readout 99 s, clock_outage_1ms 92 s, the others 49 to
68 s), so all ten are in the CI list.

Every event scenario sends accepts at 400 kHz (one every 100 crossings) besides the accepts that
read chosen case rows. The reasons an event may carry are given to its accept 400 ns after the pin
edge, by rules that start at a planned stop or at a reset or busy edge the testbench sees, so the
readout interface's outcome is required rather than allowed. A guard of 200 ns on either side of a
measured edge accepts both outcomes. An event that reached the checker before its accept was given
its reasons would fail the scenario, and none did.

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - Scenario
     - Stimulus
     - Required outcome
   * - clock_outage_1ms
     - Frame clock 0 stops for 40,000 crossings (1 ms), accepts every 100 crossings through it, a bc
       reset after the return
     - One event per accept with continuous numbers. Built before the last 14 crossings, reason 4 or
       5 up to 20 us into the outage and reason 4 after it, reason 2 for 1,200 crossings after the
       crossing counter restarts and after the bc reset, then reason 0 compared with the model.
       Busy high from 3 us after the stop to the return, low before the stop and after reopening
   * - reset_accepts_proc
     - ``clk_proc`` domain reset for 10 us
     - Reason 4 or 5 while in reset, busy high at its end, reason 2 after reopening for every
       crossing written before the release, then reason 0 compared
   * - reset_accepts_xing
     - ``clk_xing`` domain reset for 10 us
     - Empty events (reason 4 or 5) for accepts during the reset, which are never sampled, then
       reason 2 for 1,200 crossings, a bc reset and reason 2 again, then reason 0 compared
   * - reset_accepts_out, reset_accepts_rx
     - ``clk_out`` reset for 10 us, or the RGMII receive reset for 14.6 us within one request
     - Reason 0 for every accept. The receive reset leaves every code compared strictly
   * - reset_accepts_word
     - Left word clock domain reset for 10 us
     - Reason 1 for the records written in the first 40 crossings of the realignment, reason 0
       compared after it
   * - reset_accepts_relock
     - All four frame clocks stop for 200 crossings
     - As clock_outage_1ms after the return
   * - group3_readout
     - Case ``stopped_group`` (group 3 stopped on rows 60 to 139), 22 accepts on rows 8 to 210,
       spacings of 2 crossings and more
     - Every record compared with the model, among them bits 1028 and 1034, and one reason 1 event
       for each row whose ``record_valid`` is 0
   * - histogram_readout
     - Clear, then a fill of 200 crossings over the pileup rows (``HIST_BASE`` 800, gain 0)
     - A bin read during the fill answered err, a window of exactly 200 crossings inside the case,
       and all 256 bins of supercells 0, 7, 9, 12, 18, 21, 27 and 30 (every RAM and every row)
       equal to the fill rule applied to the samples sent
   * - recovery_time
     - The pileup case replayed every 320 crossings, all four frame clocks stopped for 200
     - First output frame at 162.5 ns whose codes equal the model, one of them nonzero, at most
       100 us after the frame clocks return

Results
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Scenario
     - Result
     - Figures
   * - clock_outage_1ms
     - pass
     - 489 accepts and 489 events: 36 of reason 0, 24 of reason 2, 421 of reason 4 and 8 of reason 5.
       Busy rose 0.052 us after the stop and fell 71.6 us after the return
   * - reset_accepts_proc
     - pass
     - 52 accepts, 4 of reason 4, 1 of reason 5, 12 of reason 2. Readout open 0.155 us after the
       release
   * - reset_accepts_xing
     - fail
     - Design fault below, fixed at 1535d87 (64 accepts and 64 events after the fix)
   * - reset_accepts_out
     - pass
     - 52 accepts, all reason 0
   * - reset_accepts_rx
     - pass at 8f2eea8
     - 57 accepts, all reason 0, every code of the case rows compared without the zero allowance
   * - reset_accepts_word
     - pass
     - 74 accepts, 12 of reason 1
   * - reset_accepts_relock
     - pass
     - 90 accepts, 31 of reason 4, 24 of reason 2. Readout open 72.1 us after the return
   * - group3_readout
     - pass
     - 22 records compared, 11 of reason 1
   * - histogram_readout
     - pass
     - Window rows 14 to 213, 2,048 bins read, 0 mismatches
   * - recovery_time
     - pass
     - First frame 71.4 us and first valid frame 72.8 us after the return (72.9 and 73.0 us with
       seed 2)

The whole CI list of 32 scenarios ran once at commit ff98129 (``tb/run_scenarios.sh`` with two
scenarios at a time, 14 min 23 s): 30 passed and 2 failed. reset_accepts_xing failed on the design
fault below. reset_accepts_rx failed on the testbench: the receive reset request ended after the
crossing where the scenario placed its second case rows, so they started in mid-window. The rows
now start at least 40 crossings ahead (commit 8f2eea8), and reset_accepts_rx then passed on a
build that also holds the fix of 1535d87. The change of words in the middle of a crossing also
explains the check-lane CRC errors seen in that failing run. On the same build (the sources of
commit 8f2eea8) all ten review-finding scenarios pass. The other 22 were not run again there.

**Accepts during a crossing-clock reset (reset_accepts_xing).** The accepts that arrive while the
``clk_xing`` domain alone is in reset are counted in ``clk_eth`` but never sampled, so the builder
never captures them and the readout stays open. The builder then names the next captured accept
with the index of the first swallowed one, because the count has moved past it. In the run, 4 of 64
accepts got no event, the 4 accepts in the reset got the built events of later accepts (reason 2,
where an empty event is required), and every later event carried the record of the accept 4 places
after its own: its sampled crossing number is 400 above the one sent (402 for 2, and so on). Busy
never rose, because 4 owed accepts stay below the threshold. Commit 1535d87 closes the readout from
the reset request until the reset has ended in ``clk_xing``, and the scenario passes on that RTL.

**Recovery time.** The simulated recovery ends inside the 75.1 us of the recovery budget of the
specification, because the PLL model locks in the same assumed 50 us. The figure is that lock time
plus about 23 us of detection, restart, alignment and arming, so it says nothing about the lock
time of the device. With ``+pll_lock_us=80`` the same scenario measures 101.5 us and fails,
which also shows the check at work. The first valid frame is found only on compared rows, so a
recovery inside the 67 crossings between two replays is seen up to 1.7 us late.

Planted faults
~~~~~~~~~~~~~~

Each new check was seen to fail once. Four faults were planted in a copy of the sources outside the
repository and built into one image:

- ``group_invalid[3]`` forced to 0 in the record: group3_readout fails on the status bits of rows
  60 to 144 (400 read, 410 expected).
- A record trusted whatever the written run: reset_accepts_proc fails with reason 0 where reason 2
  is required.
- The histogram rotation started one row late: histogram_readout fails on the bins of every
  supercell read.
- Reason 5 in place of 4 for accepts while closed: clock_outage_1ms fails on 429 events.

Not covered
~~~~~~~~~~~

- The status bits of an event with a reason other than 0 or 1 are not compared, so the
  ``group_invalid`` bits of the reason 1 events during a word-clock realignment are not checked.
  After the first 40 crossings of the realignment, reason 0 and 1 are both accepted until the
  crossings compared after it.
- The histogram scenario has no jump of the crossing numbers during the fill and reads 8 of the 32
  supercells.
- Each scenario was run with one seed, and only on the grade 8 image.

Register scenarios
------------------

Four scenarios reach the Ethernet block and the register pages that no other scenario accesses.
They load no case. The link sends idle rows, and once the data path is up every check goes through
RGMII or MDIO, so no code is compared. Each register operation carries the status and value that
the interface note requires, and any other answer fails the scenario. They joined the CI list,
which now holds 36 scenarios. On the build of commit e1c46a7 they took 8.3 s, 13.5 s, 12.3 s and
12.3 s of wall time.

At 686e53e the new code sat in the scenario coroutine, whose C++ file grew from 8.2 MB to 11.7 MB,
and the testbench build took 22 min on 6 jobs. Commit e1c46a7 runs the register scenarios from an
initial block of their own, so their code is compiled as a coroutine apart (3.3 MB) and the main
file is back to 8.3 MB. That build took 9 min 24 s on 6 jobs, against 9 min 10 s for the testbench
of 810aef2 on 2 jobs on the same shared machine. ``make -f flow/tb.mk tb-ci TB_PARALLEL=2`` on the
e1c46a7 build ran the 36 scenarios in 12 min 44 s: 35 passed and reset_refusal failed as listed.
The full CI (``flow/ci.py``) was not run, so its total time with the new scenarios is not
measured.

.. list-table:: Register scenarios, commits 686e53e and e1c46a7
   :header-rows: 1
   :widths: 18 8 74

   * - Scenario
     - Result
     - What it checks
   * - arp_reply
     - pass
     - Four ARP requests. The two for our IP, one broadcast and one sent to our MAC by a second
       host, each get a 60-byte reply to the sender's own MAC and IP, compared byte by byte. A
       request for another IP and one sent to another MAC get no reply. No frame has a bad FCS.
   * - mdio_access
     - pass
     - Eight clause 22 accesses through ``MDIO`` (0x800B) against a PHY register model beside the
       RGMII model: two reads of PHY 1, two writes read back, a read of the absent PHY 7 (0xFFFF
       from the pull-up) and a write to it that changes nothing. The busy bit is set during an
       access, and a second start then answers err. After every access the model's 32 registers
       must equal the testbench's copy.
   * - register_pages
     - pass
     - Every register of pages 1 and 5 read, ``RX_CONTROL`` and ``CONTROL`` written, every
       read-only and unmapped offset refused, and a ``CONTROL`` value above bit 0 refused with the
       enable kept. On a clean link ``GROUP_ACCEPTED`` of every group advances with the crossings
       (within 12 over about 900) while the CRC, frame, rejected and sequence counters stay still.
       A realign of group 1 drops its aligned bit at once and ends with one more alignment. Page 5
       counts each crossing as sent while enabled and as idle while disabled, and ``IDLE_COUNT``
       keeps its latched value until the next ``SENT_COUNT`` read. The settings of pages 0, 6, 7
       and 8 are written and read back, with out-of-range values refused, and the register
       protocol answers an op code of 2 with status 3, a repeated request with the kept response
       byte for byte and an older sequence number with the stale answer.
   * - reset_refusal
     - fail
     - The proc, out, word_l, word_r and xing resets are each held through ``DOMAIN_RESET`` while
       25 registers on pages 0, 1, 2 and 4 to 8 are read between two reads of
       ``DOMAIN_IN_RESET``. A read must answer err exactly when a domain behind its page is in
       reset, and its documented value otherwise. The first access after each release must answer
       err or the right value, and every read must answer normally once the path is up again. All
       five pass. The receive domain then fails (below).

**Receive domain reset (reset_refusal).** One request holds ``DOMAIN_RESET`` bit 5 for about 12 us
while a second request arrives 2 us after the first has ended. ``DOMAIN_IN_RESET`` shows the
receive domain in reset during the first request, yet the second request is executed and answered,
and its repeat with the same sequence number is answered from the kept response (``REPLAYS`` 1).
In ``scp_top`` the bit drives ``rst_rx``, which feeds only the ``DOMAIN_IN_RESET`` readback. The
Ethernet block makes its own receive reset from ``rst_eth`` alone, so the RGMII receive side is
never reset from the register bus. The scenario stays in as a known failure and the RTL is
unchanged. The same fault meant that reset_rx and reset_accepts_rx passed without the receive side
ever being reset.

Commit 68f214a then connected the bit to the receive side. On a build of commit 2f98118 the request
sent into the reset is no longer answered, but its repeat gets no answer within 100 us either, so
reset_refusal still fails, and reset_accepts_rx now fails too ("register request 39 got no answer"
after its receive reset). reset_rx, arp_reply, mdio_access, register_pages and smoke pass on that
build. The reset reaches the write side of the receive FIFO, while its read side stays on
``rst_eth``, so the Gray pointers disagree after a receive reset alone. That is the likely cause,
and no trace has confirmed it. Both scenarios are listed as known failures.

Commit 7b9b018 resets both sides of the receive FIFO and closes a frame cut short by the reset with
an error mark. reset_refusal, reset_accepts_rx, reset_rx and smoke then passed on a build of that
tree, both scenarios left the known-failure list, and CI from a clean clone of 32fb122 passed all 36
scenarios.

**First access after a word-clock reset.** The page 1 note said that the first access after a
``rst_word`` ends returns err (it now says that only an access within the first few cycles does). In the run, a read of ``GROUP_STATUS`` issued one operation after
the release (about 15 ``clk_eth`` cycles) answered ok for both sides. The specification allows
either an error or the correct value there, so the scenario accepts it, and the sentence of the
page 1 note is too strong for an access that late.

Each new check was seen to fail once. Five wrong expectations were planted in a copy of the
testbench outside the repository and built into one image, and each scenario failed on its own:

- ARP reply operation 3 expected: arp_reply fails on byte 21 of both replies.
- The testbench's copy of the PHY registers offset by 0x100: mdio_access fails on the first read
  (5a02, 5b02 expected).
- ``GROUP_ARMED`` expected 0, and page 5 ``STATUS`` expected 0xE while enabled: register_pages
  fails on both.
- Page 4 taken as never refused: reset_refusal fails with err answered during the processing reset.

Not covered by these scenarios:

- Page 3 is not probed during the resets, and nothing is written to pages 2 and 4 during them.
- The PHY model answers MDIO while ``phy_reset_n`` is low, because the PHY reset lasts 8.4 ms
  after ``rst_eth``, so the PHY reset itself is not checked.
- No register page sits behind ``clk_xing``, so for the xing reset the scenario checks that the
  readout closes (``STATUS`` not open) and that the other pages keep answering.
- ICMP echo, the register bus time-out (status 2) and received frames with errors are not sent
  by the top-level testbench. The Ethernet unit testbench covers them.

Records and group flags across a bc reset
-----------------------------------------

The latency buffer addressed its records by ``xnum[10:0]``, and the top level read each record's
group-ok bits from a table indexed by ``xnum[1:0]`` (design review X49 and X50). Two tests were
written from the rule in the readout interface before the mend: the unit testbench
``tb_readout_bc`` (``make -f flow/readout.mk readout-bc``, record-write delays of 1, 9 and 12
``clk_proc`` cycles) and the scenario ``bc_reset_accepts`` (four replays of a stopped group at
accept latency 400, each with a bc reset beside a change of the group's ok state, and every event
compared word for word with the model). ``check_event`` now predicts an event across a bc reset
from the crossing in time, which also changed the expectations of ``reset_accepts_xing``,
``reset_accepts_relock`` and ``clock_outage_1ms``.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``readout-bc``
     - ``bc_reset_accepts``
   * - cd719fe (before the mend)
     - 162 errors at each write delay, first ``reason 2, record_valid 1, expected reason 0``
     - reason 2 or 3 on 68 of 92 events
   * - c5848f8 (records by crossing index)
     - fails the crossing-domain part at every write delay: ``reason 0 ... and 32 data words not
       zero across a crossing-domain reset``
     - not run
   * - 593469c (index jumps after a stop of the crossings)
     - passes at every write delay
     - passes

On c5848f8 the index counted on through a reset of the crossing domain, in which crossings go by
uncounted, so an accept after the restart read a crossing earlier than the one it named with reason
0. A start more than one crossing after the previous one now makes the index jump by 4,096. With a
readout that mended only the records and kept the old group-ok table, ``bc_reset_accepts`` failed
on group flags in one replay of the four, so the four replays are kept.

``make -f flow/tb.mk tb-ci TB_PARALLEL=8`` on 593469c, beside six place-and-route runs, passed 54
of 54 (the 52 scenarios of the list and the two random-start runs of saturation). The queue's
simulation assertion did not fire in any of them. It was seen to fire once on a copy whose read
pointer starts at 1: smoke stopped with ``group-ok entry of crossing 2 read for crossing 1``.

Record window flags after a processing reset
--------------------------------------------

After a processing reset the filter clears every sample that it takes in the 16 crossing periods
before the bank is restored. On d240aef the record's window history was made from the group check
alone, so once the group check had armed again a record whose window held a cleared crossing read
as a good window: reason 0, ``group_window_bad`` 0000 and E from cleared samples. 5317b1b carries
the filter's restore flag beside each crossing's label to the latency buffer (``rec_restored``).

The scenario ``proc_reset_windows`` repeats the case ``proc_restart`` (64 rows of gain 0 pulses)
with set 0 in bank 1 and ``ACCEPT_LATENCY`` at its default of 1,200. It resets the processing
domain four times from page 0, held 1, 4, 7 and 10 us, and reads every fourth crossing from 4
before the first crossing after each reset to 24 after it, one phase per reset, so each of these
crossings is read once. The testbench takes the first restored crossing from the time at which
the crossbar hands each sample to the filter (the first sample taken 16 crossing periods or more
after ``rst_proc`` falls), and the first crossing after the reset lies 16 before it. Each event is
compared word for word with the model's restart table, the table line of the case row on which
the reset fell. The codes of the 19 windows from that crossing must be zero and the later codes
must match the model. The readout unit testbench drives ``rec_restored`` low for the first 16
records after a processing reset and for stretches of 5 and 1 records in mid-run, and compares
``group_window_bad`` of those records and of the three after each stretch.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``proc_reset_windows``, image (PROC80=1)
     - ``proc_reset_windows``, PROC80=0
     - readout unit case
   * - d240aef (before the mend)
     - fails: 5 records of crossings 14 to 18 after a reset read reason 0 with
       ``group_window_bad`` 0000, one or two in each of the four resets
     - fails: 6 records of crossings 13 to 18 after a reset read reason 0 with
       ``group_window_bad`` 0000
     - not built (no ``rec_restored`` port). A copy of 5317b1b's ``latency_buffer.sv`` with
       ``window_ok_now = rec_group_ok`` fails (``readout-planted``, fault ``restored``)
   * - 5317b1b
     - passes (141 s, 883 us simulated)
     - passes (133 s)
     - passes

What the runs show:

- In the image the first sample reaches the filter 150 ns after ``rst_proc`` falls, which is 5
  crossing periods, and 4 periods at PROC80=0. Only 11 (12) samples are therefore cleared, and the
  first 14 (15) records written after the reset carry ``group_window_bad`` 1111. The crossings
  before them have no record, so no record of the first 19 crossings reads as a good window, and
  the specification now states these counts. In an earlier run of
  the image a probe of the filter's restore flag, not kept in the testbench, showed the first
  restored sample where the 16-period rule puts it in all four resets.
- The first records written after the reset are outside the written run and read reason 2 (two in
  the image, one at PROC80=0), so the records read with data are those of crossings 7 to 24 in the
  image and 5 to 24 at PROC80=0.
- On d240aef the group check armed again at crossing 11 after the reset in the image (10 at
  PROC80=0), so the records up to crossing 13 (12) were flagged for their own group check. The
  records of crossings 14 to 18 (13 to 18) are the ones that read as good.

The scenario takes about as long as ``reset_accepts_proc`` and is in the CI list. ``make -f
flow/tb.mk tb-ci TB_JOBS=4 TB_PARALLEL=3`` on f00c408, beside other simulations and builds, passed
55 of 55 in 2,074 s, with ``proc_reset_windows`` at 122 s against 114 s for
``reset_accepts_proc``, 181 s for ``histogram_readout`` and 273 s for ``clkdivf_phases``.
``make -f flow/readout.mk readout-ci`` passed on the tree of that commit (503 s), the fault ``restored``
caught with ``group_window_bad 0000, expected 1111``. The PROC80=0 runs are outside CI.

The scenario does not cover a processing reset during a bank swap or a copy, and it sends no
accept while the processing domain is in reset or the bank is being restored.
