Oswestry-TM specification
=========================

Oswestry-TM is the per-flow traffic manager of one 400G port. Descriptors arrive from the classifier, each flow is looked up in a hashed flow table, and every descriptor is either given a departure time in a 512-slot calendar or dropped. The egress buffer reader receives descriptors from the calendar when their slot comes up, and drops return the buffer handle. The block runs at 800 MHz (``clk``, 1.25 ns) in ASAP7 and is built in two levels. The flow-state slice ``otm_slice`` is hardened once and placed four times (``u_slice0`` to ``u_slice3``), and ``otm_top`` holds everything else.

What is seen at the ports and registers is defined in the interface specification, and this note does not repeat it. Here we describe how the design meets it, and we derive the main sizes and margins.

Data flow
---------

A descriptor is registered at the west edge, checked, stamped with its arrival time and given a descriptor store index. The top then hashes its 5-tuple into a slice, a set and a tag, looks up its class parameters, and writes its payload into the store. A dispatch register in the band above the chosen slice hands it to that slice.

The slice reads the flow's set, selects the newest copy of it, and computes either the guaranteed finish time or the best-effort rate estimate and early-drop decision. The result returns to the band, where the top computes the calendar slot (and, for best effort, the class finish time) and appends the descriptor to that slot. A drop at any point becomes a notice in the drop FIFO instead.

The calendar walk sends one descriptor per cycle to the dequeue link while eligible descriptors wait. A four-phase register port on ``mgmt_clk`` sets rates, thresholds and slot width, and gives indirect access to the flow tables.

The block sustains one enqueue and one dequeue per cycle. This includes a single flow at line rate, because a flow's state is forwarded between packets instead of being read back from the SRAM. One enqueue per cycle holds while the free list can hand out a store index in a bank without a staged link write (see Bank steering for the exact condition and the rate when it fails). At 800 M descriptors/s the block has a margin of 1.34 over the 595 Mpps of minimum-size packets on a 400G port.

Units
-----

==========================  ==========  ===============================================================
Module                      Level       Contents
==========================  ==========  ===============================================================
``otm_top``                 top         ports, reset synchronizers, unit instances
``otm_ingress``             top         pipeline cycles 0 and 1: descriptor register, field checks,
                                        arrival stamp, store allocation, class parameters and quota
                                        test, LFSR, store payload write
``otm_hash``                top         keyed Toeplitz hash of the 5-tuple
``otm_dispatch``            top band    dispatch registers above each slice, table operation
                                        insertion, side line for descriptors dropped at the top
``otm_result``              top band    result registers of pipeline cycle 9 and their merge with the
                                        side line
``otm_finish``              top         pipeline cycles 10 to 12: slot of D, class finish time and its
                                        horizon test, drop notices
``otm_queue``               top         calendar, descriptor store, free list, walk, dequeue skid buffer
``otm_drop_fifo``           top         32 drop notices, skid output, credit behind ``desc_ready``
``otm_class``               top         per-class state, the drop-probability multiplier and the
                                        spacing divider
``otm_reg_port``            top         register port handshake on ``mgmt_clk``
``otm_regfile``             top         core-side registers, counters, time base, indirect table access
``otm_slice``               slice       flow table in four banks, pipeline cycles 3 to 8, write
                                        queues, ager, table clear
``otm_sram_256x128``        slice       wrapper of ``fakeram_256x128``
``otm_clock_gate``          both        wrapper of the ICG cell, test enable on ``scan_en``
``otm_reset_sync``          top         reset synchronizer, asynchronous assertion
``otm_sync``                top         two-flop synchronizer
==========================  ==========  ===============================================================

Enqueue pipeline
----------------

An accepted descriptor never stalls. Back-pressure acts only at ``desc_ready``, so the latency from acceptance to the calendar is fixed and the four slices return at most one result per cycle between them. Cycle numbers below are pipeline cycles as the interface specification defines them (section Conventions).

=====  ==============  ===================================================================
Cycle  Place           Work
=====  ==============  ===================================================================
0      top, west       ``desc_data`` registered, fields checked, time stamped, walk start W
                       sampled, free index taken or store full
1      top, west       keyed hash, class parameters and over-quota test, random number,
                       store payload write
2      band            dispatch register above the target slice
3      slice           input register
4      slice           in-flight compare, then bank read or read suppression
5      slice           SRAM data, newest-first select, way compare, hit or victim
6      slice           products (length times reciprocal rate, early-drop products)
7      slice           re-select, finish-time update with the horizon test beside it,
                       rate estimate, drop decision
8      slice           result register (drives ``res_``), write-back follows
9      band            result register
10     top             slot of D, class finish time and its horizon test, append registered
11     top             calendar occupancy and tail read
12     top             calendar write, or drop notice into the drop FIFO
=====  ==============  ===================================================================

Latency bound
~~~~~~~~~~~~~

The specification allows at most 16 cycles from acceptance to the calendar write or the drop notice. A descriptor accepted in cycle a enters pipeline cycle 0 in cycle a+1 and writes the calendar or the drop FIFO in pipeline cycle 12, at the end of cycle a+13. That is 13 cycles after the transfer, which leaves 3 cycles of the bound unused:

=================================  ======
Part                               Cycles
=================================  ======
ingress (pipeline cycles 0, 1)     2
dispatch into the band (2)         1
slice (3 to 8)                     6
return into the band (9)           1
finish and calendar (10 to 12)     3
spare                              3
total                              16
=================================  ======

The drop notice is offered on ``drop_valid`` one cycle after it enters the drop FIFO at the earliest. A descriptor that is dropped at the top for reasons 1 to 4 does not go to a slice. It travels a side line of the same length instead, so that drop notices stay in acceptance order and the result merge never sees a slice result and a top drop in one cycle.

Flow table
----------

Each slice holds 1,024 sets of two 64-bit ways. A set is one 128-bit word, and the four ``fakeram_256x128`` banks hold 256 sets each (bank from set bits 9:8, row from bits 7:0). A lookup reads one word and compares both ways. The entry layout is given in the interface specification, section Flow table.

The banks are single-port and have no write mask, so every write carries the whole set. A packet therefore needs one read and one write of its bank. The pipeline avoids the read whenever the set is still in flight (see Stalls and bypasses), so a single flow at line rate reads its bank only once.

Capacity
~~~~~~~~

The table holds 2,048 flows per slice and 8,192 in all when every set holds two flows. A third flow that hashes onto a full set can take a way only if that way can be evicted, which a backlogged guaranteed flow or a pinned flow cannot. With a random hash the number of flows in a set is close to Poisson, so the share of such flows that are refused (drop reason table full) rises well before the table is nominally full:

===============================  ========================  =================  ==========================
Non-evictable flows per slice    Mean flows per set        Expected held      Refused
===============================  ========================  =================  ==========================
256                              0.25                      254                0.9%
512                              0.5                       495                3.3%
1,024                            1.0                       918                10.4%
2,048                            2.0                       1,494              27.1%
===============================  ========================  =================  ==========================

The held figure is 1,024 times the expected value of min(K, 2) for K Poisson with the mean given. Best-effort flows that are not pinned can always be evicted, so they only limit each other through early drop and aging. We therefore rate the table at about 1,000 concurrently backlogged guaranteed or pinned flows per slice (4,000 in all) for a refusal rate near 10%.

Stalls and bypasses
-------------------

The slice pipeline never stalls. Every hazard on the flow state is resolved by read suppression and forwarding, and the only flow control is ``enq_ready``. Forwarding always carries the whole 128-bit set word (both ways and every field) and is keyed on the set, never on a flow or a field. Management table reads and writes and the ager use the same paths.

Counting by dispatch, an operation X meets the operations dispatched 1 to 5 cycles before it inside the pipeline, and older ones in the write queue or the bank. The rules below, as built, give each of them one place where X picks it up.

Stage 3, input register
  The request is registered and its set is looked up in the write queue, so that the bank's read enable and address for stage 4 come straight from flops.

