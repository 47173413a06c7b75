=============================
Clock tree of a fresh layout
=============================

The flow's clock-tree stage now builds trees that meet the constraints' 55 ps
clock-path limit at every corner with the extracted wires. We laid out the
present RTL from an empty stage folder with ``make route
BUILD=/var/cache/rlm-fresh/rlm NUM_THREADS=6`` (the flow of commits
``55e4e89`` and ``9429692``), and ran the clock slew check on it with ``make
own-clock-slew`` and ``OWN_ODB`` set to its routed database. The same check
ran on the routed database of release 1.0, and on a layout of the same RTL
made from an empty folder with the flow before the change (commit
``fd98aa9``). The limits come from the specification's derivation (Clocking,
Clock-tree limits). This layout is not a release.

Causes
======

Release 1.0 misses the limit on 12 pins at SS, for two reasons. The
constraints drive every input from a BUFx2 into 5 fF, and the tree builder put
the tck root at its sinks' centroid, 63 um from the port, so the root's input
read 90.3 ps. The other 11 pins hang on two nets of the clk tree, each driven
by a BUFx16f, whose farthest loads lie 100 and 112 um away (``clknet_2_0__f_clk``
with 240 um of wire, ``clknet_leaf_0_clk`` with 256 um). The tree builder's
slew aim holds only the register pins, and it set no limit on wire length.

The fresh layout of the old flow missed the limit elsewhere. Its tck root stood
15 um from the port (55.8 ps), and 69 register clock pins of the covariance
buffer read up to 75.6 ps at SS. Timing repair after the tree had moved 43
registers by more than 5 um along late paths, and 23 of them by over 20 um. ``u_cov_buffer.pin_data[32]`` moved 71 um, so its leaf net
(``clknet_leaf_196_clk``, a BUFx6f) reached 113 um and its driver read
61.1 ps::

    NET clknet_leaf_196_clk driver clkbuf_leaf_196_clk BUFx6f_ASAP7_75t_L at 221.3,119.7
        fanout 15 farthest 113.3 um wire {M3 6.9, M4 8.7, M5 2.1, M6 62.0, M7 47.1}

Fix
===

``flow/cts.tcl`` puts a BUFx8 at the pin of each clock port after the tree, by
the port's net and pin location, and keeps it out of later repair. The port
then drives 0.82 fF and a micron of wire (39.7 ps at SS), and the BUFx8
drives the wire to the root. The roots stand 1.3 um (clk), 1.4 um (ring_clk)
and 7.3 um (tck) from their port buffers. ring_clk's delay buffers for shift
go between the port and its buffer, and nine of them bring its mean arrival
to 8.3 ps after that of clk at SS (1.9 ps at FF). The tree builder gets
70 um as the longest wire between two cells of a tree, and may choose each
root from BUFx8, BUFx12f and BUFx16f (hook). The driver of each net that takes
an SRAM clock buffer becomes a BUFx16f, and registers and clock gates stay in
place while timing is repaired.

Trials on the old flow's placement found the last two steps. With the port
buffer put in before the tree, the builder placed its own BUFx16f between
the port and the buffer (48.5 ps at its input) and added 65 ps of latency to
clk. With the buffer after the tree, the check passed, but the ICGx1 of a
clock gate read 52.4 ps into a BUFx16f root 6 um away. With the root list it
read 40.6 ps, but 18 pins failed at 59.3 ps behind ``clkbuf_9_13__f_clk``, a
BUFx4 that drove seven leaves and two SRAM buffers (58.6 ps at its output).
The trial with the SRAM feeders sized up was stopped by the machine's memory
limit, so the fresh layout is the first full run of the final flow.

Results
=======

The clock slew check of the fresh layout reads the same in every mode::

    scene          pins   worst_ps  limit_ps   over  worst pin
    func_ss       17479       49.1      55.0      0  clkbuf_sram11898/Y (BUFx8_ASAP7_75t_L)
    func_tt       17479       37.7      55.0      0  clkbuf_9_15__f_clk/A (BUFx8_ASAP7_75t_L)
    func_ff       17479       35.9      55.0      0  clkbuf_9_15__f_clk/A (BUFx8_ASAP7_75t_L)
    clock slew check: PASS

