Runs
====

One row per run that decided something. WNS, TNS and hold are at SS (hold also at FF) after the stage reached, with ideal clocks before the clock tree and with the sign-off command's extracted parasitics once routed. Overflow is the global placer's final overflow, or the global router's total overflow where marked gr, and DRC the router's violations left. WNS marked f is the flow's own final report.

===================  =========  ==========  ==========  ========  ========  =============  ========  =====  ============================
Run                  Level      Commit      Stage       WNS (ps)  TNS (ns)  Hold SS/FF     Overflow  DRC    Area
===================  =========  ==========  ==========  ========  ========  =============  ========  =====  ============================
first synthesis      otm_slice  2b0a4d7     synthesis   +1 est.   0         --             --        --     20,876 cells, 8,810 um2
first synthesis      otm_top    2b0a4d7     synthesis   +12 est.  0         --             --        --     41,281 cells (CLASSES 8)
first placement      otm_slice  53ef9bf     placement   +43.4     0         +18.5 / +0.8   0.099     --     54.9% of 17,375 um2
first placement      otm_top    53ef9bf     placement   -787.5    -295.7    +15.9 / -4.3   0.099     --     79.6% of 104,933 um2
repair, new SDC      otm_top    cccccbc     placement   +41.0     0         -- / +2.1      --        --     78.8%, 50,583 cells
walk index change    otm_top    99114cb     placement   -116.1    -1.5      +25.8 / +4.5   0.099     --     78.9%, 51,028 cells
final RTL, seed 1    otm_top    0e54cde     placement   +27.4     0         +28.1 / +1.1   --        --     79.2%, 54,351 cells
final RTL, seed 2    otm_top    0e54cde     placement   +35.2     0         +28.2 / +2.2   0.098     --     79.2%, 54,237 cells
final RTL            otm_slice  e3a3304     placement   +83.1     0         +20.1 / +4.9   0.100     --     55.2%, 25,813 cells
write-back by way    otm_slice  ef578bd     placement   +36.7     0         --             --        --     55.2%, 26,025 cells
write-back by way    otm_top    ef578bd     placement   -34.8     -0.13     --             --        --     seed 2, 54,724 cells
synthesis margin     otm_slice  54d2e99     placement   +55.8     0         +20.1 / +5.0   0.100     --     55.4%, 26,506 cells
synthesis margin     otm_top    54d2e99     placement   +45.6     0         +23.6 / +3.0   0.100     --     79.2%, 54,482 cells
synth. margin, s. 2  otm_top    54d2e99     placement   +33.2     0         --             --        --     seed 2
first route          otm_slice  ec4a4e2     sign-off    +62.2     0         -- / +9.0      --        0      57.6%, 134.0 x 136.1 um
first route          otm_top    dfc4c40     route       --        --        --             --        1,620  stopped at extraction
pins apart, V4 held  otm_top    f70e894     route       --        --        --             --        0      stopped at the drop report
frozen outline       otm_slice  43ee848     sign-off    +38.6     0         +27.7 / +6.6   --        0      54.1%, SIGNOFF PASS
first grid           otm_top    60c8250     sign-off    +34.5     0         -- / +9.1      --        0      IR 5.1% / 6.1%
wide supply straps   otm_top    0a4efb5     sign-off    +32.1     0         +27.0 / +7.0   --        0      IR 1.66% / 1.88%, DRC widths
slice reset sync     otm_top    bd31d06     route       --        --        --             --        51, 1  not closed, taken back
gated reset, straps  otm_top    6f152fb     route       -26.7 f   --        --             3,140 gr  3      band congested
banks together       otm_top    3c01dbd     sign-off    +56.7     0         +23.0 / +3.7   1,231 gr  0      drop not judged
M9 in one command    otm_top    0a8d646     sign-off    --        --        --             1,231 gr  0      IR 1.76% / 2.28%
clean run            otm_slice  d8cf665     sign-off    +38.6     0         +27.7 / +6.6   --        0      SIGNOFF PASS
clean run            otm_top    d8cf665     sign-off    +56.4     0         +23.0 / +3.8   1,231 gr  0      record stale
ECO, updated kit     otm_slice  2c9cf78     sign-off    +10.7     0         -- / +12.9     --        0      subset passed
ECO, updated kit     otm_top    2c9cf78     sign-off    +24.9     0         -- / +10.4     --        0      subset passed
release 1.0          otm_slice  21e20f0     sign-off    +38.6     0         +27.7 / +6.6   --        0      SIGNOFF PASS, release
release 1.0          otm_top    21e20f0     sign-off    +56.4     0         +23.0 / +3.8   1,231 gr  0      SIGNOFF PASS, release
release 1.0, ECO     otm_slice  21e20f0     sign-off    +10.7     0         +37.0 / +12.9  --        0      SIGNOFF PASS, release
release 1.0, ECO     otm_top    21e20f0     sign-off    +24.9     0         +38.5 / +10.4  --        0      SIGNOFF PASS, release
16 cl., 48.6 um      otm_top16  4987bca     global rt.  -84.3 f   -10.35    --             14.8k gr  --     band congested
16 cl., 68.04 um     otm_top16  640f56c     placement   +66.4     0         +34.5 / +3.0   --        --     34.1% of the band
16 cl., 68.04 um     otm_top16  640f56c     global rt.  +14.7     0         +29.6 / +10.0  870 gr    --     band as at 4 classes
16 cl., 68.04 um     otm_top16  640f56c     sign-off    +27.3     0         -- / +7.8      870 gr    0      IR 2.03% / 1.74%, trial
16 cl. full pass     otm_top16  a71e2f8     sign-off    +27.3     0         +30.7 / +7.8   870 gr    0      27 passed, 4 judged again
release 1.1, run 1   otm_top16  767d1e2     sign-off    +27.3     0         +30.7 / +7.8   870 gr    0      killed (memory); SIGNOFF PASS by hand
release 1.1          otm_slice  360fa65     sign-off    +38.6     0         +27.7 / +6.6   --        0      SIGNOFF PASS, release
release 1.1          otm_top    360fa65     sign-off    +56.4     0         +23.0 / +3.8   1,231 gr  0      SIGNOFF PASS, release
release 1.1, ECO     otm_slice  360fa65     sign-off    +10.7     0         +37.0 / +12.9  --        0      SIGNOFF PASS, release
release 1.1, ECO     otm_top    360fa65     sign-off    +24.9     0         +38.5 / +10.4  --        0      SIGNOFF PASS, release
release 1.1          otm_top16  360fa65     sign-off    +27.3     0         +30.7 / +7.8   870 gr    0      SIGNOFF PASS, release
mended RTL           otm_slice  8cdd62a     sign-off    +39.3     0         -- / +9.9      --        0      slack and electrical only
mended RTL           otm_top    8cdd62a     sign-off    -4.1      -0.007    --             --        --     deq_ready into the skid buffer
mended RTL, ECO      otm_slice  8cdd62a     views       -3.8 f    -0.008    --             --        --     model period 1,253.83 ps
repair margins       otm_top    53bfc31     sign-off    +60.2     0         -- / +9.7      --        0      slack only
repair margins, ECO  otm_top    53bfc31     sign-off    +44.2     0         -- / +10.4     --        0      slack only
rail ends            otm_slice  80f4cba     sign-off    +47.2     0         -- / +8.7      --        0      IR 0.186% / 0.187%
rail ends, ECO       otm_slice  80f4cba     sign-off    --        --        --             --        4      EOL markers on M2, routing failed
working build, run 1 otm_top    515f4fe     sign-off    +33.9     0         -- / +8.8      --        0      faults failed (equivalent fault)
working build        otm_slice  515f4fe     sign-off    +47.2     0         +28.0 / +8.7   --        0      PASS with release bars, lost
working build, ECO   otm_slice  515f4fe     sign-off    +47.6     0         +37.0 / +11.7  --        0      PASS with release bars, lost
working build, ECO   otm_top    515f4fe     sign-off    +29.8     0         +40.3 / +11.7  --        0      PASS with release bars, lost
release 1.2          otm_slice  9dc9798     sign-off    +47.2     0         +28.0 / +8.7   --        0      SIGNOFF PASS, release
release 1.2          otm_top    9dc9798     sign-off    +33.9     0         +26.7 / +8.8   --        0      SIGNOFF PASS, release
release 1.2, ECO     otm_slice  9dc9798     sign-off    +47.6     0         +37.0 / +11.7  --        0      SIGNOFF PASS, release
release 1.2, ECO     otm_top    9dc9798     sign-off    +29.8     0         +40.3 / +11.7  --        0      SIGNOFF PASS, release
release 1.2          otm_top16  9dc9798     sign-off    +55.7     0         +24.3 / +10.0  --        0      SIGNOFF PASS, release
===================  =========  ==========  ==========  ========  ========  =============  ========  =====  ============================

