Release runs of commits 5317b1b and 557bc1a
============================================

We ran ``make release`` in clean clones of commit 5317b1b (the record window flag mend, design
review X57) and of commit 557bc1a (the same RTL with its tests, the router history at a quarter and
the route attempts of run ZZe). Both summaries:

.. code-block:: text

   release of commit 5317b1b                 release of commit 557bc1a
   part         result  seconds              part         result  seconds
   check-pins   pass          0              check-pins   pass          1
   synth        pass        235              synth        pass        282
   tb-build     pass        239              tb-build     pass        363
   seeds8       FAIL       4720              seeds8       FAIL       2267
   seeds7       FAIL       4720              seeds7       FAIL       2266
   tb-list      pass       3862              tb-list      pass       3549
   tb-long      pass       5339              tb-long      pass       5880
   tb-coverage  pass       4386              tb-coverage  pass       4470
   tb-gate      pass       3498              tb-gate      pass       3633
   tb-xcheck    pass       1418              tb-xcheck    pass       1378
   bit          FAIL        466              bit          FAIL         16

Every simulation part passed on both. The CI scenario list passed 54 of 54 on 5317b1b and 55 of 55
on 557bc1a, which adds ``proc_reset_windows``. Line coverage was 95.6% (3,529 of 3,692 lines) on
both. The 400 kHz rate run sent 10,000 accepts at 384.6 kHz on each and compared 9,895 built events
with the model's with no error (105 on the first rows of a replay), with no busy time and a
latency of 162.601 to 162.617 ns. The smoke scenario passed on the netlist and the four-state run
passed on both.

The seeds are the failing parts. On 5317b1b (history at half) all eight routes of seeds 5, 1, 2 and
3 came down to 109 to 971 overused wires and turned back up, and we stopped them at 07:52 when
their iterations took about five minutes (full-size run record, run ZZe). Seed 4 followed and was
stopped at iteration 6. The bit part then started a place and route of seed 5 to make the missing
configuration, which we stopped too.

On 557bc1a (history at a quarter) seed 4 routed at grade 8 at iteration 218 of its first attempt:

.. code-block:: text

   clock                             target      pnr8_s3      pnr8_s1      pnr8_s2      pnr8_s4
   $glbnet$clk_eth                    125.0            -            -            -        81.5!
   $glbnet$clk_word_group[0]           80.0            -            -            -        76.9!
   $glbnet$clk_word_group[2]           80.0            -            -            -        78.0!
   $glbnet$clk_xing                    40.0            -            -            -       213.4
   $glbnet$rgmii_rxc$TRELLIS_IO_IN    125.0            -            -            -       227.2
   clk_out                             80.0            -            -            -        60.6!
   seed_table: the committed seed (pnr8_s3) failed its pnr target (exit 1)

Its crossing report passed (9 crossings, 0 faults) and its frame clock route left -0.337 ns. The
other seven first attempts turned back up and gave up at the rule of ``flow/route_attempts.py``.
Their second attempts started the same route again, iteration for iteration, because the attempt
changed only the seed setting inside the placed design, which router2 does not read. We stopped
those, and commit ab3fd83 passes each attempt its own seed on the command line. The routes of the
first attempts were also those of ``make pnr8-N`` and ``pnr7-N`` on commit d7afcef, to the
iteration: a route follows from its input exactly. The committed seed of 557bc1a was 3, so its bit
part found no configuration and began to place and route seed 3 again, which we stopped. Seed 4,
committed since, was packed in the working tree of bb9679e (full-size run record, run ZZe).

Release run of commit 13a6aea
=============================

We ran ``make release`` in a clean clone of commit 13a6aea, whose RTL and floorplan are those of
run ZY (full-size run record) with seed 6 committed. Four seeds of each grade ran at once beside
the simulations (seeds 6, 1, 2 and 3, then seed 4), and the release took 127 minutes with an empty
build folder. Its summary:

.. code-block:: text

   release of commit 13a6aea354aa1c00bf7588a72c58b3493bf9274b
   part         result  seconds
   check-pins   pass          1
   synth        pass        198
   tb-build     pass        205
   seeds8       FAIL       2988
   seeds7       FAIL       2987
   tb-list      pass       2754
   tb-long      pass       4653
   tb-coverage  pass       3369
   tb-gate      pass       2708
   tb-xcheck    pass       1034
   bit          pass          4

Timing is the failing part, as the known issues say. Seeds 6, 2 and 3 routed at grade 8 and
seeds 6 and 2 at grade 7. Seeds 1 and 4 at both grades and seed 3 at grade 7 levelled out and rose,
and we stopped all five at 14:29, when their overuse had risen for 10 to 47 iterations, rather
than leave them to the release's limit of 9,000 s (another two hours). Seed 3 at grade 7 had come
down to 135 overused wires at iteration 60 before it rose.

==========  ======  ==========  ============  ======================  ===================
Seed        Grade   Routed at   Iteration 20  Least (iteration)       Stopped at
==========  ======  ==========  ============  ======================  ===================
6           8       153         1,046         0                       routed
2           8       125         1,329         0                       routed
3           8       99          1,097         0                       routed
1           8       --          2,234         861 (33)                6,182 (58)
4           8       --          2,944         2,064 (29)              3,810 (43)
6           7       160         1,676         0                       routed
2           7       98          1,849         0                       routed
3           7       --          1,749         135 (60)                6,175 (107)
1           7       --          3,210         1,739 (38)              6,625 (56)
4           7       --          3,744         2,557 (29)              4,412 (40)
==========  ======  ==========  ============  ======================  ===================

