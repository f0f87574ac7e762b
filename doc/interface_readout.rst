Readout and monitor interface
=============================

The readout unit keeps every crossing's record in the latency buffer and turns each accept into
one event on a 32-bit word stream towards the Ethernet block. The monitor unit fills pedestal
histograms, sums samples for calibration and counts readout activity. Both are written in the
processing clock (``clk_proc``) on the data side and in the Ethernet clock (``clk_eth``) on the
register and stream side.

Data flow
---------

We write one 1,035-bit record per crossing into 115 EBRs of 2,048 x 9, addressed by the low 11 bits
of the crossing's index. The index counts crossing starts in ``clk_proc`` and is not cleared by a
bc reset, so records before and after a reset of the numbers keep their order.
The EBRs are instantiated as DP16KD with the output register of the read port in use, and two
slice registers follow, so a record is ready four cycles after its read. The second of them holds
only the 11 status bits and, for each output group, the word of the supercell that the builder
names a cycle ahead, picked beside the blocks so that the whole record never crosses the die. The accept pin is sampled
on ``clk_xing``, and the top hands the unit the sampled level (``accept_xing``) with the crossing
number at sampling (``accept_xnum``). Every crossing with the pin high is one accept, also on
consecutive crossings. The unit holds that pair for one crossing and takes it into ``clk_proc`` at
a fixed slot. The accepted crossing is the one that started ``ACCEPT_LATENCY`` crossings before the
crossing sampled, and its record is read at that crossing's index modulo 2,048. A bc reset between
the two changes neither the crossing nor its record. The event still names it
``accept_xnum - ACCEPT_LATENCY`` (modulo 2\ :sup:`32`), a number of the new count where a bc reset
lies between them.

Crossing index
--------------

The unit takes ``xing_start`` with the number of the crossing it begins (``start_xnum``) and keeps
the number and index of the last eight starts. Each record write carries the number its crossing
started with (``rec_xnum``). We use these rules:

- A write takes the index after the previous write's. It is trusted only if the kept start at that
  index has the write's number, which is checked in the next cycle.
- A write that fails the check looks its number up among the kept starts. Where exactly one start
  has it, the next writes take the indexes that follow. The write that failed, and the one after
  it, are not trusted.
- An accept looks up its sampled number among the kept starts in its capture cycle. Where no start
  or more than one start has that number, its event has reason 2.
- A start that comes more than one crossing after the previous one ends a stop of the crossings,
  such as a reset of the crossing domain, in which crossings went by uncounted. The index then
  jumps by 4,096, so the next write fails its check and no accepted crossing from before the stop
  is trusted.

In the image a write comes four starts after its own crossing's (nine ``clk_proc`` cycles), and an
accept is captured within a crossing or two of the one it was sampled in, so both are always among
the eight kept. A number is held by two
kept starts only after two bc resets less than eight crossings apart, and then records and events
of those crossings are flagged, never taken for another crossing. After a processing reset, the
writes of crossings that started before it, and the next two, are not trusted.

The event builder queues accepts (32 entries), reads the record, and writes a whole event into a
dual-clock FIFO of 1,024 words (two EBRs, Gray-coded pointers). Each event in the FIFO starts with
a tag word that names its accept, which ``clk_eth`` reads and removes. The FIFO publishes an event
to the read side only when its last word is written, so the Ethernet side never sees a partial
event.

In ``clk_eth`` the unit counts the accept pin through its own synchronizer, owns the 32-bit event
number and drives busy. A pin held high for n crossings counts as n accepts there too. Every accept is owed exactly one event, either the built event from the
FIFO or a flagged empty event made in ``clk_eth``. The event numbers run without a gap in accept
order.

Record
------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 447:0
     - ``sample[s]`` at ``[14s+13:14s]``, supercell order after the crossbar
   * - 1023:448
     - ``E[s]`` at ``[448+18s+17:448+18s]``
   * - 1024
     - ``record_valid``: all four groups ok and the path armed (the handover readers armed with
       the path up; the output enable of page 5 plays no part)
   * - 1028:1025
     - ``group_invalid[3:0]``: group not ok at this crossing
   * - 1029
     - ``bank`` of this crossing's sample
   * - 1030
     - ``mixed_bank`` of the window ending at this crossing
   * - 1034:1031
     - ``group_window_bad[3:0]``: the window ending here holds a crossing where group q was not ok