Records:

- ``first-synthesis.rst``: cell counts, the class count and the threshold mix.
- ``first-placement.rst``: the first floorplans and what missed.
- ``placement-closure.rst``: how the top reached positive slack, the synthesis margin, and what is left.
- ``landing-checks.rst``: the sign-off command's lines from the landing checks on a clean clone.
- ``first-full-pass.rst``: both levels to GDS and through the sign-off command, the register-file pins, the supply grid and the gate-level miss.
- ``closure.rst``: the top's supply grid within the deck's widths, the gated slice reset, the band's routing margin, the mutant survivors and the clean ``make signoff`` run.
- ``kit-update-eco.rst``: the updated kit, the first look at the frozen layouts on it, and the ECO at both levels.
- ``otm-top16-trial.rst``: the 16-class top on the updated kit through routing, the band trials, its outline, timing and supply drop.
- ``otm-top16-full-pass.rst``: the 16-class top's full pass at the frozen outline, its sign-off runs, the project's checks on it, its margins and the slice model's minimum period.
- ``release-1.2.rst``: release 1.2, one ``make release`` of commit 9dc9798 from a clean clone with five SIGNOFF PASS verdicts, the failures met on the way in an earlier working build and their fixes, its figures, project checks and layout digests.
- ``release-1.1.rst``: release 1.1, one ``make release`` of commit 360fa65 with five SIGNOFF PASS verdicts, its figures, layouts and project checks; and its first run, which ran out of memory with three top-level sign-off runs at once, the change to ``make signoff`` that followed, and the two levels' sign-off runs made by hand in its build.
- ``release-1.0.rst``: the release run of both levels at freeze and after the ECO, its verdicts, the project's checks, the figures before and after the ECO, and the hand-off views.
- ``testbench-16-classes.rst``: the bench and its model at 4 and 16 classes, the early-drop case that must decide alike at both, the aging checks at the ports, and the arguments for the two mutant survivors without a test.
