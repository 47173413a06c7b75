===============================================
Lost margin of the fresh 1.5 layout in the flow
===============================================

The fresh 1.5 layout read +7.9 ps of func setup at SS after the hold ECO,
against +19.5 ps for the fresh 1.4 layout, and its worst paths were in the
covariance unit, whose RTL did not change. The specification, Release 2.0,
asks that the flow find and remove that cause, and the design review, R55,
sets the figure: two fresh layouts of RTLs that differ in some units must give
every other unit's worst path within 3 ps. We laid out both RTLs again, took
the differences apart stage by stage, changed the flow and laid both out once
more. Every layout here is a fresh one from an empty build folder, one make call
a stage with ``NUM_THREADS=4``, but for two runs of the hold ECO alone on
copies of routed databases, and none is a release or got a sign-off. All
figures are the flow's own timer at SS (func and bist, 20 ps uncertainty, 5%
derates) and hold at FF, from ``route/timing.txt`` after the hold ECO unless
a stage is named.

Per-unit figures come from ``make unit-slack`` (``flow/unit_slack.tcl``),
which times the saved database of the clock-tree stage (``UNIT_SLACK_STAGE=cts``)
or of the hold ECO (the default) and gives the worst setup slack of each unit's
endpoints. The covariance unit is counted apart from the rest of its buffer,
and ``top`` holds the reset synchronizers and the lockup latches. The script
fails when a unit matches no endpoint (seen with ``LANES=4`` on a three-lane
layout: ``unit lane3 matches no endpoint``) and when the units' worst differs
from the design's.

Reproduction
============

The stage scripts, constraints and synthesis script are the same at ``1fd4110``
and ``061ccf2`` (``git diff`` shows only RTL, ECO and check changes), and the
layouts were made in worktrees at those commits. Both gave the recorded
figures exactly: +19.5 / +14.8 ps func / bist and +12.4 ps hold for the 1.4
RTL, +7.9 / +6.3 ps and +10.3 ps for the 1.5 RTL, with 86,425 and 87,008
synthesized cells. Synthesis and placement run again with the same scripts
gave the same netlist and the same placed DEF.

The cause
=========

The covariance unit did not lose its margin in one place. Its worst func path
read the same after the clock trees in both layouts, and the loss came at
routing and at the hold ECO:

==================================  ===========  ===========
Covariance unit, func setup (ps)    1.4 RTL      1.5 RTL
==================================  ===========  ===========
after the clock trees               +33.1        +32.9
after detailed routing              +35.1        +25.4
after the hold ECO                  +35.1        +7.9
==================================  ===========  ===========

The hold ECO brings every path to 8 ps of hold at FF and may spend setup
slack down to zero for it. The layout tool's repair also pads ends that already
meet that margin. On the 1.5 database it found four ends under 8 ps and put in
2,301 buffers over every unit (113 of them into the covariance unit), and on
the 1.4 database three ends and 2,155 buffers. One buffer went onto
``entry_q[228]``, the end of the unit's worst path from ``shift_s3[4]``, whose
hold was already +20.1 ps at FF. It added 22.6 ps at SS and took the path from
+25.4 to +7.9 ps. Run again on the same two routed databases with the repair
held to the ends under 8 ps, the ECO added 2 buffers to each, ended at +8.1
and +8.3 ps of hold, and left func setup at +13.4 ps (1.5) and +19.5 ps (1.4).

The rest is the flow's sensitivity to any change of the netlist. Synthesis
builds the block as a whole and draws every unit's cells anew whenever the RTL
changes anywhere, so the unchanged covariance unit came out different:

==========================================  =============  =============  ==============
Covariance unit, synthesized                1.4 RTL        1.5 RTL        1.4, draw 1
==========================================  =============  =============  ==============
cells (registers and their logic)           9,154          9,256          9,198
SLVT share                                  28.5%          31.7%          29.5%
cells on ``shift_s3[4]`` to ``entry_q``     16             17             --
==========================================  =============  =============  ==============

