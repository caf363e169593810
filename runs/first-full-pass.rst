First full pass to GDS
======================

These runs took both levels from their placed databases to GDS and through the sign-off command as a whole. The flow builds the clock tree, repairs setup and hold after it against the tree's mean arrival, routes globally and in detail, adds fill and merges the GDS. On eight threads the slice takes about 2.5 minutes from its placed database to GDS and the top about 3 minutes. The RTL is that of commit 7beea00 (the free list kept per store bank). Since then only one assertion of the ager has changed (43ee848), and a reset change was tried and taken back.

=================================  ==========  ========  ========  ===========  ==========  =============  ================================
Run                                Level       Commit    WNS (ps)  Hold (ps)    Violations  Utilization    Result
=================================  ==========  ========  ========  ===========  ==========  =============  ================================
first route, 134.0 x 136.1 um      otm_slice   ec4a4e2   +62.2     +9.0         0           57.6%          sign-off: all but record passed
first route                        otm_top     dfc4c40   --        --           1,620       --             stopped at extraction
pairs apart, V4 blocked            otm_top     f70e894   --        --           0           --             stopped at the drop report
frozen outline, 138.51 x 140.4 um  otm_slice   662ab7d   +38.6     +6.6         0           54.1%          SIGNOFF PASS
frozen outline                     otm_top     60c8250   +34.5     +9.1         0           80% (band)     sign-off: 21 passed, 10 failed
wide supply straps                 otm_top     0a4efb5   +32.1     +7.0         0           80% (band)     sign-off: 28 passed, drc failed
=================================  ==========  ========  ========  ===========  ==========  =============  ================================

WNS and hold are the sign-off command's figures: setup at SS and hold at FF, both with extracted parasitics, 5% OCV and propagated clocks. Violations are the router's. The top's utilization counts the slices and register files as macros.

Slice
-----

- The first hold repair after the tree inserted 4,851 buffers, 3,570 of them on the scan chains' short hops into SI pins, and took the slice to 58.4%. The platform bars every cell named ``xp``, the HB delay cells among them. The flow's list of barred cells now names the ``xp`` families one by one and leaves HB out, and the hold margin went from 20 to 10 ps, because flat timing reads hold inside a block only a few ps worse than the block alone. The tree's repair then inserted 2,000 buffers.
- Detailed routing left one violation: M4 spacing in the 20 nm between banks S1 and S2, whose rails the site grid leaves that close. S2 now stands one site further east.
- Global routing overflowed by 1,148 tracks, nearly all in the 2.16 um margin under S1 and S2, where the four banks' read data crosses between the two logic channels. Detailed routing cleared it, so nothing was changed.
- The first routed slice held 10,013 um2 of cells, taps and banks, 57.6% of its core. The outline was set again from that area at 54%, which gave 138.51 x 140.4 um and widened the top to 588.654 um with channels of 10.962 um.

Top
---

- The first detailed route left 1,620 violations, nearly all on M4 at the register files' pin edges (604 spacing, 255 end of line, 224 end-of-line keep-out, 177 shorts). The register files' signal pins are 24 nm squares 0.144 um apart, and their supply rails start 24 nm inside the edge, some level with a pin. The router dropped vias onto pins from M5, and the M4 pad of each via reached the rail. The final report then stopped at extraction on the shorts (``190 faults of the layout; no parasitics are kept``). Two changes in ``flow/macros_top.tcl`` took the count to 0: V4 is blocked over each pin column, so every pin is reached by an M4 wire from the channel, and the pairs stand one site apart, since the 10 nm between two register files' rails also broke the spacing rule.
- After the tree, repair chased ``scan_en`` at 1.25 ns (-164 ps, then -58 ps into the ``mgmt_clk`` flops through the crossing bound). The flow leaves ``scan_en`` free only so that the scan inputs' paths are timed, and every sign-off mode holds it constant, so the flow's constraints now bound its own paths by the shift period of 10 ns. Removing them instead left the scan-enable pins unconstrained, which the placement gate refused (7,507 endpoints).
- The final report stopped on M8 and M9, which the platform gives no resistance (``PSM-0021``). A hook before the final report sets the extraction rules' figures for them.
- The GDS merge stopped on the slice banks' empty cells, which the slice's layout names. The top now allows every ``fake`` cell to be empty, as the slice does.
- The clock tree balances the band against the slices' own insertion delay of about 310 ps (their timing views carry it). The slices' clock pins are reached at about 183 ps and the band's registers at up to 489 ps.

