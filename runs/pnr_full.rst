Full-size place and route with every unit, grade 8
==================================================

These runs placed the complete image (no placeholder) on LFE5U-85F CABGA554 at speed grade 8
with ``constraints/scp.lpf`` and ``constraints/clocks_g8.lpf``, nextpnr-ecp5 0.11.1, no
allow-fail or allow-unconstrained option. Runs A to AB did not finish routing, and their clock
figures are nextpnr's estimates after placement. From run AC on the image routes, and the section
on routed runs gives the routed figures, which miss every target except ``clk_xing`` and the RGMII
receive clock.

Runs
----

=====  ========  ==============================  =======  ======================================
Run    Netlist   Placer, router                  Wire     Overused wires (iteration)
=====  ========  ==============================  =======  ======================================
A      run 4     static, router2                 468,319  79,422 (1), 1,974 (20), 6,431 (40)
B      run 4     heap, router2                   561,719  86,404 (1), 32,963 (7)
C      d8e2e31   static, router2, seed 1         471,457  84,150 (1), 19,004 (10)
D      d8e2e31   static, router2, seed 2         469,362  83,933 (1), 21,440 (12)
E      d8e2e31   heap at density 0.6, router2    548,205  88,278 (1), 36,364 (9)
F      13591d7   static, router2, seed 1         --       82,038 (1), 15,074 (7), unfinished
=====  ========  ==============================  =======  ======================================

Runs A and B used the netlist of run 4 in ``runs/pnr_first.rst``; runs C to E the netlist
synthesized at commit d8e2e31. Run E also wrote router2's congestion heat map.

Every run was stopped by hand when its overuse had stopped falling. Router1 (run 4 of the first
record) had 216,000 arcs left after 20 minutes, so the flow moved to router2, which got run A to
under 2,000 overused wires before it diverged again. The heap placer gives about 20% more wire
than the static placer on this design and routes worse, so the flow keeps the static placer.

Placement estimates (MHz)
-------------------------

===================  ======  ======  ======  ======  ======  ========
Clock                A       B       C       D       E       Target
===================  ======  ======  ======  ======  ======  ========
clk_proc             75.2    65.2    55.5    73.3    53.7    120
clk_eth              60.4    66.3    79.6    67.7    70.9    125
clk_out              65.6    64.3    62.4    70.3    62.0    80
clk_word, left       71.2    76.3    73.8    74.5    73.8    80
clk_word, right      51.5    75.4    56.1    56.1    81.7    80
clk_xing             159.7   282.3   206.8   230.4   308.0   40
clk_rx (RGMII)       326.7   347.1   204.0   273.0   291.3   125
===================  ======  ======  ======  ======  ======  ========

Utilization after packing (run C): 61,035 of 83,640 logic cells (72%), 41,011 flip-flops,
760 distributed RAM cells, 146 DP16KD, 96 MULT18X18D, 4 EHXPLLL, 2 DCSC, 2 CLKDIVF, 2 ECLKSYNCB,
2 ECLKBRIDGECS, 38 IDDR71B with DELAYF, 94 ODDRX1F and 5 IDDRX1F.

Placement picture
-----------------

The placement of the netlist of commit d8e2e31 (static placer, seed 1) showed the receive groups
along the left and right edges by their banks, the Ethernet block in the lower right by the RGMII
pins, the crossbar in the middle of the die and the filter array over the whole width along the
multiplier rows, so every crossbar column reached across half the die. The picture of a later
netlist, drawn the same way, is in the section on later runs. Colours: receive groups orange,
crossbar red, filter array blue, selection purple, output path teal, readout green, monitor olive,
Ethernet dark grey, top level light grey.

Cause
-----

Run E wrote router2's congestion heat map. Summed over iteration 3, 102,000 units of overuse fall
on these net groups:

=====================================  ==========
Net group                              Overuse
=====================================  ==========
filter supercells (inside the cells)   19,425
crossbar lane registers                19,109
receive groups                         4,987
crossbar column selects                4,935
crossbar columns                       4,050
selection units                        3,603
filter row bus                         2,822
=====================================  ==========

Single nets with the most overuse were the filter's valid pipeline (``vd[3]`` 609, ``vd[4]``
594), ``rst_proc`` (463), ``xb_valid`` (439) and two monitor request bits (about 250 each). Each
crossbar lane register bit drives 32 column multiplexers, and each of these control registers
drives several hundred loads spread over the multiplier rows, so the router has no room around
them.

A count on the flattened netlist showed why the fanout was so high: synthesis merges flip-flops
with the same inputs across modules, so the 32 per-supercell valid chains had become one chain with
5,059 loads on one stage, and ``fa_valid`` had 2,396. Fix that followed: the crossbar keeps its
lane registers and map choice in four copies, each feeding a quarter of the columns (commit
a80ccaa), and the filter's valid chains, crossing label and coefficient write addresses are copied
per supercell or per group of four, all built from flip-flop cells that synthesis cannot merge
(largest fanout 143, ``fa_valid`` 284, ``coef_waddr`` 72 per copy). Out of context the crossbar
went from 148.3 to 159.5 MHz and the filter from 150.1 to 144.8 MHz on ``clk_proc``
(``runs/xso_ooc.rst``, ``runs/filter_ooc.rst``). Run F, the same flow as run C on the netlist of commit 13591d7 with these copies, had 82,038
overused wires at iteration 1 and 15,074 at iteration 7, against 84,150 and about 22,000 for run
C, and was still routing when this record was written, so it has no routed result.