Stage 4, read suppression and capture
  X compares its set with stages 7, 8 and 9, the ager's lane and the write queue. The bank is read unless the set has a queued word or an operation 3 to 5 cycles ahead. Operations only 1 or 2 cycles ahead do not suppress the read, because stage 5 must then hold the state from before them, which stages 6 and 7 bring up to date. The words of the operations 4 and 5 cycles ahead (stage 8 or 9, or the ager's lane) and the queued word are captured here, newest first.

Stage 5, newest-first select
  The word is taken from the operation 3 cycles ahead (stage 8 or the ager), then the word captured at stage 4, then the bank. Way compare, the rate estimate used for early drop (0 if the flow is absent) and the class service time are taken here.

Stage 6, products
  The word of the operation 2 cycles ahead is taken if it holds the set. The early-drop products, a service time and horizon margin for each way, and the new flow's finish time and horizon test are computed. One more service time and margin are formed from the reciprocal of the request that may create this flow's way one or two cycles ahead: the request 2 cycles ahead if it is a packet of the same flow and created it, and otherwise the request 1 cycle ahead.

Stage 7, update
  The word of the operation 1 cycle ahead is taken if it holds the set. Hit, victim choice, ``later()`` plus the service time with the horizon test beside it, the rate-estimate update, early drop and the verdict all complete in this cycle. A drop writes back the word unchanged. The early-drop products of stage 6 are not redone, which is why the early-drop rate estimate may miss the two most recent operations on the set (the interface specification, section Best-effort arithmetic). The service time computed in stage 6 for a way is used only if the way still holds the reciprocal that it had then. A way that changed since was created by a request of the same flow one or two cycles ahead, and the service time from that request's reciprocal is used, so the descriptor's service follows the entry's reciprocal also across a ``GRECIP`` write.

Stages 8 and 9, result and write-back
  Stage 8 drives the ``res_`` pins. Stage 9 pushes every word, changed or not, into the write queue.

Write queue
  One queue of 16 entries serves the four banks, with a 17th entry for the ager. A set has at most one entry, and a later word for it replaces the earlier one, which is correct because every pushed word was computed from the newest state. An entry drains into its bank in a cycle when that bank is not read, at most one a cycle, and never while any operation on its set is in stages 3 to 9, so a push never meets its own entry as it drains.

``enq_ready``
  ``enq_ready`` is registered. It is high when the table clear has finished, the ager is not asking for a hold-off, and the entries in use plus the requests in stages 3 and 4 and on the pins leave five entries spare, for the request on the pins and the four that the top may still send after ``enq_ready`` falls. Random sets at full line rate into one slice are taken about 92% of the time; traffic spread by the hash, or any number of flows held at line rate, is not held back.

Ager lane
  Bank b is due at cycle 64b of every 512-cycle period, and a row counter for each bank gives one row per visit, so a sweep takes 131,072 cycles. A visit starts only if its set is not in stages 3 to 9 and not queued, and stage 4 is not reading that bank in the next cycle. It then runs in a lane of its own at the same stages, later requests forward from it at the same distances as from a packet, and its word is written back through the ager's own queue entry. The ager tries its armed banks in turn, so a busy set delays only its own bank. A visit still waiting 256 cycles after it was due holds ``enq_ready`` low for one cycle and then enters stage 3 as a request of its own in the empty slot that this makes. It uses the normal forwarding, ages the newest set word in stage 7, writes back through the set's own queue entry, and gives no ``res_valid``. A line-rate flow on the row that is due therefore cannot starve the ager: a visit is at most about 330 cycles late, and an assertion bounds the gap between visits of each bank to 2,048 cycles.

A table write from the register port replaces one way with the value given and keeps the other way. The top holds ``desc_ready`` low for three cycles around each table operation, so no descriptor is dispatched to a slice in the two cycles after it.

Arithmetic
----------

The formulas are given in the interface specification, sections Guaranteed arithmetic and Best-effort arithmetic. The following choices shape the hardware.

- The guaranteed update ``F = later(F, T) + P`` is the one loop that must close in a cycle. ``P`` is the length times the stored reciprocal rate, computed in stage 6 from the stage-5 word, so stage 7 holds only a comparison, a select and an add.
- The horizon test sits beside that adder in stage 7 and compares the sum with the limit carried from pipeline cycle 0. A guaranteed drop writes back the unchanged word, so a flow that sends faster than its rate is cut at the horizon without pushing its finish time further ahead.
- Early drop follows equation (6) of *Quality-of-Service Mechanisms for Flow-Based Routers* (Ko et al.). Both branches are compared as cross products against the random number, so no divider is built. The ends are decided before the products (keep at P_x = 0, drop at P_x = 1), and R_x is held at one LSB or more.
- A best-effort descriptor is tested against the horizon at the top in pipeline cycle 10, after the slice has updated its rate estimate.
- Each class has a quota of store entries. A full store drops at pipeline cycle 0 instead of back-pressuring the port.
- R_x counts bytes per 8 cycles at every class count. The visit scales A_x by 4 / ``CLASSES`` before the update, which is a shift when ``CLASSES`` is a power of two and a constant division otherwise. A_x saturates where the scaled value reaches 65,535, so R_x keeps its 16 bits and its LSB of one byte per 8 cycles.

Time, wrap and aging
--------------------

Times are counted in ticks of 1/16 cycle (78.125 ps) modulo 2^26. Comparisons are made on the wrapped difference, so they are correct while the two times are less than 2^25 ticks apart, which is 2^21 cycles (2,097,152 cycles, 2.62 ms). Every stored time must therefore be refreshed or retired within 2^21 cycles.

- A full ager sweep visits 256 rows of each bank at one row per 512 cycles, so it takes 256 x 512 = 131,072 cycles (164 us). About 16 sweeps fit into one half range.
- An idle guaranteed flow is removed by the ager, or has F set to ``now`` if it is pinned, once it has been idle for ``IDLE`` windows. The time from going idle to being seen by the ager is at most ``IDLE`` windows plus one sweep, and this must stay below 2^21 cycles.
- The best-effort window stamp has 11 bits, so ``IDLE`` plus the number of windows in a sweep must stay below 2,048 windows.
- A class finish time F_x is refreshed to ``later(F_x, now)`` on every class visit, which comes every 2 x ``CLASSES`` cycles.

With the reset ``WIN_SHIFT`` of 10 a window is 1,024 cycles and a sweep is 128 windows, so ``IDLE`` must be at most 1,919. The reset value of ``IDLE`` is 1,024, which is within that bound. ``WIN_SHIFT`` below 7 makes a sweep longer than 1,024 windows and leaves no usable ``IDLE``. Above 10 the 2^21-cycle rule binds first. At ``WIN_SHIFT`` 15, for example, a window is 32,768 cycles and ``IDLE`` must stay below 60. The time base can be loaded through ``TIME``, so wrap-around can be reached in a short run.

The testbench's reference model follows the ager by its visit schedule, not cycle by cycle. The bench tells the model when a row falls due (cycle 512r + 64b after T0 for row r of bank b), and the model then removes the idle unpinned ways of that set and lets N_x fall at any cycle from 4 to 400 after it. The bench therefore cannot see the exact cycle of a removal, the order of a visit against packets on the same set, or how long an overdue visit waits for its slot. Where traffic meets a visit, the bench keeps packets off the visited ways unless both orders leave the same entry, or it reads the entries raw and resets the core afterwards. A full sweep of 131,072 cycles is longer than the bench's time allows, so only rows that fall due within a few thousand cycles of T0 are tested. At the ports the bench checks that an idle unpinned flow is gone once its row has been visited and reads back as zero, that FLOWS falls by exactly the number of flows aged, that a pinned flow stays counted with F moved to the visit, and that in an idle slice every bank's visit starts at the same offset after it falls due.

Horizon
~~~~~~~

