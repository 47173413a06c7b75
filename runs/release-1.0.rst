===========
Release 1.0
===========

This is the record of release 1.0, commit ``3bc8575``. Its text is the
README's record of the release at commit ``fd98aa9``, and its table of
targets is the one that the README of the release commit gives.

Release 1.0 is the release that chip integration holds and from which
release 1.1 starts. Release 1.1 mends two of the
weaknesses listed here: the two assertions are judged only after a reset
has been sampled (96 of 96 simulator seeds pass the resets run), and the
timer gap in bist has its cause (run record "Timer gap in bist at SS"). The
constraints now set a clock-path slew limit of 55 ps, which the trees of
both releases miss on 12 pins at SS (run record "Release 1.1").

Release 1.0 is commit ``3bc8575``, on which the release run signoff-5 ran. It holds
the RTL (frozen at ``339585c``, with the one later change of design review
R19 at ``6d23ab6``), the bench, the constraints, the flow that builds the routed
layout and its GDS from these files, the project's own checks, and the
documents. ``make handoff`` builds the views for chip integration from the
routed database (integration notes, Hand-off views). No netlist, database,
GDS or view is committed.

The release run signoff-5 (``signoff run signoff/rlm.toml --release -j 8`` on
the layout that ``make signoff`` built from a clean checkout for the closing
run signoff-4) ended ``SIGNOFF PASS`` with 29 checks passed, the record
check among them, and nothing open in ``signoff/pending``. Its excerpt is
``runs/signoff/signoff-5.txt``.
Every own check passed on that layout, and the hand-off views read back
without a fault. The weaknesses that we know of are listed below, with their
figures.

* The kit's SRAM views are typical only. Macro timing at SS and FF, the
  74.0 mW of macro power, and every power and IR figure that includes it,
  are estimates.
* The DRC deck checks a sample of 105 of the 525 windows in each sign-off
  run. The released layout was checked on one draw, and the signoff-2
  layout on five, all clean. Part of the die may be unchecked.
* The IR analysis assumes 16 um bump pads that land on three M9 straps of
  their rail. With one feed point a bump the drop was 2.90% (VDD) and 2.80%
  (VSS) against the 2.4% limit, so the chip must keep the bump grid and pad
  of the integration notes or repeat the analysis.
* Four mutants survive (8, 91, 97 and 105 of seed 1). We believe that none
  can be seen at the ports under the interface's rules, from reading the RTL
  and hand-applied copies, but have not proved it.
* The RTL's assertions ``interval_kept`` (lane) and ``c_half_apart``
  (covariance unit) are judged from the first edges of a random start,
  before the synchronized reset is known, and fail the resets run for 25 of
  96 simulator seeds. Sign-off's seed passes. The design logic is not
  involved, and the assertions were left as they are.
* The worst setup path of the block still starts at ``ind_ready``
  (+20.1 ps at SS), since the port registers' clock arrives about 49 ps
  before the mean that the port budgets count from.
* Hold inside the block has 10.2 ps at FF. Flat timing of a chip may take
  some of that (4 to 6 ps is usual for a block read flat).
* No constraint sets a clock-path slew limit, so the project's clock-pin
  slew check (worst 46.3 ps at SS) only reports. Sign-off's clocks check
  holds its own 60 ps.
* The router's timer reads bist at SS 5 ps below sign-off's (15.2 against
  20.1 ps), which we have not explained.
* The route check accepts the two router markers at each of the 276
  notch pins, which the router's model of the area outside the L gives.
* The hand-off's plain constraints resolve the port budgets to numbers, one
  file per mode and corner, and read output hold up to 35 ps more
  pessimistic than the project's constraints.
* The filter's bit-exact model leaves out the edge that the port slice adds,
  so its timing is not cycle exact at the indication port.

Targets and results
===================

Every figure below comes from the release run signoff-5 on the layout of
commit ``3d87231``, the same layout as the closing run signoff-4 (run
record "Closure of the routed L"), unless the row names another run.
Figures that rest on the kit's typical-only SRAM views are estimates.

==========================  ==============================  ===========================================================================  =========================================
Target                      Requirement                     Measured                                                                     Run
==========================  ==============================  ===========================================================================  =========================================
Clock                       1.47456 GHz (678 ps) at SS      setup slack +20.1 ps worst over func and bist, TNS 0                         signoff-5
Hold                        every mode at both corners      +10.2 ps worst (FF), TNS 0                                                   signoff-5
Throughput, 273-PRB symbol  13,104 cycles at most           13,104 cycles                                                                signoff-5, bench run test=workload
Cells                       about 80,000                    88,788 synthesized at LANES = 3 (ceiling 120,000)                            signoff-5
SLVT share                  35% of cells at most            22.75% of the routed cells                                                   own checks on the signoff-4 layout
Utilization                 63% at the start                63.6% of the frozen L core (42,502 um2) at the start, 70.8% routed           floorplan check, own checks
Outline                     L, 6:5, notch 0.35 W x 0.40 H   246.35 x 205.20 um (50,551 um2), notch 86.24 x 82.08 um, L 43,472 um2        signoff-5 (goal die_area_um2)
Static IR drop              3% per rail at 1.25 x peak,     1.49% VDD, 1.26% VSS at the workload's 130.5 mW with 16 um bump pads on the  signoff-5
                            2.4% at peak derived from it    M9 straps (the assumption integration must keep); 2.90% VDD, 2.80% VSS
                                                            with one feed point a bump, as the pad assumption's sensitivity              layout check on signoff-2's layout
Power                       workload covers the peak        130.5 mW against a peak of 96.9 mW (R11)                                     signoff-5, own checks
Equivalence                 netlist equal to the RTL        routed netlist proved equal to the synthesized one and to the RTL            signoff-5 (equiv, rtl), make equiv
Bench                       self-checking, 12 runs at most  10 runs pass, mutants 29 of 30 and 17 of 20                                  signoff-5
Coverage                    90% of lines and branches       99.9% of lines, 99.8% of branches                                            signoff-5
Scan                        16 chains, 1 flop apart         950 or 951 flops, 2 lockups, 1 hop over 30 um (31.8), shift clean on all     own checks on the signoff-4 layout
DRC, LVS, routing           clean                           no marker on the deck's sampled windows, LVS and routing pass                signoff-5
Hand-off views              read back without a fault       389 ports in 9 views, 12 timing sessions with no unconstrained endpoint      make handoff-check on the signoff-4 layout
==========================  ==============================  ===========================================================================  =========================================