Later runs on smaller netlists
------------------------------

The netlists below carry the reworked filter array, selection, receive groups and monitor. Each
run used the static placer and router2 unless the table says otherwise, and each was stopped by
hand when its overuse had stopped falling.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Logic cells
     - Flow
     - Overused wires (iteration)
   * - G
     - 3339ce1
     - 61,000
     - seed 1, heat map
     - 80,010 (1), 13,841 (7), 10,638 (10), 10,687 (11)
   * - H
     - 3339ce1
     - 61,000
     - seed 1, ``--router2-alt-weights``
     - 22,859 (6), stopped
   * - I
     - ad729b1
     - 54,474
     - seeds 1 to 3
     - none: the placer spent over 20 minutes legalising 553 cells and was stopped
   * - J
     - b5a4f16
     - 54,807
     - seed 1, heat map
     - 22,360 (4), 9,162 (10), 8,303 (13), 8,451 (17)
   * - K
     - b5a4f16
     - 54,807
     - seed 2
     - 23,022 (4), 10,429 (11), 11,657 (17)
   * - L
     - b5a4f16
     - 54,807
     - seed 1, router1
     - 235,551 arcs left after 50 minutes, not falling

Run I stalled because the three multipliers of a supercell had their own operand-load enables,
and the four multipliers of a DSP block share a few enable and reset inputs, so supercells could
not share a block. The filter array now gives the three operand registers one enable and one
clear (commit 3b261ae), and run J placed in the usual 12 minutes.

The heat map of run J at iteration 10 (``flow/heatmap_summary.py``) puts 35% of the remaining
overuse on the crossbar (lane registers 11.1%, column selects 6.7%, lane register copies 6.2%,
its input ``hv_lane`` 5.1% and output ``xb_sample`` 2.8%), 12% on the filter array (its supercells
5.9% and the coefficient row bus 5.8%) and 5.3% on the samples sent from the filter to the latency
buffer (``fa_sample``). The overuse sits in one area in the middle of the die, between the second
and third multiplier rows (the device has three rows of 52 MULT18X18D, at y = 10, 34 and 58).

Placement estimates of run J, after placement and before routing: ``clk_proc`` 72.8 MHz (120),
``clk_eth`` 63.6 MHz (125), ``clk_out`` 66.8 MHz (80), ``clk_word`` 76.6 and 60.9 MHz (80). Out of
context every unit meets a target a third above its clock, so the full-size figures come from
paths between units across the die, which the register-bus pipeline of commit 191c38a starts to
address for ``clk_eth``.

A picture of run J's placement stood here; it has been replaced by the picture of a routed run at
the end of this record.

Floorplan bands
---------------

Run J left the overuse in the middle of the die, so the flow now constrains the per-supercell logic
to three bands around the multiplier rows (``flow/floorplan.py``, described in the floorplan note).
All runs below used seed 1, the static placer and router2.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Constraint
     - Overused wires (iteration)
   * - M
     - b5a4f16
     - bands for filter cells, crossbar columns and selection units
     - 20,585 (4), 7,223 (10), 5,249 (15), 5,533 (19), 7,198 (22), stopped
   * - N
     - 191c38a
     - as M, with the eight lane-register copies in the bands of their columns
     - 26,976 (4), 18,898 (9), stopped
   * - O
     - 191c38a
     - as N, with each calibration sum in its supercell's band
     - 29,181 (4), 23,527 (6), stopped
   * - P
     - 191c38a
     - as M (no lane-copy bands)
     - 33,716 (4), 31,756 (5), stopped
   * - Q
     - 191c38a with four lane-register copies
     - as M
     - 34,212 (4), stopped
   * - R
     - 7e7b189
     - bands of ``flow/floorplan.py`` at 742341b
     - 23,638 (4), 13,793 (7), 11,882 (9)
   * - S
     - 35f1aed
     - bands of ``flow/floorplan.py`` at 742341b
     - 27,772 (4), 18,818 (7)

