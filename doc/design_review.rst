Oswestry-TM design review
=========================

The architecture was reviewed before any design work, against the requirements alone. Concrete cases were worked through the plan, its budgets were recomputed, and only faults that could be shown with a failing case were kept. Findings R1 to R10 led to changes of the plan, and the specification describes the design as changed. A second reading of the plan, after the RTL was written, found R11 to R15. Four of them were already closed by the fixes for R1, R2 and R6 and by the entry's pinned bit, and R13 changed the free list. A sixth case, that the calendar and the store need more register-file reads than they have, does not hold, because the register files take a bit write mask, so no write reads its word first. R16 came after the RTL freeze from the top's gate-level runs. The table lists each finding with the test or run that covers it.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 25 25 8

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1 calendar appends lose descriptors
     - The walk has caught up and one class appends every descriptor to the slot being served. X is sent, the walk reads its null next index and frees X, and only then does the link write ``X.next = Y`` land, so Y is never sent and its index leaks. Appends to one slot in consecutive cycles read the tail in cycle 11 before the previous append writes it in cycle 12, so every second descriptor is lost. Each loss leaks a store index until the port deadlocks.
     - high
     - A slot ends when the index sent equals the tail flop. Staged link writes are forwarded into the walk's read, cycle 12's slot, tail and occupancy are bypassed to cycle 11, and an append to a slot that has ended starts a new list.
     - ``+test=calendar`` (walk at real time, one class appending every 1, 2 and 3 cycles) and ``+test=single_flow`` (one flow at line rate with F close to ``now`` for 20,000 cycles). The scoreboard checks that every handle leaves exactly once and that the free count returns to 1,024.
     - Both runs pass in the two-state and four-state simulators (single_flow: 20,000 sent of 20,000, 1000 enqueued and 1000 sent per 1,000 cycles). As built, the served slot's end is found from the store's next index, the staged links and the appends in cycles 11 and 12, since the tails memory has no read port free for a tail flop. A descriptor whose slot the walk has passed goes into the slot being served when the walk is at real time, and into the next slot while it lags, which keeps per-flow order and stops late appends from holding the walk.
   * - R2 forwarding hands out state from before the update
     - Only F was forwarded, and only to the same flow one cycle later. Packets A, B, A in one slice give A's third packet the first packet's F (1000 instead of 1128). Two flows in one set, or a table write right after a packet, queue whole-set words with the other way stale, and coalescing then loses an update. A single best-effort flow never sees its byte count grow.
     - high
     - Forwarding is keyed on the set and carries the whole 128-bit word, two deep into the update stage and from the write queue into the earlier stages. Table operations use the same path.
     - ``make model`` (slice pipeline model). ``+test=forwarding`` (A, B, A, two ways of one set back to back, a packet then a table write) and ``+test=single_flow`` (one best-effort flow at line rate), both against the reference model.
     - The slice pipeline model passes (1,534,242 states) and found two faults in the plan's scheme, both fixed (specification, section Protocol models). The forwarding run passes, with operations 1 to 6 cycles apart on one set.
   * - R3 the horizon drop came after F was committed
     - F was updated and forwarded in cycle 7 and tested against the horizon at the top in cycle 10. A guaranteed flow sending at twice its rate crosses the horizon, every dropped packet still advances F, and the flow stays dropped after it slows to its rate. With the horizon counted from real time, a walk lagging behind ``deq_ready`` low sees a far slot wrap into a near one and reorders the flow.
     - high
     - The horizon test runs in the slice beside the cycle-7 adder, against a limit of 511 slots past the walk's slot carried from the start of the pipeline. A drop keeps the previous F.
     - ``+test=horizon``: a guaranteed flow at twice and then at exactly its rate, whose admitted rate must settle at its reservation, and the same with ``deq_ready`` low for 100 slots.
     - Passes: no drop among the last 1,500 packets sent at the reserved rate.
   * - R4 a full set evicted a flow with packets still queued
     - Flow A is backlogged with F 400 cycles ahead of ``now``. New flow C hashes onto A's full set and evicts A, so A's next packet misses, gets F close to ``now`` and leaves ahead of A's queued packets. At 2,048 flows per slice about 32% of the sets would hold three or more flows.
     - high
     - Only a way whose F is not ahead of the arrival time and whose rate was not written through the register port is evicted. Otherwise the descriptor is dropped (table full). The specification gives the resulting capacity.
     - ``+test=eviction``: three keys forced onto one set through the hash key registers, checking departure order and the finish-time rule.
     - Passes, with three and four flows on one set, a pinned way and table-full drops.
   * - R5 ports accepted transfers during reset
     - ``rst_n`` falls between two edges, and the synchronous-reset flops clear only at the next edge while ``desc_ready`` still reads 1, so a descriptor is accepted and lost. With ``mgmt_rst_n`` alone and ``reg_req`` high, the core side performed the write while the port logic was in reset.
     - high
     - ``desc_ready`` is gated by the core reset synchronizer's output. The management reset is synchronized into ``clk``, and the core side stays idle until that reset has ended and ``reg_req`` has been seen low.
     - ``+test=resets``: ``rst_n`` asserted mid-cycle with ``desc_valid`` high (accepted equals sent plus dropped plus held), ``mgmt_rst_n`` alone with ``reg_req`` high (no register changes), and an access in the first cycle after each reset ends. ``make model`` (register port model with each reset alone).
     - The register port model passes and fixed three points of the handshake (specification, section Protocol models). The resets run passes in both simulators. It covers a request raised during the management reset (taken after the release, as the interface specification states), one held high through the reset (never taken), a write pending through the core reset and its clear, and a write request that has crossed into ``clk`` when a long management reset arrives.
   * - R6 finish times wrapped when nothing refreshed them
     - Times are 26 bits of 1/16 cycle, so a wrapped comparison holds for 2^21 cycles (2.6 ms). A line-rate flow keeps its bank busy with writes, so an ager that uses only idle bank cycles never reaches the other 510 flows of that bank. An idle guaranteed flow then sees its stale F as far ahead and is dropped for up to 2.6 ms. A class's best-effort F_x wraps the same way with no ager at all.
     - high
     - The ager owns one bank cycle in 256, ahead of the write queue. Every class visit sets ``F_x = later(F_x, now)``. The time base can be loaded through a register so that wrap is reached in a short run.
     - ``+test=wrap``: the time base loaded near half-wrap, then an idle flow and an idle class resume without drops. A slice assertion checks that every set is aged within a bounded number of cycles.
     - The wrap run passes with no horizon drop across both time-base loads. The assertion fired in the four-state simulator on the first slice (a line-rate flow on the row due for aging starved the ager of banks 2 and 3), and passes since an overdue visit enters the request pipeline.
   * - R7 future-scheduled descriptors could fill the store and stall the port
     - A guaranteed flow bursting at 595 Mpps against a 40 Gb/s reservation fills the 1,024-entry store within about 2 us. The store credit then holds the whole port to one descriptor every 10 cycles.
     - medium
     - A full store drops at pipeline cycle 0 instead of back-pressuring. Each class has a store quota set by register, beyond which its best-effort descriptors are dropped.
     - ``+test=quota``: that burst together with one conforming flow. The enqueue figure must stay at 1000 per 1,000 cycles and the conforming flow must keep its rate.
     - Passes: the conforming flow lost none of 600 packets and the enqueue figure stayed at 1000 per 1,000 cycles, also with the store full.
   * - R8 early drop was wrong at the ends of its range
     - At P_x = 1 a new flow with rate estimate 0 gives the test 0 > 0, so it is never dropped. At P_x = 0 with R_x = 0, as after reset until R_x first updates, the second branch drops every packet.
     - medium
     - Keep at P_x = 0 and drop at P_x = 1, decided before the products. R_x is held at one LSB or more.
     - ``+test=early_drop``: comparison with the reference model over P_x in {0, mid, 1} and r, N_x and R_x in {0, 1, max}.
     - Passes, with boundary probes that land exactly on both inequalities, and 40 of the 216 combinations of the ranges reached in a short run.
   * - R9 the top's share of IR drop did not close with point feeds
     - The macros alone dissipate 116 mW over about 0.1 mm2 (1.2 W/mm2). The kit's figures give 2.7% of drop at 1.6 W/mm2 with one feed point per bump on a 50 um pitch, so the top would read about 2.7 to 3.1%, more than its share of the 3% per rail.
     - medium
     - Each bump is modeled as feed points across a 16 um pad on the M9 straps (1.3% at 1.6 W/mm2 in the same figures). The split was kept at 1% in the slice and 2% at the top until the slice's drop was measured.
     - The sign-off IR check on the top, with the feed points at those pads, from the first routed top.
     - The first routed top read 5.1% on VDD and 6.1% on VSS at the register files, with 1.6 um M8 and M9 straps. With M9 straps of 10 um, M8 of 2 um every 6 um and M7 of 1 um every 5.4 um it reads 1.66% and 1.88% (sign-off run at commit 0a4efb5), and the slice reads 0.27%. With that figure the split was moved at the RTL freeze to 0.5% in the slice and 2.5% at the top, and both levels are within their shares. Those M7 and M9 straps are wider than the DRC deck allows, so the grid is still open (runs/, first full pass).
   * - R10 the slice outline was too small
     - An outline of 125 x 125 um at 54% leaves 2,819 um2 for cells beside 5,618 um2 of banks, 0.128 um2 a cell. About 3,900 scan flops and about 2,700 hold buffers on the SRAM inputs push it to 56 to 61%, and the row of four slices then exceeds the planned top width.
     - medium
     - The slice outline is set from the first synthesis and placement, and the top's width follows from it. The outlines of the plan are first guesses.
     - The first synthesis and the placed utilization of the slice, measured by the project's floorplan check and recorded in runs/.
     - The first outline of 134.0 x 136.1 um, from the first synthesis, reached 57.6% once routed. The frozen outline of 138.51 x 140.4 um is set from that routed area and reads 54.1% routed (sign-off's utilization figure and the project's targets check, runs/, first full pass).
   * - R11 way choice used state that an older packet had yet to change
     - With hit, victim and product decided in cycle 5, a packet of flow B one cycle behind new flow A compares the old tags, hits the way that A is taking and departs at A's finish time plus its own product. The second of two back-to-back packets of a new flow misses as well, and N_x counts the flow twice.
     - high
     - None needed beyond R2. Hit and victim choice run in stage 7 on the word of the operation one cycle ahead, the stage-6 service time is used only while the way keeps its reciprocal, and a table operation has at least three cycles to the next descriptor.
     - ``+test=forwarding``: 32 races of a new flow against an idle way with the other way pinned or backlogged, 1 to 4 cycles apart, back-to-back new flows, and pinned-rate table writes followed by the flow's packet 0 to 3 cycles after ``desc_ready`` returns.
     - Passes in both simulators. A planted fault in stage 6's forwarding fails it.
   * - R12 a late append could land behind the walk
     - The walk serves slot 20 while real time is in slot 25. A descriptor given slot 20 in cycle 10 reaches cycle 12 after the walk has moved to slot 21, starts a new list in slot 20 and waits about 511 slots, and the flow's next packet leaves before it. The same happens when the look-ahead skips its empty slot.
     - high
     - None needed beyond R1. The late-append rule is applied in cycle 11 against the slot the walk serves then, and an append in cycle 12 to a slot that has ended goes to the slot being served.
     - ``+test=calendar``: 56 trials with ``deq_ready`` held low for 0 to 26 cycles so that the walk passes or skips each new descriptor's slot between its cycles 10 and 12, checking placement, per-flow order and a latency bound.
     - Passes in both simulators. Planted faults that ignore the walk's jump or head move in cycle 11 fail it.
   * - R13 staged store writes could overflow one bank
     - The free list handed out indices in the order they were freed. After one class's descriptors (every eighth index) drained, a burst into one slot took a run of same-bank indices, so its payloads and the links into the previous descriptors met in one bank every cycle. The four-entry link staging overflowed after about five appends and 123 of 128 descriptors were lost.
     - high
     - The free list keeps its indices per store bank in its two register files and steers each allocation away from banks with a staged link. A registered term lowers ``desc_ready`` while a bank holds two staged links, which bounds the staging at its depth.
     - ``+test=quota``: the counter used up, bank 0's 128 indices freed first, then a 128-descriptor burst into one slot, which must see ``desc_ready`` fall for the credit. RTL assertions on the staging depth and the credit.
     - Passes in both simulators with every descriptor sent once. With every free index in one bank each descriptor needs two writes there, so the burst was taken at 485 per 1,000 cycles. The workload and single-flow runs never see the term low.
   * - R14 the ager could restore a word read long before
     - With the ager's read and write of a set 256 cycles apart, packets of an active flow in the same set advance its finish time in between, and the ager's write of the whole word restores the old time, so the flow departs early. A packet of the other way in between is lost.
     - high
     - None needed beyond R6. An ager visit is a request in the slice pipeline, forwarded to and from the packets around it like any other operation, and writes back through the set's queue entry.
     - ``+test=eviction``: way 0 sends every 3 to 11 cycles across a visit that removes idle way 1, and a packet of way 1 arrives from 6 cycles before to 2 after the visit, all against the reference model.
     - Passes in both simulators. Planted faults in the ager's forwarding fail it.
   * - R15 aging deleted rates set by management
     - A guaranteed flow with a rate written by management stays idle past the aging time, is removed, and its next packet creates an entry at the class's default rate. The plan's 64-bit entry has no bit to mark such a rate.
     - medium
     - None needed. The entry has a pinned bit (interface specification, section Flow table), which a table write sets. An idle pinned way is never removed, and a guaranteed one has F moved to ``now``.
     - ``+test=wrap``: pinned and unpinned entries written with a rate and an old finish time, taken through an ager visit, then sent packets.
     - Passes in both simulators: the pinned entry keeps its rate and the unpinned one is removed. A planted fault that removes pinned ways fails it.
   * - R16 the slices left reset before the first reset edge
     - The slices took the core reset through one register at the top. From a random or all-ones start with ``rst_n`` asserted from time 0, that register holds 1 at the first ``clk`` edge, so the slices leave reset before any reset edge and their state is undefined. The top's gate-level runs, with the slices as RTL under the top's netlist, stopped at that edge on the slices' assertions.
     - medium
     - The slices' reset is the registered copy ANDed with the core reset synchronizer's output. It is asserted as soon as the core reset is, and still released one ``clk`` cycle after the core logic. The fix is one AND gate and no extra flop, because a reset synchronizer of its own for the slices at the band changed the top's placement so that it no longer routed (runs/, first full pass).
     - The top's gate-level runs from three random starts and from all ones, in the sign-off command's gate-level check, and the sign-off command's equivalence check at the top, both on a netlist with the gate.
     - Passes. The sign-off run at commit 3c01dbd passed every gate-level item at the top, from the random starts and from all ones, and proved the netlist with the gate equal to the RTL (runs/, closure of both levels).

