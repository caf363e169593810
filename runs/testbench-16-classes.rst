Testbench at 16 classes
=======================

The interface now gives R_x in bytes per 8 cycles at any class count (commit 73e1727), and the class state follows it (c12de60). These runs bring the reference model to the new rule, run the twelve bench runs on ``otm_top16`` as well as ``otm_top``, add a case that compares early drop at 4 and 16 classes, add aging checks at the ports, and answer the two mutant survivors of release 1.0 that had no test. The bench is at commit 81bec51, and the model changed after it only in a mismatch message. The sign-off runs of ``otm_top`` and ``otm_slice`` were made at b4b0678, whose bench differs only in how one schedule is built, and both class counts were run again at 81bec51 with the same results.

Model and bench
---------------

The model's class visit takes a_x = 4 * A_x / CLASSES and saturates A_x at 65535 * CLASSES / 4. At 4 classes nothing changes. The early-drop corners saturate R_x with a guaranteed burst that spans a whole visit interval, 2 x CLASSES + 2 descriptors of 16,383 bytes, so that R_x reaches 65535 at 16 classes too.

Before the changes, eleven runs passed at 16 classes and early_drop failed. Its corners held the dequeue link for about 39,000 cycles of 128-cycle slots, and the model took the walk, 303 slots behind real time, for one 209 slots ahead of it::

    MISMATCH early_drop cycle 65219 (T0+39262): handle c2f038 sent from slot 3 ahead of the time base slot -206

The corners now hold the link in two spells. The runs that passed also checked less at 16 classes, because three cases parked entries on ``4'(classes)`` and ``4'hF``, which are classes 0 and 15 there. After such a table write the model accepts any FLOWS value of the class, so at 16 classes the eviction run did not check N_x of class 0. Those cases now use a spare class, ``CLASSES`` where the field has room and class 15 at 16 classes, which the eviction run sends no traffic to.

The workload spreads its best-effort flows over classes 2 and up, and now scales each class's thresholds, slopes and quota with its share of that traffic. At 16 classes it drops for early drop and the horizon as it does at 4, instead of for the horizon alone, and it fails if any class has no descriptor sent.

Runs at 4 and 16 classes
------------------------

All twelve runs pass at both class counts in the two-state simulator (``make tb-run``, ``make tb-run TB_TOP16=1``) and in the four-state simulator (``make tb-fourstate``, 38 s for the twelve at 4 classes and 36 s at 16).

=============  ==============  ==============  ==========================================
Run            Cycles at 4     Cycles at 16    Figures at 16 (enqueue, dequeue)
=============  ==============  ==============  ==========================================
workload       34,356          40,180          1000, 1000
single_flow    22,712          25,880          1000, 1000
quota          25,820          28,988          1000 (enqueue only)
early_drop     80,356          85,356          --
eviction       43,252          46,948          --
registers      84,069          87,225          --
=============  ==============  ==============  ==========================================

Drops by reason, summed over the twelve runs:

============  =====  =====  =====  =====  =====  ======  =====
Classes       1      2      3      4      5      6       7
============  =====  =====  =====  =====  =====  ======  =====
4             446    1,367  982    431    25     12,039  5,478
16            0      1,805  982    525    25     9,516   6,197
============  =====  =====  =====  =====  =====  ======  =====

Reason 1 (class invalid) cannot occur at 16 classes, since every code of the class field is a valid class.

Early drop at any class count
-----------------------------

The early_drop run starts with a case that sends the same traffic at the same cycles after T0 at any class count. A guaranteed stream of 64 bytes every 8 cycles holds R_x of class 1 at 64, 18 descriptors parked 20,000 cycles ahead hold P_x at 64 and then at 16, and 57 best-effort flows at r = 128 with the stream and the parked flows give N_x = 64, the design review's example. Each test packet comes 96 cycles after the one before, so that no admitted one falls into the visit interval that gives the next one its R_x. The run fails unless the 114 decisions equal one pattern, and the model checks each of them as always::

    MEASURE early drop at 4 classes: 57 of 57 dropped at P_x 64, 30 of 57 at P_x 16, decisions 9489b1e7f0adf3ffffffffffffff
    MEASURE early drop at 16 classes: 57 of 57 dropped at P_x 64, 30 of 57 at P_x 16, decisions 9489b1e7f0adf3ffffffffffffff

With the class state before c12de60, in which A_x over 2 x CLASSES cycles was R_x's sample, the same case at 16 classes drops 25 and 5 of 57 (the review predicts 50% and 12.5%), and the run fails with 90 mismatches in the case::

    MEASURE early drop at 16 classes: 25 of 57 dropped at P_x 64, 5 of 57 at P_x 16, decisions 100020010000832962b290dea119
    MISMATCH count 40207 (bench 5, model 40202)

Aging at the ports
------------------

The eviction run's ager part now creates its idle flows by packets, so that FLOWS counts them. Eight best-effort flows of class 2 in slice 0 go idle with ``IDLE`` at 1, and the model removes them at their rows' visits. Eight guaranteed flows of class 0 in slices 1 and 2 are pinned by a table write that keeps their class, so the model keeps their count exact. After the visits the aged ways read back as zero through the checked table read, FLOWS of class 2 falls from 8 to 0, FLOWS of class 0 stays at 8, and every bank of slices 1 and 2 is refreshed at the same phase offset (1 cycle). The specification, section Time, wrap and aging, says what the bench cannot see of the ager.

Each new check was seen to fail once on a bad input. With the planted fault that removes idle pinned ways (``tests/faults``), the eviction run fails on FLOWS of class 0, which reads 0 instead of 8, and on each pinned way, which reads back as zero. With class 3 left out of the workload's stimulus, the workload fails because nothing of class 3 was sent. The class-count case fails on the class state before c12de60, as above.

