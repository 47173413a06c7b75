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

This note is for release 2.0, the block's 1.6 GHz grade. It is a new layout
from synthesis on, with ``clk`` at 626 ps (1.59744 GHz) in func and bist.
It keeps the register map, ports, pins, pin order and outline of release
1.5 and the power grid and bumps of every 1.x release, so the chip's
floorplan, grid and bumps stay as they are (Cervia-RLM specification,
Release 2.0). Inside the L every cell and wire is new. The section Release
2.0, a new layout gives what changes for the chip, three fixes of the
function among them.

The figures come from the whole sign-off run signoff-21, made by ``make
signoff`` in a clean clone, and from the project's own checks after it,
unless a paragraph names another run. The outline, pin, supply and clock
tables are generated from the routed database by
``flow/integration_tables.py`` (``make integration-tables
INTEGRATION_RUN=<run>``) with the parasitics that sign-off extracted from
it, and each names its layout and run in its first line. When the layout is
rebuilt, the tables are made again by that target and are never edited by
hand.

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
streaming back-to-back 273-PRB symbols) in func at TT, with ``clk`` at
626 ps. Each SRAM macro is clocked only in the cycles in which it is
enabled, so the macros draw little of it (Cervia-RLM specification, Power).
The specification defines peak power as the higher of that workload and
BIST on all 18 macros, with each macro counted at 2.0, 3.5 or 1.2 mW at
1.47456 GHz (Cervia-RLM specification, IR budget). At 626 ps these figures
scale by 52/48 to 2.17, 3.79 and 1.30 mW, and BIST sets the peak. Sign-off's
configuration adds 1.72, 2.99 or 1.04 mW to each macro, so that its one
power measurement, on which the IR analysis also runs, stands at the peak
(``make own-power``), and the workload's own figure is that measurement
less what was added (``make own-power-workload``). The 1.5 column is that
of signoff-15 at 678 ps.

=================================  ==========  ==========
Figure (mW)                        2.0         1.5
=================================  ==========  ==========
Workload, total                    70.87       64.96
of which macros (estimate)         9.20        8.69
of which clock network             12.08       10.08
of which leakage                   2.60        2.67
Peak, logic and macros             105.44      96.67
Sign-off's measurement, at peak    105.55      96.82
=================================  ==========  ==========

IR drop
-------

The specification allows a static drop of 3% per rail at 1.25 times peak
power, which is 2.4% at peak, and gives the whole of it to the block because
the block is one level. The drop is measured from the bumps, so anything that
the package and the chip's own grid drop in front of the bumps adds to it.

=================================================  ========  =========
Case                                               Drop      Drop (mV)
=================================================  ========  =========
2.0 at peak, 16 um pads, worse rail (signoff-21)   1.15%     8.05
1.5 at peak, 16 um pads, VDD (signoff-15)          0.95%     6.65
the same, VSS                                      0.75%     5.28
1.4 at peak, one feed point a bump, VDD            1.95%     13.7
the same, VSS                                      1.88%     13.2
1.25 times the 2.0 peak, scaled from signoff-21    1.44%
=================================================  ========  =========

The one-feed rows give the sensitivity to the pad. They come from sign-off's
power and IR checks on the 1.4 layout at its peak of 96.8 mW, with each bump
feeding one point of one strap, where its centre meets the nearest strap of
its rail (``make ir-one-feed``). Without the pads the drop still met the
2.4% limit, but it was twice as large, and 1.95% at the peak scales to 2.44%
at 1.25 times peak, which leaves the chip 0.56 points of the 3% for the
package and its grid. Release 2.0 has the same grid and bumps at a higher
peak, so the pad that reaches all three straps of its rail is part of the
block's budget. The last row is the project's power check, which scales the
worse rail's drop by 1.25 times peak over sign-off's power. At 1.44% the
block uses less than half of the 3%. If the chip holds the sum of its own
drop and the block's to the same 3%, it has 1.56 points left for the package
and its grid at 1.25 times peak.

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
clock pin. For ``clk`` at SS that is 326.8 - 16.7 = 310.1 ps. For the
block's registers to see an edge at the same time t as the chip's registers
that talk to them, the edge must reach the block's ``clk`` pin at about
t - 310 ps, and the budgets below then apply as they stand. The new layout
moves these figures, so the chip must balance its trees again for 2.0. The
table below gives the insertion delay of each clock in both releases, that
of 1.5 from the tables generated from its layout with the parasitics of
signoff-16.

============  =========  =========  =========  =========
Clock         1.5 at SS  2.0 at SS  1.5 at FF  2.0 at FF
              (ps)       (ps)       (ps)       (ps)
============  =========  =========  =========  =========
``clk``       282.7      310.1      171.0      186.2
``ring_clk``  296.2      319.3      172.8      186.7
``tck``       121.4      128.6      72.6       74.8
============  =========  =========  =========  =========

