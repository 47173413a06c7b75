============================
Cervia-RLM interface
============================

The block talks to four neighbours. The channel estimator sends estimates and
covariance on two AXI4-Stream ports, the L1 controller takes indications on a
valid/ready port, software reaches the registers over the modem's register
ring, and the tester uses the TAP and the scan ports. This document gives
everything seen at the ports and registers. The Cervia-RLM specification
explains what happens inside.

Ports
=====

Every output comes from a flop, and every input is registered at its pin.
``ind_ready`` must decide at the same edge whether the indication on the
port leaves, so it only enables the port registers and a skid entry behind
them. ``tap_tdo`` and ``tap_tdo_en`` come from flops on the
falling edge of ``tck``. A budget is the external delay at the pin, counted
from the mean clock arrival at the block's registers. Port drivers are taken
as BUFx2_ASAP7_75t_L and loads as 5 fF.

===================  ===  =====  ========  ====================  ==================================
Port                 Dir  Width  Clock     Budget                Meaning
===================  ===  =====  ========  ====================  ==================================
clk                  in   1                                      main clock, 1.59744 GHz
ring_clk             in   1                                      ring clock, 100 MHz
tck                  in   1                                      test clock, 25 MHz
rst_n                in   1      clk       synchronized          clk domain reset, active low
ring_rst_n           in   1      ring_clk  synchronized          ring domain reset, active low
trst_n               in   1      tck       asynchronous          TAP reset, active low
est_tdata            in   192    clk       270 ps, func bist     one RE
est_tvalid           in   1      clk       270 ps, func bist     beat valid
est_tlast            in   1      clk       270 ps, func bist     last RE of a symbol
est_tuser            in   7      clk       270 ps, func bist     carrier and symbol number
est_tready           out  1      clk       270 ps, func bist     beat accepted
cov_tdata            in   64     clk       270 ps, func bist     one quarter of an entry
cov_tvalid           in   1      clk       270 ps, func bist     beat valid
cov_tlast            in   1      clk       270 ps, func bist     beat 3 of a symbol's last entry
cov_tuser            in   7      clk       270 ps, func bist     carrier and symbol number
cov_tready           out  1      clk       270 ps, func bist     beat accepted
ind_data             out  32     clk       340 ps, func bist     indication word
ind_valid            out  1      clk       340 ps, func bist     indication valid
ind_ready            in   1      clk       340 ps, func bist     indication taken
ring_in_data         in   16     ring_clk  4.5 ns, all modes     ring word from upstream
ring_in_valid        in   1      ring_clk  4.5 ns, all modes     word valid
ring_in_sof          in   1      ring_clk  4.5 ns, all modes     word is a frame header
ring_out_data        out  16     ring_clk  4.5 ns, all modes     ring word to downstream
ring_out_valid       out  1      ring_clk  4.5 ns, all modes     word valid
ring_out_sof         out  1      ring_clk  4.5 ns, all modes     word is a frame header
tap_tms              in   1      tck       20 ns, all modes      test mode select
tap_tdi              in   1      tck       20 ns, all modes      test data in
tap_tdo              out  1      tck       19.5 ns, all modes    test data out, from the falling edge
tap_tdo_en           out  1      tck       19.5 ns, all modes    tdo driven (Shift-IR, Shift-DR)
scan_in              in   16     clk       4.5 ns, shift and     chain inputs
                                           capture
scan_en              in   1      clk       4.5 ns, shift and     scan shift enable
                                           capture
scan_out             out  16     clk       4.5 ns, shift and     chain outputs
                                           capture
===================  ===  =====  ========  ====================  ==================================

``tap_tdo`` and ``tap_tdo_en`` change at the falling edge of ``tck`` and are
strobed at the next rising edge, and their budgets are timed against that
rising edge. The requirement's 20 ns output budget cannot be met as written,
because a strobe 20 ns after the launch leaves nothing for the block. The
constraints give the block 0.5 ns of the half period, its clock-to-output of
about 0.1 ns with margin, and leave 19.5 ns outside.

The scan ports are tied off in the RTL and connected when the chains are
stitched.

Estimate stream
===============

Each beat is one RE. The estimate h[p][r] of port p (0, 1) and receive
antenna r (0 to 3) has index i = 4p + r, with I at bits [24i+11:24i] and Q
at bits [24i+23:24i+12], both 12-bit two's complement.

