Oswestry-TM interface
=====================

Oswestry-TM takes packet descriptors from the classifier, assigns each one a departure time in a 512-slot calendar or drops it, and sends descriptors to the egress buffer reader when their slot comes up. This note gives what is seen at every port and register, precisely enough to build a reference model from. The internal structure is in the specification; only the slice boundary is repeated here, because the slice is hardened and integrated as a block.

Conventions
-----------

- Cycle numbers count rising edges of ``clk``. A value "in cycle c" is what a register holds between edge c and edge c+1.
- A transfer on a valid/ready link happens in cycle c when valid and ready are both high in cycle c.
- Cycle 0 (T0) is the first cycle after a core reset in which ``desc_ready`` is high. All schedules below count from it.
- A descriptor accepted in cycle a is in pipeline cycle k in cycle a+1+k.
- Times are in ticks of 1/16 cycle, kept modulo 2^26. ``wrap(x)`` means x modulo 2^26.
- ``later(x, y)`` is x if ``wrap(x - y) < 2^25``, else y. "x is ahead of y" means ``wrap(x - y)`` is neither 0 nor 2^25 or more.

Clocks and resets
-----------------

.. csv-table::
   :header: Port, Period, Notes
   :widths: 15, 10, 60

   ``clk``, 1.25 ns, "core clock, all links and the slices"
   ``mgmt_clk``, 5 ns or longer, "register port only, any ratio to ``clk``. It may stop while ``reg_req`` and ``reg_ack`` are low, and the core is unaffected."
   ``rst_n``, --, "core reset, active low, asserted asynchronously, released through a two-stage synchronizer on ``clk``"
   ``mgmt_rst_n``, --, "register port reset, active low, released through a two-stage synchronizer on ``mgmt_clk``"

In scan shift mode (``scan_en`` high) both clocks run at 10 ns.

Top ports
---------

=====================  ===  =====  ===========  ============================================
Port                   Dir  Width  Clock        Function
=====================  ===  =====  ===========  ============================================
``desc_valid``         in   1      clk          descriptor offered
``desc_ready``         out  1      clk          descriptor accepted when high with valid
``desc_data``          in   160    clk          descriptor, layout below
``drop_valid``         out  1      clk          drop notice offered
``drop_ready``         in   1      clk          drop notice taken
``drop_handle``        out  24     clk          buffer handle of the dropped descriptor
``deq_valid``          out  1      clk          dequeue word offered
``deq_ready``          in   1      clk          dequeue word taken
``deq_data``           out  64     clk          dequeue word, layout below
``reg_req``            in   1      mgmt_clk     register request
``reg_ack``            out  1      mgmt_clk     register acknowledge
``reg_write``          in   1      mgmt_clk     1 for a write
``reg_addr``           in   12     mgmt_clk     word address
``reg_wdata``          in   32     mgmt_clk     write data
``reg_rdata``          out  32     mgmt_clk     read data, valid while ``reg_ack`` is high
``scan_en``            in   1      --           scan shift enable, 0 in functional mode
``scan_in``            in   5      --           chains 0 to 3 on clk, chain 4 on mgmt_clk
``scan_out``           out  5      --           chain outputs; 0 in the RTL
=====================  ===  =====  ===========  ============================================

Both valid/ready links follow the usual rules: a source that raises valid holds it and its data until the transfer. ``deq_data`` and ``drop_handle`` come straight from flops. ``deq_ready`` and ``drop_ready`` feed only their skid buffers.

Descriptor
----------

===========  =====  ===================================================
Bits         Width  Field
===========  =====  ===================================================
103:72       32     source address
71:40        32     destination address
39:24        16     source port
23:8         16     destination port
7:0          8      protocol
127:104      24     buffer handle
141:128      14     length in bytes
145:142      4      class
146          1      guaranteed (1) or best effort (0)
159:147      13     ignored
===========  =====  ===================================================

