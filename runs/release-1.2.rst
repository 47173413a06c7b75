===========
Release 1.2
===========

This is the record of release 1.2, commit ``22346c8``, on which the release
run signoff-9 ran. Its text is the README's of commit ``451dbaa``, the last
README before release 1.3, whose bullet on mutant 8 gives the traced cause of
the equivalence checker's answer. The make targets that it names are those
of commit ``9b90139``.

Release 1.2 is a clock-tree ECO on the routed 1.1 database that brings the
clock trees within the specification's 55 ps clock-path slew limit (ECO
plan "Release 1.2: the clock ECO on the 1.1 block", run record "Clock ECO,
release 1.2"). A buffer beside the ``tck`` pin takes the wire that the
assumed port driver drove to the root (91.9 ps at SS in 1.1), and the two
long upper nets of the ``clk`` tree are split behind new buffers at their
drivers. It changes no RTL and no port, so the IDCODE stays 32'h1C5A1001,
the chain order is that of 1.1 and the test program is unchanged.

Every figure below comes from the closing run signoff-8 on the release 1.2
layout, or from the project's own checks that ``make signoff`` ran after
it, unless the row names another run. The release run signoff-9 on the same
layout gave the same figures. Figures that rest on the kit's typical-only
SRAM views are estimates.

==========================  ================================  ===========================================================================================================================  ========================================
Target                      Requirement                       Measured                                                                                                                     Run
==========================  ================================  ===========================================================================================================================  ========================================
Clock                       1.47456 GHz (678 ps) at SS        setup slack +21.7 ps worst over func and bist, TNS 0                                                                         signoff-8
Hold                        every mode at both corners        +10.2 ps worst (FF), TNS 0                                                                                                   signoff-8
Throughput, 273-PRB symbol  13,104 cycles at most             13,104 cycles                                                                                                                signoff-8, bench run test=workload
Cells                       about 80,000                      88,980 synthesized at LANES = 3 (ceiling 120,000)                                                                            signoff-8
SLVT share                  35% of cells at most              22.73% of the routed cells                                                                                                   own checks after signoff-8
Utilization                 63% at the start                  63.6% of the frozen L core (42,502 um2) at the start, 70.8% routed                                                           own checks after signoff-8
Outline                     L, 6:5, notch 0.35 W x 0.40 H     246.35 x 205.20 um (50,551 um2), notch 86.24 x 82.08 um, as in 1.0                                                           signoff-8 (goal die_area_um2, frozen)
Frozen 1.1 layout           ECO on the routed 1.1 block       ports, pins, pin order, outline and placement kept; 34 cells added, 0 removed, 4 resized, 0 moved, 75 nets rerouted (0.07%)  signoff-8 (frozen)
Clock-path slew             55 ps (specification)             53.6 ps at SS, 46.3 at TT, 45.1 at FF, every mode, no pin over (1.1: 12 pins over at SS, 91.9 ps)                            clock slew check after signoff-8
Static IR drop              2.4% at peak (3% at 1.25 x peak)  1.49% VDD, 1.26% VSS at the workload's 130.6 mW with 16 um bump pads on the M9 straps                                        signoff-8
Power                       workload covers the peak          130.6 mW against a peak of 97.0 mW (R11); 1.38% drop at 1.25 x peak                                                          signoff-8, own checks
Equivalence                 netlist equal to the RTL          routed netlist proved equal to the synthesized 1.1 netlist and to the RTL                                                    signoff-8 (equiv, rtl), make equiv in CI
Bench                       self-checking, 12 runs at most    11 runs pass, mutants 29 of 30 and 17 of 20                                                                                  signoff-8
Coverage                    90% of lines and branches         99.9% of lines, 99.8% of branches                                                                                            signoff-8
Test access                 TAP, BIST, IDCODE                 IDCODE 32'h1C5A1001, BIST pass and a stuck macro found, on the routed netlist                                                own checks after signoff-8
Scan                        16 chains, 1 flop apart           952 or 953 flops, 2 lockups, 1 hop over 30 um (31.8, as in 1.0), shift clean on all                                          own checks after signoff-8
DRC, LVS, routing           clean                             no marker on the deck's sampled windows (the draws of signoff-8 and signoff-9, seeds 2 to 6), LVS and routing pass           signoff-8, signoff-9, drc draws
Hand-off views              read back without a fault         389 ports in 9 views, 16 chains of 952 to 953 flops, 12 timing sessions with no unconstrained endpoint                       make handoff-check on the 1.2 layout
==========================  ================================  ===========================================================================================================================  ========================================