=============  ===========================================================
tuser bits     Meaning
=============  ===========================================================
[1:0]          carrier, 0 to 2 (3 is consumed and dropped)
[6:2]          symbol number, counted over every symbol of every carrier
               modulo 32
=============  ===========================================================

tuser is taken at the first beat of a symbol and must be equal on all its
beats. tlast marks the last RE of a symbol. A symbol has 12 x N_PRB REs, at
most 3,276 (273 PRB). A symbol still open after 3,276 REs is closed there,
and its further beats up to tlast are accepted and discarded.

``est_tready`` is low while all 1,024 REs of the buffer are taken, counting
the beats that are still on their way to it, and for a cycle after a beat
had to wait behind a bank read. It is also low in a cycle if, at the edge
that began it, 8 symbols had started and not been freed, or 7 had and
``est_tready`` was high. A symbol counts from the edge after the one that
takes its first beat. The rest of a seventh waiting symbol therefore
enters at half rate, and the first beat of the eighth is the last beat taken
until a descriptor is freed.

Covariance stream
=================

Each entry is the 4x4 Hermitian noise covariance R of one pair of PRBs in
four beats, in the integer units of h squared. A symbol has ceil(N_PRB/2)
entries, at most 137, and tlast marks beat 3 of its last entry. tuser has
the layout of the estimate stream, is taken at the first beat of a symbol
and must be equal on all its beats.

======  ===========  ===========  ===========  ===========
Beat    [63:48]      [47:32]      [31:16]      [15:0]
======  ===========  ===========  ===========  ===========
0       R33          R22          R11          R00
1       R20.Q        R20.I        R10.Q        R10.I
2       R30.Q        R30.I        R21.Q        R21.I
3       R32.Q        R32.I        R31.Q        R31.I
======  ===========  ===========  ===========  ===========

The diagonal terms are unsigned and the lower terms signed, 16 bits each. A
diagonal term below 16 is raised to 16. A symbol still open after 137
entries is closed there, and its further beats up to tlast are accepted and
discarded. A tlast on beat 0, 1 or 2 ends the entry and the symbol, which
is then a length fault.

``cov_tready`` is low while the buffer holds more than 252 of its 256
entries, so with nothing freed the stream takes 253 entries and two beats
of the next (1,014 beats) before ``cov_tready`` stays low. The descriptor
rule of the estimate stream holds here too, with symbols counted the same
way: it is low in a cycle if, at the edge that began it, 8 symbols had
started and not been freed, or 7 had and ``cov_tready`` was high.

Symbol delimiting
=================

tlast, or the 273-PRB limit, ends a symbol on each stream. After ``rst_n``
ends, and after BIST, each stream is accepted and discarded up to and
including its first tlast. Symbols pair by equal symbol number, and the
older of two unequal heads is dropped. A pair or a symbol that is dropped is
still consumed, as the specification lists under drops and framing errors,
so it never stalls a stream.

A drop is a framing event of the carrier that it drops, and sets that
carrier's framing bit in STATUS. Only carriers 0 to 2 have a bit, and a
pairing drop counts only for a carrier that is enabled in the clk-side
configuration when the two heads are compared. The drop of a pair for a
length fault also sets the length-fault bit (STATUS bit 11).

==========================================  ==================================================  ======
Drop                                        Framing bit set                                     Bit 11
==========================================  ==================================================  ======
a pair of equal numbers and carriers,       the pair's carrier, which was enabled when the      set
enabled, with a length fault                pair was formed. An apply that disables the
                                            carrier later does not stop the event.
numbers equal, carriers differ (both        the carrier of each symbol, when it is 0 to 2 and   no
symbols are dropped)                        enabled
numbers differ (the older symbol is         the older symbol's carrier, when it is 0 to 2 and   no
dropped)                                    enabled
numbers equal, carrier 3 or a disabled      none                                                no
carrier
==========================================  ==================================================  ======

In release 1.0 a pairing drop set the framing bit whatever its carriers. From
release 1.1 bit 0 of STATUS is the OR of the carrier bits, so a pairing drop
of carrier 3 or of disabled carriers sets nothing. Bit 11 comes with release
1.5.

Indications
===========

An indication is one 32-bit word on ``ind_data`` with ``ind_valid``, taken
at a clk edge where ``ind_ready`` is also high. The evaluation filter holds
up to 8 indications, the one on the port included. An indication generated
while 8 are held is dropped, even if one leaves at the same edge, and the
overflow bit of its carrier is set in STATUS.

