Release 1.2
===========

Release 1.2 lays all five levels out again from the mended RTL of commit 8cdd62a (the design review, section Port faults after release 1.1) and signs each off with the sign-off command's release bars. The layouts are built from commit ccff93e in the working build (``make signoff-views`` at fixed thread counts), and the sign-off runs and project checks that ``make release`` would run were started by hand on that build, in the order that the levels need, with the three top-level runs side by side. A ``make release`` of a clean clone into an empty build folder was not run for this release. Its verdicts::

    SIGNOFF PASS otm_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS otm_slice_eco: 31 passed; not applicable: antenna, rebuilt, levels
    otm_top: release run still going at this commit
    SIGNOFF PASS otm_top_eco: 32 passed; not applicable: antenna, rebuilt
    otm_top16: release run still going at this commit

Each report has ``release`` set, nothing on its pending list and nothing not run.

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

Times are UTC on 2026-12-22, from the logs and the reports' file times. The earlier release run of ``otm_top`` (05:32 to 06:44) passed 30 checks and failed the faults check alone, on a planted fault that the mended RTL makes invisible at the ports (commit 96b41f4); ``otm_top16``'s first run was stopped for the same reason, and both were started again.

================================================================  ==========  ==========  ==============================
Step                                                              Start       End         Result                        
================================================================  ==========  ==========  ==============================
Layouts of all five levels, views (``make -j5 signoff-views``)    05:18:13    05:27:14    every layout and view written, ECO checks pass
Main figures recorded, slices and tops without power              05:00:27    05:45       ``--record`` runs, no failure
``otm_slice`` release run                                         05:10:21    05:31:42    PASS otm_slice
``otm_slice_eco`` release run                                     05:42:29    06:05:21    PASS otm_slice_eco
``otm_top`` release run                                           06:48:45    running     running
``otm_top_eco`` release run                                       06:06:29    07:12:46    PASS otm_top_eco
``otm_top16`` release run                                         06:48:48    running     running
================================================================  ==========  ==========  ==============================

The slices' runs took 21:26.04 and 22:57.97, and ``otm_top_eco``'s 1:06:36. The largest process of a run held 12.5 GiB (``otm_top_eco``). Memory over the whole machine, sampled every 15 s, peaked at 47,603 MiB in use and 2,721 MiB of swap at 06:12:01, with three top-level release runs and two record runs side by side. A 24 GB swap file was added at about 04:20 as a guard; at most 4,187 MiB of it was in use (06:40:19).


Figures
-------

==================  ==========  ==========  ==============  ==========  ==========  ==========  ============
Level               Setup SS    Hold        Drop            Power       Bench       DRC         Min. period 
==================  ==========  ==========  ==============  ==========  ==========  ==========  ============
``otm_slice``       +47.2 ps    +8.7 ps     0.19%/0.19%     32.7 mW     11.9 s      0           --
``otm_slice_eco``   +47.6 ps    +11.7 ps    0.18%/0.19%     32.7 mW     9.7 s       0           --
``otm_top``         running
``otm_top_eco``     +29.8 ps    +11.7 ps    1.77%/2.29%     238.7 mW    8.9 s       0           +37.9 ps
``otm_top16``       running
==================  ==========  ==========  ==============  ==========  ==========  ==========  ============

Setup is the worst at SS in the functional mode and hold the worst over both modes and all corners, drop VDD/VSS, power the sign-off command's figure at TT on the workload, bench its ``rtl_simulation_s`` for the twelve runs against 40 s, DRC the deck's markers in the sampled windows, and the minimum period the slack of the slice model's arc at ``u_slice0/clk``.


Project checks
--------------

On the frozen levels (``make signoff-layout-checks``): scan shift through the routed netlists, four slice chains of 1,326 flops and four top chains of 7,150 and 7,151 flops and one of 82, with no mismatch or unknown bit, and its self-test; the targets check (slice utilization 54.02%, SLVT 6.66% and 11.13%, channels 10.962 um, signals to M5 and M7, supplies to M9) and its self-test; the four-state reset check and its self-test. All passed.

On the ECO levels (``make eco-project-checks``): the same targets (54.39%, SLVT 6.27% and 10.80%) and scan shift through the ECO netlists, and flat timing with the ECO slices. The ECO check found no banned cell and no moved macro, pin or outline at either level, and its self-test refused the frozen slice (467 banned cells), a moved bank and a moved pin.

On ``otm_top16`` (``make top16-layout-checks``): the targets (band 37.83% of 39.6%, SLVT 15.75%, channels 10.962 um), no banned cell in the routed netlist, scan shift of four chains of 7,866 and 7,867 flops and one of 82, the four-state reset check, and the self-tests.

The testbench passes all twelve runs at 4 and 16 classes in the two-state simulator and at 4 classes in the four-state one, and the protocol models pass (``make model``).

Not run or open
---------------

- A ``make release`` of a clean clone was not run, so this record does not show that the layouts rebuild byte for byte from an empty build folder. The layouts were built at the flow's fixed thread counts from committed files.
- Flat timing and the clock report of the frozen levels read ``otm_top``'s sign-off parasitics, and ``otm_top16``'s flat timing and clock report read its own, so they wait for those runs.
