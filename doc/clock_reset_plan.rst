Clock and reset plan
====================

Four PLLs make every clock of the image. PLL_UL and PLL_UR make the capture
edge clocks of the left and right sides from frame clocks 0 and 2. PLL_LL
makes the crossing, processing and output clocks from frame clock 0, which
makes group 0 the master group. PLL_LR makes the Ethernet clock and the
output fallback clock from the 25 MHz oscillator, so it is the only PLL whose
reference never stops. All of them are instantiated in ``rtl/top/clock_gen.sv``.

Clocks
------

============  ==========  ==========================================  ==========================================
Clock         Frequency   Source                                      Drives
============  ==========  ==========================================  ==========================================
clk_edge      280 MHz     PLL_UL / PLL_UR CLKOP, ECLKBRIDGECS,        IDDR71B ECLK only
                          one ECLKSYNCB per side
clk_word_l/r  80 MHz      CLKDIVF ``DIV="3.5"`` of the side's         capture, alignment, CRC, handover write
                          edge clock
clk_xing      40 MHz      PLL_LL CLKOP                                crossing number, accept and bc reset pins
clk_proc      80 MHz      clk_out itself                              handover read, crossbar, filter,
                                                                      selection, readout write side,
                                                                      histograms
clk_out       80 MHz      PLL_LL CLKOS2 through DCSC                  output stage, framer
clk_out90     80 MHz      PLL_LL CLKOS3 through the second DCSC       forwarded clock lines
clk_eth       125 MHz     PLL_LR CLKOP                                MAC, register bus, every register page,
                                                                      supervisor, busy pin
clk_eth90     125 MHz     PLL_LR CLKOS                                RGMII TXC
fallback      75 MHz      PLL_LR CLKOS2 / CLKOS3                      clk_out / clk_out90 while frame clock 0
                                                                      is lost
clk_rx        125 MHz     RGMII RXC pin                               MAC receive side
============  ==========  ==========================================  ==========================================

clk_proc is clk_out itself (``PROC80=1``), so processing runs at 80 MHz with
two slots per crossing and the output handover is a delay line in one clock.
PLL_LL CLKOS runs at 40 MHz and only feeds the PLL back, so that the three
clocks can lead it (below). The same netlist is built for both speed grades.
The 120 MHz structure, which ran clk_proc from CLKOS, is kept in the RTL behind
``PROC80=0`` and is not built (specification, 120 MHz structure).

PLL settings
------------

A zero-phase output has ``CPHASE = DIV - 1``. A phase offset adds whole VCO
periods to CPHASE and eighths of a VCO period in FPHASE.

========  =========  ========  =========  =======  ================================================
PLL       Reference  CLKI_DIV  CLKFB_DIV  VCO      Outputs (DIV, CPHASE, FPHASE)
========  =========  ========  =========  =======  ================================================
PLL_UL    40 MHz     1         7          560 MHz  CLKOP 280 MHz (2, 1, 0), fed back
PLL_UR    40 MHz     1         7          560 MHz  CLKOP 280 MHz (2, 1, 0), fed back
PLL_LL    40 MHz     1         1          480 MHz  CLKOS 40 MHz (12, 11, 0), fed back;
                                                   CLKOP 40 MHz (12, 20, 7); CLKOS2 80 MHz (6, 8, 7);
                                                   CLKOS3 80 MHz at 90 degrees (6, 10, 3), all three
                                                   led by 17 eighths of a VCO period
PLL_LR    25 MHz     1         5          750 MHz  CLKOP 125 MHz (6, 5, 0), fed back;
                                                   CLKOS 125 MHz at 90 degrees (6, 6, 4);
                                                   CLKOS2 75 MHz (10, 9, 0);
                                                   CLKOS3 75 MHz at 90 degrees (10, 11, 4)
========  =========  ========  =========  =======  ================================================