Derivative review
-----------------

The plan of the 16-class top ``otm_top16`` was reviewed by reading, against the requirements, the released specification, the run records, the class RTL, the top's flow scripts and the derivative's limits. Nothing was run for it. It confirmed that the class registers end at 0x1FB within the 12-bit map, that about 60,400 cells sit under the 120,000 ceiling, and that the class record's path into dispatch keeps +275 ps. It found D1 to D5. D6 and D7 were found later, in the trial and in the full pass. Release 1.1, one ``make release`` of commit 360fa65, signed ``otm_top16`` off with the release bars beside the four released levels, and its run passed every check that the rows below name: power, drop, bench, gate-level runs, equivalence, slack and goals among them (the run records, release 1.1).

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 25 25 8

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - D1 VSS drop had no room for the 16-class state
     - The 4-class top reads 2.28% on VSS against 2.5%, worst at store bank 0, where the new cells go. Twelve more classes were estimated at about 2,740 um2 of placed cells and 3,000 flops without clock gating, about 25 mW on the top's 71.6 mW, so VSS would read 2.5 to 2.8%. M8 is at its least pitch and the M9 sets have no room for another strap.
     - high
     - The split moves to 0.3% in the slice (measured 0.27%, reused unchanged) and 2.7% at ``otm_top16``. The grid is planned from the first 16-class synthesis's power, with the class table over the VSS feeds.
     - The synthesis power estimate (76.7 against 69.8 mW), and the sign-off power and drop checks on the first routed trial.
     - Closed by the full pass: the sign-off power and drop checks pass with the 4-class grid and the row of VSS bumps that the taller die carries, 2.03% on VDD and 1.74% on VSS against 2.7% (runs/, 16-class full pass). Release 1.1's sign-off run passed the same power and drop checks with the release bars, at the same figures.
   * - D2 the timing risk is in the two class loops
     - The visit path (class selection to the averages) had +34.6 ps at the 4-class placement over 26 cells, and the cycle-10 finish-time update selects F_x by class inside a one-cycle loop. A 16:1 selection adds about two cells to each, about -55 ps before longer wires, and repair cannot retime a loop.
     - high
     - Select the operands a cycle ahead, with the writes of the cycle between forwarded, where a loop misses, leaving the 4-class netlist unchanged.
     - Placed and globally routed timing of ``otm_top16`` at SS (``make loops-top16``), and the bench and equivalence at 16 classes.
     - Not needed, and closed by the full pass: the visit path has +146.3 ps placed, +27.8 ps at global route and +50.2 ps routed, the cycle-10 update +103.9, +38.0 and +49.9 ps, and the full pass's sign-off timing check passes (runs/, 16-class full pass). The loops keep their selection in the cycle of use. Release 1.1's sign-off timing check passed on the same layout.
   * - D3 R_x changed unit with the class count
     - R_x averaged the bytes admitted between visits, 32 cycles apart at 16 classes instead of 8. With ``WIN_SHIFT`` 10, ``C1_SHIFT`` 0, 64 flows at 128 bytes a window and P_x = 64, 99.2% were dropped at 4 classes and 50% at 16. The per-visit accumulator also saturated at 2,048 bytes a cycle.
     - medium
     - R_x takes a_x = 4 x A_x / ``CLASSES``, bytes per 8 cycles at any class count, and A_x saturates at 65,535 x ``CLASSES`` / 4 (interface specification, section Class state). The 4-class netlists are unchanged.
     - The early_drop run's first case, which sends the same traffic at the same cycles at 4 and 16 classes and must give one pattern of 114 keep and drop decisions at both.
     - Passes at 4 and 16 classes (57 and 30 of 57 dropped at P_x 64 and 16), in the bench check of the full pass's sign-off run too. With the old rule the same case drops 25 and 5 of 57 at 16 classes and fails. Release 1.1's bench check at 16 classes passed too.
   * - D4 the testbench had no spare class code at 16
     - The eviction run parked entries on class ``4'(classes)`` and ``4'hF``, which at 16 are the valid classes 0 and 15, so N_0 and N_15 moved, and the run, which accepted any count after a table write, checked nothing.
     - medium
     - Parked entries go on a class that the run leaves idle (``CLASSES`` where the field has room, else 15), so N_x of every class with traffic is checked exactly. Drop reason 1 cannot occur at 16 classes, as the specification states for coverage and mutants (section Testbench at 16 classes).
     - Every run at 16 classes (``make tb-run TB_TOP16=1`` and the bench check of ``otm_top16``), the eviction run's exact N_x checks, and the landing checks' bench lane at 16 classes.
     - Passes: all twelve runs at 16 classes in both simulators, with both throughput figures at 1000 and the workload's flows over classes 2 to 15, and the bench, gate-level and mutant checks of the full pass's sign-off run. The eviction run checks FLOWS of every class exactly, the spare class included since the model counts table writes as built (D6), and a planted fault that removes pinned ways fails it on those counts (runs/, testbench at 16 classes). Release 1.1's bench, gate-level and mutant checks of ``otm_top16`` passed.
   * - D5 the derivative's outline was not a locked goal
     - The requirements lock the outline at RTL freeze, and the derivative's limits had no goal on die area, so any band height would pass.
     - medium
     - The trial ends with the outline derived from the band's usage per layer and the cell count. It joins the locked limits as a goal on die area before the full pass, as at release 1.0.
     - The sign-off goals check of ``otm_top16`` in its full pass.
     - Closed: the locked limits of ``otm_top16`` hold ``die_area_um2`` at most 125,243 um2, and the full pass's sign-off goals check passes on the 588.654 x 212.76 um outline (125,242 um2) (runs/, 16-class full pass). Release 1.1's goals check passed on the same outline.

   * - D6 FLOWS wraps after a table write
     - A management table write is not counted in N_x, but the eviction or aging of a written entry subtracts 1 from its class, so FLOWS of that class wraps from 0 to 8191 and its early-drop decisions follow the wrapped count. Found in the 16-class trial, where the model left N_x unchecked after table writes.
     - medium
     - Release 1.1 stated it as an erratum. The RTL now counts table writes (P4 below).
     - As P4.
     - Closed by P4.
   * - D7 M9 and M10 had no directed case
     - The protocol models' cases M9 (management reset between ``reg_req`` and ``reg_ack``) and M10 (core reset after ``reg_ack`` with ``reg_req`` high) were not reached by any bench case.
     - medium
     - Directed cases in the resets run (specification, section Protocol models). Writing them showed that the ``clk`` side of the register port was reset by ``rst_n``, which release 1.1 stated as an erratum and P2 below corrects.
     - The resets run at both class counts: M9 at every ``clk`` edge from the request to the acknowledge, M10 with ``reg_req`` held 1, 4 and 16 ``mgmt_clk`` cycles and, with ``+hold_past_clear``, past the clear. Two planted faults (``mgmt_reset_plain_sync`` and ``handshake_core_reset``), one per case, each fail it.
     - M9 passes, with the write landing up to two ``clk`` edges after ``mgmt_rst_n`` falls, as the table now states. M10 passes with ``reg_req`` held past the clear since P2.

