Release 1.0
===========

Release 1.0 is commit 21e20f0. ``make release`` ran from a fresh clone of that commit into an empty build folder, from 16:29:04 to 19:40:41 UTC on 2026-12-20 (3 h 12 min), on the fifteen cores of the build machine. It exited 0. The make target is ``make signoff`` with the sign-off command's release bars (``--release``): with nothing on the pending list, every check must pass.

What it ran:

- synthesis of both levels, and both levels through the flow to GDS at eight threads, the slice's timing views between them;
- then side by side: the frozen sign-off (the sign-off command at the slice, then at the top, each on seven cores; scan shift, the four-state reset check, the targets check and their self-tests; flat timing; the clock report and its self-test), the kit-update ECO (the updated kit, the slice's ECO and views, the top's ECO, the ECO check and its self-test, then the sign-off command on both ECO configurations and the targets check, scan shift and flat timing on the ECO levels), and the hand-off views of all four levels.

Two earlier starts of the same run did not count. The first (commit 983196d) stopped in the slice's placement after four minutes, because under ``make -j`` the flow's placement steps, named on one command line, started together; commit a91464f runs them one at a time. The second (a91464f) was stopped by hand after five minutes, to add the project's checks of the ECO levels (21e20f0).

Verdicts
--------

::

    SIGNOFF PASS otm_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS otm_slice_eco: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS otm_top: 31 passed; not applicable: frozen, antenna, rebuilt
    SIGNOFF PASS otm_top_eco: 32 passed; not applicable: antenna, rebuilt

Each report (``build/signoff/NAME/report.json``) has ``release`` set. The longest checks at the top were DRC (5,332 s frozen, 5,544 s ECO), mutants (4,090 and 4,001 s) and gate-level simulation (2,119 and 2,498 s), all run side by side.

What the checks left out, from their notes:

- DRC ran the kit's deck on a sample of windows that the command draws: 42 of 210 at the slice, 236 of 1,180 at the top. It allowed no marker in them, apart from 10 rules at the slice and 16 at the top that the kit's stock blocks break too and that the command does not judge.
- LVS: the kit has no LVS deck, so the GDS's metal and vias were traced to the cells' pins and no device was extracted. The memories are black boxes with LEF pins only, and the slices are traced to their pins at the top.
- Equivalence compared the functional mode (``scan_en`` at 0); the scan outputs are compared by the scan-shift check instead.
- Paths that touch the memories, and their power, rest on typical-only models (the integration notes, section Figures that rest on the memories' typical-only models).

The project's own checks
------------------------

::

    frozen levels
    scan-shift-slice: pass (4 chains of 1,321 and 1,322 flops)
    scan-shift-top: pass (4 chains of 7,139 to 7,143 flops, one of 82)
    targets of otm_slice: 3 passed (utilization 54.14%, SLVT 4.02%, layers)
    targets of otm_top: 3 passed (SLVT 8.01%, channels 10.962 um, layers)
    XCHECK PASS, and its self-test fails on the faulty design as it must
    CLOCK PASS otm_slice SS, FF; CLOCK PASS otm_top SS, FF; the self-test's virtual clock is refused

    ECO levels
    ECO CHECK PASS build/otm_slice_eco/final.def (0 banned, 4 macros and 437 pins unmoved)
    ECO CHECK PASS build/otm_top_eco/final.def (0 banned, 16 macros and 350 pins unmoved)
    self-test: the frozen slice (54 banned), a bank moved and a pin moved are each refused
    targets of otm_slice: 3 passed (utilization 54.47%, SLVT 3.68%, layers)
    targets of otm_top: 3 passed (SLVT 7.75%, channels 10.962 um, layers)
    scan-shift-slice: pass; scan-shift-top: pass

Flat timing, the top with its four slices flat and each level's own parasitics, slack in ps:

===========  ==================  ==================  ==================  ==================
Stage        func SS setup       func FF hold        shift SS setup      shift FF hold
===========  ==================  ==================  ==================  ==================
frozen       +38.6               +6.6                +192.6              +4.3
ECO          +10.7               +10.4               +166.2              +10.4
===========  ==================  ==================  ==================  ==================

The frozen worst setup is inside ``u_slice1``'s early drop and the ECO's inside ``u_slice2``'s (``s6_rate`` to ``p_load``). The frozen worst hold at FF is inside ``u_slice0``'s write queue, and in shift mode on the descriptor link's inputs (``desc_data[113]`` to ``u_ingress.handle0[9]``); the ECO's is in the drop FIFO's scan path (``u_drop_fifo.entry[683]`` to ``entry[707]``).

Clock trees at SS (clock report): the slice's registers at a mean of 305.3 ps with 39.6 ps of skew, its port registers within 35.1 ps; the top's at 493.9 ps with 27.9 ps of skew, its port registers within 20.5 ps, the slices' clock pins at 177.5 to 198.4 ps. At FF: the slice 171.0 ps mean, 34.7 ps skew; the top 266.0 ps, 18.1 ps skew, slice clock pins at 95.4 to 121.4 ps.

Before and after the ECO
------------------------

From the same run: the sign-off command's figures (setup at SS and hold at FF in the functional mode, extracted with each stage's rules and timed on its kit), and the ECO stage's own report.

