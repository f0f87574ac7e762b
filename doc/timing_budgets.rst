Timing budgets of the external interfaces
=========================================

nextpnr-ecp5 times paths between registers only. It reports nothing for a pad, so every external
interface is closed by the budgets below instead of by the tool. We found no figure of the ECP5
family data sheet with the search tool (we searched the documentation and stored web pages for
the IDDR71B, DELAYF, ODDRX1F and IDDRX1F switching figures), so every device figure here is assumed,
as are the figures of the link device, the PHY, the trigger system and the board. A figure marked
"design" follows from the RTL or a clock setting. Each budget ends with the margin that is left,
and a negative margin is an open problem, not a rounding matter.

All figures are in picoseconds unless a unit is given. "Per side" means the distance from the
sampling instant to the nearer edge of the data eye, so a budget per side is spent once on the
setup side and once on the hold side.

LVDS capture at 560 Mb/s
------------------------

Each lane passes its input buffer, a DELAYF and an IDDR71B clocked by the side's 280 MHz edge
clock, so a bit lasts 1,786 ps (the unit interval). All DELAYF cells of a group share one setting,
which the group finds after reset by sweeping the delay from tap 0 to tap 127 in steps of two taps
and setting it to the middle of the widest bounded run of good steps. The sweep measures the eye in
the taps of the device at hand, so the tap size itself drops out of the centring. It is used only
when no run is bounded, where the group steps 35 taps (``UI_TAPS`` / 2 with ``UI_TAPS`` = 71, that
is 25.2 ps per tap) away from the one edge it found. The setting is held after alignment, so drift
of voltage and temperature is not followed.

Every group judges a sweep step by the CRC and sequence of all its lanes, so the delay is centred
on the eye common to all lanes and the spread between lanes is split between the two sides. Groups
1 and 3 still take the word boundary and the half-word phase from their frame lane, and their frame
lane must also read its pattern cleanly in a good step. Groups 0 and 2 find the boundary from the
check lane.

The specification puts every lane within +-0.3 ns of its group's frame clock, so two lanes of one
group can differ by up to 0.6 ns.

=============================================================  ============  ==========
Term (per side)                                                Figure        All groups
=============================================================  ============  ==========
Half unit interval                                             design        893
Link device lane-to-lane skew (0.6 ns between two lanes)       assumed       -300
Board trace mismatch within a group (100 between two lanes)    assumed       -50
Pad to IDDR71B skew between lanes of one bank (50)             assumed       -25
Link device output jitter, 150 peak to peak                    assumed       -75
Edge clock jitter at the IDDR71B, 100 peak to peak             assumed       -50
IDDR71B setup and hold window, 300 in all                      assumed       -150
Centring error of the sweep, one step of two taps              design        -50
DELAYF tap nonlinearity over the 35 taps to the centre (5 %)   assumed       -44
Drift after alignment (voltage, temperature)                   assumed       -100
**Margin left per side**                                                     **49**
=============================================================  ============  ==========

The terms below the half unit interval add up to 844 ps per side, so every group keeps 49 ps with
the assumed figures. A delay centred on the frame lane alone would put the three skew terms in full
(750 ps instead of 375 ps) on one side and miss by 326 ps, which is why groups 1 and 3 do not centre
on it.

The skew between the frame clocks of different groups (+-1.0 ns, assumed) does not enter here,
because every group centres its own delay. It moves the word write instead, which the handover
timing of the specification covers. The receive-group testbench shows the centring over +-1.0 ns of
frame-clock skew and +-0.3 ns of lane skew with a behavioural IDDR71B that samples within a 300 ps
window. With the frame lane placed at either edge of a +-0.3 ns lane spread, groups 1 and 3 set
their delay within one tap of the middle of the common eye, where the frame lane's own middle lies
12 taps away. None of the terms above is shown by simulation.

Trigger output at 160 Mb/s per line
-----------------------------------

Every trigger line is driven by an ODDRX1F on ``clk_out`` (80 MHz), so a bit lasts 6,250 ps. The
forwarded clock line of each group comes from an ODDRX1F on ``clk_out90`` with D0 = 1 and D1 = 0,
so its rising edge is nominally in the middle of the D0 bit and its falling edge in the middle of
the D1 bit, 3,125 ps from either data edge. The link device samples the 20 data lines and the
frame line on both clock edges. ``clk_out`` and ``clk_out90`` are CLKOS2 and CLKOS3 of PLL_LL
(divider 6, CLKOS3 1.5 VCO periods later) and each passes its own DCSC.

=============================================================  ============  ==========  ==========
Term (per side)                                                Figure        Setup       Hold
=============================================================  ============  ==========  ==========
Half bit                                                       design        3,125       3,125
ODDRX1F clock to out and output buffer, skew between the       assumed       -300        -300
data lines, frame line and clock line of one group
Phase error of CLKOS3 against CLKOS2 and skew of the two       assumed       -250        -250
DCSC and global clock paths
Duty cycle of ``clk_out``, +-2 % of 12.5 ns                    assumed       -250        -250
Output jitter not common to clock and data                     assumed       -50         -50
Board skew between a line and its group's clock                assumed       -200        -200
LVCMOS15 edge rate at the receiver threshold                   assumed       -200        -200
Receiver setup and hold of the link device (500 each)          assumed       -500        -500
**Margin left**                                                              **1,375**   **1,375**
=============================================================  ============  ==========  ==========

