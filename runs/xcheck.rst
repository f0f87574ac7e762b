Four-state run of the whole image
=================================

The release needs a short four-state run that shows no unknown control output after reset. We
run the synthesized grade 8 netlist under Icarus Verilog 13 with every slice flip-flop starting
unknown, hold the inputs idle, and check every output pin from the end of the reset of the clock
domain that drives it. ``make tb-xcheck`` synthesizes the netlist with yosys, elaborates it with
the slice cell models of ``tb/xcheck/slice_cells.v`` and the device models of ``sim/prims``, and
runs ``tb/tb_xcheck.sv``. The figures below come from commit 0c24150. Its RTL equals that of
be15c05, where the netlist was synthesized. ``make tb-xcheck`` in a clean clone of commit 9a9c255
passed again (966 output frames, 6 register answers, 2 event frames, Busy fell last at
50.652 us), and so did one of commit 8211778, whose handshake snapshot words have no reset (971
output frames, 6 register answers, 2 event frames, Busy fell twice and rose once, last at
50.748 us).

The release run ZN (commit 4874ab3, with the pin-level mends) failed it: no output frame, busy
never fell, 10 stimulus steps failed, while every pin kept 0 unknown samples. The crossing-domain
reset mend had left the crossing toggle without a reset, so it started unknown and never
resolved, and no crossing started. With the toggle cleared while PLL_LL is unlocked, commit
47e4404 passed in the working tree (not a clean clone): 965 output frames, 6 register answers, 2
event frames, busy fell twice and rose once, last at 50.676 us, 0 unknown samples on every pin. The RTL of
commit 593469c gave the same figures (working tree at a5162ce), and so did the RTL of f7fb5f7
(working tree at 58b973f).

What is checked
---------------

The frame clocks run at 40 MHz, the 25 MHz oscillator and the RGMII receive clock run, and every
other input is low (MDIO is pulled up). The PLL model locks 10 us after its reference is steady
(``+pll_lock_us=10``), in place of its assumed 50 us, which only shortens the wait. Every pin is
sampled each nanosecond for 20 us, starting 100 ns after the reset of its domain has ended, and a
sample that holds an X or Z bit counts against it. The 100 ns cover the output register and the
first edges of a forwarded clock.

.. list-table:: Output pins and the reset they follow
   :header-rows: 1

   * - Pins
     - Domain reset
     - Released at
   * - ``trig_data``, ``trig_frame``, ``trig_clk``
     - ``clk_out``
     - 10.087 us
   * - ``busy``, ``phy_reset_n``, ``mdc``, ``mdio``, ``rgmii_txc``, ``rgmii_tx_ctl``, ``rgmii_txd``
     - ``clk_eth``
     - 10.076 us

Every flip-flop starts unknown, not at the value that configuration loads in the device, so the
run shows that the resets alone define the outputs. Distributed and block RAM start at their
INITVAL, as configuration leaves them, because no reset reaches their contents.

Why elaboration did not finish
------------------------------

Icarus 13 cannot read the RTL as written, so the run has always used the netlist. The RTL units
fail to compile alone for these reasons (``iverilog -g2012``, with and without ``SYNTHESIS``):

.. list-table:: First construct that Icarus 13 refuses, per unit
   :header-rows: 1

   * - Unit
     - Construct
   * - ``rx_group``
     - constant bit select inside ``always_comb``
   * - ``rx_handover_rd``, ``out_framer``, ``select_code``, ``crossbar``
     - loop variable as the index of an array of arrays or of a structure member, where Icarus
       wants a constant
   * - ``filter_cell``
     - unpacked array parameters
   * - ``monitor_regs``
     - ``inside``
   * - ``eth_ctrl``, ``eth_mac_rx``
     - trailing comma in the port list, enum assignment without a cast
   * - ``select_regs``
     - assignment pattern of a structure as a parameter value

``out_handover`` and ``clock_gen`` compile. The netlist has 88,954 cells, among them 41,638
``TRELLIS_FF``, 32,151 ``LUT4`` and 7,703 ``CCU2C``. With the library models of the yosys ECP5
cells, Icarus was still in ``PGenerate::elaborate_sig`` after 25 minutes on the netlist of the
gate-level build (89,404 cells) and was stopped there. The library flip-flop has three generate
blocks, and the time to elaborate them grows with the square of the instance count:

.. list-table:: Elaboration of a chain of flip-flops (``iverilog -g2012``, seconds)
   :header-rows: 1

   * - Flip-flops
     - Library model
     - ``slice_cells.v``
   * - 2,000
     - 2.1
     - 0.8
   * - 4,000
     - 8.6
     - 2.0
   * - 8,000
     - 41.5
     - 3.4
   * - 16,000
     - 241.6
     - 6.8

At that rate the 41,638 flip-flops alone extrapolate to about 27 minutes.

Fix
---

``tb/xcheck/slice_cells.v`` models ``LUT4``, ``PFUMX``, ``L6MUX21``, ``CCU2C``,
``TRELLIS_DPR16X4`` and ``TRELLIS_FF`` without generate blocks. The multiplexers keep the
library's order, so an unknown input gives the same result. The flip-flop is a sequential
primitive, which ran a 16,000-flip-flop chain for 2,400 clock cycles in 40 s against 83 s as a
process. ``make tb-xcheck-cells`` compares the models with the library cells, renamed in a build
copy, on random inputs that are unknown one time in eight. All 128 flip-flop modes, eight
``CCU2C`` settings and eight RAM settings are instantiated.

