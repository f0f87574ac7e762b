Trigger output interface
========================

Output stage
------------

``clk_proc`` is ``clk_out``, so the selection reaches the framer without a clock crossing. The code
stage (``select_finish``) follows the first selection stage in the same cycle, and ``out_handover``
passes the codes and the crossing label through a delay line of ``LINE_DELAY`` cycles into a
one-entry register. In every output crossing the read slot, ``READ_SLOT`` cycles after the cycle of
``xing_start_out``, takes the expected label, and the register drives the framer's slot selection
without a read register of its own. The codes are sent only if the held label equals the expected
label and the path is armed. Otherwise the crossing goes out idle.

The expected label is the number that the output crossing ``LAT_OUT`` starts earlier carried in
``xnum_out``, kept in a line of ``LAT_OUT`` stages that shifts at every ``xing_start_out``. It is
not computed as ``xnum_out - LAT_OUT``, because a bc reset clears the numbers while the entries in
flight still carry the old ones, and every crossing must be framed across it. Each stage has a
valid bit. A crossing start that does not come two cycles after the last one clears every stage,
so after a gap in the crossing starts no label from before it is expected, and the first
``LAT_OUT`` crossings after it go out idle. Such a gap follows a reset of the crossing domain and,
at the top level, a reset of the output domain, whose crossing phase restarts with it. The line
itself has no reset. The held entry has a written flag that a processing reset clears, so an entry
from before that reset is refused even when a bc reset brings its label round again. Without a
valid stage the read still names ``xnum_out - LAT_OUT`` on ``ho_xnum``.

Each output group holds its own eight codes, its own copy of the entry label, read strobe and read
label, and takes its own copy of ``armed``, so it makes its own send decision beside its bank. The
top banks (groups 0 to 2) and the bottom bank (group 3) therefore share no register of the output
stage. All copies of one value load the same next value in the same cycle and are equal at every
edge, which the output and latency testbenches check.

Let ``w`` be the edge that samples ``sel_valid`` of crossing ``n`` and ``r`` the read edge for it.
The entry of crossing ``n`` is held from edge ``w + LINE_DELAY + 1`` to ``w + LINE_DELAY + 2``, so
``LINE_DELAY`` must be ``r - w - 1`` or ``r - w - 2``. The image uses ``LAT_OUT`` 4, ``READ_SLOT`` 1
and ``LINE_DELAY`` 0, and the codes of crossing ``n`` enter the output register at the ``clk_out``
edge of 150.0 ns after its frame edge.

The 120 MHz structure (``PROC80 = 0``, ``SAME_CLOCK = 0``) is kept in the RTL but not built. Its
handover is a buffer of four entries indexed by ``xnum[1:0]``, written in ``clk_proc`` at 133.3 ns
and read by ``clk_out`` at 150.0 ns into per-group ``cdc_entry`` registers, after which each group
makes its own codes. That read is a clock crossing with a routed-delay bound of 14.1 ns, which the
crossing list of the image does not carry.

.. list-table:: Handover ports (``out_handover``)
   :header-rows: 1

   * - Port
     - Clock
     - Direction
     - Meaning
   * - ``sel_valid``, ``sel_xnum``, ``word``
     - clk_proc (``clk_out``)
     - in
     - crossing pulse (``WRITE_COPIES`` equal copies), label and 32 x 23 selection words from the
       selection units
   * - ``xing_start_out``
     - clk_out
     - in
     - one cycle, first cycle of an output crossing
   * - ``xnum_out``
     - clk_out
     - in
     - label of the output crossing, valid with ``xing_start_out``
   * - ``armed``
     - clk_out
     - in
     - path armed, from ``out_regs``, one equal copy per output group
   * - ``ho_start``
     - clk_out
     - out
     - one cycle per read slot
   * - ``ho_send``
     - clk_out
     - out
     - with ``ho_start``: the codes are valid; low means idle
   * - ``ho_xnum``, ``ho_code``
     - clk_out
     - out
     - label and codes of the crossing read

.. list-table:: Handover parameters
   :header-rows: 1

   * - Parameter
     - Default
     - Meaning
   * - ``SAME_CLOCK``
     - 0
     - 1 when clk_proc is clk_out, as in the image
   * - ``LAT_OUT``
     - 5
     - crossings between the entry's crossing and the output crossing that reads it (4 in the image)
   * - ``READ_SLOT``
     - 1
     - clk_out cycle of the read, counted from the ``xing_start_out`` cycle as 0
   * - ``LINE_DELAY``
     - 0
     - delay line length in the one-clock form
   * - ``WRITE_COPIES``
     - 1
     - copies of ``sel_valid``, each writing the entries of ``READ_COPIES / WRITE_COPIES`` groups (4 in
       the image)

