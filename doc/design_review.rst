========================
Cervia-RLM design review
========================

Before any design work the plan was reviewed by reviewers who had no part in
it and read only the requirements and the plan. They worked concrete cases
through it and recomputed its budgets, and reported only faults they could
show with a failing case. A second review of the plan found six more cases
(R13 to R18). The plan was fixed for every row below, and the specification
describes the fixed design.

Bench runs are named after their plusargs (for example, bench run
``test=resets``).

First review
============

.. list-table::
   :header-rows: 1
   :widths: 5 34 9 32 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - The covariance stream runs a symbol ahead and an apply changes carrier
       0 from 273 to 106 PRB between the two writers' symbol boundaries. The
       covariance writer takes 84 entries of carrier 1, and every later
       symbol is whitened with factors 84 entries out of place.
     - serious
     - tlast and tuser delimit symbols, N_PRB only checks the length, one
       tag travels with each pair, and a pair that disagrees is consumed and
       dropped with a framing error. A symbol over 273 PRB is closed at the
       limit.
     - bench run ``test=review``
   * - R2
     - 6,552 Q0.12 terms of a 273-PRB symbol wrap the 24-bit sum once the
       mean term passes 0.625. At -8 dB with beta 1.5 the link reads +2.9 dB
       and reports in-sync. With Q1.11 terms a high SINR gives a zero sum,
       and ln(0) is undefined.
     - serious
     - Terms are Q1.11. A zero sum, or an SINR_eff beyond the curve, reads
       the curve's end point.
     - mapping model cases, bench run ``test=review``
   * - R3
     - BIST is started while three carriers stream. The lanes read March
       patterns, about 470 beats are lost, and the cleared tables make every
       carrier report in-sync.
     - serious
     - BIST holds the clk functional logic in reset with its ports closed.
       After BIST, indications stay blocked until an apply, which software
       sends once it has rewritten the tables.
     - bench run ``test=bist``
   * - R4
     - With tck stopped, synchronously reset TAP flops keep their power-up
       state. After a BIST run, ``rst_n`` alone makes BIST restart. A beat
       handshaken in the cycle that ``rst_n`` falls is lost.
     - serious
     - ``trst_n`` clears the TAP flops directly. Crossings cannot create a
       request on a reset (R14). Pin flops close the ports one cycle ahead
       of the domain reset (R16).
     - bench run ``test=resets``
   * - R5
     - ``ring_rst_n`` cuts a frame after its header has left. The next node
       takes the next header and address as address and data, and every
       later frame is shifted by one word.
     - serious
     - A start-of-frame flag marks each header, a frame cut short is
       discarded, and after reset a node waits for the next start of frame.
     - bench run ``test=ring``
   * - R6
     - ``tap_tdo`` launches on the falling edge and is sampled at the next
       rising edge. A 20 ns output delay against that rising edge leaves
       -0.15 ns in every mode.
     - serious
     - The 20 ns count from the launching falling edge, and the test
       protocol strobes at the next rising edge.
     - sign-off timing, all modes
   * - R7
     - Back-to-back covariance pairs put 267 pins against the east core edge,
       and with channels the four macros need 96.9 um under a notch of 85.2
       um.
     - serious
     - Pairs face each other across one shared channel with their pinless
       sides outward, 86.9 um for both pairs, the factored pair at or just
       west of the inner corner.
     - floorplan run, floorplan check
   * - R8
     - A half is handed to the lanes only when full, so a 204-RE tail is
       read in 816 cycles and the source must refill 512 REs in that time. A
       half-rate source costs 208 cycles a symbol, and a 217-PRB tail leaves a
       336-cycle gap.
     - minor
     - The estimate buffer is one circular buffer of 1,024 REs, which the
       lanes read RE by RE behind the writer, and a read wins a bank
       conflict.
     - bench runs ``test=workload`` (figure ``symbol_cycles``) and
       ``test=rate`` (217 and 133 PRB from a half-rate source)
   * - R9
     - Recovering from a fade, the slow average is 15% (above Qout 10%) and
       the fast 1% (below Qin 2%) in the same period.
     - minor
     - Out-of-sync alone is sent.
     - bench run ``test=review``
   * - R10
     - The units add up to 86,800 cells without BIST, whose collars alone
       need about 4,200 cells.
     - minor
     - BIST is counted at 8,000 cells, the total is 89,000 at three lanes.
       The cell ceiling stays at twice the requirement's estimate.
     - first synthesis, count by unit
   * - R11
     - The kit's SRAM Liberty already gives about 4.1 mW a macro. Adding the
       requirement's macro figures on top counts 114 mW of macros against
       40.4 mW.
     - minor
     - Macro power is not added in the limits. A project script compares the
       workload power with the worked-out peak, and macro power is added only
       where the workload falls short.
     - power comparison on every sign-off run
   * - R12
     - With about 300 ps of clock insertion, a register at ``ind_data``
       seems to leave no room in a 340 ps budget.
     - not a fault
     - Port budgets count from the mean clock arrival at the registers, and
       port registers stay within 30 ps of that mean.
     - sign-off clock and port checks, func and bist

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 5 34 9 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R13
     - Symbols paired by arrival order stay misaligned for good once one
       stream loses a symbol, or once ``rst_n`` ends inside a symbol on one
       stream and between symbols on the other.
     - serious
     - tuser carries a 5-bit symbol number. Equal numbers pair and the older
       head is dropped with a framing error. Each stream is discarded through
       its first tlast after ``rst_n``, and each writer queues at most 8
       symbols.
     - bench runs ``test=review`` and ``test=resets``
   * - R14
     - A toggle handshake reads a reset of one side as a change of level, so
       ``rst_n`` alone after a BIST run starts BIST again, or a table access
       is repeated.
     - serious
     - Four-phase level handshakes with held data. During its reset a
       receiver's acknowledge follows the synchronized request.
     - bench run ``test=resets``
   * - R15
     - With a tag taken by each writer at its own first beat, an apply
       between the two writers' first beats gives the halves of one pair two
       configurations, for example a carrier enabled on one stream and not
       on the other.
     - serious
     - One tag per pair, taken by the dispatcher when the pair starts. Both
       writers store every symbol and the covariance unit factors every
       entry.
     - bench run ``test=review``
   * - R16
     - An asynchronously asserted reset reaches the synchronous clears of
       the whole clk domain at any point in a cycle, so one pipeline can
       enter reset over two cycles, and the gate after ``est_tready`` puts an
       untimed path from ``rst_n`` to an output.
     - serious
     - Assertion and release are both synchronous. The pin flops are cleared
       one cycle ahead of the domain from the synchronizer's early output.
     - bench run ``test=resets``
   * - R17
     - In capture both clocks pulse together, but they enter on separate
       pins and trees, so every path between clk and ring_clk races on the
       tester's skew.
     - serious
     - Capture pulses one clock at a time, and the capture constraints treat
       the clocks as asynchronous.
     - sign-off timing in capture, scan shift simulation
   * - R18
     - A pair whose streams agree with each other but not with the
       carrier's N_PRB raised a framing error, but whether its BLER reached
       the filter was left open.
     - minor
     - tlast or the 273-PRB limit ends every symbol. A pair whose lengths
       disagree, whose carriers differ, or whose length differs from N_PRB
       is dropped with a framing error and gives no BLER.
     - bench run ``test=review``

