=============================
Cervia-RLM integration notes
=============================

Cervia-RLM is one flat ASAP7 block in the shape of an L. The channel
estimator sits in the notch at its north-east corner and feeds the block
through pins on the notch's two inner edges. The L1 controller, the register
ring and the clocks and resets meet the block on its south edge, and the
chip's test controller and scan network on its west edge. Power comes from
bumps straight onto the block's own M9 straps. This note gives what the
chip needs to place, power, clock and test the block. The ports and
registers themselves are specified in the Cervia-RLM interface, and the test
sequences in the Cervia-RLM test protocol.

This note is for release 1.5, the block's first metal-only release. It
changes the STATUS register (bits 0 and 1 formed in ring_clk, the
length-fault bit 11 and the version in bits [15:12]) and raises the IDCODE
version to 2, in the wiring of the routed release 1.4 block alone
(Cervia-RLM specification, Release 1.5). Every cell, the outline, the pins
and their order, the grid, the bumps and the chain order are those of
release 1.4, and but for the spare cells and version ties that 1.4 added,
they are those of release 1.3, which chip integration already holds. What
changes for the chip is the wiring inside the L, the IDCODE, which reads
32'h2C5A1001, and the views made from the layout (section Release 1.5, a
metal-only release). Release 1.4 had added 1,990 spare cells and 16 cells of
the version bits to the netlist, as an ECO on the routed 1.3 block (run
record "Spare-cell ECO, release 1.4"), and release 1.5 takes 15 of those
spares.

Figures marked signoff-15 come from the closing run of release 1.5 on its
layout. The others come from the whole sign-off run signoff-13 on the
release 1.4 layout, unless a paragraph names another run, and hold for 1.5
where the paragraph says so; the run record "Metal-only STATUS fix, release
1.5" gives the 1.5 figures side by side with 1.4's.
The outline, pin, supply and clock tables are generated from that routed
database by ``flow/integration_tables.py`` (``make integration-tables
INTEGRATION_RUN=<run>``), and each names its layout and run in its first
line. The tables of release 1.5 were made with the parasitics of the release
run signoff-16, whose figures equal those of signoff-15. Release 1.5 keeps
the outline, the pins and the power grid, so the first three tables hold for
it as they stand. When the layout is rebuilt,
the tables are made again by that target and are never edited by hand.

Outline
=======

The die is the polygon below. The notch is 86.238 um wide and 82.080 um tall
and belongs to the channel estimator, which was placed first. Positions are
in um from the die's south-west corner.

.. include:: generated/outline.rst

The L uses every routing layer from M1 to M9 over its whole area. Signals
route on M2 to M7, the power grid has rails on M1 and M2 and straps on M5 to
M9, and the M9 straps are the supply pins that the bumps land on. The chip
must therefore route nothing over the L on M1 to M9. The hand-off's LEF
abstract obstructs M1 to M8 over the L, and on M9 the supply straps
themselves are pins. The notch holds no shape of the block, so the channel
estimator owns it on every layer.

Pins
====

Every signal pin sits on an edge of the L. Pins on the west edge and the
notch's west edge are on M4, and pins on the south edge and the notch's
south edge are on M5. A position is the centre of the pin along its edge,
so it is a y coordinate on the west edges and an x coordinate on the south
edges. For a bus the first position is that of bit 0 and the second that of
the highest bit, and the pitch is the mean step between neighbouring bits.
For example, ``est_tdata[0]`` lies at y = 125.100 um on the notch's west
edge and ``est_tdata[191]`` at y = 199.308 um. The LEF abstract of the
hand-off gives the exact shape of every pin.

.. include:: generated/pins.rst

The ``est_`` and ``cov_`` pins end exactly on the notch's edges, so the
channel estimator's pins can abut them without any wiring between the two
blocks. Port drivers and loads are taken as BUFx2_ASAP7_75t_L and 5 fF
(Cervia-RLM interface, Ports).

Supplies and power
==================

Supply pins
-----------

VDD and VSS are the block's M9 straps. Each strap runs from the south edge
to the north edge of the L, or to the notch's south edge where the notch is
above it, and the two nets alternate every 2.7 um.

