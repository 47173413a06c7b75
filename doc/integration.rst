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

This note is for release 1.4, the routed release 1.3 block with groups of
spare cells and the IDCODE version ties added by an ECO (run record
"Spare-cell ECO, release 1.4"). The outline, the pins and their order, the
grid, the bumps and the chain order are those of release 1.3, which chip
integration already holds, and the IDCODE stays 32'h1C5A1001 (Cervia-RLM
test protocol). What changes for the chip is the netlist: it gains 1,990
spare cells, which never switch, and 16 cells of the version bits, so the
netlist, the views and the clock tables below are new, and a spare list
comes with them (section Spare cells and metal-only changes). Every figure
here comes from the whole sign-off run signoff-13 on the release 1.4
layout, unless a paragraph names another run. The outline, pin, supply and
clock tables are generated from that routed database by
``flow/integration_tables.py`` (``make integration-tables
INTEGRATION_RUN=<run>``), and each names its run and database in its first
line. When the layout is rebuilt, the tables are made again by that target
and are never edited by hand.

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
(678 ps in func and bist, 10 ns in shift and capture), ``ring_clk`` (10 ns)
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
trees. Release 1.3 had moved that figure by 0.7 ps, from 281.9 ps in release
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
``tap_tdo``, ``tap_tdo_en``                     ``tck``       20 ns from     every mode
                                                              the falling
                                                              edge
``scan_in``, ``scan_en``, ``scan_out``          ``clk``       4.5 ns         shift, capture
==============================================  ============  =============  ==================

Sign-off counts each budget from the clock pin of a register whose arrival
lies nearest the mean, in every mode and corner, which is where the
hand-off's plain constraints take their figures from.

The worst setup path through a port, +20.1 ps at SS in func and bist
(signoff-13; +21.2 ps in release 1.3, +25.2 ps in release 1.2, +20.3 ps in
release 1.1), starts at
``ind_ready`` and is again the worst path of the block, so the 340 ps input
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
whole minimum length. ``trst_n`` clears the TAP directly and works with
``tck`` stopped.

==============  ==============================  ============================================
Reset           Minimum length                  While it is asserted
==============  ==============================  ============================================
``rst_n``       8 ``clk`` cycles, ``clk``       ``est_tready``, ``cov_tready`` and
                running                         ``ind_valid`` are low
``ring_rst_n``  8 ``ring_clk`` cycles,          ``ring_out_valid`` and ``ring_out_sof`` are
                ``ring_clk`` running            low, and ring words are dropped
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
func       the state after ``trst_n``: scan mode off,     ``clk`` at 1.47456 GHz, ``ring_clk`` at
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
tie cells for each bit of the IDCODE version. A later release of the block can then take a
small logic fix in metal alone. Every cell, the fill, the pins, the outline
and the power grid stay where the chip has them, and only the signal wiring
on M2 to M7 and the vias V1 to V6 inside the L change, so the chip keeps its
base masks and takes new metal masks over the block. The Cervia-RLM
specification (Spare cells) gives the steps of such a change and the checks
that judge it.

Every spare is named ``spare_gNN_<role><index>`` after its group NN. Its
inputs are all on its group's TIELO net ``spare_gNN_low``, its outputs are
open, and it is placed FIXED. The spares never switch and reach no port or
register, and they draw about 3 uW of leakage at TT in all. Their flops are
not on the scan chains, and their stuck-at faults cannot be tested because
their inputs are tied, so a coverage figure of the chip should leave them
out.

The version bits are the TAP's cells ``u_tap.u_version.u_bitK_high``
(TIEHIx1_ASAP7_75t_R) and ``u_tap.u_version.u_bitK_low``
(TIELOx1_ASAP7_75t_R), which stand side by side beside the TAP's data
register. One cell of each pair is connected.

===  ===========  =========================  ======
Bit  IDCODE bit   Connected in release 1.4   Value
===  ===========  =========================  ======
0    28           ``u_bit0_high``            1
1    29           ``u_bit1_low``             0
2    30           ``u_bit2_low``             0
3    31           ``u_bit3_low``             0
===  ===========  =========================  ======

Release 1.4 therefore reads IDCODE 32'h1C5A1001, as 1.1 to 1.3 did. A
metal-only release raises the version by moving the connection of one or more
bits to the other cell of their pair, and the test program tells it apart by
IDCODE[31:28] (Cervia-RLM test protocol, TAP).

For the chip a metal-only release brings new views of the block, namely the
netlist, parasitics, timing models and GDS, while the LEF abstract and the
pins stay as they are. The chain order file stays the same
unless the change puts a taken flop on a chain, which its run record says,
and the scan patterns are made again from the new netlist. The run record
also lists the spares that the change took.

The spare list names every spare cell (instance, cell, function, group,
region and location) and every version tie (bit, connected or open, and
location). It is generated from the routed layout and goes with the hand-off
views as ``rlm_spares.tsv``, and its tables are in the section Spare list of
these notes.

Spare list
----------

The tables below are generated from the routed 1.4 layout by
``flow/spare_list.py`` (``make spare-list``), which also writes the full list
that goes with the views. They are never edited by hand.

.. include:: generated/spares.rst

Hand-off views
==============

``make handoff`` writes the views below into ``build/handoff`` from the
routed database of the build folder that ``HANDOFF_FROM`` names
(``build/rlm`` by default), and from nothing else. None of them is
committed, so they are made again after every rebuild of the layout, and
``SHA256SUMS`` in the same folder names the files of one hand-off.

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
                              version tie, with its group, function and location
============================  ==============================================================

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