Later changes
=============

A later change to the architecture gets the same review from one fresh
reviewer who reads only the requirements and the plan with the change, and
its findings are added here as new rows.

After the freeze
----------------

A review of the routed block, read as its receiving owner would read it,
found one case, and it is the reason for the only RTL change after the
freeze.

.. list-table::
   :header-rows: 1
   :widths: 5 34 9 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R19
     - ``ind_ready`` was used at its pin by the indication queue's pop,
       pointer and head logic. Its 340 ps budget left 10.9 ps of setup slack
       at SS (run signoff-2), so an arrival at the port a little later than
       the budget fails the block's own setup, and the port's zero minimum
       delay cost some 50 ps of hold buffers on the same path.
     - serious
     - A two-entry output slice between the queue and the port. ``ind_ready``
       only enables the port registers and clears the skid entry, and the
       queue's head leaves whenever the skid entry is free. The queue keeps
       a head and five entries, so 8 indications are held with the one on
       the port, as before.
     - bench run ``test=indications``, filter unit test

Release 1.1 change
------------------

Release 1.1 adds a sticky framing bit and a sticky overflow bit for each
carrier to STATUS and sets the version field of IDCODE to 1. It reaches the
layout as a functional ECO on the routed 1.0 block. The change was reviewed
by one reviewer who had no part in it. The review read the requirements, the
changed specification, interface and test protocol, the ECO plan and the
change request's section on the ECO, and worked cases through them. It then
read the RTL change, the ECO's stage scripts, the stitched chain order of
release 1.0 rebuilt from its commit, and the logs of a trial of the first
ECO stages in a separate build folder (not a recorded run), to confirm or
refute each case. Every row of the specification's drops table, the
attribution of overflows, the lag across the crossing, ``rst_n`` and
``ring_rst_n`` at any point of it, an apply in flight and a reset in
mid-traffic gave the outcome that the documents state. Row C1 is the change
itself, and R20 onwards are the faults found.

