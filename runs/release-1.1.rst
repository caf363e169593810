Release 1.1
===========

Release 1.1 is commit 360fa65. One ``make release`` from a clean clone of that commit, into an empty build folder, started at 15:07:44 UTC on 2026-12-21 on the fifteen cores and 47 GB of the build machine and exited 0 at 19:38:32, after 4 h 30 min 48 s (``/usr/bin/time``: 1,071% of a core on average, 174,060 s of processor time). It rebuilt all five layouts byte for byte, signed off each level with the sign-off command's release bars, ran every project check of the frozen levels, the ECO levels and ``otm_top16`` with its self-test, and wrote the hand-off views of all five levels. The clone stood beside the specification's locked limits, so every run compared them (``PASS lock``). Its verdicts::

    SIGNOFF PASS otm_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS otm_slice_eco: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS otm_top: 31 passed; not applicable: frozen, antenna, rebuilt
    SIGNOFF PASS otm_top_eco: 32 passed; not applicable: antenna, rebuilt
    SIGNOFF PASS otm_top16: 31 passed; not applicable: frozen, antenna, rebuilt

Each report has ``release`` set, nothing on its pending list and nothing not run. The first four verdicts name the same checks as release 1.0's. The four released levels' layouts are release 1.0's byte for byte (below); what changed between the two releases is the 16-class top's RTL parameters, stages and checks, the bench and its reference model, the planted faults, and the schedule of ``make signoff`` (commit 8118273). The commits after 360fa65 add run records only.

What ran
--------

Times are UTC, from the files' times; each sign-off run ends when its report is written.

======================================  ==========  ==========  =====================================
Step                                    Start       End         Result
======================================  ==========  ==========  =====================================
Slice and top to GDS, ECO, 16-class     15:07:44    15:40:17    every layout as released (below)
top to GDS, hand-off views
``otm_slice`` sign-off                  15:11:42    15:52:23    SIGNOFF PASS
``otm_slice_eco`` sign-off              15:21:08    16:03:01    SIGNOFF PASS
``otm_top`` sign-off                    15:52:31    17:29:26    SIGNOFF PASS
``otm_top16`` sign-off                  16:03:10    18:20:08    SIGNOFF PASS
``otm_top_eco`` sign-off                17:29:33    19:15:30    SIGNOFF PASS
Project checks of all levels            --          19:38:32    all pass
======================================  ==========  ==========  =====================================

``otm_top_eco``'s run waited on the lock for ``otm_top``'s to end, and ``otm_top16``'s went beside them, so two top-level runs went at once from 16:03 to 19:15 and never three. The longest checks of ``otm_top16``'s run were DRC (7,401 s), mutants (4,839 s), drop (3,521 s) and ``rtl`` (3,319 s), side by side.

Memory, sampled every 15 s over the whole machine (``free -m``), peaked at 40,273 MiB in use at 16:14:36, when ``otm_top``'s and ``otm_top16``'s runs and the frozen levels' project checks went side by side; the largest process, ``otm_top16``'s sign-off command, held 15.2 GiB resident. A 24 GiB swap file was added to the machine at 16:35, after that peak, as a guard; the samples show none of it used.

``otm_top16``'s checks, from its report::

    PASS  lock         2 of 2 items          PASS  macros       11 of 11 items
    PASS  design       14 of 14 items        PASS  grid         7 of 7 items
    PASS  bench        16 of 16 items        PASS  routing      6 of 6 items
    PASS  coverage     3 of 3 items          N/A   antenna
    PASS  mutants      2 of 2 items          PASS  power        4 of 4 items
    PASS  gatesim      24 of 24 items        PASS  ir           2 of 2 items
    PASS  size         2 of 2 items          PASS  drc          3 of 3 items
    PASS  equiv        6 of 6 items          PASS  lvs          7 of 7 items
    PASS  rtl          7 of 7 items          PASS  corners      17 of 17 items
    PASS  structure    7 of 7 items          PASS  parasitics   3 of 3 items
    PASS  crossings    7 of 7 items          PASS  slack        48 of 48 items
    N/A   frozen                             PASS  clocks       16 of 16 items
    PASS  placement    4 of 4 items          PASS  electrical   13 of 13 items
    PASS  levels       1 of 1 items          PASS  sdc          23 of 23 items
    PASS  goals        3 of 3 items          PASS  constrained  19 of 19 items
    PASS  faults       9 of 9 items          PASS  exceptions   3 of 3 items
    PASS  record       18 of 18 items        N/A   rebuilt

