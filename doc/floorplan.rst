Floorplan
=========

The image has fixed anchors on the LFE5U-85F: the pins of the pin and bank plan, the edge clock
resources at the middle of the left and right edges, the four PLLs in the corners, and the
multiplier and EBR rows that cross the die. The units are placed between these anchors so that the
wide buses run short and in one direction. This note gives the intended placement and the reasons
for it. The regions that nextpnr is given are written in ``flow/floorplan.py``, which the place and
route flow reads before placement; everything else is placed freely. The full-size run record has a
placement picture of a routed image.

Device grid
-----------

We read the tile grid from the Trellis database of the LFE5U-85F (``tilegrid.json``). Tile rows run
from 0 at the top edge to 95 at the bottom edge, and columns from 0 at the left edge to 126 at the
right edge. The hard blocks sit in full-width rows between columns 4 and 120:

==============  ================  ===================  ============================================
Tile row        Block             Sites in the row     Use in this plan
==============  ================  ===================  ============================================
4, 5 (corners)  PLL               UL and UR            PLL_UL (left edge clock), PLL_UR (right)
10              DSP               52 MULT18X18D        supercells 0 to 10 (band 0)
22              EBR               52 DP16KD            E of supercells 0 to 15, staging EBRs
34              DSP               52 MULT18X18D        supercells 11 to 21 (band 1)
46              EBR               52 DP16KD            samples and status of the record
46 (edges)      ECLK_L, ECLK_R    edge clock, bridge   ECLKSYNCB, ECLKBRIDGECS, CLKDIVF per side
58              DSP               52 MULT18X18D        supercells 22 to 31 (band 2)
70              EBR               52 DP16KD            E of supercells 16 to 31
82              EBR               52 DP16KD            histograms, event FIFO, Ethernet
95 (corners)    PLL               LL and LR            PLL_LL (processing), PLL_LR (Ethernet)
==============  ================  ===================  ============================================

The device has 156 MULT18X18D in three rows and 208 DP16KD in four rows. The image uses 128
multipliers, four per supercell, and 146 EBRs (run 4 of the first full place and route record,
which places all units, counted the EBRs).

I/O banks and the receive groups
--------------------------------

The pin and bank plan puts the link inputs on the left and right banks, where the IDDR71B and the
edge clocks are: group 0 in bank 7 (upper left), group 1 in bank 6 (lower left), group 2 in bank 2
(upper right) and group 3 in bank 3 (lower right). Each receive group (alignment, CRC, and its
four-entry handover buffer in distributed RAM) is placed in the columns next to its own bank, so
the 10 lanes reach their IDDR71B and the fabric gearbox without crossing the die. The buffer stays
at the edge as well, and so do the ``cdc_entry`` registers of the handover reader, because the
routed delay from the buffer to them is bounded by the handover timing of the specification (5.6 ns
less the input buffer delay). The lanes then travel to the centre in ``clk_proc``.

Each side has one ECLKSYNCB, whose edge clock nextpnr buffers to both banks of the side through
the ECLKBRIDGECS, and one CLKDIVF for the word clock, all in the ECLK tiles at row 46 (columns 2
and 124). The edge clock therefore enters the side at its middle and reaches the upper and lower
bank at about the same distance. PLL_UL in the upper-left corner takes frame clock 0 on its
dedicated input (C2/C1) and drives the left edge clock, and PLL_UR in the upper-right corner does
the same with frame clock 2 (C25/C26).

Processing clocks and PLL corners
---------------------------------

PLL_LL in the lower-left corner takes frame clock 0 through general routing and makes
``clk_xing``, ``clk_out`` (which is also ``clk_proc``) and ``clk_out90`` on global clocks, so its corner has no
bearing on where the processing logic sits. PLL_LR in the lower-right corner takes the 25 MHz
oscillator on W25 and makes ``clk_eth``, ``clk_eth90`` and the output fallback pair. The DCSC
cells that switch the output clocks to the fallback are fixed in the centre clock multiplexers
(column 66, rows 22 and 70).

Filter array and crossbar
-------------------------

