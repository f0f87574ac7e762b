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
