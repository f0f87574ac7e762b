Filter array and register page 3
================================

Design
------

The filter array turns each crossing's 32 samples into an energy E (18 bits) and an energy-times-time ET
(24 bits) per supercell, with the arithmetic of the specification. For every supercell we subtract the
pedestal of the sample's gain and bank, ``x = 4*adc - P`` in quarter counts, and multiply x by the eight
coefficients ``A0..A3`` and ``B0..B3`` of the same gain and bank. Every product of a sample is formed
with that sample's own coefficients, also when it is added into a later window, so a window whose samples
change gain or bank gives the model's result. The sums are exact and the order of the additions does not
change them.

Each supercell has its own four multipliers and its own working store in distributed RAM: a coefficient
RAM of 16 rows of 72 bits addressed by ``{bank, gain, half}`` and a pedestal RAM of 8 words of 14 bits
addressed by ``{bank, gain}``, both read asynchronously. Row 0 is read
in the first slot of a sample and row 1 in the second. The fields of each row are given in the
specification (Coefficient and pedestal banks). A multiplier's x operand register is loaded with the
sample (or cleared to zero) and its coefficient operand register is loaded in every cycle. The product
register is the DSP output register.

Slot ``s`` of a sample has its operands loaded at the end of cycle ``s``, its product registered at the
end of cycle ``1 + s`` and added at the end of cycle ``2 + s``, where cycle 0 is the cycle of
``xb_valid``. Crossing ``n + 1`` arrives in cycle ``SLOTS`` (2). In cycle 0 the pedestal RAM read and the
15-bit subtraction go straight into the x operand registers, and row 0 is read with the sample's gain and
the bank copy, so the sample, its ``ok`` bit and the bank must all be there in the cycle of ``xb_valid``.

Schedule
~~~~~~~~

Four multipliers work in two slots, and multiplier ``j`` takes field ``j`` of the row in both. x is
loaded once per crossing and held. The filter is transposed, with three partial sums per output that
start from the rounding constant:

.. list-table::
   :header-rows: 1

   * - Slot
     - Multiplier 0
     - Multiplier 1
     - Multiplier 2
     - Multiplier 3
   * - 0
     - ``A0 x(n)``
     - ``B0 x(n)``
     - ``A1 x(n)``
     - ``B1 x(n)``
   * - 1
     - ``A2 x(n)``
     - ``B2 x(n)``
     - ``A3 x(n)``
     - ``B3 x(n)``

.. list-table::
   :header-rows: 1

   * - Register (E, ET)
     - Width
     - Loaded in slot
     - With
   * - ``e_part3``, ``et_part3``
     - 33
     - 1
     - ``A3 x(n) + 2^12``, ``B3 x(n) + 2^9``
   * - ``e_part2``, ``et_part2``
     - 33
     - 1
     - ``A2 x(n) + e_part3``, ``B2 x(n) + et_part3``
   * - ``e_part1``, ``et_part1``
     - 34
     - 0
     - ``A1 x(n) + e_part2``, ``B1 x(n) + et_part2``
   * - ``fa_e``, ``fa_et``
     - 18, 24
     - 0
     - saturated ``A0 x(n) + e_part1``, ``B0 x(n) + et_part1``

The final sum and its saturation share cycle 2, and ``fa_valid`` follows in cycle 3.

The 120 MHz structure (``PROC80 = 0``) is kept in the RTL but not built. It has three multipliers per
supercell in three slots, forms the products of ``A3`` and ``B3`` in the crossing after their sample and
saturates in a stage of its own, so ``fa_valid`` follows ``xb_valid`` by five cycles (41.7 ns). It is
tested by ``make -f flow/filter.mk filter-test-proc120``, outside CI.

Rounding and saturation
~~~~~~~~~~~~~~~~~~~~~~~

The rounding constant enters every window once, as the start value of a partial sum, so the final sum is
``sum + 2^12`` for E and ``sum + 2^9`` for ET. E is bits 30:13 of the 34-bit sum, and it is clamped to
-131072 or 131071 when bits 33:30 are not all equal. ET is bits 33:10. The sum cannot leave 34 bits, so
the ET clamp never acts, which agrees with the range derived in the specification. A sample whose group
failed its check, or that arrived before the bank was restored, clears the x operand of its four
multipliers, so all its products are zero (``x = 0``).

Bank decision
~~~~~~~~~~~~~

