=============================
First 2.0 layout at 626 ps
=============================

We laid out the release 2.0 RTL (version 3) with the flow as it stood after
the first step of the grade, and ran the whole sign-off on it, to find what
the 626 ps limits still fail before any of the closure work. The layout is
not a release: it has none of the port, tree or Vt changes of the grade.

What was run
============

The files of ``e8617da`` (version ties at 3, the flow of the first step)
in their own checkout and build folder, ``make synth floorplan place stitch
cts route gds CLK_PERIOD=626 NUM_THREADS=4``, the tree and routing under the
heavy-job lock (run base-2.0). Then:

* ``make route-check``, and from ``5a19f89`` the project's own checks on that
  build (``make own-tap own-scan own-chains own-spare-reach own-slvt
  own-clock-slew own-macro-clocks BUILD=...``), ``make path-classes`` with
  the routed database and its SPEF, and ``make unit-slack``.
* The whole sign-off from ``5a19f89`` on that build, ``signoff run
  signoff/rlm.toml -j 8 -D build=...`` with its own output folder (run
  signoff-17, 36.8 minutes, 13.7 GB at most). Its excerpt is
  ``runs/signoff/signoff-17.txt``.
* ``signoff run --only power,ir`` on the same build with the workload at
  626 ps (run power-626, 12 minutes), excerpt ``runs/signoff/power-626.txt``.
* ``signoff run --only design,bench`` with design.json's clk at 626 ps
  (run bench-626).

Figures
=======

The flow's timer reads setup at SS with 5% derates and 20 ps of setup
uncertainty, and hold at FF, worst over func and bist.

==========================  ==================  ==================  ======================
Figure                      After the tree      Routed, hold ECO    Sign-off (signoff-17)
==========================  ==================  ==================  ======================
Setup at SS, func / bist    +11.6 / +11.6 ps    +11.3 / +11.3 ps    +17.2 / +17.2 ps
Hold at FF, func and bist   +10.0 ps            +8.4 ps             +7.9 ps
Hold at FF, shift/capture   +10.0 ps            +8.9 ps             +8.2 ps
Cells / SLVT share          102,932 / 32.01%    105,018 / 34.08%    --
Utilization                 70.58%              71.10%              start 63.22%
Hold ECO                    --                  2 cells             --
Router markers              --                  552 at notch pins   drc and routing pass
==========================  ==================  ==================  ======================

Worst setup at SS by class on the routed database with its SPEF (``make
path-classes``), no endpoint under 0:

=========================  ==========
Class                      Worst (ps)
=========================  ==========
lane multipliers           +11.3
mapping                    +12.4
covariance unit            +36.0 / +14.9
lane reciprocals           +25.2
evaluation filter          +30.7 / +22.2
ind_ready                  +32.2
stream inputs              +48.8
ind_data and ind_valid     +69.4
bank read                  +74.4
est_tready and cov_tready  +90.4
macro inputs               +94.9 / +61.7
dispatcher                 +44.3 / +43.6
=========================  ==========

The own checks on the routed layout all passed: the TAP sequence on the
routed netlist read IDCODE 32'h3C5A1001 and STATUS [15:12] = 3, and BIST
passed and found the stuck macro; the 16 chains (952 or 951 flops, two
lockups, no hop over 30 um, longest 25.3 um) shifted clean; every cell lay
within 22.41 um of a complete spare group; clock-path slew was 49.5 ps at
most (SS, capture) and 49.5 ps at SS on the SRAM clock paths. Sign-off read
a clk insertion delay of 353.8 ps at SS and a port skew of 12.2 ps.

What sign-off failed
====================

signoff-17 passed 26 checks, the lock with it, and failed four:

* crossings. The fresh synthesis keeps the RTL's length-fault flop
  ``u_regfile.length_sticky``, where the 1.5 layout carried it on the old
  framing summary flop, so the crossing list named a flop that the 2.0
  netlist lacks. And chain 6 ended on ``u_regfile.cfg_live[108]``, a
  ring_clk flop, so its ``scan_out`` was driven from ring_clk where capture
  times it against clk. Fix (``b235289``): the list names the RTL's flop, and
  the stitching keeps the 655 ring_clk flops inside one chain, as in the 1.x
  chains, so that every chain ends on a clk flop.
* power and ir. The workload ran clk at 678 ps, the bench's period, against
  func's 626 ps. Fix (``fa4ced8``): the power settings give the workload
  ``+period_ns=0.626``. In power-626 sign-off's power read 102.52 mW and the
  drop 0.97%, both passing, but 2.71 mW under the peak of 105.23 mW with the
  requirement's macro figures scaled by 52/48 (2.17, 3.79 and 1.30 mW). So
  the configuration's per-macro additions rise to 1.72, 2.99 and 1.04 mW,
  as the peak check asks. The workload's own power, sign-off's less those
  additions, was 70.66 mW against 64.96 mW in 1.5 (1.088 times, for a clock
  1.083 times as fast).
* record. Its figures are those of 1.5, and the 2.0 release run renews it.

The bench at 626 ps
===================

With design.json's clk at 626 ps, the locked bench passed eleven of its
twelve runs on the 2.0 RTL and failed the status run in phase 9: "a sweep
read its first value 0 times and its second 24 times; it must see both".
That phase meets an apply, whose clk cycle is fixed by a ring_clk edge, with
an overflow event that it moves over 8 to 14 clk cycles, a window that was
chosen at 678 ps, where the same sweep reads 15 and 9. At 626 ps the apply
lands more clk cycles after the ring frame, and every event falls on one
side of it. No change of the design moves that, so the bench keeps clk at
678 ps, on which a 2.0 part also runs, and the workload for power runs at
626 ps (specification, Release 2.0). The status run's sweeps at 626 ps stay
open.

Not checked
===========

Per-unit SLVT shares, the macro inputs' two legs, ind_ready bit by bit and
the port budgets' terms were not read on this layout. The equivalence
checker was not run on its routed netlist, and the hand-off views were not
made.