Framer
------

Each of the four output groups has 20 data lines, a frame line and a clock line, all driven by
ODDRX1F cells at 80 MHz (160 Mb/s per line). Group ``q`` carries the codes of supercells ``8q`` to
``8q + 7`` as the word ``W[79:0]`` with ``code[8q]`` in bits 9:0. A crossing has four bit slots. Slot
``t`` carries ``W[20t + 19 : 20t]`` on data lines 19 to 0. Slots 0 and 1 are D0 and D1 of the first
clk_out cycle, slots 2 and 3 those of the second. The frame line is 1, 1, 0, 0 over the four slots.
The clock line is an ODDRX1F on clk_out90 with D0 = 1 and D1 = 0, so its edges fall in the middle of
the data bits and the receiver samples slot 0 on a rising edge.

``PAD_CYCLES`` delays the handover output by whole clk_out cycles to bring the pin latency to the
fixed value. Slot 0 of the codes read at edge ``r`` leaves the pins at clk_out edge ``r + 2 +
PAD_CYCLES``. Counted from the edge ``s`` that samples ``xing_start_out`` of the reading crossing,
this is ``s + 3 + PAD_CYCLES`` with ``READ_SLOT = 1``.

A crossing goes out idle, with every data line and the frame line at 0 for all four slots, when the
path is not armed, when the entry label does not match the expected label or either has no valid
flag, or when no read slot comes because the crossings have stopped. The clock line keeps toggling
in every case except while the 25 MHz oscillator is stopped, including reset of the output domain,
because its cell is never reset. With the oscillator stopped PLL_LR loses its lock, and the
fallback clock that the Ethernet reset selects comes from PLL_LR itself, so the line stops until
the image restarts. While clk_out runs from the fallback source through the DCSC, the supervisor
keeps the path unarmed, so the lines stay idle with a running clock line.

A reset of the output domain from the PLL_LR lock (the oscillator lost) is asserted asynchronously
and can cut a frame at any slot, including the frame line inside the first cycle or slot 3 alone.
An output reset requested over the bus first disarms the output and takes effect 128 ns later, so it
cuts no frame. Frames after either reset are whole and come at the same latency.

A stop of clk_out between the two cycles of a frame has the same outcome. ``clock_stopped`` from
page 5 (PLL_LL unlocked, or clk_out seen stopped) clears ``second_cycle`` and the pad line's send
flags asynchronously, so the first edges after the stop, from PLL_LL or the fallback, carry idle
instead of slots 2 and 3 late. Its release is not synchronized to clk_out. By then the output is
disarmed, so the registers it clears load 0 on either side of it.

.. list-table:: Framer ports (``out_framer``, clk_out)
   :header-rows: 1

   * - Port
     - Width
     - Meaning
   * - ``clk_out90``
     - 1
     - clk_out shifted by 90 degrees, for the clock lines
   * - ``clock_stopped``
     - 1
     - PLL_LL unlocked or clk_out seen stopped, from page 5, asynchronous
   * - ``ho_start``, ``ho_send``, ``ho_code``
     - 1, 1, 32 x 10
     - from the handover
   * - ``out_data``
     - 80
     - line ``i`` of group ``q`` at bit ``20q + i``
   * - ``out_frame``, ``out_clock``
     - 4, 4
     - frame and clock line of each group
   * - ``crossing_sent``, ``crossing_idle``
     - 1, 1
     - one cycle per crossing framed or left idle

Register page 5
---------------

The page sits in clk_eth. The counters run in clk_out and come back as one 64-bit snapshot, which
is renewed continuously. Every access answers ``err`` while the output domain is in reset and until
the first snapshot after it has arrived.

.. list-table:: Page 5, trigger output
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - CONTROL
     - R/W
     - 1
     - bit 0 enable
   * - 0x001
     - STATUS
     - R
     - 0
     - bit 0 armed (enable, path up and clk_out seen running, in clk_eth), bit 1 path up, bit 2
       enable, bit 3 armed as held in clk_out (the copy of group 0)
   * - 0x002
     - SENT_COUNT
     - R
     - 0
     - crossings framed since the output reset; a read also latches IDLE_COUNT
   * - 0x003
     - IDLE_COUNT
     - R
     - 0
     - crossings left idle, as latched by the last SENT_COUNT read

