Line coverage and the gate-level smoke test
===========================================

Both runs use the top-level testbench (``tb/tb_top.sv``) on Verilator 5.046 with the grade 8
image. The release needs 90% of the RTL's lines covered by the testbench and the smoke scenario
passing on the synthesized netlist.

Coverage build
--------------

``make tb-coverage TB_JOBS=6 TB_PARALLEL=3`` builds the testbench with ``--coverage-line`` into
``build/cov_tb``, runs every CI scenario with its own coverage file, merges them with
``verilator_coverage --write`` and summarizes the merged file with ``tb/coverage_summary.py``
against 90%. An earlier attempt instrumented the testbench and the device models as well and
compiled at -Os, and it did not finish in the time it had. We now instrument only the files under
``rtl/`` (a ``coverage_off`` configuration for ``tb/`` and ``sim/``) and compile the C++ at -O1.
The build then took 4 min 52 s on 6 jobs, and the 22 scenarios took 5.6 min three at a time, at
about 20 us of simulated time per second.

The summary counts a line as covered when any line or branch point that lists it was hit. Branch
points must be read too, because a statement under an ``if`` that never took its branch is listed
only by the branch point. The per-line figures equal those of ``verilator_coverage --write-info``
on this run, and the target checks that on every run. Before it summarizes, ``tb-coverage`` runs
``tb-coverage-bad``, in which the summary must fail on each of five bad inputs.

.. list-table:: Bad inputs of the summary (``make tb-coverage-bad``)
   :header-rows: 1

   * - Input
     - Result
   * - missing file
     - fails, "cannot read"
   * - file without the coverage header
     - fails, "first line is not"
   * - truncated point line
     - fails, "unparsed line"
   * - 2 of 4 lines covered, bar 90%
     - fails below the bar (passes at 50%)
   * - lcov file that disagrees on one line
     - fails, "lines differ"

Coverage result
---------------

The latest run is on the RTL of commit f7fb5f7, with the receive mend of X51 (``make -f
flow/tb.mk tb-coverage TB_PARALLEL=3 TB_JOBS=4`` in the working tree at 58b973f, beside six
place-and-route runs and the rate run). All 52 scenarios of the CI list passed and wrote their
coverage files. It covers 3,470 of 3,621 RTL lines (95.8%):

::

    rtl lines covered: 3470 / 3621 (95.8%), required 90.0%
    PASS coverage

The run before it, on the RTL of commit 593469c (working tree at a5162ce), covered 3,462 of 3,613
lines (95.8%) with all 52 scenarios passing.

The run before it is on the RTL of commit 47e4404, the image after the pin-level mends (``make -f
flow/tb.mk tb-coverage TB_JOBS=4`` in the working tree at that commit, beside two
place-and-route runs, the gate-level build and the rate run). All 51 scenarios of the CI list
passed and wrote their coverage files, and the summary's five bad inputs were caught. It covers
3,394 of 3,543 RTL lines (95.8%):

::

    rtl lines covered: 3394 / 3543 (95.8%), required 90.0%
    PASS coverage

The run before it is at commit 8211778 (``make tb-coverage`` in a clean clone, with three place and
route jobs and the other verification runs beside it), the RTL of runs ZL and ZM: the copies of
``hv_ok`` and of the bank state per band, the split handshake load enables and the receive page's
field selects beside their snapshots. All 43 scenarios of the CI list passed and wrote their
coverage files, and the summary's five bad inputs were caught. It covers 3,331 of 3,480 RTL lines
(95.7%).

The run before that, at commit 9a9c255 (the RTL of runs ZJ and ZK), covered 3,284 of 3,430 lines
(95.7%) with the same 43 scenarios.

The run before it is at commit 559ffaa, the RTL of the first routed image (``make -f flow/tb.mk
tb-coverage TB_JOBS=3`` in a clean clone, with place and route jobs beside it), with the 43
scenarios of the CI list. Every scenario passed and wrote its coverage file, and the summary's
five bad inputs were caught. It covers 3,236 of 3,379 RTL lines (95.8%). The largest blocks left
are in the calibration averaging (its gain-mismatch and stop branches), the receive group's
alignment search and the clock generator's lock handling. A run on commit 56f9fe8, the RTL before
the record read and the receive entry changes, gave 3,233 of 3,376 lines (95.8%), with all 43
scenarios passing, saturation among them. The figure of 95.7% for commit 01fe8f3 that the README
gave before was not recorded here.

