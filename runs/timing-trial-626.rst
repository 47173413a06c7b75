======================
Timing trial at 626 ps
======================

Release 2.0 runs clk at 626 ps (1.59744 GHz) with the function, ports and
outline of 1.5. Before any RTL changes for it, we laid out the unchanged 1.5
RTL at 626 ps through the clock trees, to see which path classes fail and by
how much, and what the shorter clock costs in cells, SLVT and area. The trial
is not a release, it stops before routing, and it got no sign-off.

How it was run
==============

The clk period of func and bist is now set in one place. Make takes
``CLK_PERIOD`` (ps, default 678) and passes it in the environment, and
``constraints/rlm_common.tcl`` reads it there, so synthesis and every layout
stage see the same period, and sign-off, which reads the constraints without
it, sees 678 ps. Each stage stamp takes the period only where it is not 678,
so a 678 ps build keeps its stamps. At the default the constraints read by
the layout tool are the same as before in all four modes (``write_sdc``
before and after, equal once sorted), and synthesis writes the main build's
1.5 netlist byte for byte. The stamps of the main build change in one line,
the hash of the edited ``rlm_common.tcl``, so synthesis and the three ECO
stages that read the constraints run once more there, on the same
constraints. The 626 ps synthesis reports the period it read::

    Note: [FLOW-040] 91387 cells, 15284 of them registers, area 27066.0; the clock of 626 ps is missed by 75 ps

Every stage ran on the files of ``c080080`` with 4 threads in its own build
folder, one make call a stage, each with ``BUILD=/var/cache/trial-build/rlm
NUM_THREADS=4 CLK_PERIOD=626``. The clock-tree stage ran under ``flock
/var/cache/heavy.lock`` and waited 6 minutes for it. Placement takes the scan
flops swapped in at the floorplan, the RTL's 56 clock gates, the 5% derates
and the 20 ps setup uncertainty from the func and bist constraints, as at
678 ps.

==========================  ===============  ==================
Stage                       Time             Peak memory
==========================  ===============  ==================
``make synth``              17 s             0.8 GB
``make floorplan``          4 s              0.3 GB (grid)
``make place``              43 s             2.4 GB
``make stitch``             2 s              0.5 GB
``make cts``                4 min 52 s       22.2 GB
==========================  ===============  ==================

To tell the period's cost from the flow's, we ran the same stages at the
same commit with the default period in another folder (``trial-678``). The
path classes come from ``make path-classes`` (``flow/path_classes.tcl`` at
``74b5061``) on the placed database, and with ``CLASSES_TREE=1`` on the
clock-tree databases and on the routed 1.5 database of the main build with
its SPEF, read-only. That database equals ``runs/release-1.5.digest``. Its
column is the layout tool's timer on the flow's extraction, which reads
+17.9 ps in func and +10.9 ps in bist where sign-off reads +21.7 ps in both.

Results
=======

Every path class meets setup at SS after the tree at 626 ps, with the flow's
estimated wires. Hold at FF does not. The stage reports, with the same flow
at 678 ps beside them, read as follows. Cells and SLVT leave the spares
aside.

=====================================  ==================  ==================
Figure                                 626 ps              678 ps
=====================================  ==================  ==================
Synthesized standard cells             91,369              87,008
SLVT share after synthesis             32.8%               27.8%
Starting utilization (check, stage)    64.39%, 64.4%       63.14%, 63.1%
Placed cells, SLVT share               95,428, 25.49%      91,458, 19.31%
Setup after placement, func / bist     +7.4 / -3.4 ps      +7.0 / +1.6 ps
Cells after the tree, SLVT share       104,078, 29.00%     100,887, 22.83%
Setup at SS after the tree             +6.6 / +6.5 ps      +13.9 / +6.6 ps
Hold at FF after the tree, TNS         -29.9 ps, -1,710    +10.0 ps, 0
Hold at FF in shift                    -12.0 ps            +10.0 ps
clk insertion delay (tree builder)     321.7 to 335.1 ps   289.2 to 306.3 ps
Standard-cell area after the tree      15,254.5 um2        14,825.4 um2
=====================================  ==================  ==================