The interface is source synchronous, so the clock-to-out delay common to all lines of a group, the
clock insertion delay and the output buffer delay drop out. They add to the latency, which the
specification budgets separately. The output budget is the most comfortable of the board.

RGMII at 125 MHz DDR
--------------------

The data and control lines carry one nibble on each clock edge, so each half of the 8 ns clock
lasts 4,000 ps.

Receive. The PHY must delay RXC itself (internal receive delay, set by strap or MDIO), and the
IDDRX1F cells sample on RXC as it arrives on the clock-capable pin, with no input delay on the
data. At the PHY's pins the data is then valid at least 1.2 ns before and after each RXC edge
(the usual figure of the RGMII standard for a source with internal delay, assumed for our PHY). On
our side RXC reaches the IDDRX1F through the primary clock network, later than the data reaches
its IDDRX1F, by an insertion difference D that nextpnr does not report and that we do not know:

=============================================================  ============  ==========  ==========
Term                                                           Figure        Setup       Hold
=============================================================  ============  ==========  ==========
Data valid around RXC at the PHY                               assumed       1,200       1,200
Board skew between RXC and a data line                         assumed       -100        -100
IDDRX1F setup and hold (300 each)                              assumed       -300        -300
RXC insertion later than the data path by D                    unknown       +D          -D
**Margin left**                                                              800 + D     800 - D
=============================================================  ============  ==========  ==========

The receive side therefore closes only while D is below 800 ps, and a primary clock network can
easily be later than that. This is open. It is settled on the board by reading the frame check
errors of the receive path while the PHY's RXC delay is stepped through MDIO, where the PHY has
such a setting, or in the image by a DELAYF on the receive data lines set to cancel D.