The array decides the bank once for all supercells. When a swap is pending it compares the number of
each arriving crossing with the target minus one, registers the hit and inverts ``bank_next`` in the
next cycle, which still comes before the next crossing. The next-state value loads ``bank_next`` and
the restore flag ``bank_restored``. Each of the three floorplan bands computes the same value from its
own copies of these two registers and of the swap hit and restore strobes, and loads one copy register
per supercell of the band from it (slice flip-flops that synthesis does not merge). A supercell reads its copy in cycle 0 for the pedestal address and the row 0 read and
registers it with the sample for the row 1 read, so no comparison lies between the sample and the RAM
address. The array
asserts in simulation on every cycle that the band copies and all 32 supercell copies equal its own
registers.

Registers that keep a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Registers
     - Reset value
     - Reason
   * - valid chains, ``fa_valid``, copy engine valid bits and write enables, command registers
     - 0
     - no crossing, copy or command may start from a stale bit
   * - partial sums (``*_part*``)
     - rounding constant
     - the first windows after a reset must see zero products of the samples before it
   * - ok and bank histories of the window flags
     - 0
     - samples before a reset are bad and take no part in ``mixed_bank`` (with the 16 cleared
       crossings below, the first 19 windows are bad)
   * - bank, restore and swap state, copy engine state, status toggles, crossing numbers for the
       register side
     - 0 (write bank 1)
     - the register side reads them, and the restore starts from them

Every other register has no reset. It is loaded before it is read in every crossing, or it is read only
while a valid bit or the pending flag is set. The per-supercell bank copies take the reset state of the
array's registers while the processing reset is held.

Ports
-----

All data-path ports are in the processing clock domain (``clk_proc``). The crossing label and a one-cycle
valid travel beside the data.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Meaning
   * - ``xb_valid``, ``xb_xnum``
     - in
     - 1, 32
     - one pulse per crossing with its crossing number
   * - ``xb_sample[32]``
     - in
     - 14
     - sample word per supercell, valid with ``xb_valid``
   * - ``xb_valid_cells``
     - in
     - ``CELL_VALIDS``
     - copies of ``xb_valid``, equal to it outside reset. Supercell ``s`` and the window flags of its
       group of four take copy ``s * CELL_VALIDS / 32``
   * - ``xb_ok[32]``
     - in
     - 1
     - group validity per supercell, valid ``OK_LAG`` cycles after ``xb_valid`` and ignored in every other
       cycle
   * - ``xing_start``
     - in
     - 1
     - slot 0 marker, not used inside the array (the slots follow ``xb_valid``)
   * - ``rst_proc``, ``rst_cells``
     - in
     - 1, ``CELL_RESETS``
     - copies of the processing reset, released in the same cycle. Supercell ``s`` takes
       ``rst_cells[s * CELL_RESETS / 32]``, and ``rst_proc`` serves the rest of the array and the
       page's ``clk_proc`` side
   * - ``fa_valid``, ``fa_xnum``
     - out
     - 1, 32
     - one pulse per crossing, a fixed number of cycles after ``xb_valid``
   * - ``fa_e[32]``, ``fa_et[32]``
     - out
     - 18, 24
     - E and ET of the window ending at this crossing, signed
   * - ``fa_bad[32]``
     - out
     - 1
     - the window contains a sample with ``ok`` low
   * - ``fa_sample[32]``
     - out
     - 14
     - the raw sample words of this crossing
   * - ``fa_bank``, ``fa_mixed``
     - out
     - 1, 1
     - bank of this crossing's sample, window holds samples of both banks
   * - ``fa_restored``
     - out
     - 1
     - the bank was restored when this crossing's sample arrived, so its sample was not cleared for
       the restore

The latency from ``xb_valid`` to ``fa_valid`` is fixed by the build parameters:

.. list-table::
   :header-rows: 1

   * - Parameter
     - Image
     - Meaning
   * - ``MULT_PER_SC``, ``SLOTS``
     - 4, 2
     - multipliers per supercell, ``clk_proc`` cycles per crossing
   * - ``BANK_STAGE``
     - 0
     - register the sample ahead of the RAM reads
   * - ``PED_STAGE``
     - 0
     - register x between the subtraction and the multiplier
   * - ``MULT_PIPE``
     - 0
     - use the DSP pipeline register
   * - ``SAT_STAGE``
     - 0
     - register the final sums ahead of the saturation
   * - ``OK_LAG``
     - 0
     - cycles from ``xb_valid`` to ``xb_ok`` (0 or 1, at most ``BANK_STAGE + PED_STAGE``)
   * - ``XNUM_LEAD``
     - 16
     - crossings added to the last crossing number for the ``XNUM`` register
   * - ``CELL_RESETS``
     - 12
     - supercell reset copies, a multiple of three so that no copy serves two floorplan bands
   * - Latency
     - 3 cycles, 37.5 ns
     - ``BANK_STAGE + PED_STAGE + MULT_PIPE + SAT_STAGE + 3``