The repair ends near zero slack at either period, so the setup figures of
the stages say little about margin. The cost of 626 ps shows instead in the
repair's work (78,250 cells resized at the tree, 52,981 of them to another
Vt, against 24,144 at 678 ps), in SLVT and in area. The floorplan check fails
on the 626 ps netlist alone::

    FAIL starting utilization 64.39% of the fixed L core, more than 1 point from 63.0%

The 626 ps synthesis is 530 um2 larger than the 678 ps one, 443 um2 of it in
the three lanes (15,916 cells in lane 0 against 14,675), so 165 um2 must come
back to start at 64.0%.

Path classes
============

Worst setup slack at SS by class, in ps, func and then bist where they
differ. No class has an endpoint under 0 after the tree. The placed column
has three bist endpoints under 0 in the covariance unit, with ideal clocks.
The hold column gives hold at FF after the tree, with the class's endpoints
under 0 in brackets.

=========================  ===============  =============  =============  =============  =============
Class                      626, placed      626, tree      626, hold FF   678, tree      1.5 at 678
=========================  ===============  =============  =============  =============  =============
lane multipliers           +7.4             +13.3          -5.4 (7)       +13.9          +18.1
lane reciprocals           +8.6             +10.2          -4.8 (7)       +14.5          +17.9
covariance unit            +13.8 / -3.4     +23.3 / +6.5   -3.3 (4)       +32.9 / +7.3   +46.2 / +10.9
mapping                    +9.7             +17.8 / +16.2  -1.1 (1)       +19.8 / +17.6  +22.5
evaluation filter          +11.9 / +11.6    +15.3 / +14.9  -3.4 (7)       +21.7          +34.7 / +14.6
dispatcher                 +19.5 / +44.3    +27.1 / +30.0  -3.5 (8)       +47.1 / +76.5  +26.1 / +48.5
bank read                  +95.0            +95.2          -5.4 (63)      +109.4         +128.9
macro inputs               +169.7 / +110.9  +59.2 / +11.8  +12.3 / +18.7  +90.4 / +10.3  +83.7 / +70.0
ind_ready                  +59.0            +4.9           +17.9 / +17.8  +66.8 / +66.7  +21.0
ind_data and ind_valid     +124.2           +74.0          +26.6          +121.6         +121.7
est_tready and cov_tready  +57.9            +49.7          +68.9          +88.5          +109.1
stream inputs              +70.1            +64.8          -28.7 (30)     +88.3          +92.2
=========================  ===============  =============  =============  =============  =============

No endpoint outside the classes fails setup. The covariance unit's bist
figures are the layout tool's slower model of gates whose inputs switch
together (run record "Timer gap in bist at SS"), and its func figure is the
one to plan with. The worst paths, read in ``runs/timing-trial-626-paths.txt``
and in the path files of the runs, are these.

* ind_ready to ``port_word[12]`` of the indication slice, +4.9 ps. The clock
  costs 51.7 ps and a hold buffer 28.6 ps. At 678 ps in the same flow
  the path reads +66.8 ps with one AO22 per bit in place of the AND2 and
  AO21 here.
* Lane multipliers, ``y0_re[2]`` to ``g_gram[0].u_mul.product_low[24]``,
  +13.3 ps. ``y0_re`` is clocked behind the whitened-clock gate and the
  product behind the lane gate, so only the trunk is shared (CRPR 16.6 ps).
  The launch clock arrives 28 ps after the capture clock, and the clock
  costs 48.5 ps.
* Lane reciprocals, ``shared_b[13]`` to ``u_shared_mul.product_high[22]``,
  +10.2 ps. It is the first stage of the shared 22 by 21 multiplier, 564 ps
  from the clock over 20 gates, and 7 of them (174 ps) are LVT. The clock
  costs 7.6 ps.
* Macro inputs in bist, a BIST collar's ``element[1]`` to ``wd_in[6]`` of the
  raw covariance macro, +11.8 ps. Five hold buffers (114 ps at SS) sit after
  the BIST mux. They pad the functional leg from ``u_cov_buffer.slice[2][6]``
  against the macro's 50 ps hold time (+28.2 ps at FF with them), and the
  collar's leg, 309 ps of LVT gates with a BUFx4 into 37 loads, pays for
  them in setup.