* The models gave 1,940,000 comparisons and 0 differences.
* A copy whose ``LUT4`` indexes its table directly (``INIT[{D, C, B, A}]``), which is the same
  logic but unknown for any unknown input, gave 50,961 differences and failed, as it must.

The old target also took ``DP16KD`` from the yosys ``cells_sim.v``, which is a black box, so every
block RAM output would have floated. The run now uses the block RAM model of ``sim/prims``, which
Icarus reads. No RTL file was changed.

Results
-------

.. list-table:: Before and after
   :header-rows: 1

   * - Step
     - Library cell models
     - ``slice_cells.v``
   * - Synthesis (yosys 0.69)
     - 5 min 10 s
     - 5 min 10 s
   * - Elaboration
     - not finished in 25 min
     - 63 s
   * - Simulation of 30.2 us
     - not reached
     - 5 min 43 s (about 11 s per us)
   * - ``make tb-xcheck`` after synthesis
     - fails
     - 7 min 25 s, passes

With synthesis the target takes about 12.5 minutes from a clean build folder on a loaded
machine. We measured it in two parts, because the first make was stopped after synthesis when
the testbench changed. An earlier run with the flip-flop as a process and the assumed 50 us lock
took 983 s for 80.2 us and passed as well.

.. code-block:: text

   10.076 us: reset of clk_eth ended
   10.087 us: reset of clk_out ended
   10.187 us: checking every output pin each nanosecond for 20.0 us
   10.092 us: reset of rgmii_rxc ended
   12.498 us: reset of clk_word_l ended
   12.498 us: reset of clk_word_r ended
   pin            domain    from (us)  unknown samples
   trig_data      clk_out   10.187     0
   ...
   busy           clk_eth   10.176     0
   note: the reset of clk_xing had not ended at 30.187 us
   note: the reset of clk_proc had not ended at 30.187 us
   PASS xcheck

No output pin was unknown after its domain's reset. ``busy`` is high and the trigger outputs are
idle for the whole run, as specified while the path is down.

Planted unknown output
----------------------

``make tb-xcheck-plant`` makes the flip-flop that drives ``busy`` load an unknown in a copy of
the netlist (one line changed). The run failed on ``busy`` alone, as it must, and the target
passed in 400 s:

.. code-block:: text

   busy           clk_eth   10.176     20011, first at 10.176 us
   FAIL xcheck: 1 output pins unknown after the reset of their domain
   caught the unknown busy: busy           clk_eth   10.176     20011, first at 10.176 us

The first planted run also failed on ``busy``, but the target reported a miss, because Icarus
printed an empty string for the time of the first unknown sample. The table now prints it with
a separate ``$write``, and the target matches the row by its columns.

Idle link
---------

With ``+link`` every group sends idle samples (gain 0, ADC 256) with its crossing sequence and
CRC, so that the groups can align and the path can arm while the check runs. We ran it once for
100 us after the resets (``+link +pll_lock_us=10 +check_us=100``, 1,284 s). Every pin stayed
known, but the path never came up: the resets of ``clk_xing`` and ``clk_proc`` had not ended at
110 us, ``busy`` stayed high and no output frame was sent. In the top-level testbench every
group is valid 65.7 to 74.3 us after a clock return with the 50 us lock, about 16 to 25 us after
the lock.

To tell the link from the unknown start, we ran the same netlist with a build copy of the
models whose flip-flops start at their configured value, as in the device. There the path came
up: the resets of ``clk_proc`` and ``clk_xing`` ended at 23.925 and 23.950 us, the first output
frame left at 24.663 us and ``busy`` fell at 24.788 us. That run was stopped at about 40 us,
before its result, so it checked no pin with the path up.

So with every flip-flop unknown at start the receive path never arms, and with the configured
values it does. Some state on the way to alignment or arming is never reset and stays unknown in
simulation. In the device it starts at its configured value, so this is not yet shown to be a
fault of the hardware, but the four-state run cannot check the armed path until that state is
reset or its unknown is traced to a harmless cause.

A probe of the flat netlist in the unknown-start run shows every group aligned by 24 us (the
aligned flags of all four groups high in ``clk_eth``), as in the other run. The state that stays
unknown is the quarter-rate divider of the three frequency meters (``freq_meter``, instances
``meter_word_l``, ``meter_word_r`` and ``meter_xing``). It runs with no reset, so that it keeps
counting while its own domain is held in reset, and it relies on its configured value. Unknown
plus one stays unknown, so no meter reports a good frequency, no side comes up and the
supervisor holds the path down. In the device the divider starts at zero and this does not
happen. An asynchronous reset of the divider from ``rst_eth`` would clear it in simulation
without changing what the meters report, but that reset crosses into the watched clock and would
have to be a listed crossing, so the RTL is unchanged.

Not checked
-----------

* The outputs are checked only with the path down. With the lanes low no group aligns, and with
  ``+link`` the frequency meters never leave the unknown state, so the resets of ``clk_xing``
  and ``clk_proc`` never end in either run.
* Only output pins are checked. Unknown internal state that does not reach a pin in the window,
  such as the crossing counter or the histograms, is not reported.
* No register access, accept, crossing reset or register-bus domain reset is applied, and the
  grade 7 image is not run.
* Inputs are never unknown, and every memory starts at its INITVAL.
* The run is zero-delay, so it says nothing about timing.
