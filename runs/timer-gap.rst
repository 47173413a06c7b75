========================
Timer gap in bist at SS
========================

Sign-off (signoff-4) reads +20.1 ps of setup at SS in func and in bist on the
1.0 layout. Its worst path runs from ``ind_ready`` to ``port_word[2]``. The
README's 15.2 ps comes from the hand-off read-back, which read 20.2 ps in
func. The route stage of that build reports 17.9 ps in func and 11.4 ps in
bist. We timed the routed database and the hand-off views in the layout tool,
and the DEF in OpenSTA with sign-off's set-up (its SPEF and Liberty copies,
the committed SDC, propagated clocks and OCV). OpenSTA reads 20.10 ps in both
modes, as sign-off does. Each hypothesis was switched alone in otherwise
identical sessions, and the scripts were not committed.

Cause
=====

Where it takes a gate's inputs to switch together, the layout tool's timer
adds delay, and this model is on by default. Sign-off's timer has no such
model. In bist the BIST-active constant holds the functional reset, so the
covariance unit's microcode register (``micro_q``) has a constant D. The tool
then slows the multiplier gates fed by the operand bits ``b_second_s1``, by up
to 40% a gate. From ``b_second_s1[2]`` to ``second_low_s2[26]`` it reads
15.2 ps in bist and 72.6 ps in func, and sign-off reads 69.4 ps at that
endpoint in both modes. With the model on, 1,372 endpoints in the covariance
unit and the lanes read up to 75 ps worse in bist than in func. With it off,
none do, and bist reads as func in every session below. Holding only the
clock-gate enables at 1 in func leaves the model off, and holding five
``micro_q`` D pins at 0 turns it on.

=========================================  ======  ======  ===============
Setup at SS (ps)                           func    bist    bist, model off
=========================================  ======  ======  ===============
route stage (8 scenes, flow extraction)    17.9    11.4    17.9
same session with sign-off's SPEF          21.5    15.2    21.7
hand-off read-back                         20.2    15.2    20.2
OpenSTA with sign-off's set-up             20.1    20.1    20.1
stand-in ECO layout, finish stage          17.9    11.4    17.9
stand-in ECO layout, OpenSTA as sign-off   20.3    20.3    20.3
=========================================  ======  ======  ===============

The route stage's gap of 8.7 ps (11.4 to 20.1 ps) has three parts. The model costs
6.5 ps. The flow's extraction costs 3.7 ps, because it gives 93.7 pF of net
capacitance against sign-off's 84.7 pF, which costs the lane multipliers 3.4
to 5.0 ps. The port budgets' reference register gives back 1.6 ps. The session
reads the SDC before any parasitics, and the helper then picks a register
whose late arrival is 1.9 ps earlier than that of sign-off's reference. The
read-back's gap is 4.9 ps from the model and 0.06 ps from its reference
register. With the same SPEF and the model off, register paths agree with
sign-off within 0.1 ps. Some candidates change nothing: the clock wire
setting, one scene against eight for register paths, derates, uncertainty
and CRPR. The SDC has no generated clocks, and no compared path touches a
macro.

Fix and what still differs
==========================

The ECO's repair, route and finish stages time bist with the 1.0 route
stage's set-up, so they read bist 6.5 ps below func. The finish stage prints
the lowest SS scene, 11.4 ps, as the block's setup. We propose turning the
model off for these timings through the tool's hook in tools/, and timing the
finish stage on OpenROAD's extraction, as the hand-off does.

The helper's reference stays ambiguous, because registers at the mean's
midpoint differ by up to 1.9 ps on the late side. On the stand-in layout, with
identical parasitics, the two timers pick different registers, and
``ind_ready`` reads 22.1 ps against 20.3 ps. An OpenSTA session of bist also
needs sign-off's Liberty copies. Bist holds 23 clock-gate enables at 1, and the
stock gate arc then passes no edge, so OpenSTA leaves those gates' registers
untimed. We did not find the tool's rule for when inputs switch together. Hold and
FF were not compared.

On the 1.1 layout
=================

The decisive comparison was repeated on the release 1.1 layout, the routed
database of the closing run signoff-6, in the same session as the route
stage's timing (func and bist at SS) with sign-off's SS parasitics of that
run, once with the model on and once with it off:

=========================================  ======  ======
Setup at SS (ps)                           func    bist
=========================================  ======  ======
ECO finish stage (flow extraction)         17.9    10.9
sign-off's SPEF, model on                  21.0    15.3
sign-off's SPEF, model off                 21.0    21.0
sign-off, signoff-6                        20.3    20.3
=========================================  ======  ======

The cause is the same as on 1.0: with the model off, bist reads as func.
What still differs is 0.7 ps in both modes between the session with
sign-off's SPEF and sign-off itself, on the path from ``ind_ready``, which is
within the 1.9 ps by which the two timers' reference registers for the port
budgets can differ; and the flow's own extraction, 3.1 ps in func. The
flow's stages were left timing with the model on, so their bist figures
stay pessimistic.