Figures
-------

==================  ==========  ==========  ==========  ==========  ===========  ==========
Level               Setup SS    Hold        Drop        Power       Bench        DRC
==================  ==========  ==========  ==========  ==========  ===========  ==========
``otm_slice``       +38.6 ps    +6.6 ps     0.27%       32.8 mW     18.3 s       0
``otm_slice_eco``   +10.7 ps    +12.9 ps    0.27%       32.8 mW     17.7 s       0
``otm_top``         +56.4 ps    +3.8 ps     2.28%       238.7 mW    19.1 s       0
``otm_top_eco``     +24.9 ps    +10.4 ps    2.28%       239.0 mW    18.9 s       0
``otm_top16``       +27.3 ps    +7.8 ps     2.03%       244.1 mW    22.1 s       0
==================  ==========  ==========  ==========  ==========  ===========  ==========

Setup is the worst at SS in the functional mode and hold the worst over both modes and all corners (at FF in each case), drop the worse rail, power the sign-off command's figure, and bench its ``rtl_simulation_s`` for the twelve runs against the time-out of 40 s. ``otm_top16``'s worst setup path is ``deq_ready`` into the dequeue skid buffer (``u_queue.u_dequeue.entry[1][61]``), its worst hold a scan shift path in ``u_result`` (``length_q[12]`` to ``length_q[13]``), and the slice model's minimum-period item on ``u_slice0/clk`` passes by 0.65 ps, as in its full pass. Its bench took 22.1 s of 40 with another top-level run beside it, a margin of 45%; ``patience`` stays at 1.5.

Layouts
-------

``make layout-digests`` in the release build, after the run: every layout is byte for byte as released, the first four as at release 1.0 and ``otm_top16`` as at its full pass (DEF sha256 and GDS digest, first 16 digits; the GDS digest zeroes the writing time)::

    otm_slice       7fa3d8af62670128  b3d9d36fb040bc58
    otm_top         43d6d41f872e0834  ed309d849b46b0c1
    otm_slice_eco   11c4478bf85ba0e4  caeb8e6cbb8a776b
    otm_top_eco     7534285668113eb4  cc42cc53efb4ed15
    otm_top16       9901af5767be30e5  9d126dca7d398ee1

Since the layouts are unchanged, the committed pictures still show them: ``otm_slice_routed.png``, ``otm_slice_eco_changes.png``, ``otm_top_routed.png`` and ``otm_top_eco_changes.png`` in ``runs/pictures`` for the released levels, ``otm_top16_routed.png`` and ``otm_top16_units.png`` for ``otm_top16`` (``make pictures``, ``make pictures-eco`` and ``make pictures-top16``).

The project's checks
--------------------

