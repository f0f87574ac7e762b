Full-length rate run
====================

``make -f flow/tb.mk tb-long`` runs the scenario ``accept_rate`` on the top-level testbench
(Verilator 5.046, commit 01fe8f3 with the testbench change described below): accepts drawn as a
Poisson process at 400 kHz, 30 us after their crossing, until 10,000 are sent, with the link device
sending pile-up pulses, and every built event compared with the model's event.

The first run compared only 2 of 10,001 events and 1,012 group crossings, because the link device
sent the pile-up case once and then idle samples, whose events the scenario did not check. The
testbench now repeats the case for the whole run, compares every code and every built event except
those on the first three rows of a replay of the case (whose window reaches into the previous
replay), fails on an uncompared event and reports the rates (commit a936a56, merged in 7fd3713).
An event builder planted to flip bit 0 of supercell 0's energy whenever bit 16 of the accepted
crossing number is set passed the old testbench (``2 records compared, 998 idle records`` at 1,000
accepts) and fails the new one from event 335 on (608 failed checks). The run on the new testbench:

.. code-block:: text

   accept rate: 10318 offered, 10001 sent, 10001 events in 26.001 ms, 384.6 kHz of accepts, 384.6 kHz of events
   accept rate: 317 lost to the 4-crossing dead time, 0 held by busy, 0 accepts without an event
   accept rate: 9901 of 10001 built events compared with the model's, 100 on rows 0 to 2 of a replay, 0 idle
   accept rate: 1278 frames sent, 1278 with events, 7.82 events per event frame, line 484.2 Mb/s, busy 0.0 us (0.000%)
   accept_rate: 4124768 group crossings, 32998144 codes (3346303 nonzero), latency 162.601 to 162.617 ns, 0 code errors, 0 latency errors
   PASS accept_rate

The run took 103 minutes (4.4 us of simulated time per second). On the RTL of commit 47e4404,
with the pin-level mends (working tree, beside coverage, the gate-level build and two
place-and-route runs), it gave the same seven lines, figure for figure, in 80 minutes, and
``trigger_continuous`` passed. On the RTL of commit 593469c, with the records addressed by
crossing index (working tree at a5162ce, beside three place-and-route runs and the coverage and
gate-level runs, with the scenario coroutine compiled at -O0), the seven lines were again the same
in 85 minutes (7 of them with the run stopped), and ``trigger_continuous`` passed. On the RTL of
commit f7fb5f7, with the receive mend of X51 (working tree, beside six place-and-route
runs, CI and the coverage run), the seven lines were the same again in 88 minutes, and
``trigger_continuous`` passed. Events on rows 0 to 2 of a replay
(1%) are not compared, busy never rose, so the run does not exercise busy, and the run uses one
fixed Poisson stream. The ``trigger_continuous`` step of ``tb-long`` ignores its ``+rows`` and
``+long`` arguments and replays the same 256 rows as the pileup scenario. Busy never rose, the line carried
484 Mb/s, and the testbench left out the 317 drawn accepts that fell closer than four crossings to
the one before, which the specification's accept rules exclude, so 384.6 kHz were sent of the 397
kHz drawn.

Later runs
----------

The run was repeated in clean clones on commit 56f9fe8 (the landed RTL of run Y) and on commit
559ffaa (the record read and the receive entry changes), with place and route jobs beside them.
Both gave the figures above line for line: 10,001 events, 9,901 compared with the model's, 0
errors, 384.6 kHz, 484.2 Mb/s, no busy time and 162.601 to 162.617 ns of latency, and
``trigger_continuous`` passed. The accept_rate scenario took 72 and 67 minutes.

A clean clone of commit 2d13d89, whose RTL is that of a24612b (the crossbar page map read
pipelined, the receive page answering four cycles after its request and the framer in one block
per output group), gave the same figures line for line with five place and route jobs beside it,
and ``trigger_continuous`` passed. The accept_rate scenario took 70 minutes.

A clean clone of commit 9a9c255 (``make tb-long``), the RTL of run ZK with the handover reader's
group resets, the split receive page field stage, the per-band filter enable decode and the
selection-valid and readout write-enable copies, gave the same figures line for line with six
place and route jobs beside it: 10,001 events, 9,901 compared, 0 errors, 384.6 kHz, no busy
time, 162.601 to 162.617 ns. ``trigger_continuous`` passed.

A clean clone of commit 8211778 (``make tb-long``), the RTL of runs ZL and ZM with the copies of
``hv_ok`` and of the bank state per band, the split handshake load enables, the snapshot words
without reset and the receive page answering after five cycles, gave the same figures line for
line in 93 minutes with three place and route jobs beside it. ``trigger_continuous`` passed.
