========================
Cervia-RLM test protocol
========================

Production test of Cervia-RLM rests on three structures. Every flop of clk
and ring_clk sits on one of 16 scan chains, the 18 SRAM macros are checked by
a memory BIST that runs March C- at full clock, and an IEEE 1149.1 TAP starts
BIST, reads its result and switches the block into scan mode. The TAP flops
are not scanned, because they hold the scan configuration while the
chains shift and capture.

The block has no pads. Times below are at the block's pins and count from
the clock edge as the block's registers see it on average, as the Cervia-RLM
interface document sets out under Ports. The chip balances its test clocks to
that point in the same way as its functional clocks.

Test ports
==========

==================  ===  ==================================================
Port                Dir  Use in test
==================  ===  ==================================================
clk                 in   scan clock at 10 ns, BIST clock at 626 ps (678 ps before 2.0)
ring_clk            in   scan clock at 10 ns, not used by BIST
tck                 in   TAP clock, 40 ns
trst_n              in   TAP reset, active low, asynchronous
rst_n               in   clk domain reset, active low
ring_rst_n          in   ring_clk domain reset, active low
tap_tms, tap_tdi    in   TAP inputs, sampled on the rising edge of tck
tap_tdo             out  TAP output, changes on the falling edge of tck
tap_tdo_en          out  high while tap_tdo is driven (Shift-IR, Shift-DR)
scan_en             in   1 shifts the chains, 0 captures
scan_in[15:0]       in   chain inputs, one per chain
scan_out[15:0]      out  chain outputs, one per chain
==================  ===  ==================================================

TAP
===

The TAP has a 4-bit instruction register and no boundary register, and every
unused instruction code selects BYPASS. tck runs at 25 MHz with a 50% duty
cycle. The tester applies ``tap_tms`` and ``tap_tdi`` at the falling edge of
tck (the constraints allow up to 20 ns after the rising edge), and the TAP
samples them at the next rising edge. ``tap_tdo`` and ``tap_tdo_en`` change
at the falling edge, and the tester strobes them at the next rising edge, 20
ns later.

``trst_n`` clears the TAP asynchronously, also with tck stopped. It must be
low for at least 40 ns and should rise at least one tck period before the
next rising edge of tck. Five tck cycles with ``tap_tms`` high reach
Test-Logic-Reset as well. Either way the instruction becomes IDCODE and scan
mode is switched off.

===========  ====  ==================  =======  =========================================
Instruction  Code  TDI in Shift-IR     DR bits  Data register
===========  ====  ==================  =======  =========================================
IDCODE       0001  1, 0, 0, 0          32       the release's IDCODE, below
BIST_START   0100  0, 0, 1, 0          1        captures busy. Update-DR with 1 starts
                                                BIST unless busy.
BIST_STATUS  0101  1, 0, 1, 0          26       result of the last run, below
SCAN_CONFIG  0110  0, 1, 1, 0          1        captures scan mode, Update-DR loads it
BYPASS       1111  1, 1, 1, 1          1        captures 0
===========  ====  ==================  =======  =========================================

Registers shift least significant bit first, and the instruction register
captures 0001. The update registers take their value at the falling edge of
tck in Update-IR and Update-DR.

================  ===================================================
BIST_STATUS bits  Meaning
================  ===================================================
[0]               busy, a start is pending or BIST is running
[1]               done
[2]               pass, no macro failed
[20:3]            fail map, bit 3 + k for BIST index k
[25:21]           lowest failing BIST index, 31 when none failed
================  ===================================================

Bits [25:1] read zero until a run is done.

Every access below starts and ends in Run-Test/Idle. A cycle begins at a
falling edge of tck, where the tester applies TMS and TDI, and its rising
edge samples them. TDO is strobed at that rising edge.