From the run's log, each self-test failing as it must::

    frozen levels
    SCAN PASS (slice: 4 chains of 1,321 and 1,322 flops; top: 4 of 7,139 to 7,143 and one of 82)
    targets: otm_slice utilization 54.14%, SLVT 4.02%, layers; otm_top SLVT 8.01%, channels 10.962 um, layers
    XCHECK PASS
    FLAT PASS otm_top func SS setup WNS 38.6 hold WNS 19.6 ps; func FF hold WNS 6.6 ps
    FLAT PASS otm_top shift SS setup WNS 192.6 ps; shift FF hold WNS 4.3 ps
    CLOCK PASS otm_slice SS, FF; CLOCK PASS otm_top SS, FF; the self-test's virtual clock is refused

    ECO levels
    ECO CHECK PASS otm_slice_eco and otm_top_eco; banned cells, a moved bank and a moved pin refused
    targets: otm_slice 54.47%, SLVT 3.68%, layers; otm_top SLVT 7.75%, channels 10.962 um, layers
    SCAN PASS at both levels
    FLAT PASS otm_top func SS setup WNS 10.7 hold WNS 37.0 ps; func FF hold WNS 10.4 ps
    FLAT PASS otm_top shift SS setup WNS 166.2 ps; shift FF hold WNS 10.4 ps

    otm_top16
    targets: SLVT 5.96%, band 36.92% (at most 39.6%), channels 10.962 um, layers
    BANNED CHECK PASS (none of 154 banned cells in the routed netlist; a planted SDFHx1_ASAP7_75t_SL refused)
    SCAN PASS (chains of 7,903, 7,907, 7,907, 7,907 and 82 flops)
    XCHECK PASS
    FLAT PASS otm_top16 func SS setup WNS 10.7 hold WNS 30.7 ps; func FF hold WNS 7.8 ps
    FLAT PASS otm_top16 shift SS setup WNS 79.2 ps; shift FF hold WNS 7.8 ps
    CLOCK PASS otm_top16 SS, FF

The landing checks on a clean clone of a9d55cf ran beside this run's ``otm_top_eco`` sign-off and passed in 1,243 s (runs/, landing checks).

First run
---------

Release 1.1's first run, one ``make release`` from a clean clone of commit 767d1e2 into an empty build folder, started at 09:27:39 UTC on 2026-12-21 on the fifteen cores and 47 GB of the build machine, and exited 2 at 13:23:08 (3 h 55 min). Three of its five sign-off runs ended in SIGNOFF PASS with ``--release``; the runs of ``otm_top_eco`` and ``otm_top16`` were killed by the kernel when memory ran out, so that run was not the release. This part gives what the run showed, the cause, the change to ``make signoff`` that it led to (commit 8118273), and the sign-off runs of the two levels that were then made by hand in the same build. The release itself is the run above, of a later commit.

What ran
~~~~~~~~

Times are UTC, from the files' times and the kernel's log.

======================================  ==========  ==========  =====================================
Step                                    Start       End         Result
======================================  ==========  ==========  =====================================
Slice and top to GDS, ECO, 16-class     09:27:39    09:59:42    every layout as released (below)
top to GDS, hand-off views
``otm_slice`` sign-off                  09:33:36    10:25:34    SIGNOFF PASS
``otm_slice_eco`` sign-off              09:44:52    10:37:23    SIGNOFF PASS
``otm_top`` sign-off                    10:25:44    12:35:00    SIGNOFF PASS
``otm_top_eco`` sign-off                10:37:36    11:12:45    killed, out of memory
``otm_top16`` layout checks             10:37:23    10:49:33    all pass
``otm_top16`` sign-off                  10:49:38    11:00:58    killed, out of memory
Frozen levels' project checks           --          13:23:08    all pass
======================================  ==========  ==========  =====================================

The verdicts that the run reached::

    SIGNOFF PASS otm_slice: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
    SIGNOFF PASS otm_slice_eco: 30 passed; not applicable: lock, antenna, rebuilt, levels
    SIGNOFF PASS otm_top: 30 passed; not applicable: lock, frozen, antenna, rebuilt

The lock check was not applicable in these three runs: the clone stood in a folder with no copy of the specification's locked limits beside it, so the command had nothing to compare, as its note said. The locked limits were put beside the clone at 10:37:24, and every run that started after it compared them and passed (``PASS lock``). ``signoff lock`` on the same commit passes with all three locked files. Release 1.0's clone had the limits beside it; the next release run will too.

Layouts
~~~~~~~

