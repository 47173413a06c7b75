=====================================
Release 1.1: the ECO on the 1.0 block
=====================================

Release 1.0 (commit ``3bc8575``) is the block that chip integration holds.
Release 1.1 adds per-carrier framing and overflow bits to STATUS and moves
the IDCODE version field to 1 (interface, Register map and TAP). The change
reaches the layout as a functional ECO on the routed 1.0 database, not as a
new layout: the outline, the pins, the power grid, the clock tree and every
placed cell outside the change stay where chip integration has them.

This document is the plan. The run record of the ECO is in ``runs/``.

The change in the logic
=======================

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
======

The ECO is a sequence of layout sessions on the 1.0 routed database, each
saving a database under ``build/rlm/eco/``:

1. **Logic.** Both netlists are simulated with the same random values on
   every register, input port and macro output (keyed by name), and every
   net gets a signature. A register of the 1.1 netlist whose next-state
   signature differs from the same register's in the start database, or
   that the start lacks, is changed; a start register that 1.1 lacks is
   removed. Each changed register's new cone is built from the 1.1 netlist,
   reusing every start net whose signature it needs and creating cells only
   for the functions that the start lacks. Cells that the change leaves
   without a load are swept. A signature match can be wrong only by a
   collision, and the proof of the final netlist against the RTL would fail
   on it.
2. **Placement.** New cells go near the pins that they connect to, into free
   sites, with every start cell fixed. New flops take their clock from the
   leaf net of the tree that clocks a nearby flop of the same synthesized
   clock, and their scan enable from the nearest net of the scan-enable tree.
3. **Scan.** Removed flops leave their chains, which are joined round them;
   new flops join chains of their own clock, next to near flops, so that the
   16 chains stay within one flop of each other, a lockup latch still stands
   only where a chain changes clock, and no new hop costs shift hold. The
   chain order file is written again.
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
========================

Sign-off judges the 1.1 layout with a ``[frozen]`` section whose start is
the routed 1.0 layout, rebuilt from the release commit (``make
release-1.0``), and which keeps the ports, the pins and their order on each
edge, the outline and the placement. Its exceptions may name only fill and
the cells that the logic change itself removes or replaces, each with its
reason. Equivalence runs against the resynthesized 1.1 RTL. The figures are
cells added, removed, resized and moved, and nets rerouted; the aim is no
start cell moved and under 1% of the nets rerouted.

Every mode closes at SS and FF as in 1.0, with 8 ps of hold at FF; IR drop
stays within 2.4% at peak, SLVT within 35% of the cells, the outline within
its goal; BIST, the TAP sequence with the 1.1 IDCODE and the shift of every
chain are simulated on the final netlist.

What the plan does not hold
===========================

* Only the logic change is in the patch. Cells that the 1.0 flow added
  (buffers, hold cells, the tree) stay as they are unless the change removes
  their load.
* The SRAM views are still typical-only, as in 1.0.
