==============================
Spare-cell ECO, release 1.4
==============================

Release 1.4 places groups of spare cells over the rows of the L and takes the
four IDCODE version bits from tie cells, as an ECO on the routed 1.3
database by the stages of the ECO plan (Release 1.4: spare cells on the 1.3
block). The RTL change is the version tie wrapper in the TAP (commit
``5a8c846``). This record gives the trial, the groups, their reach and mix,
what they cost, slack, slew, IR and the chains before and after, the ECO's
figures, what failed on the way and what was not checked.

The release run signoff-14 (``signoff run signoff/rlm.toml --release`` at
``1f5e235``, 35 minutes at 8 threads) passed 30 checks with the lock compared
and the record of signoff-13 met, and gave the same figures. The figures of
release 1.4 come from the closing run signoff-13, ``make
signoff SIGNOFF_ARGS=--record`` in a clean clone of ``b94d9a5`` with an
empty build folder at 8 threads (55.5 minutes, 22.3 GB at most in one
process), and from the project's own checks that it ran after sign-off. Its
first attempt was killed for lack of memory in release 1.0's clock-tree
stage, while the fresh layout below built its own clock tree, and was
resumed in the same folder, where make redid that stage. The figures of
release 1.3 come from its closing run signoff-11. The working tree's build
of the ECO gives the same four hashes as the clone's
(``runs/release-1.4.digest``), and the own checks, hand-off and IR figures
below that name no run were taken on it.

The trial
=========

Before the full ECO, ``SPARE_TRIAL=1`` placed six groups (four on the grid
in the four quarters of the die, the first strip group and the first channel
group, 164 cells) with the version ties, and ``signoff run signoff/rlm.toml
--only frozen,equiv,rtl,constrained,structure`` judged that layout in a
folder of its own:

::

    PASS  structure    7 of 7 items passed, 41 s
    PASS  frozen       5 of 5 items passed, 168 s
    PASS  equiv        6 of 6 items passed, 173 s
    PASS  rtl          7 of 7 items passed, 499 s
    PASS  constrained  33 of 33 items passed, 1562 s

Tied spare clock pins were taken as constants by the constrained check and
the spare flops, which have no partner and drive nothing, were left out of
equiv and rtl, as the design review expected, so the specification needed no
change. The trial added 180 cells and rerouted 48 of 114,067 nets, with no
new router marker. The TAP sequence on its routed netlist read
32'h1C5A1001, and 32'h3C5A1001 with bit 1 moved to its TIEHI.

The groups
==========

``flow/spares.tcl`` places 73 groups, 1,990 cells in all. 43 stand on the
staggered 20 um grid, 8 along the two strips of rows between a macro column
and the row ends (the port strip beside the notch and one on the west edge
beside the estimate macros), and 22 along the six pin channels. A grid
point that falls off the rows or in a halo moves onto usable rows by up to
10 um. Dropping those points instead, as the plan first had it, left 3,522
cells beyond 25 um along the die's edges and beside the macros.

================  =======  ============  =====  =====  ========================================
Part of the L     Groups   of which      Cells  Flops  Worst reach
                           channel,
                           strip
================  =======  ============  =====  =====  ========================================
arm               24       12, 8         654    96     16.07 um (``clkbuf_sram17077``)
band              33       2, 0          900    132    21.60 um (``g_lane[0].u_lane._26569_``)
under the notch   16       8, 0          436    64     34.67 um (``hold31069``)
whole             73       22, 8         1,990  292    34.67 um
================  =======  ============  =====  =====  ========================================

The reach check measured 107,285 placed cells, fill, taps, macros and the
spares aside::

    reach_um     0-5    5-10   10-15   15-20  20-25  over 25
    cells     13,883  27,143  32,644  31,614  1,378      623
    spare reach: OPEN, 623 of 107,285 cells over 25 um, worst 34.67 um, within the 623 cells and 34.67 um that signoff/pending lists