The horizon is 511 slots past the slot being served, not past real time. With slot width 2^s cycles the span is 511 x 2^s cycles, from 511 cycles (0.64 us) at s = 0 to 65,408 cycles (81.8 us) at s = 7. In ticks the largest span is 511 x 2^11 = 1,046,528, about 1/32 of the 2^25 half range, so a departure time can never alias into a near slot. Because the span counts from the walk, a walk that lags behind real time (``deq_ready`` low) never sees a far slot wrap into a near one. Note that a lagging walk shortens the horizon as seen from real time, so a lag drops descriptors rather than reorders them.

The calendar keeps every list under its slot number, so a change of slot width cannot renumber the slot being served without losing track of its list. The walk therefore keeps its slot number and moves its start to the latest time at or before ``now`` that has that number under the new width, which can leave it up to 511 slots behind real time. Appends that reach the calendar within eleven cycles after the change were given their slot, horizon and origin under mixed widths, so they are treated as appends behind the walk and go to the served slot or the one after it.

Top memories
------------

The twelve ``fakeregfile_128x64`` macros run both ports on ``clk``.

===================================  ======  =============================================================
Use                                  Macros  Accesses per cycle
===================================  ======  =============================================================
descriptor store, 1,024 x 64         8       1 read (dequeue), up to 2 writes (payload, link into the
                                             old tail), staged per macro
calendar heads, 512 x 10, 4 a word   1       1 read (walk), 1 write (append to an empty slot)
calendar tails, 512 x 10, 4 a word   1       1 read, 1 write (append)
free list, 16 rings of 128 rows      2       1 read each (prefetch), 1 write each (dequeue into one,
                                             drop into the other)
===================================  ======  =============================================================

A store word holds the handle (24 bits), length (14), class (4), guaranteed flag (1) and next index (10), which is 53 of its 64 bits.

The calendar is a linked list per slot. The rules that keep every descriptor exactly once are these:

- The payload write stores a null next index. The head and tail of the slot being served sit in flops, and an append to that slot is forwarded to them.
- The walk ends a slot when the index it sends equals the tail flop, never on a null next index, because the link write for a new tail can still be staged.
- Staged link writes are forwarded into the walk's read of the store.
- The slot, tail and occupancy written in pipeline cycle 12 are bypassed to cycle 11, so appends to one slot in consecutive cycles chain correctly.
- An append to a slot that has already ended starts a new list, in the slot being served.
- After reset, indices are handed out by a counter until all 1,024 have been used once, so the free list needs no initial sweep.
- A link write that meets a payload in its bank is staged, at most four to a bank, and is written in the bank's next cycle without a payload. The free list steers payloads away from banks with staged links, and the store holds ``desc_ready`` low before a bank could take a fifth (see Bank steering).
- Slot occupancy is a bitmap of 512 flops. The walk looks ahead for the next occupied slot, so one descriptor leaves every cycle across slot boundaries.

Bank steering
~~~~~~~~~~~~~

Each descriptor writes the store twice, its payload in pipeline cycle 1 and the link into the old tail of its slot in pipeline cycle 12, and the link is staged when it meets a payload in the same bank. A run of free indices from one bank (0, 8, 16, ...) appended to one slot would make the two meet in every cycle, so the free list keeps its indices per store bank.

- Each macro holds one ring of rows for every bank, 128 entries of 8 bits in 16 words. Entry k of bank b is byte k mod 8 of word 16b + k/8, written with a byte mask.
- Releases from the dequeue go into macro 0 and drops into macro 1, so two frees in one cycle never share a write port. Both are registered before the write.
- Each macro's read port refills a prefetch of three rows per bank. Banks with nothing prefetched or in flight are read first.
- The next index is chosen a cycle ahead and held in ``free_index``. It comes from a bank that has no staged link and takes no payload in the current or the next cycle, searching from the bank after the last one handed out. If no bank qualifies, a bank without a staged link is taken, and then any bank.
- Until the counter has handed out all 1,024 indices it is used alone, since consecutive indices already change bank.

A payload from a qualifying bank finds no staged link there, so a bank holds at most one staged link as long as some qualifying bank has a free index. When no index is free, one freed by a dequeue transfer in cycle c raises ``free_available`` by cycle c+6, and one freed by a drop by cycle c+5, within the bound of the interface specification.

Only a store whose free indices all lie in busy banks can make a payload meet a staged link. For that case the store keeps ``store_room``, a registered term of ``desc_ready``. It is low in the cycle after one in which a bank holds two or more staged links, or holds one and takes a payload and a new link together, so it is low in every cycle in which a bank holds two. A bank gains at most one link a cycle and only beside a payload, which comes two cycles after its acceptance. A bank that held at most one link when the last descriptor was accepted therefore takes at most three more, which is the staging depth of four. Assertions in the store check both steps.

One enqueue per cycle therefore holds as long as every choice of ``free_index`` finds a qualifying bank with a prefetched index, because no bank then holds more than one staged link and ``store_room`` stays high. In the workload and single_flow runs the term was never low. Below that condition the port loses a cycle only when a payload and a link meet in a bank that already holds a staged link. The worst case is every free index in one bank and a burst into one slot. Every descriptor's payload and the link into the descriptor before it then fall in that one bank, two writes a cycle against one write port, and the port takes one descriptor every two cycles (485 per 1,000 cycles in the quota run).

Class state
-----------

``otm_class`` keeps the per-class values listed in the interface specification, section Class state. A multiplier updates P_x for one class on every visit, round-robin, and a visit comes every two cycles. A divider forms S_x from Q_x and R_x two quotient bits a cycle, one class every 13 cycles in turn, so S_x of every class is renewed every 52 cycles at 4 classes and every 208 cycles at 16. N_x counts the created, evicted and aged events of all four slices. The class table is the only part of the design whose size grows with ``CLASSES`` (planned 8, accepted 4 to 16, set to 4), because the class parameters travel with each descriptor and the slice pins do not depend on it.

Each class is visited every 2 x ``CLASSES`` cycles, which is every 8 cycles at 4 classes and every 32 cycles in ``otm_top16``. A_x gathers the bytes of one such period, so it is two bits wider at 16 classes, while its saturation per cycle, a_x and R_x keep the ranges they have at 4 classes. That saturation is far above the 62.5 bytes per cycle of a 400G port. F_x is refreshed once a period. An average that moves by 2^-k of its error at each visit follows a step to within 1/e in about 2^k visits, so its time constant grows with the period. With the reset ``QAVG_SHIFT`` and ``RAVG_SHIFT`` of 3 the ranges are these:

========================================  ================  ================
Quantity                                  4 classes         16 classes
========================================  ================  ================
visit period of a class                   8 cycles          32 cycles
A_x width                                 16 bits           18 bits
A_x saturation                            65,535 bytes      262,140 bytes
A_x saturation per cycle of the period    8,191.9 bytes     8,191.9 bytes
a_x                                       A_x               A_x / 4
F_x refresh                               every 8 cycles    every 32 cycles
Q_x time constant (``QAVG_SHIFT`` 3)      64 cycles         256 cycles
R_x time constant (``RAVG_SHIFT`` 3)      64 cycles         256 cycles
========================================  ================  ================

At 16 classes both one-cycle class loops, the visit and the cycle-10 finish-time update, meet with their operands selected in the cycle of use, as at 4 classes (section Derivative: 16 classes).

Clocks and resets
-----------------

``clk`` (1.25 ns) clocks the links, the slices and all configuration registers. ``mgmt_clk`` (5 ns) is asynchronous to it and clocks only the register port's front end. In scan shift both clocks run at 10 ns with ``scan_en`` high.

Both resets are active low, asserted asynchronously and released through a two-stage synchronizer on their own clock. Every functional flop takes a synchronous reset from its domain's synchronizer, or none, because the ASAP7 scan flops have no asynchronous reset. Only the reset synchronizers and the clock-domain synchronizers contain asynchronous-reset or unscanned flops. The slices' ``rst_n`` is the core reset synchronizer's output registered once more at the top and ANDed with that output, so the slices take it as a synchronous reset that is asserted together with the core reset and released one ``clk`` cycle after it.

