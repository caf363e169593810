First synthesis and the class count
===================================

Both levels were synthesized at SS with the slow Liberty of every Vt, registers kept, at 1250 ps (commit 2b0a4d7 and the RTL of that hour). The top was synthesized with ``otm_slice`` as a black box. Figures are the synthesis reports' own (``make synth-slice``, ``make synth-top CLASSES=N``); excerpts stand in tools/logs.

===========  =========  ========  ===========  ============  ============
Level        CLASSES    Cells     Registers    Area (um2)    SLVT share
===========  =========  ========  ===========  ============  ============
otm_slice    --         20,876    5,236        8,810         10.7%
otm_top      4          36,059    6,928        8,336         6.8%
otm_top      8          41,281    7,928        9,063         7.4%
otm_top      12         46,130    8,928        9,740         8.6%
otm_top      16         51,584    9,928        10,508        10.0%
===========  =========  ========  ===========  ============  ============

The slice came out within 5% of the plan's 22,000 cells. The top came out at 2.4 to 3.4 times the plan's 15,000, because about 31,000 of its cells do not depend on the class count: the calendar's 512-slot occupancy and look-ahead, the store's link staging, the 104-input Toeplitz hash, dispatch and the drop FIFO. Each class adds about 1,300 cells.

We set ``CLASSES`` to 4, the accepted value nearest both the top's estimate and the plan's total of 103,000 (119,563 with four slices). Every flop maps to DFFHQN so that it has a scan twin, and registers keep their polarity, so each flop carries an inverter. That accounts for about a fifth of the cells at each level.

The slice met 1250 ps by 1 ps and the top by 3 ps on the synthesis estimate, which sizes for ideal wires. The latest paths were the early-drop products in the slice and the class finish-time update at the top.

Equivalence of both synthesized netlists with the RTL was proved (11 s for the slice, 16 s for the top from reset), and a netlist with one AND2 changed to OR2 was refused.
