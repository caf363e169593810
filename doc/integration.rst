Oswestry-TM integration notes
=============================

Oswestry-TM is delivered as the hardened block ``otm_top``, which already contains the four flow-state slices. Chip integration places ``otm_top`` once per 400G port and connects its links, its register port, two clocks, two resets, scan and supplies. The slice views are delivered as well, because flat timing and LVS of the top need them.

The ports, registers and behavior at the boundary are defined in the interface specification. The derivations of the outline, the grid and the port budgets are in the specification.

Hand-off views
--------------

Both levels are delivered with the same set of views, at freeze and again after the kit-update ECO, and the 16-class top ``otm_top16`` has a set of its own (section The 16-class top). ``make views`` rebuilds all five sets from a clean checkout (it routes the levels and runs the ECO first if they are not built) and gathers them as below. ``make signoff`` builds them too.

::

    build/views/otm_slice/frozen/   the slice as signed off on the installed kit
    build/views/otm_top/frozen/     the top as signed off on the installed kit
    build/views/otm_slice/eco/      the slice after the kit-update ECO, timed on the updated kit
    build/views/otm_top/eco/        the top after the ECO, built on the ECO slice's views
    build/views/otm_top16/final/    the 16-class top, built on the updated kit around the ECO slice

Each folder holds, for LEVEL ``otm_slice``, ``otm_top`` or ``otm_top16``:

