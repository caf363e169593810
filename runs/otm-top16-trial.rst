16-class trial
==============

``otm_top16`` is the top at 16 classes (the specification, section Derivative: 16 classes), built on the updated kit from synthesis on around the released slice after its ECO. The trial takes it through placement, the clock tree and global route at four threads, judges the band there, and routes it in detail for the drop check. Every figure below is from the flow at commit 640f56c (``make route-top16``, ``make band-usage-top16``, ``make loops-top16``) unless a row names an earlier trial.

Synthesis
---------

On the updated kit's cells, with its 154 banned cells barred (``make check-banned-top16`` finds none, and its self-test, a copy with one LVT flop made SLVT, fails):

==================  ==============  ==============
Figure              4 classes       16 classes
==================  ==============  ==============
Standard cells      44,783          65,702
Registers           7,514           10,570
Area                9,365 um2       12,212 um2
SLVT share          5.0%            8.2%
Power estimate      69.8 mW         76.7 mW
==================  ==============  ==============

The plan expected about 60,400 cells. The power estimate is synthesis's own, with inputs toggling 0.1 times a period and no clock tree, and it puts the 16-class state at 7 mW more, not the plan's 25 mW.

Band
----

The first placement at the 4-class outline (band 48.6 um) met timing (+69.5 ps at SS), but global routing stopped on congestion. With the router left to finish, the band's usage was 50 to 60% on M2 to M4, against 33 to 41% at 4 classes, and 106% on M3 in the column over the class table (x = 178 to 208 um)::

    [WARNING GRT-9012] 8% of the die asks for more than detailed routing can fill, up to 158% near (258.8, 145.9) um.
    [WARNING GRT-1285] 2991 nets must cross the edge of the area from (254.2, 141.9) to (279.3, 193.3) um,
      but at these settings the router counts 2186 tracks across it, so the route can't finish.

The class table's selection logic is what grew: 16 records of about 260 bits, each read through 16:1 selections by the visit, by cycle 1 and cycle 10 of every descriptor and by the register port. The band was grown in whole 2.16 um steps, each trial from the same netlist and settings:

=============  ========  ====  ====  ====  ====  ====  ====  ==========
Band           Overflow  M2    M3    M4    M5    M6    M7    WNS at GR
=============  ========  ====  ====  ====  ====  ====  ====  ==========
48.6 um, 1.0   1,231     33.5  35.1  41.1  18.4  34.3  11.2  --
48.6 um        14,765    50.4  59.9  59.7  37.8  49.8  25.0  -84.3 ps
59.4 um (+5)   7,400     42.1  47.1  49.6  28.1  41.7  18.1  -120.0 ps
65.88 um (+8)  1,557     34.6  36.7  41.5  18.9  33.9  11.4  +34.0 ps
68.04 um (+9)  870       31.7  32.8  38.3  15.9  30.5   9.3  +23.2 ps
70.2 um (+10)  1,498     30.5  32.3  36.7  16.1  28.8   9.6  +43.9 ps
=============  ========  ====  ====  ====  ====  ====  ====  ==========

Usage is the band's, in percent, overflow is in tracks over the die, and WNS is the flow's repair at global route. The first row is release 1.0's top, read from its route guides with the same script. The trials of 59.4 to 70.2 um ran the flow of commit 4987bca with the outline given on make's command line (``DIE_AREA``, ``CORE_AREA``) and the global-route arguments that the configuration now holds. The 48.6 um trial ran the same flow before it was committed, on the netlist from before the class arithmetic change, 24 cells larger. The 68.04 um row is also what the committed flow gives: its run at 640f56c reproduced the trial's placement report and route usage exactly. Nine steps is the least growth at which every layer is at or below the 4-class band, so the band is 68.04 um and the die 588.654 x 212.76 um (125,242 um2, 10.1% more than the 4-class top).

.. image:: pictures/otm_top16_band_48um.png
   :width: 100%

.. image:: pictures/otm_top16_band_68um.png
   :width: 100%

Band usage at 48.6 um and at 68.04 um (all layers, white to black). The register files stand along the north edge; the class table fills the band west of them.

Two regions that held the class registers over slices 1 and 2 were tried and dropped. In the south half of the band they parted the registers from their unnamed selection logic, and global routing overflowed by 348,883 tracks against 49,406 without it. Over the band's full height, repair at placement stood at -8.0 ns when the run was stopped. Without a region the placer puts the class table over slice 1 and the west of slice 2, between the VSS bumps of the band's south rows and the new row at y = 200 um that the taller die carries:

.. image:: pictures/otm_top16_units.png
   :width: 100%

Class registers in red, dispatch registers in green, other cells grey, and the VSS feed points in black.

The routed trial (``make pictures-top16-routed``), with the band's wires on M6 and M7 over the slices' north edge and the register port's wires up the channel between slices 1 and 2:

.. image:: pictures/otm_top16_routed.png
   :width: 100%

Timing
------

Functional mode, ideal clocks at placement and propagated after the tree, OCV and uncertainty in, scan flops in place:

==================  ==============  ==============  ==============  ==============
Stage               Setup SS        TNS SS          Hold SS         Hold FF
==================  ==============  ==============  ==============  ==============
Placement           +66.4 ps        0               +34.5 ps        +3.0 ps
Clock tree          +19.2 ps        0               +27.6 ps        +10.2 ps
Global route        +14.7 ps        0               +29.6 ps        +10.0 ps
Detailed route      +36.6 ps (f)    0               --              --
==================  ==============  ==============  ==============  ==============

The last row is the flow's own final report. The sign-off command's timing check on the routed trial (``--only slack``, extracted parasitics, both modes and three corners) passed all 48 items, with +27.3 ps of setup at SS (``deq_ready`` into the dequeue skid buffer) and +7.8 ps of hold at FF. Its minimum-period item on the slice's clock pin passes by 0.65 ps, as at the 4-class top after the ECO, since the slice's timing model is the same. Placement at 16 classes holds 81,575 cells (10,342 um2) and the band is 34.1% full (36.6% at 4 classes), and the detailed router left no violation.

The two class loops that the design review feared (row D2) meet without a change:

=====================================================  ==========  ============
Loop                                                   Placement   Global route
=====================================================  ==========  ============
Visit: class selection to the averages                 +146.3 ps   +27.8 ps
Cycle 10: class finish time, later(), horizon, write   +103.9 ps   +38.0 ps
=====================================================  ==========  ============

Operands selected a cycle ahead were therefore not needed, and the 16-class RTL selects them in the cycle of use, as at 4 classes.

Supply drop
-----------

The grid is the 4-class top's, whose straps are already at the deck's widths (M7 at 544 nm on a 5.4 um pitch, M8 at 2 um on its least pitch, and the M9 sets of four 2 um straps a net every 25 um). Synthesis put the 16-class state at 7 mW more than the 4-class top, so no strap was added. The taller die carries one more row of VSS bumps, at y = 200 um over the band's north half, since the bumps stand on a 50 um grid for each rail (``signoff/otm_top16.bumps.toml``, 960 VSS feed points against 720). The sign-off command's power and drop checks ran on the routed trial (``--only power,ir``, since extraction needs routed wires, so the globally routed layout could not serve)::

    PASS  power        4 of 4 items passed, 1351 s
    PASS  ir           2 of 2 items passed, 2291 s
            note: static, with ideal supplies: VDD at the 880 points of power.sources; VSS at the 960 points of power.sources
    drop/VDD | 2.0324 % (at most 2.7), 14.2 mV at u_queue.u_calendar.u_heads.u_regfile (423.544, 191.904)
    drop/VSS | 1.736 % (at most 2.7), 12.2 mV at u_queue.u_store.g_bank[0].u_bank.u_regfile (291.568, 191.52)

=========================  ==============  ==============
Figure (workload, TT)      4 classes       16 classes
=========================  ==============  ==============
Top's own cells            71.4 mW         76.4 mW
  sequential               7.7 mW          10.5 mW
  clock                    4.2 mW          5.6 mW
Total with macros          238.6 mW        243.8 mW
Drop, VDD                  1.76%           2.03%
Drop, VSS                  2.28%           1.74%
=========================  ==============  ==============

The 4-class column is release 1.0's sign-off run. The class state adds 5.0 mW on the workload, against the plan's 25 mW. VSS gains from the new bump row, and VDD loses 0.27 points because the register files, which draw most of the band's current, now stand 19 um further from the VDD bumps at y = 175 um, and the next VDD row (y = 225 um) lies beyond the die. Both rails keep at least 0.67 points of the 2.7% share, so the class parameters' clocks were not gated.

Not run
-------

The trial is not a sign-off. The sign-off command ran its power, drop and timing checks on the routed layout, its early check on the synthesized netlist, and its bench at 16 classes. Gate-level simulation, the sign-off equivalence, DRC, LVS, the electrical checks and the goals follow in the full pass, once the outline has joined the limits. The synthesized netlist was proved equal to the RTL by the project's equivalence target (``make equiv-top16``, 68 s).