.. include:: generated/supplies.rst

Bumps
-----

The IR analysis assumed bumps on a 50 um grid whose first bump is 25 um
inside the die's south-west corner in both directions, with VDD and VSS in a
checkerboard and VDD on that first bump. Sixteen grid points fall on the L,
eight of each rail. Under each bump we assumed a 16 um square pad that lands
on every M9 strap of its rail beneath it, which is three straps at this
pitch. The chip must keep to this bump placement and pad, or repeat the IR
analysis with its own.

=========  ========  ========  ========  ========  ========
y (um)     x = 25    x = 75    x = 125   x = 175   x = 225
=========  ========  ========  ========  ========  ========
175        VSS       VDD       VSS
125        VDD       VSS       VDD
75         VSS       VDD       VSS       VDD       VSS
25         VDD       VSS       VDD       VSS       VDD
=========  ========  ========  ========  ========  ========

Power
-----

Sign-off takes the power of the bench's sustained workload (three lanes
streaming back-to-back 273-PRB symbols) in func at TT. Each SRAM macro is
clocked only in the cycles in which it is enabled, so the macros draw
8.7 mW of it, where release 1.2 drew 74.0 mW (Cervia-RLM specification,
Power). The specification defines peak power as the higher of that workload
and BIST on all 18 macros, with each macro counted at 2.0, 3.5 or 1.2 mW
(Cervia-RLM specification, IR budget). BIST now sets the peak. Sign-off's
configuration adds 1.58, 2.75 or 0.95 mW to each macro, so that its one
power measurement, on which the IR analysis also runs, stands at the peak
(``make own-power``), and the workload's own figure is that measurement less
what was added (``make own-power-workload``).

=================================  ==========  ==========
Figure (mW)                        1.3         1.2
=================================  ==========  ==========
Workload, total                    64.9        130.6
of which macros (estimate)         8.7         74.0
of which clock network             10.1        10.4
of which leakage                   2.7         2.7
Peak, logic and macros             96.7        97.0
Sign-off's measurement, at peak    96.8        130.6
=================================  ==========  ==========

IR drop
-------

The specification allows a static drop of 3% per rail at 1.25 times peak
power, which is 2.4% at peak, and gives the whole of it to the block because
the block is one level. The drop is measured from the bumps, so anything that
the package and the chip's own grid drop in front of the bumps adds to it.

=====================================================  ========  ========
Case                                                   VDD       VSS
=====================================================  ========  ========
peak power, 16 um pads (signoff-15, 1.5 layout)        0.95%     0.75%
peak power, 16 um pads (signoff-13)                    0.95%     0.75%
the same, in mV                                        6.65      5.28
peak power, one feed point a bump (1.4 layout)         1.95%     1.88%
the same, in mV                                        13.7      13.2
workload power of 1.2, 16 um pads (signoff-8)          1.49%     1.26%
1.0 layout at 130.5 mW, one feed point a bump          2.90%     2.80%
1.25 times peak, scaled from signoff-13                1.19%
=====================================================  ========  ========