Hold inside the block has +8.0 ps at FF in func and bist and +7.5 ps in
shift and capture (signoff-21), and flat timing of the chip may take 4 to
6 ps of that.

Port budgets
------------

A budget is the external delay at the pin, counted from the mean clock
arrival at the block's registers. Inputs have a minimum delay of zero. The
port registers stay within 31.3 ps (5% of the period) of the mean at every
corner, which sign-off's clocks check holds them to (signoff-21).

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

At SS the worst setup path of the block lies in a lane, at +10.8 ps in func
and bist, and at TT and FF it starts at ``ind_ready``, at +88.2 and
+127.7 ps (signoff-21). At 626 ps the 340 ps budget of ``ind_ready`` leaves 266 ps
inside the block before the register and clock terms, the least of any port,
so its path and the clock offset of its registers are designed together
(Cervia-RLM specification, Port budgets).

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
* The macro power, and with it the workload power, the peak and every IR
  drop figure above.
* The load of the 18 SRAM clock pins on the ``clk`` tree, and so the
  insertion delay at those pins.
* Any arc of the hand-off's Liberty models that passes a macro. The ports
  meet only their own registers and the output slice, so the port arcs
  themselves pass none.

Spare cells and metal-only changes
==================================

The block carries groups of spare cells over its standard-cell area, 73
groups of 27 or 28 cells (1,990 cells), and a pair of tie cells for each bit
of the IDCODE version. A later release of the block can then take a small
logic fix in its wiring alone and leave the chip's base masks as they are,
as release 1.5 did on the 1.4 layout. The Cervia-RLM specification (Spare
cells) gives the steps of such a change and the checks that judge it. In
release 2.0 the flow places the groups anew before the logic, no spare is
taken and every group is complete.

Every spare is named ``spare_gNN_<role><index>`` after its group NN and is
placed FIXED. A free spare has all its inputs on its group's TIELO net
``spare_gNN_low`` and its outputs open, so it never switches and reaches no
port or register. The spares draw about 3 uW of leakage at TT in all. A
spare is taken once any of its inputs is on another net, and from then on
it is logic like any other cell. The spare flops are not on the scan chains.
The stuck-at faults of a free spare cannot be tested because its inputs are
tied, so a coverage figure of the chip should leave the free spares out.

The version bits are the TAP's cells ``u_tap.u_version.u_bitK_high``
(TIEHIx1_ASAP7_75t_R) and ``u_tap.u_version.u_bitK_low``
(TIELOx1_ASAP7_75t_R), which stand side by side beside the TAP's data
register. One cell of each pair drives the bit's net ``u_tap.version_bitK``.

===  ==========  ==========  ========================  ========================
Bit  IDCODE bit  STATUS bit  Release 1.5               Release 2.0
===  ==========  ==========  ========================  ========================
0    28          12          ``u_bit0_low``, 0         ``u_bit0_high``, 1
1    29          13          ``u_bit1_high``, 1        ``u_bit1_high``, 1
2    30          14          ``u_bit2_low``, 0         ``u_bit2_low``, 0
3    31          15          ``u_bit3_low``, 0         ``u_bit3_low``, 0
===  ==========  ==========  ========================  ========================

Release 2.0 has bits 0 and 1 on their TIEHI cells, so it reads version 3 and
IDCODE 32'h3C5A1001, where release 1.5 reads version 2 and 32'h2C5A1001.
The same four nets reach the register file, and STATUS [15:12] (ring address
0x0002) reads the version, 3 in release 2.0, 2 in release 1.5 and 0 on every
earlier part. The test program tells the releases apart by IDCODE[31:28]
and picks the chain order file and the BIST clock by it (Cervia-RLM test
protocol, TAP), and software tells them apart by STATUS [15:12] (Cervia-RLM
interface, STATUS).

Release 2.0, a new layout
-------------------------

Release 2.0 is laid out by the flow from synthesis on, at 626 ps in func and
bist. Sign-off's frozen check holds its ports, pins, pin order and outline
to the routed 1.5 DEF, and all four passed in signoff-21. The power grid and
the bumps are those of every 1.x release, with sign-off's bump feed points
unchanged. Inside the L every cell, the fill, every wire, the scan chains
and the spares are new. Where 1.5 took new masks of M2 to M7 and V1 to V6
alone, the chip therefore takes every mask of the block anew for 2.0, the
base layers included, while its own shapes around the L stay as they are.

The RTL is that of 1.5 with version 3 and three fixes, whose rules the
Cervia-RLM specification and interface give:

* The evaluation filter's rounded difference is one bit wider. In 1.5 an
  average near 0 under a shift of 13 to 15 wraps when a BLER near full
  scale arrives, and sends a false out-of-sync.
* The evaluation filter takes a carrier's configuration once for each BLER
  and carries it down its pipeline, so an apply under traffic filters each
  BLER with the old configuration or the new one, never with parts of both.
