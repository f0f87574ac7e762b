Every missed target, failing test, unchecked item and part not yet built is listed here once, with
its reason. The run records in ``runs/`` hold the figures.

Timing closure
~~~~~~~~~~~~~~

- **No clock inside the image meets its target, and the release check is not met.** The image's
  netlist (commit 5317b1b, run ZZe) routed at grade 8 on the committed seed 4 with ``clk_out``
  60.63 MHz against 80, the word clocks 76.88 and 77.98 against 80 and ``clk_eth`` 81.51 against
  125, and on seeds 2 and 3 with ``clk_out`` 62.52 and 64.52, the word clocks 81.55 and 72.16, and
  73.59 and 66.37, and ``clk_eth`` 75.55 and 88.11 MHz. The left word clock of seed 2 is the only
  clock inside the image that met its target on a route, and not on the others. At grade 7
  ``make pnr7-8`` routed seed 8 with ``clk_out`` 54.73, the word clocks 65.87 and 60.51 and
  ``clk_eth`` 69.42 MHz, seed 3's placement routed by hand with the flow's settings gave
  ``clk_out`` 53.17 and ``clk_eth`` 47.07 MHz, and release 1.1 gave ``clk_out`` 45.9 and 50.2 MHz.
  ``clk_xing`` and the RGMII receive clock meet theirs. The endpoint report of seed 4 lists 218
  failing ``clk_out`` endpoints (worst the receive page's realign pulse source, -3.99 ns, and the
  output handover's groups, -3.92 ns, most in the filter cells at up to -2.53 ns), 498 ``clk_eth``
  (worst page 0's side restart status, -4.27 ns, then the crossbar page with 120 endpoints, -4.15 ns,
  and pages 3 and 4) and 4 on each word clock. The worst path of each clock moves with the
  placement, and 80 to 93% of each is routing (runs ZZ to ZZd). The best earlier figures are
  ``clk_out`` 70.91 MHz (run ZK, seed 1, netlist of ab0fbf6) and the word clocks 80.22 and 83.45
  MHz (run ZJ), all routed with timing weights. Closure has been attempted seven times, each with
  its cause recorded: register hops and copies path by path (runs AF to AK), the 80 MHz structure
  with a two-stage crossbar and a banded floorplan (AL to AV), router settings that made the image
  route (Z, ZA), selection windows, group regions, pipelined register pages and timing-driven
  routing (ZC to ZF), copies and resets per band, group and handshake (ZJ to ZM), the lane copy
  windows, the crossing hub box, the band copies of the restore flag and the per-group pick of the
  processing snapshot (ZX, ZY), and the register page cones of the endpoint report (ZZ to ZZd). The
  router's history and the route attempts of run ZZe made the netlist route, but did not aim at
  the clocks. The release therefore goes on with timing not met.
- **The committed seed has no grade 7 route, and grade 7 routes are few.** In run ZZe ``make
  seeds7`` (seeds 4, 1, 2 and 3) and ``make pnr7-5`` to ``pnr7-7`` ran 23 attempts that gave up and
  seven more that we stopped at landing, and each came down to tens or hundreds of overused wires and turned back up. ``make pnr7-8`` routed
  seed 8 at its first attempt, with every crossing in its bound, and seed 3's placement routed by
  hand from the placed design of another run, with one crossing over its bound (the crossbar
  page's reset status synchronizer, 9.57 ns against 8.0). The release needs the committed seed at
  both grades, so grade 7 is not signed off, and ``make bit`` packs the grade 8 configuration
  only. Seed 8's grade 7 configuration was packed by hand with ``ecppack`` (1,680,424 bytes).
- **The routing step has no timing weights, and a route is a matter of its input.** Without timing
  weights router2 comes down to tens or hundreds of overused wires and then, on most seeds, turns
  back up with iterations slowing to minutes. Its history never decays and nets that keep failing
  get wider boxes, which we take to be the cause (run ZZe, from router2's source). With the history
  at a quarter and ``flow/route_attempts.py``, which routes a placement again with a new router
  seed once its overuse has turned up, ``make seeds`` routed seed 4 at its first attempt and seeds 2
  and 3 at their second (ZZe), where with the history at half none of eleven routes finished. A
  route follows from its input exactly: the release run repeated the flow's routes iteration for
  iteration. But a copy of seed 3's placement with the same cells and settings, written by another
  run, routed at grade 7 where the flow's route turned up, so which seed and attempt routes cannot
  be foretold, and a route may take several attempts of 15 to 30 minutes each. With timing weights
  the same placements carried two to three times the overuse at iteration 20 and were stopped.
  Routes without timing weights take detours in congested places, which cost the worst ``clk_out``
  path 6.01 ns in one route, so the clocks are slower than a timing-driven route of the same
  placement would give.
- **The give-up rule of the route attempts rests on the routes of one round.** It stops a route
  that has risen past four times its least overuse (and 300 above it) for 20 iterations. On the
  recorded routes it stopped none that would have finished, but a route that rises and comes down
  again would be stopped, and a route that sits at a few overused wires for hundreds of iterations
  (seed 3 at grade 8 sat at one to three for about 100) is kept until it rises.
- **Timing-driven placement still routes worse.** With it the word clocks reached 68 to 81 MHz in
  placement (run W), but it left two to three times the overused wires of the wire-length
  placement on the same seeds (runs Z and ZA), so the placement is by wire length.
- **Regions can stop the placer without an error.** The static placer's strict legalisation never
  ends when one packed cluster is given regions that do not overlap (design review X25). This
  stopped the output group boxes of run ZD (a carry chain named after four groups) and the
  filter enable copies of run ZH (one LUT shared by cells of two bands, now decoded per band),
  and the output handover's shared read-strobe compare after an unrelated netlist change (X34).
  ``make pack`` now fails on such a tie, but ``make pnr`` does not run that check first. The
  receive page region of X20 also stayed in legalisation with no split tie, and its cause was not
  found, so the split field stage is in the image without it.
- **Crossings miss their bounds at grade 7 on some routes.** On the grade 7 route of seed 3's
  placement of the image's netlist (run ZZe, routed by hand) the crossbar page's reset status
  synchronizer took 9.57 ns against 8.0, where the grade 8 routes of this netlist kept every bound
  (worst level 6.93 to 7.57 ns) and so did seed 8 at grade 7 (worst level 7.84 ns, the
  group-aligned levels). In release 1.1 the crossing
  phase into processing took 3.75 ns against 3.70 on seed 2 at grade 7, while seed 6 met every
  bound. On another grade 7 route of seed 6 (run ZY)
  the group-aligned levels' synchronizer took 8.18 ns from receive group 0 against the list's
  8.0 ns, because one four-bit synchronizer serves all four groups and sits between them (6.87 ns
  at grade 8 on the same placement). The next worst were the crossbar page's reset status (7.19
  ns) and group 1's CRC toggle (7.15 ns). Every crossing met its bound on the grade 8 routes of
  run ZY and of the release, with the worst level at 5.41 to 6.87 ns and the receive handover
  entries at 5.52 to 7.22 ns against 10.90. The first registers of these synchronizers are not
  placed beside their sources, and the grade 7 routes are not timing-driven.
- **Grade 7 is not closed.** Both grades build one netlist, and the placement does not depend on
  the grade. Of the placements that route at grade 8, seeds 6 and 2 routed at grade 7 in the
  release (figures above), where seed 3 came down to 135 overused wires and rose. In run ZY seed
  2 levelled out at 234 at grade 7 and seed 3 routed, so which seeds route at grade 7 changes from
  run to run. Out of context every unit met
  its grade 7 target except the filter array, which has only a placement estimate (102.5 MHz
  against 107). The three-cycle filter's pedestal path meets 113.7 MHz at speed 8 out of context,
  and its speed 7 run did not finish (design review X13).
- **The monitor's out-of-context figure is for the 120 MHz form:** 168.2 MHz on ``clk_proc``
  against 160 MHz at seed 1 (``runs/rx_monitor_area.rst``). The 80 MHz form (target 107 MHz) was
  not run out of context.
- **No release run of this round passed.** ``make release`` ran on commits 5317b1b and 557bc1a in
  clean clones (``runs/release.rst``). Every simulation part passed on both. On 5317b1b no seed
  routed with the router's history at half. On 557bc1a seed 4 routed at grade 8, and the retries of
  the other seeds repeated their first attempts because the seed did not reach router2 (mended in
  ab3fd83), so the committed seed of that commit (3) had no configuration and its bit part failed.
  The bitstream of the committed seed 4 was packed from ``make pnr8-4`` and ``make bit`` in the
  working tree of bb9679e (run ZZe), not from a release run.
- **Releases 1.0 and 1.1 do not meet timing.** ``make release`` ran on commits cf95235 and
  13a6aea in clean clones (``runs/release.rst``). Every simulation part passed and the bitstream
  packed, but the seeds failed on timing. In release 1.1 seeds 1 and 4 at both grades and seed 3
  at grade 7 did not route and were stopped by hand after their overuse had risen for 10 to 47
  iterations. Closure has missed in six recorded attempts, so the release goes on with timing
  listed here.
- **Hold is checked in part.** nextpnr 0.11.1 analyses hold and fails a run that shows a
  violation, but ``make hold-probe`` shows that it misses a capture clock 12 LUTs late and flags
  the mirrored pair instead (design review X1). The crossing report checks the least routed delay
  of the crossings between outputs of one PLL against lower bounds. Crossings between PLLs and
  into ``clk_eth`` have none. In run ZA every least delay met its lower bound (0.85 to 1.10 ns
  against 0), and nextpnr reported no hold violation.

Function and latency
~~~~~~~~~~~~~~~~~~~~

- **The accept register and the crossing phase's falling-edge registers have one routed figure.**
  In the image the accept register loads 12.5 ns after the ``clk_xing`` edge that launches it, and
  the crossing phase samples on the falling edge (O1). Run ZA gave 2.11 ns against 7.0 and 2.99
  and 2.91 ns against 3.7 (crossing list). Design review X2, the load on the launch
  edge, belongs to the 120 MHz structure only. A capture one cycle later for that structure, with
  a testbench that skews ``clk_proc`` by up to 2 ns against ``clk_xing``, was built and passed but
  is not in the image's history, because that structure is no longer built.
- **PLL_LL's lead rests on one timing corner.** The lead of 4.43 ns cancels nextpnr's routed delay
  of frame clock 0 through general routing to PLL_LL (design review P1) at one corner. Its change
  over voltage and temperature is not known, and each 0.1 ns of it comes off the accept window
  margins (1.0 and 0.8 ns) and the arming margin (4.35 ns). Every run now binds the probe's route,
  which the lead leaves at -0.34 ns (speed 8) and +0.24 ns (speed 7), and ``flow/pnr.sh`` fails a
  routed run outside 0.5 ns (design review X19). Run ZA predates the bound route and leaves 1.17
  ns at grade 7. With the bound route the image has routed once, at grade 7 (run ZB), and not yet
  at grade 8. The lead also assumes that PLL_LL's dividers hold their programmed phase
  against the feedback output, which was not read from a data sheet. Putting every clock on PLL_UL
  would remove the route and was tried in a probe only.
- **Lost-clock recovery rests on an assumed PLL lock time.** The recovery budget of the
  specification is 83.2 us against 100 us with the assumed 50 us lock, and holds for a lock time up
  to 66.8 us. The top-level divider-phase scenario measured every group valid 70.2 to 76.4 us
  after the return of frame clock 0 over 21 relocks (``make -f flow/rx.mk rx-recovery``, commit
  53e7134). The device's lock time was not read from its data sheet.
- **A replayed loop of good crossings passes the sequence check in part.** A link device that
  replays a loop of eight or more crossings with good CRCs meets the free-running 6-bit expected
  number in a run of eight once every 64 crossings, so three stale crossings of every 64 pass the
  five-crossing acceptance run (found with the model, review cases record). A stopped word clock
  cannot cause this, because the handover buffer holds four entries.
- **Records at a processing reset.** The writes of crossings that started before a processing
  reset, and the next two, are not trusted, so their accepts get reason 2 although the records
  were written after the reset. Those records are not valid anyway while the groups realign.
- **The group-ok queue rests on the order of the data path.** Each record's group flags are read
  from a queue whose pointers count ``hv_valid`` and ``fa_valid``. A crossing that entered the
  crossbar and never left the filter would shift every later record's flags until the next
  processing reset. No such case is known, and the simulation assertion has not fired in the
  scenarios run, but the hardware has no check of its own.
- **The output stop hold rests on the PLL_LL lock.** A stop of clk_out shorter than the
  ``clk_eth`` detector can see is covered only because PLL_LL drops its lock no later than its
  outputs stop, which the PLL model does and hardware must confirm. A lock glitch too short for
  the supervisor to see keeps the output idle until the next path down and up.
- **Two failed groups on one side** cannot be told from a bad CLKDIVF phase, so that side
  restarts every 50 us and counts each restart in ``RETRY_COUNT``. On the left side this keeps the
  path down although the right side's groups could pass.
- **The receive-group testbench realigns by the 120 MHz reader only.** In ``tb_rx`` the
  realign request of the 80 MHz reader, the image's structure, is left open, so its group check
  realign is shown only by the top-level scenarios ``sequence_jump`` and ``check_lane_stuck``.
- **The bus-requested receive reset lasts 8 us** whatever the host writes, so a request sent
  within 8 us of it gets no answer and must be repeated.
- **The filter's copy status after a processing reset.** The copy-loaded bit and the number of
  the last copied set clear, although the inactive bank keeps the copy. The filter interface
  lists the copy engine as cleared. The filter array's simulation-only swap assertion can also
  fire falsely when a bc reset falls between the register side's check and the swap, with a
  target of 0 or 1.
- **rx-lockstep needs a new reference.** ``make -f flow/rx.mk rx-lockstep`` (outside CI) fails
  against its reference of commit 53e7134 from the first step, as intended, because the tap
  settling and the eye choice changed (D7).
- **A frame cut by a ``clk_out`` stop reaches the link device in part.** Slots 0 and 1 have
  left before the stop and slots 2 and 3 go out idle, so the link device takes that crossing with
  zero upper codes. No slot leaves on the fallback clock. The top-level output monitor does not
  check for a gap inside a frame, so the fix is shown by the output unit test only.
- **Lane copies across a band edge and one more crossing after a processing reset.** Two of the
  eight lane copies feed columns in two bands (design review X11). After a processing reset one more
  crossing than before can pass the 16-crossing clear in half of the reset phases, because the
  crossings reach the filter a cycle later (X12); the latency is unchanged.
- **Handshake buses without a valid bit.** The monitor's request bus can pass an all-zero request
  after an Ethernet reset, found by reading the code and not tested. In the image an Ethernet reset
  comes only from the lock of PLL_LR and resets the processing domain with it, and no top-level
  scenario resets ``clk_eth`` alone.
- **The fallback switch in mux mode** can switch between two running clocks when the PLL keeps its
  outputs after losing its reference; the output is disarmed by then, but a runt pulse could upset
  the output domain's counters. The part's behaviour is not known to us.
- **The accept count in clk_eth** counts a pin held for n crossings as n accepts from its high
  time, which holds while the pulse width is within 5 ns of n crossings (assumed figure for the
  trigger interface) and for bursts below about 2,000 crossings at 100 ppm.
- **Accepts still queued in the builder at a clock stop lose their data.** Their records were
  complete, but the queue is lost with the processing domain, so they get empty events of reason 5
  as the specification's Readout section sets out. With the queue empty this costs the accepts of
  the last 0.75 us before the stop. A burst costs every accept whose event is due after the stop,
  at 525 ns per event.

Verification
~~~~~~~~~~~~

- **Top-level scenarios at grade 7:** both grades build the same RTL, so the CI list simulates the
  grade 7 image as well, and the grade 7 subset left CI. The speed grade changes timing only, which
  no simulation covers.
- **Review-finding scenarios:** ten scenarios were added for review findings that no test covered
  (a 1 ms outage at 400 kHz of accepts, accepts after each kind of reset with the stale-record
  reason required, group 3 failing on accepted rows, a histogram fill read over RGMII, and the
  time from the clock return to the first valid frame). ``reset_accepts_xing`` found a design
  fault: accepts during a reset of the crossing clock's domain alone were counted in ``clk_eth``
  but never captured, so four accepts had no event and every later event carried the record of
  the accept four places later. The readout now closes while that domain is reset, and the scenario
  passes.
- **Short crossing resets and one-clock stalls.** Two register writes back to back hold the
  crossing reset for at least 7.7 crossings, so holds of 1 to 7 crossings are not run at the top
  level (``tb_labels`` runs 1 to 30 at unit level). The output testbench's clock stalls run only in
  the image's one-clock form, not the 120 MHz buffered form.
- **The recovery_time figure of the scenario record is older.** ``runs/top_scenarios.rst`` gives
  72.8 us to the first valid frame; the scenario now measures 75.66 us, on the RTL before and
  after the supervisor change alike, which is still within the 100 us limit. The cause of the
  difference was not traced.
- **No top-level access lands in the first cycle after a reset ends**, except the request of
  rx_reset_release after the receive reset (the RGMII path places the others about 15
  ``clk_eth`` cycles later). The reset-edge unit testbenches present a transfer in the
  last cycle of each reset and in the first cycles after it, for the register decoder, the
  handshake buses, pages 1 to 7, the realign pulses into the word clocks, both handovers, the
  event FIFO and the accept capture. Pages 0 and 8 have no crossing. At a word reset the
  handover's write side is tested only with a model writer.
- **Three scenarios predict their reasons from the builder's schedule,** not from the design.
  accept_clock_loss, clock_outage_1ms and reset_accepts_relock give every accept before the stop
  the reasons of its due time, and an event due within 60 ns after the stop may take either
  outcome. The rows of accept_clock_loss (12 crossings apart) and of clock_outage_1ms (16 apart,
  with the regular accepts) queue past the stop. The builder commits 12.5 ns ahead of the
  schedule's 750.0 ns, which the 60 ns band covers. With the 120 MHz structure's schedule the image
  fails accept_clock_loss and clock_outage_1ms on a required built event, and with the first commit
  taken 1 us late both fail on a built event where reason 5 is required. The reason-5 side is not
  shown to fail on a bad design, because no planted fault builds an event after the processing
  clock stops.
- **Line coverage** is 95.8% (3,470 of 3,621 RTL lines, 52 CI scenarios) on the RTL of commit
  f7fb5f7 (``runs/coverage.rst``, working tree). The largest blocks left are in the calibration averaging, the receive
  group's alignment search and the clock generator's lock handling. ICMP echo, the register bus
  time-out and damaged frames are sent only by the Ethernet unit testbench, and the PHY reset is
  not checked.
- **The empty start of the saturation scenario is not explained by the testbench or the
  design.** In the coverage run of commit 6720487 the scenario left an empty log and failed, and
  it passed when run again. With zero start values the simulation is single-threaded and takes its
  random skews from a fixed seed, so it writes the same log for the same arguments, and every way
  it can end (a hang, a crash, an assertion, a kill or a silent exit) leaves the exit line that the
  runner of that time appended. Of the endings we forced on that runner, only a failed log write
  (a full file system) and a failed fork of the scenario's job (a process limit) leave no log
  lines and no coverage file. The machine's state during that run was not recorded, so the cause
  lies in the machine but which of the two it was is not shown. The runner now names a log
  without its own start line as not written and a missing log as a job that did not start, with
  the free space, and ``tb-runner-bad`` checks those lines (run record "Saturation with random
  start values").
- **Random start values are run on the saturation scenario only.** ``tb-ci`` runs it twice more with
  every variable random at start (Verilator seeds 3 and 7), and the other scenarios and the coverage
  run use zero start values. These runs failed on one to three output frames before any PLL locks
  until the ODDRX1F model started cleared. The IDDRX1F model of the RGMII receive pins still holds
  random values until its first clock edge.
- **A plant that only an RTL assertion notices counts as missed.** The reset plant loops
  (``rx-reset-plant`` and the others of their kind) count a plant as caught only where the
  testbench prints its own failing result line. ``rx-reset-plant`` now runs past Verilator's
  first assertion error, because the receive reader's assertions stopped the ``start`` plant's
  run before its result line and the plant showed as missed although the testbench's checks had
  failed. The other plant loops keep Verilator's default and were not checked for the same case.
- **Handshake bus resets shorter than four cycles.** In the split-take testbench, resets of three
  cycles of the slower clock lost or doubled the first word after a source reset, in the split
  and the plain form alike, and four cycles were enough. The image's domain resets are longer,
  but no document gives the minimum.
- **A take in the first two source cycles of a destination reset is lost.** ``busy_src`` then
  falls and the word never arrives, in both forms. The crossbar page sends its maps again after a
  processing reset, so the map bus is covered, and the other users were not checked for it.
- **The split take's early toggle is not seen on the map bus's clocks.** The image does not use
  the split take. In its testbench a plant that toggles the request
  on the take instead of its copies is caught only on a bus with a slow source and one load enable
  (25.0 to 8.0 ns). On the map bus's clocks the destination always sees the toggle after the held
  word, and only the handshake bus bound of the crossing report would notice a change of the
  routing.
- **The handshake bus plants are broken in part.** ``make test-top-plant`` (outside CI) fails
  before it simulates: its source-side plant looks for a reset block that ``cdc_bus`` has not had
  since the valid bit was added, so that testbench's source-reset cases are not shown to fail on a
  bad design. A replacement that keeps the request toggle through a source reset taken while a
  load is requested was tried and the testbench passed it (60 checks, 0 errors), so the plant
  was not changed. The decoder plant and ``test-cdc-copies-plant`` are caught.
- **The four-state run** (``make tb-xcheck``, outside CI) arms the path, sends register requests,
  an accept and a processing and an output reset, and shows no unknown on any output pin up to
  61.4 us (966 frames). Busy falls twice and rises once, last falling at 50.7 us, once the event
  FIFO is cleared by the Ethernet reset and after the processing reset (design review D6). The run
  passes on the RTL of 559ffaa (release 1.0) and of a24612b with the same figures, and on that of
  8211778, whose handshake snapshot words start unknown, with 971 frames and Busy last falling at
  50.748 us. On the RTL of 593469c and of f7fb5f7 it sent 965 frames with Busy last falling at
  50.676 us (working tree).
- **The gate-level smoke test** (``make tb-gate``, outside CI) passed on the netlists of commits
  559ffaa (``runs/coverage.rst``, and release 1.0), a24612b, 8211778, 47e4404, 593469c and f7fb5f7. It
  covers one scenario.
- **The full-length rate run** (``make tb-long``, outside CI) compares 9,901 of 10,001 events at
  384.6 kHz with no error on the RTL of commits f7fb5f7, 593469c and 47e4404, 56f9fe8 and 559ffaa, in release 1.0, on commit 2d13d89,
  whose RTL is that of a24612b, and on commits 9a9c255 and 8211778 (``runs/rate_run.rst``). Busy never rises
  in it, events on the first three rows of a replay are not compared, and it uses one Poisson
  stream.
- **CI takes up to 20 minutes beside place-and-route runs.** Clean clones of commits 201d666 and
  084d8d5 ran ``.ci/run`` in 19.1 and 19.2 minutes beside six to eight place-and-route runs, one of
  5f344d9 in 14.7 minutes on a quiet machine. The receive fault plant F01 runs the whole
  receive-group testbench and took 738 and 760 s of its 1,500 s limit beside them and 635 s alone. One of 1f08845 timed F01 out at the earlier 900 s
  limit beside six place-and-route runs and the rate run.

Interfaces and assumptions
~~~~~~~~~~~~~~~~~~~~~~~~~~

- **RGMII receive margin** is 0.8 ns less the RXC clock-network delay, which nextpnr does not
  report.
- **Assumed primitive behaviour:** IDDR71B bit order and word boundary, DELAYF tap step (25 ps),
  DCSC select coding, PLL lock time and the cleared ODDRX1F registers after configuration are
  assumed, not read from a data sheet, and no hardware was run.
- **Bank 8 at 1.5 V** powers the configuration pins, so the configuration flash must run at 1.5 V,
  and pin WRITEN cannot carry a trigger line.
- **Sent UDP checksums are zero** and received ones are not checked.

Size
~~~~

- **LUT use is above the estimate:** the landed image packs into 60,509 logic cells (72% of the
  device) and 40,045 flip-flops (run Y), from 32,880 LUT4, 9,755 CCU2C and 760 DPR16X4, against
  45,500 LUTs. Carry cells take about a third of the logic cells (the filter's transposed sums 4,256
  CCU2C, the selection bounds 2,528). The crossbar's lane multiplexer is left to synthesis (12,256
  LUT4 against 5,500 planned), because the hand-built trees of 17 and 18 LUT4 per bit routed worse
  (run AT), and synthesis with wide multiplexers allowed gave 32,948 LUT4 and 4,711 PFUMX, no fewer
  cells. The lane copies of the two-stage crossbar add 3,111 flip-flops. The DSP blocks' adders
  (ALU54B) could take the filter's sums out of the fabric, but the timing database that nextpnr
  uses has no entry for ALU54B, so those paths would go untimed. The 146 EBRs used equal the
  requirements' total.
