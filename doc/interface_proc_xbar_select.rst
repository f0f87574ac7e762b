Crossbar and selection interfaces
=================================

Remap crossbar
--------------

The crossbar turns the 32 received lanes into the 32 supercell columns. Output column ``s`` takes
lane ``map[m][s]`` of the map ``m`` in force and the ok bit of that lane's group
(``hv_ok[map[m][s] / 8]``). Two maps are held. Software writes the map that is not in force and then
schedules a switch at a crossing number, the target.

The switch is decided one crossing ahead. When a crossing enters (``hv_valid``) while a switch is
pending and its label ``hv_xnum`` equals the target minus one (mod 2^32), it decides the switch, and
the next crossing to enter is the first on the new map. Labels advance by one, so that crossing is
the one labelled with the target. Only a registered one-bit result leaves the compare, and the map
choice changes in the cycle after it, which is ahead of the next crossing because
crossings are at least two cycles apart (a simulation check in the crossbar flags a violation).
``STATUS`` and ``EFFECTIVE_XNUM`` change when the first crossing on the new map enters, and
``EFFECTIVE_XNUM`` is the label that crossing carries.

The crossbar has two register stages. Stage 1 registers the lanes in ``LANE_COPIES`` copies (8), each
feeding the four columns next to it, and every column's select from the map in force in
``SELECT_COPIES`` copies (1). Stage 2 is the 32-to-1 lane mux of each column into ``xb_sample``. A single
stage, with every lane bit reaching the muxes of all 32 columns in the cycle of the mux, was the image's
form before. No netlist of the image with that form routed (runs AQ to AV), while the two-stage form
routed in the 120 MHz netlists (floorplan note). The mux is written as a plain index and mapped by synthesis without
slice muxes. Trees built by hand from LUT4, PFUMX and L6MUX21 cells take 17 or 18 LUT4 per bit, but they
pack a whole 16-to-1 or 8-to-1 mux with its selects into one PFU, and the complete image then routed
with 40 to 50% more overused wires (full-size run record, runs T to Z).

Every stage carries the crossing label and a one-cycle valid pulse, so ``xb_valid`` follows
``hv_valid`` by two cycles of ``clk_proc``. The lanes arrive with ``hv_valid`` straight from the
handover read register, and ``hv_ok`` arrives one cycle later, after the group check, which is the
cycle of the lane mux. Each column picks the ok bit of its source group with the select it registered
in stage 1, so ``xb_ok`` is loaded in the same edge as ``xb_sample`` (``OK_LAG = 0``), and the filter
array takes the sample, its ok bit and the bank in one cycle. The 120 MHz structure (``PROC80 = 0``,
not built) keeps the source group one cycle longer and gives ``xb_ok`` in the cycle after ``xb_valid``
(``OK_LAG = 1``), because its filter registers x before the multipliers.

.. list-table:: Crossbar ports (``crossbar``, clk_proc)
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Meaning
   * - ``hv_valid``, ``hv_xnum``
     - 1, 32
     - in
     - crossing pulse and label from the receive handover
   * - ``hv_lane``
     - 32 x 14
     - in
     - lane ``8q + l`` as ``{gain, adc}``
   * - ``hv_ok``
     - 4
     - in
     - per-group validity of the crossing
   * - ``map``
     - 2 x 32 x 5
     - in
     - both maps, from ``xbar_regs``
   * - ``switch_request``, ``switch_xnum``
     - 1, 32
     - in
     - one-cycle request to switch at ``switch_xnum``
   * - ``switch_pending``
     - 1
     - out
     - a switch is scheduled and not yet applied
   * - ``switch_effective_xnum``
     - 32
     - out
     - label of the first crossing on the map chosen by the last switch
   * - ``switch_count``
     - 8
     - out
     - switches applied since reset; bit 0 is the map in force
   * - ``xb_valid``, ``xb_xnum``
     - 1, 32
     - out
     - crossing pulse and label
   * - ``xb_sample``
     - 32 x 14
     - out
     - word of each supercell column
   * - ``xb_ok``
     - 32
     - out
     - ok bit of the source group of each column, valid ``OK_LAG`` cycles after ``xb_valid`` (with it
       in the image)
   * - ``xb_map_sel``
     - 1
     - out
     - map used for this crossing

Crossing selection
------------------

Each of the 32 selection units compares its energy ``E`` (18 bits signed) and energy times time
``ET`` (24 bits signed) with the windows below, in this order, and the first window that holds
selects the crossing:

- high: ``E >= T_high`` and ``-(E << sh_high) < ET < (E << sh_high)``
- mid: ``0 <= E < T_high`` and ``-(E << sh_mid) < ET < (E << sh_mid)``
- neg: ``T_neg <= E < 0`` and ``(E << sh_neg) < ET < -(E << sh_neg)``

The code is ``clamp((E >>> S) + 32, 1, 1023)`` for a selected crossing whose window is good, and 0
otherwise (not selected, or ``fa_bad`` set).