=======================  ==========  ==========================  ===============================
Access                   tck cycles  TMS                         TDI and TDO
=======================  ==========  ==========================  ===============================
reset to Run-Test/Idle   6           1 1 1 1 1 0                 not used
instruction scan         10          1 1 0 0 0 0 0 1 1 0         instruction on cycles 5 to 8,
                                                                 TDO gives 1, 0, 0, 0 there
data scan of n bits      n + 5       1 0 0, then n - 1 zeros,    data on cycles 4 to n + 3, and
                                     then 1 1 0                  TDO gives the captured register
                                                                 there, both LSB first
=======================  ==========  ==========================  ===============================

The data register captures at the rising edge of cycle 3 and updates at the
falling edge that ends cycle n + 4. A read of IDCODE, for example, is a data
scan of 32 bits (37 cycles), and its TDO bits from cycle 4 to cycle 35 form
0x2C5A1001 on a part of release 1.5 and 0x3C5A1001 on one of release 2.0,
with the least significant bit first.

The top four bits of IDCODE are the version, which tells the logic releases
of the block apart. The test program reads IDCODE first, checks bits [27:0]
against 0xC5A1001, and takes the release from bits [31:28]. From that
version the tester picks the chain order file and the BIST clock, as the
table below gives them, so a release with other chains or another BIST clock
must read a version of its own. Release 1.2 changes only the clock trees of
the 1.1 layout, so it keeps IDCODE 32'h1C5A1001 and the 1.1 chains, and the
test program is unchanged. Release 1.3 adds a clock gate ahead of each SRAM
macro as an ECO on the 1.2 layout. It keeps IDCODE 32'h1C5A1001, the chains
and the TAP and BIST sequences as well, so the test program is again
unchanged. Release 1.4 adds spare cells, which join no chain, and takes the
four version bits from tie cells. It still reads version 1 and keeps the
chains and sequences of 1.3, and the test program stays as it was. Release
1.5 changes the STATUS register in the wiring of the 1.4 layout alone and
moves two of the version ties, so it reads version 2. It keeps the chain
order and the sequences of 1.4, and the test program takes version 2 as
release 1.5. Release 2.0 is a new layout of the 1.5 function at 626 ps, with
new chains and BIST at 1.59744 GHz, so it reads version 3 and has its own
chain order file.

=============  =======  ==============  ================  ===========  =========================================
IDCODE         Version  STATUS [15:12]  Chain order file  BIST clock   Release
=============  =======  ==============  ================  ===========  =========================================
32'h0C5A1001   0        0               1.0's             678 ps       1.0
32'h1C5A1001   1        0               1.1's             678 ps       1.1 to 1.4, with the per-carrier framing
                                                                       and overflow bits in STATUS
32'h2C5A1001   2        2               1.1's             678 ps       1.5, with the length-fault bit and the
                                                                       version in STATUS
32'h3C5A1001   3        3               2.0's             626 ps       2.0, the 1.6 GHz grade: the function of
                                                                       1.5 in a new layout
=============  =======  ==============  ================  ===========  =========================================

A tester that also drives the register ring in func can read the version
there. From release 1.5 STATUS [15:12] (address 0x0002 of node 8'h10,
Cervia-RLM interface, Registers) reads the same four tie nets as
IDCODE[31:28], and every earlier release reads 0 there. A ring read
therefore tells release 1.5 and later from the earlier ones, and only IDCODE
tells 1.0 from 1.1 to 1.4.

The TAP and BIST sequences of this protocol are the same for every release.
The scan chains are not, because release 1.1 adds flops, so 1.0 and 1.1 each
have their own chain order file, chain lengths and patterns. Releases 1.2 to
1.5 use the chain order file of 1.1 unchanged. Release 1.5 changes the logic
between the chains, so its patterns are made again from its own netlist.
Release 2.0 has its own chain order file, chain lengths and patterns.

Memory BIST
===========

Each macro has a collar that generates its own addresses and solid data
backgrounds and runs March C- at one operation a clk cycle: up(w0),
up(r0, w1), up(r1, w0), down(r0, w1), down(r1, w0), up(r0). The 18 collars
run in parallel, so every macro takes 10 x 256 = 2,560 operations. A collar
registers the read data before it compares it and keeps a sticky fail flag
until the next start.