All 623 cells lie at the top of the raw and factored covariance pin
channels, under the notch's south edge: the cov input registers, their hold
buffers and the two macros' clock buffers. The 1.3 placement leaves no free
gap of the 25 sites that a spare flop needs above y 71.3 um in the raw
channel and above 95.0 um in the factored one, even without the 1 um
clearance from clock-tree cells, and the ECO moves no placed cell. No
placement rule can put a complete group within reach of them, so the item
stands open with its figures (design review R43), and the check fails on
any cell beyond them. The channel groups that had to find room further down
are the widest: g61 spreads over 41.0 um of the raw channel, g60 over 33.4
and g34 over 25.6 um, while every other group keeps within 12 um of its
point. Without its most needed group (g16) the layout fails the check with
2,889 cells over 25 um (``make own-check-faults``).

Mix
===

Each group holds the mix of ``flow/spare_mix.tsv`` (specification, Spare
cells): four SDFHx1 flops, four AND2x2 for their reset gating, three INVx1,
two each of NAND2x1 and NOR2x1, one each of OR2x2, AO21x1, AOI21x1, OAI21x1,
AO22x1, AO32x1, XOR2x1, XNOR2x1 and BUFx2, a BUFx6f clock buffer, a TIELO and
a TIEHI, all LVT, and an ICGx1 in every fourth group. The spare list
(``make spare-list``, ``doc/generated/spares.rst``) counts 292 flops, 292
AND2, 219 INV, 146 each of NAND2 and NOR2, 73 of each single role and 19
clock gates, with every group complete.

Cost
====

==========================================  ==============  ==============
Figure                                      1.3             1.4
==========================================  ==============  ==============
standard-cell area (sign-off, no fill)      15,143 um2      15,412 um2
routed utilization of the L core            70.8%           71.45%
sign-off power (with macro_mw)              96.807 mW       96.813 mW
workload power (less macro_mw)              64.947 mW       64.953 mW
leakage                                     2.6642 mW       2.6668 mW
the spares' own power                       --              2.56 uW
==========================================  ==============  ==============

The spares take 269 um2 and add 2.6 uW, all leakage, since no spare input
moves. The other 3.8 uW of the rise was not traced. The 240 existing nets
that were routed again are the likely cause. The workload power rises by 0.006 mW against the
0.2 mW allowed.

Slack
=====

Sign-off's worst slack by mode and corner, signoff-11 -> signoff-13, setup /
hold in ps, TNS 0 everywhere:

===========  ================================  ==============================  ==============================
Mode         SS                                TT                              FF
===========  ================================  ==============================  ==============================
func, bist   21.2 -> 20.1 / 22.7 -> 22.6       111.7 -> 111.5 / 16.5 -> 16.5   158.8 -> 158.7 / 10.2 -> 10.2
shift        4823.5 -> 4823.5 / 22.7 -> 22.6   4885.7 / 16.5                   4909.2 / 10.2
capture      4897.6 -> 4897.6 / 22.7 -> 22.6   4922.0 / 16.5                   4935.0 / 10.2
===========  ================================  ==============================  ==============================