The window is chosen by the range of ``E`` alone, first match in the order above, and ``ET`` is then
compared against that window only. With ``T_high`` below zero a negative ``E`` at or above
``T_high`` falls in the high window, which is empty for ``E < 0`` because its ET interval runs from
a positive bound to a negative one, so the neg window never selects it. Each window asks
``|ET| < |E| << sh`` with its own shift. The unit therefore picks the shift of the window that owns
``E`` and makes one magnitude compare. The code needs no adder in front of its clamp:
``(E >>> S) + 32`` lies in 1 to 1023 exactly when ``-(31 << S) <= E < 992 << S``, so the clamps are two
compares against thresholds made from ``S`` with the settings, and only bits 9 to 0 of ``E >>> S`` are
kept and added to 32. This gives the same codes as the rules in order.

The unit stops short of its last register. ``select_code`` leaves the selection word below, the
output handover writes it into its entry with ``sel_valid``, and ``select_finish`` makes the code
from the word alone. The word carries the shifts that the code needs, so a settings change cannot
give a crossing fields of two sets. The code stage follows in the same cycle, ahead of the
handover's delay line (the 120 MHz structure writes the word into its handover entry and makes the
code after the read in clk_out). The unit compares
``|ET|`` with the bounds of all four shifts in parallel so that no carry chain waits for another.

``sel_valid`` is ``fa_valid``, and in the image (``VALID_LEAD`` 0) each of its ``VALID_COPIES``
copies is ``fa_valid`` itself. With ``VALID_LEAD`` above 0, as in the 120 MHz structure, the copies
are registered from ``lead_valid`` (``xb_valid``, 5 cycles ahead of ``fa_valid``) delayed by
``VALID_LEAD - 1`` cycles, so that each group of handover entries has a strobe of its own, and a
simulation check stops the run if a copy ever differs from ``fa_valid``.

.. list-table:: Selection word (``select_word_t``, 23 bits)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 22:19
     - ``sum_negative``
     - bit ``k``: sign of the bound sum of ET against ``E << k``
   * - 18
     - ``et_negative``
     - ET < 0
   * - 17:16
     - ``shift_a``
     - shift of window a, ``sh_neg`` for E < 0 and ``sh_high`` otherwise
   * - 15:14
     - ``shift_b``
     - shift of window b, ``sh_mid``
   * - 13
     - ``use_a``
     - E lies in the range of window a (high, or neg for E < 0), the window is good and ET has 21 bits
   * - 12
     - ``use_b``
     - the same for window b (mid)
   * - 11
     - ``e_negative``
     - E < 0
   * - 10
     - ``upper_ok``
     - ``E >>> S`` fits in 11 bits signed
   * - 9:0
     - ``shifted``
     - bits 9 to 0 of ``E >>> S``

The code stage takes ``in_bound = sum_negative ^ {4{et_negative}}``. The crossing is selected when
``use_a`` and ``in_bound[shift_a]`` hold, or ``use_b`` and ``in_bound[shift_b]``, and the code is then
``{e_negative, shifted} + 32`` clamped to 1 to 1023 when ``upper_ok`` is set, and 1 (E < 0) or 1023
otherwise. An unselected crossing gives 0.

Every unit loads its own copy of the settings in the same cycle, with the two clamp thresholds.
A crossing therefore always sees one complete set, and a change takes effect at a crossing boundary
with all fields at once. The copies are kept apart in synthesis so that no settings register fans
out across the array.

.. list-table:: Selection ports (``select_array``, clk_proc)
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Meaning
   * - ``lead_valid``
     - 1
     - in
     - ``fa_valid`` ``VALID_LEAD`` cycles early, used only for the copies of ``sel_valid``
   * - ``fa_valid``, ``fa_xnum``
     - 1, 32
     - in
     - crossing pulse and label from the filter array
   * - ``fa_e``, ``fa_et``
     - 32 x 18, 32 x 24
     - in
     - energy and energy times time per supercell
   * - ``fa_bad``
     - 32
     - in
     - the window ending at this crossing contains a bad crossing
   * - ``t_high``, ``t_neg``
     - 18, 18
     - in
     - thresholds, signed
   * - ``sh_high``, ``sh_mid``, ``sh_neg``, ``code_shift``
     - 2, 2, 2, 3
     - in
     - window shifts and code shift ``S``
   * - ``settings_update``
     - 1
     - in
     - one cycle, a new set is on the settings inputs
   * - ``settings_xnum``
     - 32
     - out
     - label of the first crossing under the current set
   * - ``settings_count``
     - 8
     - out
     - sets taken since reset
   * - ``sel_valid``, ``sel_xnum``
     - ``VALID_COPIES``, 32
     - out
     - crossing pulse in equal copies, and label, both with ``fa_valid``
   * - ``word``
     - 32 x 23
     - out
     - selection word per supercell, for the entry register

One unit alone is ``select_code`` (ports ``e``, ``et``, ``bad``, the six settings and ``word``),
followed by ``select_finish`` (``word`` in, ``code`` out, 10 bits).

Register pages
--------------