.. list-table::
   :header-rows: 1
   :widths: 5 34 9 32 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - C1
     - Change request of release 1.1. With three carriers, software cannot
       tell which carrier a framing error or an overflow came from, so it
       has to restart every stream on either bit. The test program must
       also tell the two releases apart.
     - change
     - STATUS bits [7:5] and [10:8] are sticky framing and overflow bits of
       carriers 0 to 2, and bits 0 and 1 are their OR in clk. A drop sets
       the bit of the carrier that it drops, so a pairing drop of carrier 3
       or of a disabled carrier now sets nothing, and the 1.0 count that
       deferred a second event of one cycle is gone. The six bits reach
       ring_clk through two-flop synchronizers of their own. IDCODE is
       32'h1C5A1001. The layout takes the change as a functional ECO on
       the routed 1.0 database.
     - bench run ``test=status``, register file, TAP, datapath and
       evaluation filter unit tests
   * - R20
     - The test protocol (Scan) gives 15,211 flops with chains 0 to 10 at
       951, a load of 951 shift cycles, ``scan_out`` inverted on the
       951-flop chains and the chain order file from ``make stitch``, and
       says that the scan sequences are the same for both releases. The
       release layout rebuilt from its commit already stitches 15,213 flops
       with chains 0 to 12 at 951 (its order has the lockup
       ``scan_lockup_6_663`` that run signoff-5 reports). Release 1.1 adds
       27 flops and removes 6, which gives 15,234 flops in fourteen chains
       of 952 and two of 953, 657 of them on ring_clk. A tester that shifts
       951 cycles leaves the last one or two positions of every chain
       unloaded, and the last flop of a 952-flop chain has parity 0, so
       ``scan_out`` is not inverted where the protocol says it is. ``make
       stitch`` on the 1.1 sources stitches a new placement, while the 1.1
       order is the file of the ECO's scan stage, which ``make handoff``
       delivers as ``rlm_scan_chains.txt``.
     - serious
     - Fixed. The Scan section gives both releases' chains from their
       chain order files (1.1: 15,233 flops, chain 6 at 953 and the others
       at 952, 657 on ring_clk, loads of 953 cycles; the ECO also removes
       ``u_mapping.mantissa[1]``, which the 1.1 netlist drops), parity by
       chain length, and the scan stage of the ECO as the writer of the 1.1
       file.
     - ``make own-scan`` and ``make own-chains`` on the ECO's chain order
       file; the protocol's figures are read from that file by hand.
   * - R21
     - The TAP simulation on the netlist (``make own-tap``), by which the
       ECO plan judges the final netlist, expects IDCODE 32'h0C5A1001 in
       the committed project. The ECO changes ``u_tap.dr_shift[28]``, so
       the 1.1 netlist captures 32'h1C5A1001 and the sequence fails at
       "IDCODE after reset". No run on a netlist has yet shown the test
       program reading version 1.
     - minor
     - Fixed. The netlist bench expects 32'h1C5A1001.
     - ``make own-tap`` on the 1.1 routed netlist, which ``make signoff``
       runs; bench run ``test=status`` and the TAP unit test on the RTL.
   * - R22
     - The ECO's scan stage gathers every buffer and inverter that a scan
       net reaches, functional ones included, and deletes those whose
       output has no load. The routed 1.0 layout holds three such INVx1
       (``rebuffer1808``, ``rebuffer1990`` and ``rebuffer2058``), each
       driven through an inverter from a scan flop's QN and driving
       nothing. In the trial these three cells, and no others, were gone
       after the scan stage. They are start cells that the logic change
       does not remove, so sign-off's frozen placement check fails on them,
       and the ECO plan allows exceptions only for fill and the logic
       change's own cells.
     - minor
     - Fixed. The scan stage keeps every cell that drove nothing before
       it ran, and removes only cells of hops that its rewiring leaves
       without a load.
     - sign-off's frozen check on the 1.1 layout, whose exceptions name
       none of the three
   * - R23
     - The interface says that an event in the clk cycle of an apply wins
       for its own bit, but not in which cycle a drop's event falls. With
       the specification's delays, a pairing drop decided in either of the
       two clk cycles before the apply loads the shadow configuration is
       judged with the old enables and still sets its bit after the apply,
       and so does a late drop in the cycle before. For example, software
       disables carrier 0 and writes APPLY to clear STATUS, a carrier 0
       symbol is dropped for its number one cycle before the load, and bit
       5 then reads set under a configuration in which carrier 0 is
       disabled. A verifier working from the interface alone would take
       that for a fault.
     - minor
     - Fixed. The interface gives the delay from a drop to its bit.
     - bench run ``test=status`` moves an apply across a pairing drop and
       an overflow of carrier 0, cycle by cycle, with carrier 0 enabled; the
       register file unit test puts events into the apply's own cycle. An
       apply that disables the carrier is not tested.
   * - R24
     - The interface names an apply and ``rst_n`` as what clears the six
       carrier bits and bits 0 and 1. A BIST run clears them as well,
       because it holds the clk side of the register file in reset
       (specification, Resets). With carrier 1's framing bit set, BIST
       runs through the TAP, and STATUS then reads 0x0004 where a bench
       written from the interface expects 0x0045.
     - minor
     - Fixed. The interface names BIST among the clears.
     - bench run ``test=status`` sets carrier bits, runs BIST and reads
       them clear
   * - R25
     - The ECO's start is release 1.0 rebuilt from its commit at 8
       threads, on the premise that placement and routing then repeat
       exactly, and the frozen check compares the 1.1 layout with that
       rebuild only. The project keeps no figure of the layout that chip
       integration holds, such as a checksum of its DEF or GDS, to hold
       the rebuild against. If the placer or router where the rebuild runs
       differs from the release's, the rebuild differs, the ECO keeps it,
       the frozen check passes, and cells outside the change are not where
       chip integration has them. The rebuild's chain order does carry the
       lockup ``scan_lockup_6_663`` of run signoff-5, but the hand-off
       folder in the build area holds 15,211 scan flops against the
       rebuild's 15,213, so a hand-off from another layout would not be
       noticed either.
     - minor
     - Fixed. ``runs/release-1.0.digest`` holds the SHA-256 of the released
       layout's routed DEF (the one that run signoff-5 lists among its
       inputs), netlist, chain order and GDS without its dates, and ``make
       release-1.0`` fails unless the rebuild equals it. The hand-off of the
       released layout (built from the signoff-4 layout) holds 15,213 scan
       flops and that DEF; the 15,211 were an older hand-off in another
       build folder.
     - ``make release-1.0`` (in CI); unit test ``layout_digest`` shows the
       digest failing on a changed DEF byte, GDS shape, cut GDS and missing
       file
   * - R26
     - The placement stage hangs each new flop on the leaf net of the
       nearest start flop of its clock, with no limit on the load that a
       leaf takes, and the repair stage may neither buffer nor resize the
       clock tree. In the trial, ``clknet_leaf_27_ring_clk`` took five of
       the twelve new synchronizer flops, and ``clknet_leaf_119_clk`` took
       four dispatcher flops, three of them 19 to 24 um from the flop
       whose leaf they share. A leaf pushed over the clock-path slew limit
       can then be mended only by placing the new flops again.
     - note
     - None in the plan. A limit on new sinks for each leaf, or a choice
       among the nearest leaves by their load, would bound it.
     - Sign-off's clocks check (register pins at TT) and slack check on
       the 1.1 layout (run signoff-6) pass. ``make own-clock-slew``, with
       the layout's wires, finds the register pins within the 55 ps
       clock-path limit (43.5 ps worst at SS) but 12 pins of the upper
       trees over it, as in 1.0, none of them a leaf that took new flops;
       in a trial of the ECO the busiest leaf rose by 3.2 ps. Release
       1.2's clock ECO mends those 12 pins, and the check passes on the
       1.2 layout (53.6 ps worst at SS, run signoff-8).
   * - R27
     - The ECO plan lets timing repair size cells and says that start
       cells are locked while new and resized cells are legalized. A start
       cell sized up is wider than its old sites and must move or overlap
       its neighbour, which the frozen placement check rejects.
     - note
     - The repair stage sizes a start cell only where the free sites
       beside it take the new width, puts back every start cell that the
       repair shifted, and stops on a moved start cell; the plan now says
       so.
     - the repair stage's count of moved and resized start cells, and
       sign-off's frozen check (0 moved, 12 resized on the ECO build)
   * - R28
     - Only the TAP tells the releases apart. Software reads ID 0x524C
       from both, so a 1.1 driver on a 1.0 block sees bit 0 set with bits
       [7:5] clear, which the 1.1 interface allows only within one ring_clk
       cycle of a change, and it cannot tell the two cases apart without a
       second read.
     - note
     - None in this release, because the change request leaves every
       other register as it was.
     - no test, a property of the register map
   * - R29
     - The interface lets a read within one ring_clk cycle of a change
       show bit 0 apart from the OR of bits [7:5]. An apply that clears
       carrier 0 in the cycle of carrier 1's event, with carrier 0's
       synchronizer taking its change one edge before carrier 1's, reads
       bit 0 set and bits [7:5] clear. Simulation without delays resolves
       every synchronizer at the same edge, so no run shows such a read,
       and the bench fails any read in which the bits differ.
     - note
     - None in the design, since the interface states the window.
     - No run can show it. Bench run ``test=status`` checks the lag of
       each read and the OR rule in clk.

Release 1.3 change
------------------

Release 1.3 gates the clock of each SRAM macro with the chip enable that the
macro sees, so that an idle macro takes no clock edge, and reaches the layout
as an ECO on the routed 1.2 block. The change was reviewed by one reviewer
who had no part in it and read the requirements, the plan with the change
and the released project. The review gave the three serious cases R30 to R32
and no failing case on the functional side.