Port faults after release 1.1
-----------------------------

Five faults of the released RTL were then found at the top's ports, at 4 and 16 classes. Each is mended at its cause, and each has a bench case that fails on the released RTL and passes on the mended one.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 25 25 8

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - P1 a change of SLOT_SHIFT renumbered the served slot
     - With ``SLOT_SHIFT`` 7, 30 guaranteed descriptors fill slots 23 and 24 and six leave. ``SLOT_SHIFT`` 1 is then written. The walk renumbered the slot it served to its number under the new width, the calendar ended the list under that number, and the old slot's list was later served again from its head, whose indices had been freed. Where the new number held another list, that list was never sent.
     - high
     - The walk keeps its slot number across a change and moves its start to the latest time at or before ``now`` with that number under the new width. Appends formed under mixed widths in the eleven cycles after a change go to the served slot or the one after it (specification, section Horizon; interface specification, section Time base, slots and the walk).
     - The calendar run's case 11 (the input above) and case 16 (random changes of ``SLOT_SHIFT`` under traffic with the dequeue link back-pressured, every descriptor leaving exactly once), with the RTL assertions that the slot changes only by a move or a snap and that a walk end ends the list last entered.
     - Case 11 fails on the RTL of release 1.1 at the calendar's assertion ``walk_ended == !occupancy[walk_slot]``, and case 16 sends handles twice. Both pass on the mended RTL at 4 and 16 classes, in the bench checks of release 1.2 (runs/, release 1.2).
   * - P2 the core reset cleared the clk side of the register handshake
     - A read of ``ID`` that the ``clk`` side had performed when a core reset came was acknowledged with 0. A write of ``FT_DATA_HI`` acknowledged before a core reset, with ``reg_req`` held 130 ``mgmt_clk`` cycles past the clear, was performed again.
     - medium
     - The request synchronizer, the access state, the done flag and the read data are reset by a synchronizer of their own that is asserted only while both resets are. A table operation that a core reset cuts off returns the access to idle and is performed again after the clear (specification, section Reset behavior).
     - The resets run's case 12 (the read of ``ID`` cut at ``clk`` edges 5 to 10 after ``reg_req`` rises, and the held write) and ``+hold_past_clear``, both in the sign-off runs.
     - Case 12 fails on the RTL of release 1.1 at edges 8 to 10 and on the held write, and ``+hold_past_clear`` fails there. Both pass on the mended RTL, in the bench checks of release 1.2.
   * - P3 a packet behind a new flow took the new GRECIP
     - A flow of class 3 created with reciprocal 0 while a write of 0x0800 to ``GRECIP`` was pending, and a packet of the flow two cycles later that saw 0x0800: the slice used the class value, because the way had changed since stage 6, and gave D = 43,390 ticks and the same F, where the entry's reciprocal gives 41,184.
     - medium
     - Stage 6 forms one more service time, from the reciprocal of the request that can have created the way one or two cycles ahead, and stage 7 uses it for a way that changed since stage 6 (specification, section Enqueue pipeline). An RTL assertion checks that such a way holds that reciprocal.
     - The forwarding run's case 13: new flows of class 3 created during ``GRECIP`` writes in both directions, each followed one or two cycles later by a packet of the flow, at four ``clk`` phases of the write.
     - Fails on the RTL of release 1.1 with 12 mismatches and passes on the mended RTL, in the bench checks of release 1.2. Two mutants in the new stage-6 logic survive at the slice (README, section Closed and open).
   * - P4 a table write was not counted in N_x
     - A table write puts a valid best-effort entry of class 2 into an empty set. ``FLOWS`` of class 2 read 0, and 8191 once the block evicted the entry.
     - medium
     - The slice reports a table write as the creation of the entry it writes, when that is valid, and as the eviction of the entry it replaces, with the written entry's class (interface specification, section Flow table).
     - The registers run's case 14: that write, a write over a valid entry of another class and a write of an invalid entry over a valid one, with ``FLOWS`` of each class read after each. The reference model counts table writes this way in every run.
     - Fails on the RTL of release 1.1 (0, then 8191) and passes on the mended RTL, in the bench checks of release 1.2.
   * - P5 class spacing used INV_RATE instead of the class's rate
     - With ``SLOT_SHIFT`` 4 and the dequeue link held, a stream of 256 bytes every 4 cycles of class 1 takes R_x to 512 and Q_x to about 103,000 bytes. One more descriptor of the class left from the slot of its arrival, because ``INV_RATE`` was 0, where Q_x / R_x x 8 gives about 1,612 cycles.
     - medium
     - S_x is formed from min(Q_x, ``QMAX``) and R_x by a divider that serves the classes in turn, one every 13 cycles, and ``INV_RATE`` is gone from the register map (interface specification, section Class state).
     - The horizon run's case 15 (the input above, the descriptor spaced by at least 90 slots of 16 cycles), and the reference model's S_x in every run. The early-drop cases set ``QMAX`` to 0, so that their parked backlogs do not space the test packets past the end of each case.
     - Fails on the RTL of release 1.1 (6 slots) and passes on the mended RTL, in the bench checks of release 1.2.

Other runs
----------

The testbench runs ``+test=workload``, ``+test=backpressure`` and ``+test=registers`` answer no single finding. They measure the throughput figures, exercise flow control on all three links and check the register map. Each counterexample that the protocol models find becomes a testbench case and is added to this table with the finding it belongs to.
