====
Runs
====

One row for each run that decided something. Slacks are at SS with 5% derates
and 20 ps setup uncertainty, with ideal clocks before the tree. Area is the
standard-cell area without macros, taps and fill.

==================  =======  =============  ========  =========  =====  ========  =========  ==========  ============================
Run                 Commit   Stage reached  WNS (ps)  TNS (ps)   Hold   Overflow  DRC count  Area (um2)  Record
==================  =======  =============  ========  =========  =====  ========  =========  ==========  ============================
synth-l3            2abc6bd  synthesis      met       0          --     --        --         12,058      synth-lanes.rst
synth-l4            2abc6bd  synthesis      met       0          --     --        --         14,065      synth-lanes.rst
place-l3-noslvt     (early)  placement      -371.9    -227,313   --     --        --         11,611      place-l3.rst
place-l3            2abc6bd  placement      +15.6     0          --     --        --         13,938      place-l3.rst
cts-l3              6f79454  clock tree     +8.4      0          +10.0  --        --         --          route-l3.rst
route-l3            6f79454  routed         +14.7     0          +6.4   0         6          --          route-l3.rst
signoff-1           8e26d9b  sign-off       +5.5      0          +2.0   0         11,574     14,869      signoff.rst
signoff-2           47e4413  sign-off       +10.9     0          +8.0   0         0          14,674      signoff.rst
signoff-3           ab7dbb9  sign-off       +19.9     0          +10.2  0         0          15,120      closure.rst
signoff-4           3d87231  sign-off       +20.1     0          +10.2  0         0          15,120      closure.rst
signoff-5           3bc8575  release        +20.1     0          +10.2  0         0          15,120      closure.rst
signoff-6           819f4c0  sign-off, ECO  +20.3     0          +10.2  0         0          15,132      eco-1.1.rst
signoff-7           5b8823a  release, ECO   +20.3     0          +10.2  0         0          15,132      eco-1.1.rst
signoff-8           a7e40d6  sign-off, ECO  +21.7     0          +10.2  0         0          15,137      clock-eco-1.2.rst
signoff-9           22346c8  release, ECO   +21.7     0          +10.2  0         0          15,137      clock-eco-1.2.rst
fresh-tree          9429692  routed         +9.7      0          +8.7   0         552        --          clock-tree-fresh.rst
signoff-10          e549f37  sign-off, ECO  +21.2     0          +10.2  0         0          15,143      power-eco-1.3.rst
signoff-11          92467f6  sign-off, ECO  +21.2     0          +10.2  0         0          15,143      power-eco-1.3.rst
signoff-12          ff03c5d  release, ECO   +21.2     0          +10.2  0         0          15,143      power-eco-1.3.rst
fresh-tree-1.3      c866e38  routed         +10.3     0          +10.8  0         552        --          clock-tree-fresh-1.3.rst
spare-trial         15f2556  trial, ECO     --        --         --     --        --         --          spare-eco-1.4.rst
fresh-spares-1.4    1fd4110  routed         +14.8     0          +12.4  0         552        --          spare-fresh-1.4.rst
signoff-13          b94d9a5  sign-off, ECO  +20.1     0          +10.2  0         0          15,412      spare-eco-1.4.rst
signoff-14          1f5e235  release, ECO   +20.1     0          +10.2  0         0          15,412      spare-eco-1.4.rst
status-trial        68acadc  trial, ECO     --        --         --     --        --         --          metal-eco-1.5.rst
status-precheck     687f663  checks, ECO    --        --         --     --        --         --          metal-eco-1.5.rst
fresh-spares-1.5    061ccf2  routed         +6.3      0          +10.3  0         552        --          spare-fresh-1.5.rst
signoff-15          a6063b2  sign-off, ECO  +21.7     0          +10.2  0         0          15,412      metal-eco-1.5.rst
signoff-16          53c1f30  release, ECO   +21.7     0          +10.2  0         0          15,412      metal-eco-1.5.rst
trial-626           c080080  clock tree     +6.5      0          -29.9  --        --         15,255      timing-trial-626.rst
trial-678           c080080  clock tree     +6.6      0          +10.0  --        --         14,825      timing-trial-626.rst
trial-626-apart     e4bbb0b  clock tree     +7.9      0          +10.0  --        --         15,187      timing-trial-626.rst
fresh-margin-1.4    1fd4110  routed         +14.8     0          +12.4  0         --         --          fresh-margin.rst
fresh-margin-1.5    061ccf2  routed         +6.3      0          +10.3  0         --         --          fresh-margin.rst
fresh-draw-1.4      1fd4110  routed         +10.6     0          +11.2  0         --         --          fresh-margin.rst
fresh-apart-1.4     0f5532e  routed         +16.9     0          +8.1   0         552        --          fresh-margin.rst
fresh-apart-1.5     0f5532e  routed         +19.0     0          +8.8   0         552        --          fresh-margin.rst
frozen-retry        f71229e  frozen check   --        --         --     --        --         --          --
function-27         58002ed  function       --        --         --     --        --         --          --
held-places-1.5     (trial)  placement      +15.2     0          --     --        --         --          fresh-margin.rst
held-sizes-1.5      (trial)  placement      +4.6      0          --     --        --         --          fresh-margin.rst
regions-1.4         0e6c48e  routed         +4.3      0          +8.1   0         552        --          fresh-margin.rst
regions-1.5         0e6c48e  routed         +9.5      0          +8.0   0         552        --          fresh-margin.rst
ports-base          fcd115d  clock tree     +7.9      0          +10.0  --        --         15,187      ports-626.rst
ports-626           (trial)  clock tree     +8.9      0          +9.9   --        --         15,270      ports-626.rst
ports-626b          b10eb4f  clock tree     +8.9      0          +9.9   --        --         15,270      ports-626.rst
base-2.0            e8617da  routed         +11.3     0          +8.4   0         552        15,470      layout-2.0-base.rst
signoff-17          5a19f89  sign-off       +17.2     0          +7.9   0         0          15,263      layout-2.0-base.rst
power-626           b235289  power, IR      --        --         --     --        --         --          layout-2.0-base.rst
bench-626           5a19f89  bench          --        --         --     --        --         --          layout-2.0-base.rst
vt-base-626         fcd115d  clock tree     +7.9      0          +10.0  --        --         15,187      vt-plan-626.rst
vt-plan-626         9e4d386  clock tree     +10.1     0          +10.0  --        --         15,199      vt-plan-626.rst
vt-plan2-626        359ce3b  routed         +10.0     0          +8.1   0         552        15,571      vt-plan-626.rst
tree-626            fcd115d  clock tree     +7.9      0          +10.0  --        --         15,187      clock-tree-626.rst
tree-678            fcd115d  clock tree     +6.7      0          +10.0  --        --         14,771      clock-tree-626.rst
tree-trials         fcd115d  trees only     --        --         --     --        --         --          clock-tree-626.rst
tree-626-fix        46789c7  clock tree     +3.7      0          +10.0  --        --         15,223      clock-tree-626.rst
cand-A              8060e4a  routed         +10.0     0          +8.1   0         552        15,364      layout-2.0-candidate.rst
cand-B              (trial)  routed         +10.0     0          +8.7   0         552        --          layout-2.0-candidate.rst
cand-8              3d01f4a  routed         +10.0     0          +8.7   0         552        --          layout-2.0-candidate.rst
signoff-18          3d01f4a  sign-off       +12.7     0          +8.0   0         0          15,264      layout-2.0-candidate.rst
signoff-19          0f8f750  sign-off       +12.7     0          +8.0   0         0          15,264      layout-2.0-candidate.rst
signoff-20          614eb22  release        +12.7     0          +8.0   0         0          15,264      layout-2.0-candidate.rst
fixes-rtl           535d8fc  routed         +10.0     0          +8.2   0         552        --          fixes-2.0.rst
fixes-2.0           (trial)  routed         +6.0      0          +8.9   0         552        --          fixes-2.0.rst
signoff-21          1b6cea2  sign-off       +10.8     0          +7.5   0         0          15,468      fixes-2.0.rst
signoff-22          1b6cea2  release        +10.8     0          +7.5   0         0          15,468      fixes-2.0.rst
==================  =======  =============  ========  =========  =====  ========  =========  ==========  ============================