The path is armed when enable is set, the supervisor reports the path up and clk_out is seen
running. The armed bit reaches clk_out through a two-register synchronizer, and each output group
takes its own copy of the synchronizer's output one clk_out cycle later. The disarm therefore
reaches the send decisions three clk_out cycles (37.5 ns) after ``armed_eth`` falls, well inside
the 128 ns that the output reset and the fallback switch wait for it.

A stopped clk_out cannot run the synchronizer, and because clk_xing stops with it, the read pending
at the stop still carries the label that the output expects when the clock comes back. The page
therefore keeps a stop hold in clk_out, set asynchronously while PLL_LL is unlocked (``lock_main``)
or while clk_out is seen stopped from clk_eth (its toggle unchanged over five clk_eth samples). The
hold clears the group copies at once and keeps them clear until the synchronizer shows a disarm
sampled after the set has ended, so the armed bit that the synchronizer held at the stop never
reaches them. The same set leaves the page as ``clock_stopped`` for the framer. A running clk_out
changes the toggle at least every second sample, at 80 MHz and at the 75 MHz fallback alike. The
toggle is cleared only by the Ethernet reset, through a reset synchronizer on clk_out, so it keeps
running through an output reset.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - SENT_COUNT read while the counters run
     - returns the latest snapshot, a few cycles old; SENT_COUNT then IDLE_COUNT give a pair from one
       instant
   * - enable cleared or path down in mid-run
     - takes effect at the first read slot after the synchronizer and the group copies, three or four
       clk_out cycles later;
       a crossing is armed or not as a whole, because ``armed`` is sampled once per read
   * - CONTROL write with bits above bit 0
     - ``err``, enable unchanged
   * - write to a read-only offset, or an unmapped offset
     - ``err``
   * - crossings stop (frame clock 0 lost)
     - no read slots, so no frames and no counting; the data and frame lines go idle after the last
       crossing already read
   * - clk_out stops with the crossings (PLL_LL outputs stopped), for any length
     - the lost lock clears the arming and the framer's second cycle while the clock is stopped,
       so nothing read before the stop leaves when PLL_LL or the fallback clock runs again; a frame
       cut by the stop after its first cycle ends with idle slots 2 and 3, and the output stays
       idle until the supervisor re-arms it
   * - PLL_LL loses its lock while its outputs run on
     - the output goes idle from the next launch edge; a frame between its two cycles ends with
       idle slots 2 and 3
   * - output reset from the PLL_LR lock in mid-frame
     - as described above, one frame can be cut at any slot; counters restart from 0
   * - output reset from the bus
     - the output is disarmed first and no frame is cut; counters restart from 0

Verification
------------

``make -f flow/xso.mk xso-test`` runs the output testbench on the image's one-clock form, and
``xso-test-proc120`` on the buffered form outside CI. It
writes for each code a selection word built from the field rules of the crossbar and selection
interfaces, with the fields that do not decide the code varied, and the clamps reached both inside and beyond
11 bits. It decodes the pins with each group's own clock line, both edges, rebuilds every group word
from the frame line and checks each code of each line against the crossing written. It also checks
that the latency from crossing start to slot 0 is the same on every frame (90.625 ns to the slot-0
centre with ``LAT_OUT = 2`` and ``PAD_CYCLES = 1`` in the testbench's timing), that idle slots carry zeros,
that unwritten crossings are never framed, that the clock line runs through an output reset and
after the crossings stop, and that the counters match the decoded frames. It stops clk_out and
clk_out90 after the first cycle of a frame for 3 us and requires every slot of the cut frame after the
stop to be idle, and every frame before and after it to be whole at the fixed latency. In the
one-clock form it then stalls clk_out, clk_out90 and the crossing numbering together, as PLL_LL
does, for 0.5 to 20 crossings, once inside a frame with the lock lost as the clocks stop and once
after a frame with the lock lost only as they come back. No frame may leave at another latency than
the fixed one, the crossings read after the stall must stay idle until the path is re-armed, and
every crossing after that is framed. It runs once more with ``PAD_CYCLES = 0``, the image's framer
form.

The fallback testbench (``tb_fallback`` in ``xso-test``) runs the clock generator with the PLL and
DCSC models, page 5 and the framer, with a stand-in for the supervisor. Frames are sent at every
crossing, and frame clock 0 stops 24 times, each time coming back at another phase, so that the
switch meets the 75 MHz clocks at every phase that ``clk_eth`` gives it. On the fallback every
rising edge of every clock line must find the data and frame lines of its group at 0.
