=========================
Closure of the routed L
=========================

After signoff-2 we froze the outline, registered ``ind_ready`` behind an
output slice, restitched the chains so that none jumps across the L's neck,
added a hold ECO stage after routing, and took the router's notch markers
out of the open list. signoff-3 ran on the first layout with all of these
and failed only the routing check. signoff-4 ran on the layout with that
failure mended, from a clean checkout and an empty build folder
(``make signoff SIGNOFF_ARGS=--record``), and ended ``SIGNOFF PASS`` with 28
checks passed and none open. Both ran with ``-j 8`` in about 47 minutes, and
their excerpts are in ``runs/signoff/``.

The outline
===========

The floorplan script now holds the die, the notch and the core margin as
fixed figures (246.348 x 205.2 um, notch 86.238 x 82.08 um, margin
1.08 um), and the floorplan check fails when the starting utilization of the
L's core leaves 63% by more than a point. The netlist with the port slice
starts at 63.60% (floorplan check in the signoff-4 build). The locked limits
now hold the outline goal, ``die_area_um2`` at most 50,551 um2.

The indication port
===================

``ind_ready`` reached the queue's pop, pointer and head logic, and its path
was the worst of the block at SS in func and bist. It now only enables the
port registers and a skid entry (design review R19). The worst paths through
the port, from ``make port-paths`` on the route stage's extraction and from
sign-off:

==========================================  ======================  ======================
Figure                                      signoff-2 layout        signoff-4 layout
==========================================  ======================  ======================
setup from ``ind_ready`` at SS, flow (ps)   +8.6                    +21.4
setup from ``ind_ready`` at SS, sign-off    +10.9                   +20.1
endpoint                                    ``buffer_count[0]``     ``port_word[2]``
logic levels after the input buffer         7                       5
hold buffers on the path                    2 (49.8 ps at SS)       2 (48.2 ps at SS)
hold from ``ind_ready`` at FF, flow (ps)    +22.3                   +34.4
worst setup of the block, sign-off (ps)     +10.9 (``ind_ready``)   +20.1 (``ind_ready``)
==========================================  ======================  ======================

The path is shorter by two levels of logic, and its endpoint is now the
port register, so the 340 ps budget has 9.2 ps more room at sign-off. The
two hold buffers stayed, because they serve the register paths from
``ind_valid`` to the same enables as well. The port register's own clock
arrives 49 ps before the mean that the budget counts from, at SS with the late and early
derates, and that costs the path more than its logic does.

The notch markers
=================

The floorplan's polygon die leaves an obstruction over the notch on every
layer, which the router takes for wide metal of another net. Every ``est_``
pin (M4) and ``cov_`` pin (M5) ends exactly on the notch's edge, so the
router's checker reported an end-of-line spacing marker and a zero-area short
at each of the 276 pins::

    violation type: Lef58SpacingEndOfLine
      srcs: net:est_tdata[0] obstruction:
      bbox = (160.1100, 125.0480) - (160.1100, 125.1520) on Layer M4
    violation type: Short
      srcs: net:est_tdata[0] obstruction:
      bbox = (160.1090, 125.0880) - (160.1110, 125.1120) on Layer M4

For signoff-3 the route stage cut a gap of the wide-metal spacing
(0.072 um) into that obstruction in front of each pin, and the router's
check came out clean. The router then landed vias of ``cov_tuser[4]``,
``cov_tuser[6]`` and ``cov_tvalid`` within 0.034 um of the notch's south
edge, and sign-off's routing check, which sees the notch as an obstruction
too, failed them::

    fail rules/Metal_Spacing/M5: 4 ... cov_tuser[4] and obstruction ... at 236.412 123.086 um

With the flush obstruction the router keeps such metal away, and sign-off's
routing check and the deck found nothing at the pins (signoff-2). So the
gaps were taken out, and the route check accepts exactly the two markers at
each pin, matched by rule, layer and position on the pin's own notch edge,
read from the routed DEF. A second marker at a pin, one off its span or its
layer, and every other marker still fail it, as its unit cases show.