The bist mode of place-l3 has +8.7 ps WNS and 0 TNS, and that of place-l3-noslvt
-261.7 ps and -204,119 ps. The cts-l3 and route-l3 rows were made from the
placement without scan stitching. For route-l3 the slacks are sign-off's own
(slack check, extracted parasitics): setup at SS in func, hold at FF, and the
DRC count is sign-off's routing check.

The signoff rows are the whole sign-off on routed layouts with the chains
stitched. Their slacks are the worst over every mode and corner, setup at
SS and hold at FF, their DRC count is the kit's deck on sign-off's sample of
windows, and their area is sign-off's cell area without fill and taps.
signoff-1 ran with the M5 pin clearance of the flow's working tree at the
time (0.048 um rather than the committed 0.084 um).
signoff-3 failed sign-off's routing check on 4 M5 spacing markers at the
notch gaps, which the DRC count column does not show. signoff-4 is the
closing run, made by ``make signoff`` from a clean checkout, and signoff-5
is the release run (``--release``) on the same layout, at the release
commit.

signoff-6 and signoff-7 are release 1.1: the routed 1.0 layout, rebuilt from
its commit, changed by the functional ECO (run record "Release 1.1 ECO").
signoff-6 is the closing run, made by ``make signoff`` from a clean checkout
and an empty build folder, and signoff-7 is the release run on the same
layout at the release commit. Both passed sign-off's frozen check against
the 1.0 layout. Five further draws of the DRC deck (``--seed`` 2 to 6) on
that layout are listed below (``signoff run signoff/rlm.toml --only drc
--seed N``, each on another random draw of 105 of the 525 windows, which
may overlap; the release run's own draw passed too). Markers in the rules
that stock blocks break too are counted by sign-off and not judged, as in
every run.

=========  =====================  ==============================================================
Draw       Deck result            Note
=========  =====================  ==============================================================
seed 2     pass, 3 of 3 items     192,194 markers in 16 rules not judged
seed 3     pass, 3 of 3 items     197,094 markers in 17 rules not judged
seed 4     pass, 3 of 3 items     190,512 markers in 16 rules not judged
seed 5     pass, 3 of 3 items     187,193 markers in 17 rules not judged
seed 6     pass, 3 of 3 items     196,333 markers in 17 rules not judged
=========  =====================  ==============================================================

signoff-8 is release 1.2: the routed 1.1 layout, rebuilt from its commit,
changed by the clock ECO (run record "Clock ECO, release 1.2"). It is the
closing run, made by ``make signoff`` from a clean clone and an empty build
folder, and signoff-9 is the release run on the same layout. Both passed
sign-off's frozen check against the 1.1 layout. Five further draws of the
DRC deck on that layout are listed in the run record.

fresh-tree is a layout of the present RTL from an empty stage folder with the
clock-tree stage of 9429692, and not a release. Its slacks are the flow's own
after the hold ECO (worst of func and bist at SS, hold at FF), and its DRC
count is the router's: the two accepted markers at each of the 276 notch
pins.

signoff-10 and signoff-11 are release 1.3: the routed 1.2 layout, rebuilt
from its commit, changed by the macro clock gating ECO (run record "Power
ECO, release 1.3"). Both are ``make signoff`` from a clean clone and an
empty build folder, and both built the same layout. signoff-10 passed
sign-off (29 checks), but two of its own checks, the TAP sequence and the
scan shift on the routed netlist, did not build for want of models of the
ECO's gate sizes. signoff-11 is the closing run after that fix, with every
own check passing. signoff-12 is the release run on the same layout, which
passed 30 checks with the lock compared and the record of signoff-11 met.
All three passed sign-off's frozen check against the 1.2 layout.

fresh-tree-1.3 is a layout of the 1.3 RTL from an empty stage folder with
the clock-tree stage that hangs each SRAM's clock gate on the register tree,
and not a release. Its slacks are the flow's own, as for fresh-tree.

spare-trial is the trial of release 1.4: six spare groups and the version
ties on the routed 1.3 layout, judged by sign-off's frozen, equiv, rtl,
constrained and structure checks alone, which all passed, in the tree of
``15f2556``. fresh-spares-1.4 is a layout of the 1.4 RTL
from an empty stage folder with the spare groups placed before global
placement, not a release, and its slacks are the flow's own (bist at SS;
func reads +19.5 ps). signoff-13 is the closing run of release 1.4, the
spare-cell ECO on the routed 1.3 layout rebuilt from its commit, made by
``make signoff`` from a clean checkout and an empty build folder. It passed
29 checks with the lock compared. signoff-14 is the release run on the same
layout at the release commit, ``signoff run signoff/rlm.toml --release -j 8``
in the working tree (35 minutes), which passed 30 checks with the lock
compared and the record of signoff-13 met, with the same figures.

status-trial is the trial of release 1.5: the version ties moved and fix 1
alone on the routed 1.4 layout, in a worktree with the RTL of ``68acadc``,
judged by sign-off's frozen, equiv, rtl, constrained, structure and crossings
checks; rtl failed on the synchronizer's mask, and the others passed.
status-precheck ran the same six checks on the whole change (crossings failed
on the overflow summary flop, the rest passed). fresh-spares-1.5 is a layout
of the 1.5 RTL from an empty stage folder, not a release, with the flow's own
slacks (bist at SS; func reads +7.9 ps). signoff-15 is the closing run of
release 1.5, the metal-only ECO on the routed 1.4 layout rebuilt from its
commit, made by ``make signoff`` from a clean clone and an empty build folder
(50.5 minutes). It passed 28 checks; the clone had no lock beside it, so the
lock was not compared. signoff-16 is the release run on the same layout at ``53c1f30``, ``signoff run signoff/rlm.toml --release -j 8`` in the working tree (37 minutes), which passed 30 checks with the lock compared and the record of signoff-15 met, with the same figures.

trial-626 is the 1.5 RTL laid out from an empty build folder at 626 ps, the
clk period of release 2.0, through the clock trees, and trial-678 the same
at 678 ps, both at ``c080080`` with 4 threads and neither a release. Their
slacks are the clock-tree stage's own (worst of func and bist at SS, hold at
FF) with estimated wires, and their area is that of the standard cells after
the tree, spares included.
trial-626-apart is trial-626 again with the units synthesized apart, the
flow's synthesis since fresh-apart-1.4.
tree-626 and tree-678 are the same layouts at ``fcd115d`` with the units
synthesized apart, and tree-626-fix is tree-626 with the clock-tree stage of
``46789c7``, on the same placement. Their figures are given as for
trial-626. tree-626-fix reads +11.2 ps in func, and its bist figure is the
covariance unit's under the layout timer's model of gates whose inputs switch
together. tree-trials built the trees alone, four times, on the placement of
tree-626 (run record "Clock tree at 626 ps").
The fresh-margin, fresh-draw and fresh-apart rows are layouts from empty
build folders, not releases, with the flow's own slacks as for fresh-tree
(run record "Lost margin of the fresh 1.5 layout in the flow").
fresh-margin-1.4 and fresh-margin-1.5 repeat fresh-spares-1.4 and
fresh-spares-1.5 with the same figures. fresh-draw-1.4 is the 1.4 RTL with
synthesis drawn once more (seed 1) and the flow of ``1fd4110`` otherwise.
fresh-apart-1.4 and fresh-apart-1.5 are the 1.4 and 1.5 RTL with the units
synthesized apart and the hold ECO held to its misses, the 1.5 one with the
port times of the 1.4 synthesis; their func setup reads +18.5 and +19.0 ps,
and their DRC count is the router's, as for fresh-tree.