Transmit. TXC is forwarded from an ODDRX1F on ``clk_eth90`` with D0 = 1 and D1 = 0, so each TXC edge
lies 2,000 ps after the data launched from the ODDRX1F cells on ``clk_eth``, in the middle of the
nibble. The PHY's own transmit delay must be off. The PHY is assumed to need 1.0 ns of setup and
hold at its pins (the RGMII standard's receiver figure).

=============================================================  ============  ==========  ==========
Term                                                           Figure        Setup       Hold
=============================================================  ============  ==========  ==========
Nominal TXC position in the nibble                             design        2,000       2,000
Phase error of CLKOS against CLKOP of PLL_LR and skew of the   assumed       -200        -200
two global clock paths
ODDRX1F and output buffer skew between TXC and a data line     assumed       -150        -150
Duty cycle of ``clk_eth``, +-1 % of 8 ns                       assumed       -80         -80
Output jitter not common to clock and data                     assumed       -50         -50
Board skew between TXC and a data line                         assumed       -100        -100
PHY setup and hold                                             assumed       -1,000      -1,000
**Margin left**                                                              **420**     **420**
=============================================================  ============  ==========  ==========

Accept, bc reset and busy
-------------------------

The accept and bc reset lines come from the trigger system timed to the crossings. Each is taken
by one fabric register on ``clk_xing`` (40 MHz, CLKOP of PLL_LL), without a synchronizer. Frame
clock 0 reaches PLL_LL through general routing, and the lead of the PLL leaves
at most 0.5 ns of that route (specification, Clocks). PLL_LL is fed back from CLKOS on a net that
drives only CLKFB, so the ``clk_xing`` network from the PLL to the register is not compensated and
delays the sampling edge by up to the 1.5 ns that the latency table counts for the same network of
``clk_out``. The registers cannot sit in the I/O
cell, because the accept pin also feeds the readout's own synchronizer in ``clk_eth``, so the path
from the pad to the register runs through general routing that nextpnr does not time.

The budget is given against the rising edge of frame clock 0 at our pin (0 ns), which is also the
sampling edge. The register samples at 0 ns and then every 25 ns.

=============================================================  ============  =================
Term                                                           Figure        ns
=============================================================  ============  =================
PLL_LL static phase error against frame clock 0 at the pin     assumed       -0.5 to +0.5
Frame clock 0 route into PLL_LL left after the lead            routed        -0.5 to +0.5
``clk_xing`` network to the register, not compensated          assumed       0.0 to 1.5
Pad to register, general routing                               assumed       1.0 to 4.0
Register setup and hold                                        assumed       0.2, 0.0
Transitions at the register must avoid                         derived       -1.2 to +2.5
Transitions at our pin must therefore lie within               derived       1.5 to 19.8
**Window the trigger system must keep**                        required      **2.5 to 19.0**
**Margin left**                                                              **1.0 and 0.8**
=============================================================  ============  =================

In the 120 MHz structure nothing of the route is cancelled, so the sampling edge comes 3.96 to
4.09 ns late, transitions at our pin must lie within 3.6 to 24.3 ns, and the 2.5 ns edge of the
window fails by 1.1 ns. That structure is not to be shipped with this window.

An accept must therefore change state at our pin between 2.5 and 19.0 ns after a rising edge of
frame clock 0, including its own clock-to-out and the board, and stay high for at least one
crossing. The crossing whose edge first samples it high is the accepted crossing, so a pulse of
exactly 25 ns is sampled once. The same window holds for bc reset. The ``clk_eth`` counter of the
readout takes the accept pin through its own two-register synchronizer, so it has no window, and a
pulse of 25 ns is seen at least three times at 125 MHz.

Busy is a register on ``clk_eth`` (125 MHz), which is not related to the crossings, so the trigger
system must treat it as asynchronous and synchronize it in its own clock. Its level only changes
on ``clk_eth`` edges, so it does not glitch and every change lasts at least 8 ns. What the trigger
system gets and must do:

=============================================================  ============  =================
Quantity                                                       Figure        Value
=============================================================  ============  =================
Busy at the pin after the accept that reaches the threshold    design        about 40 ns
Busy asserted from reset and whenever the readout is closed    design        level
Trigger stops sending accepts after busy at its pin            assumed       400 ns at most
Accepts that can still arrive at 100 ns spacing                derived       5
Accepts that can still arrive at 50 ns spacing (rule broken)   derived       9
Room in the event FIFO above ``BUSY_THRESHOLD`` (27 - 18)      design        9
=============================================================  ============  =================

The reserve covers accepts that keep the rule with 4 to spare and exactly covers the accepts that
break it at 50 ns spacing. A trigger system that takes longer than 400 ns to react needs a lower
``BUSY_THRESHOLD``.

Latency allocation inside the image
-----------------------------------

The pin-to-pin latency is fixed at 162.5 ns in simulation and 169.0 ns with the assumed I/O delays
(specification, Latency), against the specification's limit of 175 ns, so 6.0 ns are left and no
stage of any clock can be added. The allocation below places every register hop of the trigger path
on a clock edge. All clocks of the processing side come from PLL_LL, whose VCO runs at 480 MHz, so
an output phase can be moved in whole VCO periods of 2.08 ns and in eighths of one (0.26 ns). 17 of
those eighths cancel the route of frame clock 0 into PLL_LL, and the figures below hold within the
0.5 ns that the lead leaves at either speed grade. Every figure counts from the frame edge of
crossing ``n`` at 0 ns.

The receive handover entry is written between 48.6 and 61.1 ns (seven CLKDIVF restart phases and
+-1.0 ns of frame-clock skew), and the output registers take the codes at the ``clk_out`` edge at
150.0 ns, which the ODDRX1F puts on the pins at 162.5 ns. The trigger path therefore has 88.9 ns
from the latest write to the output edge. ``clk_proc`` is ``clk_out`` at 80 MHz, and the same
allocation holds at both speed grades:

===============================  ==========================
Step                             At (ns)
===============================  ==========================
Latest handover write            61.1
Handover read (crossing)         75.0 (13.9 after)
Lane copies and column selects   87.5
Lane mux, supercell input        100.0
Filter, three stages             137.5
Selection with the code          150.0
Code at the output registers     150.0
Slot 0 at the pins               162.5
===============================  ==========================

The path holds six stages of 12.5 ns after the read and one crossing with 13.9 ns. The crossing's
margin is the slack of this structure. The lane selection at each side (option C of the floorplan
note) would spend it, with the 4-to-1 entry pick and the 16-to-1 lane pick of each side between the
entry registers and the crossing register, and leave the long route from the sides to the
supercells with a single 2-to-1 in the stage to 87.5 ns. It was built and routed worse than the
one-stage crossbar (run AN).

The crossbar takes two of the six stages. Stage 1 copies every lane eight times, once beside each
group of four columns, and stage 2 is the lane mux. The cycle comes out of the filter, which has no
register between the pedestal subtraction and the multipliers: the pedestal RAM read and the 15-bit
subtraction of cycle 0 load the DSP operand registers directly, the products are registered in cycle 1
and the final sum is saturated in cycle 2. The group ok bit must then arrive with the sample, which the
crossbar gives by picking it in the cycle of the lane mux. From the handover read to the filter output
the crossing still takes five stages, so every later step and the 162.5 ns at the pins stay where they
were. ``clk_proc`` and ``clk_out`` are one clock, so the output has no crossing.

The 120 MHz structure, kept in the RTL behind ``PROC80 = 0`` and not built, was set aside on this
arithmetic. It holds eight ``clk_proc`` stages of 8.33 ns after a read at 66.7 ns and two crossings
in the 88.9 ns, the receive read with 5.6 ns of margin and an output handover (written at 133.3 ns,
read at 150.0 ns) with 16.7 ns. Moving the ``clk_proc`` phase by VCO steps only trades one crossing
margin against the other, and the receive crossing's 5.6 ns are already below the routed 6 to 8 ns
of every run, so no phase gives the three extra hops that the long routes need at 120 MHz
(floorplan, closure plan).
