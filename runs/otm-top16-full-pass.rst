16-class full pass
==================

The full pass takes ``otm_top16`` from the trial to sign-off at the frozen outline, 588.654 x 212.76 um, which the locked limits now hold as a goal (``die_area_um2`` at most 125,243 um2). It is the trial's flow with the GDS added, run from a clean build folder after the released levels and their ECO were rebuilt, and then judged by the sign-off command with every check and by the project's own checks. The layout was built with the flow of commit a71e2f8 (``make layout-top16``, four threads), and the same layout was judged after it.

``make layout-digests`` gives ``otm_top16``'s DEF sha256 9901af5767be30e5 and its GDS digest 9d126dca7d398ee1 (first 16 digits), against which release 1.1's rebuild can be compared. The released levels came out of the same build unchanged: the four DEF files have the release's checksums (7fa3d8af62670128, 43d6d41f872e0834, 11c4478bf85ba0e4, 7534285668113eb4, first 16 digits) and the GDS files its digests with the writing time zeroed.

Layout
------

Every stage was saved as a database, and no stage had to be run again. The flow reproduced the trial exactly up to detailed routing, so the figures of placement, the tree and global route are the trial's:

===================  ==========  ========  ==========  ==========  ===========================
Stage                Setup SS    TNS       Hold SS     Hold FF     Other
===================  ==========  ========  ==========  ==========  ===========================
Placed               +66.4 ps    0         +34.5 ps    +3.0 ps     81,575 cells, 10,342 um2
After the tree       +19.2 ps    0         +27.6 ps    +10.2 ps    82,539 cells
Globally routed      +14.7 ps    0         +29.6 ps    +10.0 ps    870 tracks of overflow
Routed, flow         +36.6 ps    0         +31.5 ps    +8.4 ps     0 router violations
===================  ==========  ========  ==========  ==========  ===========================

Placement and the tree are the flow's reports, and the other rows are ``make loops-top16``, which times the globally routed layout with estimated wires and the routed one with the flow's extraction, and also the class loops:

=========================  ==========  ===============  ==========
Loop                       Placed      Globally routed  Routed
=========================  ==========  ===============  ==========
Visit                      +146.3 ps   +27.8 ps         +50.2 ps
Cycle-10 F_x update        +103.9 ps   +38.0 ps         +49.9 ps
=========================  ==========  ===============  ==========

Scan flops were swapped in after the floorplan and stitched by location after global placement, in five balanced chains. Chains 0 to 3 on ``clk`` each hold 2,619 flops of the band and then chain k of each slice (1,321 flops in chain 0, 1,322 in the others), 7,903 and 7,907 flops in all, and chain 4 holds the 82 ``mgmt_clk`` flops::

    [INFO FLW-0912] scan chain 0 on clk: 2619 flops, 4 blocks
    [INFO FLW-0912] scan chain 4 on mgmt_clk: 82 flops, 0 blocks

.. image:: pictures/otm_top16_routed.png
   :width: 100%

The routed 16-class top. The band of 68.04 um holds the class table west of the register files; its wires on M6 and M7 cross slices 1 and 2.

Sign-off
--------