The last column is the 1.4 RTL synthesized again with another draw (seed 1)
and nothing else changed. Laid out with the same flow, it read +12.1 / +10.6
ps, 7.4 ps below the first 1.4 layout, and its covariance unit lost 10.4 ps,
about as much as the 1.5 RTL did. So the RTL change itself is not the cause.
Holding the unchanged units' netlists fixed is not enough either. Built
apart, as below, the two RTLs gave every unchanged unit the same netlist cell
for cell, and still the placements moved every unit's cells (median moves of
3 to 84 um, the identical lanes swapping places) and the covariance unit's
worst path differed by 17.0 ps after the hold ECO.

Settings that spread effort over the whole block do not explain it.
Synthesis of the whole block misses its own estimate by 41 ps (1.4) and 52 ps (1.5), under the
threshold at which it relaxes the whole clock, and both builds aim register
paths at the same time (657.0 and 656.1 ps). No Vt budget spans the design
(only a small leakage price), and both ran at the same effort. The clock
costs the failing paths the same in both layouts, 14.3 and 15.5 ps of
launch-to-capture skew after pessimism removal, and the unit sits in the same
place under the notch (flop centroid (195.9, 18.9) and (201.5, 20.1) um,
18 to 61 um from the four covariance macros). In bist the unit's worst path
is the layout timer's joint-input model (run record "Timer gap in bist at
SS"), so bist figures of this unit move with its netlist more than func ones.

The fix
=======

Two changes went in, each removing one way in which a change elsewhere reaches
an unchanged unit:

* The hold ECO repairs only the ends under its 8 ps margin (the ECO stage's
  hook in ``tools/``). The same option at the clock-tree and route stages
  left the layouts lower (+10.2 / +2.7 ps on the 1.5 RTL against +13.4 /
  +6.3 ps with the ECO alone), so those stages keep their repair as it was.
