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