==========  ============================================================
Bits        Meaning
==========  ============================================================
[1:0]       carrier
[3:2]       kind: 01 in-sync, 10 out-of-sync
[7:4]       zero
[15:8]      indications generated for the carrier, dropped ones included,
            modulo 256
[31:16]     the average that decided, U0.16 (slow for out-of-sync, fast
            for in-sync)
==========  ============================================================

A gap in the count of one carrier shows how many indications were lost. The
counts start from zero after ``rst_n`` and after BIST.

For a lone one-PRB symbol with ``ind_ready`` high, whose covariance entry
starts no later than its first estimate beat, an indication is on the port
at most 186 clk cycles after the last estimate beat of the symbol that ends
its period at three or four lanes, 208 at two lanes and 274 at one lane.
With the 12 estimate beats on consecutive cycles, that is at most 197, 219
and 285 cycles after the first beat. 186 cycles are 116.4 ns at 626 ps. The
dispatcher issues the symbol's 12 REs in consecutive read slots, 12 /
``LANES`` cycles apart, so the last leaves 132 cycles after the first at one
lane, 66 at two, 44 at three and 33 at four, and the bounds differ by as
much. The latency varies with the phase of the dispatcher's 12-cycle frame
and with when the covariance entry arrives. At three lanes, for example, it
is 175 to 186 cycles when both streams start together and 109 to 121 cycles
when the entry arrives ahead.

Register ring
=============

The ring carries 16-bit words with a valid flag and a start-of-frame flag.
A frame is exactly three words: a header with ``sof`` set, an address and a
data word. Gaps (words without valid) may fall anywhere in or between
frames.

==========  ============================================================
Header      Meaning
==========  ============================================================
[15:12]     operation: 1 write, 2 read, any other is forwarded only
[11:8]      zero
[7:0]       node address, 8'h10 for this block (parameter ``NODE_ID``)
==========  ============================================================

Every valid word leaves on ``ring_out_*`` two ring_clk cycles after it
arrived on ``ring_in_*``, and ``ring_out_sof`` follows ``ring_in_sof``. A
write takes effect at the ring_clk edge that puts its data word on
``ring_out_data``, and an APPLY sends its request at that edge, so a frame
that follows it reads the new value. A read of this node is answered in the
pass-through: its data word leaves with the register value in place of the
word that came in. Frames for other nodes, and unknown operations, pass
unchanged and have no effect.

A ``sof`` always starts a new frame, and a frame cut short by a ``sof`` is
forwarded but not acted on. Words after the third and before the next
``sof`` are forwarded and not decoded. From the fourth ring_clk edge that
samples ``ring_rst_n`` low, ``ring_out_valid`` and ``ring_out_sof`` are low
and incoming words are dropped. A word taken at the first three edges may
still be forwarded, and a write in it may take effect. After the reset
ends, the node neither decodes nor forwards anything until the next
``sof``.

Registers
=========

Addresses and registers are 16-bit. Unused bits read zero, and unlisted
addresses read zero and ignore writes, as do writes to read-only registers.

=========  =============  ====  ======  ==============================================
Address    Name           Type  Reset   Meaning
=========  =============  ====  ======  ==============================================
0x0000     ID             R     0x524C  block identifier
0x0001     APPLY          RW    0       write with bit 0 set to apply the carrier
                                        registers, reads 1 while an apply is in flight
                                        or waiting
0x0002     STATUS         R     0x3004  status of the clk side and the release, below
0x0003     TBL_ADDR       RW    0       [8] table (0 beta, 1 curve), [7:0] word
0x0004     TBL_WDATA_LO   RW    0       write data [15:0]
0x0005     TBL_WDATA_HI   RW    0       write data [31:16]
0x0006     TBL_CMD        RW    0       write 1 to read or 2 to write (other values
                                        are ignored), reads 1 while the access is in
                                        flight
0x0007     TBL_RDATA_LO   R     0       data of the last completed read, [15:0]
0x0008     TBL_RDATA_HI   R     0       data of the last completed read, [31:16]
=========  =============  ====  ======  ==============================================

Carrier c (0 to 2) has its registers at 0x0100 + 0x0010 x c. Their reset
values give a 10 ms indication period at 30 kHz with Qout at 10% and Qin at
2% BLER.