* Covariance unit in func, ``shift_s3[4]`` to ``entry_q[26]``, +23.3 ps,
  from the register at which the worst func path of the fresh 1.5 layout
  starts. The class reads 9.6 ps below the same flow at 678 ps.

The ind_ready budget
--------------------

The port's 340 ps input delay counts from the mean clock arrival at the port
registers, so the path gets 626 - 340 - 20 = 266 ps before the register's
setup and the clocks. Launch is the late arrival of the reference register
at the mean, capture the early arrival at the slice.

=================================================  ========
Item (after the tree, func, SS)                    ps
=================================================  ========
Period less input delay and setup uncertainty      266.0
Setup of ``port_word[12]`` (SDFHx1)                -16.0
OCV on the mean's arrival (392.0 against 373.3)    -18.7
OCV on the slice's clock (340.3 against 358.2)     -17.9
Slice clocked before the mean (358.2, 373.3)       -15.1
Left for the path                                  198.3
Port and input buffer                              38.0
port_free (INVx1, AND2x4)                          26.4
Hold buffer (BUFx2, LVT)                           28.6
Fanout to the slice (INVx5, INVx8)                 44.3
Bit select (AND2x2, AO21x1 LVT)                    56.1
Slack                                              +4.9
=================================================  ========

Hold at FF on the same path reads +17.9 ps with the hold buffer, which takes
12.5 ps of it, so without it the path would hold +5.4 ps, short of the 2.0
target of +6 ps. The slice lies 11 to 30 um west of the pin and up to 15 um
north of the edge.

Hold after the tree
-------------------

Hold at FF fails at 384 endpoints in func: 336 scan inputs (SI) of chain
hops, 30 stream input registers and 18 register ring inputs, 127 of them in
the classes. The worst is ``cov_tdata[43]`` into ``u_cov_buffer.pin_data[43]``
at -28.7 ps, whose register is clocked 39 ps after the port mean at FF. No
path from a register to a D pin fails hold. The tree stage placed
6,301 hold buffers at 626 ps against 8,561 at 678 ps and gave up where the
rows were full::

    [INFO RSZ-9481] The rows are packed where 1501 fixes of hold want their cells: those that make way cost setup, ...
    [INFO RSZ-9488] 461 endpoints that miss hold take setup slack, which setup repair has to win back.

At 678 ps the same stage closes hold at +10.0 ps in every mode, so the
failure is the period's.

Fixes proposed for 2.0
======================

The trial finds no class that needs a pipeline stage before routing. What
routing and the hold ECO take is not known at 626 ps (the hold ECO took
5.5 ps of the fresh 1.5 layout's worst path), so the fixes aim at the
2.0 aim of +10 ps with room for both. Gains are estimates from the worst
paths above. An SLVT cell is taken at 0.82 of its LVT twin's delay, the
ratio of the kit's SS tables for the cells on these paths.

=================  ============================================  ==============================================  ==========  ==========================
Class              Cause in the worst path                       Fix                                             Gain (ps)   Area, SLVT
=================  ============================================  ==============================================  ==========  ==========================
ind_ready          hold buffer on the port's branch (28.6 ps)    taken off, the hold's few ps from an LVT port   about 20    one cell less
                                                                 buffer
ind_ready          bit select of AND2 and AO21 after the fanout  one AO22 a bit selected by port_free, in SLVT   about 25    0, 28 cells to SLVT
ind_ready          slice 11 to 30 um from the pin (placement)    slice placed against the pin                    5 to 10     0
lane multipliers   launch and capture behind different gates     whitened and lane gates fed by one tree         20 to 30    0
                   (clock arrival)                               buffer, or y0 moved to the lane clock
lane reciprocals   7 LVT gates (174 ps) in one multiplier stage  the shared multipliers' cones in SLVT           about 30    0, up to 970 cells to SLVT
                   (Vt)                                                                                                      (0.9 point)
macro inputs       hold buffers after the BIST mux (114 ps at    hold buffers on the functional leg only, two    up to 114   0 or less
                   SS)                                           fewer on this pin
stream inputs      pin registers clocked 39 ps after the mean    their leaf nearer the mean, room in the port    hold +29    about 150 buffers, 11 um2
                   at FF, rows full                              strips for hold buffers
scan hops          rows full where the SI buffers go             hold buffers on SI, with room kept for them     hold +6     336 buffers, 25 um2
                   (placement)
start utilization  626 ps synthesis 530 um2 larger, 443 um2 in   area recovered in units with slack (bank read,  none        -165 um2 at least
                   the lanes                                     dispatcher, est buffer)
=================  ============================================  ==============================================  ==========  ==========================

Moving the slice's clock to the mean would give ind_ready 15 ps of setup
and take about as much hold, which the path no longer has once its hold
buffer is off, so we propose leaving it. The covariance unit needs no fix
for setup, but the flow's bist figure does (the timer gap's run record). The
SLVT share after the tree is 29.0%, so the Vt fixes above fit within the
35% limit with about five points to spare, and the 2.0 flow must report each
unit's share.