What was open
-------------

These are the known weaknesses of release 1.2.

* The SRAM clock buffers read 53.6 ps at SS, 1.4 ps under the 55 ps
  clock-path limit. The clock ECO left them as they were. Release 1.1's
  misses (12 tree pins over the limit at SS, 91.9 ps at the tck root) are
  mended, and sign-off's clocks check counts only register pins, so the
  project's clock slew check is what holds the limit.
* The kit's SRAM views are typical only, so macro timing at SS and FF and
  the 74.0 mW of macro power are estimates, as is every power and IR figure
  that includes it.
* The DRC deck checks 105 of the 525 windows in each run. The 1.2 layout
  was checked on seven draws (signoff-8, signoff-9 and seeds 2 to 6), all
  clean, which may overlap, so part of the die may be unchecked.
* The IR analysis assumes 16 um bump pads on three M9 straps of their rail.
  With one feed point a bump the 1.0 layout dropped 2.90% (VDD) and 2.80%
  (VSS) against the 2.4% limit, so the chip must keep the integration notes'
  bump grid and pad. The ECOs of 1.1 and 1.2 left the grid as it was.
* Mutant 105 of seed 1 (reset dropped from lane 2's clock gate enable)
  survives: its proof fails on registers that differ only during the
  reset, and a bounded search of the lane's ports found no difference to
  cycle 37 (specification, Verification). Mutants 8, 91 and 97, which
  also survive the bench, are proved equivalent at their units' ports
  under the interface's reset rule (``make mutant-proofs``). The proofs do
  not cover the first three clk cycles after power-up, which the reset
  synchronizer's own state sets. The equivalence checker's not-equivalent
  answer on mutant 8's synthesized filter was traced to synthesis, which
  keeps one flop for two complementary bits of the unreset queue words, and
  the unmutated filter gets the same answer. With both bits kept, the
  checker's difference needs a one-edge reset pulse, which the interface's
  rule excludes (``tests/proofs/mutants/README.rst``).
* The bench accepts either outcome for an event in the apply's own cycle
  and for a pairing event one cycle early. No simulation shows a read that
  sees bit 0 apart from bits [7:5] within a ring_clk cycle of a change
  (design review R29), and an apply that disables a carrier while its drop
  is on the way (R23) is not tested.
* Sign-off's rtl check rests 2,257 of its 47,458 compare points on 20,000
  random cycles, as in 1.0.
* New flops of 1.1 hang on existing tree leaves with no limit on a leaf's
  load (design review R26). The busiest took five, which in a trial of the
  ECO added 3.2 ps at SS.
* The worst setup path at SS has +21.7 ps (in lane 1's Gram multiplier),
  and the worst through a port +25.2 ps (from ``ind_ready``). Hold inside
  the block has +10.2 ps at FF, and flat timing of the chip may take 4 to
  6 ps of that. The clock ECO raised the clk register skew at FF from 15.3
  to 22.6 ps (the project's own measurement).
* The flow's timer reads bist at SS 6.5 ps below func (run record "Timer
  gap in bist at SS"), so the flow's bist figures are pessimistic.
* The route check accepts the two router markers at each of the 276 notch
  pins, which the router's model of the area outside the L gives.
* The hand-off's plain constraints read output hold up to 35 ps more
  pessimistically than the project's constraints.
* The filter's bit-exact model is not cycle exact at the indication port,
  since it leaves out the port slice's edge.