frozen-retry is ``signoff run signoff/rlm.toml --only frozen`` of sign-off
1.6d on the release 1.5 layout against the 1.4 layout, made to try the
``tool:`` row ``frozen_cells`` again. It passed its five items and still
counts the two version tie moves as 2 cells added and 2 removed (151 s), so
the row stays. function-27 is ``signoff run signoff/rlm.toml --only
lock,design,bench,mutants,coverage -j 8`` with its own output folder, on the
bench that takes the release version from ``design.json`` (setting 2). It
passed the lock (compared), the design, the bench (17 items, the 12 runs),
coverage (99.91% of lines, 99.83% of branches) and the mutants (28 of 30,
17 of 20 in control, survivors 105 and the proved 8, 32, 91 and 97) in
5.5 minutes.

base-2.0 is the release 2.0 RTL laid out by the flow of ``e8617da`` at
626 ps with 4 threads, with the flow's slacks as for fresh-tree and the
router's DRC count; its area is the standard cells after the hold ECO.
signoff-17 is the whole sign-off of ``5a19f89`` on that layout with its own
output folder (36.8 minutes), which failed crossings, power, ir and record.
power-626 is ``--only power,ir`` on it with the workload at 626 ps and the
1.x macro figures, and bench-626 ``--only design,bench`` with design.json's
clk at 626 ps, which failed the status run (run record "First 2.0 layout
at 626 ps").

cand-A, cand-B and cand-8 are the 2.0 flow with the port, Vt and tree
changes from empty build folders, with the flow's slacks as for base-2.0;
cand-B is the files of ``8060e4a`` with the tree builder timing the data
paths again, and cand-8 that flow committed, whose routed DEF equals
cand-B's. signoff-18 is the whole sign-off of ``3d01f4a`` on cand-B (47.5
minutes), which failed only the record (run record "2.0 layout with the
grade's changes"). signoff-19 is ``make signoff SIGNOFF_ARGS=--record`` in
a clean clone of ``0f8f750`` with an empty build folder (66 minutes), which
gave SIGNOFF PASS with the lock not compared and the record written. signoff-20 is ``signoff run signoff/rlm.toml --release -j 8`` in the
working tree at ``614eb22`` on that build (37 minutes), which passed 30
checks with the lock compared and the record of signoff-19 met.

DRC draws on release 1.4
========================

The 1.4 layout (``build/rlm/eco``, equal to ``runs/release-1.4.digest``)
was run on the draw without a seed, which the closing run signoff-13 and the
release run signoff-14 made, and on five further draws, ``signoff run
signoff/rlm.toml --only drc -j 4`` with ``--seed`` 2 to 6 (844 to 963 s
each; seeds 2 and 3 ran twice, with the same result, since their first
clips had been deleted before the union was taken). Every draw passed, and
``checks/drc_windows.py`` placed the clips on the same 272 of the 461
windows with layout as on 1.3. As on 1.3, the last clip of seed 5 is a lone
edge tap cell that matches no window, so the script reports it and ends in
FAIL, and it is left out of the union.

=========  ==================  ======================================  =======  ===  =====
Draw       Deck result         Note                                    Windows  New  Union
=========  ==================  ======================================  =======  ===  =====
no seed    pass, 3 of 3 items  194,133 markers in 17 rules not judged  105      105  105
seed 2     pass, 3 of 3 items  192,723 markers in 16 rules not judged  105      66   171
seed 3     pass, 3 of 3 items  197,598 markers in 17 rules not judged  105      32   203
seed 4     pass, 3 of 3 items  191,048 markers in 16 rules not judged  105      37   240
seed 5     pass, 3 of 3 items  187,722 markers in 17 rules not judged  104      21   261
seed 6     pass, 3 of 3 items  196,753 markers in 17 rules not judged  105      11   272
=========  ==================  ======================================  =======  ===  =====

DRC draws on release 1.3
========================

The deck checks 105 of the die's 525 windows in a run. The 1.3 layout
(``build/rlm/eco``, equal to ``runs/release-1.3.digest``) was run on the draw
that sign-off makes without ``--seed`` and on five further draws, each with
``signoff run signoff/rlm.toml --only drc -j 3`` and ``--seed`` 2 to 6. The
draw without a seed is the one that sign-off and a release run make. The
closing runs signoff-10 and signoff-11 and the 1.3 release run signoff-12
clipped the same 105 windows, and so did the 1.2 release run signoff-9 on its own
layout. Every draw passed. Markers in the rules that stock blocks break too
are counted by sign-off and not judged, as in every run.

=========  ==================  ======================================  =======  ===  =====
Draw       Deck result         Note                                    Windows  New  Union
=========  ==================  ======================================  =======  ===  =====
no seed    pass, 3 of 3 items  193,773 markers in 17 rules not judged  105      105  105
seed 2     pass, 3 of 3 items  192,257 markers in 16 rules not judged  105      66   171
seed 3     pass, 3 of 3 items  197,159 markers in 17 rules not judged  105      32   203
seed 4     pass, 3 of 3 items  190,568 markers in 16 rules not judged  105      36   239
seed 5     pass, 3 of 3 items  187,246 markers in 17 rules not judged  104      22   261
seed 6     pass, 3 of 3 items  196,397 markers in 17 rules not judged  105      11   272
=========  ==================  ======================================  =======  ===  =====

Windows counts the draw's clips that were placed on the die's grid, New the
windows that no draw above it had, and Union the distinct windows so far.

Sign-off's reports do not name the windows. ``report.json`` gives only
their number, ``violations.txt`` gives each marker's rule and box, each
window's log holds only the deck's last line, and the clips are numbered in
the order of the draw.

The windows were therefore placed from the clips themselves, by
``checks/drc_windows.py``. Each ``drc/windowK.gds`` is a flat copy of the
shapes that touch its window, together with the block's outline. A cell that
touches the window is kept whole, so only the routing layers (M2 to M9 and
V1 to V8) are read, and their lowest right and top edges and highest left and
bottom edges give the clip's extent. Inside the die the extents are 11.05 x
10.97 um and start 9.854 um apart in x and 9.771 um apart in y. The grid
thus cuts the die of 246.348 x 205.2 um into 25 columns and 21 rows, 525
windows, and the clips reach 0.600 um past their window. Each clip was
placed in the window whose box with that margin holds its extent, and was
then held to the layout's GDS, where every routing shape that touches the
box must be in the clip. The clips also hold 6,885 M4 shapes that the
layout's GDS does not have. All of them lie inside the 18 macros (checked
against the macros' placements in the DEF and their LEF sizes), so they are
the black boxes' LEF pins.

The last clip of seed 5 (``window104.gds``) holds one edge tap cell
(``PHY_EDGE_ROW_447_8_Left_4724`` at 176.958, 121.770 um) and nothing else,
not even the rails along its edges. It matches no window of the grid, so the deck
checked only that cell there, and it is left out of the union. Seed 5 drew
the same clip on the 1.2 layout.

The six draws cover 272 of the 525 windows. The 64 windows past the block's
L-shaped outline hold nothing, so 272 of the 461 windows with layout were
checked and 189 were not. Standard cells are drawn far more often than
macros. Of the 309 windows with layout that are less than half SRAM macro,
252 were checked, and of the 152 that are at least half SRAM macro, 20. Two draws share 34 to
47 windows, where independent draws of equal chance would share about 21,
so each seed adds fewer windows and the sixth adds 11. Each seed drew the
same windows on the 1.2 layout as here, so the five draws in the run record
"Clock ECO, release 1.2" and the 1.2 release run also cover these 272
windows.

CI
==

``.ci/run`` on a clean clone of the named commit with an empty HOME, its
build folder under ``/var/cache`` and 8 threads. The time is the wall clock
of the whole script, the disk what ``build/`` held at its end.

=========  ==========  =======  =======  =====================================================
Commit     Result      Time     Disk     Notes
=========  ==========  =======  =======  =====================================================
0eb3130    pass        54 min   17 GB    release 1.5
72528c3    pass        58 min   17 GB    version setting, units built apart; 1.0 to 1.5 equal
                                         to their digests, routed equivalence the listed miss
3856b39    pass        56 min   17 GB    the same with the unit regions option (off); the
                                         later commits are docs
3d01f4a    pass        46 min   19 GB    2.0 flow: 1.0 to 1.5 equal to their digests (1.5 from
                                         its commit), the 2.0 layout through the hold ECO with
                                         its routed DEF equal to cand-8's, route and frozen
                                         checks, synthesized and routed netlists proved equal
74c7dee    fail        21 min   --       mutant 8's proof named the filter's old lines
2c7024d    pass        78 min   19 GB    mended 2.0: filter configuration test, power-up test,
                                         early checks on the stitched placement (sdc open on
                                         the TAP row), routed DEF equal to signoff-21's,
                                         synthesized and routed netlists proved equal
7be3923    pass        80 min   19 GB    interface text on the indication latency and the
                                         apply rule; routed DEF equal to signoff-21's, early
                                         checks open on the TAP row alone
cc25194    pass        109 min  19 GB    table register test at the ports of rlm (passes, its
                                         broken copy fails); routed DEF equal to signoff-21's,
                                         early checks open on the TAP row alone
=========  ==========  =======  =======  =====================================================
