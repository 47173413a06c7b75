=====================================
Clock tree of a fresh 1.3 layout
=====================================

Release 1.3 puts a clock gate (ICGx1, enabled by the macro's chip enable,
scan_en on its test input) ahead of every SRAM macro, and in the synthesized
netlist the gate's GCLK drives the macro's clock pin directly. The clock-tree
stage used to take each macro's clock pin off the clock net before the tree
and walk the buffers below that net after it to find the register leaf next to
the macro. With the gate in place that net is the gate's output, so no leaf was
found and the stage stopped at the first SRAM. The clock-tree stage now takes
the gate off the tree and hangs it on the register tree, with a BUFx8 between
the gate and the macro pin. We laid out the 1.3 RTL with it from an empty
build folder, as ``make route BUILD=/var/cache/rlm-fresh13/rlm
NUM_THREADS=4`` on commit ``c866e38`` with the changed ``flow/cts.tcl``
(the one committed with this record, which differs from the run's only in
a comment), and ran ``make own-clock-slew`` and
``make own-macro-clocks`` with ``OWN_ODB`` set to its routed database. This
layout is not a release.

The change
==========

Before the tree, the stage finds each macro's gate as the ICG that drives the
macro's clock net, and takes the gate's clock pin off the clock net. After the
tree it picks, as before, the register nearest the macro's clock pin below the
gate's own clock root, and the tree buffer that feeds that register's leaf
buffer. The gate takes that buffer's place in the tree. It is fed from the
same level through a BUFx16f that stands beside the tree buffer's driver, on
the driver's input net, and that every gate below the same driver shares. The
gate is moved to the macro pin and drives a BUFx8 there. In the fresh layout
that made 8 feeders for the 18 gates, and the gates moved 2.2 to 6.3 um from
where placement had put them.

The gate stands in for a tree buffer because the ICG and the macro's BUFx8
take about as long as the tree's last two stages. An ICGx1 can't drive the
25 fF pin (about 290 ps at SS), and it can't drive much wire either, since its
output slew rises about 14 ps for each fF, so the gate stays at the pin and the
feeder's net carries the wire.

What failed on the way
======================

The first trial hung each gate straight on the tree net above its register's
leaf and made that net's driver a BUFx16f, as the old stage did with its SRAM
buffers. On the same placement, the clock slew check on the tree stage's
database (placement estimates) failed at SS in every mode::

    func_ss       17569       57.9      55.0      3  clkbuf_8_3__f_clk/A (BUFx4_ASAP7_75t_L)
    FAIL func_ss: 3 pins over the clock-path limit, the worst clkbuf_8_3__f_clk/A (BUFx4_ASAP7_75t_L) at 57.9 ps against 55.0 ps

The three pins lay on one net, ``clknet_7_1_0_clk``, which fed three tree
buffers and the gates of five estimate macros (banks 0 and 1 in columns 1
and 2, and bank 2 in column 2). The two far gates stood 75 and 62 um from the driver and read 57.1 and
56.4 ps. Each ICGx1 clock pin takes 2.06 fF, so five of them added about
10 fF at the net's far end. We tried four ways of moving the gates off that
net, on the same database:

================================================  ===========  ==========  ===========
Feeder of the two far gates                       tree net     feeder net  upper net
================================================  ===========  ==========  ===========
none, gates on the tree net                       57.9         -           24.6
BUFx16f beside the tree net's driver              32.4         35.1        26.8
BUFx16f halfway to the gates                      32.4         27.5        30.4
BUFx16f at the gates                              32.7         13.3        49.7
none, gates on the upper net                      32.8         -           56.1
================================================  ===========  ==========  ===========

The figures are the worst input slew on each net at SS in ps. The upper net is
the one that feeds the tree net's driver. The feeder beside the driver adds no
wire to the upper net, and is the one that the stage now places for every group
of gates. One trial of the stage was killed when the machine ran out of memory,
since the stage peaks at 21.7 GB with four threads, and its rerun passed. The
fresh run waited for 24 GB to be free before the tree.

Results
=======

The run took 9 minutes 45 seconds from an empty folder: synthesis 28 s,
floorplan 6 s, placement and stitching 1 min 41 s, clock trees and repair
4 min 45 s, routing 1 min 44 s and the hold ECO 53 s. The clock slew check of
the routed layout reads the same in every mode::

    scene          pins   worst_ps  limit_ps   over  worst pin
    func_ss       17585       49.1      55.0      0  clkbuf_sram12359/Y (BUFx8_ASAP7_75t_L)
    func_tt       17585       39.1      55.0      0  clkbuf_3_4__f_g_lane_1__u_lane__02023_/A (BUFx12f_ASAP7_75t_L)
    func_ff       17585       38.6      55.0      0  clkbuf_3_4__f_g_lane_1__u_lane__02023_/A (BUFx12f_ASAP7_75t_L)
    clock slew check: PASS

``make own-macro-clocks`` passes with 49.1 ps at SS and 35.1 ps at FF. The
SRAM clock paths read, by group, in ps:

=========================  ====  =====  =====  =====  ====================================
Group                      Pins  SS     TT     FF     Worst pin at SS
=========================  ====  =====  =====  =====  ====================================
Feeders (BUFx16f)          16    42.9   35.6   33.1   ``clkbuf_sram_feed12370/A``
Gates (ICGx1)              36    42.5   36.9   35.1   bank 0 column 1 gate, CLK
Macro buffers (BUFx8)      36    49.1   33.5   25.3   ``clkbuf_sram12359/Y`` (bank 3 col. 1)
Macro clock pins           18    37.5   26.1   20.3   bank 3 column 1 macro
=========================  ====  =====  =====  =====  ====================================