On the same netlist the bands of run M gave about two thirds of run J's overuse from iteration 4
on and reached 5,249 overused wires, against J's 8,250 to 8,450 plateau, but router2 then turned
back up from iteration 19. At iteration 13 the heat map of run M put 15.4% of the overuse inside
the filter supercells, 13.8% on the monitor's calibration sums (which sit between the bands and
add the samples of every supercell), 6.2% on the filter's coefficient row bus and 6.0% on the
samples sent to the latency buffer. Netlist 191c38a carries the crossbar with eight lane-register
copies and registered column selects, which meets 213 MHz out of context, and its runs N and O
are much worse from the first iterations: at iteration 9 of run N the crossbar's lane registers
(13.9%), column selects (6.0%) and their input ``hv_lane`` (5.8%) are back near the top of the heat
map. Runs P and Q separate the causes: without the lane-copy bands (P) the netlist of 191c38a is
worse again than with them (N), and with four lane-register copies instead of eight (Q) it is the
same as P. So neither the eight copies nor their bands make 191c38a route worse than b5a4f16; the
cause lies in another change between the two commits (the crossbar's registered column selects,
the register-bus copies, the readout's accept counting, the monitor's retiming or the receive
groups' alignment search). Runs R and S bisect it with the flow's bands: the netlist of 7e7b189
(registered column selects and eight copies, the monitor's retiming, the readout's accept count)
is somewhat worse than b5a4f16 (23,638 against 20,585 at iteration 4), and the big step comes
between 7e7b189 and 35f1aed (27,772 at iteration 4, as bad as 191c38a), where two changes landed:
the crossbar's lane multiplexer in 17 LUT4 per bit, with each 16-to-1 half filling one PFU, and the
receive groups' faster alignment search. The multiplexer, which packs 16 data and 4 select inputs
into every PFU of the crossbar, is the likely cause, but neither change was run alone. The flow
keeps the lane-copy bands.

Routed runs
-----------

The heat maps of runs J and M pointed at three structures, and each was changed in turn, one
netlist per change, all with seed 1, the static placer and router2:

- The crossbar's lane multiplexer. Commit 35f1aed had built each 32-to-1 bit from two 16-to-1
  halves that fill one PFU each with 20 inputs. Run U goes back to the 18-LUT4 tree of commit
  7e7b189 (four 8-to-1 groups) and run V leaves the multiplexer to synthesis (about 27 LUT4 per
  bit, no slice multiplexers).
- The coefficient row bus. Row bus ``j`` wrote every fourth supercell (``s mod 4 = j``), so each of
  its 288 bits spanned all three bands. Since commit 957561f bus ``j`` writes supercells ``8j`` to
  ``8j + 7``, which sit side by side (runs Y and Z).
- The calibration sums. Spread over the bands with their supercells, their clear and read tree
  sat in the middle of the die, where a fifth of the remaining overuse was. Run AC moves all of
  the calibration logic to a block below the bands on the right (``flow/floorplan.py`` from commit
  cb963ab).

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Floorplan
     - Overused wires (iteration)
   * - T
     - 810aef2, 17-LUT4 tree
     - bands
     - 26,960 (4), 18,392 (8), stopped
   * - U
     - 810aef2, 18-LUT4 tree
     - bands
     - 23,313 (4), 13,179 (8), 10,942 (11), 11,422 (14), stopped
   * - V
     - 810aef2, plain multiplexer
     - bands
     - 24,058 (4), 11,441 (8), 7,766 (14), 8,129 (16), stopped
   * - W
     - as U
     - one box per supercell beside its multipliers
     - 36,063 (4), 33,333 (5), stopped
   * - X
     - as U
     - crossbar in one block per band
     - legalisation unfinished after 15 minutes, stopped
   * - Y
     - row bus by bands, 18-LUT4 tree
     - bands
     - 19,667 (4), 7,786 (8), 3,441 (18), 6,182 (26), stopped
   * - Z
     - row bus by bands, plain multiplexer
     - bands
     - 20,505 (4), 6,922 (8), 2,319 (18), 4,739 (30), stopped
   * - AA
     - as Z, two column-select copies
     - receive regions, bands of 12, 12 and 8 supercells
     - 31,728 (4), 23,097 (7), stopped
   * - AB
     - as AA
     - as AA, calibration block
     - 37,948 (4), stopped
   * - AC
     - as Z
     - bands, calibration block
     - 19,730 (4), 5,364 (8), 667 (18), 26 (43), **0 (132)**
   * - AD
     - as Z
     - as AC, each supercell in an x window of 37 tiles
     - 42,413 (3), stopped

Runs T to V show the multiplexer's cost: at iteration 8 the PFU-filling tree had 40% more
overused wires than the 18-LUT4 tree and 60% more than the plain multiplexer, which also kept
falling longest. Runs Y and Z show the row bus: the same netlists fell to a third of their
plateau. Runs W, X, AA, AB and AD, which confine logic more tightly (boxes, blocks, narrow
windows, bands of unequal size with receive regions), routed worse from the first iterations or,
in run X, did not finish placement, so the flow keeps full-width bands. Run AC is the first
complete image that routed.

Official runs
~~~~~~~~~~~~~

``make pnr8-<seed>`` on the netlist of commit 68f214a (the changes above, the receive-domain
reset and the shared hold timer) with seeds 1 to 4, four runs side by side. Seeds 1, 2 and 4
routed after 211, 188 and 65 router2 iterations; seed 3 was stopped by hand at iteration 180 with
20 overused wires, still falling, to free the machine for the next netlist. Each of the routed
runs took about 30 minutes from start to finish, four side by side. All figures are routed, in
MHz:

===================  ======  ======  ======  ======  ========
Clock                AC      Seed 1  Seed 2  Seed 4  Target
===================  ======  ======  ======  ======  ========
``clk_proc``         68.72   66.52   66.96   58.39   120
``clk_eth``          71.08   81.27   74.21   77.27   125
``clk_out``          52.47   75.94   48.27   63.77   80
``clk_word``, left   74.14   76.53   71.27   78.30   80
``clk_word``, right  54.50   55.35   53.17   44.17   80
``clk_xing``         237.14  240.15  182.72  227.01  40
``clk_rx`` (RGMII)   253.68  166.00  191.72  197.51  125
===================  ======  ======  ======  ======  ========

Utilization of seed 1 against the plan's estimates: 59,449 logic cells of 83,640 (71%), 41,630
flip-flops (50%), 760 distributed RAM cells, 146 of 208 DP16KD (146 planned), 96 of 156
MULT18X18D (96), 4 of 4 EHXPLLL (4), 2 of 2 DCSC (2), 2 CLKDIVF, 2 ECLKSYNCB, 2 ECLKBRIDGECS.
The plain crossbar multiplexer takes about 4,500 LUT4 more than the hand-built tree, so the image
is now about 52,000 LUT equivalents against the estimate of 45,500.

The critical path of each clock in seed 1 (and the others where they differ):

- ``clk_proc``: ``fa_valid`` to the monitor's command logic, 15.0 ns with 8.1 ns on the one
  ``fa_valid`` net, which reaches every supercell and the calibration block. In run AC it was the
  selection settings (``sel_t_high``, one register into all 32 units, 14.2 ns of routing).
- ``clk_out``: ``framer.first_cycle``, the send decision that drives the ODDRX1F inputs of all 88
  lines on the top and bottom edges, 6.4 to 13.4 ns of routing on one net. In run AC it was the
  handover read index ``read_label``, 17.6 ns on one net into every entry multiplexer.
- ``clk_word``, right: status registers of group 2 placed far from the group (at the left edge
  of the die in run AC), 7.1 to 12.9 ns of routing back to it.
- ``clk_eth``: the register decode, 7 to 10 LUT levels from the page copies through the page
  logic to the read-data tree, with 2.7 to 5.8 ns routes between the pages.

Routed delays of the listed crossings (``flow/crossing_report.py`` with the crossing list of
commit 68f214a, worst endpoint, ns):

===============================  ======  ======  ======  =====
Crossing                         Seed 1  Seed 2  Seed 4  Bound
===============================  ======  ======  ======  =====
crossing phase to processing     1.62    1.77    2.49    7.0
crossing phase to output         1.64    2.02    1.59    10.0
receive handover                 7.13    6.47    5.55    5.0
output handover                  10.23   11.66   10.56   7.0
accept to processing             1.73    2.08    1.19    7.0
level synchronizers              6.22    5.05    5.74    8.0
handshake buses                  2.61    2.67    2.71    16.0
Ethernet receive FIFO read word  1.76    1.70    2.01    8.0
===============================  ======  ======  ======  =====

The receive and output handovers exceed their bounds in every seed. The report also found a
``cdc_`` register in no listed crossing, ``readout_unit.stream.cdc_open_base``, which the list
now carries (bounded by one ``clk_eth`` cycle).

Fixes that followed, in commits 808977f to 32fb122: the output handover reads each group of eight
supercells with its own copy of the read index and strobe, the selection units load their
settings through one copy per band, and the open base is listed. Regions for each receive group,
its handover read registers and the settings copies were added too, but with them the static
placer's strict legalisation did not finish in 20 minutes on any of four seeds, so commit 209ff26
went back to the floorplan of cb963ab. Not yet changed: the framer's send decision, ``fa_valid``
and the register decode.

Second official round
~~~~~~~~~~~~~~~~~~~~~

``make pnr8-<seed>`` on the netlist of commit 32fb122 with the floorplan of 209ff26, seeds 1 to 4
side by side. Seeds 2, 3 and 4 routed after 122, 91 and 100 iterations. Seed 1 reached 225
overused wires at iteration 33 and then turned back up (2,086 at iteration 80) and was stopped.
Routed figures in MHz:

===================  ======  ======  ======  ========
Clock                Seed 2  Seed 3  Seed 4  Target
===================  ======  ======  ======  ========
``clk_proc``         64.88   74.32   69.57   120
``clk_eth``          72.22   72.10   71.37   125
``clk_out``          57.20   52.99   44.86   80
``clk_word``, left   74.10   74.93   69.13   80
``clk_word``, right  58.12   57.94   56.69   80
``clk_xing``         218.82  231.21  253.55  40
``clk_rx`` (RGMII)   147.43  118.18  138.03  125
===================  ======  ======  ======  ========

The copies removed the two paths they were made for: neither the selection settings nor the
handover read index appears among the critical paths. What is left:

- ``clk_out``: the framer's send decision (``framer.first_cycle``) is now the worst net in every
  seed, 11.6 to 15.4 ns of routing from the handover's label compare to the ODDRX1F inputs of all
  four groups.
- ``clk_proc``: ``fa_valid`` into the monitor (8.0 ns on the net), the handover reader's arming
  logic (6.5 ns), and the crossing label into the monitor's command decode.
- ``clk_word``, right: in seed 4 the reset of the right side, ``rst_word_group[2]``, took 17.0 ns
  to reach group 2; elsewhere the alignment logic of
  groups 2 and 3 with 5.4 to 5.6 ns routes.
- ``clk_rx``: the receive reset, which since commit 68f214a also comes from the register bus,
  reaches the RGMII input cells in 6.3 to 7.8 ns, and seed 3 misses 125 MHz.
- ``clk_eth``: the register decode as before, 5 to 8 LUT levels.

The crossing report at this round failed on three counts: the receive handover (6.98, 6.56 and
5.67 ns against 5.0), the output handover (9.63, 9.28 and 12.22 ns against 7.0) and the receive
FIFO's read word, whose register synthesis had renamed after the frame-cut multiplexer that it now
drives, so that no routed net into a ``cdc_`` register of that crossing was found. Commit 0c70845
keeps the register's name. The other six crossings are within their bounds in every seed (at most
2.15 ns into the crossing-phase registers, 6.62 ns into a level synchronizer, 3.48 ns into a
handshake bus).

