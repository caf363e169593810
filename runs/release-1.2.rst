Release 1.2
===========

Release 1.2 is commit 9dc9798. It lays all five levels out again from the mended RTL of commit 8cdd62a (the design review, section Port faults after release 1.1). One ``make release`` from a clean clone of that commit, into an empty build folder on a new build machine (15 cores, 47 GB, a 24 GB swap file added as a guard), started at 09:16:27 UTC on 2026-12-22 and exited 0 after 4 h 2 min 47 s (``/usr/bin/time``: 1,047% of a core on average). It built all five layouts, signed off each level with the sign-off command's release bars, ran every project check of the frozen levels, the ECO levels and ``otm_top16`` with its self-tests, and wrote the hand-off views of all five levels. The clone stood beside the specification's locked limits, so every run compared them (``PASS lock``). Its verdicts::

    SIGNOFF PASS otm_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS otm_slice_eco: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS otm_top: 31 passed; not applicable: frozen, antenna, rebuilt
    SIGNOFF PASS otm_top16: 31 passed; not applicable: frozen, antenna, rebuilt
    SIGNOFF PASS otm_top_eco: 32 passed; not applicable: antenna, rebuilt

Each report has ``release`` set, nothing on its pending list and nothing not run. The commits after 9dc9798 add run records and documents only.