The first run of ``signoff run signoff/otm_top16.toml`` with every check (-j 6, 211 minutes, beside the slice's ECO sign-off for its first hour) passed 27 checks and failed four::

    PASS  design 14 of 14, size 2 of 2, placement 4 of 4, structure 7 of 7, grid 7 of 7, crossings 7 of 7
    PASS  equiv 6 of 6, bench 16 of 16, macros 11 of 11, electrical 13 of 13, parasitics 3 of 3
    PASS  slack 48 of 48, corners 17 of 17, coverage 3 of 3, lvs 7 of 7, rtl 7 of 7, routing 6 of 6
    PASS  gatesim 24 of 24, exceptions 3 of 3, clocks 16 of 16, constrained 19 of 19, sdc 23 of 23
    PASS  mutants 2 of 2, drc 3 of 3, goals 3 of 3, faults 7 of 7
    ERROR power        0 of 1 items passed, 3500 s
            error run: macro.report: there is no file build/signoff/otm_slice_eco/report.json
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for otm_top16: run once with --record, and commit it
    SIGNOFF FAIL otm_top16 (not signed off): 27 passed; failed: power, ir, levels, record; not applicable: frozen, antenna, rebuilt

Power, drop and levels read the slice's report, which its own ECO run (SIGNOFF PASS, 31 checks) wrote only after this run had reached them, because both were started together by hand. ``make signoff`` starts ``otm_top16``'s run only after the slice's ends. The second run (``--only`` power, ir, levels, the checks whose figures are recorded, and record, with ``--record``) judged them with the slice's report in place:

    PASS  lock 2 of 2, size 2 of 2, placement 4 of 4, design 14 of 14, bench 16 of 16
    PASS  parasitics 3 of 3, slack 48 of 48, power 4 of 4, routing 6 of 6
    PASS  ir           2 of 2 items passed, 2666 s
    PASS  exceptions 3 of 3, constrained 19 of 19, sdc 23 of 23, levels 1 of 1, goals 3 of 3
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: power_mw=244 period_ns=1.25 setup_slack_ns=0.027323 hold_slack_ns=0.007766 ...

The drop is 2.03% on VDD and 1.74% on VSS against 2.7%, as on the trial, and the block draws 244.0 mW on the workload, the four slices counted with their own run's 32.83 mW each. The run took 65 minutes on eight threads, and its bench, on the bench of commit 1795117, gives the recorded 39,411 cycles (40,180 with the earlier bench). ``runs/signoff.csv`` holds its 16 rows.

The notes of the first run say what was judged in part. DRC ran the kit's deck on 260 of the die's 1,298 windows with no violation, and 441,019 markers of 16 rules that the stock blocks break too were not judged. LVS traced the GDS's metal and vias to the cells' pins, with the register files and the slices as black boxes at their pins. The equivalence compared the functional mode, and 17 of 34,758 compare points of the RTL check rest on 20,000 random cycles (the ingress hash). Paths through the register files rest on their typical-only view.

No single run has yet ended in SIGNOFF PASS for ``otm_top16``. That run is release 1.1's.

The project's checks
--------------------

Each check ran on this layout and passed, and each self-test failed as it should:

===============================  =====================================================  ===========================================
Check                            Result                                                 Self-test
===============================  =====================================================  ===========================================
Targets                          band 36.92% (limit 39.6%, the 4-class top's routed     every cell SLVT, slice 1 moved 0.432 um,
                                 band), SLVT 5.96%, channels 10.962 um, signals to      a wire on M8, half the band's rows removed
                                 M7 and supplies to M9
Banned cells, routed netlist     none of the 154                                        one LVT scan flop made SLVT
Scan shift, routed netlist       five chains: 7,903, 7,907, 7,907, 7,907 and 82         a flop of chain 2 tied: the trace and the
                                 flops, no mismatch                                     shift both fail
Four-state reset check           no control output unknown after reset                  the faulty top under the derivative's name
Flat timing, updated kit         see below                                              --
Clock report                     see below                                              ``clk`` made a virtual clock
===============================  =====================================================  ===========================================

Flat timing (``make flat-timing-top16``) links the top with the four slices after their ECO, each with its own parasitics from the sign-off runs, on the updated kit's Liberty, in ps::

    mode   corner  setup WNS  setup TNS   hold WNS   hold TNS
    func   SS           10.7        0.0       30.7        0.0  PASS
    func   FF          199.6        0.0        7.8        0.0  PASS
    shift  SS           79.2        0.0       30.7        0.0  PASS
    shift  FF          651.3        0.0        7.8        0.0  PASS

    func SS worst setup: u_slice0/s6_rate[4]$_DFF_P_ to u_slice0/u_early_drop.p_load[24]$_DFF_P_, slack 10.7 ps
    func FF worst hold: u_result.length_q[12]$_DFF_P_ to u_result.length_q[13]$_DFF_P_, slack 7.8 ps

The clock report (``make clock-report-top16``), with the sign-off run's parasitics::

    CLOCK otm_top16 SS
    clk registers                 10500  min   519.6  mean   539.6  max   567.4  skew   47.8 ps
    clk port registers              442  min   522.0  mean   533.1  max   558.7  skew   36.7 ps
    mgmt_clk registers               86  min   220.9  mean   224.7  max   230.5  skew    9.6 ps
    CLOCK otm_top16 FF
    clk registers                 10500  min   287.3  mean   298.7  max   320.2  skew   32.9 ps
    clk port registers              442  min   287.8  mean   295.3  max   312.8  skew   25.0 ps

The slices' clock pins are reached at 196.5 to 212.7 ps at SS, ahead of the band's registers by their own insertion delay.

Margins
-------

- Setup at SS: +27.3 ps, from ``deq_ready`` into the dequeue skid buffer (``u_queue.u_dequeue.entry[1][61]``), the same path as at the 4-class top. Flat with the ECO slices, the worst is +10.7 ps inside slice 0, the slice's early-drop product.
- Hold at FF: +7.8 ps, ``u_result.length_q[12]`` into the scan input of ``length_q[13]``, a shift path that the functional mode times too because the scan flop's Liberty keeps the SI arc without a condition. The 4-class top's thinnest hold, the descriptor link's inputs at FF (+3.8 ps), is not the worst here. Timed in OpenSTA with the project's constraints and the sign-off run's FF parasitics, those inputs keep +41.9 ps (``desc_valid`` into the drop FIFO's credits) and +42.7 ps (``desc_data`` into ``u_ingress.tuple0``), and the same session reads the worst hold as +7.77 ps on the path above. Flat timing gives the same +7.8 ps.
- Shift mode: +79.2 ps of setup at SS and +7.8 ps of hold at FF.
- Clock: latency at SS 504 ps, skew 42.5 ps between registers and 17.5 ps between port registers (sign-off figures).
- The class loops after routing: +50.2 ps (visit) and +49.9 ps (cycle-10 update), with the flow's extraction.
- The minimum-period item on ``u_slice0/clk`` passes by 0.65 ps (``1.250000  1.249349  0.000651 (MET)``), as below.

