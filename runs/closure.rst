Closure of both levels
======================

After the first full pass the slice gave SIGNOFF PASS and the top missed on two counts: its supply straps were wider than the DRC deck allows, and its gate-level runs failed at the first clock edge. These runs close both, give the band a routing margin, answer the mutant survivors, and end in one ``make signoff`` from a clean checkout.

=====================================  ==========  ========  ========  ========  ==============  ==========  ==============================
Run                                    Level       Commit    WNS (ps)  Hold      GR overflow     Violations  Result
=====================================  ==========  ========  ========  ========  ==============  ==========  ==============================
first-pass layout, rebuilt             otm_top     5c1b1fc   --        --        2,350           0           reference for the band
gated reset, narrow straps             otm_top     6f152fb   -26.7 f   --        3,140           3           band congested
store banks together, calendar east    otm_top     3c01dbd   +56.7     +3.7      1,231           0           sign-off: drop not judged
one command for each M9 set            otm_top     0a8d646   +40.9 f   --        1,231           0           drop 1.76% / 2.28%
clean make signoff                     otm_top     d8cf665   +56.4     +3.8      1,231           0           30 passed, record failed
=====================================  ==========  ========  ========  ========  ==============  ==========  ==============================

WNS and hold are the sign-off command's (SS setup and FF hold, extracted, 5% OCV), except those marked f, which are the flow's own final report. GR overflow is the global router's total over all layers before detailed routing, and violations are those the router left at the end.

Limits at RTL freeze
--------------------

The specification's limits were taken in at commit b991e06. The static drop of 3% per rail is now shared as 0.5% in the slice and 2.5% at the top, both outlines are goals on die area (19,447 and 113,799 um2, the frozen dies), and the top's planned size is 90,000 cells. The specification, the interface and the integration notes were brought up to them, and the specification now says why the top synthesizes to 44,561 cells against the plan's 15,000.

Supply grid within the deck's widths
------------------------------------

The deck allows at most 640 nm on M7 and 2 um on M8 and M9, and no M7 width that is an even multiple of 32 nm. The grid now uses the widest legal strap on each layer and meets the drop by the count of straps:

=====  ============================================  ============================================
Layer  First pass (0a4efb5)                          Now (0a8d646)
=====  ============================================  ============================================
M7     1.0 um every 5.4 um                           0.544 um every 5.4 um
M8     2.0 um every 6.0 um                           2.0 um every 6.0 um
M9     10 um, one strap a net every 25 um            four 2 um straps a net every 25 um, 1 um apart
=====  ============================================  ============================================

Each bump's pad covers the four straps of its group, and the bump model puts five feed points on each of them (``scripts/bump_sources.py``, which writes ``signoff/otm_top.bumps.toml``).

The first build of this grid (3c01dbd) placed the straps of each group with four commands, 3 um apart. The grid generator dropped the second and fourth of them without a message, and the sign-off run stopped the drop check at once::

    ERROR ir           0 of 2 items passed, 1738 s
            error drop/VDD: power.sources: ['M9', 35.2, 17.0] lies on no wire of VDD
            error drop/VSS: power.sources: ['M9', 22.7, 42.0] lies on no wire of VSS

Trials on the floorplan showed that straps from separate commands survive only about 4 um or more apart, whatever their width and spacing. One command for each 25 um set, with its eight nets in order (four VSS, then four VDD), places them all. The VDD groups then stand 12 um east of the VSS groups instead of 12.5 um, and the VDD bumps moved with them. The drop on that layout (run of ``--only power,ir`` at 0a8d646)::

    PASS  ir           2 of 2 items passed, 1576 s
    drop/VDD: 1.7624 % (at most 2.5), 12.3 mV at u_queue.u_calendar.u_heads.u_regfile (423.544, 172.464)
    drop/VSS: 2.2793 % (at most 2.5), 16 mV at u_queue.u_store.g_bank[0].u_bank.u_regfile (291.568, 172.08)

The VSS rail has three rows of bumps against four for VDD, which is why it reads higher. It keeps 0.22% of its share for the kit update's extra switching power.

Gated slice reset
-----------------

