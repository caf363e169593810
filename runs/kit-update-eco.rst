Kit update by ECO
=================

The kit update (the specification, section Kit update) is applied to the frozen routed levels by a scripted stage. ``make kit`` writes the updated kit from the installed one, ``make eco-first-look`` times the frozen layouts on it, and ``make eco-slice eco-top`` makes the ECO. The frozen layouts here are those of the clean run at commit d8cf665 (runs/, closure of both levels), which the flow rebuilds exactly at eight threads.

The updated kit
---------------

``make kit`` bans 154 cells (26 SLVT flops, 6 SLVT latches, 10 SLVT clock gates, and 56 AOI and 56 OAI cells at their function's lowest drive in each Vt), marks them ``dont_use`` in copies of the Liberty files, scales 2,214 capacitance values in 154 tables of the extraction rules and the M1 to M4 capacitance of the router's layer RC by 1.10, and scales the averaged signal and clock wire capacitance by 1.069 and 1.073. ``make kit-selftest`` gives it rules without M3, a platform without SLVT flops and a layer RC without M2, and passes only because the script stops on each with the fault named.

First look
----------

Each level was extracted with the installed rules and with the updated ones and timed one corner a session. The swapped run puts each banned instance's replacement in its place, without legalization or new routing. Slack in ps, worst setup at SS and worst hold at FF, in the functional mode:

===========  ==========  ===============  ===============  ===================
Level        Banned      Installed kit    Updated kit      Updated, swapped
===========  ==========  ===============  ===============  ===================
otm_slice    54          +38.6 / +6.6     +34.0 / +6.7     +10.9 / +6.8
otm_top      853         +51.8 / +7.1     +49.1 / +9.0     +43.0 / +9.0 (52 left)
===========  ==========  ===============  ===============  ===================

- The slice's 54 are 32 SLVT scan flops and 22 SLVT clock gates in its clock tree. The top's 853 are 117 SLVT flops, 5 SLVT lockup latches, 255 weakest AOI and 476 weakest OAI cells, 52 of them of functions that the kit offers at one drive only.
- The capacitance alone costs the slice 4.6 ps (the early-drop products stay its worst path) and the top 2.7 ps. The swaps cost the slice 23.1 ps more, 17.2 of them from the SLVT flops.
- The worst path at the top is ``deq_ready`` into the dequeue skid buffer, at +51.8, +49.5 and +49.2 ps in the three runs. The dequeue outputs keep +108.4 ps, the slices' returns at least +136.6 ps (``u_slice3``), and the class state's paths to the four dispatch registers at least +280.5 ps (slice 3's).
- The slice's shift mode reads -1.5 ps of hold at FF in this script on every kit, on the D pins of ``config_now``, which the scan flop's Liberty keeps without a condition although ``scan_en`` deselects D. The sign-off command's run gives +6.6 ps there, and that is the figure that counts.

The ECO
-------

The stage reads the frozen routed database with the updated Liberty and layer RC, removes the fill, and replaces every banned instance:

- SLVT flops, latches and clock gates by their LVT twins, which have the same pins, so their wires stay;
- the weakest AOI and OAI cells by the next drive of the same function and Vt, the 59 that are wider legalized with every unchanged cell locked;
- the 52 instances of one-drive functions by an AND or OR for each input group, into a NOR or NAND of the same Vt (128 new cells).

It then repairs setup and hold on extracted wires with the flow's hold margin, destroys the wires of every net whose pins changed or moved, routes them incrementally and in detail, runs the flow's route repair, fills, and writes the database, DEF, GDS and netlist, and at the slice its views, one corner a session. The slice's abstract came out byte for byte the frozen one, which the top's ECO requires.

===============================  =====================  =====================
Figure                           otm_slice              otm_top
===============================  =====================  =====================
banned instances                 54 to 0                853 to 0
cells added / resized / moved    1,043 / 58 / 0         560 / 820 / 59
nets rerouted                    2,415                  3,201
router violations                0                      0
utilization / cell area          54.14% to 54.47%       89,195 to 89,237 um2
setup WNS at SS (flow)           +14.2 to +0.7          +28.6 to +11.8
hold WNS at FF (flow)            +5.4 to +13.4          +7.8 to +11.1
TNS                              0                      0
run time (make)                  1 min 29 s             2 min 18 s
===============================  =====================  =====================

The flow's figures above are its own extraction after the ECO. The hold repair added many more buffers than the 10 endpoints in the slice under its 10 ps margin, because it pads more paths than fail. ``make eco-check`` finds no banned instance and no moved macro or pin at either level, and its self-test refuses the frozen slice, a slice with one bank moved and one with one pin moved.

The sign-off command's subset (lock, frozen, placement, routing, electrical, slack) passed at both levels on the ECO layouts:

===========  ==============  ==============  ===================================================
Level        Setup SS        Hold FF         Frozen check
===========  ==============  ==============  ===================================================
otm_slice    +10.7 ps        +12.9 ps        ports, pins, pin order, outline, logic, placement
otm_top      +24.9 ps        +10.4 ps        ports, pins, pin order, outline, placement, clock
                                             tree, with 111 removed and moved cells excepted
===========  ==============  ==============  ===================================================

The top's frozen check does not hold its logic, because the rebuilt gates are neither sizes nor buffers and the check then names every register behind them (1,476). The equivalence check of the whole sign-off run judges the function instead.

What followed
-------------

The whole sign-off runs of both ECO configurations, ``make views`` and the release run were made in the release run of commit 21e20f0, where all four configurations gave SIGNOFF PASS with the release bars (runs/, release 1.0). Before that run, the ECO configurations' record rows were written with ``--record`` from the ECO layouts of commit 2c9cf78, which the release run rebuilt byte for byte.