Register port crossing
~~~~~~~~~~~~~~~~~~~~~~

``reg_req`` crosses into ``clk`` through a two-flop synchronizer. Address, write flag and data cross as qualified data, held stable by the handshake while the request is high, and the acknowledge returns to ``mgmt_clk`` through a second synchronizer. No other signal crosses between the domains.

Reset behavior
~~~~~~~~~~~~~~

The outcome of each reset at the ports is given in the interface specification, section Resets. The design achieves it as follows:

- ``desc_ready`` is gated by the core reset synchronizer's output, so it falls combinationally with ``rst_n``, before any synchronous-reset flop has cleared. It stays low until the slices' table clear has ended.
- The slices' reset falls with the core reset, so the slices are held in reset from the moment it is asserted and take it at the same ``clk`` edge as the core logic. At the release the core logic leaves reset first and the slices one cycle later, when the registered copy rises. The register alone would not do, because from a random or all-ones start with ``rst_n`` asserted from time 0 it can hold 1 at the first edge, and the slices would then leave reset before any reset edge and run on an undefined state (the design review, R16). The gate costs one AND and no flop. A synchronizer of its own for the slices at the band was tried first and left the top's route with violations (runs/, first full pass).
- The table clear writes zeros to every row of all four banks of a slice in parallel, which takes 256 cycles. The calendar, store, free list and class state need no sweep.
- A register request seen during the core reset or the clear is held until the clear ends and then performed from its beginning.
- The ``clk`` side of the register handshake (request synchronizer, access state, done flag and read data) is reset by a synchronizer of its own that is asserted only while both resets are, as at power-up. A core reset alone therefore leaves an access that was already performed to be acknowledged with its own data, and a request still high after the clear is not performed again. A table operation that the core reset cuts off returns the access to idle, so it is performed again once the clear has ended.
- The management reset clears only the port logic. Its synchronized state is carried into ``clk``, where the core side starts no access while it is asserted and returns to idle once it has ended and ``reg_req`` has been seen low.

Test and clock gating
---------------------

Clock gates are ICG cells behind ``otm_clock_gate``, with the test enable tied to ``scan_en``. They are placed on wide register groups with load enables, such as the write queue entries, so that idle banks draw no clock power.

Scan flops are swapped in after the floorplan and stitched by location after global placement. Each slice has four chains. At the top, chain k (0 to 3) runs through the band and then through chain k of slices 0 to 3 in turn, with a lockup latch at every level boundary. Chain 4 holds the ``mgmt_clk`` flops. Each slice has 5,287 scan flops, 1,321 on chain 0 and 1,322 on each other chain. At the top, chains 0 to 3 hold 7,139 to 7,143 flops with four lockup latches each, and chain 4 holds the 82 ``mgmt_clk`` flops. The reset and crossing synchronizers (12 flops) are on no chain.

Floorplan
---------

Slice
~~~~~

The four banks stand in a row along the south edge of the slice, mirrored in pairs so that their pins (west edge, M4) face two logic channels: S0 (MY), channel, S1, S2 (MY), channel, S3. The pipeline sits north of the banks, under the pins on the north edge. Signals and supplies use M1 to M5, and every pin is on M5.

The outline is set for 54% utilization of standard cells, taps and macros over the core, measured on the routed slice. The plan's estimate of 8,915 um2 gave a first outline of 134.0 x 136.1 um. The first routed slice then held 10,013 um2 (57.6%), because the clock tree, about 3,500 hold buffers and timing repair came on top of the placed cells. At 54% the core needs 18,543 um2. The frozen die is also the sign-off goal on the slice's area, at most 19,447 um2.

=======================================  ==========================================
Item                                     Frozen value
=======================================  ==========================================
die                                      138.51 x 140.4 um (19,447 um2)
core                                     136.35 x 136.08 um (2,525 sites by 504 rows)
south margin                             2.16 um, which puts the banks' M4 pins on track
``fakeram_256x128``                      4, each 16.72 x 84.0 um
routed cells, taps and banks             10,023 um2, 54.0% of the core
=======================================  ==========================================

S1 and S2 stand one site apart, because the 20 nm that the site grid leaves between them breaks the M4 spacing rule between the banks' rails.

The rows beside the banks end at the banks' halos, and their M1 and M2 rails draw current only where an M5 strap crosses them. East of S2 the first strap lies 5.35 um into the rows, and a clock buffer at that rail end read 0.38% of static drop against the slice's 0.3%. Cells are therefore kept off every rail end that lies more than 3.7 um from a strap, which is the distance at the other bank edges. This keeps 1.35 um east of S2 free and costs 0.6% of the core.

Top
~~~

The four slices stand in a row along the south edge of the top. The channels must be at most 12 um, and the slice pitch must be a multiple of 0.432 um so that every slice lands on the site grid and on the M5 tracks of its pins. The smallest such pitch that leaves a channel of at least 10 um is 346 x 0.432 = 149.472 um, which gives channels of 10.962 um. With margins of 0.864 um the top is 4 x 138.51 + 3 x 10.962 + 2 x 0.864 = 588.654 um wide. It is 193.32 um high: the slices on a 2.16 um margin, a band of 48.6 um and 2.16 um above. This die of 113,799 um2 is the sign-off goal on the top's area.

The band above the slices holds ingress, hash and drop return at the west end, the dispatch and result registers above each slice, class state and calendar in the middle, the descriptor store beside the calendar, and the dequeue skid buffer at the east end. The twelve macros (8.36 x 33.6 um each) stand along the band's north edge in mirrored pairs, with the pins of each pair facing a 16.2 um channel. Pairs stand one site apart, since 10 nm between two register files' M4 rails breaks the spacing rule, and V4 is blocked over each pin column, because a via dropped onto a pin has an M4 pad that reaches the supply rail 24 nm inside the macro. The band is 48.6 um high, the macro height plus 15 um of rows for the dispatch and result registers and the routes to the slice pins. Its size is set by the macros and the slice row more than by cell area.

Pins are placed by interface: the descriptor and drop links on the west edge, the dequeue link on the east edge, the register port with ``mgmt_clk`` and ``mgmt_rst_n`` on the south edge, and ``clk``, ``rst_n`` and scan on the north edge, with ``clk`` at the centre.

Power grid
~~~~~~~~~~

The slices use M1 to M5 and have their supply pins on M5. The top routes signals on M1 to M7 and keeps M8 and M9 for supplies. The top's M6 straps join each slice's M5 straps. Supplies enter from bumps on a 50 um pitch, and each bump is modeled as feed points across a 16 um pad on the M9 straps.

The specification allows a static drop of 3% per rail, which is 21 mV of the 0.7 V supply. Because the drops of the two levels add, it is split between the slice and the top. Release 1.0 was signed off with 0.5% (3.5 mV) inside the slice and 2.5% (17.5 mV) at the top. The macros alone dissipate 4 x 4 x 5 mW = 80 mW in the slices and 12 x 3 mW = 36 mW at the top, 116 mW in all (166 mA at 0.7 V) over about 0.1 mm2, which is 1.2 W/mm2 before any logic power. The sign-off notes for the kit give 2.7% of drop at 1.6 W/mm2 with one feed point per bump, against 1.3% with feed points across the pad, which is why the pad is modeled. The first split was 1% and 2%. With the routed slice at 0.27%, it was moved to 0.5% and 2.5% at the RTL freeze.

After release 1.0 the slice's share is 0.3% (2.1 mV), its measured 0.27% frozen and after the kit-update ECO alike (release 1.0 run). The slice is reused unchanged, so the share that it does not use goes to the 16-class top ``otm_top16``, which may drop 2.7% (18.9 mV): the 4-class top reads 2.28% on VSS, and the larger class table adds cell power over the same grid (section Derivative: 16 classes). The 4-class top keeps its 2.5% as released, and 0.3% + 2.5% stays within 3%.