* Synthesis builds each unit apart, to the ports of its RTL
  (``SYNTH_APART=1``, the Makefile's default). Built apart, a unit does not
  see the scan-mode and BIST-active constants of the constraints, whose
  buffers sit in the TAP and the BIST controller. The first build therefore
  timed the BIST-active net through the units' ports into the macro inputs,
  missed by up to 160 ps, and relaxed the whole clock (missed by 152 ps
  against 41 ps for the whole build). The two nets' output ports now take
  the functional constant again, and the build misses its estimate by 23 ps.
  A unit's netlist also follows the times at its ports, so the evaluation
  filter still moved with the register file (3,248 and 3,211 cells).
  ``SYNTH_BORDERS`` gives a later synthesis the port times of an earlier one,
  and with it every unchanged unit of the 1.5 RTL equals the 1.4 build cell
  for cell. The equivalence checker proves the 1.5 netlist built apart equal
  to the 1.5 RTL (57 s).

The fresh 1.4 layout was synthesized without ``SYNTH_BORDERS``, and the fresh
1.5 layout with the 1.4 run's ``borders.txt``, both at ``0f5532e``:

==============================  ====================  ====================  ====================  ====================
Figure                          1.4, before           1.5, before           1.4, after            1.5, after
==============================  ====================  ====================  ====================  ====================
Synthesized cells, SLVT         86,425, 25.1%         87,008, 27.8%         85,493, 20.0%         85,492, 20.0%
func SS setup / hold (ps)       +19.5 / +34.3         +7.9 / +23.4          +18.5 / +22.7         +19.0 / +24.5
bist SS setup (ps)              +14.8                 +6.3                  +16.9                 +19.0
Hold at FF (ps)                 +12.4                 +10.3                 +8.1                  +8.8
Hold ECO buffers                2,155                 2,301                 0                     2
Scan flops, longest hop         15,232, 28.1 um       15,231, 26.8 um       15,233, 27.4 um       15,230, 20.1 um
==============================  ====================  ====================  ====================  ====================

The block's worst path now agrees within 0.5 ps, but units do not. Worst
func setup at SS of each unit, after the clock trees and after the hold ECO:

============  =======  =======  ======  =======  =======  ======  =======  =======  ======  =======  =======  ======
Unit          before, clock trees       before, hold ECO          after, clock trees        after, hold ECO
------------  ------------------------  ------------------------  ------------------------  ------------------------
(ps)          1.4      1.5      diff    1.4      1.5      diff    1.4      1.5      diff    1.4      1.5      diff
============  =======  =======  ======  =======  =======  ======  =======  =======  ======  =======  =======  ======
lane0         +18.4    +13.9    -4.5    +20.9    +13.4    -7.5    +23.5    +22.1    -1.4    +18.5    +19.0    +0.5
lane1         +18.8    +14.5    -4.3    +20.5    +14.1    -6.4    +20.4    +21.4    +1.0    +19.3    +22.2    +2.9
lane2         +17.6    +15.9    -1.7    +20.1    +17.2    -2.9    +21.4    +19.8    -1.6    +20.3    +23.1    +2.8
cov_unit      +33.1    +32.9    -0.2    +35.1    +7.9     -27.2   +38.2    +46.5    +8.3    +39.4    +49.0    +9.6
cov_buffer    +39.4    +44.7    +5.3    +35.8    +23.3    -12.5   +44.0    +46.9    +2.9    +59.5    +64.1    +4.6
est_buffer    +19.6    +38.1    +18.5   +28.7    +45.9    +17.2   +39.1    +34.0    -5.1    +45.8    +38.4    -7.4
mapping       +16.5    +19.8    +3.3    +19.5    +15.6    -3.9    +26.1    +26.4    +0.3    +21.8    +29.2    +7.4
eval_filter   +35.7    +21.7    -14.0   +37.0    +17.7    -19.3   +5.2     +42.7    +37.5   +33.5    +42.8    +9.3
ring_node     +5278.1  +5283.6  +5.5    +5252.2  +5284.7  +32.5   +5272.6  +5272.5  -0.1    +5275.6  +5276.3  +0.7
mbist         +115.8   +124.9   +9.1    +135.7   +144.0   +8.3    +123.2   +105.0   -18.2   +131.7   +117.3   -14.4
top           +229.3   +223.4   -5.9    +232.5   +223.2   -9.3    +202.4   +231.2   +28.8   +203.8   +231.8   +28.0
ports         +98.2    +87.8    -10.4   +123.1   +91.7    -31.4   +100.5   +94.0    -6.5    +117.2   +112.5   -4.7
regfile       +164.0   +124.8   --      +165.8   +113.5   --      +166.1   +161.7   --      +129.2   +117.9   --
dispatch      +43.9    +47.1    --      +51.6    +57.0    --      +67.7    +44.5    --      +72.3    +48.6    --
tap           +527.9   +532.0   --      +526.7   +529.7   --      +514.4   +515.0   --      +514.2   +519.9   --
============  =======  =======  ======  =======  =======  ======  =======  =======  ======  =======  =======  ======

The criterion is not met. After the hold ECO the three lanes and the ring node
are within 3 ps, and the covariance unit, its buffer, the estimate buffer, the
mapping unit, the evaluation filter and BIST differ by 4.6 to 14.4 ps (the
reset synchronizers and the output ports, which are no unit, by 28.0 and
4.7 ps). With the netlists of these units identical, what remains is placement,
the clock trees and repair, which each work on the whole block. The
eval_filter figure of the 1.4 layout after the clock trees shows how far one
step can move a unit: the hold repair there took it from +34.9 ps (in a trial
without padding) to +5.2 ps, and routing gave most of it back. Holding units to
3 ps would need their layout kept as well, for example by placing the units
as partitions or by laying a new RTL out incrementally from the old layout.
Neither was tried.

Intermediate runs
=================

==================================================  ==============  ==============  ====================
Flow (synthesis, hold repair)                       1.4 RTL         1.5 RTL         Units within 3 ps
==================================================  ==============  ==============  ====================
whole, padding everywhere (before)                  +19.5 / +14.8   +7.9 / +6.3     1 of 12
whole, draw 1 of the 1.4 RTL against draw 0         +12.1 / +10.6   --              3 of 12
whole, ECO held to misses (same routed databases)   +19.5 / +14.8   +13.4 / +6.3    1 of 12
whole, all three stages held to misses              +19.4 / +14.2   +10.2 / +2.7    0 of 12
apart, all three stages held to misses              +9.5 / +9.5     +13.3 / +12.0   4 of 12
apart, ECO held to misses, 1.5 without port times   --              +10.5 / +8.1    2 of 12
apart, ECO held to misses (after)                   +18.5 / +16.9   +19.0 / +19.0   4 of 12
==================================================  ==============  ==============  ====================

The slacks are func / bist at SS, and the count is of the twelve rows above
the register file in the unit table (func, after the hold ECO). The layout of
the 1.4 RTL built apart with every hold repair held to its misses ended at
+7.5 ps of hold at FF, under the ECO's 8 ps. The row without port times is the
1.5 RTL built apart without the 1.4 run's ``borders.txt``, so that only the
evaluation filter's netlist (3,211 against 3,248 cells) differs from the 1.4
build among the unchanged units. Against the 1.4 layout of the last row, its
covariance unit, whose netlist is the same cell for cell, reads +10.5 ps
where the 1.4 layout reads +39.4 ps.

Unit regions
============

We then tried to hold each unit's layout in place, so that the units of the
two RTLs lay out alike. Before choosing how, we took the six units' worst
paths apart in fresh-apart-1.4 and fresh-apart-1.5. In the covariance and
estimate buffers the same endpoint is the worst in both layouts. In the other
units each layout's worst path is another path in the other layout, where it
reads 3 to 57 ps better. Both the data path and the clock move. The clock cost
below is the late launch arrival less the early capture arrival less the
pessimism removed (func, SS, after the hold ECO):

====================================  ================  ================  ================
Endpoint (unit)                       Data (ps)         Clock cost (ps)   Slack (ps)
                                      1.4 / 1.5         1.4 / 1.5         1.4 / 1.5
====================================  ================  ================  ================
``normal_q[24]`` (cov_unit)           587.7 / 564.7     12.8 / 11.4       +39.4 / +63.6
``acc_re_q[33]`` (cov_unit)           553.9 / 586.1     6.1 / 5.8         +80.9 / +49.0
``head_done`` (cov_buffer)            559.0 / 570.4     21.4 / 7.8        +59.5 / +64.1
``est_tready`` (est_buffer)           554.3 / 553.9     34.3 / 42.7       +45.8 / +38.4
``power[12]`` (mapping)               601.2 / 591.2     12.1 / 4.4        +21.8 / +39.6
``fast_rounded[21]`` (eval_filter)    593.3 / 555.5     13.5 / 24.1       +33.5 / +55.5
``tables_blocked`` (mbist)            421.2 / 474.5     39.7 / 43.2       +174.2 / +117.3
====================================  ================  ================  ================

The spread is not confined to the worst paths. Taken register by register, the
slack of a unit's endpoints differs between the two placed databases (ideal
clocks) by -22 to +16 ps in lane 0 (10th to 90th percentile), and as much in
lane 1 and in the covariance unit, which stayed in place (centroids 6 um and
0.4 um apart) while lanes 0 and 2 swapped places. A unit's spot does not
decide its paths, so we placed the 1.5 netlist twice more on the 1.5
floorplan, once with every cell of the eleven unchanged units held at its
place in fresh-apart-1.4 during global placement (held-places-1.5), and once
with their sizes also taken from there and kept through the placement's repair
(held-sizes-1.5). Both used a trial copy of the placement script that is not
kept, and the placed figures below were read with a trial script too. Worst
setup slack of each unit's registers in the placed database (func, SS, ideal
clocks) against the 1.4 layout beside it, in ps:

============  ==================  ==================  ==================  ==================
Unit          free                regions             held places         held places, sizes
============  ==================  ==================  ==================  ==================
lane0         -1.7                -3.3                +3.4                +0.6
lane1         +0.1                -0.3                +3.0                +0.1
lane2         +2.9                -2.1                +10.1               -2.6
cov_unit      -13.0               -22.6               -14.7               -14.5
cov_buffer    -37.8               +9.3                -21.6               -33.5
est_buffer    -14.1               -3.5                -32.4               -39.6
mapping       -7.1                -11.3               +3.4                -1.1
eval_filter   -3.6                -2.8                -3.9                -21.2
mbist         +16.5               -10.8               +14.6               -2.8
============  ==================  ==================  ==================  ==================

The first column compares fresh-apart-1.5 with fresh-apart-1.4, the second the
two layouts with regions below, and the last two the trials with
fresh-apart-1.4. Holding the cells at their 1.4 places (90% of each unit's
cells within 0.1 um of them after the repair) left the units as far apart as
before. The layout tool's setup repair sizes cells over the whole block at
each stage, most of them on paths that already meet: in fresh-apart-1.4 it
resized 43,275 cells at placement, 51,392 after the clock trees and 21,232 at
routing, and it rebuilt 1,316 cones of logic at placement. In held-places-1.5
about 1,600 of each lane's 14,000 cells got another size or threshold voltage
than in the 1.4 layout. With the sizes held as well, the lanes came within 3
ps, but the cells that the 1.4 repair had removed or rebuilt were back (about
120 in each lane and 400 in the covariance buffer), and the covariance and
estimate buffers moved further. A setting of the layout tool that keeps setup
repair to the cells of failing paths left the two placements at -36.0 and
-14.9 ps of func setup, so it was not pursued.

