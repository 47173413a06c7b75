===================================
Metal-only STATUS fix, release 1.5
===================================

Release 1.5 is the block's first metal-only release. It changes three things
in STATUS and moves the IDCODE version to 2, on the routed 1.4 database, with
every cell and the fill where they stood. Bits 0 and 1 are now formed in
ring_clk from the synchronized carrier bits, bit 11 is a sticky length fault,
and [15:12] read the version ties. The RTL is commits ``68acadc``,
``b37d02e`` and ``5415e2c``, and the ECO is ``flow/eco.mk`` with the stages
``version_move.tcl``, ``status.tcl``, ``route.tcl`` and ``finish.tcl``. This
record gives the trial, the mapping, the frozen figures, the new paths, slack,
slew, power, IR, the chains, the spares' reach, the reads on the routed
netlist, the fresh layout, what failed and what was not checked.

The figures of release 1.5 come from the closing run signoff-15, ``make
signoff SIGNOFF_ARGS=--record`` in a clean clone of ``a6063b2`` with an
empty build folder at 8 threads (50.5 minutes, SIGNOFF PASS, 28 checks), and
from the project's own checks that it ran after sign-off. The clone stood
where no lock lay beside it, so that run did not compare the lock. The
release run signoff-16 (``signoff run signoff/rlm.toml --release`` in the
working tree at ``53c1f30``, 37 minutes at 8 threads) passed 30 checks with
the lock compared and the record of signoff-15 met, with the same figures. The figures of release 1.4
come from its closing run signoff-13. The working tree's build of the ECO
gives the same four hashes as the clone's (``runs/release-1.5.digest``), and
the own checks, paths and hand-off below that name no run were taken on it.

The trial
=========

The first RTL (``68acadc``) had fix 1 and the version change alone, and its
ring synchronizer left out the flops of the unused bits with a mask
parameter of ``rlm_sync``. ``STATUS_TRIAL=1`` built that change on the routed
1.4 database in a worktree of its own (four AND2 spares of g15, the two tie
moves, 15 nets rerouted), and ``signoff run signoff/rlm.toml --only
frozen,equiv,rtl,constrained,structure,crossings`` judged it in its own
folder::

    PASS  structure    7 of 7 items passed, 42 s
    PASS  crossings    15 of 15 items passed, 160 s
    PASS  frozen       5 of 5 items passed, 218 s
    PASS  equiv        6 of 6 items passed, 238 s
    FAIL  rtl          5 of 6 items passed, 491 s
            fail registers: 1 of 15295 registers' next states differ from the RTL: u_regfile.u_ring_sync.stage1
    PASS  constrained  33 of 33 items passed, 2123 s

The rtl check pairs registers by name, and with the per-bit flops of the mask
it paired none of the synchronizer's ten flops, so the summary flops' old
values reached a register of the RTL. The cause went into the specification
and the design review (R46) before the rest. The RTL keeps the plain
five-bit synchronizer and ties its unused bit 1 low, and the ECO ties the
first stage of bit 1 to the group's tie net. The equiv check, with the
reference that takes the TAP, the register file and the dispatcher from the
new synthesis (``flow/eco/reference_netlist.py``), passed from the start.

The same six checks on the whole change, before the closing run (pre-check
in ``build/precheck15``, 35 minutes beside the trial)::

    PASS  structure    7 of 7 items passed, 45 s
    FAIL  crossings    14 of 15 items passed, 164 s
            fail synchroniser/u_mbist.active: u_regfile.overflow_sticky: matches no crossing ...
    PASS  frozen       5 of 5 items passed, 214 s
    PASS  equiv        6 of 6 items passed, 247 s
    PASS  rtl          7 of 7 items passed, 1005 s
    PASS  constrained  33 of 33 items passed, 2118 s

The overflow summary flop crosses no more, so it left the crossing list. The
rtl check paired the framing summary flop with the RTL's ``length_sticky``
and left only the overflow summary flop and the two lockup latches of the
layout without a partner. The trial was not repeated with the fixed RTL.

The mapping
===========