Timing budgets
--------------

Setup is checked at SS, 0.63 V, 100 C and hold at SS and FF, with 5% OCV, a setup uncertainty of 40 ps and a hold uncertainty of 10 ps. The SRAM macros have only typical views and carry a 10% derate. Port delays count from the mean clock arrival at the port registers, so clock insertion does not consume a port budget.

Port budgets
~~~~~~~~~~~~

Each link's budget is the share of its period that logic outside the block may use, in and out alike. The rest, less the setup uncertainty, is the block's.

=====================  ==========  =======  =============  ============  ==================
Interface              Clock       Outside  Outside (ps)   Inside (ps)   Less 40 ps (ps)
=====================  ==========  =======  =============  ============  ==================
descriptor link        clk         45%      562.5          687.5         647.5
drop link              clk         40%      500            750           710
dequeue link           clk         65%      812.5          437.5         397.5
register port          mgmt_clk    50%      2,500          2,500         2,460
scan, in shift         10 ns       50%      5,000          5,000         4,960
=====================  ==========  =======  =============  ============  ==================

The dequeue link leaves about 440 ps inside the block, because the buffer reader uses ``deq_data`` in the same cycle across the packet memory. ``deq_data`` and ``deq_valid`` therefore come straight from flops placed at the east edge, so the inside path is a clock-to-output and a short wire. ``deq_ready`` feeds only the skid buffer's enable. The drop link is built the same way. On the descriptor link ``desc_data`` goes straight into flops, and ``desc_ready`` passes through only the reset gating and registered terms.

Slice boundary budgets
~~~~~~~~~~~~~~~~~~~~~~

The slice's pins are timed alone when it is hardened, so each gets an input or output delay taken from the top's side of the crossing. At SS with the 5% derate we count 68 ps for a register's clock-to-output, 60 ps for each BUFx4 stage on M4 and M5 across the band, 30 ps of skew between band and slice registers and 31 ps of setup. Of the 1,210 ps left after the setup uncertainty, what both sides leave spare is split evenly and rounded to a share of the period.

=============  ===========================================  ============  ===========  ==========  ================
Pins           Top side                                     Outside (ps)  Inside (ps)  Spare (ps)  Given
=============  ===========================================  ============  ===========  ==========  ================
``enq_*``      dispatch register, two stages, skew          218           91           901         625 ps (50%)
``res_*``      two stages, skew, result register setup      181           128          901         625 ps (50%)
``enq_ready``  three stages, AND of four, skew, setup       301           128          781         687.5 ps (55%)
``cfg_*``      time base and CONFIG, three stages, skew     278           431          501         500 ps (40%)
``rst_n``      one register for four slices, four stages    338           261          611         625 ps (50%)
=============  ===========================================  ============  ===========  ==========  ================

The inside figure of ``cfg_*`` allows for the ager's idle test (a subtract, the window shift and a compare), and that of ``rst_n`` for a reset tree to every register of the slice. The outside figure of ``rst_n`` counts the register alone. Since the slices' reset is also gated with the core reset (section Clocks and resets), the path from the core reset synchronizer through the AND gate must fit the same 625 ps. The sign-off run of the top with the gate, which times the slices by their timing views, ended with +56.7 ps of setup over all paths at SS, these among them (runs/, closure of both levels). The sign-off configuration of the slice holds its pins to these budgets.

Inside the block the slice boundary is registered on both sides. The dispatch register (pipeline cycle 2) sits in the band directly above its slice and the slice registers its input in cycle 3, and the slice's result register (cycle 8) is registered again in the band (cycle 9). Each crossing is therefore a flop, a wire of a few tens of microns and a flop.

Size
----

The plan's estimate was about 22,000 cells per slice and 15,000 at the top, 103,000 in all with ``CLASSES`` at 8. The first synthesis (runs/, first synthesis) gave 20,876 cells for the slice, close to the estimate, but 41,281 for the top at ``CLASSES`` 8. The top carries about 31,000 cells that do not depend on ``CLASSES`` (the calendar and store logic, the 104-input Toeplitz hash, dispatch and the drop FIFO), and each class adds about 1,300:

========  ==========  ======================
CLASSES   Top cells   Total with four slices
========  ==========  ======================
4         36,059      119,563
8         41,281      124,785
12        46,130      129,634
16        51,584      135,088
========  ==========  ======================

``CLASSES`` is therefore set to 4, the accepted value that comes nearest both the top's estimate and the 103,000 total. The plan's top estimate did not count the calendar's look-ahead and the store's link staging that the design review's calendar findings call for, nor the per-bank free list that finding R13 added.

The synthesis of the frozen RTL at ``CLASSES`` 4 gives 44,561 standard cells at the top, 7,514 of them registers, which is about three times the plan's 15,000. Charging each gate to the registers and macros it feeds, the class state takes about 8,200 cells, the calendar with its 512-flop occupancy map and look-ahead 8,000, the store's link staging and read forwarding 5,100, the keyed Toeplitz hash 4,800, dispatch 3,700, and the free list and the core-side registers 3,300 each. The sign-off limits now plan 90,000 cells for the top, up from 30,000, and keep 44,000 for the slice.

SLVT cells may be at most 25% of the cells at each level (10.7% in the slice and 6.8% at the top in the first synthesis).

Throughput figures
------------------

The workload run prints two figures, and both must reach 1000:

- ``FIGURE enqueue_per_kcycle N``, the descriptors accepted per 1,000 cycles while ``desc_valid`` is held high.
- ``FIGURE dequeue_per_kcycle N``, the descriptors sent per 1,000 cycles while an eligible descriptor waits and ``deq_ready`` is high.

Only runs with sustained traffic print them. The workload run also gives the activity for power analysis.

Derivative: 16 classes
----------------------

``otm_top16`` is the top with ``CLASSES`` at 16 for line cards that need more classes of service. It is the same source as ``otm_top`` compiled with the define ``OTM_TOP16``, which names the module ``otm_top16`` so that its hardened cell and views cannot be taken for the 4-class top. Ports, clocks, modes and port prefixes are those of ``otm_top``. The slice is the released ``otm_slice`` after its kit-update ECO, reused through the views that its sign-off judged, and is not implemented again. The derivative is built on the updated kit from synthesis on: synthesis reads the updated Liberty and never uses a banned cell, and placement, repair and routing use the updated Liberty, router RC and extraction rules of ``make kit``. Its limits are the top's, with a cell ceiling of 120,000 and a drop share of 2.7% (section Power grid).

Every RTL change for the derivative is switched by ``CLASSES`` or by the define, and the 4-class netlists of ``otm_top`` and ``otm_slice`` synthesize byte for byte as at release 1.0. The class arithmetic keeps its units at 16 classes (sections Arithmetic and Class state).

Size
~~~~

Synthesis on the updated kit gives 65,702 standard cells at the top, 10,570 of them registers, against the plan's 60,400 and the ceiling of 120,000. The 4-class top has 44,783, so each class above four adds about 1,740 cells, against about 1,300 in the first synthesis (section Size). SLVT cells are 8.2% of the cells. The synthesis power estimate (inputs toggling 0.1 times a period, no clock tree) rises from 69.8 to 76.7 mW, 9.9% more, against the plan's first guess of 35%.

Band
~~~~

The floorplan is the 4-class top's: the same width and slice row, the register files along the band's north edge, and every pin on its side. Only the band's height was left to the trial. It was judged at global route by the band's usage per layer (``make band-usage-top16``), against the 4-class top, whose band routed with no violation at the first attempt. The band grows only in whole 2.16 um steps, so that the register files' M4 pins stay on their tracks.

