Top level and page 0
====================

``scp_top`` carries every pin of the pin plan and instantiates the clocking,
the domain resets, the supervisor, the register decoder and the units. Page 0
(``global_regs``) holds the identity, clock and lock status, the domain reset
controls and the supervisor's status and counters. It answers every access two
cycles after the request, with an error for an unmapped word and for a write to
a read-only word. The request is held and acted on in the next cycle, so a write
takes effect at the edge of its answer. A read decodes a one-hot pick of its word
in the request cycle and takes the word in the next, from
status and counter inputs registered in the page, so it returns them as they
were in that cycle, one ``clk_eth`` cycle old.

Register decoder
----------------

``reg_decode`` routes a request to the page in ``reg_addr[15:12]`` and ORs the
answers, since only one request is outstanding. Pages 0 to 7 sit beside their
units across the die, so the route between each of them and the master is split
over two ``clk_eth`` cycles in both directions. Each takes the request, ``reg_wr``, ``reg_addr`` and
``reg_wdata`` through two registers of its own, two cycles after the master.
Its answer is registered on its own before the OR, and the ORed answer is
registered again, so the master sees every answer of these pages four cycles
later than the page's own answer time given in its note. Page 8 sits beside the
master and takes its bus directly, and its answer passes only the last answer
register. A request to a page with no unit (9 to 15) is answered with an error
two cycles after the request. Every page must answer within 60 cycles of its
own request to stay inside the master's 64-cycle time-out.

Page 0 registers
----------------

Word addresses are ``reg_addr[11:0]``.

=======  ================  ======  ==========================================================
Address  Name              Access  Contents
=======  ================  ======  ==========================================================
0x000    ID                R       0x00534350
0x001    VERSION           R       [31:24] major 1, [23:16] minor 0, [15:8] processing clock in
                                   MHz (80, or 120 in the unbuilt ``PROC80 = 0`` structure),
                                   [7:0] processing slots per crossing (2, or 3)
0x002    STATUS            R       [0] path up, [1] output on the fallback clock, [3] right
                                   side up, [2] left side up, [5:4] path state (0 down, 1
                                   arming, 2 first crossings, 3 up), [9:6] group aligned,
                                   [13:10] group ok, [17:14] locks now (bit 17 LR, 16 LL, 15 UR,
                                   14 UL), [18] left word clock good,
                                   [19] right word clock good, [20] crossing clock good
0x003    LOCK              R/W1C   [3:0] locks now (bit 3 LR, bit 2 LL, bit 1 UR, bit 0 UL),
                                   [7:4] lock lost since last cleared in the same order (bit 7
                                   LR to bit 4 UL); writing 1 to a bit of [7:4] clears it
0x004    DOMAIN_RESET      R/W     [4:0] a bit set holds its domain in reset: [0] xing, [1] proc,
                                   [2] out, [3] word_l, [4] word_r. Writing 1 to [5] resets the
                                   rx domain for 1,000 cycles (8 us), after which the reset ends
                                   by itself, and [5] reads 1 until then. Writing 0 to [5] has no
                                   effect
0x005    DOMAIN_IN_RESET   R       the reset of each domain as seen in clk_eth, same bits
0x006    SUPERVISOR        R/W     [0] force the output to the fallback and hold the path;
                                   writing 1 to [1] restarts the left side and the path
0x007    LOSS_COUNT        R       sides that went down from up, two in one cycle counting two,
                                   16 bits
0x008    RECOVERY_COUNT    R       recoveries of the path, 16 bits
0x009    RETRY_COUNT       R       alignment or first-crossing time-outs, coinciding ones each
                                   counted, 16 bits
0x00A    RECOVERY_CYCLES   R       clk_eth cycles from the last relock of PLL_UL and PLL_LL
                                   to path up, 20 bits, saturating
0x00B    WORD_FREQ_L       R       quarter-rate edges of clk_word_l in the last 256 clk_eth
                                   cycles (41 nominal)
0x00C    WORD_FREQ_R       R       the same for clk_word_r
0x00D    XING_FREQ         R       the same for clk_xing (20 nominal)
0x00E    CRC_ERRORS_0      R       check-lane CRC errors of group 0, saturating (to 0x011
                                   for group 3)
0x012    SCRATCH           R/W     no function
=======  ================  ======  ==========================================================

All counters clear only with the Ethernet domain's reset.

Crossing phase ports
--------------------

``crossing_phase`` gives each data domain its crossing start and number.

============  ====  =====  ====================================================
Port          Dir   Width  Function
============  ====  =====  ====================================================
xing_toggle   in    1      clk_xing, changes once per crossing, still while the crossing domain is in reset
xnum          in    32     clk_xing, crossing number, changes with xing_toggle
xing_start    out   1      one cycle in slot 0 of every crossing
slot          out   1, 2   0 in the xing_start cycle, counts to CYCLES - 1
xnum_local    out   32     number of the current crossing, valid from slot 0
============  ====  =====  ====================================================

xing_start rises on the second destination edge after the clk_xing edge that
starts the crossing, in clk_proc and in clk_out alike, and carries that
crossing's number. The toggle and the number are taken on the falling edge
between the crossing edge and the first of these, never on a rising edge that
coincides with the crossing edge. After the reset is released, no crossing
start is taken until three rising edges have passed.