=======  ============  ======  ==================================================
Offset   Name          Reset   Meaning
=======  ============  ======  ==================================================
0x0      ENABLE        0       [0] carrier enabled
0x1      NPRB          273     [8:0] expected PRBs, 1 to 273
0x2      BETA_INDEX    0       [7:0] word of the beta table
0x3      CURVE         0       [1:0] BLER curve
0x4      SHIFTS        0x36    [3:0] slow shift, [7:4] fast shift
0x5      Q_OUT         0x1999  out-of-sync threshold, U0.16
0x6      Q_IN          0x051F  in-sync threshold, U0.16
0x7      PERIOD        280     BLERs of the carrier per indication period (0
                               acts as 1)
=======  ============  ======  ==================================================

The carrier registers act on the clk side only after an apply. An apply
copies all three carriers into a snapshot when its request is sent, and the
clk side loads the snapshot into its shadow configuration at once. The
evaluation filter takes ENABLE, SHIFTS, Q_OUT, Q_IN and PERIOD once for each
BLER, as the BLER reaches it, so an apply changes them from the next BLER,
also for a pair formed before it. An apply written while none is in flight
completes, and APPLY reads 0, within 12 ring_clk cycles of its data word. A
PERIOD at or below the BLERs already counted ends the period at the next
BLER.

STATUS
------

=======  ==============  ===============================================================
Bits     Name            Meaning
=======  ==============  ===============================================================
0        framing         the OR of bits [7:5]
1        overflow        the OR of bits [10:8]
2        tables blocked  set by ``rst_n`` and when BIST ends, cleared by an apply
3        apply busy      as APPLY bit 0
4        table busy      as TBL_CMD bit 0
7:5      framing         sticky framing bits of carriers 0, 1 and 2
10:8     overflow        sticky overflow bits of carriers 0, 1 and 2
11       length fault    sticky, a pair of an enabled carrier was dropped for a length
                         fault, read ANDed with bit 0
15:12    version         the release's version, 2 in release 1.5, 3 in release 2.0
=======  ==============  ===============================================================

After ``rst_n`` or BIST, and once its bits have crossed to ring_clk, STATUS
reads 0x2004 in release 1.5 (tables blocked and version 2) and 0x3004 in
release 2.0 (version 3), unless an apply or a table access is in flight.

The six carrier bits and the length-fault bit are sticky in clk. Each
carrier bit is set by an event of its own carrier and kind. The length-fault
bit is set when the pair of an enabled carrier is dropped for a length
fault of any of the four kinds that the specification lists under drops and
framing errors:

* either stream reached the 273-PRB limit before its tlast,
* a covariance tlast came on beat 0, 1 or 2 of an entry,
* the number of covariance entries differs from ceil(REs/24),
* the number of REs differs from 12 x N_PRB of the carrier.

Such a drop sets bit 11 and the framing bit of the pair's carrier at the same
clk edge. A pairing drop, carrier 3 and a disabled carrier never set bit 11.
Bit 11 is one bit for the whole block, and the carrier bits show which
carriers had drops of any kind. All seven sticky bits are cleared by an
apply, by ``rst_n`` and by a BIST run, which holds the clk side in reset.
``ring_rst_n`` does not clear any of them. An event in the clk cycle of an
apply wins for the bits that it sets, so the bits of the other carriers
still clear in that apply.

A bit is set two or three clk cycles after its drop, as the specification
gives under drops and framing errors. A pairing drop decided just before an
apply is therefore judged with the enables from before it, and can set its
bit after the apply has cleared the others.

Bits 2, 5 to 10 and 11 reach ring_clk through two-flop synchronizers, one
for each bit, so each lags by up to three ring_clk cycles. Counted in
ring_clk edges after a change in clk, a read whose data word arrives at the
third edge or later shows the change, one that arrives at the second may
show it, and one that arrives at the first never does. Bits 0 and 1 are
formed in ring_clk from the synchronized carrier bits, and bit 11 is read
ANDed with bit 0. Every read therefore shows bit 0 equal to the OR of bits
[7:5] and bit 1 equal to the OR of bits [10:8], with the lag of the carrier
bits, and never shows bit 11 without bit 0. Up to release 1.4 bits 0 and 1
were formed in clk and crossed on their own, so a read within one ring_clk
cycle of a change could see them disagree with the carrier bits.