=============  ===========  ========  ====  ====  ====  ====  ====  ====
Band           Level        Overflow  M2    M3    M4    M5    M6    M7
=============  ===========  ========  ====  ====  ====  ====  ====  ====
48.6 um        4 classes    1,231     33.5  35.1  41.1  18.4  34.3  11.2
48.6 um        16 classes   14,765    50.4  59.9  59.7  37.8  49.8  25.0
59.4 um (+5)   16 classes   7,400     42.1  47.1  49.6  28.1  41.7  18.1
65.88 um (+8)  16 classes   1,557     34.6  36.7  41.5  18.9  33.9  11.4
68.04 um (+9)  16 classes   870       31.7  32.8  38.3  15.9  30.5   9.3
70.2 um (+10)  16 classes   1,498     30.5  32.3  36.7  16.1  28.8   9.6
=============  ===========  ========  ====  ====  ====  ====  ====  ====

Usage is in percent of the band's tracks, and overflow in tracks over the die. At 48.6 um the class table's selection logic crowds M2 to M4 over slice 1, where the worst column reached 106% on M3. Nine steps is the least growth at which every layer is at or below the 4-class figure, so the band is 68.04 um high. The placer puts the class table by the data flow over slice 1 and the west of slice 2 (its registers span x = 121 to 346 um, mean 218 um), between the VSS bumps of the band's south rows and the new row above it. Holding the class registers in a region did not help: in the south half of the band over slices 1 and 2 it parted them from their logic and the global route overflowed sevenfold, and over the full band height repair at placement stood at -8 ns when it was stopped.

Supply grid and timing
~~~~~~~~~~~~~~~~~~~~~~

The grid is the 4-class top's, with every strap already at the deck's widest (section Power grid). The taller die carries one more row of VSS bumps, at y = 200 um over the band, because each rail's bumps stand on a 50 um grid. On the routed trial the sign-off drop check reads 2.03% on VDD and 1.74% on VSS against 2.7%, with 76.4 mW in the top's own cells on the workload (71.4 mW at 4 classes). The register files now stand about 20 um from the VDD bumps at y = 175 um, which costs VDD 0.27 points, and the next VDD row at y = 225 um lies beyond the die. The class parameters' clocks are therefore not gated.

The two one-cycle class loops meet at 16 classes without selecting their operands a cycle ahead: the visit path has +146.3 ps at placement and +27.8 ps at global route, and the cycle-10 finish-time update +103.9 and +38.0 ps. The trial's placement has +66.4 ps of setup at SS and +34.5 and +3.0 ps of hold at SS and FF, and on the routed trial the sign-off timing check passes with +27.3 ps of setup and +7.8 ps of hold (runs/, 16-class trial).

Outline and freeze
~~~~~~~~~~~~~~~~~~

``otm_top16`` is 588.654 x 212.76 um (125,242 um2): the slice row on its 2.16 um margin, the band of 68.04 um and 2.16 um above it. This outline is the derivative's goal on die area from its freeze on, and its locked limits hold it as ``die_area_um2`` at most 125,243 um2. The derivative's freeze is the RTL of this release line with the class arithmetic of section Class state, the outline above, and the band usage and placed timing of the trial (runs/, 16-class trial).

Scan and band targets
~~~~~~~~~~~~~~~~~~~~~

The chains are those of ``otm_top``. At 16 classes the band holds 2,619 scan flops on each ``clk`` chain, so chains 0 to 3 hold 7,903 to 7,907 flops with the slices, and chain 4 holds the same 82 ``mgmt_clk`` flops. The band's utilization, cells, taps and register files over its area, must stay at or below the 4-class top's routed band, 39.6%, because the band's height was chosen to give its wires the 4-class top's room. The channels stay at 10.962 um.

Kit update
----------

After sign-off the foundry changes the kit in two ways. SLVT sequential cells and the weakest AND-OR-invert and OR-AND-invert cells of every Vt are banned, and the capacitance per unit length of M1 to M4 rises by 10%, both in the extraction rules and in the router's layer RC. We apply both changes by script to the installed kit, and ``make kit`` writes the updated kit into the build folder. None of its files are committed. The ECO on the frozen layouts must leave no banned instance at either level, move no macro or pin, and still meet every target of this specification.

Banned cells
~~~~~~~~~~~~

A cell is sequential by its Liberty groups, not by its name. We take the stricter reading of "every SLVT flop":

- flip-flops are the cells with an ``ff`` or ``ff_bank`` group, so scan flops, the flop with asynchronous set and reset, negative-edge flops and the multi-bit flops are included;
- latches (``DLL``, ``DHL``) are banned too, because the design has one SLVT latch (a lockup latch at the top) and its LVT twin has the same size;
- clock gates (``ICG``) are banned too. Each slice has 22 SLVT clock gates, all in its clock tree. Swapped in place for their LVT twins alone, they cost the slice 2.9 ps of setup and 2.7 ps of hold at SS and nothing at FF, and they need no new placement or routing, so the stricter reading costs little.

The AOI and OAI rule is applied to each function in each Vt (LVT, RVT, SLVT and SRAM). The drive is read from the name's suffix, in the order xp25 < xp33 < xp5 < xp67 < x1 < x2, and the lowest drive that the kit offers for the function is banned. AOI21xp33 is therefore banned and AOI21xp5 is not. Twenty functions are offered at one drive only and are banned outright: AOI222, AOI311, AOI32, AOI321, AOI322, AOI33, AOI331, AOI332, AOI333, OAI211, OAI221, OAI222, OAI311, OAI32, OAI321, OAI322, OAI33, OAI331, OAI332 and OAI333. The compound cells A2O1A1I, A2O1A1O1I and O2A1O1I are AND-OR-AND and OR-AND-OR inverters, so they are not covered by the rule (the top uses 35 of them).

================  ====  ====  ====  ====  =====
Rule              LVT   RVT   SLVT  SRAM  Cells
================  ====  ====  ====  ====  =====
SLVT flip-flops                 26          26
SLVT latches                     6           6
SLVT clock gates                10          10
weakest AOI        14    14     14    14    56
weakest OAI        14    14     14    14    56
all                28    28     70    28   154
================  ====  ====  ====  ====  =====

The banned cells stay in the Liberty files with ``dont_use : true``, so the frozen netlists still read. Each banned cell has a replacement. An SLVT sequential cell takes its LVT twin, which has the same size, so it is swapped in place. A weakest AOI or OAI cell takes the next drive of the same function and Vt. That cell has the same width for AOI21, AOI22, OAI21 and OAI22, but is wider for AOI211, AOI221, AOI31 and OAI31, so those instances must be legalized. The functions offered at one drive only have no replacement and must be rebuilt from other cells.

The layout flow already keeps the ``xp`` drives out of its repairs, so the banned AOI and OAI instances come from synthesis alone. The counts of banned instances in the frozen layouts are given in the run record of the ECO.

Capacitance
~~~~~~~~~~~

In the extraction rules, each row of a capacitance table gives the spacing, the coupling to neighbours on the table's own layer, the fringe to the planes above and below (or to the diagonal neighbour) and the resistance. We scale the coupling by 1.10 when the table's own layer is M1 to M4, and the fringe when the own layer or the plane below is one of them. A capacitance between M4 and M5 is thus raised both where M4 is the wire (the M4 under M5 tables) and where M5 is the wire over M4 (the M5 over M4 tables), so that both views of the same field agree. Where an upper wire lies between M1-M4 below and a layer above M4, the whole fringe term is scaled, because the rules do not split it. Tables of wires on M5 and above over the substrate or under higher layers, and all resistance tables, are unchanged. In all, 2,214 values in 154 tables are scaled: 86 tables of M1 to M4 wires and 68 of wires above M4 over M1 to M4.

In the router's layer RC, the capacitance of M1 to M4 is multiplied by 1.10. The kit gives M1 a placeholder capacitance of 1e-10, which stays negligible.

Averaged wire RC
~~~~~~~~~~~~~~~~