=======================================  ===================  ===================  ===================
Clock slew check, every mode             Release 1.0          Fresh, old flow      Fresh, new flow
=======================================  ===================  ===================  ===================
worst pin at SS, TT, FF (ps)             90.3, 64.3, 61.6     75.6, 60.6, 54.1     49.1, 37.7, 35.9
pins over 55 ps at SS, TT, FF            12, 6, 3             73, 1, 0             0, 0, 0
worst pin from a port at SS (ps)         90.3 (tck root)      55.8 (tck root)      39.7 (clk port buffer)
worst buffer input of the trees at SS    69.0                 50.2                 45.3
worst clock gate pin at SS               72.9                 44.6                 42.4
worst register clock pin at SS           43.5                 75.6                 46.4
worst SRAM clock buffer pin at SS        52.9                 49.0                 49.1
=======================================  ===================  ===================  ===================

=======================================  ======================  ======================  ======================
Trees                                    Release 1.0             Fresh, old flow         Fresh, new flow
=======================================  ======================  ======================  ======================
clock buffers in the routed layout       1,090                   907                     1,047
of which tree, SRAM, ring delay, port    1,065, 18, 7, 0         881, 18, 8, 0           1,017, 18, 9, 3
clk latency and skew (ps)                293.5 to 303.1, 9.6     301.3 to 318.2, 16.8    328.6 to 345.0, 16.4
ring_clk latency and skew (ps)           137.5 to 138.4, 0.8     122.1 to 123.4, 1.3     120.1 to 121.3, 1.2
tck latency and skew (ps)                140.6 to 141.9, 1.3     159.3 to 159.9, 0.6     166.9 to 167.5, 0.5
clk tree levels                          10                      10                      12
=======================================  ======================  ======================  ======================

Latency and skew are the tree builder's own figures at SS for the register
sinks, before the port buffers, ring_clk's delay buffers and timing repair.
The new flow's clk tree is 27 ps longer than the old flow's on the same
netlist, from the 70 um limit and the smaller roots.

==========  ==========================  ==========================  ==========================
Scene       Release 1.0 setup / hold    Fresh, old flow             Fresh, new flow
==========  ==========================  ==========================  ==========================
func SS     +17.9 / +23.2               +6.7 / +18.3                +12.0 / +22.2
func FF     +160.6 / +10.3              +167.7 / +10.3              +155.9 / +8.7
bist SS     +11.4 / +23.2               +6.7 / +18.3                +9.7 / +22.2
bist FF     +160.6 / +10.3              +167.7 / +10.3              +155.9 / +8.7
shift SS    +4,814.4 / +23.2            +4,801.7 / +18.3            +4,796.6 / +22.2
shift FF    +4,909.1 / +10.3            +4,900.9 / +10.3            +4,901.9 / +8.7
capture SS  +4,879.8 / +23.2            +4,881.5 / +18.3            +4,892.6 / +22.2
capture FF  +4,929.6 / +10.3            +4,927.8 / +10.3            +4,928.6 / +8.7
==========  ==========================  ==========================  ==========================

Slacks are in ps from each layout's ``route/timing.txt``, the flow's own
extraction after the hold ECO, and TNS is zero in every scene. The router
left 552 markers on each layout, the end-of-line spacing marker and the
zero-area short at each of the 276 notch pins, and ``make route-check``
passes on the fresh layout with none unlisted.

Not checked
===========

No sign-off ran on the fresh layout, so its slack, electrical, DRC, LVS and
IR figures are unknown, and no GDS was written. The scan chains, shift
simulation and the other own checks were not run on it. Its hold at FF
(+8.7 ps) is within the flow's 8 ps target but 1.6 ps below the old flow's.
We made one layout with one placement, so how the trees vary from run to run
is not known. The estimate's factor of four rests on three nets of the 1.0
tree. Skew and latency are the tree builder's figures, since the flow's
``report_clock_skew`` counts the clock gates, which clk reaches 170 to 200 ps
before its last register. The release 1.2 ECO on the 1.1 database has stages
of its own and was not changed here.
