===========
Release 1.4
===========

This is the record of release 1.4, commit ``1f5e235``, on which the release
run signoff-14 ran. Its text is the README's of commit ``44ac128``, the last
README before it was cut down to the table against the targets and one line
for each open item. The make targets that it names are those of that
commit.

Release 1.4 places 73 groups of spare cells over the rows of the L and takes
the four IDCODE version bits from tie cells, so that a later release can make
a small logic fix, and change the version, in metal alone (specification,
Spare cells). Each group holds four flops, the gates that a small fix needs,
a clock buffer of the tree's leaf type and its own ties. Every spare input is
tied low and every output is open, so the spares never switch and cost
2.6 uW of leakage. The layout takes both as an ECO on the routed 1.3
database, which no placed cell leaves (ECO plan "Release 1.4: spare cells on
the 1.3 block", run record "Spare-cell ECO, release 1.4"). Nothing changes
at the ports, the IDCODE stays 32'h1C5A1001, the spares are not on the
chains, and the chain order and test program are those of 1.3.

Release 1.4 is not fully met. At the top of the raw and factored covariance
pin channels the 1.3 placement leaves no room for a spare flop, so 623 cells
there lie 25.0 to 34.7 um from the nearest complete group, against the 25 um
reach. The item stands open in ``signoff/pending`` (design review R43), and
the reach check in ``make signoff`` passes it as open only within the cells
and the distance listed there. A fresh
layout, which places the groups before the logic, reaches every cell within
22.4 um.

Release 1.4 is commit ``1f5e235``, on which the release run signoff-14 ran
(``signoff run signoff/rlm.toml --release``, ``SIGNOFF PASS`` with 30
checks, the lock compared and the record of signoff-13 met). Every figure
below comes from the closing run signoff-13 on the release 1.4 layout,
``make signoff SIGNOFF_ARGS=--record`` in a clean clone of ``b94d9a5`` with
an empty build folder, or from the project's own checks that it ran after
sign-off, unless the row names another run. The release run gave the same
figures. Figures that rest on
the kit's typical-only SRAM views are estimates.

==========================  ==================================  ===============================================================================================================================  =========================================
Target                      Requirement                         Measured                                                                                                                         Run
==========================  ==================================  ===============================================================================================================================  =========================================
Spare reach                 every cell within 25 um of a group  106,662 of 107,285 cells; 623 at the top of two covariance pin channels at 25.0 to 34.7 um (open, R43)                           reach check after signoff-13
Spare mix                   as derived, 4 flops a group         73 groups (43 grid, 8 strip, 22 channel), 1,990 cells, 292 flops, 19 clock gates                                                 spare list of the 1.4 layout
Workload power              within 0.2 mW of 64.95 mW           64.95 mW (+0.006 mW), sign-off's 96.81 mW less 31.86 mW of configured macro_mw; spares 2.6 uW                                    signoff-13, own checks
Static IR drop              2.4% at peak (3% at 1.25 x peak)    0.95% VDD, 0.75% VSS at the peak (96.81 mW with macro_mw); 1.95% and 1.88% with one feed point a bump                            signoff-13, make ir-one-feed
Clock                       1.47456 GHz (678 ps) at SS          setup slack +20.1 ps worst over func and bist (1.3: +21.2, target +18.7), TNS 0                                                  signoff-13
Hold                        every mode at both corners          +10.2 ps worst (FF), TNS 0 (target +8)                                                                                           signoff-13
Throughput, 273-PRB symbol  13,104 cycles at most               13,104 cycles                                                                                                                    signoff-13, bench run test=workload
Cells                       about 80,000                        89,004 in the reference netlist at LANES = 3 (ceiling 120,000)                                                                   signoff-13
SLVT share                  35% of cells at most                22.72% of the routed cells, spares aside                                                                                         own checks after signoff-13
Utilization                 63% at the start                    63.6% of the frozen L core (42,502 um2) at the start, 71.45% routed with the spares (1.3: 70.8%)                                 own checks after signoff-13
Outline                     L, 6:5, notch 0.35 W x 0.40 H       246.35 x 205.20 um (50,551 um2), notch 86.24 x 82.08 um, as in 1.0                                                               signoff-13 (goal die_area_um2, frozen)
Frozen 1.3 layout           ECO on the routed 1.3 block         ports, pins, pin order, outline and placement kept; 1,929 cells added, 0 removed, 0 resized, 0 moved, 325 nets rerouted (0.28%)  signoff-13 (frozen)
Clock-path slew             55 ps, SRAM paths 50 ps at SS       49.7 ps at SS, 46.3 at TT, 45.1 at FF, every mode; SRAM clock paths 48.6 ps at SS, as in 1.3                                     clock slew and macro clock checks
Equivalence                 netlist equal to the RTL            routed netlist proved equal to the ECO's reference netlist (TAP of the 1.4 synthesis) and to the 1.4 RTL                         signoff-13 (equiv, rtl), make equiv in CI
Bench                       self-checking, 12 runs at most      11 runs pass, mutants 29 of 30 and 17 of 20                                                                                      signoff-13
Coverage                    90% of lines and branches           99.9% of lines, 99.8% of branches                                                                                                signoff-13
Test access                 TAP, BIST, IDCODE                   IDCODE 32'h1C5A1001, BIST pass and a stuck macro found; 32'h3C5A1001 with version bit 1 moved to its TIEHI                       own checks after signoff-13
Scan                        16 chains, 1 flop apart             952 or 953 flops in the 1.3 order, 2 lockups, 1 hop over 30 um (31.8), shift clean; spare flops tied and off the chains          own checks after signoff-13
DRC, LVS, routing           clean                               no marker on the deck's sampled windows, LVS and routing pass                                                                    signoff-13
Hand-off views              read back without a fault           389 ports in 9 views and the spare list, 16 chains of 952 to 953 flops, 12 timing sessions with no unconstrained endpoint        make handoff-check on the 1.4 layout
==========================  ==================================  ===============================================================================================================================  =========================================

What was open
=============

These are the known weaknesses of release 1.4 at its release. The first five come with the
spares, and the rest stand as in 1.3.

* 623 cells at the top of the raw and factored covariance pin channels lie
  25.0 to 34.7 um from the nearest complete spare group (hold31069 at
  226.29, 121.91 um, worst), where the reach is 25 um. The 1.3 placement
  leaves no 25-site gap for a spare flop above y 71.3 um in the raw channel
  and 95.0 um in the factored one, and the ECO moves no placed cell. A fix
  there can still take gates from the channel groups, and flops from
  further away (``signoff/pending``, design review R43).
* Three channel groups spread their cells over 25.6 to 41.0 um of the
  channel for lack of room (g61 in the raw channel at worst). The reach
  check measures to a group's centre, so a fix that takes a flop from such a
  group may need more wire than the reach says.
* A spare is taken once one of its inputs leaves its group's tie net. The
  chain and reach checks gained that rule after the release run (design
  review R41), and read the 1.4 layout as before, but no layout with a taken
  spare has been through them, only their unit cases. A taken flop with an
  enable takes it in D through its group's AO22, since only every fourth
  group has a clock gate and a gate cannot clock another group's flops
  within 55 ps (R42).
* The spares and the version ties cannot be tested for stuck-at faults,
  since their inputs are tied, and the chip's coverage figure should leave
  them out. The version ties' effect was shown by simulating the routed
  netlist with bit 1 moved to its TIEHI, which read 32'h3C5A1001.
* Setup at SS fell from +21.2 to +20.1 ps on the same path, from
  ``ind_ready`` to the indication port register. Sign-off counts the input
  delay from a clock arrival that is 1.0 ps later than in 1.3 (329.9
  against 328.9 ps at SS), on another register's clock path, and the data
  path itself is 0.1 ps slower.
* Five macros' clocks arrive 3.6 to 5.3 ps earlier than in 1.2 (the two
  tables at SS and FF, bank 1 column 2 at SS and FF, bank 3 column 1 and a
  factored covariance macro at FF), where the target was 3 ps. They have the
  slowest gate that fits. The input paths of these macros keep at least
  96.1 ps of setup at SS.