Both pages sit in clk_eth and move values into clk_proc with ``cdc_bus``. Status comes back the same
way as one word, so the fields of a status read always belong to one instant. Addresses are word
offsets within the page. Every access answers ``err`` while the processing domain is in reset and
until its first status word after the reset has arrived.

.. list-table:: Page 2, crossbar
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Contents
   * - 0x000
     - STATUS
     - R
     - bit 0 switch pending, bit 1 map in force, bit 2 pending as seen in clk_proc, bits 15:8
       switches applied since the processing reset
   * - 0x001
     - SWITCH_XNUM
     - R/W
     - a write schedules a switch at that crossing number
   * - 0x002
     - EFFECTIVE_XNUM
     - R
     - label of the first crossing on the map chosen by the last switch
   * - 0x100 + s
     - MAP0[s]
     - R/W
     - lane of column ``s`` in map 0, 5 bits
   * - 0x120 + s
     - MAP1[s]
     - R/W
     - lane of column ``s`` in map 1, 5 bits

After reset both maps are the identity and map 0 is in force.

.. list-table:: Page 4, selection
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - T_HIGH
     - R/W
     - 400
     - 18-bit signed, written sign-extended to 32 bits
   * - 0x001
     - T_NEG
     - R/W
     - -40
     - 18-bit signed, written sign-extended to 32 bits
   * - 0x002
     - SH_HIGH
     - R/W
     - 1
     - 2 bits
   * - 0x003
     - SH_MID
     - R/W
     - 3
     - 2 bits
   * - 0x004
     - SH_NEG
     - R/W
     - 3
     - 2 bits
   * - 0x005
     - CODE_SHIFT
     - R/W
     - 2
     - 3 bits
   * - 0x006
     - STATUS
     - R
     - 0
     - bits 7:0 sets taken since the processing reset (the set sent again when the processing
       reset ends counts as one), bit 8 a set is on its way
   * - 0x007
     - EFFECTIVE_XNUM
     - R
     - 0
     - first crossing under the current set
   * - 0x008
     - APPLY
     - W
     -
     - sends the staged fields to the units as one set

Field writes change only the staged set, which is what reads return. Nothing reaches the units
until APPLY, so several fields can be changed for the same crossing. A value outside its field is
refused with ``err`` and the staged set is unchanged.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - SWITCH_XNUM written while a switch is pending
     - ``err``; the pending switch and its target stay as they were
   * - map write to the map in force, or to either map while a switch is pending
     - ``err``; the map is unchanged
   * - map write whose value has bits above bit 4
     - ``err``; the map is unchanged
   * - SWITCH_XNUM written while a map write is still on its way
     - cannot happen: a map write is answered only after clk_proc holds it, and the bus carries
       one request at a time
   * - STATUS read while the switch is applied
     - returns either the state before (pending, old map, old count) or after (not pending, new
       map, count plus one, with EFFECTIVE_XNUM the label of the first crossing on the new map),
       never a mix
   * - target already passed when the request arrives
     - a target counts as passed when the crossing labelled target minus one has entered in or
       before the ``clk_proc`` cycle of ``switch_request``. The switch then stays pending until a
       crossing with that label enters again (after 2^32 crossings, or after an external crossing
       reset brings the label round), and the crossing after it switches
   * - crossing number jumps (external crossing reset)
     - the crossing that enters after the deciding one switches, whatever its label, and
       ``EFFECTIVE_XNUM`` gives that label. A jump straight onto the target skips the deciding
       crossing, so the switch waits as for a passed target. The handover reader labels every
       crossing with the number it started with, so the crossing before 0 carries the last number
       of the old count, and a target of 0 after the reset is one reached by the jump itself
   * - settings field written in mid-run
     - no effect on the units until APPLY
   * - APPLY in mid-run
     - the whole set takes effect at one crossing boundary, which is not predictable from the bus
       side; EFFECTIVE_XNUM names the first crossing under it, and crossings before it used the old
       set in full
   * - STATUS read while a set is on its way
     - bit 8 is set and the count and EFFECTIVE_XNUM still describe the previous set
   * - APPLY while a set is on its way
     - taken after it; EFFECTIVE_XNUM names the first crossing under the last set
   * - write not confirmed by clk_proc within 40 clk_eth cycles (clock stopped without reset)
     - ``err``; the value stays staged and is delivered when the clock runs again
   * - processing domain reset
     - the crossbar drops any pending switch and returns to map 0, and both pages send their
       maps and last applied settings again when the reset ends; until then and until status has
       arrived every access answers ``err``

In the first crossings after a processing reset the units run on the reset values (identity maps,
default settings) until the values are sent again. By count of cycles the transfer takes about
50 ns (two clk_eth synchronizer cycles, the load and three clk_proc cycles), and the maps take one
clk_proc cycle more because their load enable is registered in eight copies. Both are shorter than
the first three crossings after the reset, whose windows are bad (the first 19 windows are). The unit testbench checks the maps after
a reset but does not time this window. Records in the latency buffer are flagged invalid for far
longer, so no read-out result depends on it.