The first four rows are release 1.4 at the peak of 96.8 mW. The third and
fourth are the sensitivity to the pad, from sign-off's power and IR checks
on the same layout with each bump feeding one point of one strap, where its
centre meets the nearest strap of its rail (``make ir-one-feed``). Without
the pads the drop still meets the 2.4% limit, but it is twice as large, and
1.95% at the peak scales to 2.44% at 1.25 times peak, which leaves the chip
0.56 points of the 3% for the package and its grid. The pad that reaches all
three straps of its rail is therefore part of the block's budget. The next
two rows are older layouts: release 1.2 at its workload of 130.6 mW, which
stood above the peak then, and release 1.0 with one feed point a bump, from
a sign-off run of the layout checks alone on the signoff-2 layout, whose grid
and bumps are those of every later release (run record "Whole sign-off of the
routed L", Second run). The last row is the project's power check, which
scales the worse rail's drop by 1.25 times peak over sign-off's power. At
1.19% the block uses less than half of the 3%. If the chip holds the sum of
its own drop and the block's to the same 3%, it has 1.8 points left for the
package and its grid at 1.25 times peak.

Clocks
======

The block has three clocks, each with its own tree from its pin: ``clk``
(626 ps in func and bist, 10 ns in shift and capture), ``ring_clk`` (10 ns)
and ``tck`` (40 ns). They are asynchronous to each other except in shift,
where the tester drives ``clk`` and ``ring_clk`` from one waveform
(Cervia-RLM specification, Clocking). The SRAM clock pins hang on the
register tree of ``clk``.

Insertion delay
---------------

The table gives, for each clock and corner, the arrival of the clock's
rising edge at the block's register clock pins, SRAM clock pins included. It
comes from the routed tree with sign-off's extracted parasitics, at the
kit's SS, TT and FF corners, without the 5% on-chip variation of the
constraints. Each pin's arrival is the middle of its early and late arrival,
and the earliest and latest columns give the extremes of those two. Times
count from the clock edge at the input of the BUFx2 driver that the
constraints place at every port, and the driver column gives the arrival at
the pin's own loads, which is what that driver and the pin's wire add. The
mean is taken over every register clock pin, and the port mean over the port
registers alone, which take or drive a port with a budget against the clock
in that mode. The tree is the same in every mode, and modes share a row
where every figure agrees.

.. include:: generated/clocks.rst

The port budgets count from the mean, so the chip balances against it and
takes the mean less the driver column as the insertion delay of the block's
clock pin. For ``clk`` at SS that is 302.8 - 20.2 = 282.6 ps. For the
block's registers to see an edge at the same time t as the chip's registers
that talk to them, the edge must reach the block's ``clk`` pin at about
t - 283 ps, and the budgets below then apply as they stand. Release 1.4
left both figures as release 1.3 had them, since the spares are not on the
trees. Release 1.5 takes no spare flop or clock buffer and changes no clock
net. Release 1.3 had moved that figure by 0.7 ps, from 281.9 ps in release
1.2 (276.2 ps in 1.1), and left ``tck`` at 121.4 ps, where the 1.2 clock ECO
had put it.

The clk registers' arrivals spread over 32.2 ps at SS and 28.6 ps at FF on
the 1.4 layout (``make clock-latency``), as in 1.3. The SRAM clock gates of
1.3 raised the spread from 25.7 and 22.6 ps, because the nets that feed the
gates carry their clock pins and the old feeder nets lost the macro
buffers, and before the 1.2 clock ECO it was 15.3 ps at FF. Hold inside the
block has +10.2 ps at FF (signoff-13), and flat timing of the chip may take
4 to 6 ps of that.

Port budgets
------------

A budget is the external delay at the pin, counted from the mean clock
arrival at the block's registers. Inputs have a minimum delay of zero. The
port registers stay within 20.1 ps of the mean at every corner (sign-off's
clocks check in signoff-13, as in 1.3; 13.3 ps in release 1.2, 13.9 ps in
1.1, 13.5 ps in 1.0). The furthest is an estimate input register
(``u_est_buffer.pin_data[188]``), 20.1 ps after the mean at SS, against the
33.9 ps that sign-off's clocks check allows.

==============================================  ============  =============  ==================
Ports                                           Clock         Budget         Modes
==============================================  ============  =============  ==================
``est_*``, ``cov_*``, in and out                ``clk``       270 ps         func, bist
``ind_data``, ``ind_valid``, ``ind_ready``      ``clk``       340 ps         func, bist
``ring_in_*``, ``ring_out_*``                   ``ring_clk``  4.5 ns         every mode
``tap_tms``, ``tap_tdi``                        ``tck``       20 ns          every mode
``tap_tdo``, ``tap_tdo_en``                     ``tck``       19.5 ns, to    every mode
                                                              the rising
                                                              edge
``scan_in``, ``scan_en``, ``scan_out``          ``clk``       4.5 ns         shift, capture
==============================================  ============  =============  ==================

Sign-off counts each budget from the clock pin of a register whose arrival
lies nearest the mean, in every mode and corner, which is where the
hand-off's plain constraints take their figures from. ``scan_en`` is timed
in capture from the port, setup and hold.

``tap_tdo`` and ``tap_tdo_en`` change at the falling edge of ``tck`` and are
strobed at the next rising edge, against which their budget is timed. The
requirement's 20 ns output budget cannot be met as written, because a
strobe 20 ns after the launch leaves nothing for the block. The constraints
give the block 0.5 ns of the half period, its clock-to-output of about
0.1 ns with margin, and leave 19.5 ns outside.

The worst setup path through a port, +22.8 ps at SS in func and bist in
release 1.5 (signoff-15, where a lane path of +21.7 ps is the worst of the
block; +20.1 ps in 1.4, +21.2 ps in release 1.3, +25.2 ps in release 1.2,
+20.3 ps in release 1.1), starts at
``ind_ready``, which was the worst path of the block up to 1.4, so the 340 ps input
budget of that pin still has the least room of all the ports. The pin now only enables the
port registers and a skid entry behind them, and the port registers' own
clock arrives about 49 ps before the mean that the budget counts from (run
record "Closure of the routed L"). Before the output slice the same pin had
10.9 ps (signoff-2).

Resets and modes
================

Each clock domain has its own active-low reset, and a reset alone clears
only its own domain (Cervia-RLM specification, Resets). ``rst_n`` and
``ring_rst_n`` may be asserted at any time, from any clock or none, because
each passes a synchronizer in its own clock. Their clock must run for the
whole minimum length. They may be asserted together at their minimum
lengths. At power-up ``ring_rst_n`` must be asserted at least two clk cycles before ``rst_n`` is released, because a ring domain that has never been reset can
raise a request that the clk side cannot tell from a real one. While
``ring_rst_n`` alone is asserted, the clk side goes on with the last applied
configuration and only holds off new apply and table requests. ``trst_n``
clears the TAP directly and works with ``tck`` stopped.

==============  ==============================  ============================================
Reset           Minimum length                  While it is asserted
==============  ==============================  ============================================
``rst_n``       8 ``clk`` cycles, ``clk``       ``est_tready``, ``cov_tready`` and
                running                         ``ind_valid`` are low
``ring_rst_n``  8 ``ring_clk`` cycles,          ``ring_out_valid`` and ``ring_out_sof`` are
                ``ring_clk`` running            low, and ring words are dropped, from the
                                                fourth ``ring_clk`` edge that samples it
                                                low. A word taken at the first three edges
                                                may still be forwarded, and a write in it
                                                may take effect.
``trst_n``      40 ns (one ``tck`` period)      the TAP is in Test-Logic-Reset with IDCODE
                                                selected and scan mode off
==============  ==============================  ============================================

After ``rst_n`` every carrier is disabled and no indication is sent until
software has written the tables and applied a configuration, and each
stream is discarded up to its first tlast (Cervia-RLM interface, Symbol
delimiting).

The chip selects the mode through the block's pins and its TAP. The block
has no mode pin of its own.

=========  =============================================  ==============================================
Mode       How it is entered                              What the chip provides
=========  =============================================  ==============================================
func       the state after ``trst_n``: scan mode off,     ``clk`` at 1.59744 GHz, ``ring_clk`` at
           no BIST running, ``scan_en`` low               100 MHz, ``scan_en`` held low
bist       BIST_START through the TAP. It ends by itself  ``clk`` at full rate for the whole run, tck
           after 2,567 ``clk`` cycles.                    for the start and the status reads
shift      SCAN_CONFIG set to 1 through the TAP, then     ``clk`` and ``ring_clk`` at 10 ns from one
           ``scan_en`` high                               waveform, ``tck`` stopped, ``trst_n`` high
capture    as shift, with ``scan_en`` low                 one pulse of ``clk`` or ``ring_clk`` in a
                                                          10 ns cycle, never both
=========  =============================================  ==============================================

A BIST run holds the functional ``clk`` logic in reset with the stream and
indication ports closed, and it leaves the tables blocked until software
rewrites them. The test side finds the TAP instructions and access
sequences, the BIST status codes, the chain lengths and parities, the
format of the chain order file and the shift and capture waveforms in the
Cervia-RLM test protocol (TAP, Memory BIST and Scan).

Estimates from the SRAM views
=============================

The kit's SRAM macros come with typical views only. Sign-off times them at
every corner from those views, with their own delays derated by 10% instead
of 5%. The figures below rest on them and are estimates.

* Setup and hold of every path into and out of the 18 macros, at SS and FF.
* The 74.0 mW of macro power, and with it the workload power, the peak and
  every IR drop figure above.
* The load of the 18 SRAM clock pins on the ``clk`` tree, and so the
  insertion delay at those pins.
* Any arc of the hand-off's Liberty models that passes a macro. The ports
  meet only their own registers and the output slice, so the port arcs
  themselves pass none.

Spare cells and metal-only changes
==================================

From release 1.4 the block carries groups of spare cells over its
standard-cell area, 73 groups of 27 or 28 cells (1,990 cells), and a pair of
tie cells for each bit of the IDCODE version. A later release of the block
can then take a small logic fix in its wiring alone and leave the chip's
base masks as they are. The Cervia-RLM specification (Spare cells) gives the
steps of such a change and the checks that judge it. Release 1.5 is the
first such release, and the section below gives what it changes for the
chip.

Every spare is named ``spare_gNN_<role><index>`` after its group NN and is
placed FIXED. A free spare has all its inputs on its group's TIELO net
``spare_gNN_low`` and its outputs open, so it never switches and reaches no
port or register. The spares draw about 3 uW of leakage at TT in all
(release 1.4). A spare is taken once any of its inputs is on another net,
and from then on it is logic like any other cell. The spare flops are not on
the scan chains. The stuck-at faults of a free spare cannot be tested because
its inputs are tied, so a coverage figure of the chip should leave the free
spares out.

The version bits are the TAP's cells ``u_tap.u_version.u_bitK_high``
(TIEHIx1_ASAP7_75t_R) and ``u_tap.u_version.u_bitK_low``
(TIELOx1_ASAP7_75t_R), which stand side by side beside the TAP's data
register. One cell of each pair drives the bit's net ``u_tap.version_bitK``.

===  ==========  ==========  ========================  ========================
Bit  IDCODE bit  STATUS bit  Release 1.4               Release 1.5
===  ==========  ==========  ========================  ========================
0    28          12          ``u_bit0_high``, 1        ``u_bit0_low``, 0
1    29          13          ``u_bit1_low``, 0         ``u_bit1_high``, 1
2    30          14          ``u_bit2_low``, 0         ``u_bit2_low``, 0
3    31          15          ``u_bit3_low``, 0         ``u_bit3_low``, 0
===  ==========  ==========  ========================  ========================

Release 1.4 reads IDCODE 32'h1C5A1001, as 1.1 to 1.3 did. Release 1.5 moves
bit 0 to its TIELO and bit 1 to its TIEHI, so it reads version 2 and IDCODE
32'h2C5A1001. From release 1.5 the same four nets also reach the register
file, and STATUS [15:12] (ring address 0x0002) reads the version, 2 in
release 1.5 and 0 on every earlier part. The test program tells the releases
apart by IDCODE[31:28] (Cervia-RLM test protocol, TAP), and software by
STATUS [15:12] (Cervia-RLM interface, STATUS).

Release 1.5, a metal-only release
---------------------------------

Release 1.5 changes the block in its wiring alone. Every cell of the routed
1.4 layout stays where it stood and as it was, the fill, the taps, the
spares and the version ties included, and the ports, the pins, their order,
the outline and the power grid are those of release 1.4. Only the signal
wires on M2 to M7 and the vias V1 to V6 inside the L change. The chip
therefore keeps its base masks and every other mask, and takes new masks of
M2 to M7 and V1 to V6, which differ over the block alone. Sign-off's frozen
check holds the layout to release 1.4 with the base layers, ports, pins, pin
order and outline kept, so no cell may be added, removed, resized or moved,
and fewer than 0.1% of the nets may be routed again.

The change takes 15 spares of group g15, beside the register file, and
moves pins of a few design cells onto the new nets (Cervia-RLM
specification, Release 1.5, Mapping). It takes no spare flop and no clock
buffer, so no clock net changes, and it restitches nothing, so the chain
order file is that of release 1.4, which is that of 1.1. The register file's
framing summary flop, which now holds the length-fault bit, keeps its place
on its chain. The logic between the chains does change, so the scan
patterns are made again from the 1.5 netlist.

``make handoff`` writes every view again from the routed 1.5 database. Two
of them come out as in release 1.4, and the others change with the wiring.

===================================================  ==============================================
View                                                 Release 1.5 against release 1.4
===================================================  ==============================================
``rlm.lef``                                          the same, because it is drawn from the pins
                                                     and the outline alone
``rlm_scan_chains.txt``                              the same, a copy of the 1.4 chain order
``rlm.odb``, ``rlm.def``, ``rlm.gds``                new signal wires and vias, with the cells,
                                                     pins, outline and power grid of 1.4
``rlm.v``, ``rlm.pg.v``                              the connections of the taken spares, the moved
                                                     design pins and the version ties
``rlm.spef``                                         extracted again from the new wiring
``rlm_<corner>.lib``, ``rlm_<mode>_<corner>.sdc``    written again from the new netlist and
                                                     parasitics
``rlm_spares.tsv``                                   each spare's use, with the 15 spares taken
===================================================  ==============================================

We compared the abstract and the DEF of the ECO's 1.5 layout with the
hand-off views of the 1.4 layout. The abstract is equal byte for byte, and
the DEF has the same components, pins, die area and supply nets, and only
its signal nets differ. ``make handoff`` and ``make handoff-check`` on the
1.5 layout read back 389 signal ports in nine views, three test tops and
twelve timing sessions with no unconstrained endpoint, with a worst func
setup slack of 21.5 ps at SS and hold slack of 10.2 ps at FF, and ``make
handoff-test`` failed each broken copy, as on 1.4; the figures under
Hand-off views are those of the 1.4 views.

Spare reach
-----------

The groups were placed so that every placed cell lies within 25 um of a
complete group, one in which every cell of the mix but the clock gate is
free, and a later fix then finds its spares near the logic that it joins. A
taken spare leaves its group incomplete, and a metal-only change can place
no new group, so each such release shrinks the reach around the spares that
it takes. The reach check counts only complete groups (Cervia-RLM
specification, Grid and reach), and ``signoff/pending`` holds its open item
with the 1.5 figures. The table gives the check (``make own-spare-reach``)
on the 1.4 layout and on the ECO's 1.5 layout.

=========================================  =======================  =======================
Figure                                     Release 1.4              Release 1.5
=========================================  =======================  =======================
Spares taken                               0                        15, all of g15
Complete groups                            73                       72, g15 incomplete
Cells beyond 25 um in the band             0 (worst 21.60 um)       1,364 (worst 34.13 um)
Cells beyond 25 um under the notch         623 (worst 34.67 um)     623 (worst 34.67 um)
Cells beyond 25 um in all                  623 of 107,285           1,987 of 107,285
=========================================  =======================  =======================

The 623 cells under the notch are at the top of the raw and factored
covariance pin channels, where the 1.3 placement left no room for a group
(design review R43). The 1,364 in the band lie around g15, and no other
complete group reaches them within 25 um.

A later metal-only fix whose logic lies among these cells therefore finds no
complete group within 25 um. It takes its cells from the nearest complete
group, up to 34.67 um away, and times the longer wires on its paths like any
other, or it uses what g15 has left free: its four flops, the clock buffer,
one INV, the OR2, XOR2, XNOR2 and BUF. No AND2 of g15 is left free, so a
flop taken there gets the AND2 for its reset from another group. Only a new
layout from scratch, which places the groups before the logic, restores the
whole reach.

Spare list
----------

The spare list names every spare cell (instance, cell, function, group,
region, part of the L, use and location) and every version tie (bit,
connected or open, and location). It is generated from the routed layout by
``flow/spare_list.py`` (``make spare-list``), which also writes the full
list that goes with the hand-off views as ``rlm_spares.tsv``. The use is
``free`` for a spare that no release has taken, and for a taken one it names
the spare's function in the fix, as the ECO recorded it when it took the
spare. The generator fails on a taken spare without a use and on a use given
for a free spare. The tables below come from the routed 1.5 layout and are
never edited by hand. The tables of cells and groups count every spare,
taken or free, and the last one lists the spares taken.

.. include:: generated/spares.rst

Hand-off views
==============

``make handoff`` writes the views below into ``build/handoff`` from the
routed database of the present release, with its DEF, GDS, chain order and
record of the spares taken (the ECO's stage folder ``build/rlm/eco``), or
from the files that ``HANDOFF_SRC_ODB``, ``HANDOFF_SRC_DEF``,
``HANDOFF_SRC_GDS`` and ``HANDOFF_SRC_CHAINS`` name, and from nothing else.
None of them is committed, so they are made again after every rebuild of
the layout, and ``SHA256SUMS`` in the same folder names the files of one
hand-off.

============================  ==============================================================
File                          Contents
============================  ==============================================================
``rlm.odb``, ``rlm.def``      the routed database and its DEF
``rlm.gds``                   the GDS that sign-off read
``rlm.lef``                   abstract of the L: SIZE is the bounding box, an OVERLAP
                              obstruction has the L's outline, so that the channel
                              estimator can be placed in the notch, routing obstructions on
                              M1 to M8 cover the L alone, signal pins lie on their edges
                              and layers, and VDD and VSS are the M9 straps
``rlm_<corner>.lib``          timing model of the block in func at SS, TT and FF (``ss``,
                              ``tt``, ``ff``), from the routed design with its parasitics
                              and propagated clocks
``rlm.v``, ``rlm.pg.v``       routed netlist, without and with supply pins
``rlm.spef``                  parasitics as sign-off extracts them, one file because the
                              three corners share one extraction on ASAP7
``rlm_<mode>_<corner>.sdc``   plain constraints of each of the four modes at each corner,
                              with every port budget resolved to a number from the clock's
                              edge at its pin, so that they read without the sign-off
                              installation
``rlm_scan_chains.txt``       chain order, in the format of the Cervia-RLM test protocol
                              (Scan, Chains)
``rlm_spares.tsv``            spare list, one row for each spare cell and each IDCODE
                              version tie, with its group, function, use and location
============================  ==============================================================

The SPEF comes from the extractor that sign-off runs, and equals sign-off's
file but for its date. The router's own extraction of the routed layout of
signoff-2, read back from its database, gave 36% more wire capacitance
(115.5 against 84.9 pF) and a worst setup slack of -16.5 ps in func at SS
where sign-off had +10.9 ps, so the hand-off does not use it.

The kit's technology LEF leaves its OVERLAP layer commented out, and a tool
that reads it drops the abstract's L outline with only a warning, so that a
block in the notch then overlaps rlm's bounding box. The chip must read a
copy of the technology LEF with that layer enabled, as the read-back does.

``make handoff-check`` reads the views back as a chip would, in fresh
sessions. It compares the ports and the outline of every view, places the
LEF and the Liberty model in a test top with a stand-in in the notch at each
corner, and times the netlist with its SPEF under each SDC. It fails on a
read error, on a port that one view lacks, on a LEF size that differs from
the die and on any unconstrained endpoint. ``make handoff-test`` shows it
failing on broken copies of the views.

We ran the read-back on the views made from the release 1.4 layout (the
layout of signoff-13, built in the working tree with the same four hashes).
It compared 389 signal ports in nine views and the two supply ports in
seven, found the die of 246.348 x 205.2 um with its outline of six
vertices, and read 16 chains of 952 to 953 flops. The twelve timing
sessions found no unconstrained endpoint. In func they gave a worst setup
slack of 21.0 ps at SS and a worst hold slack of 10.2 ps at FF, against
sign-off's 20.1 and 10.2 ps. In bist at SS the router's timer reads 15.3 ps
against sign-off's 20.1 ps; the gap lies in the router's timer (run record
"Timer gap in bist at SS"). ``make handoff-test`` failed the
read-back on each of its three broken copies of these views. Each plain SDC counts its budgets from a fixed
number, so output hold reads up to 35 ps more pessimistic than with the
project's constraints, which count from a register's clock pin.
The models give ``ind_data[7:4]`` and ``scan_en`` no timing arc,
because the first are constant zero and the second is held by case analysis
in func.
