Ethernet readout and register access
====================================

The board is reached over one Gigabit Ethernet port (RGMII, 1000BASE-T, full duplex only). The
Ethernet block answers ARP requests for its own address and ICMP echo requests, carries the
register protocol on UDP port 23552 and sends the event stream as UDP frames to a configured host.
It is also the only master of the register bus. Everything except the RGMII receive capture runs on
the 125 MHz Ethernet clock (``clk_eth``).

Design
------

Received bytes are captured with IDDRX1F cells on the PHY receive clock (``clk_rx``) and cross into
``clk_eth`` through a 16-entry dual-clock FIFO with Gray-coded pointers. The Ethernet clock side
strips the preamble, checks the frame check sequence and stores every good frame in a 4 KB receive
ring (two EBR) with a queue of up to four frame descriptors. Frames are handled one at a time, in
arrival order, by a single frame handler that reads the first 46 bytes, checks them and then either
builds a reply, executes a register request, or drops the frame. A frame stays in the ring until its
reply has left the transmitter.

The transmitter generates every Ethernet, ARP, IPv4, ICMP and UDP header itself and takes the payload
from one of three sources: the receive ring (ICMP echo data), the register response buffer (one EBR)
or the event ring (two EBR). It adds padding to 60 bytes, the frame check sequence and a gap of at
least 12 byte times between frames. The outputs are ODDRX1F cells on ``clk_eth``, and TXC is
forwarded from ``clk_eth90`` through an ODDRX1F with D0 = 1 and D1 = 0, so the PHY sees the clock
edge in the middle of each data nibble. The PHY's own transmit clock delay must therefore be off.
On the receive side the IDDRX1F cells sample with RXC as it arrives, with no input delay, so the PHY
must delay RXC itself (RGMII receive internal delay, set by strap or through MDIO). The input cells
and the byte registers behind them have no reset. The receive reset clears the frame flags and the
write side of the FIFO, which keep every byte out of the FIFO until the reset ends.

Two signals cross from ``clk_rx`` to ``clk_eth``, and both are listed crossings:

* the receive FIFO. Its LUT RAM is written on ``clk_rx`` and read on ``clk_eth`` only after the
  synchronized Gray write pointer shows the entry written, so the receiving register
  (``cdc_rd_data``) samples a word that has been stable for at least two ``clk_eth`` cycles. The Gray
  pointers cross through ``cdc_sync`` in each direction. At the same nominal rate and with 12 idle
  bytes between frames, the FIFO never holds more than a few entries;
* the FIFO overflow pulse, through ``cdc_pulse``, into the dropped counter.

Ports
-----

============== ====== ===== ==========================================================
Port           Dir    Width Description
============== ====== ===== ==========================================================
clk_eth        in     1     125 MHz Ethernet clock
clk_eth90      in     1     125 MHz, 90 degrees later, used only for TXC
rst_eth        in     3     copies of the Ethernet domain reset, released in the same cycle:
                            [0] receive side, MAC and control (also resets the ``clk_rx``
                            side), [1] event frames and transmitter, [2] page 8 and MDIO
clk_rx         in     1     125 MHz receive clock from the PHY RXC pin
rgmii_rxd      in     4     receive data, low nibble on the rising RXC edge
rgmii_rx_ctl   in     1     RX_DV on the rising edge, RX_DV xor RX_ER on the falling edge
rgmii_txc      out    1     forwarded transmit clock
rgmii_txd      out    4     transmit data, low nibble while ``clk_eth`` is high
rgmii_tx_ctl   out    1     TX_EN on both edges (TX_ER is never asserted)
mdc            out    1     2.5 MHz management clock, only toggles during an access
mdio_in        in     1     management data from the pin
mdio_out       out    1     management data to the pin
mdio_oe        out    1     drive enable of the management data pin
phy_reset_n    out    1     PHY reset, low for 2^20 cycles (8.4 ms) after ``rst_eth``
reg_req ...    out    --    register bus master (``reg_req``, ``reg_wr``, ``reg_addr``,
                            ``reg_wdata``) as defined for every page
reg_ack ...    in     --    ORed answers of all pages (``reg_ack``, ``reg_err``, ``reg_rdata``)
page_ack       out    1     answer of page 8, ORed into ``reg_ack`` by the decoder
page_err       out    1     with ``page_ack``: the page 8 access is refused
page_rdata     out    32    page 8 read data, zero unless ``page_ack``
evt_data       in     32    event word from the event FIFO
evt_valid      in     1     ``evt_data`` holds a word of a committed event
evt_last       in     1     with ``evt_valid``: last word of the event
evt_ready      out    1     the word is taken in this cycle
============== ====== ===== ==========================================================