Bit 11 and its carrier's framing bit change at the same clk edge but cross
through separate synchronizers, so bit 11 may reach ring_clk one cycle after
the carrier bit or one cycle before it. A read in that cycle shows the
carrier bit without bit 11, or, where the framing bit of another carrier
already sets bit 0, bit 11 before the bit of its own carrier. The same holds
when an apply clears them. If another carrier's framing bit stays set
through the apply, a read within one ring_clk cycle of the clear can still
show bit 11. APPLY reads 1 until the apply's handshake has returned to
ring_clk, which takes longer than the crossing, so a read made after APPLY
reads 0 shows none of the bits that the apply cleared.

Software reads STATUS as follows. It reads [15:12] once. A part that reads
0 is of release 1.4 or earlier, where bit 11 always reads 0 and tells
nothing. Where bit 11 is set, software writes APPLY, which clears it, and
reads STATUS again after later symbols. A bit that is set again after each
apply points at the configuration, typically an N_PRB that differs from what
the estimator sends. One that stays clear after an apply points at a fault
that has passed, such as a lost or early tlast.

An apply does not change the N_PRB, BETA_INDEX or CURVE of a pair that was
formed before it. The dispatcher holds the pair in the lanes and at most one
more, and both keep the length and tag that they took when they were formed.
After an apply that changes N_PRB, up to two such pairs can still end in a
length fault and set bit 11 again. Software that has changed the
configuration therefore writes APPLY a second time once those pairs have
left, for example one indication period later, and judges bit 11 from that
second apply on.

The release's version is also the version field of IDCODE (TAP, below).

=======  ==============  ====================  ==============
Release  IDCODE          IDCODE [31:28]        STATUS [15:12]
=======  ==============  ====================  ==============
1.0      32'h0C5A1001    0                     0
1.1      32'h1C5A1001    1                     0
1.2      32'h1C5A1001    1                     0
1.3      32'h1C5A1001    1                     0
1.4      32'h1C5A1001    1, from tie cells     0
1.5      32'h2C5A1001    2, from tie cells     2
2.0      32'h3C5A1001    3, from tie cells     3
=======  ==============  ====================  ==============

Releases 1.1 to 1.4 have the same registers, so software treats them
alike. Release 1.1 added the six carrier bits, and release 1.5 adds bit 11
and [15:12] and forms bits 0 and 1 in ring_clk.

Table access
============

The beta and curve tables are reached indirectly. To write a word, software
writes TBL_ADDR, TBL_WDATA_LO and TBL_WDATA_HI, then 2 to TBL_CMD, and
polls TBL_CMD until it reads 0. To read, it writes TBL_ADDR, then 1 to
TBL_CMD, polls TBL_CMD until it reads 0, and reads TBL_RDATA_LO and
TBL_RDATA_HI. Address, data and command are copied when the command is
taken, so TBL_ADDR and the data registers may be written again at once.

After reset or BIST, software writes every beta and curve word that its
carriers use, then writes APPLY.

TAP
===

The TAP follows IEEE 1149.1 with a 4-bit instruction register, which
captures 0001. The block has no pads, so it has no boundary register, and
every unused code selects BYPASS. After ``trst_n``, or in Test-Logic-Reset,
the instruction is IDCODE and scan mode is off. Data registers shift least
significant bit first.

===========  ======  ========  ===============================================
Instruction  Code    DR bits   Data register
===========  ======  ========  ===============================================
IDCODE       0001    32        32'h3C5A1001 in release 2.0
BIST_START   0100    1         captures busy, and Update-DR with 1 starts
                               BIST unless busy
BIST_STATUS  0101    26        status of the last BIST run, below
SCAN_CONFIG  0110    1         scan mode, captures its present value
BYPASS       1111    1         bypass, also every unused code
===========  ======  ========  ===============================================

================  ===================================================
BIST_STATUS bits  Meaning
================  ===================================================
[0]               busy: a start is pending or BIST is running
[1]               done
[2]               pass, no macro failed
[20:3]            fail map, bit 3 + k for BIST index k
[25:21]           lowest failing BIST index, 31 when none failed
================  ===================================================

Bits [25:1] read zero until a run is done. ``rst_n`` clears done.

The version field of IDCODE, bits [31:28], gives the release, as the table
under STATUS lists. Bits [27:0] are the same in every release.

Concurrent requests
===================

Where two requests meet on one address or resource, the outcome is as
follows.

=============================================  ===================================================
Case                                           Outcome
=============================================  ===================================================
table access against a mapping read of the     The mapping read wins and the access takes the
same table                                     next free cycle of that table. It completes
                                               within 64 clk cycles of reaching the clk side.