===========================  =====================================================================================
File                         Contents and source
===========================  =====================================================================================
``LEVEL.gds``                the layout, streamed from the final routed database and merged with the kit's cell
                             layouts (the top's with the slice merged in)
``LEVEL.lef``                abstract written from the final routed database, occupied layers bloated
``LEVEL_SS.lib``             timing model at SS, 0.63 V, 100 C
``LEVEL_TT.lib``             timing model at TT, 0.70 V, 25 C
``LEVEL_FF.lib``             timing model at FF, 0.77 V, 0 C
``LEVEL.v``                  routed netlist, scan chains included; physical-only cells (taps, fill) left out
``LEVEL_SS.spef`` ... FF     parasitics extracted from the final routed database
``LEVEL_func.sdc``           the functional constraints, as signed off (``otm_top16`` has those of ``otm_top``)
``LEVEL_shift.sdc``          the scan-shift constraints, as signed off
===========================  =====================================================================================

How the views are made, and what to take care of:

- Each timing model and SPEF is written in a session of its own with one corner loaded. With several corners in one session the fast model took the slow corner's clock-to-output, which hides hold misses at the next level.
- The timing models are written from the functional constraints without their driving-cell lines. Otherwise every arc counts the port driver (about 25 ps) and the level above reads hold about 23 ps better than flat timing does.
- The models leave out path exceptions given with ``-through`` or ``-to``. At the top these are the bounds on the crossings between ``clk`` and ``mgmt_clk``, which lie inside the block and have no arc in its model. The slice's constraints have no exception of that form.
- The kit's extraction rules hold one process corner, so the three SPEF files of a level come from the same rules and differ only in name. Corners differ in the cells' Liberty.
- The ECO views are written with the updated kit: its Liberty (banned cells marked ``dont_use``) and its extraction rules with M1 to M4 capacitance raised by 10% (the specification, section Kit update). The ECO top reads the ECO slice's views. The slice's LEF is the same at freeze and after the ECO, since no pin or outline moved, and ``make`` checks that before it builds the ECO top.
- The top's netlist instantiates ``otm_slice`` as a module. Flat timing and LVS of the top read the slice's netlist, SPEF and GDS once for each of the four instances (``u_slice0`` to ``u_slice3``). The kit's notes report hold inside a block 4 to 6 ps worse flat than alone, so the slice is closed with that much hold margin.

The corners are SS (0.63 V, 100 C) and FF (0.77 V, 0 C) for sign-off: setup is signed off at SS, hold at SS and FF. Power and IR drop are analyzed at TT.

Figures that rest on the memories' typical-only models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The memories are the kit's abstract macros (``fakeram_256x128`` in the slice, ``fakeregfile_128x64`` at the top). Each has a LEF, one timing view and a simulation model, but no layout. The GDS holds them as empty cells of the same name, which must be replaced with the real memories. Their one timing view is typical, and the same view is read at every corner. The following figures therefore rest on it and are estimates until the real memories' views replace it:

- Every setup and hold slack on a path that starts or ends at a memory pin, at each corner. These paths carry a derate of 10% on the macro's cell delay (the specification, section Timing budgets), in place of a slow or fast view.
- The memories' share of power. In the slice, the banks take 29.2 of the 32.7 mW at TT (power check of release 1.2), so the power figures and the static IR drop that follows from them are dominated by the typical model.
- The clock latency that the top's tree balances against the slice's view, where the slice's clock reaches its banks.

Figures that do not depend on the memories: area, wire length, DRC and LVS of the standard-cell logic, and timing between registers.

Outline and pins
----------------

The top's die is 588.654 x 193.32 um (113,799 um2), set from the slice's outline (138.51 x 140.4 um, 19,447 um2) with channels of 10.962 um between the slices (the specification, section Floorplan). Pins are on these edges:

=================================================  =====================
Group                                              Edge
=================================================  =====================
descriptor link, drop link                         west
dequeue link                                       east
register port, ``mgmt_clk``, ``mgmt_rst_n``        south
``clk`` (centre), ``rst_n``, scan                  north
supplies                                           M9 straps
=================================================  =====================

Signal pins are on the layers that the top's pin placement chooses, at most M7. The block routes signals on M1 to M7 and uses M8 and M9 for its own supply straps only.

The slice placed four times
---------------------------

The four slices are one hardened layout, placed in a row along the south edge of the top with 10.962 um channels between them. Every slice pin is on its north edge, facing the band of top logic above it. All four share the same GDS, LEF, Liberty, netlist and SPEF, and none of them has a parameter override, so one set of views serves every instance. The slice has no pins to the chip. Its clock, reset and scan come from the top, so chip integration sees the slices only through the top's views.

Clocks and resets
-----------------

==============  =========  =============================================================================
Port            Period     Boundary
==============  =========  =============================================================================
``clk``         1.25 ns    core clock for all three links, the slices and the configuration registers
``mgmt_clk``    5 ns       register port only, no phase relation to ``clk`` required
``rst_n``       --         asserted asynchronously, released through a synchronizer on ``clk``
``mgmt_rst_n``  --         asserted asynchronously, released through a synchronizer on ``mgmt_clk``
==============  =========  =============================================================================

In scan shift both clocks run at 10 ns and may come from one scan clock. No clock is divided or generated inside the block.

A reset need not span an edge of its clock. It is asserted at once and released at the second edge of its clock after it ends. The core reset also starts the 256-cycle table clear on ``clk``. The only timing paths from the reset pins are bounded by ``set_max_delay``, and ``rst_n`` reaches ``desc_ready`` through logic alone, because ``desc_ready`` must fall as soon as the reset is asserted. Chip timing must keep that path's bound.

What a reset does at the boundary
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The exact rules are in the interface specification, section Resets. These are their consequences for the chip:

- A core reset alone drops ``desc_ready`` at once and ``deq_valid`` and ``drop_valid`` at the next ``clk`` edge. Descriptors in flight are lost and their buffer handles are not returned on the drop link, so the buffer manager must reclaim every handle it has sent since its last known state.
- After a core reset, ``desc_ready`` rises only after the synchronizer and the table clear, which is more than 256 ``clk`` cycles. The configuration registers return to their reset values, so software must write them again.
- A register access during a core reset is held, not refused. Its acknowledge comes after the table clear, so the management processor must allow that latency.
- An access that the core side had performed when the core reset came is acknowledged with its own result and is not performed again, however long ``reg_req`` stays high. A table operation that the reset cuts off is performed again after the table clear. At power-up both resets must be asserted together.
- A management reset alone leaves all traffic running. An access that is in progress loses its acknowledge, although it may already have been performed. After the reset ends, the master must lower ``reg_req`` before it starts again, and it should repeat the access, which is harmless because a repeated write gives the same result. A write to ``TIME`` is the exception, because a repeated load moves the time base again.

Management software
-------------------

- A table write counts in ``FLOWS`` as a flow that a packet creates or evicts does, so software may add, rewrite and remove entries while traffic runs.
- A change of ``SLOT_SHIFT`` keeps every queued descriptor, but it can leave the walk up to 511 slots behind real time, and the horizon seen from real time is shorter until the walk has caught up. Where horizon drops matter, software should change the slot width while the calendar holds little (interface specification, section Time base, slots and the walk).
- ``WIN_SHIFT`` should change only while no best-effort flow is in the table (interface specification, section Register map).
- Class spacing follows each class's average backlog and rate. ``QMAX`` caps the backlog that it uses, and a ``QMAX`` of 0 turns spacing off.

Port budgets
------------

The outside share of each link's period is given in the specification, section Port budgets, and the block is signed off against it. Input delays count from the mean clock arrival at the block's port registers, and the minimum external delay is 0 ps, so hold at the block's inputs is checked with no help from outside logic. The block is timed with every input driven by a ``BUFx4_ASAP7_75t_R`` and every output loaded with 4 fF, and chip-level drivers and loads must not be weaker or heavier.

The dequeue link is the tight one, because the buffer reader uses ``deq_data`` in the same cycle and leaves the block the smallest share of the period. The block drives ``deq_data`` and ``deq_valid`` straight from flops at its east edge, and the buffer reader should sit east of the block.

Supplies and power grid
-----------------------

The block has one supply and one ground (VDD and VSS), with no power domains. Its grid runs up to M9. M8 and M9 carry supplies only, and the chip's bumps connect to the M9 straps. The block was analyzed with bumps on a 50 um pitch, each fed across a 16 um pad on the M9 straps, and a chip connection with fewer or narrower feed points will see more drop.

Inside the block, the top's M6 straps run across the slices and join each slice's M5 straps through vias where they cross. The slices have no supply pins above M5 and no grid of their own above it.

The block's static IR drop limit of 3% per rail is split as 0.3% inside the slice and 2.5% at the 4-class top (2.7% at the 16-class top), as the specification derives (section Power grid); release 1.0 was signed off with 0.5% and 2.5%, and in release 1.2 the slice reads 0.19% on both rails. The chip's own package and bump drop comes on top of it.

Scan
----

There are five chains. Chains 0 to 3 are clocked by ``clk`` and each runs through the top's band and then through slices 0 to 3 in turn, with a lockup latch at every level boundary. Chain 4 holds the ``mgmt_clk`` flops. Scan flops are swapped in after the floorplan and stitched by location after global placement, so ``scan_out`` is 0 in the RTL and is connected only in the layout netlist. The stitched chain lengths are recorded in runs/.

``scan_en`` selects shift in every scan flop and is the test enable of every clock gate, so gated registers shift too. It must be 0 in functional mode. Only two modes are constrained, functional and scan shift at 10 ns, so capture is timed only by the functional mode.

The 16-class top
----------------

``otm_top16`` is a second hardened block for line cards that need 16 classes of service. It is the source of ``otm_top`` built with the define ``OTM_TOP16``, and it contains the same four slices, reused as the slice after its kit-update ECO. Its ports, clocks, resets, modes, scan chains, supplies and port budgets are those of ``otm_top``, and the sections above apply to it unless this section says otherwise.

Outline and pins
~~~~~~~~~~~~~~~~

The die is 588.654 x 212.76 um (125,242 um2). It is ``otm_top`` with the band of top logic grown from 48.6 to 68.04 um, so the die is 19.44 um taller, with the same width, slice row and channels of 10.962 um. Pins are on the same edges as at ``otm_top`` (section Outline and pins), and their positions along the edges are in the LEF. The grid is that of ``otm_top``, and the taller die carries one more row of VSS bumps, at y = 200 um. The static IR drop share at this top is 2.7% per rail.

Ports and registers
~~~~~~~~~~~~~~~~~~~

The ports are identical. What differs is seen in the descriptor's class field and in the class registers:

===============================  ===========================  ============================================
Item                             ``otm_top``                  ``otm_top16``
===============================  ===========================  ============================================
valid class codes                0 to 3                       0 to 15
drop reason 1 (class invalid)    class 4 to 15                never, its ``DROPS`` counter stays 0
class registers                  0x100 to 0x13B               0x100 to 0x1FB
visit period of a class          8 cycles                     32 cycles
A_x saturation                   65,535 bytes                 262,140 bytes
R_x unit (``R_AVG``)             bytes per 8 cycles           bytes per 8 cycles
FLOWS                            class fields 4 to 15 count   every class field value is a class
                                 in no class
===============================  ===========================  ============================================

The averages move once a visit, so with the same ``QAVG_SHIFT`` and ``RAVG_SHIFT`` their time constants are four times as long in cycles (the specification, section Class state). The early-drop decisions for the same traffic are the same at both class counts.

Views and corners
~~~~~~~~~~~~~~~~~

The views are in ``build/views/otm_top16/final/``, with the files of section Hand-off views. The block is built on the updated kit from synthesis on, so its timing models and SPEF are written with the updated kit's Liberty and extraction rules, and it contains no cell that the kit update bans. Its netlist instantiates ``otm_slice``, and flat timing and LVS read the views of the slice after its ECO (``build/views/otm_slice/eco/``) for each of the four instances. The corners are those of ``otm_top``.

The slice's minimum period
~~~~~~~~~~~~~~~~~~~~~~~~~~

The slow timing model of ``otm_slice`` gives the slice's clock pin ``clk`` a ``minimum_period`` arc (rise and fall), against the 1,250 ps clock: 1,215.72 ps at freeze and 1,212.05 ps after the ECO. The model writer takes it from the slice's worst path between its own registers at SS, timed with the derates of the views' constraints (cells and nets 1.05 late and 0.95 early, the memories 1.10 and 0.90) and the 40 ps of setup uncertainty: the period less that path's slack. After the ECO that path is the finish-time loop of stage 7, from the write queue's forwarded word to ``res_finish``, and the ECO's timing repair aims 40 ps inside the clock for it, since without that margin the arc came to 1,253.83 ps. A top that clocks the slice faster than about 820 MHz, or with more setup uncertainty, needs the slice's paths timed again.

Release
~~~~~~~

Release 1.2 lays all five levels out again from the mended RTL and signs each off with the release bars (the run records, release 1.2). Its views replace those of releases 1.0 and 1.1, whose RTL holds the five faults that the design review lists under Port faults after release 1.1.