Bits 103:0 form the 5-tuple that identifies the flow, together with the class and the guaranteed flag.

``desc_ready`` is low while the core reset is asserted (it falls combinationally with ``rst_n``), during the table clear that follows it, while any slice cannot take requests, while the drop path has no room for every descriptor in flight, in the cycle after one in which a bank of the descriptor store holds two link writes waiting for a free cycle, or takes its second, and for three cycles for each management table operation, so that no descriptor is dispatched to a slice in the two cycles after the operation. Once accepted, a descriptor is never stalled: it is either written into the calendar or dropped, in pipeline cycle 12, which is within the 16-cycle bound.

Each descriptor writes the descriptor store twice, its payload in pipeline cycle 1 and, when it is appended behind another, the link into the slot's old tail in pipeline cycle 12. A link that meets a payload in its bank waits for the bank's next free cycle. The store term never lowers ``desc_ready`` while every store index can be handed out from a bank that holds no waiting link and takes no payload in that or the next cycle, because no bank then holds two waiting links. Otherwise a payload can meet a link in a bank that already holds one, and ``desc_ready`` is low in the next cycle. With every free index in one bank and a burst into one slot, a payload and a link fall in that bank in every cycle, and ``desc_ready`` is low about every second cycle (485 descriptors taken per 1,000 cycles in the testbench's quota run).

Drop reasons
------------

Every accepted descriptor is either admitted or dropped with exactly one reason, the first that applies in the table's order, except that a best-effort descriptor is tested for early drop (7) before the horizon (6), because its horizon test is made at the top after the slice. Each reason has a counter.

====  ==============  ===============================================================
Code  Name            Condition
====  ==============  ===============================================================
1     class invalid   class is ``CLASSES`` or more
2     length zero     length is 0
3     store full      no free store index in pipeline cycle 0
4     over quota      best effort, and the class's store count, this descriptor
                      included, exceeds the class's ``QUOTA`` (in pipeline cycle 1)
5     table full      the flow is absent, and both ways of its set are valid and
                      neither can be evicted
6     horizon         the departure time is 511 slots or more past the walk
7     early drop      best effort, decided by the early-drop rule below
====  ==============  ===============================================================

A descriptor dropped for reasons 1 to 5 or 7 changes no flow entry. A guaranteed descriptor dropped for reason 6 changes no flow entry. A best-effort descriptor dropped for reason 6 has already updated its flow entry (the rate estimate), because that test is made at the top after the slice.

Drop notices leave on the drop link in acceptance order, carrying the buffer handle. The drop FIFO holds 32 notices.

Dequeue word
------------

=======  =====  =========================================
Bits     Width  Field
=======  =====  =========================================
23:0     24     buffer handle
37:24    14     length
41:38    4      class
42       1      guaranteed
51:43    9      calendar slot it was sent from
63:52    12     zero
=======  =====  =========================================

Time base, slots and the walk
-----------------------------

The time base ``now`` counts cycles, so ``now`` in ticks is 16 times the cycle count, modulo 2^26. It is 0 in cycle T0 unless loaded through ``TIME``. ``SLOT_SHIFT`` (s, 0 to 7) sets the slot width to 2^s cycles. The slot of a time t is ``(t >> (4 + s)) mod 512``, and the start of a slot is that time with its low 4+s bits cleared.

The walk serves one slot at a time, in order. It never passes real time: the start of the served slot is never ahead of ``now``. It leaves a slot once every descriptor in it has been sent, and jumps to the next occupied slot that has started, or to the slot of ``now`` if none has. A descriptor is eligible once it is in the calendar and its slot has started. While one has been eligible for 2 cycles and ``deq_ready`` is high, one descriptor leaves per cycle, across slot boundaries too.

A change of ``SLOT_SHIFT`` moves no queued descriptor and keeps the walk in its slot, whose start becomes the latest time at or before ``now`` that has the same slot number under the new width. The walk can therefore lag real time by up to 511 slots after a change. Descriptors already queued leave when the walk reaches their slot number, and those accepted from 12 cycles before ``reg_req`` rises until ``reg_ack`` rises may instead go to the slot being served or the one after it. Each descriptor is sent or dropped exactly once. Across a change a model should judge only that, and not the slot, the order against descriptors in other slots or a horizon drop, as for a load of ``TIME``.

The horizon is measured from W, the start time of the slot being served in pipeline cycle 0. The horizon span is ``511 << (4 + s)`` ticks. A departure time D is past the horizon if ``wrap(D - W)`` is at least the span.

A descriptor admitted with departure time D is appended to the tail of slot ``slot(D)`` in pipeline cycle 12. If in pipeline cycle 11 that slot is the slot being served or one that the walk has already passed, the descriptor is appended to the slot being served when the walk is at the slot of ``now``, and otherwise to the slot after the one being served. A flow's later descriptors therefore never land in an earlier slot than its earlier ones, and a stream of late descriptors cannot hold the walk in a slot behind real time. Within a slot, descriptors leave in append order. Two appends to one slot in consecutive cycles, an append to the slot being served and an append to a slot that has just been left are all kept: each descriptor leaves exactly once.

Flow identification
-------------------

The flow key is a Toeplitz hash of the 5-tuple with the 136-bit key ``K`` held in ``HASH_KEY0`` to ``HASH_KEY4`` (``K[31:0]`` in ``HASH_KEY0``, ``K[135:128]`` in ``HASH_KEY4[7:0]``). Let ``b(i) = desc_data[103 - i]`` for i from 0 to 103. Then ``H = XOR over every i with b(i) = 1 of K[135 - i : 104 - i]``, a 32-bit value. Its fields are:

=========  ====================================================
Bits of H  Use
=========  ====================================================
1:0        slice
11:2       set within the slice (bits 11:10 bank, 9:2 row)
25:12      tag (14 bits)
31:26      unused
=========  ====================================================

A flow is identified by its slice, set, tag, class and guaranteed flag. Two 5-tuples that agree in all of these are one flow.

Flow table
----------

Each slice holds 1,024 sets of two ways. An entry is 64 bits:

=======  =====  =================================================================
Bits     Width  Field
=======  =====  =================================================================
63       1      valid
62       1      guaranteed
61:58    4      class
57:44    14     tag
43       1      pinned: the rate was written through the register port
42:17    26     guaranteed: finish time F (ticks)
16:1     16     guaranteed: reciprocal rate, exponent in 16:13, mantissa in 12:1
0        1      guaranteed: zero
42:27    16     best effort: rate estimate r (bytes per window)
26:11    16     best effort: bytes in the current window (saturates at 65,535)
10:0     11     best effort: window stamp
=======  =====  =================================================================

Way 0 occupies bits 63:0 of the set's 128-bit word and way 1 bits 127:64.

Operations on the table take effect in the order of their dispatch to the slice, and each sees the state left by every earlier one, with one exception given under early drop.

Lookup. A way hits when it is valid and its tag, class and guaranteed flag equal the descriptor's. At most one way can hit.

Creation. On a miss the flow is created in the lowest-numbered invalid way. If both are valid, the lowest-numbered way that can be evicted is replaced; its class is reported as evicted. A way can be evicted when it is not pinned and it is best effort, or guaranteed with F not ahead of the descriptor's arrival time. Otherwise the descriptor is dropped (table full). Capacity is therefore 2,048 flows a slice (8,192 in all) when the hash spreads them, and a set never holds more than two flows with queued guaranteed traffic.

A new guaranteed flow starts with F treated as equal to the arrival time and takes its class's ``GRECIP``. A new best-effort flow starts with r = 0, bytes = 0 and the current window as its stamp. New entries are not pinned.

Aging. Each slice visits one set of each bank every 512 cycles (a full sweep takes 131,072 cycles) when that bank is not being read for a packet. A valid way is idle when, for a guaranteed flow, ``wrap(now - F)`` is below 2^25 and at least ``IDLE << (4 + WIN_SHIFT)`` ticks, or, for a best-effort flow, its stamp is at least ``IDLE`` windows behind the current window. An idle way that is not pinned is removed (all 64 bits of the way are cleared, so a table read returns 0) and reported as aged. An idle pinned guaranteed way has F set to ``now``. An idle pinned best-effort way is left unchanged. ``IDLE`` must stay below 2,048 minus the number of windows in a sweep (128 at the reset ``WIN_SHIFT`` of 10), and ``IDLE << WIN_SHIFT`` plus a sweep must stay below 2^21 cycles, the range of wrapped finish-time comparison. ``WIN_SHIFT`` from 7 to 10 leaves room for both. Aging is ordered with packet operations like any other table operation, but its exact cycle depends on traffic.

Table writes and N_x. A table write adds 1 to N_x of the class in the written entry's class field when that entry is valid, and subtracts 1 from N_x of the class in the replaced entry's class field when that entry was valid, before the acknowledge of the ``FT_CMD`` write. Below 16 classes a class field of ``CLASSES`` or more names no class, so such an entry is never hit and counts in no N_x. At 16 classes every value of the field is a class.

Guaranteed arithmetic
---------------------

For a descriptor of length L arriving at T (``now`` in pipeline cycle 0, in ticks), with reciprocal rate mantissa m and exponent e (the entry's, or ``GRECIP`` for a new flow):

- ``P = ((L * m) << e) >> 12``, limited to 2^25.
- ``base = later(F, T)``, with F the stored finish time (T for a new flow).
- The descriptor is dropped (horizon) if ``wrap(base - W) + P`` is at least the horizon span. F then stays as it was.
- Otherwise ``F = wrap(base + P)``, which is also the departure time D.

A reciprocal of 1 tick per byte is m = 4096, e = 0 written as mantissa 2048, exponent 1, since the mantissa has 12 bits.

Best-effort arithmetic
----------------------

Rate estimate. The window of a time t is ``((t >> 4) >> WIN_SHIFT) mod 2048``, and the current window is that of ``now``. When a best-effort packet of length L arriving at T is admitted by the slice, with w the window of T and d = ``(w - stamp) mod 2048``:

- d = 0: bytes = min(bytes + L, 65535), r unchanged.
- d = 1: r = (r + bytes) >> 1, then bytes = L.
- d of 2 or more: r = ((r + bytes) >> 1) >> (d - 1), which is 0 for d of 17 or more, then bytes = L.
- In every case the stamp becomes w.

Early drop. The decision uses the class values sampled in pipeline cycle 1 (P_x, R_x, N_x), the random number u (12 bits, below), ``C1_SHIFT`` (c), and the flow's rate estimate r as it stands after every operation on the same set dispatched at least three cycles earlier (0 if the flow is absent then). With ``M = (r * N_x) << c``, all in exact integer arithmetic:

- P_x = 0: keep.
- P_x = 4096 or more: drop.
- Otherwise, if ``P_x * (R_x + M) < 4096 * R_x``: drop when ``u * R_x < P_x * M``.
- Otherwise: drop when ``(4096 - P_x) * R_x < (4096 - u) * M``.

These are equation (6) of the reference paper, with P_x and u in units of 1/4096 and n = M / R_x, multiplied out so that no division is needed.

Random number. A 32-bit Galois LFSR with taps 0x80200003 holds 1 in cycle T0 and steps every cycle (shift right; if the bit shifted out is 1, XOR with 0x80200003). A descriptor takes u = the LFSR's bits 11:0 in its pipeline cycle 1.

Class spacing. A best-effort descriptor that the slice admits gets ``F_x = later(F_x, wrap(T + S_x))`` in pipeline cycle 10, where S_x is the class spacing sampled in pipeline cycle 1. If ``wrap(F_x_new - W)`` is at least the horizon span, the descriptor is dropped (horizon) and F_x is left as it was. Otherwise D = F_x_new.

Class state
-----------

Per class x the block keeps the backlog B_x (bytes of admitted descriptors not yet sent), the bytes admitted since the last visit A_x, the averages Q_x and R_x, the flow count N_x, the store count, P_x, S_x and F_x.

Events:

- An admitted descriptor adds its length to B_x and A_x in pipeline cycle 10 (visible from pipeline cycle 11).
- A dequeue transfer in cycle d subtracts its length from B_x (visible from cycle d+2, because the transfer is registered at the east edge before it reaches the class state).
- A flow created by a packet adds 1 to N_x of its class, and the entry that the packet evicts subtracts 1 from N_x of the class in its class field, visible from the descriptor's pipeline cycle 10, after the result register in the band. An aged entry subtracts 1 from N_x of the class in its class field two cycles after the slice's ``res_aged`` pin reports it. Evicted and aged entries count whether a packet or a table write made them, and a table write counts as section Flow table gives. N_x counts modulo 2^13. A created flow is counted even when the top then drops the descriptor for the horizon.
- The store count of a class rises in pipeline cycle 0 of each of its descriptors that gets a store index and falls when that index is freed: by a drop in pipeline cycle 12 (visible from pipeline cycle 13), or by a dequeue transfer in cycle d (visible from d+2).

Visits. Visit k happens in cycle 2k after T0 and serves class ``k mod CLASSES``. A visit to class x in cycle v, using values in cycle v:

- ``Q_x += (B_x - Q_x) >>> QAVG_SHIFT`` (arithmetic shift of the signed difference), visible from v+1.
- ``R_x = max(1, R_x + ((a_x - R_x) >>> RAVG_SHIFT))``, visible from v+1, with ``a_x = (4 * A_x) / CLASSES`` rounded down. A_x holds the bytes of the 2 * ``CLASSES`` cycles since the last visit, so a_x and R_x are bytes per 8 cycles whatever ``CLASSES`` is, and at 4 classes a_x equals A_x. A_x then restarts with only the admission of cycle v, if there is one, since that admission is not yet in the A_x that the visit read.
- ``F_x = later(F_x, now)``, visible from v+1. A best-effort descriptor whose spacing update falls in the visit's cycle gets ``D = later(F_x, wrap(T + S_x))`` with F_x before the visit, and F_x becomes ``later(D, now)``.
- ``P_x = min(4096, max(0, ((Q_x - MIN_TH_x) * INV_SPAN_x) >> 12))``, from Q_x of cycle v, visible from v+3.

Spacing. ``S_x = min(2^24 - 1, (min(Q_x, QMAX) * 128) / R_x)`` ticks, rounded down, which is the time to send Q_x at the class's average rate, since R_x counts bytes per 8 cycles. One divider forms S_x for the classes in turn. Division j starts in cycle 13j after T0 and serves class ``j mod CLASSES``, from Q_x, R_x and ``QMAX`` as they are in cycle 13j, and S_x holds its result from cycle 13j + 13.

After a core reset B_x, A_x, Q_x, N_x, the store count, P_x, S_x and F_x are 0 and R_x is 1.

Store and quota
---------------

The descriptor store holds 1,024 descriptors. Every accepted descriptor with a valid class and length takes a free index in pipeline cycle 0, or is dropped (store full) if none is free. The index is freed when the descriptor is dropped or sent. An index freed in cycle c is available for allocation by cycle c+8 at the latest; whether it is available earlier is not specified, so a model must accept a store-full drop while fewer than 1,024 indices are held if enough of them were freed within the last 8 cycles.

Register port
-------------

The port is a four-phase handshake on ``mgmt_clk``:

1. The master sets ``reg_addr``, ``reg_write`` and ``reg_wdata`` and raises ``reg_req``. They stay stable while ``reg_req`` is high.
2. The block performs the access in the ``clk`` domain, drives ``reg_rdata`` and raises ``reg_ack``.
3. The master lowers ``reg_req``.
4. The block lowers ``reg_ack``. The master may then start the next access.

``reg_ack`` and ``reg_rdata`` come from flops on ``mgmt_clk``. A register write is performed before ``reg_ack`` rises. A descriptor accepted after ``reg_ack`` rises sees the new value; one accepted while the request is pending may see either.

Register map
------------

Addresses are word addresses. Unlisted addresses read 0 and ignore writes. Bits not listed read 0 and ignore writes. An ``FT_CMD`` value other than 1 and 2 does nothing. Classes at or above ``CLASSES`` read 0 and ignore writes. RO registers ignore writes. Every register returns to its reset value on a core reset.

.. csv-table::
   :header: Address, Name, Mode, Reset, Fields
   :widths: 14, 14, 6, 16, 50

   "0x000", "ID", "RO", "0x4F544D01", "block identifier and version"
   "0x001", "CONFIG", "RW", "0x00033A00", "[2:0] SLOT_SHIFT, [11:8] WIN_SHIFT, [15:12] QAVG_SHIFT, [19:16] RAVG_SHIFT, [22:20] C1_SHIFT"
   "0x002", "IDLE", "RW", "0x00000400", "[10:0] idle time in windows"
   "0x003", "QMAX", "RW", "0x00FFFFFF", "[23:0] backlog limit for class spacing"
   "0x004", "TIME", "RW", "0", "[21:0] time base in cycles; a write loads it"
   "0x005", "STATUS", "RO", "--", "[0] ready (table clear finished), [26:16] free store indices"
   "0x008 to 0x00C", "HASH_KEY0 to HASH_KEY4", "RW", "0x6D5A56DA, 0x255B0EC2, 0x4167253D, 0x43A38FB0, 0x000000D0", "hash key words; HASH_KEY4 keeps bits 7:0"
   "0x010", "FT_ADDR", "RW", "0", "[9:0] set, [11:10] slice, [12] way"
   "0x011", "FT_DATA_LO", "RW", "0", "entry bits 31:0, written before a table write, holding the entry after a table read"
   "0x012", "FT_DATA_HI", "RW", "0", "entry bits 63:32"
   "0x013", "FT_CMD", "WO", "--", "write 1: read the entry, 2: write the entry; reads 0"
   "0x021 to 0x027", "DROPS", "RO", "0", "drop count for reason 1 to 7 (wraps)"
   "0x030", "ACCEPTED", "RO", "0", "descriptors accepted (wraps)"
   "0x031", "SENT", "RO", "0", "descriptors sent (wraps)"
   "0x100 + 16x + 0", "MIN_TH", "RW", "0x00FFFFFF", "[23:0] early-drop lower threshold in bytes"
   "0x100 + 16x + 1", "INV_SPAN", "RW", "0", "[15:0] 4096 * 4096 / (max_th - min_th)"
   "0x100 + 16x + 3", "GRECIP", "RW", "0", "[15:0] reciprocal rate for new guaranteed flows"
   "0x100 + 16x + 4", "QUOTA", "RW", "0x00000400", "[10:0] store entries for best effort"
   "0x100 + 16x + 5", "Q_AVG", "RO", "0", "[23:0] Q_x"
   "0x100 + 16x + 6", "R_AVG", "RO", "1", "[15:0] R_x"
   "0x100 + 16x + 7", "FLOWS", "RO", "0", "[12:0] N_x"
   "0x100 + 16x + 8", "BACKLOG", "RO", "0", "[23:0] B_x"
   "0x100 + 16x + 9", "STORED", "RO", "0", "[10:0] store count"
   "0x100 + 16x + 10", "P_CLASS", "RO", "0", "[12:0] P_x"
   "0x100 + 16x + 11", "F_CLASS", "RO", "0", "[25:0] F_x"

The averages are kept with these widths: Q_x and B_x 24 bits, R_x 16 bits, N_x 13 bits, S_x 24 bits. A_x saturates at ``(65535 * CLASSES) / 4`` rounded down (16 bits at 4 classes, 18 bits at 16), so that a_x keeps the 16-bit range that it has at 4 classes.

A write to ``FT_CMD`` issues a management table operation to the slice named in ``FT_ADDR``. The acknowledge of that write rises only once the operation has completed, so a read of ``FT_DATA_LO`` and ``FT_DATA_HI`` after it returns the entry. A table write replaces one way with ``FT_DATA_HI:FT_DATA_LO`` as given, the pinned bit included, and leaves the other way unchanged. A table operation is ordered with packets by its dispatch: descriptors accepted before the ``FT_CMD`` write is performed see the old entry, later ones the new entry.

A write to ``TIME`` moves the time base. Departure times already computed are kept, so a model should not judge exact slots across a load. After a load that moves the time base back, the walk stays in its slot until ``now`` reaches that slot, so queued descriptors wait up to the size of the step and arrivals past the horizon are dropped.

Change ``WIN_SHIFT`` only while no best-effort flow is in the table. Stored window stamps are not converted, so otherwise the rate estimates and the aging of the flows already there are free until their stamps are renewed.

Resets
------

At power-up both resets must be asserted together, because the ``clk`` side of the register handshake is cleared only while both are.

Core reset alone (``rst_n`` low, ``mgmt_rst_n`` high):

- ``desc_ready`` falls at once. ``deq_valid`` and ``drop_valid`` fall at the first ``clk`` edge with the reset seen.
- The slices are held in reset from the moment the core reset is asserted and take it at the same first edge, where their ``enq_ready``, ``res_valid`` and ``res_aged`` fall. At the release the core logic leaves reset first and the slices one ``clk`` cycle later, and the table clear starts in the slices from there.
- All core state returns to reset values: flow tables (cleared by a 256-cycle sweep after the release), calendar, store, free list, class state, counters and configuration registers. Descriptors in flight are lost, and their handles are not returned.
- ``desc_ready`` rises at T0, after the sweep.
- A register request that is pending, or arrives, while the core is in reset or clearing is performed once the sweep has ended, from its beginning, and then acknowledged. The register port and the ``clk`` side of its handshake are not reset. An access performed before the core reset is acknowledged with the data that it read and is not performed again, and a table operation that the reset cut off is performed again once the sweep has ended.

Management reset alone (``mgmt_rst_n`` low, ``rst_n`` high):

- ``reg_ack`` falls at the first ``mgmt_clk`` edge with the reset seen.
- The core side performs no access that has not started. An access has started when the ``clk`` side has sampled its request before the management reset reaches it. An access already performed stays performed, and its acknowledge is not given.
- The port takes a request after the release only if ``reg_req`` has been low at a ``mgmt_clk`` edge since the reset was asserted. A request that was high when the reset arrived, and stayed high through it, is therefore never taken until ``reg_req`` has fallen. A request raised while the reset is asserted, after ``reg_req`` was low at an edge in the reset, is performed after the release and acknowledged, because the port cannot tell it from a request raised in the first cycle after the release.
- Descriptor, drop and dequeue traffic continue unaffected.

An access in the first ``mgmt_clk`` cycle after the management reset ends, or in the first ``clk`` cycle after the core reset ends, is performed normally, the latter once the sweep has ended.

Requests that meet
------------------

==================================================  ===========================================================
Case                                                Outcome
==================================================  ===========================================================
Two packets of one flow, back to back               The second sees the first's finish time and rate estimate
                                                    update (rate estimate for early drop: see above)
Packets of two flows in one set, back to back       Both updates are kept
Management table write and a packet on one entry    Ordered by dispatch; no update is lost
Two appends to one calendar slot in one cycle       Cannot happen: one descriptor a cycle reaches pipeline
                                                    cycle 12
Appends to one slot in consecutive cycles           Both kept, in acceptance order
Append to the slot being served                     Kept; leaves after the descriptors already in it
Append to a slot the walk has just left             Goes into the slot being served if the walk is at the slot
                                                    of ``now``, else into the slot after it
Register write and descriptors of that class        Free for descriptors accepted while the request is pending
Drop notice and dequeue freeing one cycle           Both indices freed
Register access during either reset or the cycle    As in Resets above
after it
==================================================  ===========================================================

Slice boundary
--------------

``otm_slice`` has every pin on its north edge, on ``clk``. Requests enter from the top's dispatch register (pipeline cycle 2) and are registered in the slice in pipeline cycle 3; the result register of pipeline cycle 8 drives ``res_``, which the top registers in pipeline cycle 9. The latency is fixed: ``res_valid`` rises 6 cycles after ``enq_valid`` (a request on the pins in cycle c has its result on the pins in cycle c+6).

=========================  ===  =====  ============================================================
Pin                        Dir  Width  Function
=========================  ===  =====  ============================================================
``clk``                    in   1      core clock
``rst_n``                  in   1      synchronous reset from the top, asserted with the core reset
                                       and released one cycle after the top's core logic
``enq_ready``              out  1      registered; after it falls the slice still takes the up to
                                       four requests that the top has already accepted
``enq_valid``              in   1      request
``enq_op``                 in   2      0 packet, 1 table read, 2 table write
``enq_index``              in   10     descriptor store index
``enq_set``                in   10     set (bank 9:8, row 7:0)
``enq_tag``                in   14     tag
``enq_way``                in   1      way, for table operations
``enq_wdata``              in   64     entry, for a table write
``enq_length``             in   14     length
``enq_class``              in   4      class
``enq_guaranteed``         in   1      guaranteed flag
``enq_time``               in   26     arrival time T (ticks)
``enq_walk``               in   26     walk slot start W (ticks)
``enq_recip``              in   16     class ``GRECIP``
``enq_pclass``             in   13     P_x
``enq_rclass``             in   16     R_x
``enq_nclass``             in   13     N_x
``enq_random``             in   12     u
``cfg_now``                in   22     time base in cycles, for the ager
``cfg_slot_shift``         in   3      SLOT_SHIFT
``cfg_win_shift``          in   4      WIN_SHIFT
``cfg_c1_shift``           in   3      C1_SHIFT
``cfg_idle``               in   11     IDLE
``res_valid``              out  1      result of a packet or a table operation
``res_op``                 out  2      the request's operation
``res_index``              out  10     the request's store index
``res_drop``               out  1      1 if dropped
``res_reason``             out  3      drop reason (5, 6 or 7)
``res_finish``             out  26     guaranteed: departure time D
``res_class``              out  4      the request's class, for a table write the written
                                       entry's class
``res_length``             out  14     the request's length
``res_guaranteed``         out  1      the request's flag
``res_created``            out  1      a flow of ``res_class`` was created, or a table write
                                       wrote a valid entry
``res_evicted``            out  1      a flow was evicted, or a table write replaced a valid
                                       entry
``res_evicted_class``      out  4      its class
``res_aged``               out  1      the ager removed a flow (independent of ``res_valid``)
``res_aged_class``         out  4      its class
``res_rdata``              out  64     entry, for a table read
``scan_en``                in   1      scan shift enable
``scan_in``                in   4      chain inputs
``scan_out``               out  4      chain outputs; 0 in the RTL
=========================  ===  =====  ============================================================

``enq_ready`` is low from reset until the slice's table clear has finished (256 cycles), and whenever the slice's write queue might not take the requests already in flight.