Sign-off at the top
-------------------

The first whole run at the top (25.6 minutes, 24 of them in the DRC deck) gave::

    PASS  slack        48 of 48 items passed, 297 s
    PASS  routing      6 of 6 items passed, 365 s
    PASS  lvs          7 of 7 items passed, 524 s
    PASS  clocks       16 of 16 items passed, 557 s
    PASS  drc          3 of 3 items passed, 1449 s
    PASS  levels       1 of 1 items passed, 0 s
    FAIL  design       12 of 14 items passed, 72 s
    FAIL  structure    3 of 6 items passed, 42 s
    FAIL  crossings    1 of 2 items passed, 300 s
    FAIL  equiv        5 of 6 items passed, 423 s
    FAIL  rtl          4 of 6 items passed, 667 s
    SIGNOFF FAIL otm_top (not signed off): 21 passed; failed: design, mutants, gatesim, equiv, rtl, structure, crossings, power, ir, record

The causes, and what followed:

- design: the bench had 14 runs, against at most 12, and reached inside the design in three places. The review's cases were folded into the runs they fit, and the bench now watches only the ports. The power, IR, gate-level and mutant checks had stopped because the bench did not build on a netlist.
- structure: the scan lockup latches, the zero bits 63:52 of the dequeue word and the ignored bits 159:147 of the descriptor are now listed with their reasons.
- crossings: the handshake's synchronizers, both resets and the data the handshake holds are now listed.
- equiv and rtl: the slices' scan inputs, which the layout rewires, are now listed with the inserted scan ports. Synthesis removes the registers of the guaranteed finish time's bits 3:0 and 23:20, which reach no output, and these are listed as synthesis' changes after the equivalence checker proved the synthesized top equal to the RTL.
- record: a level's first run writes its figures to ``signoff.csv``.

Supply grid of the top
----------------------

The second whole run at the top, with those fixes, failed the drop check alone::

    FAIL  ir           0 of 2 items passed, 686 s
            fail drop/VDD: 5.0939 % (at most 2), 35.7 mV at u_queue.u_calendar.u_heads.u_regfile (357.556, 172.464)
            fail drop/VSS: 6.0691 % (at most 2), 42.5 mV at u_queue.u_calendar.u_heads.u_regfile (357.556, 172.08)

The drop map had 3 to 5 mV over most of the die and 12 to 36 mV over the register files in the middle of the band. The bumps feed M9, which sign-off takes at 0.4 ohm a square, so the 1.6 um M9 and M8 straps spread the current badly. Each step was judged by sign-off's power and drop checks alone on the routed top:

==========================================================  ===================  ===================
Grid (M7 / M8 / M9 strap width at pitch, um)                Worst drop           Router violations
==========================================================  ===================  ===================
0.544 at 10.8 / 1.6 at 21.6 / 1.6 at 25 (first)             6.07% (VSS)          0
0.544 at 10.8 / 2.0 at 10.8 / 8 at 25                       2.46% (VSS)          1
1.0 at 5.4 / 2.0 at 5.4 / 10 at 25                          1.84%                68 (M8 spacing)
1.0 at 5.4 / 2.0 at 6.0 / 10 at 25 (kept)                   1.88% (VSS)          0
==========================================================  ===================  ===================

M8 cannot be wider than 2 um, and the third grid broke M8's spacing rule for that width (1 um), so the kept grid places the M8 straps 6 um apart. Dedicated M5 straps over the register files were tried as well and left 589 routing violations, so they were dropped. The one violation of the second grid was a via on a register file's pin through the V4 blockage. The route now ends with a scripted round that reroutes the nets named in any violation, up to three times.

