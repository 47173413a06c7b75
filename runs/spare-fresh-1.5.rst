============================
Fresh layout of the 1.5 RTL
============================

Release 1.5 is a metal-only change of the routed 1.4 block, but the
from-scratch flow must still take the 1.5 RTL to a routed layout. We laid it
out from an empty build folder, one make call a stage from synth to route
(``make synth``, ``floorplan``, ``place``, ``stitch``, ``cts`` and ``route``,
each with ``BUILD=/var/cache/fresh15/rlm NUM_THREADS=4``), on commit
``061ccf2``. Its RTL is that of ``5415e2c``, where the ring synchronizer is
the plain two-flop vector again with bit 1 tied low. A first layout, made the
same way at ``7eb4bb6`` with the RTL of ``b37d02e`` (the synchronizer whose
unused bit has no flops), was finished before that RTL change, and its
figures are given beside. Neither layout is a release, and neither got a
sign-off.

The flow
========

No stage script, constraint or synthesis setting has changed since the fresh
1.4 layout at ``1fd4110``, so the two 1.5 layouts differ from it through the
RTL alone. The spare groups are placed as before: 73 groups of 1,990 cells
(43 on the grid, 8 in the port strips and 22 in the pin channels), 292 of them
flops, none more than 2.81 um from its point.

The 1.5 synthesis drops the overflow summary flop and both flops of ring
synchronizer bit 1, so the chains are the layout's own. The layout of
``061ccf2`` has 15,231 scan flops in 16 chains (15 of 952 and one of 951),
and that of ``7eb4bb6`` has 15,230, because its synthesis merges
``u_mapping.mantissa[0]`` as well.

Synthesis reacts to the RTL of other units more than we expected. The 1.4
RTL, synthesized again at ``1fd4110`` for this record, gives 86,425 cells
with 25.1% SLVT. The RTL of ``b37d02e`` gives 89,157 cells with 29.5%, and
that of ``5415e2c`` gives 87,008 with 27.8%. Each of the three lanes, whose
RTL is the same in all three, moves with it (14,457 to 14,490 cells for 1.4,
15,018 to 15,100 for ``b37d02e`` and 14,524 to 14,675 now). Synthesis repeats
exactly for one RTL, since two runs on the ``b37d02e`` RTL wrote the same
netlist.

Results
=======

The stages of ``061ccf2`` took 8 min 18 s: synthesis 17 s, floorplan 6 s,
placement 56 s, stitching 3 s, clock trees and repair 3 min 37 s, routing
2 min 26 s and the hold ECO 52 s. The floorplan check passes on the placed DEF
(67.93% utilization, 1,990 spare cells, SLVT share 19.31%), and the SLVT check
on the routed DEF gives 24.46% of 106,022 cells with the spares aside. The
reach check on the routed DEF passes::

    area             groups complete incomplete    cells   over  worst reach
    arm                  24       24          0   13,823      0  15.93 um, u_est_buffer._16548_ (AND2x2_ASAP7_75t_L) at (125.17, 203.72)
    band                 33       33          0   73,736      0  20.14 um, g_lane[0].u_lane._22793_ (AO32x1_ASAP7_75t_L) at (41.15, 101.38)
    under the notch      16       16          0   18,463      0  22.38 um, u_cov_buffer._25904_ (AO32x1_ASAP7_75t_L) at (169.34, 31.73)
    spare reach: PASS, 106,022 cells within 25 um of 73 complete groups, worst 22.38 um

The clock slew check passes in every mode with 49.4 ps at SS (the BUFx8 into
its macro pin), 42.6 ps at TT and 41.2 ps at FF (the clock pin of the
estimate bank 1, column 1 gate). The macro clock check passes with 49.4 ps
at SS and 41.2 ps at FF. The chain check passes on the stitched and on the
routed DEF with the layout's own chain order (no hop over 30 um, longest
26.8 um). The shift simulation passes on every chain of the routed netlist,
with 201 or 202 bits checked a chain and no mismatch. ``make route-check``
passes with the 552 markers at the 276 notch pins and none unlisted.

The flow's own figures after the hold ECO (``route/timing.txt``) are below,
with the fresh 1.4 layout of its run record. TNS is zero in every scene of
all three.

