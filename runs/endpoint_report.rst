Failing endpoints of the release 1.1 routes
===========================================

nextpnr-ecp5 names one critical path per clock pair, so each place-and-route run showed us one
path to mend. ``flow/endpoint_report.py`` times every endpoint of a routed design and lists the
failing ones by block, with the worst path of each block, so that the RTL mends of a round can be
planned from one run. It reads the routed design (``--write``), the report (``--report`` with
``--detailed-timing-report``) and the clock constraints, and takes its cell and pip delays from the
installed Trellis database of the speed grade.

The report's detailed net timings do not hold the delay of each net. They hold, for every
endpoint, its arrival time for each launch clock that reaches it, and they name the capture edge
only. The script therefore times every arc itself:

- route delays from the pips of each routed net, with Trellis' pip classes and nextpnr's own
  arithmetic (10 % margin, whole picoseconds, a fanout adder per pip leaving the same wire, 50 ps
  for a class that the chip database does not know);
- cell arcs from ``cells.json``, split into nextpnr's LUT and carry cells, with both halves of a
  carry cell on the lower half's arcs, as nextpnr's own paths show for a placement read back from
  JSON;
- IOLOGIC and SIOLOGIC registers on nextpnr's fixed 0.50 ns clock to output and 0.10 ns setup,
  which the header of every report states and counts (137 cells, 829 register ports here);
- half the period between the edges of one clock (``clk_out`` clocks 90 capture registers on its
  falling edge), and transfers between clocks counted apart, not judged.

It then compares every endpoint's arrivals with the report, and each clock's worst path with the
report's critical path, and exits non-zero when either differs by more than 0.1 ns or an endpoint
is missing on either side.

Runs
----

We ran the script on the routed designs of the release 1.1 run of commit 13a6aea, read only, from
a checkout whose constraints equal that commit's:

.. code-block:: text

   make -j2 endpoint8-6 endpoint8-2 endpoint8-3 endpoint7-6 endpoint7-2 ROUTED=<release build>/top

Each run took about 35 s and 1.3 GB. Every endpoint agreed with nextpnr to the picosecond, and
every critical path of the report ended on the same endpoint as ours with the same delay (seed 6
at grade 8):

.. code-block:: text

   Endpoint arrivals: 112662 endpoints compared, 112662 equal to the picosecond, 0 differing
   (largest 0.000 ns), 0 missing from the report, 0 only in the report.
     posedge clk_out -> posedge clk_out: report 16.317 ns into handover_out.delay_line.group[3].held_code_TRELLIS_FF_Q_38.DI
       ours 16.317 ns into handover_out.delay_line.group[3].held_code_TRELLIS_FF_Q_38.DI, difference 0.000 ns, same endpoint

==========  ======  ====================  ====================  ====================
Grade       Seed    Endpoints compared    Equal to 1 ps         Critical paths equal
==========  ======  ====================  ====================  ====================
8           6       112,662               112,662               6 of 6
8           2       112,658               112,658               6 of 6
8           3       112,673               112,673               6 of 6
7           6       112,662               112,662               6 of 6
7           2       112,658               112,658               6 of 6
==========  ======  ====================  ====================  ====================

Failing endpoints
-----------------

Failing endpoints and worst slack (ns) of each clock. ``clk_xing`` and the RGMII receive clock
pass on every route, with at least 19.8 and 3.0 ns of slack.

===========================  ============  ============  ============  ============  ============
Clock (endpoints)            8, seed 6     8, seed 2     8, seed 3     7, seed 6     7, seed 2
===========================  ============  ============  ============  ============  ============
``clk_out`` (80,771)         92, -3.817    128, -4.626   115, -3.753   418, -4.652   457, -7.411
``clk_eth`` (19,742)         413, -5.367   444, -7.018   508, -4.507   988, -8.394   1107, -7.772
word clock, left (4,794)     9, -1.156     10, -1.318    9, -0.804     34, -2.974    16, -4.220
word clock, right (4,794)    12, -1.495    4, -2.203     6, -1.779     54, -3.298    37, -2.328
===========================  ============  ============  ============  ============  ============

At grade 7 on seed 6 the ``clk_out`` figure of the report (45.9 MHz) is a transfer from the
rising to the falling edge, which has 6.25 ns: ``handover_rx.g_read[0].read_copy`` to the enable
of ``handover_rx.cdc_last_seq`` over a 10.44 ns route. The worst full-cycle path of that route
takes 16.98 ns (58.9 MHz). On seed 3 at grade 8, 11 of the 115 failing ``clk_out`` endpoints
are rising-to-falling transfers.

Seed 6 at grade 8
-----------------

Groups are the endpoint register's name to three hierarchy levels with indices as ``*``. A level
is a LUT, a RAM read, a multiplier or a whole carry chain. Routing is the share of the worst path.

