=====================
Release 1.1 ECO
=====================

Release 1.1 adds per-carrier framing and overflow bits to STATUS and sets
the IDCODE version to 1 (interface, Register map and TAP; design review C1).
It reached the layout as a functional ECO on the routed release 1.0
database, by the stages that the ECO plan describes (Release 1.1: the ECO
on the 1.0 block). This record gives the ECO's figures, the slack before and
after, what failed on the way and what was not checked.

The start
=========

``make release-1.0`` lays out the release commit ``3bc8575`` under
``build/rel-1.0`` and runs its own flow at 8 threads. The rebuilt routed
DEF, routed netlist and chain order are byte for byte the released layout's,
and its GDS differs only in the dates of its library and structure records
(``runs/release-1.0.digest``, whose DEF hash is the one that the release run
signoff-5 lists among its inputs). The rebuild fails unless it equals the
digest.

The change
==========

Stage 1 simulates the start database and the 1.1 netlist with the same
random values on every register, input port and macro output, and compares
every register's next state by name. It found:

=====================  ==================================================================
Registers              Names
=====================  ==================================================================
changed (11)           ``u_regfile.framing_sticky``, ``overflow_sticky``;
                       ``u_ring_node.ring_out_data[10:5]``; ``u_tap.dr_shift[28]``;
                       ``u_mapping.term[1:0]``
new (27)               ``u_dispatch.pair_framing_seen_carrier[2:0]``,
                       ``ev_framing_carrier[2:0]``; ``u_eval_filter.ev_overflow_carrier[2:0]``;
                       ``u_regfile.framing_carrier_sticky[2:0]``,
                       ``overflow_carrier_sticky[2:0]``,
                       ``u_ring_sync_carrier.stage1[5:0]``, ``stage2[5:0]``
removed (7)            ``u_dispatch.ev_framing``, ``framing_backlog[2:0]``,
                       ``pair_framing_seen``; ``u_eval_filter.ev_overflow``;
                       ``u_mapping.mantissa[1]``
=====================  ==================================================================

Every output port's signature is unchanged. ``u_mapping`` has no RTL change:
the 1.1 synthesis drops ``mantissa[1]``, which the 1.0 synthesis kept,
because its value reaches no register (the rounding add has no carry out of
bits 1 and 0, and the shift drops bits 2 to 0). The stage removes it and
rebuilds its two readers, so that the registers pair one to one with the 1.1
netlist.

ECO figures
===========

From sign-off's frozen check in the closing run signoff-6, against the
rebuilt 1.0 layout (the ECO's own count agrees):

==================  ========  ===============================================================
Figure              Value     Note
==================  ========  ===============================================================
cells_added         151       128 of the change (27 flops), 22 repair buffers, 1 buffer after
                              routing
cells_removed       69        66 of the change (7 flops, 59 gates and buffers that only the
                              replaced logic used), 3 hold buffers of rewired scan hops
cells_resized       12        in place, where the free sites beside them took the new width
cells_moved         0
nets_rerouted       583       0.51% of 113,988 nets (aim under 1%)
==================  ========  ===============================================================

The 69 removed cells are the configuration's ``[frozen] except`` list,
written from the ECO's lists by ``flow/eco/frozen_except.py`` with the
reason of each group; CI fails if the list and the ECO differ. Fill was
removed around the new cells and laid again.

Scan: 15,233 flops in 16 chains (chain 6 at 953, the others at 952), two
lockup latches as in 1.0, 86 hops rewired (44 behind the buffers of an old
hop, 42 straight from QN), no new hop over 30 um (the one 31.8 um hop of 1.0
stays). New flops take the clock of the leaf net that clocks the nearest
start flop of their clock; the busiest, ``clknet_leaf_27_ring_clk``, took
five.

The repair estimated the 367 nets with changed pins whole (setup -56.4 ps at
SS, hold -2.1 ps at FF before it), sized 12 start cells in place and added 22
buffers; after routing, one more buffer brought hold at FF back to 10.3 ps
in the flow's reading. Every stage ran at 8 threads, and the ECO built from
an empty build folder for the closing run gave a routed DEF identical to the
one of an earlier ECO build in another build folder.

Slack before and after
======================

Sign-off's worst slack by mode and corner, in ps, on the 1.0 layout (closing
run signoff-4) and on the 1.1 layout (closing run signoff-6); TNS is 0
everywhere in both.