The slice's minimum period
~~~~~~~~~~~~~~~~~~~~~~~~~~

The slice's slow timing model after its ECO gives its clock pin a ``minimum_period`` arc of 1,249.35 ps (``otm_slice_slow.lib``, pin ``clk``, rise and fall 1249.34912). The model writer sets it from the slice's worst path between its own registers at SS, timed with the view SDC's derates (cells and nets 1.05 late and 0.95 early, the memories 1.10 and 0.90) and its 40 ps of setup uncertainty, so it is the clock period less that path's slack. The path is ``s6_rate[4]`` to ``u_early_drop.p_load[24]``, the early-drop product, which OpenSTA times at +0.96 ps on the view's netlist and SPEF with the same SDC, and at +10.7 ps flat at the top, where the top's tree reaches the slice later. The sign-off command compares the top's period with that arc, so its item passes by 0.65 ps at ``otm_top16`` as at the 4-class top after the ECO. The released slice is not changed for it, and the integration notes say so.

Function
--------

The bench changed during the pass, after this layout's sign-off run had judged the bench of commit a71e2f8:

- The reference model counts table writes in N_x as the block does, wrap included (the interface specification, section Flow table, erratum). A model that does not subtract for a written entry fails the wrap run at both class counts and the eviction run at 16.
- The resets run has directed cases for the protocol cases M9 and M10, each caught by a planted fault of its own. M10 with ``reg_req`` held past the clear fails on the RTL, which performs the access again, and stays in the bench as a known miss outside the sign-off runs (the interface specification, section Resets, erratum).
- The bench is faster: the tuple hash is a table lookup and a register access ends at its sample point. At 16 classes the twelve runs went from 35.6 to 41.6 s to 31.2 and 31.3 s on a loaded machine, still more than three quarters of the 40 s budget, so ``otm_top16``'s configuration takes every time-out 1.5 times. The bench's total will be measured again inside the release run.

With that bench, at 16 classes: coverage 99.79% of lines (1,887 of 1,891) and 99.44% of branches (712 of 716), mutants 28 of 30 and 20 of 20 with the same two survivors, and the planted faults 9 of 9, as at the 4-class top.

Not run or open
---------------

- A single complete sign-off run with SIGNOFF PASS, and with ``--release``. It is release 1.1's run. (Later: release 1.1's first run did not reach it, and a run by hand in that build with ``--release`` passed; runs/, release 1.1.)
- The bench changes came after the first run. With the new bench, ``otm_top16``'s bench, coverage, mutants and faults (9 of 9, ``--only``) were run, and the landing checks ran the 4-class top's faults (9 of 9), but gate-level runs with the new bench were not. (Later: they passed, 24 of 24, in the run with ``--release`` of runs/, release 1.1.)
- The two mutant survivors at 16 classes are the 4-class top's: a constant of the service-time clamp and the free-list level.
- The band utilization limit is the 4-class top's routed band (39.62% at release 1.0, frozen), which this check sets; the specification gives no band figure of its own.