Each supercell keeps its multipliers side by side in one DSP row, with its working coefficient and
pedestal RAM in the logic rows above and below them, so that the RAM drives the multiplier inputs
without a long route. The place and route flow constrains the per-supercell logic to three bands,
one around each multiplier row (``flow/floorplan.py``, read by nextpnr before placement):

=====  ===========  ==========  ===================================================
Band   Tile rows    DSP row     Contents
=====  ===========  ==========  ===================================================
0      0 to 21      10          supercells 0 to 10: filter cell, crossbar column,
                                selection unit, lane-register copies 0 to 2
1      22 to 46     34          supercells 11 to 21, lane-register copies 3 to 5
2      47 to 70     58          supercells 22 to 31, lane-register copies 6 and 7
=====  ===========  ==========  ===================================================

Supercell ``s`` goes to band ``s x 3 / 32`` (rounded down) with its filter cell. Its selection
unit, code stage and held codes go to a window of that band over the supercell's share of the
multiplier pairs, widened by 6 tiles on each side, because they form one ``clk_out`` path with no
register between them (run ZC). The bands hold 11, 11 and 10 supercells, whose multipliers take
44, 44 and 40 of the 52 sites of their rows.

The crossbar's eight lane-register copies follow the bands: bands 0 and 1 have three copies each
and band 2 two, and each copy feeds an equal run of its band's columns (columns 0 to 3, 4 to 7 and
8 to 10 in band 0, 11 to 14, 15 to 18 and 19 to 21 in band 1, 22 to 26 and 27 to 31 in band 2).
A copy, the columns it feeds and their column selects share one window of the band, from the
left edge of the first column's selection window to the right edge of the last one's:

====  ====  ========  ============
Copy  Band  Columns   Tile columns
====  ====  ========  ============
0     0     0 to 3    0 to 47
1     0     4 to 7    36 to 90
2     0     8 to 10   79 to 125
3     1     11 to 14  0 to 47
4     1     15 to 18  36 to 90
5     1     19 to 21  79 to 125
6     2     22 to 26  0 to 65
7     2     27 to 31  54 to 125
====  ====  ========  ============

Each column thus sits beside its filter cell. With the copies in the middle of their band (tile
columns 30 to 95) and the columns free in the band, the placer drew each column to its copy: the
ten columns of band 2 took tile columns 13 to 78, columns 11, 20 and 21 lay 60 to 80 tiles from
their filter cells, and the crossbar's selects and lanes were the largest share of the overuse
left in the left half of band 2 (runs ZT and ZX). The regions script computes each column's copy
by the crossbar's rule and fails unless every column input from a lane copy comes from the copy
of its own window. The regions script fails when it
does not find every supercell in each of these blocks. Until the 80 MHz structure became the
image, it matched only the two-stage crossbar's names, so the 12,192 packed column cells of the
one-stage crossbar were placed freely in runs AM and AP and in the grade 7 runs of 68a6aac and
32fb122, while the 120 MHz runs had their columns in the bands. The branches of runs AN and AO used
the same script with crossbar forms of their own, which were not checked against it. ``make pack``
now runs the regions on the packed netlist and fails if a cell of a filter cell, crossbar column,
column select or selection unit is outside its band, or a lane-register copy outside the band and
the region of the columns it feeds. ``make floorplan-bad`` shows it reporting a copy moved into
the next copy's window and a copy rule that differs from the crossbar's. Without the bands the placer packed the crossbar and the filter array into the
middle of the die, and router2 stalled there with about 8,400 overused wires (run J of the
full-size run record). With them the same netlist fell below 5,900 overused wires by iteration 12
(run M). Tighter regions routed worse in every form tried: one box per supercell beside its
multipliers, the crossbar in one block per band, narrow x windows per supercell, and bands of 12,
12 and 8 supercells (runs W, X, AA, AB and AD). These runs were of the 120 MHz structure. The
filter run record shows what happens when a supercell is split: with 128 of 156 multipliers in
use, the fourth multiplier of a supercell was placed far from the other three and its path missed
80 MHz (grade 7 run on the RTL of run 3).