BIST tests the macros at speed, so clk must run at its functional rate for
the whole run. The block expects the following.

=====================  ===================================================
Signal                 During a run
=====================  ===================================================
clk                    1.59744 GHz (626 ps) from the start request to done
rst_n                  high, after a reset of at least 8 clk cycles
scan_en                low
scan mode              off (SCAN_CONFIG 0, as after ``trst_n``)
tck                    25 MHz for the start and the status reads
ring_clk, ring_rst_n   not used
stream ports           closed (``est_tready``, ``cov_tready`` and
                       ``ind_valid`` low), inputs ignored
=====================  ===================================================

While BIST runs, the clk functional logic is held in reset. March C- leaves
every macro cleared, so after a run the block sends no indication until
software has rewritten the beta and curve tables and applied the
configuration, as the interface document describes under Table access.

Starting and reading BIST
-------------------------

The sequence below follows the TAP simulation on the netlist, with a wait
added before the first status read.

====  ===============================================  ==========  ======================================
Step  Access                                           tck cycles  Result
====  ===============================================  ==========  ======================================
1     ``trst_n`` low for 40 ns, or TMS high for five   6           Run-Test/Idle, IDCODE selected
      cycles, then TMS 0
2     instruction scan of BIST_START (TDI 0, 0, 1, 0)  10
3     data scan of 1 bit with TDI 1                    6           TDO 0 (not busy). The request rises
                                                                   at the falling edge in Update-DR.
4     instruction scan of BIST_STATUS                  10
      (TDI 1, 0, 1, 0)
5     stay in Run-Test/Idle with TMS 0                 40
6     data scan of 26 bits with TDI 0                  31          repeat while bit 1 (done) reads 0
====  ===============================================  ==========  ======================================

=====================  ================================================
BIST_STATUS            Meaning
=====================  ================================================
0x0000000              no run since ``rst_n``, not busy
0x0000001              a start is pending or BIST is running
0x3E00006              done and passed (first fail 31, fail map 0)
0x0800082              done, macro 4 failed (fail map bit 7, first
                       fail 4)
=====================  ================================================

=====  ==================================================  ===============================
Index  Macro instance                                      Use
=====  ==================================================  ===============================
0-11   ``u_est_buffer.u_bank<b>_col<c>.u_ram``, index      estimate banks, fakeram_256x64
       3b + c
12     ``u_cov_buffer.u_raw_low.u_ram``                    raw covariance, bits [127:0]
13     ``u_cov_buffer.u_raw_high.u_ram``                   raw covariance, bits [255:128]
14     ``u_cov_buffer.u_factored_low.u_ram``               factored covariance, [127:0]
15     ``u_cov_buffer.u_factored_high.u_ram``              factored covariance, [255:128]
16     ``u_mapping.u_beta_table.u_ram``                    beta table, fakeram7_256x32
17     ``u_mapping.u_curve_table.u_ram``                   BLER curves, fakeram7_256x32
=====  ==================================================  ===============================

Run length
----------

We measured the run on the RTL with the sequence above, at several phases of
tck against clk.

=====================================  ===================================================
Interval                               Length
=====================================  ===================================================
request to BIST active                 3 clk edges (two-flop synchronizer, then the start)
BIST active                            2,564 clk cycles: the start pulse, 2,560
                                       operations, then the read register, the compare
                                       and done
request to done                        2,567 clk cycles, 1.61 us at 626 ps
done to the TAP                        2 rising edges of tck at most (synchronizer)
request to done at the TAP             45 rising edges of tck
=====================================  ===================================================

The request rises at a falling edge of tck, and done rises close to a rising
edge 44 periods later, so on silicon done can reach the TAP one edge later.
With the 40 idle cycles of step 5, the first status capture comes 54 rising
edges after the request, and the first poll normally reads done. Without the
wait, as in the TAP simulation, done is read on the third poll. At another
clk frequency the run still takes 2,567 clk cycles.

