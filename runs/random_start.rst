Saturation with random start values
===================================

We ran the saturation scenario of the top-level testbench with every variable random at start
(``+verilator+rand+reset+2``) from Verilator seeds 1 to 12, on the plain build of commit cf95235
and again after the ODDRX1F model was fixed (commit 50eac48). Three runs of each were side by
side on a machine shared with place and route jobs. A probe module bound into ``out_framer``,
which printed the framer's controls, the output cells and the clock switch for the first 200 ns,
was built beside the testbench for the diagnosis and is not part of the repository.

Results
-------

.. list-table:: Saturation scenario, Verilator seeds 1 to 12
   :header-rows: 1

   * - Build
     - Pass
     - Fail
     - Failing seeds
   * - cf95235
     - 5
     - 7
     - 3, 5, 6, 7, 8, 9, 11
   * - 50eac48
     - 12
     - 0
     -

Every failing run failed only on one to three checks of the form below, reported at 0.085 us
(0.075 us with seed 6), and every run compared the same 500 group crossings with 0 code errors.
With the fix each run took 76 to 84 s and wrote the same output lines as the run with zero start
values.

The coverage build of commit 50eac48 ran the scenario nine times through the scenario runner, three
at a time with coverage files: three runs with zero start values and one with each of seeds 3, 5,
6, 7, 9 and 11. All nine passed in 41 to 46 s, and the three runs with zero start values wrote the
same output lines as the plain build. None of them started without output.

::

    [0.085 us] failed check: output frame at 0.000 ns has no input crossing
    saturation: 500 group crossings, 4000 codes (610 nonzero), latency 162.611 to 162.617 ns, 0 code errors, 0 latency errors

Cause
-----

The data, frame and clock cells of the output are ODDRX1F instances without a reset, and their
model left both registers random until the first edge of their clock. Before any PLL locks,
``clk_out`` and ``clk_out90`` run from the 75 MHz fallback of PLL_LR, whose first edge came at
60.0 ns in the seed 3 run. The probe showed the following on the pins.

.. list-table:: Output pins in the seed 3 run (groups 3 to 0)
   :header-rows: 1

   * - Time (ns)
     - ``trig_frame``
     - ``trig_clk``
     - Event
   * - 0
     - 1110
     - 1111
     - random start of the cells
   * - 60.000
     - 0000
     - 1111
     - first ``clk_out`` edge, the frame cells load 0
   * - 70.000
     - 0000
     - 0000
     - first fall of ``clk_out90``
   * - 76.667
     - 0000
     - 1111
     -
   * - 83.333
     - 0000
     - 0000
     - fourth slot of three frames

The output monitor evaluates the clock line at time 0, and with both lines high it took that as
the rising edge of a slot 0. The next three clock edges completed a frame in each of groups 1 to 3,
with a frame edge at 0 ns that no input crossing can match, and the checker, which polls every
5 ns, reported them at 0.085 us. The framer's inputs to the cells were 0 at the first edge, and
the output reset kept them at 0 from then on. The fault was the model's, and neither the RTL nor
the testbench rule was at fault. The trigger output interface note sends a crossing idle, with
every data line and the frame line at 0, whenever the path is not armed, which is the rule that
the monitor applies.

Fix
---

With GSR enabled, the ODDRX1F model now starts both registers cleared, as the configuration leaves
them. The models of MULT18X18D, IDDR71B and DP16KD already started this way. The unit test of the
model (in ``prims-test``) checks the pads before the first edge over eight Verilator seeds with
random start values and in Icarus. The old model fails all nine runs. The test also checks the
order of the halves and the asynchronous reset, and it catches a copy without the start state and
a copy whose low half is not registered. ``tb-ci`` now runs the saturation scenario with seeds 3
and 7 as ``saturation_random3`` and ``saturation_random7``, and both fail on the build of cf95235.

Empty start in the coverage run
-------------------------------