Scan hops
=========

The new stitch order (run record "Scan hops across the neck") keeps the
arm's columns apart from the band's. On the netlist with the port slice the
stitch stage reports no hop over 30 um, the longest 29.9 um, and
27,545 um of wire from flop to flop.

Hold ECO
========

Input ports lost up to 7 ps of hold from the global-route estimate to the
extracted wires. The route stage's hold repair with a 5 ps margin ended at
+0.2 ps at FF in the signoff-4 build. The new ECO stage repairs hold on the
extracted database to 8 ps, without giving up setup, and routes the new
buffers incrementally:

===========================  ================  ================
Scene, route stage (ps)      before the ECO    after the ECO
===========================  ================  ================
func / bist setup SS         +17.9 / +11.4     +17.9 / +11.4
func hold FF                 +0.2              +10.3
shift hold FF                +8.9              +10.3
buffers added                                  2,206
===========================  ================  ================

Sign-off
========

signoff-3 ran on the layout of ``ab7dbb9`` (the notch gaps, the ECO and the
rest) and passed every check but routing. signoff-4 ran on the layout of
``3d87231`` and passed all 28. The own checks that ``make signoff`` runs
after it all passed: SLVT 22.75% of 107,126 routed cells, utilization 70.8%
routed, clock-pin slew 46.3 ps worst, the TAP sequence (clean and stuck-bit),
the four-state reset on the routed netlist, power 130.5 mW against a peak of
96.9 mW (1.38% of drop at 1.25 times peak), the shift simulation of all 16
chains and the chain check. The route check passed with the 552 notch pin
markers accepted, and the hand-off read-back passed on the views of the
same database.

Worst slack by mode and corner at signoff-4, setup / hold in ps (TNS 0
everywhere):

=========  ===============  ===============  ===============
Mode       SS               TT               FF
=========  ===============  ===============  ===============
func       +20.1 / +21.6    +111.0 / +15.6   +157.8 / +10.2
bist       +20.1 / +21.6    +111.0 / +15.6   +157.8 / +10.2
shift      +4815.0 / +21.6  +4878.5 / +15.6  +4909.9 / +10.2
capture    +4894.4 / +21.6  +4921.3 / +15.6  +4934.7 / +10.2
=========  ===============  ===============  ===============

===============================  ===============  ===============  ===============
Figure                           signoff-2        signoff-3        signoff-4
===============================  ===============  ===============  ===============
Verdict                          PASS             FAIL (routing)   PASS
Setup slack, worst (ps)          +10.9            +19.9            +20.1
Hold slack, worst (ps)           +8.0             +10.2            +10.2
IR drop VDD / VSS                1.49% / 1.26%    1.49% / 1.26%    1.49% / 1.26%
Power (mW)                       129.5            130.5            130.5
Sign-off routing markers         0                4                0
Synthesized cells                86,544           88,788           88,788
Cell area (um2)                  14,674           15,120           15,120
Mutants, all / control           29/30, 17/20     29/30, 17/20     29/30, 17/20
===============================  ===============  ===============  ===============

Synthesis of the RTL with the port slice came out 2,244 cells larger,
almost all in the lanes (about 500 each), because the worst path of its
estimate moved from the indication port into a lane multiplier, and its
SLVT share rose from 25.8% to 28.6%. The registers grew by two.

Release run
===========

signoff-5 ran ``signoff run signoff/rlm.toml --release -j 8`` on the layout of
signoff-4, at the release commit ``3bc8575``, in 46 minutes. It ended
``SIGNOFF PASS`` with 29 checks passed, the record check among them (20
figures within 2% of signoff-4's), and every figure of its excerpt equals
signoff-4's.

Not checked
===========

The deck's DRC ran on sign-off's own draw of 105 of the 525 windows of
signoff-4's layout only; the four extra draws were made on the signoff-2
layout. The hold slack of the one long routed hop was not measured on its
own. The flow's timer and sign-off's disagree on bist at SS by 5 ps (read-back
15.2 ps against 20.1 ps), which we have not explained.