::

    rtl lines covered: 3236 / 3379 (95.8%), required 90.0%
    PASS coverage

The run at commit 6720487, whose RTL is that of ce18b6f (``make -f flow/tb.mk
tb-coverage TB_JOBS=4 TB_PARALLEL=4`` in a clean export), with the 39 scenarios of the CI list. It
covers 3,111 of 3,260 RTL lines (95.4%). The saturation scenario wrote an empty log and no result
in that run, so the target failed on it. Run again alone on the same coverage build it passed and
wrote its coverage file, and the merge and summary of all 39 files, repeated by hand with the
target's commands, gave the same 3,111 of 3,260 lines. Why the first start of saturation gave no
output was not found; it passes in every plain build.

::

    rtl lines covered: 3111 / 3260 (95.4%), required 90.0%
    PASS coverage

The runs below are the earlier ones.

The run at commit 686e53e (``make -f flow/tb.mk tb-coverage TB_JOBS=4 TB_PARALLEL=3`` in a clean
export of the commit) ran the 36 scenarios of the CI list, and each wrote its coverage file. It covers 3,008 of 3,157 RTL lines (95.3%), above the 90% bar, and
``tb-coverage`` passes. The four register scenarios added at that commit (arp_reply, mdio_access,
register_pages and reset_refusal, described with the top-level scenarios) account for the rise
from 89.7%. reset_refusal fails on a design fault (it is a known failure) and still wrote its
coverage, since it ends on its checks and not on an assertion. The other 35 passed. The coverage
build took 20 min 36 s on 4 jobs while a second build ran beside it, and the scenarios took
7 min 32 s three at a time. Commit e1c46a7 then moved the register scenarios into an initial block
of their own, which changes no check. The same target on a clean export of e1c46a7 gave the same
3,008 of 3,157 lines and the same result for every scenario, with a build of 8 min 40 s on 4 jobs
and 15 min 56 s for the whole target.

::

    rtl lines covered: 3008 / 3157 (95.3%), required 90.0%
    PASS coverage

.. list-table:: Line coverage by folder, commit 686e53e
   :header-rows: 1

   * - Folder
     - Covered
     - Lines
     - Percent
   * - ``rtl/common``
     - 40
     - 40
     - 100.0
   * - ``rtl/eth``
     - 736
     - 749
     - 98.3
   * - ``rtl/out``
     - 106
     - 106
     - 100.0
   * - ``rtl/proc``
     - 586
     - 617
     - 95.0
   * - ``rtl/readout``
     - 836
     - 890
     - 93.9
   * - ``rtl/rx``
     - 427
     - 466
     - 91.6
   * - ``rtl/top``
     - 277
     - 289
     - 95.8
   * - total
     - 3,008
     - 3,157
     - 95.3

The register files of pages 1, 5, 6 and 8 (``rx_regs``, ``out_regs``, ``readout_regs`` and
``eth_regs``), the MDIO master and the transmitter's ARP header are now covered in full.

Earlier runs
~~~~~~~~~~~~

The run at commit 15295c5 passed all 22 scenarios, and each wrote its coverage file. It covers
2,743 of 3,131 RTL lines (87.6%), below the 90% bar, so ``tb-coverage`` fails. Reaching the bar
needs 75 more lines.

.. list-table:: Line coverage by folder, commit 15295c5
   :header-rows: 1

   * - Folder
     - Covered
     - Lines
     - Percent
   * - ``rtl/common``
     - 40
     - 40
     - 100.0
   * - ``rtl/eth``
     - 656
     - 749
     - 87.6
   * - ``rtl/out``
     - 91
     - 106
     - 85.8
   * - ``rtl/proc``
     - 570
     - 617
     - 92.4
   * - ``rtl/readout``
     - 737
     - 893
     - 82.5
   * - ``rtl/rx``
     - 403
     - 458
     - 88.0
   * - ``rtl/top``
     - 246
     - 268
     - 91.8
   * - total
     - 2,743
     - 3,131
     - 87.6