The coverage run of commit 6720487 left an empty saturation log and no coverage file. With zero
start values the simulation is deterministic: it has one thread, every variable starts at 0, the
skews come from ``$urandom`` after the testbench seeds it with 1, and the only files it reads are
the committed case files. We read every initial block of the testbench, the link device, the
output monitor and the device models for an end before the first progress line at 1 ps, and found
none that prints nothing. So a simulation fault would have left its lines or at least the exit
line, which the runner of that time appended after the simulation.

We forced each way a run can end on that runner (commit 6720487, time-out cut to 3 s) and on the
present one, with a stand-in for the simulation. The log forms are below.

.. list-table:: Forced endings of one scenario
   :header-rows: 1

   * - Forced condition
     - Log, runner of 6720487
     - Summary line, runner of 6720487
   * - hang until the time-out
     - ``exit 124``
     - no result line, exit 124
   * - crash (SIGSEGV)
     - ``exit 139``
     - no result line, exit 139
   * - killed (SIGKILL)
     - ``exit 137``
     - no result line, exit 137
   * - exit without output
     - ``exit 0``
     - no result line, exit 0
   * - log removed during the run
     - ``exit 0``
     - no result line, exit 0
   * - log truncated during the run
     - later lines and ``exit 0``
     - PASS
   * - full file system (64 kB tmpfs)
     - empty
     - no result line, (nothing after it)
   * - failed fork of the scenario's job (process limit)
     - none
     - no result line, (nothing after it)

Two endings give the recorded summary line, and both lose the coverage file: a full file system,
which leaves an empty log, and a failed fork of the scenario's background job, which leaves no log
at all. We forced the second by running the runner as an unprivileged user under ``ulimit -u`` of
6, 8 and 10 with four jobs at a time. In each run one or two jobs were never started and their
lines read ``FAIL <name>: no result line,`` with nothing after, while others failed inside the job
with ``timeout: fork system call failed``. The record of that run speaks of an empty log, but
whether the file existed was not written down, and neither the disk nor the process and memory
state of the machine was recorded. Both causes lie in the machine, not in the testbench or the
design, and which of them it was cannot be shown now. The present runner wrote
``no result line, 0 log lines, last:`` for the full file system, which does not say why. It now
reports a log without its own start line as ``log not written, its start line is missing`` with the
free space of the build folder. ``make tb-runner-bad`` forces an unwritable log with a zero file-size
limit (SIGXFSZ ignored) and a silent simulation (``/bin/true``) and needs the two different lines.
It passes, and it fails on the runner of commit b77e5b6, whose line for the unwritable log is
``no result line, 0 log lines, last:``. A job that leaves no log is now reported as ``no log, the
job did not start or could not create its log`` with the free space, and ``tb-runner-bad`` forces
it with a scenario name in a missing folder. The runner before that change gave ``log not
written, its start line is missing`` for it, which the target refuses. The forced fork failure of
the present runner gave that older line with 105,764,412 kB free, which already told it from a full disk.

Not checked
-----------

- The other scenarios were run with zero start values only, and the coverage build of cf95235 was
  not run with random ones.
- In simulation a register whose asynchronous reset is high from time 0 keeps its start value
  until its first clock edge, because the reset makes no edge. The framer's slot registers feed
  the cells at that edge through ``ho_send``, which needs two random 32-bit labels to agree, so no
  seed is expected to show it. The device holds them cleared from configuration.
- The four-state run now starts the output cells cleared. It checks the pins from 100 ns after
  the output reset, by which the cells have taken many edges, and it was not rerun.
- The stand-in runs of the empty start did not run the simulation itself, and the coverage run
  of commit 6720487 was not repeated with a full disk or a process limit.
- The fork failure is forced only by hand as an unprivileged user, because root is not held to
  ``ulimit -u``. ``tb-runner-bad`` stands for it with a log that cannot be created.