The flow option
---------------

Placement regions are the one change of the fresh flow that holds whole units
in place, so we still made them a flow option and laid out both RTLs with it.
``PLACE_REGIONS=FILE`` gives each unit that the file names a region of boxes
in ``flow/place.tcl``, and global and detailed placement keep its cells
inside. ``flow/unit_regions.py`` made ``flow/unit_regions.tsv`` from the
placement of fresh-apart-1.4. It gives each 5.4 um square to the unit that
holds at least half of its cell area. The file covers the three lanes, the
mapping unit, the evaluation filter and the register file. A first file that
also held the covariance and estimate buffers left their stream input
registers far from the notch pins, at -48.4 and -83.1 ps of func setup after
placement, so the two buffers stay free. The registers on the port buffers'
nets are free in any case. The option is off by default, and the placement
stamp takes it only where it is set.

Both RTLs were laid out with it at ``0e6c48e`` as fresh-apart-1.4 and
fresh-apart-1.5 were made, the 1.4 RTL without ``SYNTH_BORDERS`` (regions-1.4)
and the 1.5 RTL with the 1.4 run's ``borders.txt`` (regions-1.5), 4 threads,
the clock-tree and route stages under the heavy-job lock. Both netlists equal
those of the fresh-apart runs byte for byte. Worst func setup at SS of each
unit from ``make unit-slack``, with the fresh-apart difference beside it:

============  =======  =======  =======  =======  =======  =======  ==========
Unit          clock trees                hold ECO                   no regions
------------  -------------------------  -------------------------  ----------
(ps)          1.4      1.5      diff     1.4      1.5      diff     ECO diff
============  =======  =======  =======  =======  =======  =======  ==========
lane0         +25.4    -60.4    -85.8    +24.3    +11.6    -12.7    +0.5
lane1         +0.4     -52.6    -53.0    +4.3     +9.5     +5.2     +2.9
lane2         +5.9     -51.0    -56.9    +11.3    +12.2    +0.9     +2.8
cov_unit      +46.9    +3.5     -43.4    +28.2    +36.1    +7.9     +9.6
cov_buffer    +56.0    -1.0     -57.0    +58.3    +48.1    -10.2    +4.6
est_buffer    +54.8    +24.1    -30.7    +58.1    +47.5    -10.6    -7.4
mapping       +17.0    -42.8    -59.8    +16.2    +11.5    -4.7     +7.4
eval_filter   +37.2    -14.9    -52.1    +38.6    +16.8    -21.8    +9.3
ring_node     +4835.4  +5124.6  +289.2   +4909.8  +5067.7  +157.9   +0.7
mbist         +78.4    +54.4    -24.0    +117.3   +109.4   -7.9     -14.4
top           +132.2   +101.4   -30.8    +146.0   +126.7   -19.3    +28.0
ports         +34.0    +88.8    +54.8    +38.1    +98.9    +60.8    -4.7
regfile       +19.3    +62.1    --       +17.6    +56.9    --       --
dispatch      +62.1    +20.2    --       +64.3    +44.9    --       --
tap           +512.2   +446.5   --       +512.1   +466.0   --       --
============  =======  =======  =======  =======  =======  =======  ==========

==============================  ====================  ====================  ====================  ====================
Figure                          fresh-apart-1.4       fresh-apart-1.5       regions-1.4           regions-1.5
==============================  ====================  ====================  ====================  ====================
func / bist SS setup, placed    +7.2 / +7.2           +7.4 / +7.4           +11.8 / +9.1          +9.8 / +9.8
func SS setup, clock trees      +5.7                  +19.8                 +0.4                  -60.4
func / bist SS setup (ps)       +18.5 / +16.9         +19.0 / +19.0         +4.3 / +4.3           +9.5 / +9.5
Hold at FF (ps)                 +8.1                  +8.8                  +8.1                  +8.0
Hold ECO cells                  0                     2                     12                    139
Utilization, start / routed     62.7% / 60%           62.7% / 60%           62.7% / 61%           62.7% / 60%
Longest scan hop                27.4 um               20.1 um               41.2 um               41.8 um
``make route-check``            pass                  pass                  pass                  pass
==============================  ====================  ====================  ====================  ====================