Third official round
~~~~~~~~~~~~~~~~~~~~

``make pnr8-<seed>`` on the netlist of commit 0c70845 (the receive FIFO's read word keeps its name)
with the floorplan of 209ff26 and the flow of af7ab70, seeds 1 to 4 side by side. Seeds 3 and 4
routed after 92 and 179 iterations. Seed 1 came down to 1 overused wire at iteration 162 and then
wandered between 12 and 92 until it was stopped at iteration 383; seed 2 reached 374 at iteration
35 and turned back up. Routed figures in MHz:

===================  ======  ======  ========
Clock                Seed 3  Seed 4  Target
===================  ======  ======  ========
``clk_proc``         68.10   63.79   120
``clk_eth``          66.30   62.97   125
``clk_out``          59.12   51.66   80
``clk_word``, left   72.39   58.80   80
``clk_word``, right  48.43   48.94   80
``clk_xing``         203.83  226.86  40
``clk_rx`` (RGMII)   148.06  158.00  125
===================  ======  ======  ========

The critical paths are those of the second round: the framer's send decision (9.5 and 12.3 ns of
routing), group 2's status registers far from the group (10.7 and 11.7 ns), the register decode in
``clk_eth``, and in ``clk_proc`` the crossing label into the monitor's command decode (seed 3) and
a LUT that synthesis shares between the latency buffer's write flag and the output handover's
entry enables, 13.5 ns from one to the other (seed 4). The crossing report finds every listed
crossing and fails on two: the receive handover (6.54 and 5.84 ns against 5.0) and the output
handover (9.94 and 8.97 ns against 7.0). The routed configuration of seed 3 packs with
``ecppack --compress`` (1.65 MB).