``flow/eco/status.tcl`` finds every cell and net by query: the read gates as
the one logic load of each synchronizer output, the STATUS select as the
input of the inverter that drives their other pin, the reset and inverted
apply nets from the carrier bits' own AO32, the reply bits as the B2 pin of
the ring node's reply AO32s, and the groups by distance. Every spare comes
from g15 (grid, about 39.4, 39.5 um), 10.4 um from the read gates and
14.1 um from the framing summary flop. The specification's section "Release
1.5" has the full table of cells, pins and nets; in brief:

=====================================  ====================================  ===================================
Function                               Cells                                 Connection changed
=====================================  ====================================  ===================================
Version 2                              ``u_tap.u_version.u_bit0_*``, bit1    bit 0 to its TIELO, bit 1 to its TIEHI
Bit 0, framing summary                 ``spare_g15_and20``, ``and21``        read gate ``u_regfile._4651_`` A2
Bit 1, overflow summary                ``spare_g15_and22``, ``and23``        read gate ``u_regfile._4655_`` A2
Unused synchronizer bit 1              ``u_ring_sync.stage1[1]``             D to ``spare_g15_low``
Length-fault event                     ``spare_g15_nor21``                   QN of issue stage 0 valid and drop
Length-fault next state                ``spare_g15_ao32``                    framing summary flop D
Bit 11 read                            ``spare_g15_nor20``, ``ao21``         reply AO32 ``u_ring_node._256_`` B2
Bits 12 to 15 read                     ``ao22``, ``nand20/21``, ``aoi21``,   reply AO32s ``_257_`` to ``_260_`` B2
                                       ``inv0/1``, ``oai21``
=====================================  ====================================  ===================================

Two choices were changed on the way, each after a measurement on the ECO's
layout:

- The next state first took the carrier bits' own reset net, an INVx1 that
  already drives 13 loads. The longer wire cost the clk reset paths 11 ps of
  setup at SS (17.9 to 9.6 ps in the flow's timer, ``u_clk_reset_sync`` to
  ``u_dispatch.pair_framing_seen_carrier[0]``). The AO32 now takes the branch
  of the same reset tree, of the same polarity, with a load nearest it
  (``net4858``, 5.7 um away), and the reset paths read as in 1.4.
- The event's NOR2 first stood in g22, the group nearest the dispatcher's two
  flops. With g22 taken as well, 3,378 band cells lay beyond the spares'
  25 um reach (worst 39.82 um), against 1,364 with g15 alone, so the two
  register outputs now run to g15. The event path still meets setup at SS by
  326.8 ps.

No spare flop is taken and no clock net changes. The spare list marks the 15
taken spares with their use (``doc/generated/spares.rst``, table "Spares
taken").

Frozen figures
==============

Sign-off's frozen check against the rebuilt 1.4 layout, with base_layers,
ports, pins, pin_order and outline kept and no ``except``, passes 5 of 5
items, base_layers with 0 changes. Its figures read cells_added 2,
cells_removed 2, cells_resized 0, cells_moved 0 and nets_rerouted 44 of
114,149 (0.04%, target under 0.1%). The 2 and 2 are the version ties: the
count takes a cell by its connections, and the change connects
``u_tap.u_version.u_bit0_low`` and ``u_bit1_high`` and leaves
``u_bit0_high`` and ``u_bit1_low`` open. So the target of no cell added or
removed is met by the cells but not by sign-off's figure, and stands open as
``frozen_cells`` in ``signoff/pending`` with a ``tool:`` reason.

The ECO's own comparison (``flow/eco/route_compare.py --metal-only``, in the
finish stage) reads 444,599 cells with the fill where they stood, and 44 of
114,149 nets rerouted (0.04%). Routing left the start's 552 router markers at
the notch pins and made no new one.

New and changed paths
=====================

``make eco-paths`` times every path that the change adds or touches in the
1.4 layout and the ECO's, with the flow's extraction, in every mode at SS and
FF. The worst in func (ps, 1.4 before the arrow):