Seed 2 at grade 7 routed here, where it levelled out in run ZY. Router2 does not repeat a route
exactly, so which seeds route differs from run to run. Routed clocks (MHz):

=================================  ======  =========  =========  =========  =========  =========
Clock                              Target  Seed 6, 8  Seed 2, 8  Seed 3, 8  Seed 6, 7  Seed 2, 7
=================================  ======  =========  =========  =========  =========  =========
``clk_out``                        80.0    61.3       58.4       60.4       45.9       50.2
word clock, left                   80.0    73.2       72.4       75.2       64.6       59.8
word clock, right                  80.0    71.5       68.0       70.0       63.3       67.4
``clk_eth``                        125.0   74.8       66.6       80.0       61.0       63.4
``clk_xing``                       40.0    229.5      224.2      233.9      203.6      192.8
RGMII receive clock                125.0   207.1      237.8      261.2      199.3      210.3
=================================  ======  =========  =========  =========  =========  =========

The crossing report passed on every grade 8 route and on seed 6 at grade 7 (9 crossings, no
fault). On seed 2 at grade 7 the crossing phase into processing took 3.75 ns against 3.70. The
frame clock 0 route was bound on every route and left -0.337 ns at grade 8 and +0.241 ns at
grade 7 against the 0.5 ns allowed. The worst paths of seed 6 at grade 8 are selection unit 28
through its code stage (``clk_out``, 16.32 ns, with routes of 4.94 and 3.70 ns), the global page's
status read (``clk_eth``, 13.37 ns) and the receive groups' half-word and CRC logic (word clocks,
13.66 and 13.99 ns). The configuration of the committed seed at grade 8 packed into a
bitstream (``ecppack --compress``, 1,678,155 bytes). It is not a usable image, because its clocks
are short.

The simulations all passed:

- the CI scenario list, 54 of 54;
- the rate run, 10,001 accepts at 384.6 kHz, 9,901 built events compared with the model's and
  no error, line 484.2 Mb/s, no busy time, latency 162.601 to 162.617 ns, and the continuous
  trigger run;
- line coverage 95.6% (3,473 of 3,634 RTL lines) against the 90% required;
- the smoke scenario on the synthesized netlist;
- the four-state run with the path armed: 965 output frames, 6 register answers and 2 event
  frames, no unknown on any output pin after reset, and busy falling after reset and after the
  processing and output resets.

The release does not meet timing. Closure has been attempted six times with recorded causes (known
issues), so the release goes on with timing listed as not met, and it is tagged v1.1 on the commit
that adds this record.

Release run of commit cf95235
=============================

We ran ``make release`` in a clean clone of commit cf95235 with an empty build folder and an
empty HOME. The netlist is the image's RTL of commit 559ffaa with the committed floorplan, the
flow of run ZA. Four seeds of each grade ran at once beside the simulations, and other place and
route runs shared the 15 cores, so the release took 159 minutes. Its summary:

.. code-block:: text

   release of commit cf95235e51565a6e70bbcb4eaf8d0f4612f66f29
   part         result  seconds
   check-pins   pass          0
   synth        pass        210
   tb-build     pass        517
   seeds8       FAIL       9013
   seeds7       FAIL       9013
   tb-list      pass       3459
   tb-long      pass       5263
   tb-coverage  pass       2814
   tb-gate      pass       2970
   tb-xcheck    pass       1349
   bit          pass          4

Timing is the failing part, as the known issues say. Seed 2 routed at both grades and repeated
run ZA figure for figure (iteration 117 at grade 8, 189 at grade 7). Seeds 1, 3 and 4 had not
routed when the release's limit of 9,000 s stopped them, at iterations 28 to 40 with 3,000 to
6,300 overused wires. With eight runs at once one iteration took two to five minutes, where run
ZA took 30 to 90 s, so the limit says nothing of whether those seeds route.

=================================  ======  ==========  ==========
Clock                              Target  Seed 2, 8   Seed 2, 7
=================================  ======  ==========  ==========
``clk_eth``                        125.0   57.8        50.0
word clock, left                   80.0    59.3        49.5
word clock, right                  80.0    42.9        35.7
``clk_xing``                       40.0    200.1       152.8
RGMII receive clock                125.0   302.2       231.9
``clk_out``                        80.0    46.3        41.2
=================================  ======  ==========  ==========

The crossing report passed at grade 8 (9 crossings, no fault) and failed at grade 7 on three
crossings: the receive handover entries (12.35 ns against 10.90), the crossing phase into
processing (3.85 against 3.70) and the filter page's reset synchronizer (10.77 against 8.00).
The bitstream of seed 2 at grade 8 packed (1,692,219 bytes). It is not a usable image.

The simulations all passed:

- the CI scenario list, 43 of 43;
- the rate run, 10,001 accepts at 384.6 kHz, 9,901 built events compared with the model's and
  no error, line 484.2 Mb/s, latency 162.601 to 162.617 ns, and the continuous trigger run;
- line coverage 95.8% (3,236 of 3,379 RTL lines) against the 90% required;
- the smoke scenario on the synthesized netlist;
- the four-state run with the path armed, no unknown on any output pin to 61.4 us.

The release is tagged v1.0 on the commit that adds this record to cf95235, which changes
documents only. It does not meet timing. Closure has been attempted four times with recorded
causes: register hops and copies path by path (runs AF to AK), the 80 MHz processing structure
with a two-stage crossbar and a banded floorplan (runs AL to AV), router settings that made the
image route (runs Z and ZA), and selection windows, group regions and pipelined register pages
(later runs). The specification lets a release go on in that case with the target listed, and the
known issues give the best figures and their causes. The crossing report of a stopped seed ended in
a Python traceback on the missing report, which still failed the part.