Because PLL_LL feeds back a 40 MHz output, that output is phase-aligned to
frame clock 0 as it arrives at the PLL, and every edge of clk_xing, clk_proc
and clk_out falls on a VCO edge at a fixed phase from it. Frame clock 0 reaches
PLL_LL through general routing, 4.09 ns (speed 8) and 4.67 ns (speed 7) after
it reaches PLL_UL on the dedicated input, over the route that every run binds
before routing (below). PLL_LL feeds back CLKOS and leads clk_xing, clk_out and
clk_out90 by 17 eighths of a VCO period (4.43 ns), so they stand against frame
clock 0 at the pin as the plan has it, -0.34 ns off at speed 8 and +0.24 ns at
speed 7, within the 0.5 ns that the accept windows and the arming margin allow.
The 120 MHz structure uses every output and keeps the lag. The specification
(section Clocks) gives the routes and the settings, and ``make -f
flow/clocks.mk clock-probe`` measures the routes and checks the lead against
them.

Frame clock route
~~~~~~~~~~~~~~~~~

The lead cancels one route only, and router2 picks the route from the
placement around it. In the first routed image (run ZA, seed 2) it took 19
general wires at grade 8 and 22 at grade 7, where the probe design took 17:

=======================  =====  =======  ==========  ==========
Route into PLL_LL        Speed  General  Difference  Left after
                                wires                the lead
=======================  =====  =======  ==========  ==========
Run ZA, grade 8 image    8      19       4.756 ns    +0.329 ns
Run ZA, grade 7 image    7      22       5.599 ns    +1.172 ns
Bound route              8      17       4.090 ns    -0.337 ns
Bound route              7      17       4.668 ns    +0.241 ns
=======================  =====  =======  ==========  ==========

The difference is the route into PLL_LL less the 0.25 ns into PLL_UL. The
grade 7 image therefore missed the 0.5 ns by 0.67 ns (design review X19).

We now bind the probe's route in every run, so the lead of 4.43 ns stays as it
was:

- ``flow/frame_clock_route.py`` runs as nextpnr's pre-route script. It finds
  the net on the CLKI of the PLLs at EHXPLL_LL and EHXPLL_UL, checks that it
  runs from the pad of link_frame[0], and binds both of its arcs at locked
  strength: the 26 wires into PLL_LL (17 general, down column 2 to the PLL's
  reference select) and the 6 wires of PLL_UL's dedicated input.
- router2 keeps a wire bound above placer strength away from every other net
  and leaves an arc whose route is complete, so the net stays as bound. With
  run ZA's grade 7 route bound in the probe design instead of its own, router2
  kept those 31 wires as they were.
- We bound the PLL_LL arc alone at first. On the image's seed 2 placement
  router2 kept it, but took PLL_UL's arc off it at X1/Y11 over 3 general wires
  (0.61 ns instead of 0.25), because the image's nets may search 8 tiles
  beyond their box. The check below refused that run, and both arcs have been
  bound since.
- No wire between the pad and the PLL pin is a cell pin, so no placement can
  take one. The script checks this, and it stops the run before routing if a
  wire is already taken or a pip is missing (``make -f flow/clocks.mk
  frame-route-bad``).
- After routing, ``flow/pnr.sh`` times the routed design's arcs into the PLLs
  with nextpnr at the run's speed grade and no design of its own
  (``flow/clock_probe_routes.py``), and ``flow/clock_probe.py --image`` fails
  the run when what the lead leaves is outside 0.5 ns, or when no route was
  bound. The lead is taken from the routed design's own PLL_LL settings.

The check fails on run ZA's grade 7 design (+1.172 ns) and passes on the
probe's routed designs at both grades. Run ZA's grade 8 design passes the
timing (+0.329 ns) but fails because its route was not bound. With both arcs
bound, the image's seed 2 placement routed at grade 7 with the net exactly as
bound, and the check passed at +0.241 ns (full-size run record, run ZB). No
full-size run at grade 8 has routed with the bound route.

Edge clocks
-----------

Each side's PLL output enters its ECLKBRIDGECS on both inputs and leaves
through the bridge's own ECLKSYNCB. nextpnr then buffers that one edge clock
onto both banks of the side (banks 7 and 6, or 2 and 3), so the two groups of
a side see the same phase, and one CLKDIVF per side makes the side's word
clock for both. We tried one ECLKSYNCB per bank first; nextpnr places every
ECLKSYNCB fed by a bridge on the bridge's own sync cell, so the two collided.

Crossing phase
--------------