The CI list then grew to 32 scenarios. A second run at commit 95d99f8, from a clean export, covers
2,833 of 3,160 lines (89.7%), still 11 lines short of the bar. By folder it gives 87.6% for
``rtl/eth``, 85.8% for ``rtl/out``, 92.4% for ``rtl/proc``, 89.6% for ``rtl/readout``, 87.3% for
``rtl/rx`` and 93.1% for ``rtl/top``. The new ``histogram_readout`` scenario closed most of the
page 7 and histogram gaps of the 15295c5 run, while the calibration start (``monitor_calib.sv`` 41
to 49) stayed open. The largest blocks left were the ARP reply header (``eth_tx.sv`` 151 to 181),
the MDIO master (``eth_mdio.sv`` 45 to 68), every access to pages 5 and 1 (``out_regs.sv`` 135 to
151, ``rx_regs.sv`` 180 to 197) and the reads of pages 2, 4 and 6 and their refusal during a
processing reset. ``reset_accepts_rx`` and ``reset_accepts_xing`` failed their checks in
that run and still wrote their coverage.

The first run, at commit 7e7b189, gave 2,742 of 3,130 lines (87.6%) from 21 scenarios.
``reset_xing`` stopped there on the crossbar assertion "hv_valid on two cycles in a row" and wrote
no coverage. The scenario passes at 35f1aed in a build without coverage and at 15295c5 with it.
We did not build 7e7b189 without coverage, so the run does not show whether the coverage build
played a part.

Largest gaps
------------

These are the largest uncovered blocks at commit 686e53e. None of them is a register path that
a plain access reaches.

.. list-table:: Largest uncovered blocks, commit 686e53e
   :header-rows: 1

   * - Lines
     - What is not reached
     - Scenario that would cover it
   * - ``rx/rx_group.sv`` 639 to 650
     - alignment lost while tracking, and the slip that follows
     - a bit slip on one lane after alignment
   * - ``readout/monitor_calib.sv`` 41 to 59
     - calibration start and its first crossing
     - a calibration run over RGMII
   * - ``rx/rx_group.sv`` 167 to 176
     - the constant function ``crc_masks``, evaluated at elaboration only
     - none
   * - ``readout/event_stream.sv`` 317 to 321
     - an empty event held while the FIFO resumes
     - accepts while the readout reopens with events still in the FIFO
   * - ``readout/monitor_counters.sv`` 28 to 32
     - the page 7 counter clear
     - a write to ``COUNTER_CLEAR`` of page 7
   * - ``rx/rx_group.sv`` 382 to 387
     - an eye that is not bounded on both sides
     - a group skewed by about half a bit
   * - ``top/side_restart.sv`` 61 to 66
     - alignment time-out and retry
     - a lane held stuck through a side's recovery
   * - ``proc/select_regs.sv`` 188 to 194, ``proc/xbar_regs.sv`` 231 to 237,
       ``readout/monitor_regs.sv`` 219 to 222
     - a write still waiting for ``clk_proc`` when the processing reset arrives, or timing out
     - a settings write sent together with the reset in one request
   * - ``readout/event_builder.sv`` 219 to 222
     - accepts lost to a full builder queue
     - a burst of accepts during a stalled event stream
   * - ``eth/eth_ctrl.sv`` 346 to 348, ``eth/eth_mac_rx.sv`` 111 to 113
     - register bus time-out, received frame too long or with a receive error
     - damaged frames through the PHY model (the Ethernet unit testbench sends them)

The ``default`` arms of full case statements are never taken and stay in the figure, as does the
constant function above.

Gate-level smoke test
---------------------

``make tb-gate`` synthesizes ``scp_top`` with the commands of the synthesis flow
(``synth_ecp5 -nowidelut``, then ``write_verilog``) and builds ``tb/tb_top.sv`` on that netlist
into ``build/gate_tb``. The logic cells run on the yosys ECP5 models. The PLLs, edge clock
cells, dividers, clock switches, input delays, DDR cells and multipliers run on the device
models of ``sim/prims``. Two changes against the synthesis flow were needed:

- The RTL is read with ``--best-effort-hierarchy`` and ``clock_gen`` keeps its own level
  (``keep_hierarchy``), because the phase sweep of the testbench sets
  ``dut.clocks.divider_l.restart_phase`` by name. Every other level is flattened as before.
