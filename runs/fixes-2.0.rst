========================================================
Release 2.0: filter, power-up and the scan and TAP ports
========================================================

The 2.0 layout of run signoff-19 had three faults in the RTL and three gaps
in CI and the constraints. We mended each, added a test that fails on the
RTL before the mend, and laid the block out again from synthesis, since the
filter's mend adds registers on every lane of its pipeline. The ports,
pins, pin order and outline stay those of release 1.5.

Filter rounding for shifts 13 to 15
===================================

The rounded difference ``(bler << 12) - average + 2^(shift-1)`` was 29 bits
signed, and reached 2^28 for a shift of 13 or more with the average near 0
and a BLER of 0xFFFC or more, so it wrapped negative and the average jumped
to the top. It now has 30 bits, and the shifted step fits 29 again.

Configuration taken once per BLER
=================================

The filter read the shadow configuration live in each stage: the enable
and shifts at its input, PERIOD at the step and Q_OUT and Q_IN at the
decision. An apply between a BLER's input and its decision mixed two
configurations. Each BLER now carries PERIOD, Q_OUT and Q_IN from the
input register down the pipeline (130 flops, 2 more for the wider differences
and 3 for the new reset synchronizer make the 135 registers that signoff-21
counts above signoff-19). A first trial of the mend
still let an apply that disables the carrier clear the symbol count of a
BLER in flight, so that it missed its period end; the disable now clears
only ``primed``, and a BLER that found ``primed`` low counts from 1.

Power-up with both resets
=========================

After ``rst_n`` the clk side acted on a rising synchronized request, and at
power-up the ring domain raises one from its random state until its own
reset has passed its three-flop synchronizer, 20 to 30 ns after
assertion. ``ring_rst_n`` now also passes a reset synchronizer in clk, and
the clk side takes no apply or table request while it is asserted. At
power-up ``ring_rst_n`` must be asserted at least two clk cycles before
``rst_n`` is released; a ring domain that has never been reset can't be
told from a live one, so ``rst_n`` pulsed alone at power-up with the ring
reset 30 ring_clk cycles later still fails on 8 of 120 seeds, as before.

scan_en and the TAP outputs
===========================

Every mode held ``scan_en`` by case analysis, so its 4.5 ns budget reached
no path. Capture now leaves it free, with the input delay against clk and,
added, against ring_clk, so its fall before a capture pulse and its rise
before the next shift are timed to every scan flop and clock gate test
enable at both corners. The scan muxes open in capture with it, and their
hold joins the capture figures.

``tap_tdo`` and ``tap_tdo_en`` were given 20 ns from the falling edge of
tck, which the timer captured at the next falling edge, a whole period
after launch. The tester strobes them at the next rising edge, so they now
carry 19.5 ns against that edge. The requirement's 20 ns would leave the
block nothing, since the strobe comes 20 ns after the launch. Sign-off's
sdc check holds the delay to the 20 ns and fails on it, and
``signoff/pending`` lists it as a miss of the requirement.

CI also runs sign-off's early checks on the stitched placement now (``make
early``). On the 2.0 placement they pass the placement, exceptions and
constrained checks, and sdc is open on the TAP outputs through its own
``early/`` row in ``signoff/pending`` (10 minutes in CI at 8 threads).

Tests
=====

=====================================  ====================================  ===============================
Test                                   RTL before the mends (``c908217``)    RTL after (``49df087``)
=====================================  ====================================  ===============================
``make filter-config``, shifts         32 of 1,156 trials differ (slow 13:   pass
                                       0xFFF8 where 0x0008 is due)
``make filter-config``, apply sweep    16 of 77 offsets mix configurations   pass
``make filter-config``, random runs    4 of 4 seeds fail                     pass, and 16 of 16 seeds
``make power-up``, both together       2 to 3 of 120 seeds read 0x3000       0 of 120 in each case
``make power-up``, rst_n released as   3 and 5 of 120                        0 of 120
ring_rst_n is asserted
``make power-up``, ring_rst_n 30       8 of 120 (counted, not judged)        8 of 120 (counted, not judged)
cycles late
=====================================  ====================================  ===============================