Register page 3
---------------

Addresses are word addresses within the page (``reg_addr[11:0]``, page ``reg_addr[15:12] = 3``). Every
access is answered four ``clk_eth`` cycles after the request.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Contents
   * - 0x000
     - ``STATUS``
     - R
     - bit 0 active bank, bit 1 swap pending, bit 2 copy running, bit 3 the inactive bank holds a finished
       copy, bits 6:4 set of the last finished copy
   * - 0x001
     - ``SWAP_TARGET``
     - RW
     - a write schedules a swap at the crossing with this number, a read returns the last accepted target
   * - 0x002
     - ``SWAP_XNUM``
     - R
     - crossing number at which the last swap took effect, kept on the register side with the bank
   * - 0x003
     - ``COPY``
     - RW
     - a write of a set number (0 to 7) copies that staged set into the inactive bank, a read returns the
       last accepted set
   * - 0x004
     - ``STAGE_SET``
     - RW
     - staged set (0 to 7) that the two windows below address
   * - 0x005
     - ``XNUM``
     - R
     - leading crossing number: the last crossing number the filter received, plus 16, as last reported to
       the register side
   * - 0x400 to 0x7FF
     - coefficient window
     - RW
     - 18-bit signed coefficient at ``{cell[4:0], gain[1:0], half, tap[1:0]}``, half 0 for A and 1 for B,
       read back sign-extended
   * - 0x800 to 0x87F
     - pedestal window
     - RW
     - 14-bit unsigned pedestal (12.2) at ``{cell[4:0], gain[1:0]}``, read back zero-extended

An access is refused with ``reg_err`` and has no effect when:

- the processing domain is in reset, or its bank has not yet been restored after the reset (see Resets),
- the Ethernet domain left reset and the page has not yet taken a second status word from the processing
  side since then (the first status after the reset can be one held from before it), which with both
  clocks running ends 18 cycles after the release,
- the address is not in the table, or a read-only register is written,
- the value does not fit (a coefficient outside -131072 to 131071, a pedestal above 16383, a set above 7),
- a ``SWAP_TARGET`` value is not ahead of ``XNUM``: ``(target - XNUM) mod 2^32`` must lie in 1 to 2^31 - 1,
  and it is refused as well while no crossing has been received since the processing reset,
- the rules of the next section refuse it.

Staging memories
----------------

The staging sets live in 16 EBRs of 1,024 x 18 bits, written and read back through the register page in
``clk_eth`` and read by the copy engine in ``clk_proc``. Each EBR holds 128 words per set, so eight complete
sets can be staged at once.

.. list-table::
   :header-rows: 1

   * - Item
     - EBR
     - Word in the EBR
   * - coefficient ``{cell, gain, half, tap}``
     - ``{cell[4:3], tap}``
     - ``{set, 0, cell[2:0], gain, half}``
   * - pedestal ``{cell, gain}``
     - ``{cell[4:3], gain}``
     - ``{set, 1000, cell[2:0]}``

A copy takes 96 steps of one ``clk_proc`` cycle and a few cycles of pipeline. Steps 0 to 63 read one word
from every EBR, which gives row A or row B of one gain for four supercells ``g``, ``g + 8``, ``g + 16`` and
``g + 24``, where ``g`` is the step's supercell index ``cell[2:0]``; the four EBRs ``{j, tap}`` feed supercells
``8 j`` to ``8 j + 7`` only, which sit side by side on the die. Row A is held, and after row B
the two working rows of the table above are written into the four supercells in two cycles. Steps 64 to
95 write one pedestal into each of four supercells.