Seed 3 is now the committed seed (commit f8b9d73). ``make pnr`` at that commit, whose netlist
differs from 0c70845 only in source line numbers, repeated the seed 3 run exactly: the same
overuse at every one of the 92 router2 iterations and the same clock and crossing figures. The
target fails, as it must, on the missed clocks and the two exceeded crossings.

One more floorplan was tried on the netlist of 32fb122: regions for the four receive groups alone,
without the handover registers and settings copies (run AE). It placed normally but routed worse
than the bands alone (3,833 overused wires at best, iteration 18, then 17,200 at iteration 34), so
the receive groups stay unconstrained.

Grade 7
~~~~~~~

``make pnr7-1`` on the grade 7 netlist of commit 32fb122 (processing on ``clk_out``, four
multipliers per supercell) with the floorplan of 209ff26: 59,350 logic cells (70%), 33,704
flip-flops, 128 of 156 MULT18X18D and 146 DP16KD. Router2 went from 84,933 overused wires
(iteration 1) to 31,677 (4), 16,516 (8) and 11,599 (13), then turned back up (13,230 at
iteration 18) and was stopped. Placement estimates: ``clk_out`` 55.0 MHz against 80, ``clk_eth``
69.4 against 125, ``clk_word`` 68.0 (left) and 44.6 (right) against 80, the RGMII receive clock
95.2 against 125. The grade 7 image has no routed figure. Its logic cell count is that of grade 8,
but it uses 32 more multipliers, and its one-stage crossbar folds the map choice into every
column's multiplexer (16,493 LUT4 out of context against 12,204); no heat map was written, so
where it congests was not looked at, and the bands of the grade 8 floorplan were not retuned for
it.

Broadcast nets cut into copies
------------------------------

The critical paths of the routed runs above were nets that one register drives across the die.
Three rounds changed them, each on all four seeds (``make pnr8-<seed>``, static placer, router2,
floorplan of cb963ab). Every round's netlist passed the CI scenarios before or alongside its run.