=========================================  =====  ======  ======================================
``clk_out`` group                          Count  Worst   Worst path
=========================================  =====  ======  ======================================
``handover_out.delay_line.group[*]``       52     -3.817  8 levels and 13 carry cells from the
                                                          selection unit's ``et_negative``,
                                                          13.36 of 16.32 ns routing
``handover_rx``                            19     -2.685  7 levels, 13.53 of 15.19 ns
``readout_unit.builder``                   4      -2.370  4 levels, 13.76 of 14.87 ns
``handover_rx.g_check[*].g_ok_copy[*]``    4      -1.761  3 levels, 13.33 of 14.26 ns
``phase_proc``                             4      -0.160  reset copy to the falling-edge
                                                          ``cdc_xnum`` LSR, 5.73 of 6.41 ns
``rx_page.g_group[*].check_realign_cdc``   2      -3.724  8 levels, 14.39 of 16.22 ns
``xbar``                                   2      -2.444  5 levels, 13.65 of 14.94 ns
``readout_unit.buffer``                    2      -0.502  3 levels, 12.07 of 13.00 ns
``readout_unit.builder.address_copy[*]``   2      -0.166  4 levels, 11.55 of 12.67 ns
``filter.array.g_label[*]``                1      -0.028  a route alone from ``xb_valid``,
                                                          12.13 of 12.53 ns
=========================================  =====  ======  ======================================

=========================================  =====  ======  ======================================
``clk_eth`` group (10 of 21)               Count  Worst   Worst path
=========================================  =====  ======  ======================================
``xbar_page.map_bus``                      115    -2.938  one LUT (``take_src``) to every
                                                          ``held`` enable, 10.36 of 10.94 ns
``xbar_page``                              94     -2.146  6 levels, 8.67 of 10.15 ns
``globals``                                53     -5.367  9 levels, 11.35 of 13.37 ns
``decode``                                 36     -3.992  5 levels, 10.70 of 11.99 ns
``rx_page``                                32     -4.702  3 levels and 2 carry cells,
                                                          11.26 of 12.70 ns
``arm_proc_sync``                          13     -2.620  10 levels, 8.43 of 10.62 ns
``monitor_unit.regs``                      13     -1.666  7 levels, 8.01 of 9.67 ns
``lock_sync``                              9      -1.338  8 levels and 14 carry cells,
                                                          6.33 of 9.34 ns
``select_page``                            6      -0.856  7 levels, 7.20 of 8.86 ns
``readout_unit.regs``                      6      -0.174  3 levels and 29 carry cells,
                                                          5.22 of 8.17 ns
=========================================  =====  ======  ======================================

Each word clock fails in one group, ``g_rx[*].rx`` (9 endpoints at -1.156 ns on the left, 12 at
-1.495 ns on the right): 9 levels of the half-word and CRC logic from the capture IOLOGIC to
``hand_entry``, of which 11.5 of 13.7 ns (left) and 11.9 of 14.0 ns (right) is routing.

Routing is 64 to 97 % of the worst path of every group. The largest ``clk_eth`` group is one LUT
(``take_src``) that enables the 320 ``held`` flops of the map bus, of which 115 are late, the
worst over a 7.94 ns route. The names of ``arm_proc_sync`` and ``lock_sync`` are yosys' (their
flops come from ``rtl/top/side_restart.sv`` and ``rtl/top/global_regs.sv``), so each group of the
report also gives the RTL source of its registers, and each clock a count by source file.

Bad inputs
----------

``make endpoint-report-bad`` (in CI) writes a small routed design with its report, worked out from
the database apart from the script, and eight broken copies. The good case gives its two failing
endpoints and every copy is refused for its own reason:

.. code-block:: text

   refused net_timing_missing: endpoint_report: the report has no net timing for 2 endpoints that
   this analysis times (first core.capture_reg.DI on net y)
   refused unknown_cell: endpoint_report: cell type TRELLIS_SLICE (core.logic_lut) has no timing model
   refused constraint_line: endpoint_report: build/endpoint/cases/constraint_line/clocks.lpf:2:
   constraint line not understood: FREQUENCY NET "clk" 800;
   endpoint-report-bad: 8 of 8 bad cases refused

With the refusal of unknown cell types taken out of a copy of the script
(``ENDPOINT_SCRIPT=<copy>``), the target failed: the case was refused only because the clock then
had no path (``WRONG REASON unknown_cell``, 7 of 8 refused).

Not checked
-----------

- Hold is not timed, nor are the transfers between clocks, which the crossing report bounds.
- Clock network delay and skew are not modelled, as nextpnr does not model them. The pip delays
  carry nextpnr's 10 % margin and no other derate.
- The model is nextpnr's, so agreement shows that the figures are nextpnr's for every endpoint,
  not that they are the silicon's. The IOLOGIC figures and the carry arcs above are nextpnr's
  approximations.
- Cell types that the image does not use (SERDES, DQS and DDR cells among them) are refused.
- nextpnr was not run, and ``make ci`` was not run in a clean clone for these commits.