``group_window_bad[q]`` is NOT(ok(n) AND ok(n-1) AND ok(n-2) AND ok(n-3)) for group q. As in the
filter, crossings before a processing-domain reset, and the 16 crossings until the bank is
restored, count as not ok.

A record is trusted only if it lies in the run of consecutive crossings written since the last
processing-domain reset, and at least 20 crossings short of being overwritten when its read
starts (a distance of at most 2,027 crossings from the newest record). The builder takes the
status bits first and the last of the 32 data words from the blocks 37 ``clk_proc`` cycles after
the age is judged. Up to 19 crossings are written in that time at two slots, and the guard keeps
one more, so a trusted record is never overwritten while it is read. A record that is overwritten
before or during its read gives reason 3. ``ACCEPT_LATENCY`` is limited to 2,020, which leaves a
lone accept, read a few crossings after its sampling, inside the guard. An accept that waits in
the queue is read later, and near the limit its record can be overwritten. The testbench reads
pairs of accepts 4 to 17 crossings apart at the limit, whose second records are read across the
guard. The run restarts after any write that fails the index check, so a gap in the writes or a
reset cannot make an old record look current. A record outside the run gives a
flagged event with zero data (reason 2 or 3 below). After a reset at crossing R, the accepts at
R+1 to R+1,200 with the default latency therefore all read out flagged.

Event format
------------

Words are sent in order on ``evt_data``. A built event has 36 words, an empty event 4.

.. list-table::
   :header-rows: 1

   * - Word
     - Content
   * - 0
     - Status word (below)
   * - 1
     - Event number
   * - 2
     - Crossing number at the sampling of the accept (0 in an empty event)
   * - 3
     - Accepted crossing number, ``word 2 - ACCEPT_LATENCY`` (0 in an empty event)
   * - 4 + s
     - ``{E[s][17:0], sample[s][13:0]}`` for s = 0 to 31, zero if the record is not trusted

.. list-table:: Status word
   :header-rows: 1

   * - Bits
     - Field
   * - 31:28
     - Format code ``0xE``
   * - 27:24
     - Reason (table below)
   * - 23:16
     - Length in words (36 or 4)
   * - 15
     - Empty: no data words follow the header
   * - 14
     - Flagged: reason is not 0, or the accept broke the accept rule
   * - 13
     - ``record_valid`` (0 if the record is not trusted)
   * - 12
     - Rule violated: the accept came less than 4 crossings after the previous one
   * - 11:8
     - ``group_invalid[3:0]``
   * - 7:4
     - ``group_window_bad[3:0]``
   * - 3
     - ``bank``
   * - 2
     - ``mixed_bank``
   * - 1:0
     - Reserved, 0

.. list-table:: Reasons
   :header-rows: 1

   * - Code
     - Meaning
   * - 0
     - Built, record valid
   * - 1
     - Built, record stored with ``record_valid`` = 0
   * - 2
     - Built, record not written since the last processing reset (or not yet written)
   * - 3
     - Built, record overwritten before or while it was read
   * - 4
     - Empty, accept counted while the readout was closed (path down, reset or reopening)
   * - 5
     - Empty, accept still outstanding when the readout closed
   * - 6
     - Empty, the builder's accept queue was full

Accept timing
-------------

The held accept is sampled in ``clk_proc`` on the edge that closes slot ``ACCEPT_SLOT``, where
slot 0 is the cycle in which ``xing_start`` is high. This is a listed crossing without a
synchronizer. It is safe because the held pair changes only on ``clk_xing`` edges and the capture
edge is one ``clk_proc`` period or more away from them (same PLL, fixed phase). The top must choose
``ACCEPT_SLOT`` so that the capture edge does not coincide with a ``clk_xing`` rising edge. With
``xing_start`` in the first ``clk_proc`` cycle of a crossing, ``ACCEPT_SLOT`` = 0 is correct, and
the testbench uses that phase. In the image the capture edge comes 12.5 ns after the ``clk_xing``
edge that launches the held pair. The routed delay from the ``clk_xing`` registers
to ``cdc_accept`` and ``cdc_accept_xnum`` must stay below one ``clk_proc`` period minus setup.