The crossing domain toggles ``xing_toggle`` and counts ``xnum`` once per
crossing. The processing and the output units each take both in a single
register on the falling edge of clk_out (``crossing_phase``) and copy it onto
the next rising edge, where the toggle's edge gives ``xing_start`` in slot 0 and the crossing
number for the whole crossing. A synchronizer here could move the crossing
start by a cycle after a relock, so we use one register and bound its routed
delay on both sides instead (see the crossing list).

The falling edge is used because one rising edge of each reading clock
coincides with the clk_xing edge that launches the toggle. clk_out lags
clk_xing by the DCSC and the insertion delay that the PLL does not compensate
(2.0 ns assumed), and the toggle reached its registers in 1.72 to 2.24 ns in
the routed runs, so a rising-edge register could take the toggle at the
coincident edge or one cycle later. The crossing start, the read slots and the
latency would then move by a cycle. The falling edge comes half a cycle after
the launch and half a cycle before the next one:

======================  ============  ==============  ================  ===========
Reading clock           Period        Falling edge    Rising-edge copy  Slot 0
======================  ============  ==============  ================  ===========
clk_out (and clk_proc)  12.5 ns       6.25 ns         12.5 ns           25.0 ns
======================  ============  ==============  ================  ===========

Times count from the clk_xing edge with no lag, and a lagging reading clock
moves all of them by its lag. Slot 0 falls where the rising-edge register put
it when the toggle arrived after the coincident edge, so every read slot and
the latency of 162.5 ns stay as they were. The copy onto the rising edge is a
half-cycle path inside the reading clock, which nextpnr times. The register
takes no crossing start until three rising edges have passed after its reset,
because a release just before a rising edge lets that edge copy the reset
value of the falling-edge register.

The external bc reset line clears ``xnum`` at the next crossing, and the
accept pin is sampled on clk_xing, which fixes the crossing it refers to.

A reset of the crossing domain stops the toggle and clears ``xnum`` on a
clk_xing edge, two edges after the reset is asserted, through a two-register
synchronizer (``run_sync``) of its own. Neither takes the domain's
asynchronous reset, because the falling-edge registers take them at any time,
and an asynchronous clear of a high toggle would be an edge that starts a
crossing labelled 0 in the middle of a crossing. The release is synchronous
already, and the first crossing start after it carries number 1, three
clk_xing edges after the release. Only ``rst_xing_lock``, asserted while
PLL_LL is unlocked, clears both at once. It gives the toggle a defined start,
and any crossing start that it makes is not used, because the same lock holds
the processing domain in reset and the output in its stop hold.

Resets
------

Every domain has its own reset, asserted at once and released on the second
edge of its own clock by ``reset_sync``. In the Ethernet, processing and word
domains that register drives only registered copies of the reset (below), so
their logic is released on the third edge. The Ethernet domain depends only on
PLL_LR, so registers, the supervisor and busy stay up whatever the link does.

==========  ===========  ===========================================================
Domain      Clock        Reset asserted by
==========  ===========  ===========================================================
eth         clk_eth      PLL_LR not locked
xing        clk_xing     PLL_LL not locked, supervisor path hold, DOMAIN_RESET bit 0
proc        clk_proc     PLL_LL not locked, supervisor path hold, DOMAIN_RESET bit 1
out         clk_out      PLL_LR not locked, DOMAIN_RESET bit 2
word_l      clk_word_l   PLL_UL not locked, left restart hold, DOMAIN_RESET bit 3
word_r      clk_word_r   PLL_UR not locked, right restart hold, DOMAIN_RESET bit 4
rx          clk_rx       eth reset, DOMAIN_RESET bit 5 (8 us, ends by itself)
==========  ===========  ===========================================================

A reset of one domain alone does the following at the top level.

- xing clears the crossing number and the accept sampling. The processing and
  output domains see the crossings of the first two clk_xing edges after the
  assertion, with their own numbers, and then no crossing start until the
  reset is released. The output sends idle from then until ``LAT_OUT``
  crossings after the first start.
- proc clears the handover reader, crossbar, filter history, selection and the
  record writer. The filter treats every sample before the reset as bad and
  clears the samples of the 16 crossings until the bank in use is restored, so
  the first 19 windows after the reset give code zero.