The EBR is a clock crossing. Port B reads through the EBR's own output register, so the copy engine sees a
word two ``clk_proc`` cycles after its address, and no fabric register lies on the crossing. It is safe
because of one rule: while a copy of set S runs,
every staging write to set S is refused. A copy is counted as running in ``clk_eth`` from the accepted
``COPY`` write until the processing domain reports its end through the status crossing, which happens
after its last EBR read. The words that the copy engine reads are therefore stable from before its first
read to after its last one.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - staging write to the set being copied
     - refused with ``reg_err``, the staged word is unchanged
   * - staging write to another set during a copy
     - accepted
   * - staging read during a copy
     - accepted, returns the staged word
   * - ``SWAP_TARGET`` written while a swap is pending
     - refused with ``reg_err``, the pending target is kept
   * - ``SWAP_TARGET`` written while a copy runs
     - refused with ``reg_err``
   * - ``COPY`` written while a swap is pending or a copy runs
     - refused with ``reg_err``
   * - ``SWAP_TARGET`` written with no finished copy in the inactive bank
     - accepted, the swap makes the inactive bank's present contents active
   * - ``STATUS`` read during a swap
     - returns the state either before the swap (pending, old bank) or after it (not pending, new bank,
       ``SWAP_XNUM`` updated), never a mix, because the status crosses as one word
   * - swap target equal to ``XNUM`` or to a crossing number already passed
     - refused with ``reg_err``

A swap is decided when the crossing numbered target - 1 arrives, and the sample of the next crossing (the
target in normal running) is the first one read from the new bank. ``SWAP_XNUM`` latches the number of that
crossing. An accepted target is always reached: ``XNUM`` lags the real crossing number by at most the
status crossing (about two crossings), and the command reaches the processing domain a few cycles of each
clock after the acknowledge, well inside the 16 crossings of the lead. The array asserts in simulation
that the decision crossing of every accepted target is still ahead, and the testbench writes targets one
after ``XNUM`` to exercise that bound. When the crossing counter is cleared while a swap is pending, the
swap is decided at the next crossing numbered target - 1.

Resets
------

A reset of the processing domain clears the filter history, cancels a pending swap and aborts a running
copy. It does not change the coefficients in use. The working RAMs and the staging EBRs have no reset, and
the register side keeps the bank last reported in use and the ``SWAP_XNUM`` of the swap that made it active
(both reset only with the Ethernet domain). Every swap changes the bank, so the kept ``SWAP_XNUM`` follows
a reported bank that differs from the kept one, and the first status after an Ethernet reset is taken as
it is.

When the processing domain leaves reset it reports its bank as not restored, and the register side sends
the kept bank back. It arrives after about eight crossing periods. The array loads it into its own state and every
supercell's copy in the same cycle, exactly ``16 * SLOTS`` ``clk_proc`` cycles (16 crossing periods,
400 ns) after the reset ends, so that the number of affected crossings does not depend on the clock
crossings. The array asserts in simulation that the bank has arrived by then. Until then:

- every sample is cleared as if its group had failed its check, so each window that contains one has
  ``fa_bad`` set. With crossings arriving from the end of the reset, exactly 16 crossings are cleared and
  the first 19 windows are bad, which the testbench checks,
- ``fa_bank`` reads 0, and the bank history is filled with the restored bank when it arrives, so
  ``fa_mixed`` stays clear until the next swap,
- every register access is refused.

A processing reset within about one status crossing (some ten ``clk_eth`` cycles) after a swap took effect
can restore the bank from before that swap, because the register side has not yet seen it. ``STATUS`` and
``SWAP_XNUM`` then show the older bank and swap, so software can repeat the swap.

A reset of the Ethernet domain clears the page's registers (``STAGE_SET`` returns to 0), cancels a pending
swap and aborts a running copy on the processing side. The staged sets and the working RAMs keep their
contents, and bank 0 is in use after it, as ``STATUS`` and the events' bank bit show. A bank restore
that the array has already started (two ``clk_proc`` cycles before it takes effect) completes.

The swap and copy commands cross into ``clk_proc`` through ``cdc_bus`` with a valid bit above the word
(``VALID_BIT``). A reset of the register side clears only that bit and leaves the word still, and the
processing side passes on a command only if it sampled the bit set. The bit is judged one ``clk_proc``
cycle after the word is loaded, because the reset can clear it at the sampling edge, so a command
reaches the array one cycle later than a plain transfer would. An Ethernet reset in the first cycles
after an accepted ``SWAP_TARGET`` or ``COPY`` write therefore either lets the written command through,
which the restart then cancels, or drops it. Without the bit the reset word could pass as a swap with
target 1 or a copy of set 0. The testbench resets ``clk_eth`` in each of the first six cycles after the
page takes a swap and a copy, at four points of each cycle, and fails on any other command.