Accept rules
------------

We rely on these rules:

- Two accepts are at least 4 crossings apart (the trigger's simple dead time).
- The trigger stops accepting within 400 ns of busy at our pin (assumed figure, to be confirmed
  with the trigger).
- ``ACCEPT_LATENCY`` is at least the record pipeline depth in crossings. A smaller value is not an
  error. Each event is then built from its record, or flagged with reason 2 where the record is not
  yet written when it is read.

An accept that breaks the first rule still gets exactly one event, with status bits 12 and 14
set if the event is built. The builder counts ``clk_proc`` cycles from the capture of the previous
accept, saturating at 4 crossings, and flags an accept captured less than 4 x ``SLOTS`` cycles after
it. The sampled crossing numbers take no part, because they jump at a bc reset and stand still
while the crossing domain is reset. The count starts full after a processing reset. In an empty
event (reasons 4 to 6) bit 14 is set and bits 13 to 0 are 0 in every case, because the rule is
judged only where events are built. Accepts on consecutive crossings leave the pin high, so
``clk_eth`` counts the high time in
whole crossings. The rising edge counts the first accept, and one more is counted each time the
level has lasted 37.5 ns past the start of the crossing counted last (the fifth, eighth, eleventh
and fifteenth ``clk_eth`` cycle of the level, repeating every 25 cycles). This is correct while the
high time of n crossings stays within 5 ns of n x 25 ns. The accept pin therefore gives one event
per crossing whether the readout is open or closed. The testbenches cover accepts 1, 2, 3, 4 and
5 crossings apart, a consecutive pair followed by spacings of 2, 3, 5 and 4 crossings, the
bursts at 2 crossings in the Poisson run, and pairs 1 to 4 crossings apart around a reopening.

Accept index
------------

Both clocks name each accept by one 8-bit index. ``clk_eth`` counts the accepts of the
synchronized pin as above and sends the count to ``clk_proc`` in Gray code through a two-register
synchronizer. The builder reads the count 4 ``clk_proc`` cycles after it captures an accept, and
takes the next index if the count has moved past it. The unit
expects the top's three ``clk_xing`` registers between the pin and the capture, two of them in
front of ``accept_xing``, and the specification's Readout section gives the window that the read
must meet and its bounds.

When the builder opens it latches its next index as ``open_base`` and holds it while open. It
opens only once the count has not moved for 5 crossings (10 ``clk_proc`` cycles), so an accept counted before the base has its count read while the builder is still
closed, and two accepts less than 5 crossings apart fall on the same side of the base.
``clk_eth`` samples ``open_base`` when it sees the acknowledge fall (a listed crossing, stable for
at least one ``clk_eth`` cycle by then). It answers every accept below the base with an empty event
of reason 4 and expects built events from the base on. A built event for an accept below the base
is read out of the FIFO and dropped, and counted in register 0x006. A built event for a later
accept than expected first lets the accepts in between take empty events of reason 5, so the
numbers stay in accept order. Indices are compared modulo 256, which holds while fewer than 128
accepts are unanswered. Under the accept rules busy keeps that count at most 27.

Bookkeeping, busy and bandwidth
-------------------------------

``clk_eth`` keeps three indices: the accept count, the oldest accept not yet answered, and the end
of the range owed an empty event. While the readout is closed the range follows the count, so
each accept gets an empty event with reason 4 at once. When ``path_up`` falls, or when the
processing domain is reset while open, the readout closes by handshake. ``close_req`` is
synchronized into ``clk_proc`` and registered once more beside the builder's open logic, the builder drops its queue and any event it has not committed,
and raises ``close_ack``. ``clk_eth`` waits for 8 cycles of steady acknowledge, drains the
committed events, and answers every accept still open with an empty event of reason 5. If the
acknowledge never comes, ``clk_eth`` gives up after 2,048 cycles and sets a status bit.

When ``path_up`` returns, ``clk_eth`` releases ``close_req``. The builder reopens after 4 more
crossings, later while the accept count still moves, and drops its acknowledge, and ``clk_eth``
returns to open when it sees that.

Busy resets to 1 and is 1 whenever the readout is not open. Otherwise it is 1 when the accepts
whose event has not been sent in full reach ``BUSY_THRESHOLD``. The count includes the events in
the FIFO, those still being built and the event on the stream, whose words stay in the FIFO until
they leave, so no separate in-flight term is needed. With event sending stopped, busy therefore
rises with exactly the ``BUSY_THRESHOLD``-th accept. The FIFO holds 1,024 / 37 = 27 built
events. After the threshold is reached, busy is at the pin about 40 ns (five ``clk_eth`` cycles)
after the accept pin edge, and at 100 ns spacing the trigger can send at most (40 + 400) / 100 + 1
= 5 more accepts. The threshold must therefore be at most 27 - 5 = 22. We use 18 by default, which
also covers accepts that break the rule at 50 ns spacing ((40 + 400) / 50 + 1 = 9). Accepts on
every crossing while busy can still overflow the FIFO. The queue of 32 entries in the builder is
larger than the 27 events that can be owed.

At 400 kHz a built event of 144 bytes is 460.8 Mb/s of payload. The stream moves one word every
five ``clk_eth`` cycles (800 Mb/s), because each FIFO read passes a registered read enable, the
EBR output register and a slice register. With 66 bytes of framing per frame (preamble, MAC
header, IPv4, UDP, FCS, gap) and the 8-byte frame header, and a length word before each event,
one event per frame needs 222 bytes per event on the line, or 710 Mb/s, and packing eight events
per frame needs 157.25 bytes per event, or 503 Mb/s (the specification's bandwidth table). The
line is the limit, and the stream keeps up in both cases.

Monitor
-------

Histograms. Eight EBRs of 1,024 x 18 hold 256 bins for each supercell, and supercell s lives in
RAM ``s mod 8`` at row ``s[4:3]``. Each RAM does one read-modify-write per cycle, so SLOTS x 8
supercells are filled per crossing (16 with the image's two slots). The fill rule is:

- The fill window holds ``HIST_CROSSINGS`` consecutive crossings, starting with the first record
  written after the start command takes effect. A value of 0 fills until stopped. The first
  and last crossing numbers and the number of crossings are latched into status.
- A crossing in the window is filled only if its ``record_valid`` is 1.
- At crossing x, slot j (0 to SLOTS-1) and RAM r (0 to 7) fill supercell
  s = (8 x SLOTS x x + 8j + r) mod 32, so every supercell is filled in every other crossing.
- A sample is counted only if its gain code equals ``HIST_GAIN``. Its bin is
  clamp(adc - ``HIST_BASE``, 0, 255), so bins 0 and 255 also collect everything below and above.
- A bin stops at 2^18 - 1.

In this rotation a RAM serves a different supercell on every cycle, so the same bin is never
updated on two consecutive cycles while the crossing numbers run in sequence. When they jump, two
consecutive updates can hit one bin, and the write of the first lands on the edge of the read of
the second. The second update then takes the value just written rather than the RAM output. The
testbench skips one crossing number during a fill to exercise this.

Calibration. A start command clears 32 sums of 28 bits and adds ``adc[11:0]`` of every supercell
over ``CALIB_CROSSINGS`` crossings whose ``record_valid`` is 1. A per-supercell bit records any
summed sample whose gain code differed from ``CALIB_GAIN``.

Counters. Accepts, events, empty events and busy time (in microseconds) are counted in
``clk_eth``. Invalid crossings per group (``group_invalid``) are counted in ``clk_proc``.

Registers
---------

Both pages are in ``clk_eth``. An access to a register of the processing domain while that domain
is in reset, or up to three ``clk_eth`` cycles after its reset ends, returns err. Unmapped
addresses and writes to read-only registers return err.

.. list-table:: Page 6, readout
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Content
   * - 0x000
     - ACCEPT_LATENCY
     - rw, processing
     - Crossings from sampling to the accepted crossing, 1 to 2,020, default 1,200. A write of
       another value is refused with err and leaves the register unchanged
   * - 0x001
     - BUSY_THRESHOLD
     - rw
     - Owed events that assert busy, 1 to 22, default 18
   * - 0x002
     - STATUS
     - ro
     - [2:0] state (0 reset close, 1 discard, 2 down, 3 opening, 4 open, 5 closing), [4] busy,
       [5] ``path_up``, [6] processing domain in reset, [7] close handshake timed out
   * - 0x003
     - PENDING
     - ro
     - [7:0] accepts whose event has not been sent in full (the count that busy compares),
       [15:8] accepts owed an empty event
   * - 0x004
     - EVENT_NUMBER
     - ro
     - Number of the next event
   * - 0x005
     - FIFO_EVENTS
     - ro
     - Committed events not yet sent
   * - 0x006
     - MATCHING
     - ro
     - [15:0] built events dropped because their accept was already answered empty,
       [31:16] reserved, 0

.. list-table:: Page 7, monitor
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Content
   * - 0x000
     - HIST_CONFIG
     - rw
     - [11:0] ``HIST_BASE``, [13:12] ``HIST_GAIN``, taken at the start command
   * - 0x001
     - HIST_CROSSINGS
     - rw
     - Fill window in crossings, 0 until stopped
   * - 0x002
     - HIST_CELL
     - rw
     - Supercell whose bins appear at 0x100
   * - 0x008
     - CALIB_CROSSINGS
     - rw
     - Valid crossings to sum, 1 to 65,535
   * - 0x009
     - CALIB_GAIN
     - rw
     - Expected gain code
   * - 0x010
     - HIST_COMMAND
     - wo, processing
     - [0] start, [1] stop, [2] clear (1,024 cycles)
   * - 0x011
     - HIST_STATUS
     - ro, processing
     - [0] filling, [1] clearing
   * - 0x012, 0x013, 0x014
     - HIST_FIRST_XNUM, HIST_LAST_XNUM, HIST_FILLED
     - ro, processing
     - Window start and end crossing, crossings in the window so far
   * - 0x018
     - CALIB_COMMAND
     - wo, processing
     - [0] start, [1] stop
   * - 0x019
     - CALIB_STATUS
     - ro, processing
     - [0] running, [1] done
   * - 0x01A, 0x01B, 0x01C
     - CALIB_FIRST_XNUM, CALIB_COUNT, CALIB_GAIN_MISMATCH
     - ro, processing
     - First summed crossing, crossings summed, one bit per supercell
   * - 0x020 + s
     - CALIB_SUM
     - ro, processing
     - Sum of supercell s
   * - 0x040 to 0x043
     - ACCEPTS, EVENTS, EMPTY_EVENTS, BUSY_TIME
     - ro
     - ``clk_eth`` counters, busy time in microseconds
   * - 0x047
     - COUNTER_CLEAR
     - wo
     - [0] clears the four ``clk_eth`` counters
   * - 0x048 + q
     - INVALID
     - ro, processing
     - Crossings with group q not ok
   * - 0x04F
     - INVALID_CLEAR
     - wo, processing
     - [0] clears the four invalid counters
   * - 0x100 + b
     - HIST_BIN
     - ro, processing
     - Bin b of supercell ``HIST_CELL``

``HIST_CONFIG``, ``HIST_CELL`` and ``CALIB_GAIN`` take the low bits of the written word. A command
with start and stop set starts.

A processing-domain access crosses to ``clk_proc`` with a tagged request and comes back with the
same tag. It is answered within 48 ``clk_eth`` cycles or with err, and a late answer with an old
tag is ignored. Requests that arrive in the first 8 ``clk_proc`` cycles after a reset are ignored.
The refusal is decided in the ``clk_proc`` cycle in which the request arrives, from the histogram
state of that cycle. A command (start, stop, clear) takes effect one ``clk_proc`` cycle later.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Accept while the path is down or realigning (left side or frame clock 0 lost)
     - Empty event with reason 4 at once, next event number
   * - Accept while one group realigns or the right side is down
     - The path stays up, so the event is built. Its record has ``record_valid`` 0 and the
       ``group_invalid`` bit of every group that is not ok, so the event carries reason 1 with
       those bits and the stored data words
   * - Accept just before the path goes down or the clocks stop
     - The built event if it was committed before the readout closed, otherwise an empty event
       with reason 5. Exactly one event either way, numbers continuous. At a stop of frame
       clock 0 the builder's queue decides, because an accept is built only if its event is due
       before the stop (builder schedule in the specification's Readout section)
   * - Accepts less than 4 crossings apart
     - One event each, the later one flagged with status bits 12 and 14 when it is built (an
       empty event has bit 14 only)
   * - Accept while busy from the FIFO level
     - Built event as usual, from the reserve of the threshold
   * - Accept while the readout reopens
     - One event. Below the builder's base it is empty with reason 4, and a built event the
       builder may still make for it is dropped and counted. From the base on it is built.
       If the first accept from the base follows one below it within 4 crossings, the earlier
       accept's read already sees the later count, so the later event carries the earlier
       accept's record (words 2 and 3 name its crossing)
   * - Processing-domain reset alone
     - Handled as a path loss: the accepts it swallows get empty events
   * - Ethernet-domain reset
     - Event number back to 0, owed accepts forgotten, committed events discarded, then closed
       until ``path_up`` and the handshake reopen it
   * - Histogram bin read while the fill, its last updates or a clear run
     - err, the fill is not disturbed
   * - Histogram start while clearing, clear while filling
     - err, nothing changes
   * - Calibration sum read while summing
     - The sum as it stood in the serving cycle
   * - Counter read while it increments
     - ``clk_eth`` counters return the value before the increment of the same cycle.
       ``clk_proc`` counters are taken in the cycle after the request arrives, before that cycle's
       increment
   * - ``HIST_CONFIG`` written during a fill
     - Used from the next start command

Ports
-----

.. list-table:: ``readout``
   :header-rows: 1

   * - Port
     - Clock
     - Direction
     - Use
   * - ``accept_xing``, ``accept_xnum[31:0]``
     - clk_xing
     - in
     - Accept sampled at this crossing, xnum at sampling
   * - ``xing_start``
     - clk_proc
     - in
     - Slot 0 of each crossing
   * - ``rec_valid``, ``rec_xnum``, ``rec_sample[32][14]``, ``rec_e[32][18]``
     - clk_proc
     - in
     - One record per crossing, aligned with ``rec_valid``
   * - ``rec_group_ok[3:0]``, ``rec_restored``, ``rec_armed``, ``rec_bank``, ``rec_mixed``
     - clk_proc
     - in
     - Status of the same crossing (``rec_restored`` is the filter's ``fa_restored``)
   * - ``accept_async``
     - none
     - in
     - Accept pin, synchronized inside
   * - ``path_up``
     - clk_eth
     - in
     - Data path up (supervisor)
   * - ``busy``
     - clk_eth
     - out
     - Register for the busy pin
   * - ``evt_data[31:0]``, ``evt_valid``, ``evt_last``, ``evt_ready``
     - clk_eth
     - out, in
     - Event stream, a word moves when valid and ready are both 1
   * - ``reg_*``, ``page_ack``, ``page_err``, ``page_rdata``
     - clk_eth
     - in, out
     - Page 6
   * - ``accept_seen``, ``event_sent``, ``event_empty``
     - clk_eth
     - out
     - One-cycle pulses for the monitor counters

The ``monitor`` takes the same record inputs except the energies, the three pulses and ``busy``,
and answers page 7. Parameters are ``SLOTS`` (2 in the image, 3 in the 120 MHz structure) and, for
``readout``, ``ACCEPT_SLOT``.

Resets
------

A processing-domain reset clears the builder queue, the written run and the histogram and
calibration state. It never touches the FIFO pointers, so the Ethernet side keeps a consistent
view. An Ethernet-domain reset clears the pointers and event counts on both sides of the FIFO, so
every committed event is discarded and the FIFO starts empty. The write side takes that reset
through its own synchronizer into ``clk_proc``. This is safe because the supervisor holds the
processing domain in reset for longer, so the builder presents no write while the write side is
cleared. A crossing-clock reset clears only the held accept.