Placement and repair before routing estimate wires with one averaged RC for signal nets and one for clock nets. We keep the kit's averaged resistance and scale its capacitance by the rise that the routed layer mix gives: the ratio of the sum of length times capacitance per layer after the update to the same sum before it. The lengths are those of the routed layouts that ``make kit`` reads, with the slice counted four times. The table gives the figures on the layouts of the first full pass.

=======  ===================================================  ======  ==============================
Nets     Routed length by layer                               Ratio   Capacitance (kit, updated)
=======  ===================================================  ======  ==============================
signal   M2 16.2%, M3 26.6%, M4 25.6%, M5 18.7%, M6 10.0%,    1.069   1.73323e-01, 1.85265e-01
         M7 2.8%
clock    M2 10.2%, M3 23.1%, M4 38.8%, M5 22.7%, M6 3.9%,     1.073   1.44549e-01, 1.55076e-01
         M7 1.3%
=======  ===================================================  ======  ==============================

The flow sets the clock estimate from M5 before the tree is built (``set_wire_rc -clock -layer M5``). That follows M5's layer RC, which does not change, so no flow script needs a new value. If the estimate is ever moved to a layer from M1 to M4, it takes the new value with it.

Protocol models
---------------

Two Murphi models are run by ``make model`` outside CI, in 2 min 26 s on at most two threads. Each model also runs with single design choices reverted, and each of those must give its own counterexample, which shows that the checks can fail.

========================  ===========  ===========  ========  =================
Model                     States       Rules fired  Time      Result
========================  ===========  ===========  ========  =================
Register port             280          748          < 1 s     no error
Slice pipeline            431,635      1,156,515    30 s      no error
========================  ===========  ===========  ========  =================

The variants run on one thread without optimization, which keeps their search order fixed and saves compile time, so their times are not comparable with those above.

==========================================  ===============================================  =======  =====
Choice reverted                             Counterexample                                   States   Time
==========================================  ===============================================  =======  =====
Port records ``reg_req`` low after reset    access started without a live request            259      < 1 s
Management reset asynchronous in ``clk``    access started during the management reset       53       < 1 s
``clk`` side of the port not on ``rst_n``   acknowledge dropped while the request is high    84       < 1 s
Stage 4 captures stage 8                    stage 5 has no word                              4,948    1 s
Stage 4 captures stage 9                    stage 5 has no word                              8,295    2 s
Stage 6 takes the word two cycles ahead     stage 6 sees a stale word                        2,827    < 1 s
Operations 1 and 2 ahead keep the read      read decided in stage 3 disagrees with stage 4   161      < 1 s
Ager's term in the stage 3 read decision    read decided in stage 3 disagrees with stage 4   262      < 1 s
Queue hold from stage 3                     read decided in stage 3 disagrees with stage 4   8,151    2 s
Requests match the ager's entry             two queue entries for one set                    58       < 1 s
Visit waits while its set is queued         two queue entries for one set                    25,870   9 s
Visit waits while stage 4 reads the bank    two reads of the bank in one cycle               37       < 1 s
Credit counts stages 3 and 4                write queue overflow                             7,344    3 s
Injected visit waits for the credit         write queue overflow                             7,323    3 s
==========================================  ===============================================  =======  =====

Register port model
  The four-phase handshake as levels exchanged between ``mgmt_clk`` and ``clk`` with arbitrary delays, with accesses that finish at once and table operations that take several cycles, and each reset applied alone any number of times. It checks that an access completes at most once, that ``reg_ack`` rises only for a live request performed exactly once and never falls while ``reg_req`` is high, that no access starts while ``mgmt_rst_n`` is low, that no abandoned request is started, and that the port returns to idle and serves a request once resets stop.

Slice pipeline model
  The slice RTL cycle by cycle through stages 3 to 9 and the ager's lane, on one bank with two sets. The write queue is the built one. Its 16 shared entries and the ager's own entry hold at most one entry for a set, and a later word replaces the earlier one. One entry drains a cycle into a bank that is not read, never while a request on its set is in stages 3 to 9, and the ager's entry goes first. ``enq_ready`` counts the entries in use, those that requests in stages 3 and 4 may still take and the request on the pins, and a request reaches the pins four cycles after ``enq_ready``. Stage 3 decides the read from the queue, stages 6 to 9 and the lane's stages 6 to 9. Stage 4 captures the words of stages 8 and 9, of the lane there and of the queue, stages 5 and 6 take the word of stage 8 or of the lane there, and stage 7 takes the word one cycle ahead.

  Packets, table writes and the removals of an injected ager visit reach stage 7 on either set in any cycle that the credit allows. A lane visit starts in any cycle that the built start rule allows and may remove or refresh a valid way, and an overdue visit may enter stage 3 in any cycle that the pins cannot use while the credit leaves room. Requests to other sets of the bank fill the queue, each taking a new entry and reading the bank. They run only while the two sets have no request in flight and no pool entry, so that the fill and the words are not explored together. A pool drain of the two sets may be held back in any cycle, which stands for another set's entry that drains first.

  Stages 5, 6 and 7 and the lane's stage 7 must see the table state in dispatch order, which covers freshness, per-flow order and an ager that neither loses nor resurrects an entry. Stage 5 sees the state after every operation at least three cycles ahead, as early drop needs, and stage 6 after those two ahead. After every cycle the newest copy of each set must equal that state. The read decided in stage 3 must equal the compare in stage 4, and stage 5 must always have a word. The bank takes one read a cycle, a set has at most one entry, a push finds its entry held and not being loaded by the ager, every entry in use holds a word or will receive one, and the pool never overflows. As a liveness property, ``enq_ready`` can always rise again. Every check was seen to fail once, in a variant or on a model changed by hand.

The modelling settled these points:

- Operations one and two cycles ahead must leave the bank read on, since stage 5 needs the word from before them and nothing else brings it.
- Stage 4 must capture the words of stages 8 and 9, and stage 6 must take the word two cycles ahead. Without any one of them, a packet four, five or two cycles behind another of its flow misses that update.
- The queue must hold an entry from the request's stage 3. Otherwise the ager's word can drain between the read decision and the capture of a packet that follows the visit by six cycles.
- Requests must match the ager's own entry, and a visit must wait while its set has a pool entry and while stage 4 reads the bank in the next cycle. Otherwise a set gets two entries or the bank two reads in one cycle.
- The credit must count the entries that requests in stages 3 and 4 may still take, and an injected visit must pass the credit test as well. Without either, 17 requests to new sets of one bank at line rate overflow the 16 entries. With both, the pool fills to exactly 16.
- The ager's term in the stage 3 read decision only saves a bank read, because stage 4 captures the lane's word anyway.
- The start rule's compare with stages 5 to 9 never decides, because a request there holds its set's pool entry or the ager's entry, and either blocks the start. Without that compare the model reaches the same 431,635 states.
- The register port records on ``mgmt_clk`` whether ``reg_req`` was low since ``mgmt_rst_n`` was asserted, and passes a request on only after that, so a request abandoned by a management reset is never performed.
- The management reset is asserted asynchronously in the ``clk`` domain and released there after the port logic.
- The ``clk`` side of the handshake is not reset by ``rst_n``. An access that completed before a core reset is still acknowledged, and its write is lost with the rest of the configuration, so the master must wait for ``STATUS.ready`` and write its settings again.

What the models leave out:

- Register values and read data, both resets together, power-up, cycle counts and metastability beyond an arbitrary delay. The model assumes that every level of ``reg_req`` lasts at least one ``mgmt_clk`` period and that the ``clk`` side reacts to the management reset within one edge. These are timing facts for the crossing review.
- In the slice model, more than three requests on the two sets in stages 3 to 9 and a second way per set, both cut for run time. With two ways the words alone passed 1.3 million states in four minutes without finishing. It also leaves out more than one version bit per way, drops and table reads, which write the word back unchanged, the fields and their arithmetic, the other three banks and the table clear.
- The ager's schedule, its request for an empty slot and its three-cycle pause after an injection. Visits and injections come in any cycle that the rules above allow instead.
- The drain order by entry index. The model drains the older of the two sets' entries and lets any pool drain be held back instead, and requests to other sets never meet requests on the two sets.
- The top's two empty cycles after a table operation. Table writes may come in any cycle instead, so the model also covers their absence.

