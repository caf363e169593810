Landing checks at the end of the trial netlist
==============================================

``make ci`` was run on a clean clone of commit 2562b84 with an empty home folder, as CI runs it. All ten steps passed in 17 minutes 48 seconds on 15 cores. The sign-off command's lines, as printed:

Top, lock, design, bench, mutants and faults::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 6 s
    PASS  bench        16 of 16 items passed, 44 s
    PASS  mutants      2 of 2 items passed, 398 s
    PASS  faults       5 of 5 items passed, 80 s
    figures: bench_enqueue_per_kcycle=1000 bench_dequeue_per_kcycle=1000 bench_cycles=34356

Slice, the same checks (the slice is tested where it stands in the top)::

    PASS  bench        15 of 15 items passed, 41 s
    PASS  mutants      2 of 2 items passed, 171 s
    PASS  faults       3 of 3 items passed, 65 s

Early checks of the constraints, on the slice's placed DEF and on the top's synthesized netlist::

    otm_slice  PASS  placement 2 of 2, exceptions 3 of 3, constrained 19 of 19, sdc 22 of 22
               figures: timed_endpoints=22540 exceptions=2 excepted_endpoints=0
    otm_top    PASS  constrained 12 of 12, exceptions 3 of 3, sdc 23 of 23 (placement N/A on a netlist)
               figures: exceptions=14 excepted_endpoints=2908 max_delays_ns=1.25

The mutant draw caught 27 of 30 over all modules and 17 of 20 in control logic at the top, and 26 of 30 and 18 of 20 at the slice. The first draw, before the bench's directed cases for the survivors were added, caught 23 of 30 at both levels. It had stopped before its first mutant until the slice's write-back was rewritten by way, since Verilator misread a part-select with a negative base in the flattened netlist that the check simulates.

The other steps were the four-state reset check and its failure on a faulty design, the slice flow through global placement with its gate (35 s), the equivalence proof of the placed slice with its scan flops (13 s), and the floorplan and scan check of both placed levels with its failure on a moved pin.

Not run in CI: the gate-level simulation (run once on the synthesized slice, all twelve runs passed from four starts), coverage (run once at commit 7b73e17: 99.4% of lines, 98.9% of branches), and every check that needs a routed layout.

The 16-class top
----------------

The landing checks gained a fourth lane for ``otm_top16``: synthesis on the updated kit's cells, the banned-cell check and its self-test, the early check of the synthesized netlist and the twelve bench runs at 16 classes. On a clean clone of commit 2e26de8, with the machine shared with other runs, all fourteen steps passed in 1,454 s::

    PASS check-banned-top16 (94 s)
    PASS check-banned-selftest (0 s)
    PASS early-top16 (366 s)
        PASS  exceptions   3 of 3, constrained 12 of 12, sdc 23 of 23
        figures: exceptions=14 excepted_endpoints=6940 max_delays_ns=1.25
    PASS bench-top16 (245 s)
        PASS  bench        16 of 16 items passed, 240 s
        figures: bench_enqueue_per_kcycle=1000 bench_dequeue_per_kcycle=1000 bench_cycles=40180
    14 passed, 0 failed in 1454 s

The two bench lanes took 1,396 s (top) and 1,453 s (slice), against 1,082 and 1,153 s at the release, because the twelve runs are longer and the machine was loaded. With five threads for the slice's lane as for the top's, a clean clone of commit cd8221b on an idle machine passed the fourteen steps in 1,340 s, with the slice's bench lane at 880 s and the top's at 1,340 s. The top's lane now has seven threads.

With the new bench cases
------------------------

The bench gained the protocol cases M9 and M10 and two planted faults at each top, and was made faster. On a clean clone of commit 1795117, with an empty home folder, ``.ci/run`` passed all fourteen steps in 1,543 s (1,553 s with the installs), while the 16-class top's sign-off run was checking DRC on four cores beside it::

    PASS bench-top (1542 s)
        PASS  bench        16 of 16 items passed, 352 s
        PASS  mutants      2 of 2 items passed, 853 s
        PASS  faults       9 of 9 items passed, 686 s
    PASS bench-slice (1158 s)
    PASS bench-top16 (337 s)
        PASS  bench        16 of 16 items passed, 330 s
        figures: bench_enqueue_per_kcycle=1000 bench_dequeue_per_kcycle=1000 bench_cycles=39411
    14 passed, 0 failed in 1543 s

The top's lane is the longest, because its faults check now runs nine planted faults. The twelve runs took 22.9 s together at the top, 25.3 s at the slice and 27.3 s at 16 classes (the bench check's ``rtl_simulation_s``), against the 40 s budget.

After release 1.1's schedule change
-----------------------------------

On a clean clone of commit a9d55cf, with an empty home folder, ``.ci/run`` passed all fourteen steps in 1,243 s (1,256 s with the installs), from 18:20:48 UTC on 2026-12-21, while release 1.1's run signed off ``otm_top_eco`` on seven threads beside it::

    PASS bench-top (1243 s)
    PASS bench-slice (930 s)
    PASS check-floorplan (488 s)
    PASS early-top16 (331 s)
    PASS bench-top16 (201 s)
    14 passed, 0 failed in 1243 s

The twelve runs took 18.7 s together at the top, 19.6 s at the slice and 22.1 s at 16 classes (the bench check's ``rtl_simulation_s``), against the 40 s budget. The lock check was not applicable in these runs, since the clone had no copy of the specification's locked limits beside it.

On the new build machine, a clean clone of commit a490d1f with an empty home folder passed all fourteen steps of ``.ci/run`` in 1,043 s (17 min 27 s with the installs), from 14:16:07 UTC on 2026-12-22, while the bench work of another branch ran beside it on four threads. The bench lanes took 774 s (slice) and 1,043 s (top). An earlier start on this machine failed both bench lanes in 1 s ("holds files that signoff did not write"), because the run before it had been stopped and its clone removed while its sign-off processes were still writing; that run is not counted.