The layouts had first been built and signed off in a working build on the machine before, from the same committed flow, and that machine was replaced before this record landed, with its build folder. ``otm_slice``, ``otm_top`` and ``otm_top_eco`` gave the same main sign-off figures there as here. ``otm_slice_eco`` did not quite (its model's minimum period was 1,211.79 ps there), nor did ``otm_top16`` (setup +53.2 ps, hold +9.3 ps and a latency of 446 ps there), so those two layouts there were not these. The failures below were met in that working build.

What failed on the way
----------------------

The first layouts of the mended RTL met every check that the sign-off command's timing check judged at the slice, and failed four items elsewhere. Each was traced to its cause and mended in the flow or the bench, and the layouts were built again.

- The slice's slow timing model after the ECO gave its clock pin a minimum period of 1,253.83 ps, so ``otm_top_eco`` and ``otm_top16`` failed ``min_period`` by 3.8 ps. The ECO's report read ``after_setup_wns_slow_ps -3.8`` on the finish-time loop of stage 7 (from the write queue's forwarded word to ``res_finish``), where the launch clock arrived 53 ps after the capture clock. The ECO's repair now aims 40 ps inside the clock (commit 53bfc31), and the model reads 1,211.79 ps.
- ``otm_top`` missed setup by 4.1 ps on ``deq_ready`` into ``u_queue.u_dequeue.count[2]``, where hold repair after the tree had placed two hold buffers (``hold9298``, ``hold21284``). The top's repairs now stop 20 ps short of a setup miss (commit 53bfc31), and the top reads +60.2 ps in the timing check.
- The slice's static drop read 0.377% on VDD and 0.341% on VSS against 0.3%, at ``clkbuf_leaf_88_clk`` (89.1, 85.59 um). The rows east of bank S2 start at 88.02 um and their first M2 to M5 via is at 93.37 um, so that clock buffer drew its current through 5.35 um of rail. The floorplan now keeps cells off rail ends more than 3.7 um from a strap (commit 80f4cba, one blockage of 1.35 x 86.13 um), and the slice reads 0.186% and 0.187%.
- The slice's faults check failed: the planted fault that makes a hit way's horizon test strict went uncaught, because the new spacing rule changed the traffic that had met the span exactly. Case 17 of the horizon run now sends guaranteed packets of an existing flow exactly to the span, with the walk held on a parked slot (commit 1f29ffc); with the fault the run reports 15 mismatches.

The second layouts failed twice more before the release runs:

- The slice's ECO left two ``Lef58EolKeepOut`` markers and one ``Lef58SpacingEndOfLine`` marker on M2 between net ``_23035_`` and the pin of ``s7_margin_changed[10]``, which three rounds of rerouting the net could not clear. The route repair now moves a cell that a last marker names by one site and reroutes the nets of every cell that moved (commit ccff93e), and the ECO ends with no marker.
- The slice's new frozen layout holds 467 banned cells (550 in its first layout, 54 at release 1.0), so its ECO widens and rebuilds gates as the top's does, and its ``frozen`` check failed on logic and placement. Both ECO configurations now list the cells that their ECO moved or removed, written by ``scripts/frozen_except.py`` from the ECO's cell report, and the slice's no longer holds logic (commit 515f4fe), with the equivalence check judging the function.

The sign-off command refuses ``--record`` beside ``--release`` ("CI and releases compare figures with the record; write it in a run of your own"), so each level's main figures were written to ``runs/signoff.csv`` first, by a run of the placement, size, routing, slack, bench, power, exception, constraint and SDC checks with ``--record``. The tops' power figures count each slice with its own run's power, so they were recorded after the slices' release runs had passed.

What ran
--------

Times are UTC on 2026-12-22. Each sign-off run ends when its report is written.

==========================================  ==========  ========================================
Step                                        End         Result
==========================================  ==========  ========================================
``otm_slice`` sign-off                      09:57:06    SIGNOFF PASS
``otm_slice_eco`` sign-off                  10:06:31    SIGNOFF PASS
``otm_top`` sign-off                        11:21:55    SIGNOFF PASS
``otm_top16`` sign-off                      12:02:00    SIGNOFF PASS
``otm_top_eco`` sign-off                    12:50:51    SIGNOFF PASS
Project checks of all levels, views         13:19:14    all pass, ``make release`` exits 0
==========================================  ==========  ========================================

``otm_top_eco``'s run waited on the lock for ``otm_top``'s to end, and ``otm_top16``'s went beside them, so at most two top-level runs went at once. The longest checks of ``otm_top``'s run were DRC (6,150 s), mutants (4,272 s) and ``rtl`` (1,714 s). Memory over the whole machine, sampled every 15 s (``free -m``), peaked at 41,360 MiB in use at 11:52:53, and at most 252 MiB of swap was used (12:01:54).

``otm_top_eco``'s checks, from its report::

    PASS  lock         1 of 1 items         PASS  placement    4 of 4 items
    PASS  size         2 of 2 items         PASS  structure    7 of 7 items
    PASS  grid         7 of 7 items         PASS  design       14 of 14 items
    PASS  crossings    7 of 7 items         PASS  equiv        6 of 6 items
    PASS  frozen       7 of 7 items         PASS  parasitics   3 of 3 items
    PASS  electrical   13 of 13 items       PASS  slack        48 of 48 items
    PASS  corners      17 of 17 items       PASS  bench        16 of 16 items
    PASS  coverage     3 of 3 items         PASS  power        4 of 4 items
    PASS  macros       11 of 11 items       PASS  lvs          7 of 7 items
    PASS  rtl          7 of 7 items         PASS  routing      6 of 6 items
    PASS  exceptions   3 of 3 items         PASS  constrained  19 of 19 items
    PASS  clocks       16 of 16 items       PASS  sdc          23 of 23 items
    PASS  gatesim      24 of 24 items       PASS  ir           2 of 2 items
    PASS  mutants      2 of 2 items         PASS  drc          3 of 3 items
    PASS  levels       1 of 1 items         PASS  goals        3 of 3 items
    PASS  faults       7 of 7 items         PASS  record       18 of 18 items

Lines of the reports::

    otm_top    ir/drop/VDD: 1.765 % (at most 2.5), 12.4 mV at u_queue.u_calendar.u_heads.u_regfile (423.544, 172.464)
    otm_top    ir/drop/VSS: 2.2851 % (at most 2.5), 16 mV at u_queue.u_store.g_bank[0].u_bank.u_regfile (291.568, 172.08)
    otm_top    slack/min_period/func/SS: 0.034282 ns (at least 0), u_slice0/clk
    otm_top16  ir/drop/VDD: 2.0309 % (at most 2.7), 14.2 mV at u_queue.u_calendar.u_heads.u_regfile (423.544, 191.904)
    otm_top16  slack/min_period/func/SS: 0.03795 ns (at least 0), u_slice0/clk
    otm_slice  mutants/all: 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
    otm_slice  mutants/control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

Figures
-------

==================  ==========  ==========  ==============  ==========  ==========  ==========  ============
Level               Setup SS    Hold        Drop            Power       Bench       DRC         Min. period
==================  ==========  ==========  ==============  ==========  ==========  ==========  ============
``otm_slice``       +47.2 ps    +8.7 ps     0.19%/0.19%     32.7 mW     17.8 s      0           --
``otm_slice_eco``   +47.6 ps    +11.7 ps    0.18%/0.19%     32.7 mW     20.6 s      0           --
``otm_top``         +33.9 ps    +8.8 ps     1.77%/2.29%     238.3 mW    20.6 s      0           +34.3 ps
``otm_top_eco``     +29.8 ps    +11.7 ps    1.77%/2.29%     238.7 mW    18.1 s      0           +38.0 ps
``otm_top16``       +55.7 ps    +10.0 ps    2.03%/1.74%     243.3 mW    18.6 s      0           +38.0 ps
==================  ==========  ==========  ==============  ==========  ==========  ==========  ============

Setup is the worst at SS in the functional mode and hold the worst over both modes and all corners, drop VDD/VSS, power the sign-off command's figure at TT on the workload, bench its ``rtl_simulation_s`` for the twelve runs against 40 s (longer than in the working build, with two runs beside each other on the machine), DRC the deck's markers in the sampled windows (42 of 210 at each slice level, 236 of 1,180 at each 4-class top, 260 of 1,298 at ``otm_top16``), and the minimum period the slack of the slice model's arc at ``u_slice0/clk``. The slice's slow timing model gives that arc 1,215.72 ps at freeze and 1,212.05 ps after the ECO. Clock latency at SS and skew over all and over the port registers: slice 284 ps, 38.2 and 20.4 ps; slice after the ECO 293 ps, 41.3 and 25.5 ps; top 487 ps, 26.0 and 10.4 ps; top after the ECO 491 ps, 25.9 and 10.4 ps; ``otm_top16`` 507 ps, 27.4 and 15.6 ps.

The ECO's reports: the slice's ECO added 1,084 cells, removed 18, resized 483 and moved 46; the top's added 700, removed 22, resized 718, swapped 139 and moved 49, and left none of its 858 banned cells.

Project checks
--------------

On the frozen levels: scan shift through the routed netlists, four slice chains of 1,326 flops and four top chains of 7,150 and 7,151 flops and one of 82, with no mismatch or unknown bit, and its self-test; the targets check (slice utilization 54.02%, SLVT 6.66% and 11.13%, channels 10.962 um, signals to M5 and M7, supplies to M9) and its self-test; the four-state reset check and its self-test. Flat timing of the top with its four slices, from both levels' sign-off parasitics, in ps::

    mode   corner  setup WNS  setup TNS   hold WNS   hold TNS  result
    func   SS           33.9        0.0       26.7        0.0  PASS
    func   FF          200.9        0.0        8.7        0.0  PASS
    shift  SS          184.4        0.0       26.7        0.0  PASS
    shift  FF          716.1        0.0        8.8        0.0  PASS

The clock report (registers, all and port registers, at SS) read 527.7 ps of mean latency and 25.4 ps of skew at the top, and 305.8 ps and 41.0 ps in the slice, with its self-test refusing a virtual clock.

On the ECO levels: the same targets (54.39%, SLVT 6.27% and 10.80%), scan shift through the ECO netlists, and flat timing with the ECO slices (func SS setup +22.5 ps, on ``deq_ready`` into ``u_queue.u_dequeue.count[1]``; func FF hold +11.7 ps). The ECO check found no banned cell and no moved macro, pin or outline at either level, and its self-test refused the frozen slice (467 banned cells), a moved bank and a moved pin.

On ``otm_top16``: the targets (band 36.96% of 39.6%, SLVT 8.53%, channels 10.962 um, signals to M7, supplies to M9), no banned cell in the routed netlist (154 banned), scan shift of four chains of 7,866 and 7,867 flops and one of 82, the four-state reset check, flat timing (func SS setup +47.6 ps, func FF hold +9.2 ps), the clock report, and the self-tests. All passed.

Layout digests (``make layout-digests``, the GDS with its time stamps zeroed)::

    93549e0901985fea764aa389350169d95ca2164c2117905cb69823511600d07e  otm_slice/final.def
    6baa2564f92542c9eba5e3f10f6f4d2b92a05bf2540669fa973f6b5b25dd8a6c  otm_top/final.def
    57486d65f9fa78d945dbe2826270118a8f9eefae66bafa4061a022e8e08b15b1  otm_slice_eco/final.def
    c15dbbdbc0e165c1974fb0f3f5af0b9b753c18311fa27d9f5459b99095bd6bbb  otm_top_eco/final.def
    bd8416bea46a1ada3f8237c59587bb63dbe5d96762c3a3c9e4daaf15312a0601  otm_top16/final.def
    ade737b26a37fb35a1379ea81e85e0b78ab842acc799b627509f33097ef1a517  otm_slice/final.gds
    6b37fc6ba3b37220a0042f39c3b98edc38ced478152d462e87b2a5b6ee598af8  otm_top/final.gds
    94d44add8601f2b6ef81f086950595374364540eab86cd97ce5cda1e795f971d  otm_slice_eco/final.gds
    56b552a4de1ceb17c6f136b9cc0b70fc35476fb84ccabad62e035ddcf80d83da  otm_top_eco/final.gds
    053578f52a87c3b3c0463cebaa813e9afc43ad1da5c98fb1061434abd69c31de  otm_top16/final.gds

The pictures in ``runs/pictures/release-1.2/`` were drawn from this build (``make pictures pictures-eco pictures-top16-routed``). Those of the routed slice and top and of the top's ECO changes are byte for byte the pictures drawn from the working build; those of the slice's ECO changes and of ``otm_top16`` differ, as their figures do.

Not run or open
---------------

- The layouts of this run cannot be compared with those of the lost working build, and no second ``make release`` was run to show that they rebuild byte for byte.
- Three mutants at the slice survive with no test that catches them (README, section Closed and open).