The top's gate-level runs also stopped in every run, at the first clock edge, on the ager's visit-bound assertion. The slices run as RTL under the top's netlist, and from a random or all-ones start the registered slice reset is still high at that edge, while the assertion's counter starts saturated. The assertion now fires on the count that would reach the bound (commit 43ee848). The next run stopped at the same edge on another slice assertion (``one_aged_source``), so the cause is the reset, not one assertion. A reset synchronizer for the slices at the band, asserted with the core reset at once, answers it (commit bd31d06), but the top's netlist with it placed into congestion at the east end of the register files: global routing overflowed at a placement density of 0.55, and the route left 51 and 1 violations at 0.50 and 0.45, with -9.6 ps of setup in the flow's own estimate at 0.45. The change was taken back (5865a95), and the miss stands in ``signoff/pending``.

Last whole runs
---------------

=========  ==========  ==============================================================================
Level      Commit      Result
=========  ==========  ==============================================================================
otm_slice  43ee848     ``SIGNOFF PASS otm_slice: 29 passed``
otm_top    0a4efb5     ``SIGNOFF FAIL otm_top (not signed off): 28 passed; failed: drc; open: gatesim``
=========  ==========  ==============================================================================

The top's whole run took 56 minutes, 54 of them in the DRC deck beside other jobs. Its DRC check failed on the supply grid::

    FAIL  drc          3 of 5 items passed, 3221 s
            fail rule/M7.W.2: 206 of 'Max. horizontal width of M7 : 640nm' at (499.66, 94.84) in otm_top ...
            fail rule/M9.W.5: 44 of 'Max. width of M9 : 2000nm' at (499.20, 96.66) in otm_top ...

The technology LEF states a maximum width for M8 alone, so pdngen and the router accepted the 1 um M7 and 10 um M9 straps. The grid must reach the same drop with straps no wider than the deck allows, for example several 2 um M9 straps under each bump's pad with feed points on each. That is the next layout run, and it needs a new drop figure.

Clock report on the same layouts (``make clock-report``, SS)::

    CLOCK otm_slice SS
    clk registers                  5287  min   280.0  mean   305.3  max   319.6  skew   39.6 ps
    clk port registers              541  min   282.9  mean   295.8  max   318.0  skew   35.1 ps
    CLOCK otm_top SS
    clk registers                  7444  min   448.9  mean   465.9  max   484.3  skew   35.5 ps
    clk port registers              442  min   451.3  mean   462.8  max   481.7  skew   30.4 ps
    mgmt_clk registers               86  min   295.9  mean   297.0  max   299.9  skew    4.0 ps
    clk macro pin                u_slice0/clk   193.7 ps
    clk macro pin                u_slice1/clk   179.1 ps

Flat timing of the top with its four slices, each level's final netlist and the sign-off command's parasitics (``make flat-timing``)::

    mode   corner  setup WNS  setup TNS   hold WNS   hold TNS  result
    func   SS           32.1        0.0       27.0        0.0  PASS
    func   FF          209.9        0.0        6.6        0.0  PASS
    shift  SS          197.6        0.0       27.0        0.0  PASS
    shift  FF          711.7        0.0        7.9        0.0  PASS

The worst flat setup path runs from ``deq_ready`` to the dequeue skid buffer, and the worst flat hold (6.6 ps at FF) lies inside a slice, on a write-queue entry's scan input, the same figure as the slice's own run. Flat timing reads each port delay against the mean arrival of all registers, slices included, where the top's own run counts only the band's registers, so its port paths differ from the top's figures by up to tens of ps.

The scan shift (``make scan-shift-slice scan-shift-top``) moved 257 or more bits through every chain with no mismatch and no unknown bit: four slice chains of 1,321 and 1,322 flops, four top chains of 7,139 to 7,143 with their lockup latches, and the ``mgmt_clk`` chain of 82. Its self-test caught all three broken chains. The targets check read 54.14% slice utilization, channels of 10.962 um, SLVT shares of 4.02% and 8.62%, and signal wires up to M5 and M7.