Every layout came out byte for byte as released. DEF sha256 and GDS digests (first 16 digits; the GDS digest zeroes the writing time):

==================  ==================  ==================
Level               DEF sha256          GDS digest
==================  ==================  ==================
``otm_slice``       7fa3d8af62670128    b3d9d36fb040bc58
``otm_top``         43d6d41f872e0834    ed309d849b46b0c1
``otm_slice_eco``   11c4478bf85ba0e4    caeb8e6cbb8a776b
``otm_top_eco``     7534285668113eb4    cc42cc53efb4ed15
``otm_top16``       9901af5767be30e5    9d126dca7d398ee1
==================  ==================  ==================

The first four are release 1.0's, and ``otm_top16``'s are its full pass's (runs/, 16-class full pass).

The project's checks
~~~~~~~~~~~~~~~~~~~~

From the run's log, each self-test failing as it must::

    frozen levels
    SCAN PASS (slice: 4 chains of 1,321 and 1,322 flops; top: 4 of 7,139 to 7,143 and one of 82)
    targets of otm_slice: 3 passed (utilization 54.14%, SLVT 4.02%, layers)
    targets of otm_top: 3 passed (SLVT 8.01%, channels 10.962 um, layers)
    XCHECK PASS
    FLAT PASS otm_top func SS setup WNS 38.6 hold WNS 19.6 ps; func FF hold WNS 6.6 ps
    FLAT PASS otm_top shift SS setup WNS 192.6 ps; shift FF hold WNS 4.3 ps
    CLOCK PASS otm_slice SS, FF; CLOCK PASS otm_top SS, FF; the self-test's virtual clock is refused

    ECO levels
    ECO CHECK PASS otm_slice_eco and otm_top_eco; the frozen slice, a moved bank and a moved pin refused
    targets of otm_slice: 3 passed (54.47%, 3.68%, layers); targets of otm_top: 3 passed (7.75%, 10.962 um, layers)
    SCAN PASS at both levels

    otm_top16 (layout)
    targets of otm_top16: 4 passed (SLVT 5.96%, band 36.92%, channels 10.962 um, layers)
    BANNED CHECK PASS (none of 154 banned cells in the routed netlist)
    SCAN PASS (chains of 7,903, 7,907, 7,907, 7,907 and 82 flops)
    XCHECK PASS

Flat timing of the ECO levels and of ``otm_top16`` was stopped, since it reads the parasitics of the two killed runs.

Why it stopped
~~~~~~~~~~~~~~

Once the slice's ECO run had ended, three top-level sign-off runs went side by side: ``otm_top`` (35 minutes in), ``otm_top_eco`` and ``otm_top16``. The sign-off command itself holds several gigabytes at a top (``otm_top``'s process peaked at 12.5 GB resident, ``otm_top_eco``'s reached 12.8 GB), and each run starts up to seven tools beside it. At 11:00:58 the machine's 47 GB ran out, and the kernel killed the largest process, the ``otm_top16`` run's (9.1 GB). Release 1.0 had only two top-level runs, which fit.

At 11:12:45 the ``otm_top_eco`` run was killed the same way, after a dry run of ``make signoff`` (``make -n``) in the working copy had started two more sign-off runs there. The recipes of the ECO top and the 16-class top held the sign-off command on one shell line with a sub-make, and make runs such a line even under ``-n``. Those stray runs were killed too.

The change
~~~~~~~~~~

Commit 8118273 changes only the order and the recipes of ``make signoff``:

- ``otm_top``'s and ``otm_top_eco``'s sign-off runs take turns, each holding one lock file (``flock``), and ``otm_top16``'s run goes beside whichever holds it. At most two top-level runs then go at once, as in release 1.0.
- ``otm_top16``'s layout checks run as soon as its layout is done, while the slice's ECO run ends, instead of between that run and its own sign-off run (12 minutes off its start). A failure is marked and counted after the sign-off run, as before.
- No recipe line holds both the sign-off command and a sub-make. ``make -n signoff SIGNOFF_FLAGS=--release`` on a full build folder, with the tools on the path replaced by stubs that log each call, now calls none of them.