Two parameters exist: ``PHY_RESET_CYCLES`` (default 2^20) sets the PHY reset time, and
``DDR_CELLS`` (default 1) is set to 0 only to time the block out of context, where fabric
registers stand in for the I/O cells.

The event stream is a plain valid/ready handshake in ``clk_eth``. ``evt_ready`` is low during reset,
while event sending is disabled, and whenever the event ring has no room, so the event FIFO fills and
the readout raises busy from its level. At most one word is taken every two cycles (250 MB/s, twice
the line rate), and ``evt_ready`` depends combinationally on ``evt_valid``.

Page 8 answers a write two cycles and a read three cycles after ``reg_req``.

Frames handled
--------------

Every received frame shorter than 64 bytes, longer than 1518 bytes, with a receive error on any byte
(the preamble included) or with a bad frame check sequence is discarded and counted once as an FCS
error. A good frame that finds the ring
or the descriptor queue full is discarded and counted as dropped. Of the good frames, the board
answers:

* an ARP request (Ethernet, IPv4, operation 1) whose target address is our IP, sent to our MAC or to
  the broadcast address, with an ARP reply to the sender's hardware and protocol address;
* an IPv4 frame to our MAC and IP with version 4, header length 5 (no options), more-fragments clear
  and fragment offset zero, a correct header checksum, and a total length that fits the frame;
* within it, an ICMP echo request (type 8, code 0), with an echo reply that carries the same
  identifier, sequence number and data. Its checksum is updated incrementally from the request's
  checksum, so a request with a wrong ICMP checksum gets a reply with a wrong checksum;
* within it, a UDP datagram to port 23552 whose length matches the IP length and the register
  request inside it.

Anything else is dropped without a count. The UDP checksum of a received datagram is not checked
(the frame check sequence covers the link), and every UDP datagram the board sends carries checksum
zero, which IPv4 allows. Replies go to the sender's MAC and IP, and register responses to the UDP
source port of the request. A reply leaves with the MAC and IP that the request was sent to, even if
the request itself changed them.

Register protocol
-----------------

All fields are big-endian. A request is one UDP datagram with a 4-byte header and N operations of
8 bytes each, so its UDP payload is exactly 4 + 8N bytes (N from 0 to 180).

===== ====== ==================================================================
Byte  Field  Meaning
===== ====== ==================================================================
0-1   seq    sequence number
2     flags  protocol version, 0x01 in a request
3     N      number of operations
===== ====== ==================================================================

A request whose flags byte is not 0x01 is dropped without an answer.

Each operation is:

===== ====== ==================================================================
Byte  Field  Meaning
===== ====== ==================================================================
0     op     0x00 read, 0x01 write
1     --     zero
2-3   addr   16-bit word address on the register bus
4-7   data   write data (ignored for a read)
===== ====== ==================================================================

The response has the same length and layout. Its header repeats seq, flags 0x01 and N. Each
operation repeats op and addr, puts its status in byte 1, and carries the read data (reads) or the
write data (writes) in bytes 4 to 7. Operations are executed in order, one bus access each.

====== ======== ================================================================
Status Name     Meaning
====== ======== ================================================================
0x00   ok       the slave acknowledged
0x01   err      the slave acknowledged with ``reg_err`` (domain in reset, unmapped, read-only,
                bad value)
0x02   timeout  no acknowledge within 64 cycles after ``reg_req`` (data zero for a read)
0x03   bad op   op code not 0 or 1, no bus access made
====== ======== ================================================================

The register bus master issues a one-cycle ``reg_req`` with ``reg_wr``, ``reg_addr`` and
``reg_wdata`` held until the next request, and waits for ``reg_ack`` for at most 64 cycles. Only one
access is outstanding. An acknowledge that arrives after the time-out is not attributed to any access,
because the next access of the same request starts at least ten cycles later; a slave that answers
later than 64 cycles is outside the bus rules.

Sequence numbers and replay
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The board keeps the sequence number and the response of the last executed request. For a request
with sequence number s, with L the last executed number and d = (s - L) mod 65536:

* d = 0: the kept response is sent again, to the sender of this request, and nothing is executed
  (a replay);
* d from 1 to 32767, or no request executed since reset: the request is executed, and its response
  replaces the kept one;
* d from 32768 to 65535 (an older number): nothing is executed and a stale answer is sent. It is an
  8-byte payload: seq of the request, flags 0x81, N = 0, the last executed number L in bytes 4 and 5,
  and zero in bytes 6 and 7.

The host sends one request at a time. It uses seq + 1 for each new request, and sends the same
request again, with the same sequence number, when no response matching its sequence number arrives
within its time-out. A response with another sequence number is an old one and is ignored. Because
replay keys on the number alone, one host at a time controls the board. After the host restarts, it
sends an empty request (N = 0) with any number s: an executed empty response lets it go on with s + 1,
a replay (whose N is not zero) lets it go on with s + 1, and a stale answer lets it go on with L + 1.