The slices' reset is now the registered copy of the core reset ANDed with the core reset synchronizer's output (c647eff, the design review's R16), which adds one gate and no flop. The sign-off run at 3c01dbd passed every gate-level item at the top, from the random starts and from all ones, and the only failure of the check was the pending row that the fix made stale::

    FAIL  gatesim      24 of 25 items passed, 3363 s
            fail pending/*: nothing fails under the pending row otm_top:gatesim: remove the row
    PASS  equiv        6 of 6 items passed, 970 s

The row was removed. The equivalence check proved the top's netlist with the gate equal to the RTL, and the slice's ``rst_n`` budget is met in the same run's timing (setup at SS +56.7 ps over all paths).

Routing margin in the band
--------------------------

In the first full pass, a reset synchronizer of two flops in place of the slices' one reset register moved the top's global route from no overflow to overflow, and three layouts failed. Rebuilt on this machine, the first pass's own layout already overflowed by 2,350 tracks before detailed routing cleared it, and the gated reset with the narrower M7 straps overflowed by 3,140 and left three violations (two V4 cuts inside the register-file pin-column blockage of free-list macro 0 and one V6 cut at the slices' north edge).

The congestion report put nearly all of it on the horizontal layers at x = 360 to 420 um, over the whole height of the band. That is the calendar pair (heads and tails, x = 353 to 386 um) and store banks 4 and 5 beside it. The register files block M1 to M4 over two thirds of the band's height, so horizontal wires cross a pair only on M6 above it or in the 13 um of rows below it. With the calendar between store banks 3 and 4, every write and read of banks 4 to 7 crossed the calendar's channel, where its 8,000 cells (the occupancy map and look-ahead) already stood.

The fix follows the data flow. The eight store banks now stand together, west of the calendar, and the calendar ends the row next to the walk and the dequeue link, which read it every cycle. Its logic then spreads into the open band to the east (``flow/macros_top.tcl``). The usage per layer in the band, from the route guides (``make band-usage``; a gcell counts once for each net that uses it, against the tracks it has, and the register files' M1 to M4 are taken out):

=====  ====================  ====================  ========================  ========================
Layer  Band, before          Band, after           Worst 30 um, before       Worst 30 um, after
=====  ====================  ====================  ========================  ========================
M2     34.1%                 33.5%                 62.5% (x 385 to 415)      58.5% (x 385 to 415)
M3     36.9%                 35.1%                 80.9% (x 385 to 415)      72.9% (x 385 to 415)
M4     41.9%                 41.1%                 73.4% (x 385 to 415)      67.0% (x 356 to 386)
M5     20.8%                 18.4%                 50.4% (x 385 to 415)      43.9% (x 385 to 415)
M6     35.8%                 34.3%                 59.6% (x 385 to 415)      55.8% (x 385 to 415)
M7     13.2%                 11.2%                 37.3% (x 356 to 386)      31.0% (x 385 to 415)
=====  ====================  ====================  ========================  ========================

The global router's totals went from 3,140 to 1,231 tracks of overflow (M6 from 1,752 to 425, M4 from 724 to 456, M2 from 536 to 299) and total demand fell by 4.7%. The layout routed with no violation at the first attempt, and the flow's final setup went from -26.7 to +40.8 ps.

.. image:: pictures/otm_top_band_before.png

.. image:: pictures/otm_top_band_after.png

The pictures show the horizontal layers' demand over their tracks in each gcell of the band (white empty, red full, black over). What is left lies under store banks 6 and 7, where slice 2's pins meet the through traffic, and at the drop FIFO's fence at the west end. The routed picture still shows wires over slice 2 on M6 and M7, which the router takes for their room.

Mutant survivors
----------------

Each survivor of the last draw got a directed case at the ports (``tb/otm_tb.sv``), or an argument:

===========================================  ==============================================================================
Survivor                                     Answer
===========================================  ==============================================================================
top, management reset synchronizer output    resets run: the management reset now falls at clk-relative leads of 8 to 0
                                             cycles before T0, and a pending write must not be performed
top, ager bank step (slice 2)                eviction run: every bank of an idle slice is refreshed at the same phase,
                                             read back as F of pinned idle ways
top, ager bubble wait (slice 3)              eviction run: an overdue visit must take a slot of its own while a stream
                                             holds the set busy
top, read suppression (slice 3)              eviction run: seven flows at line rate on seven sets of one bank, and the
                                             visit due there must still start on time
top, store staging enable (bank 3)           quota run: the store-bank burst now runs for banks 0 and 3
top, service clamp constant                  equivalent at the ports: the constant is chosen only when the margin's top
                                             bit is set, and every such descriptor is dropped for the horizon or as
                                             table full, so the class service time never reaches a result
top, free-list level                         open: it changes only which bank an index comes from, which shows only
                                             through the staging credit; no short case was found
slice, clock gate test enable (entry 10)     backpressure run: twenty new flows into one bank at line rate, then each
                                             sent again and read back
slice, ager candidate compare (3 mutants)    eviction run: the visited set's flow lands in queue entries 8, 13 and 14
slice, ager lane read term                   open: it delays one queued word by a cycle, visible only as a shift of
                                             ``enq_ready`` that the specification does not fix
===========================================  ==============================================================================

The mutants check then caught 28 of 30 at the top (20 of 20 in control logic, one of them proved equivalent) and 30 of 30 at the slice (19 of 20). Each new case failed on its own mutant when that mutant was run alone, and every run passes on the RTL in both simulators.

Timing margin
-------------

Setup and hold after each change, from the sign-off command's runs (SS setup and FF hold, functional mode):

=====================================  ========  =================  =================  =================
Change                                 Commit    otm_slice          otm_top            Flat
=====================================  ========  =================  =================  =================
first full pass                        0a4efb5   +38.6 / +6.6       +32.1 / +7.0       +32.1 / +6.6
gated reset, store banks together      3c01dbd   (unchanged)        +56.7 / +3.7       --
clean run                              d8cf665   +38.6 / +6.6       +56.4 / +3.8       +38.6 / +6.6
=====================================  ========  =================  =================  =================

The band's new order gave the top 24 ps of setup: its worst path is still ``deq_ready`` into the dequeue skid buffer. Hold at the top lost 3.2 ps, on the descriptor link's input paths into the ingress registers (``desc_data`` to ``u_ingress.handle0``), which the flow repairs against its own 10 ps margin and which sign-off reads 6 ps lower.

Store-burst throughput
----------------------

The case of review row R13 stays as it was: with every free store index in one bank and a burst into one slot, the port takes 485 descriptors per 1,000 cycles. The specification (sections Data flow and Bank steering) now states the condition under which one enqueue per cycle holds, and the interface (section Descriptor) what ``desc_ready`` does otherwise.

The clean run
-------------

``make signoff`` ran from a fresh clone of commit d8cf665 into an empty build folder, with eight threads for the flow and the sign-off command. It took 176 minutes, beside the ECO's runs on other cores: both levels to GDS in about 15, the project's layout checks in 2, the slice's sign-off in 70, and the top's in 103, 50 of them in the DRC deck. Its last lines::

    SIGNOFF PASS otm_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF FAIL otm_top (not signed off): 30 passed; failed: record; not applicable: frozen, antenna, rebuilt

The top passed every check of its layout, timing, function and power, DRC and LVS among them::

    PASS  drc          3 of 3 items passed, 5503 s
            note: 384344 markers lie in 16 rules that stock blocks break too, and are not judged
    PASS  ir           2 of 2 items passed, 2361 s
            drop/VDD: 1.7634 % (at most 2.5), drop/VSS: 2.2817 % (at most 2.5)
    PASS  gatesim      24 of 24 items passed, 2418 s
    PASS  mutants      2 of 2 items passed, 3827 s
    FAIL  record       17 of 18 items passed, 0 s
            fail wire_length_um: 7.7458e+05, recorded as 8.0599e+05 (within 1.61e+04)

The record check holds a run's main figures within 2% of ``runs/signoff.csv``, which still held the first full pass's wire length. The band's new order shortened the top's wiring by 3.9%, so the figure was out of date, not the layout. The figures of the placement, size, routing and slack checks were renewed from the same layouts with ``--record`` and committed. Because make stopped at the top's sign-off, flat timing and the clock report ran by hand on the same build right after it, with the lines below. The design is not signed off until one clean run passes whole at both levels.

The project's own checks on the same layouts::

    SCAN PASS (slice: 4 chains of 1,321 and 1,322 flops; top: 4 of 7,139 to 7,143 and one of 82)
    XCHECK PASS
    targets of otm_slice: 3 passed (utilization 54.14%, SLVT 4.02%, layers)
    targets of otm_top: 3 passed (SLVT 8.01%, channels 10.962 um, layers)
    flat func   SS  setup +38.6 ps  hold +19.6 ps  (worst setup inside u_slice1's early drop)
    flat func   FF  setup +205.9 ps hold +6.6 ps   (worst hold inside u_slice0's write queue)
    flat shift  SS  setup +192.6 ps hold +19.9 ps
    flat shift  FF  setup +729.0 ps hold +4.3 ps   (desc_data[113] to u_ingress.handle0[9])
    CLOCK PASS otm_slice SS   clk registers 5287, mean 305.3 ps, skew 39.6 ps; port registers skew 35.1 ps
    CLOCK PASS otm_top SS     clk registers 7444, mean 493.9 ps, skew 27.9 ps; port registers skew 20.5 ps;
                              slice clock pins at 177.5 to 198.4 ps; mgmt_clk registers skew 2.0 ps

The clock report's FF corner and its self-test were still running when this record was written.