estimate write against a read of the same      The read wins and the beat waits one cycle.
bank
factor write against a factor read             The read wins and the write waits one cycle.
indication while 8 are held                    The new indication is dropped, its count still
                                               advances, and overflow is set.
BIST started during traffic                    The clk functional logic is held in reset with
                                               its ports closed until BIST ends. Indications
                                               then stay blocked until an apply, which software
                                               sends after rewriting the tables.
BIST start while BIST is busy                  Ignored.
carrier register written while an apply is in  The apply carries the snapshot taken when it was
flight                                         sent. The new value goes with the next apply.
APPLY written while an apply is in flight      Remembered and sent, with a new snapshot, when
                                               the first completes. Several such writes make
                                               one apply.
TBL_CMD written while an access is in flight   Ignored.
framing or overflow event of a carrier in the  That carrier's bit stays set, and bit 0 or 1
cycle of an apply                              with it. The apply clears the bits of the other
                                               carriers in the same cycle.
two framing events in one cycle (a pairing     Each carrier's bit is set in that cycle. Nothing
drop and the drop of a faulty pair, on one     is deferred to a later cycle.
carrier or two, or the two symbols of a drop
whose carriers differ)
length-fault drop in the clk cycle of an       Bit 11 stays set, and so do the framing bit of the
apply                                          pair's carrier and bit 0, since the one drop sets
                                               all three. The apply clears the bits of the other
                                               carriers in the same cycle.
length-fault drop at one of the first three    The drop sets bit 11 and its carrier bit, and the
edges of ``rst_n``, or a faulty pair in the    fourth edge clears them with the rest of the clk
lanes when ``rst_n`` is asserted               side. A pair in the lanes is lost and sets nothing
                                               after the reset ends.
BIST started with bit 11 set or a faulty pair  As for ``rst_n``. Bit 11 and the carrier bits are
in the lanes                                   clear when BIST ends, and the pair is lost.
``ring_rst_n`` asserted with bit 11 set, or    Bit 11 keeps its value in clk and crosses as
while it crosses                               before. The first read after the reset shows it.
``trst_n`` asserted                            STATUS is unchanged, [15:12] included.
table access or apply during BIST              The handshake completes without effect, and a
                                               read leaves TBL_RDATA as it was. Software waits
                                               for BIST to finish first.
=============================================  ===================================================

Resets
======

Each reset can be asserted alone at any time, and the clock of its domain
must run while it is asserted. ``rst_n`` and ``ring_rst_n`` may also be
asserted together at their minimum lengths. At power-up ``ring_rst_n`` must be asserted at least two clk cycles before ``rst_n`` is released, because a ring domain that
has never been reset can raise a request that the clk side cannot tell from
a real one. A clk edge that samples ``rst_n`` low is counted as the first
below. In scan mode the reset synchronizers are bypassed, and the ports
close and open at the first edge instead of the third.

============  ===================  ==================================================
Reset         Minimum length       Effect seen at the ports
============  ===================  ==================================================
rst_n         8 clk cycles         A handshake can still complete at the first three
                                   edges. ``est_tready``, ``cov_tready`` and
                                   ``ind_valid`` are low after the third, and the
                                   rest of the clk side, STATUS bits included, is
                                   cleared at the fourth. The two
                                   treadys rise again after the third edge that
                                   samples ``rst_n`` high, so the first beat can be
                                   taken at the fourth. The indication FIFO,
                                   averages, counts and sticky status clear, the
                                   tables are blocked and every carrier is disabled
                                   until an apply. Each stream is discarded through
                                   its first tlast. The ring registers and the
                                   tables keep their contents.
ring_rst_n    8 ring_clk cycles    From the fourth ring_clk edge ring words are
                                   dropped and the registers return to their reset
                                   values. The clk side goes on with the last
                                   applied configuration and only holds off new
                                   apply and table requests while the reset is
                                   asserted. STATUS still shows its sticky bits.
                                   Nothing is decoded or forwarded until the next
                                   ``sof``.
trst_n        one tck period       The TAP goes to Test-Logic-Reset with IDCODE
                                   selected and scan mode off, also with ``tck``
                                   stopped. A BIST run in progress completes.
============  ===================  ==================================================

A reset on one side of an apply, a table access or a BIST start never
repeats it or starts one of its own. One that falls in the middle may leave
it done or not done. A table read cut by ``rst_n`` may leave TBL_RDATA as it
was.