The trial with the units built apart
====================================

The flow's synthesis builds each unit apart since the trial (run record
"Lost margin of the fresh 1.5 layout in the flow"). We ran the same stages
again at 626 ps on the files of ``e4bbb0b`` (``make synth floorplan place
stitch cts CLK_PERIOD=626 NUM_THREADS=4`` in an empty build folder, the
placement stages in 1 min 9 s and the clock trees in 4 min 40 s) and
``make path-classes`` on the placed and tree databases. The first trial's
column is beside it.

=====================================  ==================  ==================
Figure at 626 ps                       built whole         units apart
=====================================  ==================  ==================
Synthesized standard cells             91,369              87,062
Synthesis's own miss of the clock      75 ps               17 ps
SLVT share after synthesis             32.8%               33.7%
Starting utilization (check)           64.39%, FAIL        63.22%, PASS
Setup after placement, func / bist     +7.4 / -3.4 ps      +14.1 / +5.0 ps
Cells after the tree, SLVT share       104,078, 29.00%     101,793, 34.49%
Setup at SS after the tree             +6.6 / +6.5 ps      +7.9 / +7.9 ps
Hold at FF after the tree              -29.9 ps            +10.0 ps, TNS 0
Utilization after the tree             --                  70.43%
=====================================  ==================  ==================

================================  ================  ================  ==============
Class, after the tree             built whole       units apart       hold at FF
================================  ================  ================  ==============
lane multipliers                  +13.3             +7.9              +10.0
lane reciprocals                  +10.2             +8.1              +10.0
covariance unit                   +23.3 / +6.5      +33.8 / +10.0     +10.2
mapping                           +17.8 / +16.2     +14.4             +10.4
evaluation filter                 +15.3 / +14.9     +22.8 / +21.3     +10.1
dispatcher                        +27.1 / +30.0     +29.0             +10.1
bank read                         +95.2             +102.9            +10.0
macro inputs                      +59.2 / +11.8     +41.6 / +49.2     +13.9 / +14.1
ind_ready                         +4.9              +17.7 / +17.6     +17.8
ind_data and ind_valid            +74.0             +47.0             +16.1
est_tready and cov_tready         +49.7             +75.1             +66.2
stream inputs                     +64.8             +62.5             +9.8
================================  ================  ================  ==============

No class has an endpoint under 0 in setup at SS or in hold at FF after the
tree. The smaller synthesis starts within the specification's point of 63%,
and the tree stage then closes hold at FF in every mode (+10.0 ps), so the
first trial's hold failure came from rows packed by the larger netlist, as
the stage's messages said. The cost is SLVT: the repair at 626 ps takes the
share to 34.49% after the tree, against the limit of 35%, so the Vt fixes of
the table above have no room left, and 2.0 must win the lanes' setup with
stages, moved registers or clock arrival instead, or recover SLVT in units
with slack. The lanes are now the tightest classes (+7.9 and +8.1 ps), and
ind_ready gains 12.8 ps. These figures, like the first trial's, use the
flow's estimated wires and rest on one placement at 4 threads.

What was not checked
====================

The trial stops at the clock trees, so routing, the hold ECO, extraction and
sign-off's timer were not run, and every 626 ps figure uses the flow's
estimated wires. No fix above was tried. The tree at 626 ps is 30 ps deeper
than at 678 ps, and why was not looked into. Clock-path slew, the chains
beyond the stitch stage's own report (16 chains of 951 or 952, no hop over
30 um), the spare reach, power and IR were not measured. Each figure rests on
one placement at 4 threads.