Each counterexample is a testbench case:

=====  ==================================================  ==============================
Case   Stimulus (cycles from the request on the slice      Expected
       pins)
=====  ==================================================  ==============================
M1     Packets P1 and P2 of one flow at cycles 0 and d,    P2 sees the finish time and
       for d of 1, 2, 4 and 5, nothing else on the set     rate estimate left by P1
M2     An ager visit to a set starts at cycle 0, and a     The packet sees the aged entry
       packet in that set is on the pins at cycle 0        and pushes into the ager's
                                                           entry
M3     As M2 with the packet at cycle 2                    The packet sees the aged entry
                                                           and the bank is not read for it
M4     As M2 with the packet at cycle 6, nothing else in   The packet sees the aged entry
       the bank
M5     A packet in a set at cycle 0 whose word is still    The visit starts only after the
       queued at cycle 8, when the set's visit is due      word has drained, and the visit
       and a second packet of the flow arrives             and the second packet see the
                                                           first packet's update
M6     A request to another set of the bank at cycle 0,    The visit starts a cycle later,
       and a visit due at cycle 1                          and the bank is read once a
                                                           cycle
M7     Requests to 17 or more new sets of one bank in      ``enq_ready`` falls so that at
       consecutive cycles, with and without an overdue     most 16 entries are used, and
       visit                                               every word reaches the bank
M8     ``reg_req`` high, then ``mgmt_rst_n`` low for two   No register changes and
       ``mgmt_clk`` cycles, ``reg_req`` held high four     ``reg_ack`` stays low until the
       cycles after the release, then lowered              next request
M9     ``mgmt_rst_n`` asserted at each ``clk`` phase       The write is performed at most
       between ``reg_req`` rising and ``reg_ack``          two ``clk`` edges after
       rising                                              ``mgmt_rst_n`` falls, or never;
                                                           ``reg_ack`` stays low
M10    ``rst_n`` asserted in the cycle after ``reg_ack``   ``reg_ack`` stays high until
       rises, with ``reg_req`` still high                  ``reg_req`` falls, and the
                                                           access is not repeated
=====  ==================================================  ==============================

M1 is covered by the forwarding run (distances 1 to 6), and M7 without a visit by the burst into one bank of the backpressure run. The eviction run sends packets that meet ager visits at several distances, but no case there is aimed at the cycles of M2 to M6. M8, M9 and M10 are cases of the resets run.

For M9 the run raises a write to ``FT_DATA_HI`` with the ``mgmt_clk`` edge that takes it placed 0.1 to 0.3 ns after a ``clk`` edge. It then asserts ``mgmt_rst_n`` 0.37 of a ``clk`` period after one ``clk`` edge, counted from the rise of ``reg_req``, for each edge in turn until ``reg_ack`` rises. At ``mgmt_clk`` 5.03 ns these are edges 1 to 15. The request and the management reset each reach the core side through two ``clk`` flops, so the write is performed exactly when the reset comes after the first ``clk`` edge that samples the request (edge 5), and never when it comes before. The run checks ``FT_DATA_HI`` against that rule at every edge and checks that ``reg_ack`` stays low. Edges 1 to 4 leave the register at 0, and edges 5 to 15 leave the new value.

For resets after edges 5 and 6 the write lands two and one ``clk`` edges after ``mgmt_rst_n`` has fallen, within the bound that the table gives, because the ``clk`` side had sampled the request before the management reset reached it. The model leaves this out by assuming that the ``clk`` side reacts within one edge, and the two edges are a timing fact for the crossing review.

For M10 the run asserts ``rst_n`` 0.37 of a ``clk`` period after the first ``clk`` edge that follows the rise of ``reg_ack``. It holds ``reg_req`` for 1, 4 and 16 ``mgmt_clk`` cycles, all within the clear. ``reg_ack`` must stay high at every sample until ``reg_req`` falls, then fall and not rise again, and ``FT_DATA_HI`` must read 0 after the clear, because the write is lost with the configuration.

With the plusarg ``+hold_past_clear``, which the sign-off runs set, the resets run also holds ``reg_req`` 120 ``mgmt_clk`` cycles, past the end of the clear, and ``FT_DATA_HI`` must still read 0, because the ``clk`` side of the handshake is not reset by ``rst_n`` and the request is not performed again. A further case of the resets run repeats this with ``reg_req`` held 130 ``mgmt_clk`` cycles after ``reg_ack``, and cuts a read of ``ID`` by a core reset at each of several ``clk`` edges after ``reg_req`` rises, expecting one acknowledge with 0x4F544D01 whether the ``clk`` side performed the read before the reset or performs it after the clear.

Each new case was seen to fail once with a planted fault. M9 fails when the management reset reaches ``clk`` through a plain two-flop synchronizer, which performs the write for a reset between the ``mgmt_clk`` edge that takes the request and the first ``clk`` edge that samples it (edge 4). M10 fails when the core reset clears the ``clk`` side of the handshake again, which performs the request still high after the clear a second time. A port that lowers ``reg_ack`` as the synchronized done falls, the fault planted for M10 before, changes no port since that side left the core reset, because done then falls only after ``reg_req`` has.

Testbench at 16 classes
~~~~~~~~~~~~~~~~~~~~~~~

The bench reads the class count from ``R_AVG`` at the start of each run, so the same twelve runs check ``otm_top`` at 4 classes and ``otm_top16`` at 16 (``make tb-run TB_TOP16=1``, and the bench check of ``otm_top16``'s sign-off configuration). Every run passes at both, and at 16 classes the workload's best-effort flows spread over classes 2 to 15 with 1000 descriptors per 1,000 cycles in and out.

At 16 classes every code of the 4-bit class field is a valid class, so drop reason 1 (class invalid) cannot occur and its ``DROPS`` counter stays 0. The ingress check ``class < CLASSES`` is then constant, and its drop arm can be reached only below 16 classes. The coverage check does not count that arm at 16 classes, because a constant switches it off, and the bench sends class-invalid descriptors only below 16 classes. A mutant inside that arm, such as a bit of the reason code it sets, changes no output at 16 classes, and the mutants check replaces it once a proof shows that. A mutant of the condition itself drops valid classes and is caught like any other. None of the 16-class draw fell in the check. Reasons 2 to 7 all occur in the runs at 16 classes (runs/, testbench at 16 classes).

Cases that park entries in the flow table by register writes put them on a spare class: ``CLASSES`` where the field has room for it, and class 15 at 16 classes, which those runs send no traffic to. The model counts table writes as the interface specification gives (section Flow table), so N_x of every class is checked exactly after them. At 16 classes the eviction run's new flow evicts an entry parked on class 15, and at both class counts the wrap run ages an unpinned entry written on class 0 and reads that class's ``FLOWS`` at the end. ``FLOWS`` goes unchecked only after a load of ``TIME``, because the ager may then remove flows that the model does not see.

The early_drop run begins with one case that sends the same traffic at the same cycles after T0 at any class count. A guaranteed stream of 64 bytes every 8 cycles holds R_x of class 1 at 64, parked descriptors hold P_x at 64 and then at 16, and 57 best-effort flows at r = 128 with the stream and the parked flows give N_x = 64, the design review's example. The window boundary that sets r and the start of the stream are fixed at 1,024 and 1,432 cycles after T0, so the latency of the register accesses before them does not move the traffic. The 114 keep and drop decisions must equal one pattern at 4 and 16 classes (57 and 30 of 57 dropped). With R_x taken from A_x over 2 x ``CLASSES`` cycles, the same case drops 25 and 5 of 57 at 16 classes and fails.