The regions fail. After the hold ECO one unit of twelve is within 3 ps (lane
2), against four without them, and the block loses 14.2 and 9.5 ps of func
setup. The units in regions kept their places (centroids within 1 um, median
moves of 3 to 17 um against up to 84 um without them), and still the
registers' slacks in the lanes differ by -36 to +71 ps (10th to 90th
percentile) after the hold ECO. The clock trees of the 1.5 layout came out
later at the registers of every unit on clk (medians of +18 to +53 ps) and
left -60.4 ps after the trees, which routing and its repair brought back to
+9.5 ps. Lanes 1 and 2, packed about 7% tighter in their squares than the free
layout packs them, read +0.4 and +5.9 ps after the trees in regions-1.4. The
option stays off. Only the held sizes brought units within 3 ps at placement,
so holding a unit to 3 ps would take its repaired netlist, its places and its
tree from the earlier layout, as the releases' ECOs keep them, or a layout of
each unit apart. Neither is a step of the fresh flow, and neither was tried.

Not checked: sign-off, clock slew, spare reach, the scan shift, the TAP
sequence and equivalence on the region layouts. Each stitch has one hop over
30 um (41.2 and 41.8 um, from the register file to the ring node), which the
chain check lists and passes. The trials above are single placements, each at
4 threads, and the case of an RTL changed in one unit alone (specification, Release 2.0) was not laid out.

Release 1.5
===========

The release 1.5 layout is the metal-only ECO on the 1.4 release, whose tree
``make release-1.4`` lays out from the files of ``1f5e235``, so no change of
the present flow reaches that tree. The ECO's own stages (``flow/eco.mk``)
read ``flow/common.tcl``, ``flow/eco/*.tcl``, ``route_compare.py``, the
constraints and ``flow/gds.py``, and call no hook. None of these changed, so
their stamps stay as they were and ``runs/release-1.5.digest``, which covers
the ECO's routed DEF, netlist, chain order and GDS, is not touched. The
reference of sign-off's equivalence check is no part of the digest, but it
took three units from the fresh flow's synthesis. It now takes them from a
synthesis of the whole block in ``eco/synth`` (``SYNTH_APART=0``), whose
netlist of the present RTL equals the main build's ``synth/rlm.v`` byte for
byte, and the reference written from it equals the main build's
``eco/reference.v`` but for its first comment line, which names the folder of
that netlist. Release 1.5 was not rebuilt and CI was not run.

What failed or went unchecked
=============================

* A make call for the reference target in a scratch folder pulled in the
  release 1.0 rebuild, which ran synthesis to GDS in that folder at 8 threads
  and outside the heavy-job lock for 6 minutes before its digest check
  stopped it. Nothing of it was used, and the folder was deleted.
* ``make route-check`` on the final 1.5 layout, called without
  ``SYNTH_BORDERS``, found the synthesis stamp changed and laid the 1.5 RTL
  out again from synthesis at 4 threads, the clock-tree, route and hold ECO
  stages outside the heavy-job lock (7 minutes). That layout is the row
  without port times above. The final 1.5 layout was then made again with
  ``SYNTH_BORDERS``.
* A 1.5 netlist spliced from the 1.4 netlist with the 1.5 register file,
  dispatcher and TAP failed the equivalence checker's reading (a top-level
  net with two drivers), so the layout noise was measured with the netlists
  built apart instead.
* Sign-off did not run on any layout, so slack with sign-off's extraction,
  hold at FF against the 8 ps target (the flow's timer now reads +8.1 and
  +8.8 ps, where padding had left 10 to 12 ps), electrical rules, DRC, LVS,
  IR, power and the early sign-off are unknown. Of the project's own checks,
  ``make route-check`` and the chain check passed on both final layouts;
  clock slew, spare reach, the scan shift simulation and the TAP sequence did
  not run.
* The bist figures carry the layout timer's joint-input model, which sign-off
  lacks.
* Each figure rests on one placement at four threads.
