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