We then worked the functional cases through the RTL change and the benches.
Every macro enable is a register or logic of registers that the reset clears
at its first edge, and the table macros' enable is logic in the mapping unit.
BIST enables every macro in every cycle of March C-, ``scan_en`` opens every
gate in shift, and in capture each gate follows its functional enable. Each
reader takes ``rd_out`` at the edge right after its access (the bank output
registers, the covariance unit's entry and factor registers, the mapping
unit's beta word, curve points and table read register, and each collar's
check register). The four-state reset check (``make xprop``) finds no
control output unknown after reset. None of these gave a failing case. The
gate's enable is the net that drives the macro's ``ce_in``, whose worst paths
in run signoff-8 had 151.4 ps of setup slack at SS (the beta table, from
``u_mapping.input_valid``) and 16.5 ps of hold slack at FF. The gate is
clocked some 25 to 35 ps ahead of its macro pin, which that setup slack
covers, and its hold gains as much. Sign-off times the enable as a setup and
hold check of the gate cell. Rows R33 to R35 are what this second reading
found, with the unit test ``sram_gate`` and sign-off's function checks on the
1.3 RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 34 9 32 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - C2
     - Change request of release 1.3. The kit's SRAM view charges 1.345 pJ
       on every clock edge whatever the enable, so each macro draws about
       4.1 mW while idle, and the 18 macros take 74.04 of the workload's
       130.63 mW in run signoff-8.
     - change
     - Each SRAM wrapper puts a clock gate (``rlm_clock_gate``) ahead of its
       macro, with the macro's chip enable on the enable (the collar's while
       ``bist_active`` is high) and ``scan_en`` on the test enable. The
       layout takes the gates as an ECO on the routed 1.2 block. Nothing
       changes at the ports, and IDCODE stays 32'h1C5A1001.
     - sign-off's function checks on the 1.3 RTL, unit test ``sram_gate``,
       the workload power check
   * - R30
     - With the gates the workload draws about 65 mW (specification,
       Power), 31.55 mW under the peak of 96.62 mW. The peak check then
       asks for power.macro_mw (1.57, 2.74 and 0.94 mW a macro), and
       sign-off adds it inside the one measurement that its power and ir
       checks share, so its power reads about 97 mW. Either the 85 mW
       target fails on that figure, or IR is never shown at the peak.
     - serious
     - IR is judged on the sign-off run that carries macro_mw. The
       release's workload figure is sign-off's power less the configured
       macro_mw of the run's macro instances, which must equal the sum of
       the instances' own power in sign-off's per-instance power report.
     - workload power check (``make own-power-workload``) in ``make
       signoff`` and its unit test ``power_workload``, with both figures in
       the release's run record
   * - R31
     - A macro clock pin is 25 fF. An ICGx1 driving it reads about 290 ps
       at SS, an ICGx4 63 ps and an ICGx5 53 ps. Only the large DC gates
       reach 50 ps, and their 5.75 fF clock pin takes the feeder net, at
       53.6 ps in 1.2, to about 58 ps, over the 55 ps limit. A later macro
       clock also costs hold on the 1,524 macro input pins, which carry the
       kit's 50 ps hold and were the hold-critical paths.
     - serious
     - Each macro keeps its BUFx8, and a small gate goes ahead of it, fed
       one tree stage earlier so that the macro pin's clock arrives within a
       few ps of 1.2's at SS and FF. The feeder nets are split so that every
       pin on them reads under 50 ps at SS.
     - macro clock check (``make own-macro-clocks``, whose tables also give
       each macro's clock arrival at SS and FF before and after) and clock
       slew check on the 1.3 layout, sign-off's hold at FF
   * - R32
     - The clock-tree stage (``flow/cts.tcl``) disconnects each SRAM's
       clock net and walks only buffer inputs from it. With the gate in the
       wrapper that net is the gate's output, so no leaf is found and the
       stage stops at the first SRAM. Patching the guard would hang the
       macro on a register leaf and bypass its gate.
     - serious
     - The stage takes each gate's clock pin as the sink that hangs on the
       register tree, with the BUFx8 between the gate and the macro pin.
     - one fresh ``make route`` of the 1.3 RTL from an empty stage folder,
       with the clock slew check
   * - R33
     - ``make mutant-proofs``, which CI runs, fails at mutant 91 on the 1.3
       RTL. The proof harness turns clock gates into register enables and
       compares macros at their pins on the free clock, and it stops with
       "a gated clock reaches u_golden.u_beta_table.u_ram.clk". Mutants 8
       and 97 have no macro in their units and still prove (5 s and 93 s).
     - minor
     - Fixed. A macro behind a gate is compared at its pins with the gate's
       enable in place of its clock, since the harness leaves the read data
       free in every cycle (``tests/proofs/mutants/miter_model.py``).
       Mutants 8, 91 and 97 prove again (5, 11 and 66 s) and each killed
       mutant fails as it should.
     - ``make mutant-proofs``
   * - R34
     - The bench's macro models make ``rd_out`` unknown after an idle clock
       edge, and up to 1.2 every idle cycle gave one, so a reader that took
       ``rd_out`` late failed the bench. A gated macro sees no idle edge and
       holds ``rd_out``, so the bench no longer sees such a reader. A copy
       of the mapping unit that takes the table read data two edges after
       the access, with ``tbl_done`` a cycle later to match, passes bench
       run ``test=ring`` on the 1.3 RTL and fails it with the macros on the
       free clock.
     - minor
     - None in the RTL, whose readers all take ``rd_out`` at the edge after
       the access. The unit test builds the bench with macro models that
       put a random word on ``rd_out`` at every clk edge without
       ``ce_in``, as an ungated macro did. All eleven runs pass there, and
       the late copy fails run ``test=ring``.
     - unit test ``sram_gate`` (block bench, cases ``none`` and
       ``late_reader``)
   * - R35
     - Sign-off's mutant 11 of seed 1 holds the functional ce at 1 in the
       256x64 wrapper's gate enable, so every estimate macro is clocked and
       read in every cycle and draws its 1.2 power. The bench passes, and
       sign-off sets the mutant aside as a change of idle RAM pins, so no
       function check guards the saving.
     - note
     - None in the design. The unit test counts each macro's clock edges
       cycle by cycle against its enable and fails on that mutation.
     - unit test ``sram_gate`` (wrapper case ``enable_stuck``), the
       workload power check on the layout

Release 1.4 change
------------------

Release 1.4 places groups of spare cells over the standard-cell area of the
L and takes the IDCODE version from tie cells, so that a later release can
make a small logic fix in metal alone (specification, Spare cells). It
reaches the layout as an ECO on the routed 1.3 block. The change was
reviewed by one reviewer who had no part in it and read the requirements,
the plan with the change and the released 1.3 project. The review gave the
five cases R36 to R40. A tied clock pin under sign-off's constrained check,
registers without a partner under its equiv check, fill under its frozen
placement check, the free row area and the kit's cell functions gave no
failing case.

We then worked a later change through the specification's steps, the
register-file fix of its example, against the checks of release 1.4 and the
kit's SS Liberty. Rows R41 and R42 are what that found. Row R43 is what the
reach check found on the ECO's layout.

.. list-table::
   :header-rows: 1
   :widths: 5 34 9 32 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - C3
     - Change request of release 1.4. Release 1.3 has no spare cells, so
       every logic fix after the base masks needs a new mask set, where a
       handset block is expected to take a small late fix in metal alone.
     - change
     - Groups of 27.25 spare cells on a staggered 20 um grid and in the
       strips and pin channels, every input on the group's TIELO, every
       output open, fixed and off the chains. The IDCODE version comes from
       tie cells and stays 1 (32'h1C5A1001). The layout takes both as an ECO
       on the routed 1.3 block.
     - sign-off's frozen, equiv and rtl checks on the 1.4 layout, the reach
       check and the chain check
   * - R36
     - The design's registers are the scan flop SDFHx1 or SDFHx2, since
       scan insertion swaps every plain flop outside the TAP. A spare SDFHx1
       off the chains is reported by the chain check as a scan flop in no
       chain, and on a fresh layout it stops the stitching stage, because no
       clock reaches its clock pin. A plain DFF spare fails the floorplan
       check as a plain flop outside the TAP. ``make ci`` and ``make
       signoff`` would both fail.
     - serious
     - Spares keep SDFHx1 and the prefix ``spare_``, which scan insertion,
       stitching, the chain check and the floorplan check skip. The chain
       check fails a free spare flop whose CLK, D, SI or SE is not on a tie
       (R41 gives the rule for a taken one).
     - chain check (``make own-chains``) and floorplan check on the 1.4
       layout and on one fresh layout of the 1.4 RTL; unit tests
       ``own_checks`` (four tied spare flops pass, an open SI fails) and
       ``floorplan_check`` (a spare group with a scan flop, a plain flop and
       a tie passes, a plain flop of the design still fails)
   * - R37
     - On a square grid of 25 um pitch the centre of each square is exactly
       25 um from its four groups, so any group that has to sit off its
       point breaks a 25 um reach. The input port strip beside the notch
       (rows at x 154.6 to 159.0 um over 82 um) is 20.7 um from the nearest
       other rows, and a strip register midway between two channel groups
       is at least 33 um from both.
     - serious
     - A staggered grid, points at (20a, 20b) um with a + b even, which
       puts every point of the plane within 20 um of a group. Groups also
       go along the two strips of rows beside macro columns and every pin
       channel at 20 um pitch. A project check measures each placed cell's
       distance to its nearest complete group.
     - ``checks/spare_reach.py`` in ``make signoff`` (``make
       own-spare-reach``) on the 1.4 layout, and its fault run in ``make
       own-check-faults``, where the layout without the group that alone
       reaches the most cells must fail; unit test ``spare_reach``
   * - R38
     - Release 1.1 added 27 flops and 101 gates, 18 of the flops in the
       register file (12 in ring_clk and 6 in clk). At two flops and fourteen gates a
       group, the flops need 14 groups and the gates 7, while the area
       within 25 um of the register file holds 5 or 6 groups, 10 to 12
       flops. The registers have no reset pin, so each flop put to use also
       takes a gate for its reset.
     - minor
     - Four flops a group, about the share of flops in the 1.1 change, each
       with an AND2 for its reset, and 16 other gates.
     - the specification's derivation of the mix (Spare cells, Mix of a
       group) and the spare list's counts by function and by group near the
       register file
   * - R39
     - The test protocol tells the releases apart by IDCODE[31:28], but the
       TAP held IDCODE as a constant loaded into the data register on
       capture, and synthesis folded the version into that register's
       capture logic (release 1.1's change of version showed as a changed
       ``u_tap.dr_shift[28]``). A later metal-only release would still read
       32'h1C5A1001.
     - serious
     - The four version bits come from ``rlm_version_ties``, a TIEHI and a
       TIELO side by side for each bit with one of them connected, kept
       through synthesis and layout, so that a later release changes the
       version by one connection in metal. The value stays 1 in 1.4.
     - the TAP sequence on the final netlist (``make own-tap``) reading
       IDCODE 32'h1C5A1001, and on a copy with bit 1 moved to its TIEHI
       (``checks/version_tie_move.py``) reading 32'h3C5A1001; sign-off's
       equiv and rtl checks against the 1.4 RTL; the spare list names the
       version ties
   * - R40
     - The worst clock-path pin of 1.3 reads 49.7 ps at SS, 5.3 ps under
       the 55 ps limit. The tree stage's trials gave 75.6 ps for a leaf
       that took 71 um of extra wire, about 0.4 ps a micron, so the worst
       leaf takes only about 12 um more wire, and a metal-only change
       cannot size the leaf's driver. A spare flop wired to a leaf farther
       away than that breaks the limit.
     - serious
     - Each group holds a BUFx6f, the tree's leaf type, input tied. A later
       change hangs it on the nearest leaf net with at most 12 um of new
       wire and drives the flops that it takes from it (specification,
       Clocking a taken flop).
     - the spare list (a BUFx6f in every group); the clock slew check on
       the later metal-only release
   * - R41
     - The specification's example takes ``spare_gNN_flop0``, whose CLK
       moves to the group's clock buffer and whose D moves to its AND2. The
       chain check of 1.4 requires every spare flop's CLK, D, SI and SE on a
       tie, so it fails on the taken flop, as its unit case of a spare flop
       clocked from clk fails. Renamed out of the prefix, the flop would be
       a scan flop in no chain instead. The reach check reads only the
       placed cells, so it still counts the taken flop, and the group that
       lost it stays complete.
     - minor
     - Both checks apply the rule from release 1.4 on. A taken spare keeps
       its name, and it is taken once any of its input pins is on a net
       other than its group's tie net (specification, A metal-only change).
       An open input pin fails both checks. The reach check counts only free
       spares towards a complete group. The chain check holds a taken flop's
       SE and SI on a tie unless the chain order lists it, and fails a taken
       flop whose CLK is still on a tie. On the 1.4 layout, where every
       spare is free, both read as before.
     - unit test ``spare_reach`` (``taken_xor2`` and ``taken_flop`` leave
       their group incomplete and fail the reach, ``taken_icg`` passes,
       ``spare_open`` and ``tie_undriven`` fail); unit test ``own_checks``
       (``chains_spare_taken`` and ``chains_spare_taken_chained`` pass,
       ``chains_spare_taken_si``, ``chains_spare_taken_tied_clock`` and
       ``chains_spare_taken_unlisted`` fail); ``make own-chains`` and
       ``make own-spare-reach`` on the 1.4 layout
   * - R42
     - The clock gate goes into every fourth group only, so a gated
       register in another group would take the gate of a neighbour. The
       ICGx1_R output reaches 55 ps at SS into about 3.5 fF. The next group
       lies 20 um away along a strip or channel and 40 um on the grid, and
       with two taken flops (0.92 fF) and 0.16 fF of wire a micron the
       gate's output reads about 64 ps and 108 ps at SS in the kit's SS
       Liberty.
     - minor
     - A gate clocks only the flops of its own group, four clock pins and
       some 10 um of wire, and takes the clock buffer's place on the leaf
       with at most about 7 um of new wire on the worst register leaf. A
       taken flop in another group takes its enable into D through the
       group's AO22, as synthesis builds the design's enabled registers.
     - the specification's rule (Spare cells, Clocking a taken flop); the
       clock slew check on the release that takes a gate
   * - R43
     - Found by the reach check on the ECO's layout. The top of the raw and
       factored covariance pin channels, under the notch's south edge, holds
       the cov input registers, their hold buffers and the two macros' clock
       buffers. The 1.3 placement leaves no free gap of 25 sites for a spare
       flop above y 71.3 um in the raw channel and above 95.0 um in the
       factored one, so no complete group can stand within 25 um of the
       channel tops, and 623 cells lie 25 to 34.7 um from the nearest one.
     - minor
     - None in the ECO, which keeps every placed cell where it stood. The
       channel groups take the free sites lowest in the channels, and the
       item stands open in the pending list with its figure. The
       from-scratch flow places the groups before the logic.
     - ``make own-spare-reach`` on the 1.4 layout (fails on these 623 cells
       only); the reach check on one fresh layout of the 1.4 RTL

Release 1.5 change
------------------

Release 1.5 changes the STATUS register and raises the version to 2, as the
block's first metal-only change on the routed 1.4 block (specification,
Release 1.5). The change was reviewed by one reviewer who had no part in it
and read the requirements and the plan with the change. The review gave
the serious case R44 and the four minor cases R45 to R48, and the plan was
fixed for each. The version tie moves, which give 32'h2C5A1001, fix 1 as an
OR in ring_clk of the synchronizer outputs, and the reuse of the framing
summary flop, which keeps its clear by the clk reset and so by BIST, its
chain place and its clock, gave no failing case.