Resets during a run
-------------------

``rst_n`` ends a run without a result. The BIST controller stops at the
fourth clk edge after ``rst_n`` falls, because the reset passes the three
flops of its synchronizer first. Afterwards BIST_STATUS reads 0x0000000, the
tables are blocked, and the start is not repeated when ``rst_n`` rises, so
the tester must start BIST again.

``trst_n``, or a pass through Test-Logic-Reset, leaves a run alone. The run
completes, and its status can be read once the instruction scan of
BIST_STATUS has been repeated, because the reset selects IDCODE. A data scan
of BIST_START with 1 while busy is ignored, and its captured bit then reads 1.

Scan
====

Chains
------

The chains differ between the releases:

=======  ======  ==================================  ========  =========  =======
Release  Flops   Chain lengths                       ring_clk  Lockup     Load
                                                     flops     latches    cycles
=======  ======  ==================================  ========  =========  =======
1.0      15,213  chains 0 to 12: 951, 13 to 15: 950  645       2          951
1.1      15,233  chain 6: 953, every other: 952      657       2          953
1.2      15,233  as 1.1                              657       2          953
1.3      15,233  as 1.1                              657       2          953
1.4      15,233  as 1.1                              657       2          953
1.5      15,233  as 1.1                              657       2          953
=======  ======  ==================================  ========  =========  =======

Release 1.1 adds 27 flops to the chains and takes 7 out (Release 1.1: the ECO
on the 1.0 block). Its ECO stitches each new flop next to a near flop of its
own clock and moves the boundaries between chains so that they stay within
one flop of each other; flops elsewhere keep their order. The chain order
file of each release gives the exact split, and only that file describes the
release's chains. The 1.3 ECO adds only clock gates and buffers, which join
no chain, so its chain order file is a copy of that of 1.2, and so are those
of 1.4 and 1.5. The 1.4 spare flops are on no chain. Release 1.5 takes no
spare flop and keeps every flop's name, but two rows of chain 5 hold other
bits than their names say. ``u_regfile.framing_sticky$_SDFF_PP0_`` holds the
sticky length fault behind STATUS bit 11, and
``u_regfile.overflow_sticky$_SDFF_PP0_`` has no function beyond its place on
the chain (Cervia-RLM specification, Release 1.5).
Chain k runs from ``scan_in[k]`` to ``scan_out[k]`` through a port buffer at
each end. The chains are stitched in placement order, so each one mixes
units.

Most chains are all clk. The ring_clk flops lie together in the
south-west and are spliced into the clk path at one place, so the path
changes clock at most twice, and the chain order file shows where. A lockup
latch (DLLx1, named ``scan_lockup_<chain>_<position>`` after the flop that
follows it in release 1.0; the 1.1 ECO keeps both latches and their names,
though their positions moved) sits at each change. It is clocked by the launching flop's clock
and is transparent while that clock is low, so it holds the bit through the
high phase and hands it on half a period late, which covers the skew between
the two clock trees. The latch adds no shift cycle, so a chain's length in
shift cycles is its number of flops.

The chain order file is ``rlm_scan_chains.txt`` among the hand-off views
(``make handoff``). The flow writes it as ``scan_chains.txt``: release 1.0's
in the placement build folder of its stitch stage, release 1.1's in the ECO
build folder by the ECO's scan stage. It has one row per flop under the
header line ``# chain position instance clock lockup parity``.

==========  ==========================================================
Column      Meaning
==========  ==========================================================
chain       0 to 15, the index of ``scan_in`` and ``scan_out``
position    0 for the flop next to ``scan_in``, counting towards
            ``scan_out``
instance    flop instance in the stitched netlist
clock       clk or ring_clk
lockup      yes on the flop that a lockup latch follows, so the next
            row has the other clock
parity      1 when the flop's QN output carries the inverse of the bit
            that was applied at ``scan_in``
