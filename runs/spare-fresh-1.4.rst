==================================
Spare cells in a fresh 1.4 layout
==================================

Release 1.4 adds spare-cell groups as an ECO on the routed 1.3 block, and the
from-scratch flow places the same groups as fixed cells before global
placement, so that the logic places around them. We laid out the 1.4 RTL from
an empty build folder with that flow, as ``make route
BUILD=/var/cache/fresh-flow/rlm NUM_THREADS=4`` on commit ``1fd4110`` (one
make call a stage, from synth to route), and ran the project's own checks on
the routed layout. This layout is not a release, and it got no sign-off.

The flow
========

The placement stage sources ``flow/spares.tcl`` after the port buffers,
places every group in the free sites nearest its point, and writes the points
to ``place/spare_points.tsv`` for the spare list. Scan insertion and stitching
pass over every instance named ``spare_``. The layout holds 73 groups (43 on
the grid, 8 in the two port strips and 22 in the six pin channels) of 1,990
cells, 292 of them flops, and no cell of a group lies more than 2.81 um from
its point.

Three stages needed more than the name rule, and each was found by running the
flow on the same placement:

- The placement's design repair gave every spare input a tie cell of its own,
  3,206 of them, placed with the logic. The spares and their tie nets are now
  held under ``set_dont_touch`` from the moment they are placed, and each group
  keeps its one TIELO (73 TIELO cells of the spares in the placed DEF).
- The stitch stage of ``64062ea``, run on the placed database with spares,
  stopped at the first spare flop (``spare_g45_flop0: clock pin not reached
  from clk or ring_clk``). The flop's clock pin is on its group's tie net, so
  the stage now leaves spare flops off the chains and counts them.
- The clock slew check failed on the first routed trial. The tree builder put
  the leaves of the eight estimate macros in columns 0 and 1 below one buffer
  (``clkbuf_7_0_0_clk`` at (78.6, 167.1) um), so one BUFx16f fed all eight
  SRAM clock gates, the farthest two 84 um away at the top of column 0::

      func_ss       17498       57.7      55.0      2  u_est_buffer.u_bank0_col0.u_ram_gate.u_icg/CLK (ICGx1_ASAP7_75t_R)
      FAIL func_ss: 2 pins over the clock-path limit, the worst u_est_buffer.u_bank0_col0.u_ram_gate.u_icg/CLK (ICGx1_ASAP7_75t_R) at 57.7 ps against 55.0 ps

  A feeder now takes four gates at most, and the gates below one tree buffer
  are split along the longer side of their spread. That gave one feeder for
  each column, and the worst gate clock pin reads 47.8 ps at SS. Feeders of
  four gates or fewer, as in the layout without spares below, are unchanged.

One trial of the clock-tree stage was killed when the machine ran out of
memory during its hold repair, while sign-off runs of other work were using it.
The recorded run started the tree only with 26 GB free. Placement repeats
exactly at four threads: the recorded run's stitched DEF is identical to that
of the trial with the feeder change.

Scan hops
=========

The fresh 1.3 layout made three hops over 30 um (37.2 um the longest), and the
released layout has one of 31.8 um. A placement of the 1.4 RTL without spares
made two. One was 34.7 um inside the ring_clk serpentine, from
``u_ring_node.ring_out_sof`` at the ring ports (58.5, 2.2) um up to
``u_regfile.cfg_held[4]`` at (60.5, 34.8) um, in a 4 um column that holds only
three ring_clk flops below the register file. The other was the 30.2 um lockup
hop where the ring_clk run rejoins the clk path. The stitch stage now takes
out each hop over 30 um by the 2-opt move that reverses the stretch of the path
up to another edge, taking only moves that keep the path as short, with no more
clock changes and no more passes between the arm and the band. On that
placement the hops went from two to none, the longest to 28.4 um and the flop
to flop wire from 27,465 to 27,458 um. In the layout with spares the serpentine
alone left no hop over 30 um, so the move changed nothing there.

Results
=======

