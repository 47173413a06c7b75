==============================
Whole sign-off of the routed L
==============================

We took the stitched placement through the clock tree, routing and GDS and
ran the whole sign-off on it twice. The first run (signoff-1) found three
real problems, and the second (signoff-2) passed every check. Both ran
``signoff run signoff/rlm.toml`` with ``-j 8`` and took 46 minutes, and the
excerpts in ``runs/signoff/`` list every item that did not pass, the main
figures and the worst setup and hold paths.

First run
=========

signoff-1 ran on the layout of commit ``8e26d9b`` with the M5 pin clearance
still at 0.048 um (the flow's working tree of that time). It failed five
checks::

    FAIL  ir    drop/VDD: 6.6871 % (at most 2.4), 46.8 mV at clkbuf_sram18283 (133.434, 204.39)
    FAIL  drc   rule/V6.S.1-2-3: 11556 of 'Min. spacing between V6 : 45nm'
                rule/M7.W.2: 18 of 'Max. horizontal width of M7 : 640nm'
    FAIL  crossings  unlisted/func: 2038 crossings with no [[crossing]] entry: ...
                rst_n (asynchronous) to u_regfile.tbl_write (clk), ...
    FAIL  structure  2 latches, 4 constant outputs not listed under [[allow]]
    FAIL  routing    nothing fails under the pending row rlm:routing:rules/Metal_Spacing/M4

The grid had no M7 straps, while M6 and M8 both run east to west. The two
met only where a strap of one lay over a strap of the other, through
via arrays 159 um long, which broke the deck's V6 spacing and M7 width rules
and left the upper grid with about 20 connections. The drop was nearly even
over the whole die (14 to 47 mV), the sign of a resistance in the upper
path. M7 straps of 0.544 um now join M6 to M8 at a 5.4 um pitch, with cut
pitches that the deck accepts, and M8 and M9 are twice as dense.

The crossing search found the raw resets live at every flop of their
domains outside scan mode. Synthesis had mapped the reset synchronizer's scan
bypass as an OA222 with a consensus term, so the raw reset reached the
output through a term that case analysis of scan mode does not switch off.
The paths were false, but the netlist's structure was not that of a
synchronized reset. The RTL now passes the raw reset through a kept AND2
with scan mode (commit ``339585c``). The latches are the two lockups and the
constant outputs are ``ind_data[7:4]``, which the interface fixes at zero.
Both now stand under ``[[allow]]``, and every crossing scheme is listed.
The row gap of the estimate macros had already removed the M4 spacing
markers, so their pending row went.

Second run
==========

signoff-2 ran on the layout of commit ``47e4413`` (RTL of ``339585c``) with
the configuration of ``50b45da`` and ended ``SIGNOFF PASS``, with 28 checks
passed and none open. A check of only the layout groups on the same layout,
with one feed point a bump, had read 2.90% on VDD and 2.80% on VSS. Each bump
now feeds every strap of its rail under a 16 um pad, which is how a bump
meets the M9 straps, and the drop fell to 1.49%.

==========================  ===============  ===============
Figure                      signoff-1        signoff-2
==========================  ===============  ===============
Verdict                     FAIL             PASS
Setup slack, worst (ps)     +5.5             +10.9
Hold slack, worst (ps)      +2.0             +8.0
IR drop VDD / VSS           6.69% / 5.96%    1.49% / 1.26%
Power (mW)                  129.1            129.5
DRC rules failed            2 (11,574)       0
Routing markers             0                0
Crossings unlisted          2,818 (capture)  0
Synthesized cells           86,673           86,544
Die (bounding box, um)      246.40 x 205.47  246.35 x 205.20
==========================  ===============  ===============

The worst setup path in func and bist runs from ``ind_ready`` into the
indication FIFO's pointers, which the specification already names as the
one port that is not registered at the pin. The worst hold paths are scan
paths at FF (+8.0 ps). The DRC check ran the deck on 105 of the die's 525
windows, as sign-off does by default. On the layout of signoff-2 we also ran
``signoff run signoff/rlm.toml --only drc --seed N`` for seeds 2 to 5, each
on another random draw of 105 windows, and every one passed. The draws may
overlap, so part of the die may still be unchecked by the deck. Leakage and macro power come from the
kit's typical views, which sign-off notes as estimates.
