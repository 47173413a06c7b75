===========
Release 1.1
===========

This is the record of release 1.1, commit ``5b8823a``. Its text is the
README's of commit ``fd98aa9``, which came after the release and gives the
clock slews that the clock slew check read once it took the extracted
wires. The make targets that it names are those of that commit's tree.

Release 1.1 is commit ``5b8823a``, on which the release run signoff-7 ran.
It adds a sticky framing bit and a sticky overflow bit for each carrier to
STATUS, with bits 0 and 1 now their OR, and sets the IDCODE version field to 1
(32'h1C5A1001), so that software can tell which carrier a framing error or an
overflow came from and the test program can tell the releases apart
(interface, Register map and TAP; specification, Drops and framing errors;
design review C1). A pairing drop of carrier 3 or of a disabled carrier no
longer sets bit 0, since it sets no carrier bit. Nothing else changes at the
ports.

The layout is the routed release 1.0 database changed by a functional ECO
(ECO plan "Release 1.1: the ECO on the 1.0 block", run record "Release 1.1
ECO"). The outline, the pins, the grid, the clock tree and every placed cell
outside the change stay where chip integration has them: sign-off's frozen
check holds the ports, pins, pin order, outline and placement against
release 1.0 rebuilt from its commit, with 151 cells added, 69 removed (each
named under ``[frozen] except`` with its group's reason), 12 resized in
place, none moved and 583 of 113,988 nets rerouted (0.51%).

The closing run signoff-6 (``make signoff SIGNOFF_ARGS=--record`` from a
clean checkout of ``819f4c0`` and an empty build folder, which built release
1.0 from its commit, the 1.1 synthesis and the ECO) ended ``SIGNOFF PASS``
with 29 checks passed, the frozen check among them, and nothing open in
``signoff/pending``; every own check passed after it, the clock slew check
then without the layout's wires (see below). The release run
signoff-7 (``signoff run signoff/rlm.toml --release -j 8`` on the same
layout, at the release commit) ended ``SIGNOFF PASS`` with 30 checks
passed, the record check among them, and gave every figure of signoff-6.
Their excerpts are ``runs/signoff/signoff-6.txt`` and
``runs/signoff/signoff-7.txt``.

Weaknesses
==========

The weaknesses that we know of are listed below, with their figures.

* The kit's SRAM views are typical only. Macro timing at SS and FF, the
  74.0 mW of macro power, and every power and IR figure that includes it,
  are estimates.
* The DRC deck checks a sample of 105 of the 525 windows in each sign-off
  run. The 1.1 layout was checked on the release run's draw and on five
  further draws (``--seed`` 2 to 6, all clean), possibly overlapping; part of the die may be
  unchecked.
* The IR analysis assumes 16 um bump pads that land on three M9 straps of
  their rail. With one feed point a bump the 1.0 layout dropped 2.90% (VDD)
  and 2.80% (VSS) against the 2.4% limit, so the chip must keep the bump
  grid and pad of the integration notes or repeat the analysis. The ECO
  left the grid as it was.
* Four mutants survive (8, 91, 97 and 105 of seed 1), the same as in 1.0;
  no mutant of that draw falls in the changed logic. We believe that none
  can be seen at the ports under the interface's rules, from reading the RTL
  and hand-applied copies, but have not proved it.
* At the ports, an event in the apply's own cycle and a pairing event one
  cycle early cannot be told from their neighbours' outcomes, so the bench
  accepts either; the register file unit test checks the apply's cycle bit
  by bit on the RTL. A read that sees bit 0 apart from bits [7:5] within one
  ring_clk cycle of a change (design review R29) needs metastable
  synchronizers and no simulation shows it. An apply that disables a
  carrier while its drop is on the way (R23) is not tested.
* The ECO patch is found by random simulation of the two netlists; a
  false match is caught only by the equivalence proofs, which passed
  (sign-off's equiv in full; its rtl check rests 2,257 of 47,458 compare
  points on 20,000 random cycles, as in 1.0). The ECO removed
  ``u_mapping.mantissa[1]``, which the 1.1 synthesis drops because its
  value reaches no register.
* The clock trees do not meet the constraints' 55 ps clock-path slew limit
  on 12 pins at SS (6 at TT, 3 at FF), in release 1.1 as in 1.0: 91.9 ps at
  the tck root buffer's input (the BUFx2 driver that the constraints assume
  at every input, through 112 um of wire), 72.9 ps at the covariance unit's
  clock gate and 58.3 to 69.0 ps at ten buffer inputs of the clk tree. The
  register pins are within it (43.5 ps at worst). The project's clock slew
  check read no wire until after the release run (the layout tool hands an
  extraction to its timer only through a SPEF) and passed at 46.3 ps; with
  the wires it fails, so ``make signoff`` now ends with that check failing
  on both releases. Sign-off's clocks check (register pins, 60 ps at TT)
  passes. Meeting the limit needs an ECO of the tree, which this release
  does not make (specification, Clocks).
* New flops hang on existing clock-tree leaves with no limit on the load a
  leaf takes (design review R26); the busiest took five, and in a trial of
  the ECO it rose by 3.2 ps at SS.
* The worst setup path at SS has +20.3 ps (from ``ind_ready``, as in 1.0); hold inside the block has
  +10.2 ps at FF, and flat timing of a chip may take some of that (4 to
  6 ps is usual for a block read flat).
* The flow's timer reads bist at SS 6.5 ps below func, because its model of
  gate inputs that switch together applies under the BIST reset and
  sign-off's timer has no such model, and its own extraction adds 3.7 ps
  (run record "Timer gap in bist at SS"). The flow's
  stages still time with that model, so their bist figures are pessimistic.
* The route check accepts the two router markers at each of the 276
  notch pins, which the router's model of the area outside the L gives.
* The hand-off's plain constraints resolve the port budgets to numbers, one
  file per mode and corner, and read output hold up to 35 ps more
  pessimistic than the project's constraints.
* The filter's bit-exact model leaves out the edge that the port slice adds,
  so its timing is not cycle exact at the indication port.

Building either release
=======================

``make release-1.0`` lays out the release commit ``3bc8575`` (git history
is needed) under ``build/rel-1.0`` and builds release 1.0 with its own flow
and thread count, then fails unless the result equals the released layout's
digest (``runs/release-1.0.digest``). ``make eco-gds`` builds release 1.1:
the synthesis of the present RTL and the ECO's stages on the 1.0 database,
into ``build/rlm/eco``. ``make signoff`` builds both as needed and runs the
whole sign-off on release 1.1, and ``make handoff`` writes the views of the
1.1 layout; in the tree of ``build/rel-1.0/src``, ``make handoff`` writes
release 1.0's.

Targets and results
===================

Every figure below comes from the closing run signoff-6 on the release 1.1
layout, or from the project's own checks that ``make signoff`` ran after it,
unless the row names another run. The release run signoff-7 on the same
layout gave the same figures. Figures that rest on the kit's typical-only SRAM
views are estimates.

==========================  ================================  ===============================================================================================================================  ============================================
Target                      Requirement                       Measured                                                                                                                         Run
==========================  ================================  ===============================================================================================================================  ============================================
Clock                       1.47456 GHz (678 ps) at SS        setup slack +20.3 ps worst over func and bist, TNS 0                                                                             signoff-6
Hold                        every mode at both corners        +10.2 ps worst (FF), TNS 0                                                                                                       signoff-6
Throughput, 273-PRB symbol  13,104 cycles at most             13,104 cycles                                                                                                                    signoff-6, bench run test=workload
Cells                       about 80,000                      88,980 synthesized at LANES = 3 (ceiling 120,000)                                                                                signoff-6
SLVT share                  35% of cells at most              22.74% of the routed cells                                                                                                       own checks after signoff-6
Utilization                 63% at the start                  63.6% of the frozen L core (42,502 um2) at the start, 70.8% routed                                                               own checks after signoff-6
Outline                     L, 6:5, notch 0.35 W x 0.40 H     246.35 x 205.20 um (50,551 um2), notch 86.24 x 82.08 um, as in 1.0                                                               signoff-6 (goal die_area_um2, frozen)
Frozen 1.0 layout           ECO on the routed 1.0 block       ports, pins, pin order, outline and placement kept; 151 cells added, 69 removed, 12 resized, 0 moved, 583 nets rerouted (0.51%)  signoff-6 (frozen)
Static IR drop              2.4% at peak (3% at 1.25 x peak)  1.49% VDD, 1.26% VSS at the workload's 130.5 mW with 16 um bump pads on the M9 straps (the assumption integration must keep)     signoff-6
Power                       workload covers the peak          130.5 mW against a peak of 96.9 mW (R11); 1.38% drop at 1.25 x peak                                                              signoff-6, own checks
Clock-path slew             55 ps (specification)             NOT MET: 12 tree pins over at SS (91.9 ps at the tck root), register pins 43.5 ps at worst                                       clock slew check with wires, after signoff-7
Equivalence                 netlist equal to the RTL          routed netlist proved equal to the resynthesized 1.1 netlist and to the 1.1 RTL                                                  signoff-6 (equiv, rtl), make equiv in CI
Bench                       self-checking, 12 runs at most    11 runs pass, mutants 29 of 30 and 17 of 20                                                                                      signoff-6
Coverage                    90% of lines and branches         99.9% of lines, 99.8% of branches                                                                                                signoff-6
Test access                 TAP, BIST, IDCODE                 IDCODE 32'h1C5A1001, BIST pass and a stuck macro found, on the routed netlist                                                    own checks after signoff-6
Scan                        16 chains, 1 flop apart           952 or 953 flops, 2 lockups, 1 hop over 30 um (31.8, as in 1.0), shift clean on all                                              own checks after signoff-6
DRC, LVS, routing           clean                             no marker on the deck's sampled windows (the closing run's draw and seeds 2 to 6), LVS and routing pass                          signoff-6, drc draws
Hand-off views              read back without a fault         389 ports in 9 views, 16 chains of 952 to 953 flops, 12 timing sessions with no unconstrained endpoint                           make handoff-check on the 1.1 layout
==========================  ================================  ===============================================================================================================================  ============================================

What is closed and what is open
===============================

The RTL was frozen at commit ``339585c`` for release 1.0. From there on CI
runs sign-off's coverage check, and an RTL change needs a reason from a
report, a review or a failing test, or a change request. Release 1.0 took
two such changes (the reset synchronizers' scan bypass, run record "Whole
sign-off of the routed L"; the indication port's output slice, design
review R19). Release 1.1 is the change request of design review C1 at
``6329965``, with a clk-side assertion of its OR rule at ``95706be`` and
the reset fix of two assertions at ``9c96ebf``; the review of the change
(design review R20 to R29) led to fixes in the documents and the ECO, and
none in the RTL.

The open items that sign-off or the project's checks know of are listed in
``signoff/pending``, which holds none at present. The stream pins end
exactly on the notch's edges, where the channel estimator's pins abut them.
The router takes the area outside the L for wide metal, so it reports an
end-of-line spacing marker and a zero-area short at each of the 276 pins,
although the pins are legal: the kit's deck and sign-off's routing check
find nothing there. The route check accepts exactly those two markers at
each pin, matched by rule, layer and position on the pin's notch edge, and
fails on any other marker and on any wire inside the notch; the ECO's route
stage keeps the 1.0 layout's set of markers and reroutes the nets of any
other. The weak points that no check holds are listed under Weaknesses.

Building and testing
====================

The test command, which CI runs, is::

    make ci

It builds release 1.1 the way a release is built. It runs the unit tests
(among them the route check's, the ECO patch's, the layout digest's, the
own checks' bad cases and the assertions' broken copies), the four-state
reset check, the sign-off function checks (``signoff run signoff/rlm.toml
--only lock,design,bench,mutants,coverage``), then ``make release-1.0``
(release 1.0 from its commit, held to its digest), the bump check on its
floorplan, the ECO to GDS, the route check of the ECO's layout, the chain
check and shift simulation of its chains, the frozen exceptions' check and
sign-off's frozen check against release 1.0, and the equivalence check of
the ECO's routed netlist against the RTL. The route check fails on an
unrouted net, a supply pin off its net, a break in the grid, an illegal
placement, a wire in the notch, negative slack in any of the eight scenes
or a router marker other than the two at each notch pin, unless
``signoff/pending`` lists it. CI took 22 minutes on 8 threads from an
empty build folder and an empty HOME (clean clone of ``f9bd9b8``).

``make signoff`` builds both releases as needed and the ECO through GDS,
runs the whole sign-off on release 1.1 (about 47 minutes and 36 GB at 8
threads, ``SIGNOFF_ARGS=--record`` renews ``runs/signoff.csv``) and then the
project's own checks in ``checks/`` and ``flow/`` on the routed layout: SLVT
share and utilization, clock-pin slew against the constraints' 55 ps
clock-path limit in every mode and corner (which fails on the released
layouts, see Weaknesses), the TAP sequence (IDCODE
32'h1C5A1001) and the four-state reset check on the routed netlist, power
against the peak, and the chain check and shift simulation of every chain.
Stages are redone when the content of their inputs changes.

``make handoff`` writes the views for chip integration into
``build/handoff`` from the released routed database, ``make handoff-check``
reads them back in fresh sessions, and ``make handoff-test`` shows that
read-back failing on broken views. ``make own-check-faults`` shows the own
checks that need the routed layout failing on broken copies of it, and the
other own checks have bad cases among the unit tests. ``make
integration-tables INTEGRATION_RUN=NAME`` renews the generated tables of the
integration notes from the routed database and the sign-off run's
parasitics, and ``make port-paths`` reports the worst paths through the
indication port of a fresh layout.

``build/`` holds every result and is best made a link to a folder outside the
checkout. ``make eco`` and the files of ``flow/eco.mk`` run the ECO's stages
one by one (``build/rlm/eco/N_name.odb``), and ``make eco-route-check`` and
``make eco-frozen`` check its result. ``make synth``, ``make floorplan``,
``make place``, ``make stitch``, ``make cts``, ``make route``, ``make gds``,
``make picture`` and ``make early`` lay out the present RTL from scratch, as
release 1.0 was laid out; that layout is not a release. ``make
picture-routed`` draws the released layout.