The first mend of the filter (``483084a``) passed the shifts but failed one
apply offset and 3 of 4 random seeds, all where an apply disabled a carrier
two cycles after its BLER. ``49df087`` closed that. The locked bench's 12 runs, coverage and
mutants passed on ``483084a`` with the function checks (29 of 30 mutants
killed in signoff-21 on the final RTL).

Layouts
=======

=========================  ==================  ==================  ==================
Figure                     fixes-rtl           fixes-2.0           signoff-21
=========================  ==================  ==================  ==================
Constraints                as in signoff-19    scan_en and TDO     scan_en and TDO
Setup at SS (ps)           +10.0 (flow)        +6.0 / +5.8 (flow)  +10.8
Hold at FF (ps)            +8.2 (flow)         +8.9 (flow)         +7.5 shift and
                                                                   capture, +8.0 func
                                                                   and bist
Synthesized cells          87,630              87,630              87,630
=========================  ==================  ==================  ==================

fixes-rtl is the mended RTL with the constraints of signoff-19, fixes-2.0 the
same with the capture and TDO constraints, both at 8 threads in the project's
own build. The closing run signoff-21 laid out fixes-2.0 again in a clean
clone, and its routed DEF is byte for byte that of fixes-2.0. The worst
setup path of both is a lane 1 multiplier path (``g_gram[2]`` product into
``c_im``), a class that was near +8 ps after the tree before. Sign-off reads
+10.8 ps where the flow's timer reads +6.0 ps.

Sign-off figures
================

``make signoff SIGNOFF_ARGS=--record`` in a clean clone of ``1b6cea2`` with
an empty build folder, 8 threads, 97 minutes (signoff-21, excerpt
``runs/signoff/signoff-21.txt``)::

    SIGNOFF OPEN rlm (not signed off): 28 passed; open: sdc; not applicable: antenna, rebuilt, levels, faults, record
    fail output_delay/func: tap_tdo, tap_tdo_en: [0, 19.5] ns against the mean clock arrival at SS (min at most 0, max at least 20)

==============================  =====================================================
Figure                          signoff-21 and the own checks after it
==============================  =====================================================
Setup at SS                     +10.8 ps func and bist, +3.69 ns capture, +4.82 ns
                                shift
Hold                            +8.0 ps func and bist, +7.5 ps shift and capture at
                                FF, +14.0 ps at SS
scan_en in capture              setup +3670 ps at SS, hold +53.1 ps at SS and +21.1
                                ps at FF (``make scan-paths``)
TAP outputs                     setup +363 ps at SS, +421 ps at FF with 19.5 ns
                                outside
Power, IR                       105.55 mW against a 105.44 mW peak, 1.15% drop
                                (1.44% at 1.25 times peak)
Workload power                  70.87 mW
SLVT, utilization               14.71%, 63.38% at start, 71.58% routed
Clock-path slew                 53.1 ps, SRAM clock paths 49.5 ps at SS
Spare reach                     worst 22.44 um, 73 complete groups
Chains                          961 or 960 flops, 2 lockups, longest hop 22.0 um,
                                shift clean
TAP and BIST, routed netlist    IDCODE 3C5A1001, STATUS 0x3004, BIST pass, stuck
                                macro found
==============================  =====================================================

The release run signoff-22 (``signoff run signoff/rlm.toml --release -j 6``
on the same build, lock compared, 75 minutes beside other runs, excerpt
``runs/signoff/signoff-22.txt``) gave ``SIGNOFF FAIL``: 29 checks pass,
the record of signoff-21 among them, and sdc fails on the same four items,
because a release run takes no open item.

What is open
============

* The TAP outputs' 20 ns is a miss of the requirement, open in sign-off, so
  neither the closing run nor the release run passes.
* ``rst_n`` alone at power-up with ``ring_rst_n`` 30 ring_clk cycles later
  is outside the documented rule and still takes a random apply on 8 of 120
  seeds.
* The TAP's own reset at power-up is not documented, and a random TAP state
  can hold scan mode, which bypasses the reset synchronizers.
* Hold in shift and capture reads +7.5 ps, under the +8 ps aim.