- out clears the output handover and framer; the lines send idle and the
  forwarded clock keeps toggling. The output crossing phase restarts with the
  domain, so the first ``LAT_OUT`` crossings after the release go out idle.
- word_l or word_r clears the capture and alignment of that side; its groups
  fail the per-crossing check until realigned.
- rx clears the RGMII receive side and both sides of the receive FIFO, so
  frames that arrive during it are lost. A frame that it cuts short is counted
  as a frame check error, and the next frame is received normally. Every
  request reaches the bus through this domain, so a request can start the
  reset but none could end it. A write of bit 5 therefore resets the domain
  for 1,000 ``clk_eth`` cycles (8 us), and the reset ends by itself.
- A register access to a page whose logic is in reset answers with an error
  (each page checks its own domain), and page 0 shows every domain's reset in
  DOMAIN_IN_RESET.

The Ethernet domain cannot be reset from the bus, because that would cut the
bus itself.

Reset copies
~~~~~~~~~~~~

nextpnr times the reset input of a flip-flop like a data input, so a reset net
that reaches thousands of flip-flops across the die becomes one of the longest
routes of its clock. In the full-size run record the Ethernet reset into logic
far away took 14.3 ns of routing against a period of 8 ns. Each large domain
therefore gives every unit or region its own copy (``copy_reset``). A copy is a
register with the domain's asynchronous reset source on its reset input and the
``reset_sync`` output on its data input, so every copy is asserted with the
source and released one cycle after the root, all in the same cycle. The root
drives nothing but the copies.

A unit whose registers are spread over the die takes several copies. The
receive handover reader keeps its read strobe on ``rst_proc[1]`` and gives the
arming, check and counters of each receive group a copy of its own, because the
one copy for all four groups reached the corners of the die and took 16.9 ns of
the 12.5 ns ``clk_proc`` cycle in run ZF.

Because all copies of a domain leave reset together, the rules of the
specification hold exactly as with one reset net:

- ``DOMAIN_IN_RESET`` takes the processing bit from ``rst_proc[0]`` and each
  word side's bit from its first group copy, so it shows a domain in reset until
  its logic is released.
- Every register page refuses an access while its own domain's copy is seen in
  reset. The decoder, the pages and the Ethernet block are released in one
  ``clk_eth`` cycle, so no page answers while another is still held.
- Nothing counts from a particular release cycle of the Ethernet reset outside
  its own domain. The other domains are held by their PLL locks or by the
  supervisor, and the receive reset takes ``rst_eth[13]`` as an asynchronous
  source. Inside the domain every count (PHY reset, supervisor timers, the
  recovery time) moves by the same cycle.

The copies and their loads are given below as TRELLIS_FF cells whose reset
input is on each net, in the synthesized netlist of the image. Where a row
holds several copies, its units and loads run from the lowest bit up. The
counts leave out the RST inputs of the receive groups' IDDR71B cells and of the
RGMII transmit ODDRX1F cells, which take copies too. ``make reset-loads``
compares both tables of this section with the netlist and fails on any count
that differs and on any copy or root that only one of them has. Its script,
``flow/reset_loads.py``, also prints the rows afresh. CI runs the check on the
netlist that it synthesizes, after packing.

