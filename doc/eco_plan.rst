========
ECO plan
========

Release 1.4: spare cells on the 1.3 block
=========================================

Release 1.3 (commit ``ff03c5d``) is the block that chip integration holds.
It has no spare cells, so every logic fix after the base masks would need a
new mask set. Release 1.4 places groups of spare cells over the rows of the
L and takes the IDCODE version from tie cells, as an ECO on the routed 1.3
database (specification, Spare cells). The RTL change is the version tie
wrapper in the TAP. The ports, the chain order and the IDCODE value
(32'h1C5A1001) stay as they are. The run record is "Spare-cell ECO, release
1.4" in ``runs/``.

Stages
------

Each stage is one layout session on the routed 1.3 database and saves a
database under ``build/rlm/eco/``.

#. ``1_version`` (``flow/eco/version_ties.tcl``): the fill goes, and for each
   bit of the version a TIEHI and a TIELO (``u_tap.u_version.u_bitK_high``
   and ``_low``, named as synthesis names them) take the free sites nearest
   the data register bit ``dr_shift[28 + K]``. The bit's D pin moves to an
   AO22 that loads the connected tie in Capture-DR under IDCODE and the old
   data otherwise, with the select decoded from the state and instruction
   registers' outputs by four cells. No start cell changes.
#. ``2_spares`` (``flow/eco/spares.tcl``, ``flow/spares.tcl``): the groups
   of ``flow/spare_mix.tsv`` at their points, in the free sites nearest each
   point, flops first, 1 um clear of every clock-tree cell, fixed, every
   input on the group's TIELO. The stage writes the points for the spare
   list. ``SPARE_TRIAL=1`` places six groups only, for the trial.
#. ``3_route`` and ``rlm_routed``: incremental routing of the nets whose pins
   changed, then fill, the routed views and the ECO's figures against the
   start layout, as in 1.3.

Spares and version ties join no chain, so the chains are those of 1.3.

How the result is judged
------------------------

* A trial with six groups first, under sign-off's frozen, equiv, rtl,
  constrained and structure checks, shows that tied spare flops and open
  spare outputs pass.
* Sign-off's frozen check holds ports, pins, pin order, outline and every
  start cell's place against the routed 1.3 layout, with nothing excepted,
  and at most 0.5% of the nets rerouted. Its equiv check compares the
  routed netlist with the reference netlist, whose TAP is that of the 1.4
  synthesis, and its rtl check with the 1.4 RTL.
* The reach check holds every placed standard cell within 25 um of a
  complete group. The chain check holds each spare flop's CLK, D, SI and SE
  on a tie and the 16 chains to the 1.3 order.
* The TAP sequence on the routed netlist reads 32'h1C5A1001, and
  32'h3C5A1001 on a copy with bit 1 moved to its TIEHI.
* Workload power within 0.2 mW of 1.3's 64.95 mW, IR within 2.4% at the
  peak, setup at SS at least +18.7 ps in func and bist, hold at FF at least
  +8 ps, every clock-path pin within 55 ps and the SRAM clock paths under
  50 ps at SS.

Release 1.3: macro clock gating on the 1.2 block
================================================

Release 1.2 (commit ``22346c8``) is the block that chip integration holds.
Its 18 SRAM macros are clocked in every cycle, and the kit's view charges
the same energy at every clock edge whether the macro is enabled or not, so
the macros draw 74.0 of the workload's 130.6 mW. Release 1.3 gates each
macro's clock with its own chip enable (specification, Power) as an ECO on
the routed 1.2 database. The RTL change is one clock gate in each SRAM
wrapper. Nothing at the ports changes, so the IDCODE stays 32'h1C5A1001 and
the test program is unchanged. The run record is "Power ECO, release 1.3" in
``runs/``.

The macro clock paths of 1.2
----------------------------

Each macro's clock pin is driven by a BUFx8 (``clkbuf_sram*``) beside the
pin, because the pin takes 25 fF. That buffer hangs on a leaf-feeding net of
the clk tree (the feeder net), next to the leaf buffers of the registers that
talk to the macro, so that the macro's clock arrives with theirs. The feeder
nets are driven by BUFx4 to BUFx8 cells, one stage below a net of the upper
tree. In 1.2 the macro pins read 347 to 364 ps of clock arrival at SS and 206
to 217 ps at FF, and the slowest SRAM clock-path pin reads 53.6 ps at SS
(``clkbuf_sram17079/A``).

No clock gate can take the BUFx8's place. An ICGx1 into the macro pin reads
about 290 ps at SS, and only the large DC gates reach 50 ps, with a 5.75 fF
clock pin that would push the feeder net over the 55 ps limit. The gate
therefore goes ahead of the BUFx8, and because it adds 25 to 35 ps it is fed
one stage up the tree, from the net that fed the feeder net's driver.

Stages
------

The ECO is a sequence of layout sessions on the routed 1.2 database, each
saving a database under ``build/rlm/eco/``. Objects are found by query: a
macro is a block instance, its BUFx8 drives its clock pin, and the feeder net
and the net above it follow from the drivers.

#. ``1_gates`` (``flow/eco/macro_gates.tcl``): for each macro, an ICG named
   as synthesis names it (``<wrapper>.u_ram_gate.u_icg``) with its clock pin
   on the net above the feeder net, its enable on the macro's ce net where
   its logic drives it (ahead of the hold buffers on the macro input), its
   test enable on the scan_en net of the nearest clock gate, and its output
   on the BUFx8's input. The rows around the macros are packed, so each gate
   takes the free gap nearest its BUFx8 that adds no more than 5 um to the
   wire from the upper net. A net that then feeds gates across a bank and
   reads over 45 ps at SS on placement estimates gives those gates a driver
   of their own, fed from the same net as its driver, so that they keep their
   stage. Each new driver, then each gate, takes the size and threshold
   voltage that bring its macros' clock arrival at SS nearest 1.2's.
#. ``2_repair`` and ``3_route``: timing repair that moves no start cell and
   incremental routing of the nets whose pins changed, as in 1.2.
#. ``4_tune`` (``flow/eco/tune.tcl``, ``flow/eco/tune_pick.py``): placement
   estimates put some macros up to 8 ps from 1.2 once routed. On the
   extracted wires, each gate whose macro is more than 3 ps from 1.2's
   arrival at SS or FF takes the size that fits its place and comes nearest,
   with its BUFx8's input within 45 ps at SS.
#. ``5_route`` and ``rlm_routed``: routing of the resized gates' nets, fill,
   the routed views and the ECO's figures against the start layout.

The chains are those of 1.2, since the ECO adds no flop.

How the result is judged
------------------------

* The workload power is sign-off's power less the configured macro_mw, at
  most 85 mW, and each macro group is within 10% of the specification's
  expected figure (``make own-power-workload``). IR is judged at the peak, on
  the same run.
* Every SRAM clock-path pin reads under 50 ps at SS (``make
  own-macro-clocks``), every clock-path pin within 55 ps at every corner and
  mode (``make own-clock-slew``), and each macro's clock arrival at SS and FF
  is within 3 ps of 1.2's or the run record says why not.
* Sign-off's frozen check holds the ports, pins, pin order, outline and every
  start cell's place against the routed 1.2 layout, and its equiv and rtl
  checks compare the routed netlist with the synthesized 1.3 RTL and with the
  RTL itself.
* Setup at SS is at least +18.7 ps in func and bist, hold at FF at least
  +8 ps in every mode, and TNS is 0.

Release 1.2: the clock ECO on the 1.1 block
===========================================

Release 1.1 (commit ``5b8823a``) is the block that chip integration holds.
Its clock trees miss the constraints' 55 ps clock-path slew limit on 12 tree
pins at SS once the clock slew check reads the extracted wires. Release 1.2
mends the trees as an ECO on the routed 1.1 database. The RTL, the ports and
the pins are those of 1.1, so the IDCODE stays 32'h1C5A1001 and the test
program is unchanged. The run record is "Clock ECO, release 1.2" in
``runs/``.

Where the trees miss the limit
------------------------------

Every pin over the limit sits on one of three nets, and the cause is the
same on all three. The tree builder aims its 45 ps target at the leaves,
where the registers are, and holds the upper tree and the nets from the
ports to no target of its own.

* The tck root buffer stands at the centroid of the tck registers, 62 um of
  M6 and M7 from the tck pin. The constraints drive every input with a
  BUFx2, which takes that wire to 91.9 ps at SS.
* Two upper nets of the clk tree, ``clknet_2_0__f_clk`` and
  ``clknet_leaf_0_clk``, each driven by a BUFx16f, reach 6 to 8 buffers and
  the covariance unit's clock gate across 233 and 252 um of M6 and M7. Their
  far loads read 58 to 73 ps.

The two clk nets are the only loads of ``clknet_1_0__f_clk``, so the whole
clk tree passes through them. An extra stage on both therefore delays every
clk register alike and keeps the tree's balance.

Stages
------

The ECO is a sequence of layout sessions on the routed 1.1 database, each
saving a database under ``build/rlm/eco/``. Objects are found by query, not
by name.

1. **Tree.** The nets with a load over 55 ps at SS are read with the 1.1
   extraction. Each clock port whose loads lie more than 20 um away gets a
   BUFx12f beside its pin; the clk and ring_clk port nets reach 4.1 and
   1.9 um and keep their wiring. Every net over the limit is split together
   with its siblings, the other nets fed by its driver's input net. The
   loads of a split net are grouped by direction from the driver (loads
   within 30 um form one group, and a gap of more than 45 degrees starts a
   new one), and each group goes behind a new buffer of the driver's size,
   placed at the driver. The new buffers are legalized with every start
   cell locked. The trees stay buffers only, with the clock's own polarity,
   and the SRAM clock buffers stay on the register tree where they are.
2. **Repair.** As in 1.1: setup at SS in every mode and hold at FF to 10 ps
   on the paths that miss it, sizing and buffering only, no start cell
   moved. The extra clk stage moves clk later against ring_clk, which runs
   in phase with it in shift mode, so hold across the two clocks is the
   repair's main work.
3. **Route.** Incremental global and detailed routing of the nets whose
   pins changed or moved, as in 1.1.
4. **Finish.** Fill, supply connection, the routed views, extraction,
   timing per mode and corner and the ECO's figures. The chain order is
   that of 1.1, since no flop moves between chains. The GDS is streamed
   from the routed DEF.

How the result is judged
------------------------

Sign-off judges 1.2 with a ``[frozen]`` section whose start is the routed
1.1 layout, rebuilt from its release commit (``make release-1.1``), keeping
the ports, the pins and their order on each edge, the outline and the
placement. The ECO removes and replaces no cell, so the section has no
exceptions. Equivalence runs against the synthesized 1.1 netlist, and the
rtl check against the RTL. The aim is no start cell moved and under 1% of
the nets rerouted.

The clock slew check must pass on the 1.2 layout at every pin of every
tree, at SS, TT and FF in every mode. Every mode closes at SS and FF, and
no mode's worst setup slack at SS or hold slack at FF may fall more than
2 ps below its 1.1 figure unless the run record shows the path and why. Hold
at FF stays at least 8 ps. IR drop, SLVT share, the outline, BIST, the TAP
sequence and the shift of every chain are judged as in 1.1.

Release 1.1: the ECO on the 1.0 block
=====================================

Release 1.0 (commit ``3bc8575``) is the block that chip integration holds.
Release 1.1 adds per-carrier framing and overflow bits to STATUS and moves
the IDCODE version field to 1 (interface, Register map and TAP). The change
reaches the layout as a functional ECO on the routed 1.0 database, not as a
new layout: the outline, the pins, the power grid, the clock tree and every
placed cell outside the change stay where chip integration has them.

The run record of this ECO is "Release 1.1 ECO" in ``runs/``.

The change in the logic
-----------------------

The RTL change touches four units and the top's wiring:

============  ==============================================================
Unit          Change
============  ==============================================================
dispatcher    The framing count and its single event pulse go; each carrier
              gets an event flop, fed by a per-carrier pairing-drop flop and
              the late drop of the issued pair's carrier.
filter        The overflow pulse becomes one pulse per carrier.
regfile       Six sticky carrier bits in clk, a two-flop synchronizer of
              their own into ring_clk, and the STATUS read mux for bits
              [10:5]. The two 1.0 sticky bits keep their flops and names,
              and take the OR of their carrier bits' next values.
TAP           The IDCODE constant (bit 28). TAP flops are not on the chains.
============  ==============================================================

Registers keep the RTL's names through synthesis, and the units keep their
borders, so every cell of the change is named after its unit. Gate and net
names are not stable: the 1.1 netlist, synthesized from scratch, differs from
the 1.0 netlist in most gates of every unit, changed or not, because mapping
follows timing across the whole design. A diff of names can't find the
change.

Stages
------

The ECO is a sequence of layout sessions on the 1.0 routed database, each
saving a database under ``build/rlm/eco/``. Release 1.1's stage scripts are
those of its release commit ``5b8823a``, which ``make release-1.1`` runs in a
tree of its own.

1. **Logic.** Both netlists are simulated with the same random values on
   every register, input port and macro output (keyed by name), and every
   net gets a signature, its value over all the patterns. A register of the
   1.1 netlist is changed if its next-state signature differs from the same
   register's in the start database, if its cone reads a register that only
   one of the two netlists has, or if the start lacks it. A start register
   that 1.1 lacks is removed. Each changed register's new cone is copied
   from the 1.1 netlist down to the first nets whose signature, or its
   complement, the start database already carries from the same registers,
   so cells are created only for the functions that the start lacks. Cells
   that the change leaves without a load are swept. The new cells are left
   unplaced. New flops are scan flops with SE on ``scan_en`` and SI on their
   own QN until stage 3 stitches them. A removed flop's successor in its
   chain takes the removed flop's SI net at once, because an undriven SI
   stops the equivalence check, so the chains are joined round the removed
   flops before stage 3. A signature match can be wrong where no pattern
   sets the case that tells two nets apart. The patched database is
   therefore simulated once more against the 1.1 netlist, and the proof of
   the final netlist against the RTL would fail on such a match.
2. **Placement.** A new cell starts at the centroid of the placed pins that
   it connects to, and new cells that connect only to each other follow in
   a few rounds of averaging. Fill is taken out around those points alone,
   the detailed placer puts the new cells into the nearest free sites with
   every start cell locked, and fill goes back into what is left. A new flop
   then takes its clock from the leaf net of the nearest start flop behind
   the same clock port and clock gates, and its scan enable from the nearest
   scan flop's branch of the scan-enable tree.
3. **Scan.** The 16 chains were cut from one path through the block, so the
   end of one chain and the start of the next are neighbours. Each new flop
   goes between two flops of its own clock in a chain, where it lengthens
   the chain least, so that a lockup latch still stands only where a chain
   changes clock and none is added or lost. To keep the chains within one
   flop of each other, flops then pass across the boundaries between
   chains. A boundary whose two ends are near moves as a whole, and
   elsewhere single flops pass to the best place in the next chain. Only the
   hops that differ from the placed chains are rewired, each from where the
   element's old hop ended, and no new hop costs shift hold. Cells of the
   old hops that the rewiring leaves without loads are removed, but cells
   that drove nothing in the start layout stay. The chain order file is
   written again.
4. **Repair.** Timing repair at SS and FF in every mode may size and buffer
   but moves no start cell. New cells are legalized with every start cell
   locked. A start cell keeps a new size only where the free sites beside
   it take the new width, in place; every start cell that the repair
   shifted is put back, and the stage stops if one has moved. Hold is
   repaired to 10 ps at FF on the paths that miss it, so that 8 ps, the
   margin that the chip's flat timing may take, stands after routing.
5. **Route.** Incremental global routing, the wires of the nets whose pins
   changed or moved destroyed, detailed routing of those nets.
6. **Finish.** Fill, supply connection, the routed views, extraction and
   timing per mode and corner, and the ECO's figures. The GDS is streamed
   from the routed DEF as in 1.0.

How the result is judged
------------------------

Sign-off judges the 1.1 layout with a ``[frozen]`` section whose start is
the routed 1.0 layout, rebuilt from the release commit (``make
release-1.0``), and which keeps the ports, the pins and their order on each
edge, the outline and the placement. Its exceptions may name only fill, the
cells that the logic change itself removes or replaces (the removed
registers and the gates and buffers that only they or the replaced cones
used) and the buffers of the scan hops that the restitch replaces. Each cell
is named exactly and grouped under its group's reason. A script writes that
block of the configuration from the ECO's lists of removed cells, and in its
check mode fails where the configuration differs from them. Equivalence
runs against the resynthesized 1.1 RTL. The figures are cells added,
removed, resized and moved, and nets rerouted; the aim is no start cell
moved and under 1% of the nets rerouted.

Every mode closes at SS and FF as in 1.0, with 8 ps of hold at FF; IR drop
stays within 2.4% at peak, SLVT within 35% of the cells, the outline within
its goal; BIST, the TAP sequence with the 1.1 IDCODE and the shift of every
chain are simulated on the final netlist.

What the plan does not hold
---------------------------

* Only the logic change is in the patch. Cells that the 1.0 flow added
  (buffers, hold cells, the tree) stay as they are unless the change removes
  their load.
* The SRAM views are still typical-only, as in 1.0.
