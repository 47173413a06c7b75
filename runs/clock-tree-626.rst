==========================
Clock tree at 626 ps
==========================

The timing trial at 626 ps found the clk tree about 30 ps later than the
same flow's tree at 678 ps, and the cause was not known (run record "Timing
trial at 626 ps"). Every picosecond of the tree that a path does not share
costs it 5% at launch and at capture, and a port path shares none of it. We
laid out the unchanged 1.5 RTL through the clock trees at both periods, took
the two trees apart, rebuilt the 626 ps tree four ways on one placement, and
changed the clock-tree stage. No layout here is a release, and none was
routed or got a sign-off.

How it was run
==============

Both layouts were made from empty build folders on the files of ``fcd115d``
with ``NUM_THREADS=4``, one make call for ``synth floorplan place stitch`` and
one for ``cts`` under ``flock /var/cache/heavy.lock``, with ``CLK_PERIOD=626``
(run tree-626) or ``CLK_PERIOD=678`` (tree-678, in a build folder of its own).
The units are synthesized apart, as the flow now does, and tree-626 repeats
the trial's second layout (trial-626-apart) figure for figure: +7.9 ps of
setup at SS and +10.0 ps of hold at FF after the tree, and the same path
classes.

The tree builder's trials (tree-trials) ran in one session on the stitched
placement of tree-626. Each built the trees with the stage's options and one
change, was measured, and was taken back before the next. The fixed stage
then ran as ``make cts CLK_PERIOD=626`` on commit ``46789c7`` with the hook
of ``7e2c180`` (tree-626-fix). It placed again first, because the hooks are
in the placement stamp, and gave the same placed and stitched DEF as
tree-626. Figures of the trees come from the tree builder's own report in
the stage log and from the flow's timer at SS on the saved database with
estimated wires.

Cause
=====

The tree builder times the data paths while it builds. At 626 ps it kept
the register clock edges sharper than its 45 ps aim, with more and smaller
leaf clusters, and the larger count of leaves took more buffers and another
level above them. On the same placement, with only the period of the
constraints changed, the tree came out 36 ps shorter at 678 ps:

=================================  ===============  ===============  ===============
clk tree, tree-626's placement     626 ps           678 ps           626 ps, no
                                                                      timing
=================================  ===============  ===============  ===============
insertion delay (tree builder)     329.3 to 338.1   293.0 to 302.6   295.4 to 311.1
skew (tree builder)                8.8              9.6              15.7
worst register clock slew          40.0             43.5             44.5
tree buffers                       1,161            1,061            952
leaf buffers                       885              748              689
levels                             10 to 12         9 to 11          9 to 12
=================================  ===============  ===============  ===============

In the two full layouts the leaves are smaller in every unit, not only on
the critical paths (the estimate buffer's leaves hold 15.2 registers at
626 ps against 25.6 at 678 ps, the register file's 14.8 against 26.0), while
the registers are as dense in both placements (48 to a 10 um square). Each
leaf stage is faster at 626 ps (30.2 against 33.5 ps), but the levels above
arrive later, from 4 ps at the fourth level to 19 ps at the leaves. A
further trial that allowed the builder no skew on purpose built the same tree
as the first column, so none was spent. Built without timing the data paths,
the 626 ps tree is as short as the 678 ps one.

The two full layouts, each on its own placement, differ by less than the
trial's 30 ps (329.3 to 338.1 ps against 316.2 to 329.5 ps, 12.6 ps in the
mean register arrival), because the 678 ps placement gave its own builder
a longer tree. The trial's figures came from the syntheses of the whole
block at ``c080080``, which this flow no longer makes.

The rest of the stage does not deepen the tree. Timing repair after the tree
leaves the tree's cells and its latency report as they were, and the hold
repair adds no clock cell. Two steps add to the insertion delay at either
period:

* The BUFx8 that the stage puts at the clk port stands 2.4 um from the tree's
  root, a BUFx12f that the builder had already put beside the pin. The port
  thus pays two stages where one serves, and the BUFx8 adds 33 ps.