=================================  ===================  ================  ===================  ================
Path                               Setup SS             Hold SS           Setup FF             Hold FF
=================================  ===================  ================  ===================  ================
Length event (new)                 -- > 326.8           -- > 138.2        -- > 483.0           -- > 65.0
Framing summary flop D             96.9 > 326.8         137.8 > 102.7     345.3 > 483.0        67.5 > 48.1
Issue stage 0 valid QN             539.5 > 326.8        36.4 > 110.0      598.6 > 483.0        13.1 > 52.1
Issue stage 0 drop flag QN         478.6 > 405.0        43.2 > 97.5       555.9 > 524.8        16.5 > 39.8
Apply QN                           382.8 > 374.7        87.4 > 93.4       514.3 > 509.4        40.8 > 44.2
Framing summary flop QN            494.1 > 478.5        70.1 > 70.0       581.6 > 573.3        33.6 > 33.5
Reset branch ``net4858``           137.4 > 137.1        146.6 > 146.0     369.1 > 368.4        79.2 > 79.0
Read summaries and bit 11 (new)    -- > 9,612.0         -- > 138.6        -- > 9,784.6         -- > 65.6
Ring reply bits 0, 1, 11 to 15     9,303.3 > 9,246.2    118.1 > 118.2     9,620.2 > 9,588.8    53.9 > 54.0
=================================  ===================  ================  ===================  ================

CI's build of the same layout (8 threads, the working tree's at 4) read the
worst after as 137.4 ps. The bist, shift and capture rows are in
``build/rlm/eco/paths_*.tsv``; the
framing summary flop's D is not timed in bist, and the ring paths read the
same in every mode. The worst of all after the change is 137.1 ps of setup
at SS and 33.5 ps of hold.

Slack
=====

Sign-off's worst slack by mode and corner, setup / hold in ps, signoff-13 on
1.4 before the arrow and signoff-15 on 1.5 after it, TNS 0 everywhere:

===========  ===============================  ===============================  ===============================
Mode         SS                               TT                               FF
===========  ===============================  ===============================  ===============================
func, bist   20.1 > 21.7 / 22.6 > 22.6        111.5 > 113.2 / 16.5 > 16.5      158.7 > 158.8 / 10.2 > 10.2
shift        4,823.5 > 4,823.8 / 22.6 > 22.6  4,885.7 > 4,886.0 / 16.5 > 16.5  4,909.2 > 4,908.8 / 10.2 > 10.2
capture      4,897.6 > 4,897.6 / 22.6 > 22.6  4,922.0 > 4,922.0 / 16.5 > 16.5  4,935.0 > 4,935.0 / 10.2 > 10.2
===========  ===============================  ===============================  ===============================

The worst setup path at SS is now in lane 1's Gram multiplier
(``gram_b[3][1]`` to ``product_low[25]``, 21.7 ps), which the change does not
touch; the ``ind_ready`` path that was worst in 1.4 reads +22.8 ps (20.1 ps
in 1.4). No cell or clock net on it changed, and why it gained 2.7 ps was
not looked into. Hold at FF stays on the BIST collar's scan
input (10.2 ps). The targets are +18.7 ps setup at SS in func and bist and
+8 ps hold at FF.

Clock slew, power and IR
========================

- Clock-path slew (own check on the extracted layout): 49.7 / 46.3 / 45.1 ps
  at SS / TT / FF in every mode, under 55 ps; the SRAM clock paths 48.6 ps at
  SS and 33.0 ps at FF, under 50 ps. Both as in 1.4, since no clock net
  changed.
- Power: sign-off 96.813 > 96.818 mW; the workload, less the configured
  macro_mw, 64.953 > 64.96 mW (+0.007 mW, target within 0.1 mW). Cell area
  15,412 um2 as before.
- IR at the peak: 0.950% VDD and 0.754% VSS (1.4: 0.95% and 0.75%), under
  2.4%.
- SLVT 22.72% of the routed cells, spares aside, as in 1.4. The outline is
  unchanged.

The spares' reach
=================

``checks/spare_reach.py`` on both layouts:

=======================  ================  ================
                         1.4 layout        1.5 layout