==========  ==========================================================

A row such as ``6 667 u_regfile.tbl_rdata_reg[5]$_SDFFE_PP0P_ ring_clk yes 0``
(release 1.1) says that position 667 of chain 6 is a ring_clk flop whose
output passes a lockup latch into clk flops from position 668 on.

ASAP7's scan flops (SDFHx1 to SDFHx3) have only a QN output, and the chain
runs from QN to the next flop's SI. Every flop therefore inverts the bit once
on its way to the next, while the port buffers and lockup latches do not. A
bit b applied at ``scan_in`` ends in position p with QN = b XOR parity, and
parity is (p + 1) mod 2. The parity of a chain's last flop says whether
``scan_out`` shows the bits inverted. It is 1 for a chain with an odd number
of flops (1.0's 951-flop chains, 1.1's chain 6) and 0 for one with an even
number. The shift simulation checks this. It
expects ``scan_out`` after shift cycle k of an n-flop chain to show the bit
applied before cycle k - n + 1, XOR the last flop's parity. On unload, a
flop at position p whose QN holds q after capture reaches ``scan_out`` as q
XOR its own parity XOR the last flop's parity. A pattern generator that
reads the stitched netlist works all this out itself, and the parity column
serves anyone who reads or writes chain bits by hand.

Entering scan mode
------------------

Scan mode only bypasses the reset synchronizers, so that ``rst_n`` and
``ring_rst_n`` reach their domains directly as synchronous resets. The shift
simulation sets it with the scan clocks stopped, and the tester should do
the same.

====  =====================================================  ==========
Step  Action                                                 tck cycles
====  =====================================================  ==========
1     clk and ring_clk stopped low, ``scan_en`` low,
      ``rst_n`` and ``ring_rst_n`` high
2     ``trst_n`` low for 40 ns then high, and TMS 1 1 1 1 1  6
      0 to Run-Test/Idle
3     instruction scan of SCAN_CONFIG (TDI 0, 1, 1, 0)       10
4     data scan of 1 bit with TDI 1. TDO gives the old       6
      value 0, and scan mode is set at the falling edge in
      Update-DR.
5     optionally a second data scan, whose TDO reads 1       6
6     stop tck low with TMS low and ``trst_n`` high
====  =====================================================  ==========

The TAP must stay out of Test-Logic-Reset and ``trst_n`` must stay high for
the whole scan test, because either clears scan mode. To leave scan mode,
write 0 to SCAN_CONFIG or assert ``trst_n``. The chains leave the flops in
an arbitrary state (BIST active among them), so ``rst_n`` and ``ring_rst_n``
must then be asserted for their minimum lengths of 8 clk and 8 ring_clk
cycles before functional use.

Shift
-----

In shift ``scan_en`` is high and clk and ring_clk are pulsed together, at 10
ns with a 50% duty cycle. The constraints time the two clocks as one in
shift, so the tester drives both pins from the same waveform with no offset
between them. The cycle below counts from a rising edge, with input and
output delays of 4.5 ns at most and 0 at least.

===========  ====================  ==========================  ======================
Time         clk and ring_clk      ``scan_in``                 ``scan_out``
===========  ====================  ==========================  ======================
0            rise together         may change from here on     changes after this
                                                               edge
4.5 ns       high                  stable from here on         may still change
5 ns         fall together         stable                      may still change
5.5 ns       low                   stable                      valid from here on
10 ns        next rising edge      taken at this edge          strobed at this edge
                                                               at the latest
===========  ====================  ==========================  ======================

A load of as many shift cycles as the longest chain has flops (951 in 1.0,
953 in 1.1) fills every chain. The bit applied before the first cycle ends in
the last position, and the bit strobed before the first cycle comes from the
last position. On a shorter chain the first bits of a load are pads that fall
out at the far end, and the last strobes are not part of its response. Unload and the next load overlap in the usual way.