The worst setup path is still ``ind_ready`` to
``u_eval_filter.port_word[2]``. Sign-off counts its input delay from a clock
arrival that came 1.0 ps later (329.9 against 328.9 ps at SS, on another
register's clock path after the rerouting), and the data path itself is
0.1 ps slower, which is the 1.1 ps loss. The port registers keep within
20.1 ps of the mean clock arrival at SS, as in 1.3.

Clocks, IR and chains
=====================

The clock slew check reads 49.7 ps at SS, 46.3 ps at TT and 45.1 ps at FF in
every mode, at ``clkbuf_3_3_0_clk/A``, and the SRAM clock paths 48.6 ps at
SS and 33.0 ps at FF, all as in 1.3, since the spares hang on no tree. The
clock latency tables (``make clock-latency`` on the 1.4 layout) give the
``clk`` registers 314.8 to 347.1 ps at SS, a skew of 32.2 ps, and 28.6 ps of
skew at FF, as in 1.3. They list the clock pins of the 292 spare flops as
reached by no clock, which is what their tie makes them.

IR at the peak of 96.81 mW reads 0.95% (6.65 mV) on VDD and 0.75% (5.28 mV)
on VSS, against 0.95% and 0.77% in 1.3. With one feed point a bump instead
of the 16 um pads (``make ir-one-feed``) it reads 1.95% (13.7 mV) and 1.88%
(13.2 mV), within the 2.4% limit. The same run on the 1.3 layout gave 1.95%
and 1.89%, and the 1.0 layout had given 2.90% and 2.80% at 130.5 mW.

The 16 chains keep the 1.3 order, 952 flops each and 953 in chain 6, with 2
lockup latches and the one hop over 30 um of 1.0 (31.8 um), and shift clean
on the routed netlist. The chain check found the CLK, D, SI and SE of all
292 spare flops on their group's TIELO net.

The TAP sequence on the routed netlist read IDCODE 32'h1C5A1001, passed BIST
and found the stuck macro, and on a copy with version bit 1 moved to its
TIEHI (``checks/version_tie_move.py``) it read 32'h3C5A1001.

Frozen figures
==============

Sign-off's frozen check held ports, pins, pin order, outline and placement
against the routed 1.3 layout with nothing excepted:

====================  ==========  ====================================================
Figure                signoff-13  Note
====================  ==========  ====================================================
cells_added           1,929       the ECO's own count is 2,006: 1,990 spares and 16
                                  cells of the version bits; the 73 spare TIEHI and
                                  the 4 open version ties have no signal connection
cells_removed         0
cells_resized         0
cells_moved           0
nets_rerouted         325         0.28% of 114,134 nets: 85 new, 240 existing
====================  ==========  ====================================================

The incremental route left the 552 router markers of the start layout at the
notch pins and added none.

The fresh layout
================

The from-scratch flow places the same groups as fixed cells before global
placement (run record "Spare cells in a fresh 1.4 layout", not a release and
not signed off):

=========================  ==========================  ==========================
Check                      ECO (signoff-13)            fresh layout
=========================  ==========================  ==========================
groups, cells              73, 1,990                   73, 1,990
widest group               41.0 um                     2.8 um
worst reach                34.67 um (623 over 25)      22.41 um
clock slew SS / TT / FF    49.7 / 46.3 / 45.1 ps       49.4 / 43.5 / 42.2 ps
chains                     1 hop over 30 um (31.8)     no hop over 30 um (28.1)
=========================  ==========================  ==========================

What failed on the way
======================

* Dropping grid points that fell off the rows or in a halo left 3,522 cells
  beyond 25 um, so such points now move onto the rows by up to 10 um.
* The top of the two covariance channels has no room for a spare flop, so
  623 cells stay out of reach (above).
* The first commit of ``make release-1.3`` held release 1.3 to the 1.4
  digest and stopped, and the next commit mended it.
* The first closing attempt was killed for lack of memory beside the fresh
  layout's clock-tree stage, and resumed.
* The reach check's fault case wanted the layout to pass as it stands, which
  it does only with its open item, so the case reads the pending list too.
* In the fresh flow the placement's repair gave every spare input a tie cell
  of its own, stitching stopped at a spare flop, and one feeder of eight SRAM
  gates read 57.7 ps. Each was mended there (run record of the fresh
  layout).

What was not checked
====================

* The DRC deck drew the closing run's 105 windows, which the release run
  drew again, and seeds 2 to 6, all clean: 272 of the 461 windows with
  layout, the same as on 1.3 (``runs/runs.rst``). 189 windows with layout
  were not drawn.
* The paths through the macros (``flow/macro_paths.tcl``) were not measured
  again. The spares hang on no tree and the macro clocks read as in 1.3.
* No change takes a spare yet, so nothing shows a taken spare's clock or
  its timing. The chain and reach checks gained the taken rule after the
  release run (design review R41). On the 1.4 layout they read as before,
  with no spare taken, and only their unit cases show a taken spare.
* The reach check measures to a group's centre, not to its flops.