* The input hold at FF of five macros fell by 4 to 7 ps (11.1 ps at worst,
  the raw covariance macro), because the registers that drive them now clock
  a little earlier. Sign-off's worst hold is 10.2 ps, as in 1.2.
* The SRAM clock paths hold the 50 ps target at SS by 1.4 ps, at a BUFx8
  output that its 25 fF macro pin sets. The fresh flow's layout reads
  49.1 ps at the same kind of pin.
* Sign-off's power and IR share one measurement, so the release's workload
  figure is sign-off's power less the configured macro_mw, and IR is judged
  at the peak with macro_mw spread over the macros. BIST's own activity was
  not simulated for power.
* The equiv check compares the layout with a reference built from the 1.1
  synthesized netlist, the 18 gates of the 1.3 synthesis and the TAP of the
  1.4 synthesis, whose 36 boundary nets are matched by name or by the TAP
  registers that they reach. A fresh synthesis of the whole RTL keeps
  another of two unobservable mantissa bits and builds the multipliers
  differently, which left registers undecided in 1.3. The rtl check
  compares the layout with the 1.4 RTL and passes.
* The kit's SRAM views are typical only, so macro timing at SS and FF and
  the macro power are estimates, as is every power and IR figure that
  includes it.
* The DRC deck checks 105 of the 525 windows in each run. The 1.4 layout
  passed six draws (the release run's and seeds 2 to 6), which cover 272 of
  the 461 windows with layout, the same windows as on 1.3, and only 20 of
  the 152 that are mostly SRAM macro (``runs/runs.rst``). The reports do not name the windows, which
  ``checks/drc_windows.py`` places from the clipped GDS files.
* The IR analysis assumes 16 um bump pads on three M9 straps of their rail.
  With one feed point a bump the 1.4 layout drops 1.95% (VDD) and 1.88%
  (VSS) at the 96.81 mW peak (``make ir-one-feed``), within the 2.4% limit
  but twice the drop with the pads, so the chip keeps far less of the 3% for
  its own grid without them. The 1.0 layout had dropped 2.90% and 2.80% at
  130.5 mW. The ECOs left the grid as it was.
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
* A gated macro holds its read data after an idle cycle, so the locked
  bench no longer catches a reader that takes the data late (design review
  R34). The unit test ``sram_gate`` runs the bench with macros that change
  their read data at every idle edge.
* The bench accepts either outcome for an event in the apply's own cycle
  and for a pairing event one cycle early. No simulation shows a read that
  sees bit 0 apart from bits [7:5] within a ring_clk cycle of a change
  (design review R29), and an apply that disables a carrier while its drop
  is on the way (R23) is not tested.
* Sign-off's rtl check rests 2,249 of its 47,476 compare points on 20,000
  random cycles, as in 1.0.
* New flops of 1.1 hang on existing tree leaves with no limit on a leaf's
  load (design review R26). The busiest took five, which in a trial of the
  ECO added 3.2 ps at SS.
* The worst setup path at SS has +21.2 ps, from ``ind_ready`` to the
  indication port register. Hold inside the block has +10.2 ps at FF, and
  flat timing of the chip may take 4 to 6 ps of that. The clk register skew
  rose from 25.7 to 32.2 ps at SS and from 22.6 to 28.6 ps at FF with the
  gates (the project's own measurement, ``make clock-latency``), because the
  nets that feed the gates carry their clock pins and the old feeder nets
  lost the macro buffers. It was 15.3 ps at FF before the 1.2 clock ECO.
* The flow's timer reads bist at SS 6.5 ps below func (run record "Timer
  gap in bist at SS"), so the flow's bist figures are pessimistic.
* The route check accepts the two router markers at each of the 276 notch
  pins, which the router's model of the area outside the L gives.
* The hand-off's plain constraints read output hold up to 35 ps more
  pessimistically than the project's constraints.
* The filter's bit-exact model is not cycle exact at the indication port,
  since it leaves out the port slice's edge.

Releases 1.0 to 1.3
===================

Release 1.0 is commit ``3bc8575``, the flow's layout of the RTL frozen at
``339585c`` with the one later change of design review R19. Its release run
signoff-5 ended ``SIGNOFF PASS`` with 29 checks passed and nothing open, at
+20.1 ps of setup at SS and +10.2 ps of hold at FF. Its weaknesses, figures
and table against the targets are in the run record "Release 1.0".

Release 1.1 is commit ``5b8823a``. It adds a sticky framing bit and a
sticky overflow bit for each carrier to STATUS and sets the IDCODE version
field to 1 (32'h1C5A1001), as a functional ECO on the routed 1.0 database
(ECO plan "Release 1.1: the ECO on the 1.0 block", run record "Release 1.1
ECO"). Sign-off's frozen check held it to release 1.0 with 151 cells added,
69 removed, 12 resized, none moved and 583 of 113,988 nets rerouted. The
closing run signoff-6 and the release run signoff-7 ended ``SIGNOFF PASS``
with 29 and 30 checks passed. Its clock trees, like those of 1.0, miss the
55 ps clock-path limit on 12 pins at SS once the clock slew check reads the
extracted wires, which release 1.2 mends. Its weaknesses, figures and table
against the targets are in the run record "Release 1.1".

Release 1.2 is commit ``22346c8``, a clock-tree ECO on the routed 1.1
database that brings every clock-path pin within the 55 ps limit (ECO plan
"Release 1.2: the clock ECO on the 1.1 block", run record "Clock ECO,
release 1.2"). Sign-off's frozen check held it to release 1.1 with 34 cells
added, none removed, 4 resized, none moved and 75 nets rerouted. The
closing run signoff-8 and the release run signoff-9 ended ``SIGNOFF PASS``
with 28 and 30 checks passed, at +21.7 ps of setup at SS and +10.2 ps of
hold at FF. Its weaknesses, figures and table against the targets are in
the run record "Release 1.2".

Release 1.3 is commit ``ff03c5d``. It gates the clock of each SRAM macro
with the chip enable that the macro sees and brings the workload's power
from 130.6 to 65.0 mW, as an ECO on the routed 1.2 database (ECO plan
"Release 1.3: macro clock gating on the 1.2 block", run record "Power ECO,
release 1.3"). Sign-off's frozen check held it to release 1.2 with 27 cells
added, none removed, resized or moved and 89 nets rerouted. The closing run
signoff-11 and the release run signoff-12 ended ``SIGNOFF PASS`` with 29 and
30 checks passed, at +21.2 ps of setup at SS and +10.2 ps of hold at FF.

Building
========

``make release-1.0`` rebuilds release 1.0 from its commit ``3bc8575`` under
``build/rel-1.0``, with its own flow and thread count, and fails unless the
result equals the released layout's digest (``runs/release-1.0.digest``).
``make release-1.1``, ``make release-1.2`` and ``make release-1.3`` rebuild
releases 1.1 to 1.3 from their commits ``5b8823a``, ``22346c8`` and
``ff03c5d`` under ``build/rel-1.1`` to ``build/rel-1.3``, each as its ECO on
the rebuilt database before it, and hold them to their digests in ``runs/``
in the same way. They need the git history. ``make eco-gds`` builds release
1.4, the spare-cell ECO on the routed 1.3 database, into ``build/rlm/eco``,
and ``make eco-digest`` compares its layout with the released one
(``runs/release-1.4.digest``). ``SPARE_TRIAL=1`` places six groups only,
as the trial did. ``make eco-reference`` writes the reference netlist of
sign-off's equiv check next to it, and ``make spare-list`` the spare list.

``make signoff`` builds what it needs and runs the whole sign-off on release
1.4 (``SIGNOFF_ARGS=--record`` renews ``runs/signoff.csv``; the closing run
signoff-13 took 55 minutes from an empty build folder at 8 threads, most of
them in sign-off), then the project's own checks in ``checks/`` and
``flow/`` on the routed layout. These are SLVT share and utilization, the
spare groups' reach, clock-pin slew against the 55 ps limit in every mode and corner, the SRAM
clock paths against 50 ps at SS, the TAP sequence on the routed netlist and on
a copy with one version bit moved to its other tie, the four-state reset
check on the routed netlist, power against the peak, the workload's power
and each macro group against the specification, and the chain check and
shift simulation of every chain. Stages are redone when the content of their
inputs changes.

``make handoff`` writes the views for chip integration into
``build/handoff`` from the ECO's routed database, and ``make handoff-check``
reads them back in fresh sessions. In the tree of a rebuilt release
(``build/rel-1.0/src`` to ``build/rel-1.3/src``), ``make handoff`` writes
that release's views. ``make ir-one-feed`` runs sign-off's power and IR
checks with one feed point a bump instead of the pads.

``make synth``, ``make floorplan``, ``make place``, ``make stitch``, ``make
cts``, ``make route`` and ``make gds`` lay out the present RTL from scratch,
as release 1.0 was laid out but with a clock-tree stage that keeps every
tree pin within the clock-path limit and hangs each SRAM's clock gate on the
register tree, and a placement stage that places the spare groups first
(run records "Clock tree of a fresh layout", "Clock tree of a fresh 1.3
layout" and "Spare cells in a fresh 1.4 layout"). That layout is not a
release. ``make clock-latency`` and ``make
clock-nets`` measure the clock trees of a routed layout (``OWN_ODB``) for
the run records. ``build/`` holds
every result and is best made a link to a folder outside the checkout.

Testing
=======

The test command, which CI runs, is::

    make ci

It runs the unit tests, the four-state reset check, the sign-off function
checks (``signoff run signoff/rlm.toml --only
lock,design,bench,mutants,coverage``) and the proofs of three surviving
mutants, each also run on a mutant that the bench kills, where it must
fail. It then builds release 1.4 the way a release is built, on releases
1.0 to 1.3 rebuilt from their commits and held to their digests, through
GDS, holds it to its digest and runs the bump check on the 1.0 floorplan.
The 1.4 layout goes through the route check, the clock slew check, the
macro clock check, the chain check, the spare reach check (which takes its open item only
within the cells and distance that ``signoff/pending`` lists), the shift
simulation of its chains, sign-off's frozen check against the 1.3 layout, and the equivalence check of its routed netlist
against the RTL. The route check fails on an unrouted net, a supply pin off
its net, a break in the grid, an illegal placement, a wire in the notch,
negative slack in any of the eight scenes or a router marker other than the
two at each notch pin, unless ``signoff/pending`` lists it. CI took 34
minutes on 8 threads from an empty build folder and an empty HOME (clean
clone of ``173f9e2``), building releases 1.0 to 1.4, and the 1.4 layout
equalled its digest. The build folder held 14 GiB at the end (``du``); its
largest during the run was not sampled. ``.ci/run``
first checks that ``build/`` has 16 GB free (``CI_MIN_FREE_GB``) and stops
with the figures if not, since the CI run of ``f9d354b``
stopped after 26 minutes at the last DEF with no space left on the disk;
it was seen to stop with ``CI_MIN_FREE_GB=100000``.

``make own-check-faults`` shows the own checks that need the routed layout
failing on broken copies of it, and the other own checks have bad cases
among the unit tests. ``make handoff-test`` shows the views' read-back
failing on broken views.
