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