.. list-table::
   :header-rows: 1
   :widths: 10 26 50 14

   * - Domain
     - Copy
     - Units served
     - Loads
   * - eth
     - ``rst_eth[0]``
     - supervisor, frequency meters, lock, group and status synchronizers, output reset hold
     - 371
   * - eth
     - ``rst_eth[1]``
     - register decoder
     - 67
   * - eth
     - ``rst_eth[2]``
     - page 0
     - 240
   * - eth
     - ``rst_eth[3]``
     - page 3 (filter)
     - 118
   * - eth
     - ``rst_eth[5:4]``
     - page 2 (crossbar): page and status, map transfer
     - 459, 323
   * - eth
     - ``rst_eth[6]``
     - page 4 (selection)
     - 227
   * - eth
     - ``rst_eth[7]``
     - page 5 (output)
     - 150
   * - eth
     - ``rst_eth[10:8]``
     - page 1 (receive): page and the reader snapshot's handshake, the snapshot handshakes of groups
       0 and 1, of groups 2 and 3 (the snapshot words themselves have no reset)
     - 77, 24, 24
   * - eth
     - ``rst_eth[11]``
     - readout, ``clk_eth`` side and page 6, and the event FIFO's pointers on both sides (the
       ``clk_proc`` side through a reset synchronizer of its own)
     - 425
   * - eth
     - ``rst_eth[12]``
     - monitor, ``clk_eth`` side and page 7
     - 558
   * - eth
     - ``rst_eth[15:13]``
     - Ethernet: receive, MAC and control, event frames and transmitter, page 8 and MDIO
     - 632, 454, 511
   * - proc
     - ``rst_proc[0]``
     - crossing phase, arming, group validity queue
     - 129
   * - proc
     - ``rst_proc[1]``
     - receive handover reader: read strobe, read number and missed-read count
     - 39
   * - proc
     - ``rst_proc_group[3:0]``
     - receive handover reader: arming, check, counters, read strobe copy and the four copies of
       ``hv_ok`` of groups 0 to 3
     - 160, 160, 160, 160
   * - proc
     - ``rst_proc[2]``
     - crossbar
     - 46
   * - proc
     - ``rst_proc[3]``
     - filter array control, label and flags, the three write step copies and the three band
       copies of the bank state
     - 272
   * - proc
     - ``rst_proc[11]``
     - ``clk_proc`` side of page 3 (filter)
     - 130
   * - proc
     - ``rst_filter_cells[11:0]``
     - supercells 0 to 2, 3 to 5, 6 and 7, 8 to 10 (band 0), 11 to 13, 14 and 15, 16 to 18, 19 to 21
       (band 1), 22 and 23, 24 to 26, 27 to 29, 30 and 31 (band 2)
     - 615, 615, 410, 615, 615, 410, 615, 615, 410, 615, 615, 410
   * - proc
     - ``rst_proc[4]``
     - selection, with the 32 copies of its valid pulse
     - 74
   * - proc
     - ``rst_proc[5]``
     - output handover, the written flag of each group's held entry
     - 4
   * - proc
     - ``rst_proc[8:6]``
     - ``clk_proc`` sides of pages 2 (with the eight load copies of the map handshake), 4 and 1
     - 454, 133, 534
   * - proc
     - ``rst_proc[9]``
     - readout
     - 500
   * - proc
     - ``rst_proc[10]``
     - monitor
     - 701
   * - word_l
     - ``rst_word_group[1:0]``
     - receive groups 0 and 1, each with its page 1 snapshot
     - 389, 390
   * - word_r
     - ``rst_word_group[3:2]``
     - receive groups 2 and 3, each with its page 1 snapshot
     - 389, 390

Each root drives the data inputs of its copies and nothing else, so its own
count is zero. The crossing, output and receive resets are single nets, and a
few units take an Ethernet copy through a reset synchronizer of their own.

.. list-table::
   :header-rows: 1
   :widths: 10 26 50 14

   * - Domain
     - Net
     - Units served
     - Loads
   * - eth
     - ``rst_eth_root``
     - the copies ``rst_eth[15:0]``
     - 0
   * - proc
     - ``rst_proc_root``
     - the copies ``rst_proc[11:0]``, ``rst_filter_cells[11:0]`` and ``rst_proc_group[3:0]``
     - 0
   * - word_l
     - ``rst_word_l_root``
     - the copies ``rst_word_group[1:0]``
     - 0
   * - word_r
     - ``rst_word_r_root``
     - the copies ``rst_word_group[3:2]``
     - 0
   * - xing
     - ``rst_xing``
     - pin registers and accept sampling (the crossing number stops through its own synchronizer)
     - 68
   * - xing
     - ``rst_xing_lock``
     - crossing toggle and number, cleared at once while PLL_LL is unlocked
     - 33
   * - out
     - ``rst_out``
     - output handover and framer, arming synchronizer of page 5
     - 282
   * - rx
     - ``rst_rx``
     - RGMII receive side, write side of the receive FIFO
     - 25
   * - eth
     - ``eth.rst_rx_eth``
     - read side of the receive FIFO, from ``rst_eth[13]``
     - 40
   * - proc
     - ``readout_unit.fifo.rst_write``
     - ``clk_proc`` side of the event FIFO, from ``rst_eth[11]``
     - 76
   * - word_l
     - ``meter_word_l.rst_watch``
     - quarter-rate divider of the left word clock's meter, from ``rst_eth[0]``
     - 2
   * - word_r
     - ``meter_word_r.rst_watch``
     - quarter-rate divider of the right word clock's meter, from ``rst_eth[0]``
     - 2
   * - xing
     - ``meter_xing.rst_watch``
     - quarter-rate divider of the crossing clock's meter, from ``rst_eth[0]``
     - 2
   * - out
     - ``output_page.rst_toggle``
     - ``clk_out`` toggle that page 5 watches for a stopped output clock, from ``rst_eth[7]``
     - 1