What the host sees:

* A lost request gives no response. The host's repeat is the first copy the board sees, so it is
  executed normally.
* A lost response also gives no response. The repeat is answered from the kept response, so a write
  is applied once. The host cannot tell the two cases apart and does not need to.
* A duplicate created in the network is either answered again from the kept response or, if a newer
  request has been executed in between, answered with a stale answer that the host ignores.

The worst-case time from the end of a request to the start of its response is one event frame
(12.3 us at the maximum payload) plus the execution of its operations, about 15 cycles each plus the
slave's answer time and at most 80 cycles with a time-out (115 us for 180 timed-out operations). The
host time-out should therefore be at least 1 ms.

Model check
~~~~~~~~~~~

We model-checked this rule before writing its RTL (Murphi, checked with rumur; ``make -f flow/eth.mk
eth-model``). The model has one host, one board with one register, and a network of three datagram
slots in which any datagram can be delivered in any order, lost or duplicated. The host issues two
writes, with sequence numbers 1 and 2, and may repeat the outstanding request at any time, which
stands for every possible time-out. A message that a state does not expect stops the check. The
invariants are that no write is applied twice and that the register only ever holds a value the host
has written, the host asserts that every response it accepts carries the payload of its own request,
and a liveness property requires that the host can always still finish from every reachable state
(with a lossy network the plain deadlock check alone would prove little). A second run with three
writes and four slots is also made.

================================================== =========== ==========================
Run                                                States      Result
================================================== =========== ==========================
Rule above, 2 writes, 3 slots                      535         no error
Rule above, 3 writes, 4 slots                      23,460      no error
"Any number other than the last executes"          66          write applied twice
Planted fault: replay check removed                18          write applied twice
================================================== =========== ==========================

The first rule we wrote executed every number other than the last executed one. The checker found
this trace: the host sends request 1 twice after a time-out, the first copy is executed and answered,
the host sends request 2, which is executed, and then the delayed second copy of request 1 arrives.
Its number differs from 2, so write 1 was applied a second time. This is why older numbers get a
stale answer instead of being executed, and the directed test "stale duplicate" replays exactly this
trace on the RTL. The planted fault was run to see the checker fail.

What we had to decide, beyond the rule itself:

* which numbers count as older: half the 16-bit space, so the window is far larger than the one
  request the host has in flight;
* that a stale request is answered rather than dropped, so a restarted host can learn L;
* that a response always carries the payload of the request it answers, including a replay, so the
  host needs no other state to match it.

The model leaves out the wrap of the 16-bit number (a duplicate delayed by 32,768 requests would be
executed again), the content of the operations (one write per request), the response length, the
restart of the host, and a board reset, after which any number executes.

Event frames
------------

Events are taken from the event FIFO word by word and packed into frames sent from UDP port 23553 to
the event host's MAC, IP and port (page 8). The UDP payload of an event frame is:

======== ============================================================================
Word     Content
======== ============================================================================
0        bits 31:24 version 0x01, bits 23:16 zero, bits 15:0 number of events in the frame
1        frame sequence number, 0 for the first frame after reset, +1 for every frame sent
then     for each event: a length word, then the event's own words
======== ============================================================================

Every word is sent big-endian.

The length word holds the number of event words that follow in bits 15:0 and a truncated flag in bit
16. The event's own words are defined by the readout. A gap in the frame sequence number shows the
host that a frame was lost. Frames are never sent again.

A frame is closed and queued for sending when the next word would take its payload above the
maximum payload (1,472 bytes by default), or when the flush time-out has passed since the frame got
its first complete event (2,500 cycles, 20 us, by default). An event that is still arriving when a
frame closes starts the next frame. An event longer than the maximum payload on its own is cut to fit,
its remaining words are read and discarded, and its length word is flagged truncated (counted in page
8). Two closed frames can wait for the transmitter while a third is being filled.

Transmitter arbitration
~~~~~~~~~~~~~~~~~~~~~~~

A frame that has started is always finished. When the transmitter is free and both a reply (ARP,
ICMP or register response) and an event frame wait, the reply goes first, unless the previous frame
was also a reply, in which case the event frame goes first. A reply therefore waits for at most one
event frame, and a stream of requests cannot stop the event stream.

Where requests meet
-------------------