One more region is given, the calibration block, which holds the 32 calibration sums with their
clear and read tree. Spread over the bands with their supercells, the sums pulled their clear and
read tree into the middle of the die, the most congested place, and were a fifth of the overuse
left when router2 turned back up (run Z). Below the bands on the right (tiles x 72 to 104, y 60 to
94) the same netlist routed (run AC). That region overlapped band 2 by 11 rows, where the heat map
of run AP put 58% of the overuse, so the block now lies below the bands on the left (tiles x 16 to
56, y 72 to 94).

The crossing counter, the accept capture and the latency buffer's lookup of crossing numbers (the
numbers and indexes of the last eight crossing starts, their 32-bit compares against the accepted
and the written crossing, and the index picks) go into one box at the right of the die, tile
columns 88 to 124 and rows 36 to 62, between receive groups 2 and 3 and above the accept pin's
bank. These 1,626 cells meet on 32-bit buses. With the lane copy windows and no box they were
placed in the middle of the die, where the windows of two copies overlap, and at router2's floor
they and their buses held about 30% of the overuse left (run ZX). With the box, three of six seeds
routed (run ZY).

Each receive group's logic goes to a box beside its bank, 22 tiles wide: tile columns 1 to 22
for groups 0 and 1 and 104 to 125 for groups 2 and 3, rows 9 to 44 for the upper groups and 64 (group
1 from 66) to 94 for the lower ones. The upper boxes begin below output strips 0 and 2, where the
groups placed none of their logic before the strips (run ZG). The word clock ends of each group's
two realign pulses, which sit in the receive page's hierarchy, go into the group's box too: left
free they were placed beside the page, and the group's word reset took 13.0 ns to reach them (run
ZG, seed 4). The source-reset register of each pulse is on the source clock and stays free. The
word clock side of each group's status handshake (held word, request toggle, acknowledge
synchronizer and the LUTs in front of the held word) goes into the box as well. It sat beside the
receive page in run ZK, where the group 0 word reset copy was pulled between it and the group and
took 12.37 and 13.18 ns. Its ``clk_eth`` side stays free. The region check judges these cells by
their clock rather than by name. The I/O cells keep their sites. Placed freely, group 3's logic was pulled
across the die towards the lane copies, and group 1's delay control to the receive page on the
right (run ZA). Earlier group regions held registers without the LUTs that drive them, or routed
worse than the bands alone (runs AE, AS and AU, with the default router settings). With whole
groups in their boxes and the lane copies between them, run ZC routed on both seeds tried, the
receive entries kept 4 to 5 ns of their bound and the right word clock gained 50 to 70%.

Each output group's label compare and slot selection go to a strip along its pins, with the LUT in
front of each of its ODDRX1F cells. That LUT carries no group in its name, so the region script
finds it from the ODDRX1F it drives. The strips are seven or eight tile rows deep and span the
group's pins:

=====  ===============  ==========
Group  Tile columns     Tile rows
=====  ===============  ==========
0      4 to 54          1 to 8
1      56 to 80         1 to 8
2      83 to 114        1 to 8
3      4 to 121         87 to 94
=====  ===============  ==========

Placed freely, group 1's label sat at tile (63, 77) and its data LUTs up to 57 tiles from their
pins, and its worst path took 18.0 ns (run ZF). With the strips, the label and compare of group 1
moved to tiles 66 to 72 in rows 3 to 8, and no data LUT of groups 0 to 2 is more than 30 tiles
from its pin. Group 3 keeps pins at both bottom corners, so some of its data LUTs stay up to 70
tiles from their pins.

The first boxes of this kind (rows 1 to 12 for groups 0 to 2 and 84 to 94 for group 3) held the
static placer in its strict legalisation for over 50 minutes on every seed of run ZD. They were not
too small: each held about 200 cells against more than 2,000 LUT and flip-flop sites. The crossing
number that all four groups' read labels load (``read_xnum``, the output crossing minus
``LAT_OUT``) comes out of a carry chain, and its flip-flops are packed into the chain's slices.
Synthesis named 30 of its 32 bits after a load in one group's read label, so the name pattern put
them into all four boxes. The carry chain and its flip-flops are placed as one cluster, and no
position of it fits four boxes that do not overlap, so the legaliser kept searching. No cell of the
boxes is an I/O or ODDRX1F cell or has a fixed site. On the current netlist the first boxes were
still in strict legalisation when we stopped the run after 40 minutes, and the strips above, which
leave out every flip-flop fed by a carry chain, placed in about 6 minutes on seed 2. We did not run
the first boxes with only that change.