- Block RAM runs on the one model of ``sim/prims``, which since commit 536ffc8 covers every mode
  that synthesis maps the image's memories to (9, 18 and 36 bits, output register, read before
  write, synchronous and asynchronous reset) and is checked by ``make prims-test`` in 17
  configurations. Until then the gate-level run used a second model of its own. ``make
  tb-gate-ram`` checks the model against the source of three memories written as the image writes
  its own (200,000 cycles, 0 errors), and a copy with the halves of the 36-bit word swapped fails
  it. The netlist keeps its ``INITVAL``, which the model loads.

We ran ``make tb-gate TB_JOBS=6`` on a clean export of commit c89e010, and it passed, and again
on commit 5f58cca with the one block RAM model (36 minutes in all, smoke passing in 177 s). Its netlist
has 32,096 LUT4, 41,644 flip-flops, 7,807 carry cells, 146 block RAMs and 96 multipliers. Smoke
gave the same figures on the netlist as on the RTL.

::

    smoke: 1012 group crossings, 8096 codes (821 nonzero), latency 162.492 to 162.507 ns, 0 code errors, 0 latency errors
    PASS smoke

.. list-table:: Gate-level run, commit c89e010, 6 build jobs
   :header-rows: 1

   * - Step
     - Time
   * - synthesis of the netlist
     - 5 min 8 s
   * - Verilator and C++ build at -O1
     - 16 min 23 s
   * - smoke, 820 us simulated
     - 240 s (3.4 us/s, against about 20 us/s on the RTL)
   * - whole target
     - 26 min 14 s

On the RTL of commit f7fb5f7 (``make -f flow/tb.mk tb-gate`` in the working tree at 58b973f, beside
six place-and-route runs and CI) smoke passed on the netlist in 145 s with the same figures (1,012
group crossings, 8,096 codes, latency 162.601 to 162.615 ns), and the block RAM model checks
passed.

On the RTL of commit 593469c (``make -f flow/tb.mk tb-gate`` in the working tree at a5162ce, beside
three place-and-route runs and the coverage and rate runs) smoke passed on the netlist in 152 s
with the figures of 47e4404 below (1,012 group crossings, 8,096 codes, latency 162.601 to
162.615 ns), and the block RAM model checks passed.

On commit 47e4404, with the pin-level mends (``make -f flow/tb.mk tb-gate`` in the working tree,
beside the coverage and rate runs), the netlist testbench built with ``TB_GATE`` defined and smoke
passed on the netlist in 160 s (1,012 group crossings, 8,096 codes, latency 162.601 to 162.615 ns,
no code or latency error), and the block RAM model checks passed with the swapped halves caught. The
release run ZN of 4874ab3 had failed this target at the build, because the pin scenarios read a
net that the netlist does not keep.

On commit 8211778 (``make tb-gate`` in a clean clone, with three place and route jobs beside it)
smoke passed on the netlist in 180 s, with latencies of 162.601 to 162.615 ns and otherwise the
figures of commit 559ffaa below. On commit 9a9c255 it passed in 157 s with the figures of 559ffaa.

On commit 559ffaa (``make -f flow/tb.mk tb-gate TB_JOBS=3`` in a clean clone, on a loaded
machine) smoke passed on the netlist in 171 s with the RTL's figures:

::

    smoke: 1012 group crossings, 8096 codes (821 nonzero), latency 162.601 to 162.617 ns, 0 code errors, 0 latency errors
    PASS smoke

An earlier run on the netlist of commit 7e7b189, in which the filter cells kept their own level,
also passed smoke (281 s, 2.9 us/s). ``make tb-gate-plant`` ties output line 0 of group 0 low on
its first edge in a copy of the netlist and requires smoke to fail. On the netlist of c89e010 it
failed as required, with 25 code errors, all in bit 0 of supercells 0 and 4::

    smoke: 1012 group crossings, 8096 codes (821 nonzero), latency 162.492 to 162.507 ns, 25 code errors, 0 latency errors
    FAIL smoke: crossing 32515 supercell 4: code 38, expected 39

Not run
-------

- The coverage of the grade 7 image (``TB_GRADE7=1``) and of the scenarios outside the CI list
  (``saturation``, ``window_edges_programmed``, ``trigger_continuous``, ``accept_rate``).
- Branch, toggle and expression coverage. The figure counts lines only.
- The gate-level run of any scenario other than smoke, and of the grade 7 netlist, which carries
  no ``GRADE7`` parameter for the testbench to set.
- Timing in the gate-level run: the cell models have no delays, so it checks the logic of the
  netlist, not its timing.