* The SRAM clocks hang two levels above the nearest register's leaf, and the
  gate and the macro's BUFx8 are slower than the two tree buffers that they
  stand in for, so the SRAM clock pins arrive up to 20 ps after the latest
  register (362.9 to 402.0 ps against 362.3 to 382.5 ps at SS in tree-626).
  The macro input class keeps +41.6 ps, and this was left as it is.

Shared branches in the lanes
============================

The tree builder hangs each clock gate on the tree as a sink and balances it
by its own subtree, so the lane gate (1,289 registers) sits at the seventh
level and the whitened-clock gate (36 registers) at the tenth. In tree-626
the launch of the lane multipliers' products (``y0_re`` and ``y0_im``, behind
the whitened-clock gate) and their capture (behind the lane gate) parted at
these points:

=======  ==========================  ============  ================  ================
Lane     Last shared buffer          Level         Branch (ps)       Lane gate (ps)
=======  ==========================  ============  ================  ================
0        ``clkbuf_3_0__f_clk``       5             164.5             206.4
1        ``clkbuf_2_0_0_clk``        4             131.1             199.6
2        ``clkbuf_leaf_1_clk``       6             198.5             198.5
=======  ==========================  ============  ================  ================

The times are arrivals at SS without the derates, at the first unshared pin
and at the lane gate's clock pin. No tree buffer can be shared below the
lane gate's own, because the two gates are different cells of the RTL.

The fix
=======

Three changes went in, in two commits:

* The tree builder no longer times the data paths (an option of the tool in
  the clock-tree hook under ``tools/``, ``7e2c180``). The tree then keeps to its
  45 ps aim with larger leaves, as at 678 ps, and its skew (15.7 ps) stays
  within the 25 ps bound.
* A tree root that stands beside its clock port becomes the port's BUFx8
  (``flow/cts.tcl``, ``46789c7``), as long as it then drives its loads
  within 50 ps at SS. Elsewhere the stage puts a BUFx8 at the pin as before.
  All three roots stood within 2.4 um of their pins and took the place::

      clk: root clkbuf_0_clk, 2.4 um from the pin, is the port buffer (BUFx12f_ASAP7_75t_L before), 31.7 ps at its loads
      ring_clk: root clkbuf_0_ring_clk, 1.5 um from the pin, is the port buffer (BUFx12f_ASAP7_75t_L before), 24.9 ps at its loads
      tck: root clkbuf_0_tck, 1.1 um from the pin, is the port buffer (BUFx16f_ASAP7_75t_L before), 30.0 ps at its loads

* Each lane's whitened-clock gate is fed from its lane gate's net, through a
  BUFx8 beside the lane gate and BUFx8 delay buffers beside the whitened gate
  until its registers are back within 12 ps of their arrival before
  (``46789c7``). The gate keeps its place and the time at its clock pin, so
  its enable path is timed as before. Lanes 0 and 2 took one delay buffer
  and lane 1 two.

The last shared point of the multiplier products' launch and capture is now
the lane gate's own tree buffer in every lane. The worst path from ``y0`` to
a product register of each lane reads as follows (func, SS). The clock cost
is the late launch less the early capture less the pessimism removed:

======  ==========================  ==========================
Lane    tree-626: cost, CRPR,       tree-626-fix: cost, CRPR,
        slack (ps)                  slack (ps)
======  ==========================  ==========================
0       31.6, 20.4, +27.3           19.7, 19.7, +38.4
1       37.6, 15.9, +26.8           34.4, 21.3, +34.8
2       33.4, 25.5, +27.1           25.9, 22.9, +34.6
======  ==========================  ==========================

The whitened registers arrive 8.1 ps before the lane gate's registers in
lane 0, 5.4 ps after them in lane 1 and 2.7 ps before them in lane 2, the
rest of the 12 ps step of a delay buffer. Sharing a gate would need the RTL
to clock ``y0_re`` and ``y0_im`` from the lane gate. These paths are not the
class's worst, so we left the RTL as it is. The class's worst paths run from
the products to the accumulators behind the lane, cross and power gates,
and in tree-626 the worst of them (lane 1, +7.9 ps) already parted at the
lane gate's buffer.

Results
=======

The stage's own figures and those of the path classes (``make path-classes
CLASSES_TREE=1``), the clock slew and macro clock checks and ``make
clock-latency``, each on the stage's saved database with wires estimated
from placement:

==========================================  =====================  =====================
Figure, after the tree at 626 ps            tree-626 (fcd115d)     tree-626-fix (46789c7)
==========================================  =====================  =====================
clk insertion delay (tree builder)          329.3 to 338.1         295.4 to 311.1
clk tree buffers, leaves, levels            1,161, 885, 10 to 12   952, 689, 9 to 12
clk pins, mean at SS / FF                   365.3 / 215.0          321.4 / 190.0
Setup at SS, func / bist                    +7.9 / +7.9            +11.2 / +3.7
Hold at FF, every mode                      +10.0                  +10.0
Lane multipliers                            +7.9                   +11.2
Lane reciprocals                            +8.1                   +18.2
Covariance unit, func / bist                +33.8 / +10.0          +36.4 / +3.7
Mapping                                     +14.4                  +19.6
Dispatcher                                  +29.0                  +42.9
Macro inputs, func / bist                   +41.6 / +49.2          +66.9 / +49.2
ind_ready                                   +17.7                  +18.2
ind_data and ind_valid                      +47.0                  +53.9
Stream inputs, setup / hold at FF           +62.5 / +9.8           +66.3 / +10.8
Clock slew, worst at SS / TT / FF           49.4 / 39.8 / 38.1     50.5 / 46.1 / 45.5
SRAM clock paths, worst at SS               49.1                   50.5 (over 50)
Hold buffers placed by the stage            7,828                  8,830
Standard-cell area, utilization             15,186.6 um2, 70.43%   15,222.5 um2, 70.51%
SLVT share of cells                         34.49%                 33.21%
==========================================  =====================  =====================

Times are in ps. The clk pins' arrival is the middle of the early and late
arrival with the constraints' 5% derates, SRAM clock pins included, and at
SS it equals the mean that the port budgets count from. Every
clock pin sits 44 ps earlier, and the port paths gain about 4 ps of OCV from
it (the clock costs ind_ready 49.3 ps where it cost 52.9 ps), but the repair
drew ind_ready's hold buffer as a BUFx4 (34.6 ps) where it had been a BUFx2
(29.3 ps), so the class gains 0.5 ps. The bist figure of the covariance unit
is the layout timer's model of gates whose inputs switch together (run
record "Timer gap in bist at SS"). Its clock costs 4.7 ps where it cost
9.9 ps, and the data path that repair left is 7.7 ps longer. The ring clock
takes 8 delay buffers instead of 9 and ends 1.5 ps before clk at FF.

The insertion delay that the chip balances against is the mean over the clk
pins less what the port's driver adds (integration notes, Insertion delay).
After the tree it is 321.4 - 17.4 = 304.0 ps at SS with estimated wires,
against 347.9 ps in tree-626 and 282.6 ps on the routed 1.x layout. The
driver sees a BUFx8 at the pin in both layouts (41.1 ps of slew at its
input at SS). The figure must be measured again on the routed 2.0 layout.

What was not checked
====================

The layouts stop at the clock trees, so routing, the hold ECO, extraction and
sign-off were not run, and every figure uses estimated wires. The SRAM clock
paths miss the macro clock check by 0.5 ps at SS: four SRAM gates of one
estimate column share a BUFx16f feeder, and the far gate's clock pin reads
50.5 ps. Three gates a feeder, tried by splitting the feeders again on the
saved database without a new tree, brought the gates to 49.2 ps but took the
feeders' own input net to 53.4 ps, and BUFx8 or BUFx12f feeders read 53 to
64 ps, so the feeders were left as they were and the miss is open. The
clock slew check passes at 55 ps in every mode and corner. The tree built
without timing needs about 1,000 more hold buffers (36 um2), and its skew is
larger (15.7 against 8.8 ps). Each figure rests on one placement at
4 threads. The tree builder's trials ran on tree-626's placement only, and
the 678 ps flow was not run with the changes. The way the SRAM gates hang on
the tree was not changed. Their clock pins now read 313.1 to 334.7 ps at SS
against 307.1 to 331.0 ps for the registers. The other small gates of the
lanes (cross, power, hold, operand) keep their own branches.