The BUFx8 into the 25 fF pin sets the worst figure, 0.9 ps under the 50 ps
target, as it did in the fresh layout of the 1.2 RTL (49.1 ps, in the run
record "Clock tree of a fresh layout"). Its output slew is set by the pin's load, and
its input (19 to 29 ps here, from the gate, and 16 to 34 ps from the tree in
the 1.2 layout) moves it little. By the groups of
``flow/clock_slew_groups.py``, the two fresh layouts read:

=====================  ===================  ===================
Worst pin (ps)         1.2 RTL, SS/TT/FF    1.3 RTL, SS/TT/FF
=====================  ===================  ===================
register clock pins    46.4 / 32.6 / 27.9   46.3 / 32.8 / 27.9
SRAM clock pins        37.5 / 26.2 / 20.4   37.5 / 26.1 / 20.3
other clock gates      42.4 / 36.1 / 34.2   44.6 / 36.9 / 34.1
SRAM clock gates       none                 42.5 / 36.9 / 35.1
clk tree buffers       46.0 / 37.7 / 35.9   45.6 / 39.1 / 38.6
SRAM clock buffers     49.1 / 33.5 / 26.1   49.1 / 35.6 / 33.1
ring_clk tree          38.3 / 25.1 / 19.8   38.2 / 25.1 / 20.9
tck tree               39.5 / 26.0 / 20.8   39.6 / 26.1 / 18.9
pins over 55 ps        0 / 0 / 0            0 / 0 / 0
=====================  ===================  ===================

The tree builder's clk tree spans 312.7 to 332.0 ps with 19.3 ps of skew at
SS (328.6 to 345.0 and 16.4 ps for the 1.2 RTL). Each macro's clock arrival,
against the mean arrival of the registers within 40 um of its clock pin, from
the routed database's extraction:

===============================  ===============  ===============
Macros                           SS (ps)          FF (ps)
===============================  ===============  ===============
estimate, column 0 (4)           -10.9 to -6.4    -6.0 to -3.5
estimate, column 1 (4)           +17.7 to +24.3   +13.9 to +17.1
estimate, column 2 (4)           -6.6 to +17.0    -4.5 to +10.0
covariance (4)                   +3.3 to +5.0     -0.7 to +1.4
tables (2)                       -2.8 to +2.9     -0.3 to +2.2
===============================  ===============  ===============

The seven macros whose gates hang on the feeders beside
``clkbuf_7_1_0_clk`` and ``clkbuf_7_3_0_clk`` arrive 12.0 to 24.3 ps late at
SS, because no tree buffer of their level stands near them. Those feeders
stand 60 to 75 um from the column 1 gates, the wire to the gate takes about
10 ps, and the BUFx8 into the macro pin is slower than a leaf buffer into its
registers (45.5 against 37 ps for bank 1 column 1 at SS). Fed one level
higher, these gates would be clocked about 30 ps earlier, but that net read
56.1 ps in the trial above, so we left them late. A late macro clock costs
hold on the macro's inputs, and ``flow/macro_paths.tcl`` gives every macro at
least +15.3 ps of hold at FF in func (+22.9 in bist), with +18.0 ps of input
setup at SS in bist and +104.4 in func as the least.

The flow's own timing after the hold ECO (``route/timing.txt``), in ps, with
TNS zero in every scene:

==========  ========================  ========================
Scene       1.2 RTL setup / hold      1.3 RTL setup / hold
==========  ========================  ========================
func SS     +12.0 / +22.2             +10.3 / +20.7
func FF     +155.9 / +8.7             +159.8 / +10.8
bist SS     +9.7 / +22.2              +10.3 / +20.7
bist FF     +155.9 / +8.7             +159.8 / +10.8
shift SS    +4,796.6 / +22.2          +4,803.2 / +20.7
shift FF    +4,901.9 / +8.7           +4,892.2 / +10.8
capture SS  +4,892.6 / +22.2          +4,824.8 / +20.7
capture FF  +4,928.6 / +8.7           +4,891.7 / +10.8
==========  ========================  ========================

The router left the 552 markers at the 276 notch pins that every layout of
this floorplan has, and ``make route-check`` passes with none unlisted.

Sign-off's power check ran on the routed DEF, with the configuration's
power.macro_mw of 1.58, 2.75 and 0.95 mW a macro (``signoff run
signoff/rlm.toml --only power`` with ``build`` set to a folder that links the
fresh DEF and GDS as ``eco/rlm_routed.def`` and ``eco/rlm.gds``, 7 min 21 s).
``checks/power_workload.py`` on its report gives:

=================================  ==========  ==========
Figure                             mW          Expected
=================================  ==========  ==========
power_mw (with macro_mw)           96.74
configured macro_mw, 18 macros     31.86
workload power                     64.88
clock network (clock_power_mw)     10.36
macros' own power                  8.69        8.85
twelve 256x64 macros               7.634       7.779
four 256x128 macros                0.797       0.813
two 256x32 macros                  0.259       0.259
=================================  ==========  ==========

The expected figures are those of ``tests/power/expected_power.tsv``, and every
macro group is within 2% of them. Release 1.2 drew 130.6 mW in the same
workload, 74.0 mW of it in the macros (closing run signoff-8).

Not checked
===========

Sign-off ran only its power check, so slack, electrical, DRC, LVS, IR and the
frozen figures of this layout are unknown, and its GDS was written only for
that check. The scan chains were not checked (stitching reported three hops
over 30 um, the longest 37.2 um) and the shift, TAP and four-state
simulations did not run. The figures come from one placement at one thread
count. The arrival comparison counts every register within 40 um of a macro,
not only those on its paths. The layout was not compared with the release
ECO's.
