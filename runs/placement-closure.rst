Placement closure of both levels
================================

These runs took the top from -787 ps after its first placement to positive slack, and kept the slice closed while its RTL changed. Timing is setup at SS after detailed placement and the flow's repair step, with scan flops, clock gates, 5% OCV, 40 ps of uncertainty and ideal clocks, ``scan_en`` held low as in functional mode (``place_summary.rpt``, ``func_setup_wns_slow_ps``). The rows marked final RTL are commit 0e54cde. The slice's set write-back was then rewritten by way (ef578bd, equal by proof, so that one simulator no longer misreads a flattened netlist), which moved the top's seed 2 to -34.8 ps. The last three rows are the landing state (54d2e99), with synthesis aiming 100 ps inside the sign-off clock.

===========================  ==========  ========  ========  ===========  ========  ===========
Run                          Level       WNS (ps)  TNS (ns)  Utilization  Cells     GP overflow
===========================  ==========  ========  ========  ===========  ========  ===========
first placement              otm_top     -787.5    -295.7    79.6%        55,858    0.099
repair, fences, old SDC      otm_top     -498      -12.1     --           --        --
repair, fences, new SDC      otm_top     +41.0     0         78.8%        50,583    --
walk index change, seed 1    otm_top     -116.1    -1.5      78.9%        51,028    0.099
final RTL, seed 1            otm_top     +27.4     0         79.2%        54,351    --
final RTL, seed 2            otm_top     +35.2     0         79.2%        54,237    0.098
final RTL                    otm_slice   +83.1     0         55.2%        25,813    0.100
write-back by way, seed 1    otm_top     +31.4     0         --           54,724    --
write-back by way, seed 2    otm_top     -34.8     -0.13     --           --        --
write-back by way            otm_slice   +36.7     0         55.2%        26,025    --
synthesis margin, seed 1     otm_top     +45.6     0         79.2%        54,482    0.100
synthesis margin, seed 2     otm_top     +33.2     0         --           --        --
synthesis margin             otm_slice   +55.8     0         55.4%        26,506    0.100
===========================  ==========  ========  ========  ===========  ========  ===========

The rows with the old and new SDC are the same netlist (commit cccccbc). The top's utilization counts the slices and register files as macros. Hold at placement is +28.1 ps at SS and +1.1 ps at FF at the top (seed 1), and +20.1 and +4.9 ps in the slice, with ideal clocks.

Causes and fixes
----------------

- ``scan_en`` carried an input delay on ``mgmt_clk`` that the crossing bound of 1250 ps caught, so every ``scan_en`` path read about -1.9 ns with the pin left free, and timing-driven placement spent its effort there. It is now timed on ``clk`` only, with the reason in the constraints.
- No timing repair ran at placement. A repair step after detailed placement (``flow/repair_place.tcl``) took the slice from +13 to +83 ps and the top from -149 to +27 ps on the final RTL.
- The drop FIFO and the dequeue skid buffer are fenced in strips beside their link pins at the west and east edges (``flow/regions_top.tcl``), which took ``deq_data`` from 150 um to 35 um of its flops. On one netlist the fences moved the result from -79 to +60 ps (seed 1) and from -22 to +20 ps (seed 2). A fence around the queue under its register files was tried and rejected: after flat synthesis only registers keep their unit's name, so the fence held the queue's registers and pushed its logic out (-4.5 ns).
- The queue's decisions were precomputed for each move of the walk, the store compares each index the walk may read against all eight banks' staged links, the calendar's search picks its byte by one-hot flags, and the class multiplier keeps a sum and a carry word in its first stage. These took the top's worst paths from 29 to 40 cells down to 27 to 31.

Worst paths of the top at commit 0e54cde (seed 1)::

    27.4   27   30.4  u_queue.u_walk.start[5] -> u_queue.u_walk.now_offset[1]
    34.6   26   16.4  u_class.visit_select[3] -> u_class.ravg[48]
    36.4   20    2.5  u_queue.u_calendar.scan_position[7] -> u_queue.u_calendar.scan_position[4]
    43.8   20   44.2  u_finish.append_slot[4] -> u_queue.u_calendar.late_new
    44.5   29   82.2  u_queue.u_walk.start[4] -> u_queue.u_calendar.late_field[3]

Synthesis margin
----------------

Synthesis closes its own estimate of the layout at a few picoseconds of slack and spends whatever the RTL frees on area, so fast adders come back as ripple chains, and placement then moves single paths by about 100 ps between nearly identical netlists. Synthesis now aims 100 ps inside the sign-off clock (140 ps of setup uncertainty on ``clk`` in the synthesis script alone; the committed constraints are unchanged). Measured on the same RTL (ef578bd):

=====================  ==========  ==============  ==============  =========================
Synthesis margin       Slice WNS   Top WNS seed 1  Top WNS seed 2  SLVT share, slice / top
=====================  ==========  ==============  ==============  =========================
none                   +36.7 ps    +31.4 ps        -34.8 ps        12.3% / 2.9%
+50 ps                 +53.2 ps    +8.3 ps         +36.5 ps        12.2% / 3.2%
+100 ps (kept)         +55.8 ps    +45.6 ps        +33.2 ps        18.8% / 4.4%
+200 ps                +56.4 ps    +75.1 ps        +32.4 ps        20.3% / 6.7%
=====================  ==========  ==============  ==============  =========================

+100 ps is the smallest step that gained at both levels. It cost 0.9% of the slice's area in synthesis (55.4% utilization after placement). +200 ps gained only at one seed of the top, at a higher SLVT share, and synthesis then missed its own target on the ``deq_data`` paths. Two seeds cannot resolve a gain under about 30 ps, so the kept setting rests on a thin comparison.

Open points
-----------

- The margin is still thin (+33.2 ps at the top's second seed) and moves by tens of picoseconds between nearly identical netlists.
- Fast-corner hold at placement is +3.0 ps at the top and +5.0 ps in the slice with ideal clocks. Hold is repaired after the clock tree, which is the next stage.
- Global routing, congestion and the clock tree were not run. The figures rest on the memories' typical-only views with a 10% derate, so they are estimates.

The pictures in runs/pictures are drawn from the placed DEFs by ``make pictures`` (``flow/picture.tcl``) and scaled down for the record.