We then worked the RTL change through the dispatcher's pairing and the
register file's crossing cycle by cycle. Rows R49 and R50 are what that
found.

.. list-table::
   :header-rows: 1
   :widths: 5 34 9 32 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - C4
     - Change request of release 1.5. A read within one ring_clk cycle of a
       change can show bit 0 apart from bits [7:5] (R29), so software that
       reads bit 0 and then looks for the carrier can find none. The
       carrier bits do not tell a pair that was formed and then dropped for
       a length fault from symbols that never paired. Software cannot tell
       the release over the ring.
     - change
     - Bits 0 and 1 are formed in ring_clk from the synchronized carrier
       bits. STATUS bit 11 is a sticky length-fault bit, read ANDed with
       bit 0, and STATUS [15:12] reads the version tie nets. IDCODE is
       32'h2C5A1001. The layout takes the change in metal alone on the
       routed 1.4 database, with every cell and the fill where they stood.
     - sign-off's frozen check (``base_layers`` kept), equiv and rtl
       against the 1.5 RTL, the bench's STATUS and TAP runs, the TAP
       sequence and a ring read of STATUS on the routed netlist
   * - R44
     - Carrier 0 is enabled with N_PRB 106 and the estimator sends 106 PRB.
       The tlast of estimate symbol 7 is lost, so that symbol runs to symbol
       8's tlast (2,544 REs), pairs with covariance symbol 7 and fails the
       entry and RE counts at its last RE. A bit meant to say that the
       configuration disagrees reads set, while the configuration is right
       and the fault has passed. A covariance tlast on beat 1 sets it too.
     - serious
     - The bit is defined as a length fault of any of the four kinds on an
       enabled carrier's pair. The interface says so and tells software to
       clear it with an apply: a bit set again after each apply points at
       the configuration, one that stays clear points at a passing fault.
     - bench run ``test=length`` (each of the four kinds, alone, sets bit
       11 with its carrier's framing bit; pairing drops of all three kinds,
       carrier 3 and a disabled carrier leave it clear)
   * - R45
     - The last RE of a faulty carrier 0 pair leaves the dispatcher in
       cycle T. If bit 11 were set at T+1 and the carrier bit at T+2, an
       apply in cycle T+1 would clear bit 11 and leave bit 5 set, which
       reads as a pairing drop. With the two events aligned, the separate
       synchronizers can still show bit 11 with bits [7:5] clear for one
       ring_clk cycle.
     - minor
     - The event is taken from the dispatcher's first issue stage (its
       valid and the drop flag), which is high in the cycle of the late
       drop's framing event, so both bits are set at the same clk edge.
       The register file reads bit 11 ANDed with bit 0.
     - bench run ``test=length`` (an apply in every clk cycle from 13
       before the event to 6 after it, and trains of back-to-back reads
       across each change); the bench's check
       on every STATUS read of every run that bit 11 implies bit 0; the
       register file unit test, which fails without the AND; the RTL
       assertion ``length_with_framing``, which the assertions unit test
       sees fail on a broken copy
   * - R46
     - The 1.4 ring synchronizer carries apply_ack, tbl_ack, framing,
       overflow and blocked, from bit 4 down. An RTL that drops the two
       summary bits leaves three bits, and the layout's flops of the old
       framing bit, which now carry bit 11, pair by name with the RTL's
       apply_ack flops. Sign-off's equiv and rtl checks pair registers by
       name first, so their proof fails or stays undecided.
     - minor
     - The ring synchronizer stays the five-bit vector of 1.4: bit 2
       carries the length fault and bit 1 is tied low, in the RTL and, on
       its first stage, in the layout. A first RTL gave the synchronizer a
       mask that left the unused bits without flops, and the trial's rtl
       check could then pair none of its flops with the per-bit flops of
       the RTL, whose next states differed. The clk-side flop is
       ``length_sticky`` in the RTL and ``framing_sticky`` in the layout, a
       renamed register, which both checks handle.
     - the trial's equiv and rtl checks (version and fix 1), then the
       closing run's
   * - R47
     - A 1.5 driver on a 1.4 part with an N_PRB mismatch sees carrier bits
       set and bit 11 clear, since unused bits read zero. It takes every
       drop for a passing fault and never reconfigures. The ring ID reads
       0x524C in every release, and only the TAP's IDCODE carries the
       version.
     - minor
     - STATUS [15:12] reads the four version tie nets, 2 in 1.5 and 0 on
       every earlier part.
     - every STATUS read of every bench run checks [15:12], and bench run
       ``test=length`` reads IDCODE 32'h2C5A1001; the TAP unit test, which
       fails with version bit 1 on its other tie; ``make own-tap`` on the
       routed netlist, with version 2 and with one version tie moved
   * - R48
     - A spare flop near the dispatcher for the sticky bit still needs
       ``cfg_apply`` from the register file in the south-west within one
       cycle, and the nearest clk leaf there may be a lane's gated leaf,
       whose enable is low while the streams pause. An apply written then
       never clears the bit.
     - minor
     - The sticky bit stays on the register file's framing summary flop,
       where the apply and the reset are local, fed from registers at the
       dispatcher over a wire that may take spare buffers. A spare flop is
       taken only if that path misses setup, and its clock buffer then
       hangs on an ungated clk leaf.
     - the mapping table (specification, Release 1.5), ``make eco-paths``
       (setup and hold of every new or touched path at SS and FF in every
       mode, before and after); bench run ``test=length`` (an apply after
       4,000 idle cycles with the lanes' clocks gated clears bit 11)
   * - R49
     - An apply does not reach a pair that the dispatcher formed before it.
       The pair in the lanes and the one waiting behind it keep the length
       that they took at pairing. Carrier 0 runs at N_PRB 100 while the
       estimator sends 106. Software sees bit 11, writes 106 to NPRB and
       applies, and reads STATUS after the next symbol. Both pairs formed
       before the apply fail the RE count and set bit 11 again, so the
       reading rule of R44 takes the corrected configuration for a wrong
       one.
     - minor
     - None in the design, where the tag and length of a pair are fixed at
       pairing on purpose (R15). The interface says that up to two pairs
       formed before an apply can set bit 11 after it, and that software
       that has changed the configuration applies a second time once they
       have left and judges the bit from there.
     - open: no bench run yet applies a corrected N_PRB with faulty pairs
       in flight
   * - R50
     - Carrier 0's length fault has set bits 5 and 11. An apply clears
       them in the clk cycle in which a pairing drop sets carrier 1's bit 6.
       The three changes reach their synchronizers at one clk edge, and if
       that edge falls in the sampling window of a ring_clk edge, each
       first stage resolves on its own. A read one ring_clk cycle later can
       then show bits 0, 6 and 11 with bit 5 clear, a length fault that
       seems to be set again after the apply. The AND with bit 0 does not
       hide it, because bit 0 is the OR of all three carriers.
     - note
     - None in the design. The interface states the window and that a read
       made after APPLY reads 0 never falls in it, because the apply's
       handshake takes longer than the crossing.
     - No run can show it. Simulation without delays resolves every
       synchronizer at the same edge, as for R29.

Release 2.0 plan
----------------

Release 2.0 is a new layout of the block at 1.59744 GHz (626 ps) with the
function, ports, pins and outline of 1.5 (specification, Release 2.0). The
plan was reviewed by one reviewer who had no part in it and read the
requirements and the plan with the limits at 626 ps. The review gave the
serious cases R51 to R54 and the minor cases under R55, and the plan was
fixed for each. The limits at 626 ps were found sound: only the period
changes, and the clock names, modes, port order, budgets, IR limit and goals
agree with the requirements.

.. list-table::
   :header-rows: 1
   :widths: 5 34 9 32 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R51
     - The test protocol takes the release from IDCODE [31:28] and from it
       the chain file, the chain lengths and the BIST clock. A 2.0 layout
       has its own chains, stitched in its own placement order. Had it
       kept 32'h2C5A1001, a tester would load the 1.5 chain file on a 2.0
       die and fail every good die, or run BIST at 678 ps and pass a die
       that fails at 626 ps. The bench compares the whole IDCODE in four
       of its programs, so the version could not move under a locked
       bench.
     - serious
     - 2.0 reads version 3 (IDCODE 32'h3C5A1001, STATUS [15:12] = 3), with
       rows in the interface's version table and the test protocol. Before
       the bench is locked, it takes the expected version from one setting
       outside its own files and compares every other bit as before.
     - the bench with the setting at 2 on the 1.5 RTL, and seen to fail
       with the setting at 3 and on a mutant that moves one version tie
       (``make version-mutants``); on the 2.0 RTL at 3; the TAP sequence on
       the routed 2.0 netlist
   * - R52
     - The L core is 42,501.5 um2 and the floorplan check holds the start
       within one point of 63%. 1.x starts at 63.6%, so about 170 um2
       (some 460 scan flops) is left below 64%. One more stage on each
       lane's products alone takes about 1,080 flops. The first plan
       allowed a start of 66%.
     - serious
     - The start stays at 63% within one point. Registers are moved before
       any is added, stages are added only on paths that fail at 626 ps,
       and area is recovered in units with slack. Only paths under +62 ps
       at 678 ps are classes to fix.
     - the floorplan and utilization checks on the 2.0 synthesis; the
       626 ps trial's start utilization (run record "Timing trial at
       626 ps")
   * - R53
     - ind_ready to the indication port slice read +22.8 ps at SS in 1.5.
       Its 340 ps input delay stays while the capture edge moves 52 ps, so
       it reads about -29 ps at 626 ps. The first budget of 266 ps left out
       the register's setup (about 24 ps) and the OCV on the slice's
       clock. A pipeline register is barred, since the slice decides at
       the same edge whether the word leaves.
     - serious
     - ind_ready is the first closure item, budgeted with setup and OCV:
       its cone, the slice's place at the south pins, its Vt, the slice's
       clock arrival against the port mean within what the clocks check
       allows, and no hold buffer on its branch.
     - the trial's port paths at 626 ps, then sign-off's slack at SS and FF
       with ind_data and ind_valid beside it
   * - R54
     - The integration notes say that the chip's flat timing may take 4 to
       6 ps of the block's hold. A 2.0 layout at +3 ps at FF would meet a
       floor of 0 ps and read -1 to -3 ps in the chip.
     - serious
     - Hold at FF of at least +6 ps in every mode is a 2.0 target, aiming
       at +8 ps.
     - sign-off's hold at FF in every mode
   * - R55
     - Minor cases. The bank-read budget took the access and the mux as one
       cycle, where the macro output is registered beside the bank. "Each
       path must gain 52 ps" was wrong, since a path of slack s needs
       52 - s. No hop over 30 um cannot hold, as the best 1.x stitch has a
       30.5 um hop at the ring_clk lockup. The chip balances its tree
       against the block's insertion delay (282.6 ps at SS in 1.x). The
       peak script held the 1.x macro figures. The flow's repeatability
       had no figure, and CI's disk check (16 GB) was below what 1.5's CI
       left (17 GB).
     - minor
     - The bank read is two cycles and the macro input paths are a
       closure class. A path needs 52 - s (62 - s for the aim). Every hop
       over 30 um is listed with its hold slack in shift. The insertion
       delay is measured again and given in the integration notes. The
       macro figures scale by 52/48 in the configuration and the peak
       script. Two fresh layouts of RTLs that differ in a few units give
       every other unit's worst path within 3 ps. CI's disk check is
       raised.
     - the trial's macro paths; the chain check; the IR check at the
       scaled peak; the run record "Fresh layout margin"; ``.ci/run``

Release 2.0 plan after the trial at 626 ps
------------------------------------------

The plan was reviewed again with the run record "Timing trial at 626 ps",
and the budgets were worked out afresh from the trial's figures. The rows
below are the cases of the ports and the macro inputs.

.. list-table::
   :header-rows: 1
   :widths: 5 34 9 32 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R56
     - In the trial the hold buffer on ind_ready's shared branch costs
       28.6 ps of setup at SS and gives 12.5 ps of the path's +17.9 ps of
       hold at FF. Taken off, as R53 asks, the path holds +5.4 ps, under
       the +6 ps target. SLVT on the hold-critical bit's AO22
       (``port_word[27]``) takes about 2 ps more, and moving the slice's
       clock toward the mean takes as much hold as it gives setup.
     - serious
     - ind_ready is budgeted as a window, setup at SS and hold at FF at
       their aims (+10 and +8 ps) at once. The buffer comes off the shared
       branch, hold delay goes on the short bits alone, and the slice's
       clock is not moved toward the mean.
     - each bit's setup at SS and hold at FF after the tree and after
       routing (``make path-classes``), then sign-off's slack at SS and FF
   * - R58
     - With every hold buffer of a macro input moved ahead of the BIST mux
       onto the functional leg, the collar's address, chip-enable and
       write-enable legs are a register and the mux (about 33 ps of
       clock-to-output and 12 ps of mux at FF) against the macro's 50 ps
       hold time, the 8 ps uncertainty and some OCV and clock offset, about
       -21 ps of hold in bist at FF on up to 180 pins. Only the collar's
       data leg (309 ps at SS) is long enough without padding.
     - serious
     - Padding goes ahead of the mux on each leg that needs it and none
       after the mux, so a long leg never pays for a short one. Hold in
       bist at FF is read on every macro input pin.
     - ``make macro-legs`` (both legs of every pin), then sign-off's hold
       in bist at FF
   * - R59
     - The budget for ind_ready was 266 ps less the register's setup
       (16 ps) and the OCV on its clock (17.9 ps), 232 ps. The trial's own
       table gives 198.3 ps, because the late derate on the mean's arrival
       (18.7 ps) and the slice's clock 15.1 ps before the mean are lost as
       well. At the offset that the clocks check allows (31.3 ps) about
       182 ps is left, and the outputs are overstated the same way.
     - serious
     - Every port budget is the period less the external delay and the
       setup uncertainty, less the register's setup, the late derate on
       the mean's arrival, the early derate on the register's clock and
       the register's offset from the mean (specification, Port budgets).
       The offset is designed.
     - the port budget table of ``make path-classes``, read against
       sign-off's port slack after routing
   * - R57
     - The units-apart trial started at 63.22% and reached 70.43% after the
       trees with hold closed at +10.0 ps. The same RTL synthesized whole
       started at 64.39%, reached about 71.3% and left hold at -29.9 ps with
       1,501 fixes unplaced in packed rows. A 2.0 netlist at the allowed
       64.0% lands near that failing fill, and a new stage would go into
       the lanes, where the rows packed.
     - serious
     - The 2.0 netlist starts no higher than 63.22% unless a run after the
       trees shows hold at FF closed with no packed-row message, and each
       added register is paid for by area recovered elsewhere. The
       utilization after the trees is reported beside the start.
     - the floorplan check on the 2.0 synthesis, and the tree stage's hold
       and packed-row messages in the run records
   * - R60
     - The configuration's per-macro power figures (1.58, 2.75 and 0.95 mW)
       are what each gated macro adds so that sign-off's power covers the
       peak, not the requirement's figures. Writing the scaled requirement
       figures there would count about 9.4 mW twice. The plan's insertion
       delay of about 300 ps is low: the trial's tree builder read 322 to
       335 ps, and the port mean in the flow's timer moved from 312.8 to
       373.3 ps.
     - minor
     - The peak script scales the requirement's figures by 52/48, and the
       configuration's additions are derived again from it at 626 ps. The
       insertion delay is quoted as measured, and the integration notes
       give the change as measured on the routed 2.0 layout.
     - the peak power check at 626 ps; the integration notes' clock tables
       from the release run
   * - R61
     - The locked bench at 626 ps fails its status run in phase 9. The
       program meets an apply, whose clk cycle is fixed by a ring_clk edge,
       with an overflow event that it moves over 8 to 14 clk cycles, a
       window chosen at 678 ps. At 626 ps the apply lands more clk cycles
       after the ring frame, and all 24 reads saw the cleared value. The
       design cannot move that, and the bench may not change.
     - serious
     - design.json gives the bench 678 ps, the 1.x clock on which a 2.0
       part also runs, and clk's target as 626 ps. Sign-off's power runs
       the workload at 626 ps (``+period_ns=0.626``), so that power and IR
       are those of the grade. The status sweeps at 626 ps stay open.
     - run bench-626 (``--only design,bench`` at 626 ps), and sign-off's
       power period check in signoff-18