Sign-off checks
---------------

==========================  ===================  ==========================
Check                       Release 1.0          Now
==========================  ===================  ==========================
otm_top coverage            99.8%, 99.4%         99.79%, 99.44%
otm_top mutants             28 of 30, 20 of 20   28 of 30, 20 of 20
otm_slice coverage          99.7%, 98.9%         99.66%, 98.94%
otm_slice mutants           30 of 30, 19 of 20   30 of 30, 19 of 20
otm_top16 coverage          --                   99.79%, 99.44%
otm_top16 mutants           --                   28 of 30, 20 of 20
bench time, otm_top         20.5 s               29.0 s
bench time, otm_slice       23.2 s               30.9 s
bench time, otm_top16       --                   31.4 s
==========================  ===================  ==========================

Coverage gives lines and branches, mutants all drawn and control. The checks of ``otm_top16`` ran at 81bec51::

    PASS  bench        16 of 16 items passed, 266 s
    PASS  coverage     3 of 3 items passed, 272 s
            note: 1 points in constant functions, or in code that constants switch off, are not counted
    PASS  mutants      2 of 2 items passed, 724 s

The point not counted is the class-invalid arm of the ingress check, which no descriptor reaches at 16 classes. The bench times are the sign-off command's sum of the twelve runs, taken while other jobs kept the machine's load average at 5 to 7. The twelve runs now take 467,300 cycles at 4 classes and 510,375 at 16, 3.7% and 3.5% more than before, mostly for the early-drop case. The survivors are the same three as at the release, and the draw at ``otm_top16`` leaves the same two as at ``otm_top``: the service clamp's constant (equivalent at the ports, runs/, closure of both levels), the free-list level at the top and the ager lane's read term at the slice.

Mutant survivors
----------------

Neither survivor has a port-level test, because each changes only the cycle in which ``desc_ready`` falls where the interface leaves it free. Both were applied by hand to a scratch copy of the RTL, and every transfer on the three links, every change of ``desc_ready`` and every register read of the twelve runs was traced cycle by cycle and compared with the unmutated design.

Slice, ager lane's read term (mutant 100, ``rtl/otm_slice.sv:201``)
  The term stops the bank read of a request whose set is in the ager's lane in stages 6 to 9. Without it the bank is read, but stage 5 still takes the ager's word, from the lane three cycles ahead or from the stage-4 capture four or five cycles ahead or in the ager's queue entry, so the word, the result and every write are unchanged. The one effect is an extra read of that bank, in which cycle no queued word can drain into it. A waiting word then drains a cycle later and holds its entry a cycle longer, which can lower ``enq_ready`` a cycle earlier or keep it low a cycle longer, and ``desc_ready`` with it. The interface gives ``desc_ready`` low while any slice cannot take requests, and ``enq_ready`` low whenever a bank's write queue might not take the requests in flight, without fixing either cycle. A test that killed the mutant would have to fix the cycle in which ``desc_ready`` falls after an ager visit meets a packet on its set with the queue near its limit. With the RTL's assertions on, the slice's own ``read_decided_early`` fires in the workload and eviction runs, so the extra read does happen there. With the assertions taken out, as the mutants check runs the RTL, the traces of all twelve runs equal the unmutated ones.

Top, free-list level (mutant 13, ``rtl/otm_free_list.sv:114``)
  In the draw's netlist, ``level[17]`` is bit 2 of bank 2's level, so the mutant takes bank 2 out of the starved-first order of the release ring's prefetch reads. Bank 2 is then read only when no other bank of that ring is starved and banks 0 and 1 want no row. The ring still reads one row in every cycle in which any bank wants one, so indices reach the prefetch as fast as without the mutant, only from another bank, and the store-full phase of the quota run gives the same trace. Only the bank of the next index changes, and the store index reaches no port. It shows only through the store's link staging, that is in ``desc_ready``. The interface fixes the store term at two ends, never low while every allocation can come from a bank with no waiting link and no payload, and low about every second cycle with every free index in one bank, and leaves the rate in between to the free list. The traces of all twelve runs equal the unmutated ones. Twenty bursts of 200 descriptors into one slot, with the free indices in two to five banks that include bank 2, take one descriptor a cycle with and without the mutant. A difference was found only with every free index in bank 0 or 1 and bank 2's indices freed while a burst of 128 runs, where the interface lets ``desc_ready`` fall. The store is filled by 1,024 descriptors, one of which in eight has a bank-2 index and belongs to a flow whose first descriptor of 16,383 bytes sets when the flow leaves, and the burst starts about 1,230 cycles after the fill began:

  ==========  ========================  ========================  ========================
  Free bank   Bank 2's flow (ticks      Cycles for the burst,     Cycles for the burst,
              a byte)                   unmutated                 mutant
  ==========  ========================  ========================  ========================
  0           1.07                      128                       128
  0           1.17                      188                       187
  0           1.27                      210                       208
  0           1.37                      223                       230
  0           1.46                      258                       268
  1           1.07                      128                       128
  1           1.17                      184                       185
  1           1.27                      209                       206
  1           1.37                      224                       230
  1           1.46                      262                       262
  3           1.27                      215                       215
  ==========  ========================  ========================  ========================

  The mutant is sometimes the faster, so no bound on the rate separates the two without fixing the free list's choice.

Not done or still open
----------------------

- A full ager sweep takes 131,072 cycles, more than the bench's time allows, so the removal of idle flows is checked only in rows that fall due soon after T0.
- The runs were not repeated on netlists, so the sign-off command's gate-level check of the new cases is still to come.
- The protocol models' cases M9 and M10 still have no directed case, and none is aimed at the exact cycles of M2 to M6 (specification, section Protocol models).