``rst_n`` and ``ring_rst_n`` do not disturb the shift, because every scan
flop has a synchronous reset or none and ``scan_en`` selects SI. The clock
gates take ``scan_en`` on their test input and are open in shift. tck stays
stopped, and the TAP holds scan mode.

Capture
-------

In capture ``scan_en`` is low and each capture cycle of 10 ns pulses one of
clk and ring_clk and never both. The constraints treat the two clocks as
asynchronous in capture, with one period allowed from one to the other and no
hold check between them, so a pulse on one clock must be at least 10 ns
from a pulse on the other. A pattern may use several capture cycles, one
clock at a time.

The constraints time ``scan_en`` in capture from its port, with its 4.5 ns
budget after a clock edge, to every scan flop and clock gate at SS and FF.
The tester changes it only with both clocks low, and leaves at least one
10 ns period before the next pulse. After the
last capture pulse it raises ``scan_en`` the same way, then strobes the first
unload bit before the first shift cycle.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Ports
     - In capture
   * - est and cov stream inputs, ``ind_ready``
     - steady from at least 10 ns before a capture pulse until after it
   * - ``est_tready``, ``cov_tready``, ``ind_data``, ``ind_valid``
     - settled 10 ns after the pulse that launches them
   * - ``ring_in_*``
     - 4.5 ns after the ring_clk rising edge at the latest, as in function
   * - ``ring_out_*``
     - valid from 5.5 ns after the ring_clk rising edge
   * - ``rst_n``, ``ring_rst_n``
     - synchronous resets of their domains, taken at the next pulse of
       their own clock and changed at least 10 ns before it
   * - ``scan_out``
     - the last flop of each chain, read before the first shift cycle
   * - tck, TAP inputs, ``trst_n``
     - tck stopped, ``trst_n`` high

The SRAM macros are on no chain, and BIST covers them. A pattern generator
should treat their read data as unknown.

From release 1.3 each macro is clocked through a gate of its own, whose
enable is the macro's chip enable. In shift ``scan_en`` opens the gates, so
the macros are clocked in every shift cycle as before, and their contents are
lost. In capture a macro takes a pulse only where its chip enable, which scan
flops drive, is high. Neither changes what the flops capture, because the
macros' read data is unknown to the pattern generator in every release.

What was verified
=================

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Check
     - What it shows
     - Design
   * - shift simulation (``make scan-shift``)
     - Random bits pass every chain from ``scan_in`` to ``scan_out`` with
       the lengths and parities of the chain order file, at least 200 bits
       a chain past its length, with no mismatch. Scan mode is set through
       SCAN_CONFIG first.
     - stitched netlist, zero delay
   * - chain check (``make check-chains``)
     - 16 chains within one flop, each scan flop on one chain, no TAP
       flop, a lockup latch at every change of clock, no chain ending on a
       synchronizer's first stage, the chain order file row for row, and
       the hops over 30 um listed
     - stitched DEF
   * - TAP simulation (``make own-tap``)
     - IDCODE, BIST start, polling, the status of a clean run and of a run
       with one stuck read bit in macro 4, and SCAN_CONFIG written and read
       back
     - netlist, with behavioural SRAM models
   * - BIST unit test
     - three stuck macros, ``rst_n`` and ``trst_n`` in mid-run, ``rst_n``
       at every cycle of the start handshake, and BIST never restarted by a
       reset
     - RTL
   * - static timing (sign-off)
     - shift and capture at 10 ns, bist at 626 ps and the TAP at 40 ns, at
       SS and FF
     - routed layout

The shift simulation runs without delays and at a slower pace than the
tester, so the 10 ns shift period rests on the static timing of the shift
mode alone. The TAP simulation has been run on the stitched netlist from
placement, and ``make signoff`` runs it on the routed netlist.

No capture cycle has been simulated. No ATPG patterns are delivered with the
block, and no fault coverage figure exists for it. The chain order file, the
stitched netlist and this protocol are what a pattern generator needs to
produce them.