==============================  ====================  ====================  ====================
Figure                          1.4 at 1fd4110        1.5 at 7eb4bb6        1.5 at 061ccf2
==============================  ====================  ====================  ====================
Synthesized cells               86,425                89,157                87,008
Routed cells, spares aside      104,277               109,275               106,022
SLVT share, placed              20.02%                25.45%                19.31%
SLVT share, routed              --                    27.03%                24.46%
func SS setup / hold (ps)       +19.5 / +34.3         +18.9 / +30.9         +7.9 / +23.4
func FF setup / hold (ps)       +174.0 / +12.4        +174.0 / +11.4        +156.3 / +10.3
bist SS setup / hold (ps)       +14.8 / +34.3         +11.5 / +30.9         +6.3 / +23.4
bist FF setup / hold (ps)       +174.0 / +12.4        +175.6 / +11.4        +156.2 / +10.3
shift SS setup / hold (ps)      +4,821.0 / +34.3      +4,825.9 / +30.9      +4,814.6 / +23.4
shift FF setup / hold (ps)      +4,911.5 / +12.4      +4,908.9 / +11.4      +4,908.4 / +10.3
capture SS setup / hold (ps)    +4,893.5 / +34.3      +4,878.2 / +30.9      +4,884.2 / +23.4
capture FF setup / hold (ps)    +4,929.3 / +12.4      +4,920.5 / +11.4      +4,928.4 / +10.3
Clock-path pins                 17,500                17,792                17,531
Clock slew SS / TT / FF (ps)    49.4 / 43.5 / 42.2    49.0 / 38.4 / 36.8    49.4 / 42.6 / 41.2
SRAM clock paths SS / FF (ps)   49.4 / 42.2           49.0 / 26.4           49.4 / 41.2
Hold ECO cells                  2,155                 1,752                 2,301
Hops over 30 um, longest        0, 28.1 um            0, 23.7 um            0, 26.8 um
Flop to flop wire (um)          27,457                27,638                27,667
Worst spare reach (um)          22.41                 22.44                 22.38
Router markers                  552                   552                   552
==============================  ====================  ====================  ====================

The 1.4 synthesized cells are from the synthesis again at ``1fd4110``, and the
routed SLVT share of that layout was not recorded.

Setup at SS is the figure that moved. In both 1.5 layouts the worst bist path
is in the covariance unit, from ``u_cov_buffer.u_cov_unit.b_first_s1[10]`` to
``first_high_s2[24]``, at +11.5 ps and +6.3 ps. The worst func path of
``061ccf2`` is in the same unit, from ``shift_s3[4]`` to ``entry_q[228]``,
where the hold ECO took 5.5 ps of its +13.4 ps after routing. The unit's RTL
is that of 1.4, so the loss comes from synthesis and placement. The release
asks +18.7 ps of sign-off at SS. It does not rest on this layout, since 1.5 is
the metal-only change of the 1.4 database, but a new layout of the 1.5 RTL
would have to win that margin back.

The TAP sequence
================

``make own-tap`` fails on both 1.5 netlists, on the IDCODE reads alone. The
bench and the script still hold the 1.4 values, 32'h1C5A1001 on the netlist
and 32'h3C5A1001 on the copy with version bit 1 moved, and the 1.5 netlists
read 32'h2C5A1001 and 32'h0C5A1001::

    clean: FAIL IDCODE after reset: read 000000002c5a1001, expected 000000001c5a1001
    version: FAIL IDCODE after reset: read 000000000c5a1001, expected 000000003c5a1001

We ran the benches that the check had built for each netlist again, with
``+idcode=2c5a1001`` for the clean and stuck runs and ``+idcode=0c5a1001`` for
the moved copy. All three pass on both netlists: BIST passes on the clean
netlist, the stuck read bit is found at index 4, and the scan configuration
reads back. We did not change the check, which at ``061ccf2`` fails on
every 1.5 netlist until its expected values follow the release.

What failed on the way
======================

The clock-tree stage was killed for memory once in each layout, while
sign-off runs of other work filled the machine. At ``7eb4bb6`` it started with
32 GB available and was killed after 88 s at 17.8 GB resident. At ``061ccf2``
it started with 29 GB available and was killed after 552 s at 20.5 GB, when
available memory had fallen to zero. Both were run again once 28 GB or more
was available, and finished in 215 s and 217 s with a peak of 22.7 and
22.3 GB. Routing with the hold ECO peaked at 14.2 GB.

Not checked
===========

Sign-off did not run on either layout, so the slack with extracted
parasitics and OCV, electrical rules, DRC, LVS, IR, power, equivalence and
the early sign-off are unknown. No GDS was written. The four-state simulation,
the X check on the netlist and a ring read of STATUS on either netlist did
not run. The TAP sequence passed only by hand with the 1.5 values, as described
above. The layouts were not compared with the metal-only layout of 1.5, and
each rests on one placement at four threads.