``make pack`` runs the regions on the packed netlist and fails if a cell of these blocks is outside
its region, or if a carry chain or a LUT with the flip-flop it loads through DI is given regions
that do not overlap. ``make floorplan-bad`` shows it reporting a receive group whose LUTs are free,
and the carry chain of ``read_xnum`` when its bits are boxed with their output groups.

The crossbar columns thus sit beside the supercells they feed, and only the lane registers' inputs
(``hv_lane``, from the handover read) spread across the bands.
The 32 selection units sit beside their supercells' final sums, and their codes go to the output
framers in the top banks (groups 0 to 2) and the bottom banks (group 3).

Latency buffer and the other EBRs
---------------------------------

The 115 EBRs of the latency buffer are grouped by the field they hold rather than by index. The
EBRs of the sample and status bits (about 51) fill row 46, next to the crossbar that delivers the
samples. The EBRs of E take 32 EBRs each in row 22 (supercells 0 to 15, above row 34) and row 70
(supercells 16 to 31, below row 58), so each energy runs a few rows from its multiplier row to its
EBR. The 16 staging EBRs of the filter take the rest of row 22. Row 82 holds the 8 histogram EBRs,
the 2 of the event FIFO and, at its right end near bank 3, the 5 of the Ethernet block.

The Ethernet block and its RGMII cells sit in the lower-right quadrant next to bank 3, which also
holds the RXC input (H24, a clock-capable pin), the MDIO pins and the accept, bc reset and busy
pins. The register bus leaves it for every unit's page, but it is narrow and runs at 125 MHz.

Routing pressure points
-----------------------

- Crossbar fan-in. Each of the 448 lane bits fans out to 32 column multiplexers (14,336
  connections), and the 448 multiplexer outputs must reach two multiplier rows 24 tile rows apart.
  The crossbar alone reaches 172.9 MHz out of context at grade 8 with its multiplexer left to
  synthesis. The complete image first routed once that multiplexer no longer filled every PFU and
  the coefficient row bus no longer spanned all three bands (runs T to AC of the full-size run
  record).
- Record fan-out. The 1,035-bit record fans out to 115 EBRs across three rows, and the write
  address (11 bits) and enable are single nets with 115 loads each in the present RTL. One register
  copy per EBR row would keep each of these nets inside one row. The readout alone meets 168 MHz
  in ``clk_proc`` out of context (runs/readout_ooc.rst, seed 1), where the record has no other
  logic to compete with.
- Coefficient copy. The copy engine reads the 16 staging EBRs and writes four supercells at a time
  across the multiplier rows. It runs once per copy, but its paths are timed at 80 MHz like any
  other.
- Selection to the output pins. The 320 code bits travel from the selection units in the bands to
  the framers at the top and bottom edges in one ``clk_out`` cycle, with no clock crossing. In the
  120 MHz structure this was the output handover, whose 736-bit words did not route in the netlist
  that had them (run record of the full place and route, runs AJ and AK).

The EBR grouping above is the plan, not a constraint. On seed 1 of run Z the placer put the
latency buffer's blocks 30 in row 22, 47 in row 46, 35 in row 70 and 5 in row 82, so about 70% of
them sit in rows 46 and 70, inside the congested middle of the die.

Closure plan
------------

About forty full-size runs of path-by-path fixes left every clock but ``clk_xing`` 15 to 45% short
at grade 8, and the fixes that raised the placement estimates cost routing (runs AF to AK). This
plan starts from the routes that the architecture cannot avoid. Each one gets its distance, the
routed delay that our own runs give for that distance, and the register-only hops that keep every
hop within about 70% of its clock period, so that the complete image can take back the rest.

Routed delay against distance
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/route_reach.py`` takes every routed connection of a run (driver and sink placement from the
routed netlist, delay from the detailed timing report) and bins it by Manhattan distance in tiles.
Run AK (seed 3, the last routed grade 8 image, 118,123 connections) gives:

============  ===========  ==========  ========
Tiles         Connections  Median ns   90% ns
============  ===========  ==========  ========
0 to 4        54,300       3.10        6.25
5 to 9        15,661       2.07        6.82
10 to 19      14,938       2.39        6.96
20 to 39      15,345       2.95        5.17
40 to 59      7,142        4.00        5.55
60 to 79      4,471        5.09        6.95
80 to 119     4,607        6.18        8.35
120 to 250    1,659        8.86        10.87
============  ===========  ==========  ========

Beyond 20 tiles the median grows by about 0.05 ns per tile from about 2.5 ns, so a register-only
hop of ``d`` tiles costs about ``2.5 + 0.05 d`` ns of routing, plus 0.4 ns clock to output and
0.2 ns setup. The short connections are slow because router2 detours in the congested middle of
the die, which is why the 90% figures of the short bins are no better than those of the long ones.
The die is 126 tiles wide and 95 high, so a route from one side to the other is 120 to 160 tiles,
about 9 to 11 ns.

Within 70% of the period, less 0.6 ns for the registers, a register-only hop may span about this
much. A hop is set by its slowest connection, so the span is taken from the 90% figures of the bins
from 20 tiles up, and at grade 7 every routed delay is taken 1.16 times longer (the median ratio
of the grade 7 to the grade 8 delays in the device's timing data):

=================  ======  ============  ===============  ===============
Clock              Period  Routing       Tiles, grade 8   Tiles, grade 7
=================  ======  ============  ===============  ===============
``clk_proc`` 120   8.33    5.2           about 30         under 20
80 MHz clocks      12.5    8.15          about 80         about 60
``clk_eth``        8.0     5.0           about 25         under 20
=================  ======  ============  ===============  ===============

The short bins' 90% figures (6.25 ns at 0 to 4 tiles) come from detours in the congested middle
of the die and from high-fanout nets, so they say more about congestion than about distance, and
a hop of any length in that area is at risk until the congestion falls.

Long routes per clock
~~~~~~~~~~~~~~~~~~~~~

These are the routes that any placement of this architecture has, measured in run AK (tiles from
driver to farthest sink, routed delay of the slowest connection):

==================================  ============  ======  ========  =====================================
Route                               Clock         Tiles   AK ns     Hops built and planned
==================================  ============  ======  ========  =====================================
Receive reader to crossbar columns  ``clk_proc``  143     12.98     lane copies, one hop (the image
                                                                    since the two-stage crossbar);
(lanes from both edges)                                             lane selection at each side
                                                                    inside the receive crossing
                                                                    built, routed worse (run AN)
Selection to the output banks       ``clk_proc``  102     10.32     120 MHz: output handover;
(top and bottom)                    ``clk_out``   171     10.24     planned: one hop per bank group
Framer to the pins of four banks    ``clk_out``   182     20.49     planned: one framer per bank,
                                                                    placed beside it
Ethernet block to the pages         ``clk_eth``   96-136  7.6-8.1   two request registers per page;
(register bus)                                                      planned: Ethernet region at bank 3
Ethernet reset copies to pages      ``clk_eth``   119     8.96      16 copies; planned: one per region
Word reset to the receive groups    word clocks   162     11.54     one per group; planned: group
                                                                    regions beside their banks
Receive group internal              word clocks   161     13.82     planned: group regions
Record to the latency buffer EBRs   ``clk_proc``  106     9.19      write registers per EBR row
Coefficient copy and filter cells   ``clk_proc``  112     10.30     copy engine per band (open)
Crossing phase and accept nets      ``clk_proc``  74-97   4.4-5.9   register copies (met at 80 MHz)
==================================  ============  ======  ========  =====================================

At 120 MHz the lane route alone needs five hops of at most 30 tiles, four of them register-only,
and the selection-to-output route three or more, while the latency leaves no stage at all (timing budgets,
latency allocation). At 80 MHz the routes above need one or two hops of 80 tiles at grade 8 and 60 at grade 7. The
lanes and the framer are shortened by the structure below rather than by added stages. The
Ethernet paths need hops of 25 tiles at most, which the Ethernet region below provides for the
block itself but not for the register bus to distant pages (design review, closure plan P8).

Processing structure
~~~~~~~~~~~~~~~~~~~~

Both processing structures were placed and routed on the grade 8 device from commit 74c8743, the
120 MHz structure as run AL and the 80 MHz structure (four multipliers and two slots per
supercell, ``clk_proc`` equal to ``clk_out``) as run AM, with the same flow and floorplan bands,
which in AM held the filter cells and selection units but not the one-stage crossbar's columns
(see Filter array and crossbar).
The machine was shared with eight other jobs, so each router iteration took 5 to 10 minutes, and
seeds 2 and 4 of both runs were stopped during the first iterations to make room.

=========================  ===========================  ===========================
Figure                     120 MHz structure (AL)       80 MHz structure (AM)
=========================  ===========================  ===========================
Logic cells after packing  61,128 (73%)                 59,521 (71%)
Flip-flops                 45,692                       36,078
LUT4 (synthesis)           38,201                       32,424
Multipliers                96 of 156                    128 of 156
Wires after iteration 7    1,268,451 to 1,278,210       1,167,457 to 1,172,299
Least overused wires       7,216 (seed 3, iteration     5,098 (seed 1, iteration
                           16), 8,426 (seed 1, 12)      16), 7,298 (seed 3, 15)
Placement estimates        ``clk_proc`` 58 to 66 of     ``clk_proc`` 58 to 62 of 80,
(seeds 1 to 4, MHz)        120, ``clk_eth`` 95 to 104,  ``clk_eth`` 79 to 90, right
                           right word clock 50 to 59,   word clock 42 to 45,
                           ``clk_out`` 55 to 60 of 80   RGMII 114 to 136
=========================  ===========================  ===========================

The 80 MHz structure needs 9,600 fewer flip-flops and 5,800 fewer LUT4, because its two slots need
no third coefficient set, no output handover and no lane copies, and it uses 8% fewer wires.
Its placement estimate of ``clk_proc`` is at 73 to 78% of its target where the 120 MHz structure
is at 48 to 55%. Neither structure routed: both came down to several thousand overused wires and
then rose, and both runs were stopped, so neither reported its critical paths. The 120 MHz structure would need three more register hops on the lane route and two
on the output route within the 6.0 ns that the latency leaves (timing budgets, latency
allocation), so it has no credible path to 120 MHz. The 80 MHz structure is therefore the image
at both grades: 128 of the 156 multipliers (four per supercell), the same 162.5 ns, and one
netlist (``make synth``) that is placed and routed at speed grade 8 (``make pnr8-<seed>``) and at
speed grade 7 (``make pnr7-<seed>``), so grade 7 closure is the same netlist at the slower grade.
The external rates, the latency and the features do not change. The 256 products per crossing take
128 multipliers over two 80 MHz cycles, as the specification's filter section sets out. The 120 MHz
structure stays in the RTL behind ``PROC80 = 0`` and no build target uses it.

Crossbar options
~~~~~~~~~~~~~~~~

The one-stage crossbar of the 80 MHz structure sends 448 lane bits from the left and right edges to
32 column multiplexers spread over the three bands, and each column picks one of 32 lanes in the
same cycle. Every lane bit is then a net with 32 sinks across the whole die. We weighed three
changes that keep every map the specification allows (any lane to any supercell, two maps):

=====================  ===============  =========  =============================  ==============
Option                 LUT4 (image)     FF         Wires across the die           Latency
=====================  ===============  =========  =============================  ==============
Today, one stage       32,424           36,078     448 nets of 32 sinks, with a   none added
                                                   32-to-1 in the same cycle
A, two 7-bit halves    26,404           35,558     224 nets of 32 sinks, with a   none, if the
in consecutive cycles                              32-to-1 in the same cycle      first halves
                                                                                  cross one word
                                                                                  early
B, selection at each   32,000 (est.)    37,000     896 nets of one sink           +12.5 ns, one
side as its own stage                                                             stage (not
                                                                                  available)
C, selection at each   27,945 + 3,584   36,848     896 nets of one sink, with     none
side inside the        PFUMX + 2,688                one 2-to-1 at the supercell
receive crossing       L6MUX21
=====================  ===============  =========  =============================  ==============

Option A halves the multiplexers and the lane wires, but each half still runs from the edge to all
32 columns through a 32-to-1 in one cycle, so the slowest route of the structure stays. Option B
shortens every route but needs a stage that the latency does not have. Option C spends the 13.9 ns
margin of the receive crossing at 80 MHz (timing budgets, latency allocation): at each side a 4-to-1
picks each group's entry and a 16-to-1 per supercell picks its lane among the side's 16, both
between the word-clock entry registers and the crossing register, which sits at the side. The only
route across the die is then a register-to-register hop through one 2-to-1 beside the supercell, in
the cycle of the former one-stage crossbar. Each 16-to-1 is built from 8 LUT4, 4 PFUMX and 3 L6MUX21
in one PFU. Its crossing path gets a routed-delay bound of 11.4 ns (13.9 ns less 2.5 ns of clock
uncertainty).

We chose option C from this reasoning and built options A and C for the 80 MHz structure, each
with its unit tests and the latency test passing at 162.5 ns, and placed and routed both on seeds 1
and 3 (runs AN and AO of the full-size run record):

==========================  =========================  ==================================
Run                         Wires at iteration 4       Least overused wires
==========================  =========================  ==================================
AM, one-stage crossbar      1,137k and 1,142k          5,098 (seed 1), 7,298 (seed 3)
AN, option C                1,097k and 1,096k          13,938 (seed 1), 12,909 (seed 3)
AO, option A                1,044k and 1,043k          11,230 at iteration 9 and still
                                                       falling (seed 1), 6,156 (seed 3)
==========================  =========================  ==================================

Neither routed. Option C keeps all 14,336 multiplexer inputs and moves them into two narrow strips
beside the I/O columns, where they stalled the router at twice the overuse of AM. Option A uses 8%
fewer wires than AM and routed about as far. So the crossbar's multiplexer inputs are not what
stops the 80 MHz structure from routing alone, and neither option is taken into the image. The
heat map of AM seed 1 (run AP, iteration 16) gives the crossbar a third of the overuse, the filter
cells a fifth and the monitor with its calibration block an eighth, and puts 58% of it in 32 by 32
tiles where band 2 meets the calibration block (x 64 to 95, y 48 to 79). Option C's argument for
timing (one route across the die with a single LUT) still holds, and a form of it whose side
multiplexers are spread over a wider strip stays a candidate.

The next round (runs AQ to AV of the full-size run record) moved the calibration block to the lower
left, put the one-stage columns into the bands, tried regions for the receive groups and the
Ethernet block, and built the crossbar as PFU trees. None routed, and none came below AM. A control
run showed that a netlist change of 0.6% moves one seed's overuse by half, so floorplan changes of
that size cannot be judged on one seed. The PFU trees take 4,450 logic cells out but carry more
overuse on every seed, as on the 120 MHz structure before, because each tree takes 20 inputs into
one PFU. What is left is a structural cut where the filter cells and the crossbar's lane inputs
meet in band 2 (a quarter and a tenth of the overuse at iteration 8), and a cure for the receive
group cells that legalisation moves across the die.

The image now takes the two-stage crossbar of the 120 MHz netlists, which routed there. Stage 1
registers the 448 lane bits in eight copies, each beside the three to five columns of one band
that it feeds, and every column's select beside its column. Stage 2 is the lane mux. The long route
from the receive reader then ends at the lane copies, a register-only hop, and each copy's nets stay
within its window. The cycle comes from the filter, which loads the DSP operand
registers straight from the pedestal subtraction, so the handover read still reaches the filter output
in five stages and the latency stays 162.5 ns (timing budgets, latency allocation). The copies add
3,584 flip-flops. Runs W and Y (full-size run record) placed it: the overuse at iteration 10 fell by
a quarter against the one-stage image on every seed, and no run routed.

The other clocks
~~~~~~~~~~~~~~~~

- Word clocks. The receive groups are placed freely today, and group 2's logic spread over 161
  tiles in run AK, with the right word reset 162 tiles from its loads. Each group, its reset copy,
  its word-clock entry registers and, with option C, its side's selection go into a region beside
  its bank. The earlier attempt at group regions (run AE) confined registers without the LUTs that
  drive them, so the regions now hold whole groups.
- ``clk_eth``. The Ethernet block, its five EBRs and its reset copies go into a region at the
  lower right beside bank 3 and the RGMII pins. At 125 MHz a register-only hop spans about 25
  tiles at grade 8, and the pages lie up to 136 tiles away, so a distant page needs five request
  hops, five answer hops and a reset copy every 25 tiles. The register bus tolerates about ten
  added cycles, since it times out an access after 64 cycles without an acknowledge, but the two
  request registers per page of today do not reach, and the placement of the registers along the route is not planned
  yet (design review, closure plan P8).
- ``clk_out``. With ``clk_proc`` equal to ``clk_out`` the output handover disappears. The framer
  keeps a send decision per output group and its slot registers are placed beside their banks (top
  banks for groups 0 to 2, bottom banks 4 and 8 for group 3, 90 to 117 tiles apart, so group 3
  needs slot registers at both bottom corners), and the hop from the selection to the framer is the
  one long route, with no logic after it.

Routing margin
~~~~~~~~~~~~~~

The release needs every clock met on the committed seed and on one of three others, so the plan
aims at three seeds of four that route. The 80 MHz structure packs into 59,521 logic cells (71% of
the device), option A into 53,451 (64%) and option C into 55,020 (66%), and none of them routed on
two seeds, so the logic cell count alone does not decide routing. The copies that served the 120
MHz structure only (the output handover's write copies and the ``xb_valid`` copies for its
five-stage filter) left the image with that structure, and the eight lane-register copies came
back with the two-stage crossbar. Each full-size
run from here decides one question and is recorded with its cause, fix and placement picture
(full-size run record).

The round of runs W to Y leaves these points for the next netlist:

- Placement by wire length (``--no-tmdriv``) gave the least overuse of the 80 MHz structure (2,777
  on one seed), and it is now the flow's setting. It lowers the word clocks and ``clk_eth`` in
  placement, so the regions of the receive groups and of the Ethernet block above become more
  urgent, not less.
- Carry cells are a third of the logic cells. The filter's transposed sums alone take 4,256 CCU2C.
  The DSP blocks' ALU54B adders would take them into the multiplier rows, and nextpnr places and
  packs ALU54B with its two MULT18X18D, but the timing database it reads has entries for
  MULT18X18D only, so the sums would go untimed. That rules the ALU54B out until a timing figure
  for it can be put into the flow and checked.
- The output copies of each group and the word reset copies need a region beside their bank or
  group, because the placer left them beside their sources.

The round of runs Z and ZA leaves these points for the next netlist:

- The router, not only the placement, decided whether the image routes. With router2's default
  weights every run turned back up once the congestion weight passed about 20, and with a weight
  that starts at 2 and grows by 0.25, with history counted twice and 8 tiles of box margin, seed
  2 routed at iteration 117. Those settings are now in ``flow/pnr.sh``.
- By the bounding-box estimate of ``flow/placement_demand.py`` the middle of the die needs a
  third more wire than the same columns of band 0. Most of the difference is the readout (the
  latency buffer's write and read nets), the monitor's 448-bit sample input, whose calibration
  block sits in the lower left, and the right receive groups' entries on their way to the lane
  copies at the left. The record read no longer crosses the die (commit 559ffaa). Moving
  supercells out of band 2, putting the crossbar in the middle third or giving each supercell its
  own region all made routing worse.
- Every worst path of the routed image is at least 85% routing. The right word clock is limited
  by the placement of its handover entries beside the lane copies at the left, the left word clock
  by a frame-lane path to the delay control, ``clk_out`` by the selection through its code stage to
  a far output group's held codes, and ``clk_eth`` by the crossbar page's map read. Each needs a
  register hop or a region, and the receive crossing has only 0.15 ns left, so the entries must
  move together with their reader.
- Timing-driven placement left more overuse than placement by wire length on five of six seeds
  tried with the settings of run Z, and with the settings that routed it carried 13,611 to 17,136
  overused wires at iterations 18 to 20 on seeds 1, 2 and 4, against 9,450 to 13,994 placed by
  wire length, and was stopped. The word clocks and ``clk_eth`` therefore need their regions and
  register hops with placement by wire length.