=======  ======  ===============  ===============  ==============  ==============
Mode     Corner  Setup 1.0        Setup 1.1        Hold 1.0        Hold 1.1
=======  ======  ===============  ===============  ==============  ==============
func     SS      +20.1            +20.3            +21.6           +21.6
func     TT      +111.0           +112.7           +15.6           +15.6
func     FF      +157.8           +158.2           +10.2           +10.2
bist     SS      +20.1            +20.3            +21.6           +21.6
bist     TT      +111.0           +112.7           +15.6           +15.6
bist     FF      +157.8           +158.2           +10.2           +10.2
shift    SS      +4815.0          +4815.1          +21.6           +21.6
shift    TT      +4878.5          +4878.5          +15.6           +15.6
shift    FF      +4909.9          +4909.9          +10.2           +10.2
capture  SS      +4894.4          +4894.4          +21.6           +21.6
capture  TT      +4921.3          +4921.3          +15.6           +15.6
capture  FF      +4934.7          +4935.0          +10.2           +10.2
=======  ======  ===============  ===============  ==============  ==============

The worst paths are the same in both layouts. Setup in func and bist runs
from ``ind_ready`` to ``u_eval_filter.port_word[2]``, as in 1.0 (design
review R19). Hold at FF runs from ``u_cov_buffer.slice[1][17]`` to the SI
pin of ``slice[1][9]`` and at SS from ``u_cov_buffer.pin_data[32]`` to a
collar's SI pin. Shift and capture setup end at the lockup latches of chain
6, which the ECO kept. No path through the change is the worst of any mode
and corner: the flow reads the new cells' paths at +10.3 ps of hold at FF at
least, where the repair left them.

In the flow's own timing of the finished ECO (``build/rlm/eco/timing.txt``)
setup at SS reads +17.9 ps in func and +10.9 ps in bist, and hold at FF
+10.3 ps; the bist figure is the timer's joint-switching model (run record
"Timer gap in bist at SS").

Sign-off and own checks
=======================

The closing run signoff-6 (``make signoff SIGNOFF_ARGS=--record`` from a
clean checkout of ``819f4c0`` and an empty build folder) rebuilt release 1.0
from its commit (equal to its digest), synthesized the 1.1 RTL, ran the ECO
and ended ``SIGNOFF PASS`` with 29 checks passed, the frozen check 6 of 6
among them. The own checks after it passed: SLVT 22.74% of 107,208 cells,
clock-pin slew (46.3 ps worst against the 55 ps limit, read without the
layout's wires; with them, after the release run, 12 tree pins are over the
limit at SS, worst 91.9 ps at the tck root, specification, Clocks), the TAP sequence reading IDCODE 32'h1C5A1001 with BIST passing and a
stuck macro found, the four-state reset check, power against the peak, the
chain check and the shift of all 16 chains. The release run signoff-7
(``--release``, at ``5b8823a``) passed 30 checks on the same layout with
every figure equal. Excerpts: ``runs/signoff/signoff-6.txt`` and
``runs/signoff/signoff-7.txt``.

What failed on the way
======================

* The first patch rebuilt ``u_ring_node.ring_out_data[8]`` with a wrong
  cone: the random values never set one register address, so a false
  signature match was taken. The register-by-register equivalence of the
  stage's netlist with the 1.1 netlist found it; the patch now needs the
  same registers read for a match, sets bus patterns as well, and simulates
  its result against the 1.1 netlist before it saves.
* A first scan stage moved an inverter that a chain end shared with logic
  in ``u_cov_buffer`` (46 compare points differed in equivalence).
* The scan stage swept three inverters that drove nothing in 1.0, which the
  frozen check rejects (design review R22). It now keeps every cell that
  drove nothing before it ran.
* The repair moved a start cell (``g_lane[0].u_lane._19973_``) while
  legalizing a resized one; the stage stopped on its own check. It now puts
  back every start cell that the repair shifted.
* With a hold margin of 8 ps, sign-off read 7.9 ps on a new scan hop where
  the flow read 8.1 ps. The repair now brings the paths that miss 10 ps to
  10 ps, and only those (without that restriction it padded about 1,300
  endpoints that already met 8 ps).
* The changed nets' old partial wires and the start's parasitics read up to
  18 fF light and hid a -26 ps setup miss; the repair stage now estimates
  changed nets whole from new global routes.
* ``make release-1.0`` laid out the release tree again at every call,
  because the archive's files carried the commit's date, and so deleted
  and rebuilt the 1.0 build; once, a rebuild's clock tree stage was killed
  for memory beside other runs. The tree is now laid out only when the
  commit changes.

Not checked
===========

* The patch rests on random simulation; only the equivalence proofs stand
  behind it. Sign-off's rtl check leaves 2,257 of 47,458 compare points to
  20,000 random cycles, as in 1.0.
* The new flops' leaves were not limited in load (design review R26). The
  clock trees miss the 55 ps clock-path limit on 12 pins at SS, as in 1.0;
  the ECO did not touch the tree.
* The flow's timer still reads bist with its joint-switching model (run
  record "Timer gap in bist at SS"), so the repair may have padded bist
  paths that sign-off passes; how many was not counted.
* The hold slack of the new scan hops was read only as part of the shift
  scenes' worst figure.
* The DRC deck ran on six draws of 105 of the 525 windows (the release run's
  and seeds 2 to 6), which may overlap; the union was not measured.