======================================  ==================  ==================  ==================  ==================
Figure                                  otm_slice frozen    otm_slice ECO       otm_top frozen      otm_top ECO
======================================  ==================  ==================  ==================  ==================
banned instances (updated kit)          54                  0                   853                 0
cells added / resized / removed         --                  1,043 / 58 / 0      --                  560 / 820 / 52
cells moved by legalization             --                  0                   --                  59
nets rerouted                           --                  2,415               --                  3,201
placed cells                            28,240              29,283              61,303              61,811
cell area (um2)                         4,356.4             4,417.2             7,835.0             7,877.6
utilization                             54.14%              54.47%              80.41%              80.45%
setup WNS at SS (ps)                    +38.6               +10.7               +56.4               +24.9
hold WNS at FF (ps)                     +6.6                +12.9               +3.8                +10.4
hold WNS at SS (ps)                     +27.7               +37.0               +23.0               +38.5
TNS setup and hold                      0                   0                   0                   0
shift setup at SS (ps)                  +4,439              +4,424              +192.6              +166.2
IR drop VDD / VSS                       0.27%               0.27%               1.76% / 2.28%       1.76% / 2.28%
wire length (um)                        274,672             275,315             774,580             774,598
power at TT (mW)                        32.80               32.83               238.57              238.91
router violations, DRC markers          0, 0                0, 0                0, 0                0, 0
======================================  ==================  ==================  ==================  ==================

The top's utilization counts the slices and register files as macros. Its power counts each slice with the power of the slice's own run.

Interfaces, timed by the first look's script, worst slack at SS in the functional mode, in ps. The frozen columns are ``make eco-first-look`` on the layouts of commit d8cf665 (runs/, kit update by ECO), which this run rebuilt byte for byte; the ECO column is ``make eco-after-look``, run on this build after the release run:

=========================================  ===============  ===============  ===============
Path group                                 frozen, kit as   frozen, updated  ECO, updated
                                           installed        kit              kit
=========================================  ===============  ===============  ===============
top, worst path                            +51.8            +49.1            +20.1
dequeue in (``deq_ready``)                 +51.8            +49.5            +20.1
dequeue out (``deq_valid``, ``deq_data``)  +110.4           +108.4           +108.5
slices' returns, worst slice               +147.1 (3)       +136.6 (3)       +124.0 (3)
class state to dispatch, worst slice       +303.7 (3)       +280.5 (3)       +275.3 (3)
slice, worst path                          +38.6            +34.0            +10.7
=========================================  ===============  ===============  ===============

The script's own extraction gives the top +20.1 ps after the ECO where the sign-off command gives +24.9 ps; both find the same worst path, ``deq_ready`` into the dequeue skid buffer. The capacitance alone cost the top's worst path 2.7 ps and the slices' worst return 10.5 ps; the ECO's replacements and repair took the rest. At the slice, the SLVT scan flops on the early-drop paths became LVT, which the first look's swap alone priced at 23.1 ps. Hold improved at both levels, because the ECO's hold repair padded more paths than failed.

Hand-off views
--------------

``make views`` ran in the release run and wrote 44 files under ``build/views`` (the integration notes, section Hand-off views): for each of the four levels its GDS, LEF, routed netlist, Liberty and SPEF at SS, TT and FF, and the functional and shift SDC. The slice's LEF is the same file at freeze and after the ECO (71,062 bytes), and so is the top's (62,278 bytes).

Pictures
--------

``make pictures-eco`` on this build drew ``runs/pictures/otm_slice_eco_changes.png`` and ``runs/pictures/otm_top_eco_changes.png``: each ECO layout with the cells that the ECO added in red and those it gave another master in orange, over the frozen cells in grey. The slice's additions are spread over its logic, and the top's changes over the band. The routed pictures of the frozen levels (``otm_slice_routed.png``, ``otm_top_routed.png``) are those of the clean run of d8cf665, whose layouts this run rebuilt byte for byte.

Landing checks
--------------

``make ci`` from a fresh clone of commit bde6b0c, with an empty home folder, passed its ten steps in 1,156 s (19.3 min) on this machine, with its three lanes side by side. The landing before it took 1,209 s in CI.