Before the copies the Ethernet root reached 5,316 flip-flops, the filter's
processing copy 4,991 and each word root 1,606. The synchronous clears are
single nets too, the largest of which is the monitor's calibration start (896
in an earlier netlist, in ``clk_proc``). A supercell has 203 flip-flops on its
reset, so the image takes 12 supercell copies (``CELL_RESETS``) with two or
three neighbours of one band each, and the placer puts the copy register itself, which the
floorplan leaves free, beside them. The 120 MHz structure, with 142 flip-flops
per supercell, takes 9 copies of three or four supercells.

Lost clocks and recovery
------------------------

The supervisor (``rtl/top/supervisor.sv``) runs in clk_eth. It watches the
locks of PLL_UL, PLL_UR and PLL_LL, the word clocks and clk_xing against
clk_eth (windows of 256 cycles, 2.048 us, with 41 or 20 quarter-rate edges
expected, and a clock is taken as stopped after 32 cycles without an edge),
the groups' alignment and the processing side's per-crossing check. The
quarter-rate divider of each meter runs on the watched clock and is cleared
only by the Ethernet reset, through a reset synchronizer of its own, so it
keeps counting while the watched domain is held in reset. Each side
has its own restart sequence, and the master path follows the left side.

When frame clock 0 stops, the left side goes down: its edge clock is stopped,
its divider is reset, clk_out and clk_out90 switch to the 75 MHz fallback, the
crossing and processing domains are held in reset and busy is raised. The
switch to the fallback runs in mux mode because the old clock may already be
stopped; the switch back runs glitch-free because both clocks run. The DCSC
of clk_out90 takes its select two clk_eth cycles (16 ns) after that of
clk_out, in both directions. A stopped clk_out leaves the data cells holding
the last slot sent, and in mux mode clk_out90 could otherwise give the clock
lines a fallback edge before the first fallback edge of clk_out had loaded the
idle inputs. The DCSC
select coding (SEL0 high, SEL1 low selects CLK1) is assumed, as the usage guide
section on the DCS could not be read; the behavioural model in ``sim/prims``
makes the same assumption, so hardware must confirm it.

When the clocks return, recovery runs in this order.

1. Wait for PLL_UL and PLL_LL (PLL_UR on the right) to stay locked for 250
   cycles (2 us).
2. Stop the edge clock (ECLKSYNCB STOP) and reset the divider, 16 clk_eth
   cycles each, then release the divider while the edge clock is still stopped,
   and start the edge clock. Every divider of the side then starts on one edge.
3. Release the word domains and wait for the word clock to measure right and
   for both groups to align, or from 30 us on for one of them. With no group
   aligned after 50 us the side starts over and RETRY_COUNT counts it.
4. Release the crossing and processing domains and switch the output clock
   back, wait 64 cycles, arm the handovers, and wait for the first good
   crossings of every aligned group of an up side, at least one group
   (timeout 20 us).
5. Report the path up; busy falls and RECOVERY_CYCLES holds the time from
   relock to path up.

A lost right side, or a group alone, only disarms those groups; the processing
domain gives code zero for their supercells and the rest runs on. A group that
cannot align, group 0 included, is never taken and holds back neither its
side nor the path (see the specification, section Lost clocks and recovery).

The time of each step, the assumed PLL lock time and the measured recovery are
given once, in the recovery budget of the specification (section Lost clocks
and recovery). The PLL model takes its lock time from ``+pll_lock_us``, which
must be set to the data sheet maximum once that figure is read.