=======================  ================  ================
Spares taken             0                 15, all of g15
Complete groups          73                72
Band, beyond 25 um       0 (21.60 um)      1,364 (34.13 um)
Under the notch          623 (34.67 um)    623 (34.67 um)
All, beyond 25 um        623               1,987
=======================  ================  ================

The open item ``spare_reach`` of ``signoff/pending`` is renewed with 1,987
cells at 25.0 to 34.67 um; the check reads OPEN within it. A metal-only
change can place no new group, so a taken group leaves its neighbourhood
without a complete one.

Chains and test access
======================

The chain check (``flow/check_chains.py``, with the taken-spare rule) reads
16 chains in the 1.4 order (952 flops, 953 in chain 6), 15,233 scan flops,
2 lockup latches, 292 spare flops and one hop of 31.8 um, and passes. No
spare flop is taken, so it prints no line for a taken flop. The shift
simulation on the routed netlist passes on all 16 chains.

On the routed netlist the TAP sequence (``make own-tap``) reads IDCODE
32'h2C5A1001, a ring read of STATUS gives 16'h2004 (version 2 in [15:12], the
tables blocked after reset in bit 2), BIST passes and the stuck macro read
bit is found. With version bit 1 moved to its TIELO the same netlist reads
32'h0C5A1001 and STATUS 16'h0004.

Hand-off
========

``make handoff`` on the 1.5 layout writes the views with the spare list and
its use column (15 spares of g15 taken), and ``make handoff-check`` reads
them back: 389 signal ports in 9 views, 3 test tops and 12 timing sessions
with no unconstrained endpoint, func 21.5 ps setup at SS and 10.2 ps hold at
FF. ``make handoff-test`` fails each broken copy of the views, as it should.

The fresh layout
================

``runs/spare-fresh-1.5.rst`` gives one layout of the 1.5 RTL from an empty
stage folder at ``061ccf2`` (RTL of ``5415e2c``): reach PASS at 22.38 um,
clock slew 49.4 / 42.6 / 41.2 ps at SS / TT / FF, chains PASS on its own
order with no hop over 30 um, shift PASS. Its flow timer reads +7.9 ps setup
at SS in func and +6.3 ps in bist, where the fresh 1.4 layout read +19.5 and
+14.8 ps, all in the covariance unit, whose RTL did not change. Synthesis of
the 1.5 RTL gives 87,008 cells against 86,425 for the 1.4 RTL.

Equivalence
===========

Sign-off's equiv and rtl checks pass. The equivalence checker proves
sign-off's reference equal to the 1.5 RTL in 150 s, but gives no answer on
the routed netlist against the RTL (602 s, "no relation between the
registers was found"), with the 1.1 or the 1.5 synthesis stages as hints and
with the length-fault register renamed; on the 1.4 netlist and RTL it still
proves equal in 21 s. CI runs both, the second as a listed miss.

Continuous integration
======================

``.ci/run`` passed on a clean clone of ``0eb3130`` with an empty HOME in 54
minutes. It rebuilt releases 1.0 to 1.4 from their commits against their
digests and the 1.5 ECO equal to ``runs/release-1.5.digest``, ran the unit
tests, the four-state check, the function checks, the mutant proofs (32
among them) and the 24 length mutants, the route, path, slew, chain, reach
and shift checks and the frozen check, proved the reference equal to the RTL
(157 s), and ended the routed netlist's equivalence as the listed miss
(INCONCLUSIVE, 559 s). It left 17 GB in the build folder.

What failed on the way
======================

- The trial's rtl check, on the mask in ``rlm_sync`` (above).
- The pre-check's crossings, on the overflow summary flop left in the list.
- The carrier bits' reset net and the event gate in g22 (above).
- A probe simulation of the bench wrote a 71 GB log and filled the disk to
  86%; it was stopped and the log emptied before any run failed.

What was not checked
====================

- The trial was not repeated with the final RTL coding; the pre-check of the
  whole change stands for it.
- DRC was judged only on the closing and release runs' draws; no further
  seeds were drawn on the 1.5 layout.
- The AND of bit 11 with bit 0 changes no read of the bench; only the
  register file's unit test exercises it.