Run AF (netlist of 01c9b11 with a first form of the crossbar page's request stage) split the
framer's send decision per output group, wrote the output handover's codes under one copy of
``sel_valid`` per group, took the monitor's record through its own input registers and
registered the receive groups' status. All four seeds routed (iterations 62 to 91). Run AG
(3713925) added the crossbar page's read and write states and one processing reset copy per
unit. Seed 4 routed in 102 iterations, while seeds 1, 2 and 3 came down to 446, 728 and 404
overused wires (iterations 27 to 34) and then diverged to 6,000 to 8,000 and were stopped.
Nothing in the netlist explains the difference (60,018 logic cells against 60,011), so we read it
as the routing margin of this floorplan being thin, not as a fault of the change.

===================  ======================================  ==========  ========
Clock                AF seeds 1 / 2 / 3 / 4                  AG seed 4   Target
===================  ======================================  ==========  ========
``clk_proc``         71.1 / 67.9 / 65.4 / 64.7               61.9        120
``clk_eth``          68.5 / 69.0 / 67.8 / 72.7               71.2        125
``clk_out``          65.5 / 52.2 / 57.9 / 55.1               55.4        80
``clk_word``, left   84.1 / 77.4 / 80.9 / 81.9               73.1        80
``clk_word``, right  57.7 / 50.5 / 54.0 / 63.3               64.6        80
``clk_xing``         197.1 / 204.1 / 195.8 / 221.0           209.3       40
``clk_rx`` (RGMII)   139.7 / 141.3 / 110.5 / 157.4           144.0       125
===================  ======================================  ==========  ========

The left word clock met 80 MHz for the first time (three seeds of AF), once the status registers
no longer pulled the slip register away from its group. The framer's decision left the critical
path of ``clk_out``, and what remained there in AF was the arming register into the per-group
decision (8 to 10 ns of routing from group 0's decision LUT to its pins). In AG the worst
``clk_out`` path became the output reset into all 84 data and frame cells (17.6 ns of routing),
which run AH removes. The monitor's inputs, the crossbar page and the processing reset left the
critical paths of their clocks, and the next ones were of the same kind: the latency buffer's
read address into 115 block RAMs (13.5 ns of routing), the event builder's word select (6.2 ns),
another register page's decode in ``clk_eth`` (14.0 ns in all) and the slip register of the right
side's groups (7.6 to 10 ns of routing).

The crossing report of AF and AG finds every listed crossing. The receive handover (5.56 to 5.89
ns against 4.3) and the output handover (10.30 to 13.20 ns against 5.8) exceed their bounds in
every run, as before, and in AG seed 4 the processing-reset synchronizer of the monitor's page
took 10.85 ns against the 8.0 ns of a level synchronizer, because the reset copy of the monitor
sits beside the monitor and the synchronizer beside its page.

Run AH synthesized the working tree of 05:48 on the day of the run, which held commit b37a486 and
the then uncommitted changes that were committed next as abfdc37, 37545a5, ff7a439 and 0b99c75, so
its RTL is that of 0b99c75 (also that of ce18b6f, whose later commits change no RTL). It added the
per-lane slip copies of the receive groups (6f644a2), the crossing-phase guard, the output cells
without reset, and the latency buffer's and event builder's address, enable and select copies with
the record written one cycle late (1,035 more flip-flops). Only seed 2 routed, after 344
iterations, of which the last 300 wandered between 1 and 10 overused wires. Seeds 1, 3 and 4 came
down to 677, 690 and 840 overused wires (iterations 26 to 28) and then diverged to about 6,000 and
were stopped. Placement gave 533,000 units of wire against 500,000 in AF.

===================  ==========  ========
Clock                AH seed 2   Target
===================  ==========  ========
``clk_proc``         81.5        120
``clk_eth``          66.6        125
``clk_out``          61.2        80
``clk_word``, left   67.0        80
``clk_word``, right  48.8        80
``clk_xing``         232.5       40
``clk_rx`` (RGMII)   123.4       125
===================  ==========  ========

``clk_proc`` rose from 62 to 71 MHz to 81.5 MHz, and its worst path is now inside the receive
handover reader (arming into the rejection counters, 12.3 ns). The other paths are those the
copies cannot reach:

- ``clk_out``: group 0's send decision is a LUT fed by the read registers of the handover, which
  are listed crossing registers and sit between the entry registers and the pins, and 8.0 ns of
  routing take it to group 0's output cells. Moving the read registers to the pins lengthens the
  crossing, which already exceeds its bound (13.23 ns against 5.8). A stage between them costs a
  ``clk_out`` cycle of latency, which the specification does not leave.
- ``clk_word`` right: the slip copies moved the long route from the slip register to its next
  value, which the alignment state machine computes in the middle of the group and the copies take
  beside the lanes (9.4 ns of routing, 20.5 ns in all). The left side fell to 67.0 MHz on the path
  from a capture register through the CRC.
- ``clk_eth``: the Ethernet reset register into the reset logic of the crossing domain (14.3 ns of
  routing), then the register pages' decode.
- RGMII receive clock: the receive reset into the input cells (7.6 ns of routing), 123.4 MHz
  against 125.

The crossing report finds every listed crossing, and the receive (6.07 ns) and output (13.23 ns)
handovers exceed their bounds as in every run. The level synchronizer of AG is back inside its
bound (5.42 ns).

The routing margin of this floorplan is now the first limit. Each change to the netlist moves which
seeds route: all four in AF, one in AG and one in AH, and the seeds that diverge all pass through a
few hundred overused wires near iteration 30 first.

The netlist of commit ce18b6f, synthesized again from a clean checkout, is byte for byte that of
AH, so AH stands for it, and seed 2 is now the committed seed (``flow/seed``), being the one
that routes it. A repeat of AH on the identical netlist was started and stopped after synthesis,
since nextpnr repeats a run exactly on the same netlist and seed (shown at f8b9d73 above).

.. image:: placement_grade8.png

The picture beside this record is the placement of seed 2 of run AH (netlist of ce18b6f), drawn
by ``flow/placement_picture.py`` with the colours of the first section: the filter array (blue)
fills the three multiplier bands on the left two thirds of the die, and the crossbar (red) sits on
the right of the bands.

Release run of 68a6aac and the path table
-----------------------------------------

``make -k -j4 release`` on a clean build folder at commit 68a6aac synthesized a grade 8 netlist
identical to that of AH. Seed 2 routed in 344 iterations with the figures of AH to the hundredth of
a MHz, and seed 1 came down to 677 overused wires at iteration 28 and then rose to 3,398 by
iteration 44, as in AH, so it was stopped, and seeds 3 and 4 were stopped as they started. The
grade 7 netlist of the same commit came down to 10,402 (seed 1) and 9,559 (seed 2) overused wires
near iteration 13 and then rose for six iterations in a row, so both were stopped.

nextpnr names one critical path per clock. ``flow/path_table.py`` estimates the arrival at every
endpoint from the routed net delays of the detailed report and a flat delay per cell (0.40 ns
clock to output, 0.18 ns per logic cell), and lists the endpoints above the period by unit. The
detailed report leaves out the endpoints of a net that a second clock captures, so the table
misses some paths (it shows none for ``clk_out`` and the left word clock, whose named paths fail).
On seed 2:

===================  ==========================  ===================================================
Clock                Endpoints above the period  Largest groups (endpoints, worst estimate)
===================  ==========================  ===================================================
``clk_proc``         1,387 of 55,173             receive reader to crossbar lane copies (408, 12.6 ns,
                                                 a pure route), filter array (277, ``xb_valid`` to
                                                 the cells' enables), processing reset copies into
                                                 the monitor, the map bus and the latency buffer
                                                 (about 600 together)
``clk_eth``          2,721 of 9,859              Ethernet reset into every page (15.4 ns), register
                                                 answer OR (241, 12.8 ns), receive page reader,
                                                 Ethernet control and MAC
word clock, right    768 of 2,807                the side's word reset into both groups (14.1 ns)
===================  ==========================  ===================================================

Most of the failing endpoints outside the crossbar are reset inputs, so the next netlist gives
each unit, receive group and filter band its own reset copy.

Runs AI to AK: reset copies, slip copies and the output code stage
------------------------------------------------------------------

Run AI (netlist of d57b889) took the receive reader's counters and arming one stage apart and the
lane slip copies loaded from ``slip``. Placement estimated ``clk_proc`` at 81.4 MHz (54.1 for the
same seed of AH), the left word clock at 84.7 and ``clk_eth`` at 77.9 MHz. Seed 2 came down to 397
overused wires at iteration 32 and then rose to 2,829 by iteration 59, so it was stopped. Seed 2
had routed AH, so this netlist lost that seed, as AF to AH had shown for other changes.

Run AJ (netlist of 1e05ddd) added the output code stage in ``clk_out`` (6c7f1a8), the reset
copies of ``clk_eth``, the filter cells and the receive groups, and eight copies of ``xb_valid``.
The grade 8 image packs into 44,992 flip-flops (43,549 in AH). Placement estimates moved as
follows, on seeds 1 to 4:

===================  ====================  ====================
Clock                AH, seed 2 (MHz)      AJ, seeds 1 to 4 (MHz)
===================  ====================  ====================
``clk_proc``         54.1                  66.9 / 63.8 / 74.0 / 67.2
``clk_eth``          70.8                  87.4 / 79.8 / 86.9 / 80.7
``clk_out``          43.3                  54.8 / 55.8 / 53.9 / 55.4
word clock, left     78.1                  89.0 / 82.8 / 76.2 / 85.2
word clock, right    38.7                  62.0 / 58.8 / 61.0 / 53.7
RGMII receive        109.7                 135.6 / 131.2 / 113.6 / 129.1
===================  ====================  ====================

No seed routed. The four seeds came down to 7,885, 8,607, 6,253 and 5,427 overused wires (iterations
14 to 18) and then rose for four or more iterations, so they were stopped. AH's seeds came down to
a few hundred. The output words are 23 bits per supercell instead of 10 codes, and their 736
crossing bits per read now run from the selection to the four output banks, which is the largest
addition of routing in the change. Run AK repeats AJ with that change reverted (an experiment whose tree was not committed), and it routes:

===================  ==========  ==========  ========
Clock                AH seed 2   AK seed 3   Target
===================  ==========  ==========  ========
``clk_proc``         81.5        77.1        120
``clk_eth``          66.6        79.7        125
``clk_out``          61.2        47.8        80
``clk_word``, left   67.0        67.7        80
``clk_word``, right  48.8        63.7        80
``clk_xing``         232.5       172.3       40
``clk_rx`` (RGMII)   123.4       153.9       125
===================  ==========  ==========  ========

Seed 3 routed after 87 iterations. Seeds 2 and 4 came down to about 100 overused wires and then
rose to 747 and 288 by iterations 117 and 161, and seed 1 rose above 2,400 after iteration 30, so
the three were stopped. The
right word clock, ``clk_eth`` and the RGMII receive clock gained from the reset copies and the
slip copies, and RGMII receive now meets 125 MHz. The worst paths left are the receive reader's
entries into the crossbar's lane copies in ``clk_proc`` (12.6 ns of routing), ``armed`` through the
send decision to the pins in ``clk_out`` (11.8 ns of routing to the output cells), the monitor page
decode in ``clk_eth`` (which 8078123 registers) and capture to alignment logic in the word clocks.
The crossing report of AK used the output handover bound of the new form by mistake, since the
crossing list was not reverted with the RTL. Against the 5.8 ns of the form AK was built with, its
12.34 ns exceeds the bound, and the receive handover took 7.85 ns against 4.3.

So the output code stage is what stopped AJ from routing. Its wider words need either fewer
bits (the clamp done in the first stage leaves 21 bits) or storage that routes less, such as
distributed RAM for the four entries, before it can route beside the other changes.

Runs AL to AO: the two processing structures and the lane selection
-------------------------------------------------------------------

These runs decide the structure of the closure plan (floorplan note). They ran while eight other
jobs shared the machine, so one router iteration took 5 to 10 minutes, and the runs were stopped
once their overuse had turned up or stayed flat for several iterations. No run of this section
routed, so none has a routed timing report or a placement picture.

Run AL is the 120 MHz structure of commit 74c8743 (with the register path changes of 072bffb to
7fdda98), and run AM the 80 MHz structure of the same commit on the grade 8 device
(``make pnr8x7-<seed>``, the grade 7 netlist with the grade 7 clock constraints and
``--speed 8``). Seeds 2 and 4 of both were stopped in the first iterations to free the machine.

===================  ============================  ============================
Figure               AL (120 MHz structure)        AM (80 MHz structure)
===================  ============================  ============================
Logic cells          61,128                        59,521
Flip-flops           45,692                        36,078
Overused wires,      18,302 / 17,356 (seeds 1, 3)  13,732 / 16,006 (seeds 1, 3)
iteration 6
Least overuse        7,216 at iteration 16 (s3)    5,098 at iteration 16 (s1)
                     8,426 at iteration 12 (s1)    7,298 at iteration 15 (s3)
Then                 stopped at 8,426 (s1), rose   rose to 6,120 by iteration
                     to 7,689 (s3)                 21 (s1), 7,373 (s3)
===================  ============================  ============================

AL followed run AJ, whose netlist differs only in the register path, so the register path changes
do not make the 120 MHz structure route. AM came lower than any run of the 80 MHz structure so
far (the grade 7 runs of 68a6aac bottomed at 9,559 and 10,402 at the slower speed grade) but did
not route either. The placement estimates are in the floorplan note.

Run AN is the 80 MHz structure with the lane selection at each side inside the receive crossing
(option C of the floorplan note), built on a branch for this run. It packs into 55,020 logic cells,
4,500 fewer than AM, and its placement estimates rose against AM (processing clock 64.1 and 65.2
MHz against 58 to 62, right word clock 52 against 42 to 45, RGMII 195 and 227 MHz). Routing went
the other way:

==========  ============  ============  ============  ============
Iteration   AM seed 1     AM seed 3     AN seed 1     AN seed 3
==========  ============  ============  ============  ============
2           51,778        53,036        48,925        48,685
4           23,568        26,219        23,944        24,522
6           13,732        16,006        16,433        17,039
8           9,453         11,724        14,765        13,584
10          6,875         9,176         13,938        13,013
==========  ============  ============  ============  ============

AN used 4% fewer wires than AM but stalled near 13,000 overused wires from iteration 9 (least
13,938 at iteration 10 on seed 1 and 12,909 at iteration 11 on seed 3, then rising), and both seeds
were stopped. The side
selection keeps all 14,336 multiplexer inputs of the crossbar, as 224 picked lane bits per side
fanning out to 32 trees each, and places them in the two narrow strips beside the I/O columns,
where the hand-built 16-to-1 trees fill whole PFUs. The crossbar's multiplexer inputs were spread
over the bands before. So option C as built moves the congestion to the edges instead of removing
it, and the plan's choice does not hold without a change that reduces the multiplexer inputs.

Run AO is the 80 MHz structure with the two-halves crossbar (option A of the floorplan note), also
built on a branch for this run: each sample crosses as two 7-bit halves in consecutive cycles and
the first halves cross one word earlier, so the latency stays 162.5 ns. It packs into 53,451 logic
cells and 35,558 flip-flops and used 8% fewer wires than AM, but routed about as far:

==========  ============  ============  ============  ============
Iteration   AM seed 1     AM seed 3     AO seed 1     AO seed 3
==========  ============  ============  ============  ============
4           23,568        26,219        23,163        20,566
8           9,453         11,724        11,997        9,498
12          5,744         7,834         (stopped)     6,686
14          5,199         7,497         .             6,156
17          5,124         (stopped)     .             6,674
==========  ============  ============  ============  ============

Seed 3 came down to 6,156 at iteration 14 and then rose, and seed 1, which ran slower on the shared
machine, was at 11,230 by iteration 9. Both were stopped. So halving the crossbar's multiplexer
inputs and lane wires does not make the 80 MHz structure route, and the overuse that is left lies
elsewhere. Run AP repeats AM seed 1 with router2's heat map written at every iteration, to find it.

Run AP repeats AM seed 1 (the same netlist and seed) with ``--router2-heatmap``. It retraced AM
exactly, down to 5,098 overused wires at iteration 16 and up to 7,133 by iteration 23, where it was
stopped. At iteration 16 (``flow/heatmap_summary.py``) the overuse was spread as follows:

=========================================================  =======
Nets                                                       Share
=========================================================  =======
Crossbar (lane inputs, map choice copies, columns,         32%
selects, outputs)
Filter cells, their labels and the coefficient row bus     22%
Monitor, with the calibration block                        12%
Receive groups                                             3%
Latency buffer and readout                                 5%
=========================================================  =======

By position, 5,885 of the 10,228 units of overuse (58%) lie in the 32 by 32 tiles at x 64 to 95,
y 48 to 79, where band 2 (tile rows 47 to 70) meets the calibration block (x 72 to 104, y 60 to
94). The crossbar is a third of the overuse, which is why halving it (AO) did not route, and the
rest sits in one corner of band 2. The next netlist therefore keeps the one-stage crossbar and
moves the calibration block out of band 2's right half, with the band boundaries drawn so that band
2 holds fewer supercells, and is routed on two seeds.

Not run
-------

- Timing was not met in any run, so ``make release`` stops before the bitstream. The routed
  configurations of seed 1 at commit 68f214a and seed 3 at commit 0c70845 were packed by hand with
  ``ecppack --compress`` (1.6 MB, 5 s) to show that they pack, and so was that of seed 2 of run
  AH (1.67 MB, 4 s); none is a usable image.
- Runs AF to AH were at grade 8 only; no grade 7 run followed them.
- Hold was not checked; nextpnr reports no hold analysis for ECP5.
- No grade 7 run has routed (the section on grade 7 above); seeds 2 to 4 were not run at grade 7.