The run took 7 minutes: synthesis 16 s, floorplan 6 s, placement 52 s,
stitching 2 s, clock trees and repair 3 min 44 s, routing 1 min 18 s and the
hold ECO 42 s. The floorplan check passes on the placed DEF (67.70%
utilization, 1,990 spare cells, SLVT share 20.02%). The reach check on the
routed DEF passes::

    area             groups complete incomplete    cells   over  worst reach
    arm                  24       24          0   13,655      0  15.93 um, u_est_buffer._16583_ (AND2x2_ASAP7_75t_L) at (125.17, 203.72)
    band                 33       33          0   73,131      0  20.17 um, rebuffer5629 (INVx1_ASAP7_75t_L) at (47.11, 107.32)
    under the notch      16       16          0   17,491      0  22.41 um, u_cov_buffer.u_factored_low.u_collar.check_data[14]$_DFFE_PP_ (SDFHx1_ASAP7_75t_L) at (169.86, 32.27)
    spare reach: PASS, 104,277 cells within 25 um of 73 complete groups, worst 22.41 um

The clock slew check passes in every mode, with 49.4 ps at SS (a BUFx8 into
its macro pin), 43.5 ps at TT and 42.2 ps at FF (the clock pin of the bank 0
column 0 gate), and the macro clock check passes with 49.4 ps at SS and
42.2 ps at FF. The chain check passes on the stitched and on the routed DEF
(16 chains of 952 flops, 2 lockup latches, 292 spare flops, no hop over 30 um,
longest 28.1 um). The shift simulation passes on every chain of the routed
netlist, and the TAP sequence on it reads IDCODE 32'h1C5A1001 and BIST pass.
``make route-check`` passes with the 552 markers at the 276 notch pins that
every layout of this floorplan has, and none unlisted.

The flow's own figures after the hold ECO (``route/timing.txt``), against the
same flow on the 1.4 RTL without spares (the placement of ``64062ea``, whose
feeders had two to four gates, so the feeder change would not alter it). TNS
is zero in every scene of both.

==============================  ====================  ====================
Figure                          Without spares        With spares
==============================  ====================  ====================
func SS setup / hold (ps)       +18.2 / +32.5         +19.5 / +34.3
func FF setup / hold (ps)       +171.9 / +12.0        +174.0 / +12.4
bist SS setup / hold (ps)       +12.8 / +32.5         +14.8 / +34.3
bist FF setup / hold (ps)       +170.3 / +12.0        +174.0 / +12.4
shift SS setup / hold (ps)      +4,820.2 / +32.5      +4,821.0 / +34.3
shift FF setup / hold (ps)      +4,907.1 / +12.0      +4,911.5 / +12.4
capture SS setup / hold (ps)    +4,904.0 / +32.5      +4,893.5 / +34.3
capture FF setup / hold (ps)    +4,931.8 / +12.0      +4,929.3 / +12.4
Clock-path pins                 18,028                17,500
Clock slew SS / TT / FF (ps)    49.6 / 36.8 / 36.2    49.4 / 43.5 / 42.2
Hold ECO cells                  2,256                 2,155
Hops over 30 um, longest        0, 28.3 um            0, 28.1 um
Flop to flop wire (um)          27,471                27,457
Router markers                  552                   552
==============================  ====================  ====================

The worst clock-path slews at TT and FF rise by 6.7 and 6.0 ps. They are now
the clock pins of the two gates at the top of estimate column 0, 84 um from
their feeder beside ``clkbuf_7_0_0_clk``, where the layout without spares fed
them from 23 um (24.0 ps at TT). At SS those pins read 47.8 ps, under the
BUFx8 at 49.4 ps.

Not checked
===========

Sign-off did not run on this layout, so its slack with extracted parasitics and
5% OCV, electrical rules, DRC, LVS, IR, power, equivalence and the frozen
figures are unknown, and the early sign-off did not run either. The four-state
simulation did not run. The layout was not compared with the release ECO's,
and it rests on one placement at one thread count.