The two levels by hand
~~~~~~~~~~~~~~~~~~~~~~

To show both levels passing with the release bars, and how much memory a 4-class top and ``otm_top16`` take side by side, both sign-off runs were then started by hand in the same clone and build: ``otm_top16`` at 11:28:12, beside the end of ``otm_top``'s run, and ``otm_top_eco`` at 12:55:29, beside ``otm_top16``'s. The command is the one the make file gives (``signoff run signoff/NAME.toml --release -j 7``). They are not release 1.1, which must be one ``make release``.

``otm_top16``'s run took 2 h 48 min (11:28:12 to 14:16:11) and ended::

    SIGNOFF PASS otm_top16: 31 passed; not applicable: frozen, antenna, rebuilt

Its report has ``release`` set and nothing on the pending list. Its figures are the full pass's, on the same layout: setup +27.3 ps at SS (``deq_ready`` into the dequeue skid buffer), hold +7.8 ps at FF and +30.7 ps at SS, shift setup +79.2 ps at SS; drop 2.03% on VDD and 1.74% on VSS against 2.7%; 244.0 mW; 0 DRC violations in the 260 of 1,298 windows that the command drew; the clock's latency 504 ps at SS with 42.5 ps of skew and 17.5 ps at the port registers; gate-level runs 24 of 24 from random and all-ones starts; coverage 99.79% of lines and 99.44% of branches; mutants 28 of 30 and 20 of 20; planted faults 9 of 9; its 18 record rows within their bounds; and the levels check reading the ECO slice's report of this build (PASS). The longest checks were DRC (8,814 s), mutants (6,451 s), gate-level simulation (3,932 s) and drop (3,791 s), side by side.

The bench at 16 classes, measured inside this run with ``otm_top``'s and then ``otm_top_eco``'s runs beside it, took 22.7 s for its twelve runs (the report's ``rtl_simulation_s``), against its time-out of 40 s: a margin of 43%. The killed run of the release passed the same check without a time note, which the command gives only over 40 s. ``otm_top16``'s configuration keeps ``patience = 1.5``.

``otm_top_eco``'s run took 1 h 59 min (12:55:29 to 14:55:00) and ended::

    SIGNOFF PASS otm_top_eco: 32 passed; not applicable: antenna, rebuilt

with the locked limits compared (``PASS lock``): setup +24.9 ps at SS, hold +10.4 ps, drop 2.28%, 239.0 mW, the bench 24.9 s of its time-out (``rtl_simulation_s``). Its DRC took 6,631 s, and its process peaked at 14.1 GB resident.

After ``otm_top16``'s run, the project's checks that read its parasitics were run in the same clone and build (``make top16-signoff-checks``), and passed, each self-test failing as it must::

    FLAT PASS otm_top16 func SS setup WNS 10.7 hold WNS 30.7 ps; func FF hold WNS 7.8 ps (setup 199.6)
    FLAT PASS otm_top16 shift SS setup WNS 79.2 ps; shift FF hold WNS 7.8 ps (setup 651.3)
    CLOCK PASS otm_top16 SS (clock mean 539.6 ps, skew 47.8 ps, port registers 36.7 ps) and FF (298.7, 32.9, 25.0)
    the self-test's virtual clock is refused

The flat timing of the ECO levels was not run again in this build.

Memory, sampled every 15 s over the whole machine: with ``otm_top16``'s run starting beside ``otm_top``'s last hour, the peak was 32.9 GB in use (11:38:45); with ``otm_top_eco``'s starting beside ``otm_top16``'s and the release run's flat timing and clock reports, 35.7 GB (13:07:11). ``otm_top16``'s sign-off process peaked at 15.2 GB resident. Two top-level runs at once, the most that ``make signoff`` now starts, leave about 11 GB of the 47.