================================================ ==============================================================
Case                                             Outcome
================================================ ==============================================================
Request with the last executed sequence number   Kept response sent again, nothing executed, replay counted
Older sequence number (delayed duplicate)        Stale answer with L, nothing executed, stale counted
Request arriving while a response is being sent  Stored in the ring, executed after that response has left
Register request while an event frame is sent    Executed at once; its response follows the event frame
Back-to-back requests                            Executed and answered in arrival order, one at a time
More than four frames waiting or ring full       Further frames dropped and counted as dropped
Request that writes our MAC or IP                Its own response still uses the old addresses
Request that writes the event host or port       Used from the next event frame that starts
Counter read in the cycle it increments          Value before the increment is read
Event sending disabled while a frame is open     The open frame is sent at its flush time-out
================================================ ==============================================================

Page 8 registers
----------------

Addresses are word addresses 0x8000 + offset. A write to a read-only or unmapped offset, and a read of
an unmapped offset, returns err. Settings reset to the values shown.

====== ============== ==== ============== ===================================================
Offset Name           Type Reset          Description
====== ============== ==== ============== ===================================================
0x000  ID             RO   0x45540001     block identifier and version
0x001  MAC_HIGH       RW   0x0200         our MAC, bits 47:32
0x002  MAC_LOW        RW   0x005C0001     our MAC, bits 31:0
0x003  IP             RW   0xC0A80132     our IP (192.168.1.50)
0x004  HOST_IP        RW   0xC0A80101     event host IP
0x005  HOST_PORT      RW   23553          event host UDP port, bits 15:0
0x006  HOST_MAC_HIGH  RW   0xFFFF         event host MAC, bits 47:32
0x007  HOST_MAC_LOW   RW   0xFFFFFFFF     event host MAC, bits 31:0
0x008  FLUSH          RW   2500           flush time-out in ``clk_eth`` cycles, bits 23:0
0x009  MAX_PAYLOAD    RW   1472           event frame UDP payload limit in bytes, 64 to 1472 (else err)
0x00A  EVENT_CONTROL  RW   0              bit 0: send events
0x00B  MDIO           RW   0              write starts an access (err while busy): bit 26 write,
                                          bits 25:21 PHY, 20:16 register, 15:0 data; read gives
                                          bit 31 busy and bits 15:0 the last read data
0x00C  PHY_CONTROL    RW   0              bit 0: hold the PHY in reset
0x010  FRAMES_IN      RO   0              good frames stored; a good frame dropped for a full ring or
                                          queue counts in DROPPED only
0x011  FRAMES_OUT     RO   0              frames sent
0x012  FCS_ERRORS     RO   0              frames with a bad check sequence, a receive error or a bad length
0x013  DROPPED        RO   0              good frames lost to a full ring or queue, and FIFO overflows
0x014  REQUESTS       RO   0              register requests, including replays and stale ones
0x015  REPLAYS        RO   0              requests answered from the kept response
0x016  STALE          RO   0              requests answered with a stale answer
0x017  EVENT_FRAMES   RO   0              event frames sent
0x018  EVENTS         RO   0              events packed
0x019  TRUNCATED      RO   0              events cut to the maximum payload
0x01F  COUNTER_CLEAR  WO   --             any write clears every counter
====== ============== ==== ============== ===================================================

The event host MAC is not learned by ARP, so it must be written before events are enabled, or event
frames go to the broadcast address. Counters are 32 bits and wrap.

Verification
------------

``make -f flow/eth.mk eth-test`` builds a Verilator testbench around the block with behavioural
IDDRX1F and ODDRX1F models, an RGMII PHY model on both directions, a register slave and an event
source. The PHY model checks the preamble, the frame check sequence, the minimum frame length and the
gap of every frame the board sends, and the testbench checks every IPv4, ICMP and UDP field it
depends on. Both 125 MHz clocks run at exactly the same frequency with a fixed phase, so
the receive FIFO is not exercised under a frequency offset.

==================== =======================================================================
Case                 Checked
==================== =======================================================================
ARP                  reply to a request for our IP, none for another IP
ICMP echo            reply type, IP and ICMP checksums, echoed data
Damaged frames       bad check sequence and bad IP header checksum give no reply and no write
Duplicate request    reply equal to the kept one byte for byte, writes applied once
Lost response        repeat answered from the kept response, write applied once
Stale duplicate      the model's trace: older number gets a stale answer with L, no write
Errors               err, time-out and bad op statuses; write to the read-only ID gives err
Back-to-back         two requests with the minimum gap, answered in order
MDIO                 a PHY register read through page 8
Receive queue full   six requests while the first executes: four answered, two counted dropped
Event stream         200 events in consecutive frames, all words in order, payload limit,
                     one truncated event, a register request during the stream answered within
                     one event frame
Counters             FCS errors, dropped frames, replays, stale requests, events and truncated
                     events
Frame length         a request padded to 1,518 bytes answered, padded to 1,519 or 1,604 bytes
                     or with RX_ER on one byte discarded, each adding one to FCS_ERRORS
==================== =======================================================================
