First placement of both levels
==============================

The first placement used the floorplans derived from the first synthesis (commits 1f23532 and 53ef9bf): a slice of 134.0 x 136.1 um with its four banks in mirrored pairs on the south edge, and a top of 569.9 x 189.0 um with the four slices in a row and channels of 10.7 um. Scan flops were swapped in after the floorplan and stitched by location after global placement. Timing is setup at SS after detailed placement, with scan flops, clock gates, 5% OCV and 40 ps of uncertainty, ideal clocks, and ``scan_en`` held low. No timing repair ran at placement.

=========  =============  ========  ========  ================  ========
Level      Utilization    WNS (ps)  TNS (ns)  Hold SS/FF (ps)   Overflow
=========  =============  ========  ========  ================  ========
otm_slice  54.9%          +43.4     0         +18.5 / +0.8      0.099
otm_top    79.6%          -787.5    -295.7    +15.9 / -4.3      0.099
=========  =============  ========  ========  ================  ========

The top's utilization counts the slices and register files as macros.

Worst paths at the top (``place_summary.rpt``)::

  -787.5  u_queue.u_calendar.late_slot[0] -> u_queue.u_store.forward_link_q[7]  (470.4 171.4) -> (423.8 167.7)
  -688.4  u_queue.u_calendar.late_slot[0] -> u_queue.u_walk.start[24]           (470.4 171.4) -> (258.0 153.9)
  -633.6  u_regfile.now_cycles[3]         -> u_queue.u_walk.now_offset[4]       (247.1 148.8) -> (458.8 159.0)
  -554.5  deq_ready                       -> u_class.stored[32]                 (569.8 158.2) -> (169.6 166.6)
  -448.1  u_class.multiply_p              -> u_class.product[31]
  -288.0  u_regfile.hash_key[97]          -> u_dispatch.enq_tag[55]             (122.4 144.4) -> (453.1 141.5)

Diagnosis. The queue's calendar, walk and store paths were 40 to 50 logic levels, which no placement can meet in 1.25 ns. ``deq_ready`` reached the class state and the SENT counter across the band, against the rule that it feeds only the skid buffer. The class multiplier was a single 24 x 16 stage. The hash was computed in pipeline cycle 1 and then flew up to 400 um to the dispatch register of slice 3 in the same cycle. A flow view with ``scan_en`` free also showed every ``scan_en`` path at about -1.9 ns, because its input delay on ``mgmt_clk`` was caught by the crossing bound, and timing-driven placement chased those paths.

Fixes that followed, each in the RTL or the constraints:

- The queue's decisions were precomputed for each possible move of the walk and picked by the move, the store's forwarding compare was run in parallel for each candidate index, and the calendar's fields were kept as one-hot registers (worst queue path from 18 to 13 levels on the synthesis report).
- The dequeue transfer was registered at the east edge, and slice events were taken from the band's result registers.
- The multiplier was split into two registered halves, and the hash moved to pipeline cycle 0.
- ``scan_en`` is timed on ``clk`` only, and a timing repair step was added after detailed placement at both levels.