* ``ring_rst_n`` also passes a reset synchronizer in clk, and the register
  file's clk side holds off apply and table requests while it is asserted.
  A ring domain that is not yet reset at power-up can then no longer apply
  a configuration or write a table that software never gave.

Nothing changes at the ports or in the register map, and a 2.0 part also
runs with ``clk`` at 678 ps, the 1.x clock.

The scan chains are stitched anew in the 2.0 placement order, 16 chains of
960 or 961 flops with two lockup latches where a chain changes clock. The
chain order file is therefore new, the scan patterns are made from the 2.0
netlist, and BIST runs with ``clk`` at 626 ps.

``make handoff`` writes every view from the routed 2.0 database.

===================================================  ==============================================
View                                                 Release 2.0 against release 1.5
===================================================  ==============================================
``rlm.lef``                                          drawn from the pins and the outline alone,
                                                     so expected to be the same (below)
``rlm_scan_chains.txt``                              new, the 2.0 chain order
``rlm.odb``, ``rlm.def``, ``rlm.gds``                new cells, fill, wires and vias, with the
                                                     pins, outline and power grid of 1.5
``rlm.v``, ``rlm.pg.v``                              the new netlist
``rlm.spef``                                         extracted from the new layout
``rlm_<corner>.lib``                                 written from the new netlist and parasitics,
                                                     with ``clk`` at 626 ps
``rlm_<mode>_<corner>.sdc``                          ``clk`` at 626 ps in func and bist,
                                                     ``tap_tdo`` and ``tap_tdo_en`` against the
                                                     rising edge of ``tck``, and ``scan_en``
                                                     timed in capture
``rlm_spares.tsv``                                   the new groups and places, every spare free
===================================================  ==============================================

The 2.0 abstract has not been compared with that of 1.5, because no 1.5
hand-off was made beside it. Its pins and outline are those of 1.5, since
the pin and outline tables generated from the 2.0 layout equal those of 1.5
and sign-off's frozen check passed the ports, pins, pin order and outline
against the 1.5 DEF (signoff-21).

Spare reach
-----------

The flow places the groups before the logic, so that every placed cell lies
within 25 um of a complete group, one in which every cell of the mix but the
clock gate is free, and a later fix then finds its spares near the logic that
it joins. The reach check counts only complete groups (Cervia-RLM
specification, Grid and reach). On the 2.0 layout no spare is taken, all
73 groups are complete, and every placed cell lies within
22.44 um of one (``make own-spare-reach``). In 1.5, whose groups
had been added to the placed 1.3 layout and one of which its fix had taken,
1,987 cells lay 25 to 34.7 um from the nearest complete group. A taken spare
leaves its group incomplete, and a metal-only change can place no new group,
so a later metal-only release of 2.0 shrinks the reach around the spares
that it takes.

Spare list
----------

The spare list names every spare cell (instance, cell, function, group,
region, part of the L, use and location) and every version tie (bit,
connected or open, and location). It is generated from the routed layout by
``flow/spare_list.py`` (``make spare-list``), which also writes the full
list that goes with the hand-off views as ``rlm_spares.tsv``. The use is
``free`` for a spare that no release has taken, and for a taken one it names
the spare's function in the fix, as the change recorded it when it took the
spare. The generator fails on a taken spare without a use and on a use given
for a free spare. The tables below come from the routed 2.0 layout, in which
every spare is free, and are never edited by hand.

.. include:: generated/spares.rst

Hand-off views
==============

``make handoff`` writes the views below into ``build/handoff`` from the
routed database of the present release with its DEF, its GDS, its chain
order and the placement points of its spare groups (``build/rlm/route``,
``final`` and ``place``), or from the files that ``HANDOFF_SRC_ODB``,
``HANDOFF_SRC_DEF``, ``HANDOFF_SRC_GDS``, ``HANDOFF_SRC_CHAINS`` and
``HANDOFF_SRC_POINTS`` name, and from nothing else.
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

We ran ``make handoff`` and ``make handoff-check`` on the layout of
signoff-21. The read-back compared 389 signal ports in nine views and the
two supply ports in seven, found the die of 246.348 x 205.2 um with its
outline of six vertices, and read 16 chains of 960 or 961 flops. The twelve
timing sessions found no unconstrained endpoint. In func they gave a worst
setup slack of 8.8 ps at SS and a worst hold slack of 8.0 ps at FF, against
sign-off's +10.8 and +8.0 ps, and in bist 10.4 ps of setup at SS. ``make
handoff-test`` on the same views failed each broken copy. Each plain
SDC counts its budgets from a fixed number, so output hold reads more
pessimistic than with the project's constraints, which count from a
register's clock pin. The models give ``ind_data[7:4]`` and ``scan_en`` no
timing arc, because the first are constant zero and the second is held by
case analysis in func.
