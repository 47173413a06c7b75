==========================
Cervia-RLM specification
==========================

Cervia-RLM is the radio link monitor of our 5G handset modem. The channel
estimator next to it sends a channel estimate for every resource element (RE)
and a noise covariance for every pair of PRBs. From these we compute the
post-MMSE SINR of both ports on every RE, fold the SINRs of a symbol into one
effective SINR, read a hypothetical PDCCH BLER from a calibrated curve, and
filter that BLER into in-sync and out-of-sync indications for the L1
controller. One monitor serves up to three carriers.

The block is flat ASAP7 at 1.59744 GHz (52 times the 30.72 MHz sample rate),
about 80,000 cells with 18 SRAM macros, full scan, memory BIST and an IEEE
1149.1 TAP. Software configures it over the modem's 16-bit register ring.
Everything seen at the ports and registers is specified in the Cervia-RLM
interface document, and the review findings that shaped the design are kept
in the Cervia-RLM design review.

Units
=====

Every unit is one hand-written SystemVerilog module. The number of SINR lanes
is the top-level parameter ``LANES`` (3 planned, 1 to 4 accepted).

==================  ==============  ==============================================  ============
Module              Clock           Function                                        Cells (est.)
==================  ==============  ==============================================  ============
rlm                 all             top, wiring only
rlm_est_buffer      clk             estimate pins, writer, 4 banks, descriptors     6,000
rlm_cov_buffer      clk             covariance pins, raw and factored buffers       2,000
rlm_cov_unit        clk             inverse Cholesky factor of one entry            10,000
rlm_dispatch        clk             pairing, tags, read slots, result merge         2,000
rlm_sinr_lane       clk             whitening, Gram terms, SINR of both ports       17,000 each
rlm_mapping         clk             exp, accumulator, log, dB, curve lookup         5,000
rlm_eval_filter     clk             per-carrier filters, thresholds, FIFO           2,500
rlm_ring_node       ring_clk        ring protocol and pass-through                  800
rlm_regfile         ring_clk, clk   registers, shadow configuration, table access   2,500
rlm_tap             tck             IEEE 1149.1 controller and data registers       500
rlm_mbist           clk             March C- controller and status, with the        8,000
                                    18 collars
==================  ==============  ==============================================  ============

The wrappers are ``rlm_sram_256x64``, ``rlm_sram_256x128`` and
``rlm_sram_256x32`` (macro and BIST collar ``rlm_mbist_collar``),
``rlm_clock_gate``, ``rlm_sync`` and ``rlm_reset_sync``. The estimates in
the table are the plan's. The first synthesis (runs synth-l3 and synth-l4)
gave 86,673 cells at ``LANES`` = 3, with each lane at about 14,500, the
covariance buffer and unit at 16,693, the estimate buffer with its twelve
collars at 12,158 and the mapping unit at 6,121, and 101,084 cells at
``LANES`` = 4. Three lanes come nearer 80,000, so ``LANES`` is 3. Some 1,500
hold buffers on macro inputs are still to come with the clock tree.

The sign-off limits give 160,000 cells as the base of the size ceiling, twice
the plan of about 80,000, and allow synthesized cells up to 1.5 times that
base. The sign-off configuration tightens the ratio to 0.75, so the ceiling
that the block is held to is 120,000 synthesized cells, 1.5 times the plan.

Data flow
=========

Symbols and streams
-------------------

A symbol of one carrier arrives as 12 x N_PRB REs on the estimate stream
and ceil(N_PRB/2) covariance entries on the covariance stream, one entry for
each pair of PRBs. An RE is one 192-bit beat holding the eight complex
estimates h[p][r] (port p = 0, 1, receive antenna r = 0 to 3). An entry is
the 4x4 Hermitian noise covariance R of its PRB pair in four 64-bit beats.
Both streams end a symbol with tlast and carry in tuser the carrier (0 to 2,
or 3 for none) and a 5-bit symbol number that the estimator counts over
every symbol of every carrier. A symbol also ends at the 273-PRB limit of
3,276 REs or 137 entries, and the rest of it up to its tlast is discarded.
A covariance tlast on beat 0, 1 or 2 ends the entry and the symbol there.

After ``rst_n`` ends, and after BIST, each stream is discarded up to and
including its first tlast, because the reset may have ended in the middle of
a symbol.

Both writers store every symbol whatever its carrier, and the covariance unit
factors every entry. Each writer keeps a queue of 8 symbol descriptors
(symbol number, carrier, start, length, overlong). A descriptor is freed when
the dispatcher has finished with its symbol. The tready pin flops fall early
enough to leave room for the beats already on their way, which the interface
document gives as limits.

Pairing by symbol number
------------------------

The dispatcher compares the oldest unpaired symbol of each stream as soon as
both have begun. Equal symbol numbers pair. Otherwise the older of the two
is consumed and dropped with a framing error, and the newer one is compared
again with the next symbol of the other stream. Age comes from the 5-bit
difference d = (estimate number - covariance number) mod 32 read as a signed
number, so a negative d (16 to 31 unsigned) means the estimate symbol is
older.

For example, if the estimator loses covariance symbol 7 of a run, estimate
symbol 7 meets covariance symbol 8 (d = -1). Estimate symbol 7 is dropped
with a framing error, and symbol 8 pairs normally on both streams.

Behind the pair in progress the dispatcher holds at most one more pair or
drop, so it compares the next heads only when that place is free.

Tags
----

When it pairs two symbols, the dispatcher reads the clk-side shadow
configuration of their carrier once and forms the pair's tag
(``re_tag_t``: carrier, beta index, curve, last, drop) and its expected
length of 12 x N_PRB REs. The tag travels with every RE of the pair through
a lane to the mapping unit. An apply therefore takes effect from a pair
boundary on the units that read the tag (the dispatcher and the mapping
unit) at once, however far the covariance stream runs ahead. The evaluation
filter takes a carrier's enable, shifts, Q_OUT, Q_IN and PERIOD once for
each BLER, as the BLER reaches it.
An apply that reaches the clk side before the first beat of the later of the
two symbols always reaches the pair. One that arrives after that may or may
not, depending on whether the pair has been formed yet.

Drops and framing errors
------------------------

Every symbol is consumed, so a bad stream can neither stall the block nor
shift later symbols. A pair whose carrier is enabled and whose numbers and
carriers match goes through the lanes before its lengths are known. If it
then shows a length fault, the mapping unit discards its result and the
framing error is raised as its last RE leaves the dispatcher. The length
faults are:

* either stream reached the 273-PRB limit before its tlast,
* the covariance tlast came on beat 0, 1 or 2 of an entry,
* the number of entries differs from ceil(REs/24),
* the number of REs differs from 12 x N_PRB of the carrier.

=============================================  =========  ====  =======================================
Case                                           Lane work  BLER  Framing error, on carrier
=============================================  =========  ====  =======================================
numbers and carriers equal, enabled, no        yes        yes   none
length fault
the same with a length fault                   yes        no    the pair's, from its tag
numbers equal, carrier 3 or a disabled         no         no    none
carrier
numbers equal, carriers differ                 no         no    each symbol's, if enabled (both in
                                                                one cycle when both are)
numbers differ (the older symbol alone is      no         no    the older symbol's, if enabled
dropped)
=============================================  =========  ====  =======================================

A disabled carrier or carrier 3 is not checked for length. Enabled means
enabled in the shadow configuration that the dispatcher reads when it
compares the two heads, and only carriers 0 to 2 can be enabled, so carrier 3
never takes a framing error. A length fault belongs to the carrier in the
pair's tag, which was enabled when the pair was formed, so an apply that
disables the carrier while the pair is in the lanes does not stop the error.

Each framing error of a carrier sets its own sticky bit in the register
file, with the delays of release 1.0: at the third clk edge after the cycle
of the pairing decision for a pairing drop, and at the second clk edge after
the cycle in which the last RE leaves the dispatcher for a length fault. A
pairing drop and the length fault of the pair in progress can fall in the
same cycle, on one carrier or two, and the two symbols of a drop whose
carriers differ always do. Each carrier's bit is then set in that cycle, and
nothing waits for a later one. The STATUS register shows the three carrier
bits and their OR (interface document, Registers).

Release 1.0 had one framing bit, which every pairing drop set whatever its
carriers, and it held a second error of the same cycle in a small count to
send it one cycle later. From release 1.1 the framing bit is the OR of the
carrier bits, so a pairing drop of carrier 3 or of a disabled carrier sets
nothing, and the count is gone.

The carrier bits do not tell a pair that was formed, worked and then dropped
for a length fault from symbols that never paired. From release 1.5 a length
fault therefore also sets one sticky bit for the whole block, the length
fault (STATUS bit 11). It is set by any of the four kinds above, so a lost
or early tlast sets it as well as an N_PRB on which the estimator and the
block disagree (design review R44). Software tells the two apart by
clearing it with an apply: a fault of the configuration comes back after
every apply, and a passing one does not. Its event is the last RE of the
faulty pair at the dispatcher's first issue stage (its valid and its drop
flag), which is high in the same cycle as that pair's framing event, so the
two bits are set at the same clk edge and an apply in that cycle treats
both alike (R45). The bit is cleared, like the carrier bits, by an apply,
by ``rst_n`` and by a BIST run, and not by ``ring_rst_n``. A pairing drop
never sets it, and neither does carrier 3 or a disabled carrier, since only
a pair of an enabled carrier reaches the issue.

Processing
----------

1. The estimate writer stores each RE in a circular buffer of 1,024 REs in
   four banks. The lanes read a symbol RE by RE behind the writer, so a
   short tail costs no cycles.
2. The covariance writer stores raw entries in a circular buffer of 256
   entries. The covariance unit turns each entry into W = L^-1, the inverse
   of its lower Cholesky factor (R = L L^H), and writes it to the factored
   buffer at the same index. A raw entry is freed only after the lanes have
   taken the factor of the following PRB pair, so the covariance stream can
   run 253 entries and two beats of the next (1,014 beats, 1.8 symbols of
   273 PRB) ahead of the lanes.
3. The dispatcher gives RE k of a pair to lane k mod ``LANES`` in that lane's
   read slot, with the factor of PRB pair floor(k/24).
4. Each lane whitens both port vectors (y_p = W h_p) and returns, for both
   ports, SINR_p = \|y_p\|^2 - \|y_p^H y_q\|^2 / (1 + \|y_q\|^2), where q is
   the other port. This equals det(G)/G_qq - 1 for G = I + Y^H Y.
5. The mapping unit sums exp(-SINR/beta) over every RE and both ports of the
   pair, forms SINR_eff = -beta ln(sum/count), converts it to dB and reads the
   BLER from the carrier's curve.
6. The evaluation filter keeps a slow and a fast average of the BLER for each
   carrier. Every indication period it sends out-of-sync when the slow average
   is above Qout, or else in-sync when the fast average is below Qin. When
   both are due, out-of-sync alone is sent. Indications wait in a queue of a
   head and five entries behind a two-entry output slice (the port registers
   and a skid entry), 8 in all. ``ind_ready`` reaches only the slice. An
   indication generated while 8 are held is dropped, and sets the overflow
   bit of its own carrier at the second clk edge after the cycle of the
   drop.

Number formats
==============

The bit positions of the stream beats, registers and indication word are
given in the interface document. Values are scaled as below. The exact
rounding of every step is that of the bit-exact reference model, which the
RTL must match bit for bit.

===============  =========================  ===================================================
Quantity         Format                     Notes
===============  =========================  ===================================================
h                12-bit signed integer      the unit of every other quantity
R                integer, (h LSB)^2         diagonal unsigned 16 bits (raised to 16 when
                                            lower), lower terms signed 16-bit I and Q
W = L^-1         signed 16 bits, W x 2^16   range -0.5 to 0.49998, saturating, with a
                                            real diagonal
SINR             unsigned U10.10            value = integer / 1024, saturating at 2^20 - 1,
                                            a negative result reads 0
beta             unsigned U8.8              beta table word bits [15:0]
1/beta           unsigned U2.14             beta table word bits [31:16]
exp term         Q1.11                      1.0 = 2,048
term sum         24 bits                    split into two 12-bit halves
BLER             unsigned U0.16             curve points and results
averages         U0.16 with 12 guard bits   the decision uses the top 16 bits
Qout, Qin        unsigned U0.16
===============  =========================  ===================================================

Because R is given in the integer units of h, the whitened vectors y_p have
unit noise power, and W is the factor of R itself. The factored entry holds
16 values, value k at bits [16k+15:16k]: k = 0 to 3 are W00, W11, W22 and
W33, and k = 4 to 15 are the real and imaginary parts of W10, W20, W21,
W30, W31 and W32 in that order, real part first.

The covariance unit raises every Cholesky pivot to at least the larger of 4
and R_jj/256 of its own column, so a singular or indefinite R, which a bad
stream can send, still gives a bounded W. For ordinary noise covariances the
floor is rarely active (see the fixed-point error below).

The terms are Q1.11 because the 24-bit sum must hold 2 x 3,276 = 6,552 terms
of 1.0 (13,418,496 against 16,777,216). The price is that every SINR above
8.3 beta gives a term that rounds to zero. The curve for curve index c has
its point n (0 to 63) at address 64c + n for SINR_eff = -20 dB + 0.5 dB x
n, and the BLER between two points is interpolated linearly. The end points
stand in where the position is undefined:

* a zero sum reads point 63,
* a beta of zero, or a mean term of 1.0 (SINR_eff of zero), reads point 0,
* an SINR_eff below -20 dB reads point 0 and one at or above 11.5 dB
  reads point 63.

Each BLER of an enabled carrier updates its averages:
slow = slow + ((bler - slow) >>> slow_shift), rounded half up, and likewise
fast with fast_shift. The step is not bounded, even for a BLER that differs
from the average by its whole range. The first BLER after a reset, or after
the carrier is
enabled, loads both averages directly, as does a shift of zero. While the
tables are blocked, BLERs are ignored and the averages and counts stand
still.

Pipeline and lane schedule
==========================

The dispatcher runs a frame of 12 clk cycles. Each lane takes one RE per
frame, lane j in the cycle j x 12 / ``LANES`` of the frame, so the read
slots are spread evenly.

======  ===================  ====================
LANES   Read slots (cycle)   REs per frame
======  ===================  ====================
1       0                    1
2       0, 6                 2
3       0, 4, 8              3
4       0, 3, 6, 9           4
======  ===================  ====================

RE address a of the estimate buffer lies in bank {a[9], a[0]} at word
a[8:1], so consecutive REs alternate between two banks. In its slot the
dispatcher reads the RE's bank. The macro output is registered next to the
bank, and in the following cycle it passes the four-way bank multiplexer into
the operand register, so no cycle holds both the 218 ps macro access and the
multiplexer. The RE and its factor reach the lane a fixed number of cycles
after the slot. If the writer
wants the bank that a read is using, the read wins and the beat waits one
cycle in a skid register. Reads come at least three cycles apart, so the
skid always drains in the next cycle.

RE k of a pair is issued only when RE k + 1 has been written or the symbol is
closed, so the last RE is known to be last when it leaves. The last RE also
waits for the covariance symbol to close. The factor of each PRB pair is read
from the factored buffer once and held for its 24 REs.

A lane walks a fixed 29-cycle schedule for each RE, with every resource busy
for at most 12 of those cycles, so REs follow each other every 12 cycles
without stalls. Multipliers are two-stage, and each reciprocal is a table plus
one Newton step over several stages. Lanes have equal latency and are issued
in distinct cycles, so their results are merged in RE order into one stream
for the mapping unit without arbitration.

The mapping accumulator is split into two 12-bit halves with a registered
carry between them, resolved when the pair closes, so its loop is a 12-bit
add. The logarithms, the dB conversion and the curve lookup of one pair run
while the next pair is summed.

Throughput
==========

With ``LANES`` lanes each taking one RE every 12 cycles, a symbol of N_PRB
PRBs takes 12 x 12 x N_PRB / ``LANES`` cycles from 2 PRB up. A 1-PRB symbol
takes at least the covariance unit's 59 cycles at three or four lanes.
At ``LANES`` = 3, a 273-PRB
symbol of 3,276 REs takes 3,276 x 12 / 3 = 13,104 cycles (8.89 us). Three
carriers take 39,312 cycles. A 30 kHz symbol lasts 1,096 samples at 30.72
MHz, which is 52,608 clk cycles, so three lanes leave 13,296 cycles (25%)
to spare.

======  ==========================  ====================  ===========
LANES   Cycles, one 273-PRB symbol  Three carriers        Fits 52,608
======  ==========================  ====================  ===========
1       39,312                      117,936               no
2       19,656                      58,968                no
3       13,104                      39,312                yes
4       9,828                       29,484                yes
======  ==========================  ====================  ===========

In practice ``LANES`` is therefore 3 or 4. The covariance unit must keep up
with the lanes. A 273-PRB symbol has 137 entries in 13,104 cycles, one entry
every 95 cycles at ``LANES`` = 3 and one every 71 at ``LANES`` = 4. The unit
was specified for one entry every 64 cycles and takes 59.

The dispatcher moves from one pair to the next without draining the lanes, so
the steady state is exactly 13,104 cycles per 273-PRB symbol at ``LANES`` =
3, as long as the estimator keeps at least one RE ahead of the lanes and the
covariance stream keeps one entry ahead.

The testbench reports this as the figure ``symbol_cycles``: the largest
number of clk cycles between the first accepted estimate beats of two
consecutive 273-PRB symbols in steady state. The limit is 13,104 at
``LANES`` = 3. The same measure on 217-PRB and 133-PRB symbols from a
half-rate source must stay within their lane times of 10,416 and 6,384
cycles.

Memories
========

Every macro sits in a wrapper with its BIST collar, which takes the macro's
inputs while BIST is active. The macro views are typical-only, so every
figure resting on them is an estimate, and sign-off derates them by 10%.

=====  ====================  ===============  =====  ================================================
Index  Use                   Macro            Count  Organisation and addressing
=====  ====================  ===============  =====  ================================================
0-11   estimate banks        fakeram_256x64   12     4 banks of 3 macros side by side (192 bits).
                             16.72 x 42 um           Macro index = 3 x bank + column, and column c
                                                     holds bits [64c+63:64c]. RE address a is in
                                                     bank {a[9], a[0]} at word a[8:1].
12-13  covariance, raw       fakeram_256x128  2      entry i at word i, macro 12 holds bits
                             16.72 x 84 um           [127:0] (beats 0 and 1)
14-15  covariance, factored  fakeram_256x128  2      W of raw entry i at word i, macro 14 holds
                                                     bits [127:0]
16     beta table            fakeram7_256x32  1      word b holds beta and 1/beta of beta index b
                             8.36 x 42 um
17     BLER curves           fakeram7_256x32  1      curve c, point n at word 64c + n
=====  ====================  ===============  =====  ================================================

The index is the BIST index. It orders the fail map and names the first
failing macro in the BIST status. The macros cover 14,747 um2.

Each bank is shared by one writer and the dispatcher's reads, the factored
buffer by the covariance unit's writes and the dispatcher's reads (the read
wins and the write waits in its register), and the two tables by the mapping
unit and the ring's table access (the mapping reads win).

Clocking
========

=========  =====================================  ==========================================
Clock      Period                                 Domain
=========  =====================================  ==========================================
clk        626 ps in func and bist, 10 ns in      datapath, memories, BIST, clk side of the
           shift and capture                      register file
ring_clk   10 ns in every mode                    ring node, register file
tck        40 ns in every mode                    TAP
=========  =====================================  ==========================================

The three clocks are asynchronous to each other. Setup uncertainty is 20 ps
and hold uncertainty 8 ps on every clock, with 5% OCV. Setup and hold are
checked at SS (0.63 V, 100 C), and hold also at FF (0.77 V, 0 C).

Clock gates (``rlm_clock_gate``) sit on each lane, the covariance unit, the
mapping unit and every BIST collar. Each gate is also enabled while its
domain is in reset, so that the synchronous clear reaches the flops behind
it, and it is open while ``scan_en`` is high. The SRAM clock pins hang on the
register tree. The clock enters on the south edge at the middle of the band
that holds the lanes.

The constraints limit the slew on every clock path to 55 ps in every mode
(``set_max_transition -clock_path``), and the project's clock slew check
holds every pin of the trees to it at SS, TT and FF, with the extracted
wires of the routed layout. Sign-off's clocks check allows 60 ps at typical
only. We judge every corner, because SS reads about 1.5 times the typical
slew on this tree, so the limit binds at SS.

The table gives the worst slew of each group of clock pins, inputs and
outputs alike, from the clock slew check with the wires on the routed
layouts of the four releases (1.0 to 1.2 rebuilt from their commits, 1.3
the macro gating ECO's layout of the closing run). The figures are the same
in every mode.

=========================  =====  ====================  ====================  ====================  ====================
Pins                       Count  1.0 SS / TT / FF      1.1 SS / TT / FF      1.2 SS / TT / FF      1.3 SS / TT / FF
=========================  =====  ====================  ====================  ====================  ====================
register clock pins        15289  43.5 / 30.7 / 24.7    43.5 / 30.7 / 24.7    43.5 / 30.7 / 24.7    43.5 / 30.7 / 24.7
SRAM clock pins            18     37.1 / 25.8 / 20.0    37.1 / 25.8 / 20.0    37.1 / 25.8 / 20.0    37.0 / 25.7 / 19.9
clock gates                76     72.9 / 64.3 / 61.6    72.9 / 64.4 / 61.6    47.7 / 44.3 / 43.3    47.7 / 44.3 / 43.3
SRAM clock gates           36     none                  none                  none                  43.7 / 35.3 / 33.0
clk tree buffers           1974   69.0 / 59.7 / 56.3    69.0 / 59.8 / 56.4    49.7 / 46.3 / 45.1    49.7 / 46.3 / 45.1
SRAM clock buffers         36     52.9 / 41.0 / 35.7    53.6 / 41.5 / 36.1    53.6 / 41.5 / 36.1    48.6 / 33.2 / 25.0
ring_clk tree              150    38.1 / 25.0 / 19.4    38.1 / 25.0 / 19.5    38.1 / 25.0 / 19.5    38.1 / 25.0 / 19.5
tck tree                   42     90.3 / 60.7 / 45.5    91.9 / 61.7 / 46.2    23.3 / 19.2 / 17.6    23.3 / 19.2 / 17.6
tck port buffer            2      none                  none                  48.1 / 32.1 / 23.7    48.1 / 32.1 / 23.7
pins over 55 ps                   12 / 6 / 3            12 / 6 / 3            0 / 0 / 0             0 / 0 / 0
=========================  =====  ====================  ====================  ====================  ====================

The count is that of release 1.3 (1.0 has 15,269 register clock pins, 1.0
and 1.1 have 1,954 clk tree buffer pins and 1.2 has 1,970). In releases 1.0 and 1.1 the
tree builder aimed its 45 ps target at the register pins and held nothing
above the leaves to it. The tck root buffer stood at the centroid of the
tck registers, 62 um of M6 and M7 from the tck pin, so the BUFx2 that the
constraints assume at every input read 91.9 ps there. Two upper nets of
the clk tree, each a BUFx16f with 6 to 8 loads over about 250 um, read 58
to 73 ps at their far loads, among them the covariance unit's clock gate.
Release 1.2 puts a BUFx12f beside the tck pin and splits the two clk nets
by direction behind new buffers at their drivers (ECO plan, Release 1.2).
The SRAM clock buffers, at 53.6 ps, were then the pins closest to the limit.
Release 1.3 puts a clock gate ahead of each of them (ECO plan, Release 1.3),
and the gate's short wire brings their inputs down, so the slowest SRAM
clock-path pin is a buffer's output into its 25 fF macro pin (48.6 ps at
SS). The macro clock check holds every pin of the SRAM clock paths under
50 ps at SS.

The limit is set from the register pins. A new flop on a leaf adds its
clock pin (0.46 fF for SDFHx1 at SS) and its stub of the leaf net. With the
stub at its worst, 25 um of wire or about 4 fF, the SS Liberty gives 1.0 to
2.0 ps a fF on the leaf buffers (BUFx12f to BUFx6f), so the 11.5 ps between
the worst register pin and the limit hold at least one such flop on any
leaf. At 55 ps the limit also stays 5 ps under sign-off's figure. The flops
are characterized at clock slews of 40 and 80 ps, and their clock-to-output
delay moves little between them (SDFHx1 at SS into 1.44 fF: 67.7 and 73.7
ps). A register pin at 55 ps therefore gives about 1.5 ps more
clock-to-output delay than one at the tree builder's 45 ps. Synthesis gives
the same netlist with the limit as without it.

Note that the first clock slew check read no wire, because the layout
tool's extraction did not reach its timer. It gave 46.3 ps at the tck root,
45.4 ps at the SRAM clock buffers and 33.1 ps at the worst register pin on
release 1.0 (run signoff-4), the same on a trial of the 1.1 ECO, and the
limit was first derived from those figures.

Signals cross between the domains in the places listed below. The handshakes
are four-phase level requests and acknowledges with held data. The sender
raises its request only while the synchronized acknowledge is low and holds
the data until the acknowledge falls again. The receiver acts once when it
sees the synchronized request high with its acknowledge low, raises the
acknowledge, and drops it when the request falls. The synchronizers
(``rlm_sync``) are two flops without reset. The paths from held data to the
receiver are bounded to one clk period.

==========  ===================================  ==========================================
From, to    What                                 How
==========  ===================================  ==========================================
ring, clk   configuration apply                  four-phase, held snapshot of the carrier
                                                 registers
ring, clk   table access                         four-phase, held address, data and command.
                                                 clk holds the acknowledge until the access
                                                 is done, and holds the read data.
tck, clk    BIST start                           four-phase
clk, tck    BIST status                          held data, read only while the synchronized
                                                 done is high
clk, tck    BIST acknowledge and active          levels through ``rlm_sync``
clk, ring   framing and overflow of each         levels through ``rlm_sync``, two flops
            carrier, length fault, tables        for each bit
            blocked
tck, clk    scan mode                            static in every mode
tck, ring   release version (STATUS [15:12])     tie cells, constant
==========  ===================================  ==========================================

The status bits cross one by one, so after a change in clk each synchronizer
takes its new value at its own ring_clk edge, and a read can catch some of
them before the others. Up to release 1.4 the framing and overflow summaries
were formed in clk and crossed beside the carrier bits, so a read within one
ring_clk cycle of a change could show bit 0 set with bits [7:5] clear, or
the reverse (design review R29), and software that read bit 0 and then
looked in [7:5] for the carrier could find none. From release 1.5 the
register file forms bits 0 and 1 in ring_clk as the OR of the synchronized
carrier bits, so every read shows them in agreement, with the carrier bits'
lag of up to three ring_clk cycles. The length fault crosses through a
two-flop synchronizer of its own and is read ANDed with bit 0, so a read
never shows it without a framing bit (R45). It may still reach ring_clk one
cycle before or after its carrier's bit. The summary flops in clk have no
function left in the RTL. The ring synchronizer keeps its five bits in the
order of release 1.4, so that its flops keep their names: the length fault
rides on bit 2, the former framing summary, and bit 1, the former overflow
summary, is tied low (design review R46).

Clock-tree limits
-----------------

The limit of 55 ps holds at every pin of the trees, at SS and with the
extracted wires. We design every pin to 50 ps and keep 5 ps for what the
estimate below misses. A pin's slew is the slew that its driver puts out into
the whole net, grown by the wire between the driver and the pin. The nets
above the leaves route on M6 and M7, which have about 12 ohm and 0.135 fF per
micron in the extraction of a fresh layout, and about 15 ohm for each via
(run record "Clock tree of a fresh layout").

We estimate the worst pin of a net in three steps. The driver's output slew
is read from its SS table at the net's capacitance, wire and pins together.
The branch to the farthest pin, of length L, adds about four times its Elmore
delay, r c L² / 2 + r L C, where C is that pin's capacitance, and the two
slews add as squares. The factor of four comes from the long nets of the
release 1.0 tree, where the timer added 3.3 to 4.3 times the Elmore delay of
each branch's wire. On the two worst of those nets the estimate reads 62 and
69 ps where the clock slew check reads 66 and 73 ps, so it falls about 5 ps
short, which the margin covers.

For a net of the upper tree we take an input slew of 45 ps, four BUFx16f
inputs (2.26 fF each) as its loads, and 2.3 L of wire in all, as on the long
nets of the 1.0 tree:

=============  ==============  ============  ============
Branch L (um)  Net load (fF)   BUFx12f (ps)  BUFx16f (ps)
=============  ==============  ============  ============
60             27.7            39.6          35.4
70             30.8            45.0          40.4
80             33.9            50.9          46.0
100            40.1            64.6          59.2
112            43.8            74.0          68.4
=============  ==============  ============  ============

A BUFx12f reaches 50 ps at 79 um and a BUFx16f at 86 um. The tree builder
may therefore put no more than 70 um of wire between two cells of a tree,
where a BUFx12f reads 45 ps. On the 1.0 tree, 11 of the 12 pins over the
limit hang on two nets whose farthest pins lie 100 and 112 um from their
BUFx16f drivers.

At the register pins the tree builder aims at 45 ps. That is the limit less
5 ps for the extracted wires (the registers of the 1.0 tree read 1.2 ps over
the builder's own figure, and those of the fresh layout 2.0 ps) and 5 ps for
flops that an ECO adds to a leaf (the busiest leaf of the 1.1 trial rose by
3.2 ps for five flops).

The constraints drive each clock port from a BUFx2 into 5 fF. Its table
leaves 39.6 ps at a BUFx8 input beside the port and 47.8 ps at a BUFx16f, and
every micron of wire after the port adds about 1 ps (the tck root of
release 1.0, 63 um from its port, read 90.3 ps). Each clock port therefore
drives a BUFx8 at its pin, which takes the wire to the root. By the estimate
a BUFx8 can drive one BUFx16f input 94 um away within 50 ps.

The ICGx1 of a clock gate rises by about 14 ps for each fF of load at SS, so
it reaches 50 ps at about 3.2 fF. A BUFx16f at the root of the gate's branch
takes 2.26 fF of that and leaves about 1 fF for the wire, and a trial read
52.4 ps at such a gate. The tree builder may therefore also choose a BUFx8
(0.82 fF) as a root, which it does below the gates (40.6 ps at worst on the
fresh layout).

Two steps after the tree change what the tree builder sized. Each SRAM's
clock buffer hangs on the net above its nearest register's leaf, which then
carries more than the builder planned, so that net's driver becomes a
BUFx16f. Timing repair moves cells along late paths, and a register moved
that way stretches its leaf net, so registers and clock gates are held in
place while timing is repaired. In trials a BUFx4 that took two SRAM buffers
read 58.6 ps, and a register moved by 71 um took its leaf to 75.6 ps.

Resets
======

Each domain has its own reset. ``rst_n`` and ``ring_rst_n`` are sampled by
``rlm_reset_sync`` in their own clock, so both assertion and release are
synchronous. The synchronizer has two flops and a third that delays the
domain reset by one more cycle. Its early output, after the second flop,
clears the pin flops of ``est_tready``, ``cov_tready`` and ``ind_valid`` one
cycle before the rest of the domain sees the reset. No port therefore
completes a handshake at a clk edge at which the logic behind it samples its
reset asserted. In scan mode the synchronizer is bypassed. The raw reset
reaches the bypass through an AND2 with scan mode (``u_bypass_gate``), a kit
cell that synthesis keeps. Outside scan mode its output is constant, so no
path from the reset pin reaches the domain except through the synchronizer.
A plain mux was mapped with a consensus term that kept such a path in the
netlist. ``trst_n`` clears the TAP flops asynchronously and works with
``tck`` stopped.

Every flop has a synchronous reset or none, except the TAP flops, because
ASAP7 has no scan flop with an asynchronous reset. Flops without reset hold
data that a cleared valid bit or state qualifies, and the held data of the
crossings stays out of the sender's reset.

While a receiver is in reset its acknowledge follows the synchronized
request, so a request that is still high when the reset ends counts as
served. ``ring_rst_n`` also passes a two-flop synchronizer in clk, and the
clk side of the register file takes no apply or table request while it is
asserted. A reset on either side of a crossing therefore never creates or
repeats an action, and no reset needs another domain's clock to run. A reset
on the receiving side in the middle of an action may leave that action done
or not done (a table write, for example), but never half done.

========================  ==================================  ===============================
Reset asserted alone      Clears                              Survives
========================  ==================================  ===============================
``rst_n``                 every clk flop: buffers and         ring registers, TAP, macro
                          descriptors, dispatcher, lanes,     contents (tables included)
                          mapping, filters, indication
                          counts and FIFO, sticky status,
                          shadow configuration (carriers
                          disabled), BIST controller and
                          status. It sets tables blocked.
``ring_rst_n``            ring node, ring registers, ring     clk shadow configuration and
                          side of both crossings              traffic, TAP
``trst_n``                TAP state, IR (IDCODE), scan mode,  a BIST run in progress and its
                          BIST request                        status in clk
a BIST run                what ``rst_n`` clears, except the   ring registers, TAP, BIST
                          BIST controller, its status and     controller and status
                          the collars. The macros are
                          overwritten.
========================  ==================================  ===============================

Because ``rst_n`` and BIST disable every carrier and block the tables, no
indication is sent after them until software applies a configuration. The
clk side of the register file is held with the rest of the functional logic,
so an apply or a table access that reaches clk during BIST completes its
handshake without effect.

==============  ==================  ================================================
Reset           Minimum length      Reason
==============  ==================  ================================================
``rst_n``       8 clk cycles        three synchronizer flops and the clearing edge,
                                    then the receivers' acknowledges following their
                                    synchronized requests, with margin
``ring_rst_n``  8 ring_clk cycles   the same scheme in ring_clk
``trst_n``      one tck period      asynchronous clear, also with tck stopped
==============  ==================  ================================================

``rst_n`` and ``ring_rst_n`` may be asserted together, each at its minimum
length. At power-up ``ring_rst_n`` must be asserted at least two clk cycles before ``rst_n`` is released, because a ring domain that has never been reset can raise a
request that the clk side cannot tell from a real one.

The clock of a domain must run during its synchronous reset.

Modes
=====

=========  =========  =========  ===========  ==========  ============================
Mode       clk        scan_en    scan mode    BIST        What is timed
=========  =========  =========  ===========  ==========  ============================
func       626 ps     0          0            off         functional paths
bist       626 ps     0          0            on          collars and macros at speed
shift      10 ns      1          1            off         chains and lockup latches
capture    10 ns      0          1            off         stuck-at capture
=========  =========  =========  ===========  ==========  ============================

Scan mode comes from the TAP's SCAN_CONFIG register and drives the buffer
``u_scan_mode_buf`` in ``rlm_tap``. BIST active comes from the BIST
controller and drives ``u_bist_active_buf`` in ``rlm_mbist``. The
constraints set case analysis on the output pins of these two buffers, and
on ``scan_en`` in func, bist and shift. In capture ``scan_en`` is timed from
its port, setup and hold, against clk and ring_clk, so its fall before a
capture pulse and its rise before the next shift reach every scan flop and
clock gate within its 4.5 ns budget.

In shift, clk and ring_clk come from the tester in phase at 10 ns and are
timed together, and lockup latches carry the chains across the two domains.
In capture only one of clk and ring_clk is pulsed in each capture cycle, and
the constraints treat them as asynchronous, because the two clocks enter on
separate pins and trees whose skew the block cannot hold.

BIST is started through the TAP. While it runs, the clk functional logic is
held in reset with its ports closed (``est_tready``, ``cov_tready`` and
``ind_valid`` low), so a BIST started during traffic loses the symbols in
flight but never mixes March patterns into results. March C- leaves every
macro cleared, so when BIST ends the tables are marked blocked. While they
are blocked no indication is sent, and the next apply unblocks them. Software
must therefore rewrite the beta and curve tables before that apply.

Floorplan and power grid
========================

The outline is an L: a 6:5 rectangle W x H with its north-east corner, 0.35
W by 0.4 H, notched for the channel estimator. The estimate stream enters on
the notch's west inner edge and the covariance stream on its south inner
edge. Indications, the ring, clk, ring_clk and the clk-domain resets use the
south edge, and the TAP, scan ports, tck and ``trst_n`` the west edge.

The size follows from the starting utilization of 63%. The netlist of the
frozen RTL at LANES = 3 (the one signed off in run signoff-2) holds 12,047 um2
of standard cells by their LEF sizes, and the macros take 14,747 um2, so the
core needs 26,794 / 0.63 = 42,531 um2. The core is the L drawn 1.08 um (four
rows) inside the die, so with W = 1.2 H its area is
(W - 2.16)(H - 2.16) - 0.14 W H, and setting that to 42,531 gives a die of
about 246.4 x 205.3 um. Rounding the core's edges to the rows (0.27 um) and
sites (0.054 um) gives the outline below, which fills the core to 63.04%.

=============================  ==================
Figure                         Value
=============================  ==================
Die (bounding box)             246.348 x 205.2 um
Notch (north-east corner)      86.238 x 82.08 um
Inner corner                   (160.11, 123.12) um
Core margin                    1.08 um
L core                         42,501.5 um2
=============================  ==================

These figures are frozen in the floorplan script, because chip integration
plans around the outline. A later netlist changes only the starting
utilization, and the floorplan check fails when that is more than one point
from 63%. The netlist with the indication port's output slice holds
12,285 um2 of standard cells and starts at 63.60% (run signoff-4).

================================  ==========================================================
Region                            Holds
================================  ==========================================================
north-west arm, against the       the 12 estimate macros in 6 columns by 2 rows, estimate
north edge and the notch          pins on the notch's west edge, input and write registers
                                  and bank output registers in the pin channels
south-east, under the notch       raw covariance pair against the east edge, the covariance
                                  unit, factored pair at or just west of the inner corner,
                                  covariance pins on the notch's south edge
centre band, below the banks      the lanes side by side, the dispatcher on their north side
south-west, on the south edge     mapping, evaluation filter and FIFO, ring node, register
                                  file, beta and curve macros
west edge                         TAP, BIST controller, scan ports
================================  ==========================================================

The kit macros have every pin on one edge (M4, 0.288 um pitch), so macros
are placed R0 or MY only and are fixed before placement, with a 2 um halo. Two macros face each other across a shared pin
channel of at least 10 um, with their pinless sides against the core edge or
the next pair, and a macro that meets the core edge is flush with it. A pair
is then 2 x 16.72 + 10 = 43.4 um wide. The two covariance pairs take 86.9
um against a notch 85.2 um wide, so the factored pair reaches about 2 um west
of the inner corner. Back to back against the east edge, the same pairs would
put 267 pins against the core boundary and need 96.9 um. The estimate array
is three pairs wide (130 um of the arm's 158 um) and 84 um tall, and since
0.4 H is 81.2 um its lower row reaches about 3 um into the band below the
arm, which is open core. Each pair of columns holds one 64-bit slice of all
four banks, banks 0 and 1 in the top row, so the slice's write register and
bank output registers sit in its channel. A strip along the notch's west
edge is kept for the input register at the estimate pins. The beta and curve
macros face each other across one channel in the south-west corner. The pin
channels are held to half density, so that global routing does not overflow
at their mouths.

Signals route on M1 to M7. The grid uses rails on M1 and M2 along the rows,
M5 and M6 straps over logic and macros (picking up the macro supply pins on
M4), M7 straps that join M6 to M8, and M8 and M9 straps fed by bumps on a
50 um pitch over the whole L, VDD and VSS in a checkerboard. Bumps of one
rail are then 70 um apart on the diagonal. M6 and M8 both run east to west,
so without M7 they would meet only where one strap lies over the other.

=====  ==========  ==========  ==========  ================================
Layer  Width (um)  Pitch (um)  Direction   Joins
=====  ==========  ==========  ==========  ================================
M1/M2  0.018       0.54        rows        cells, M5
M5     0.12        2.16        vertical    M2, M6, macro pins on M4
M6     0.288       4.32        horizontal  M5, M7
M7     0.544       5.4         vertical    M6, M8
M8     1.6         5.4         horizontal  M7, M9
M9     1.6         5.4         vertical    M8, bumps (the block's pins)
=====  ==========  ==========  ==========  ================================

The pitch is that of one rail, and the other rail's strap lies halfway. The
bump grid starts 25 um inside the die's south-west corner, which gives 8
bumps of each rail inside the L. We assume a 16 um square pad under each
bump that lands on every M9 strap of its rail beneath it (three straps at
this pitch), and sign-off's IR analysis is fed there. Chip integration must
keep to this bump placement, or run the IR analysis again with its own.

Power
=====

Sign-off measures the block's power on the routed layout at TT in func mode,
with the activity of the bench's workload program (``test=workload``) on the
final netlist. It takes the activity of the steady window that the bench
marks, from 36,535.7 to 72,073.8 ns, which is 52,416 clk cycles or four
273-PRB symbols.
The kit's SRAM views are typical only, so every figure below that includes a
macro is an estimate.

Release 1.2 draws the figures below in its closing run signoff-8, grouped by
instance from that run's power report. The clock network is every buffer,
inverter and clock gate on the trees from clk, ring_clk and tck, found by
tracing the routed netlist, and it includes the 18 SRAM clock buffers.
Registers are the flops and the two lockup latches, and the rest is
combinational (apart from 344,758 fill and tap cells, which draw nothing).
Leakage is a column, and each group's total includes it. The groups agree with
sign-off's own clock, sequential, combinational and macro figures to 0.01 mW
(``tests/power/expected.py``).

=================  ======  ========  =========  =======  =======
Group              Cells   Internal  Switching  Leakage  Total
                           (mW)      (mW)       (mW)     (mW)
=================  ======  ========  =========  =======  =======
fakeram_256x64     12      47.697    0.194      1.547    49.438
fakeram_256x128    4       15.874    0.024      0.516    16.413
fakeram7_256x32    2       7.935     0.000      0.258    8.193
Clock network      1,138   3.881     6.520      0.004    10.405
Registers          15,289  21.476    1.910      0.041    23.428
Combinational      90,815  9.852     12.600     0.299    22.750
All                        106.716   21.248     2.664    130.628
=================  ======  ========  =========  =======  =======

The 18 macros take 74.04 mW, and each draws about 4.1 mW whether it is used
or not. The kit's view charges 1.345 pJ on every clock edge, rising and
falling, whatever ce_in is. At the 0.678 ns period that comes to
P_clock = 2 x 1.345 pJ / 0.678 ns = 3.968 mW, and the view adds
P_leakage = 128.9 uW. The rest of a macro's figure, 39 uW at most, is the
internal power of its input pins (0.013 pJ a transition) and the switching of
its read data nets.

Enable counts
-------------

In the workload the macros are idle most of the time. We counted, for each
macro, the clk rising edges of the steady window at which its ce_in is high,
in a simulation of the RTL with the bench. ``tests/power/run.sh`` binds a
counter into each SRAM wrapper and leaves the bench as it is. It generates the
count table ``tests/power/enable_counts.tsv`` and fails when the RTL or the
bench change the counts. A macro's duty is its count over the window's clk
edges, and the duty of each macro's ce_in in the gate-level activity of
signoff-8 equals it to six digits.

Each RE is written once and read once, and each access enables one bank's
three macros, so over four symbols a bank sees 2 x 4 x 3,276 / 4 = 6,552
accesses on average, about one cycle in eight. The covariance macros are
written and read a few times for each PRB pair, and the beta and curve tables
are read once and twice a symbol.

With its clock gated by its chip enable, a macro gets a clock pulse only in an
enabled cycle, so with the duty d it draws::

    P = d x P_clock + P_leakage + P_pins

where P_pins is the input pins' internal power and the read data switching of
that macro in signoff-8, which the gate leaves as they are. For macro 0 that
gives 0.488 + 0.129 + 0.025 mW. Note that a gated macro holds its read data,
where the bench's model of an idle edge made it unknown, so P_pins may fall a
little. ``tests/power/expected.py`` generates each macro's figure into
``tests/power/expected_power.tsv`` from the count table, the kit's SRAM views
and the power report of signoff-8.

=====  ==================================  =============  =======  ========
Index  Instance                            Enabled edges  Duty     Expected
                                                                   (mW)
=====  ==================================  =============  =======  ========
0      u_est_buffer.u_bank0_col0.u_ram     6,448          12.30%   0.642
1      u_est_buffer.u_bank0_col1.u_ram     6,448          12.30%   0.654
2      u_est_buffer.u_bank0_col2.u_ram     6,448          12.30%   0.645
3      u_est_buffer.u_bank1_col0.u_ram     6,448          12.30%   0.649
4      u_est_buffer.u_bank1_col1.u_ram     6,448          12.30%   0.656
5      u_est_buffer.u_bank1_col2.u_ram     6,448          12.30%   0.650
6      u_est_buffer.u_bank2_col0.u_ram     6,656          12.70%   0.646
7      u_est_buffer.u_bank2_col1.u_ram     6,656          12.70%   0.648
8      u_est_buffer.u_bank2_col2.u_ram     6,656          12.70%   0.646
9      u_est_buffer.u_bank3_col0.u_ram     6,656          12.70%   0.647
10     u_est_buffer.u_bank3_col1.u_ram     6,656          12.70%   0.649
11     u_est_buffer.u_bank3_col2.u_ram     6,656          12.70%   0.646
12     u_cov_buffer.u_raw_low.u_ram        784            1.50%    0.193
13     u_cov_buffer.u_raw_high.u_ram       784            1.50%    0.194
14     u_cov_buffer.u_factored_low.u_ram   995            1.90%    0.214
15     u_cov_buffer.u_factored_high.u_ram  995            1.90%    0.211
16     u_mapping.u_beta_table.u_ram        4              0.008%   0.129
17     u_mapping.u_curve_table.u_ram       8              0.015%   0.130
=====  ==================================  =============  =======  ========

Expected power after gating
---------------------------

The macro groups add up as below, so the 18 macros fall to 8.850 mW. The last
column is the macro power that sign-off adds for the peak (Peak and IR), as
the configuration of release 1.3 sets it.

================  =============  ===================
Group             Expected (mW)  macro_mw, each (mW)
================  =============  ===================
fakeram_256x64    7.779          1.58
fakeram_256x128   0.813          2.75
fakeram7_256x32   0.259          0.95
================  =============  ===================

The gates also change the clock network. Each SRAM clock buffer (BUFx8)
drives its macro's 25 fF clock pin and drew about 24 uW in signoff-8. Behind
a gate it switches only in enabled cycles, which saves 0.392 mW over the 18.
Each new ICGx1 is clocked in every cycle. We take its power between that of
the block's gates that are clocked and never enabled (0.51 uW, the 18 BIST
collar gates) and that of a gate enabled in every cycle (3.31 uW, the mapping
unit's gate) in proportion to its duty, which adds 0.014 mW. On each feeder
net the gate's clock pin (2.19 fF) takes the place of the buffer's input
(0.88 fF), which adds 0.017 mW. The clock network therefore falls by
0.36 mW. Buffers that split the feeder nets and the extra load on the enable
nets are not counted.

The macros save 65.19 mW, and the workload draws 65.07 mW with the gates.

Peak and IR
-----------

BIST enables every macro in every cycle, so with the gates it sets the peak.
The project's peak check (``checks/power_peak.py``) takes sign-off's power
less its macro power as the block's logic (56.22 mW expected) and adds the
macro figures of the IR budget, so the peak comes to 96.62 mW, 31.55 mW above
the workload. For that shortfall the check asks the sign-off configuration for
power.macro_mw, shared among the macros in proportion to those figures and
rounded up to 0.01 mW. Sign-off adds macro_mw for each macro instance inside
the one measurement that its power and ir checks share, so the IR analysis
runs at the peak, where the drop is judged against the IR budget's limit at
peak. The check works from the measured figures of the gated layout, and the
configuration takes the values that it asks there. On the 1.3 layout the
estimate's 1.57, 2.74 and 0.94 mW left sign-off's power 0.03 mW under the
peak of 96.66 mW, and the check asked 0.01 mW more a macro. With the 1.58,
2.75 and 0.95 mW of the table, which add 31.86 mW, sign-off's power reads
96.81 mW (run record "Power ECO, release 1.3").

Sign-off's power then includes macro_mw and is no longer the workload's.
Sign-off counts macro_mw in the run's figures (power_mw and macro_power_mw)
and not in its per-instance power report, whose rows keep each instance's own
power, so a macro's row holds only what its Liberty view gives. The release's
workload figure is therefore sign-off's power less the configured macro_mw of
all the run's macro instances, worked out by a project script in ``make
signoff`` (``checks/power_workload.py``). The script first requires sign-off's
power to equal the sum of the rows plus that macro_mw within 0.5%, which fails
when macro_mw was not applied or when it went into the rows. It holds each
macro group to its expected figure on the group's own rows.

===============================================  ===========================
Target                                           Limit
===============================================  ===========================
Workload power (sign-off's power less the        85 mW at most
configured macro_mw of the run's macros)
Each macro group                                 within 10% of its expected
                                                 figure
Static IR drop at the peak, on the sign-off run  the IR budget's limit at
with macro_mw                                    peak, per rail
===============================================  ===========================

IR budget
=========

Static IR drop must stay within 3% per rail at 1.25 times peak power. Drop
scales with current, so the limit is 2.4% per rail at peak. The block is one
level and takes the whole budget.

Peak power is the higher of two cases: three lanes streaming, and BIST on
all 18 macros at once. For the macros we count 2.0, 3.5 and 1.2 mW per
256x64, 256x128 and 256x32 macro, so BIST on all of them draws 12 x 2.0 + 4
x 3.5 + 2 x 1.2 = 40.4 mW in the macros, plus the collars and controller.

Up to release 1.2 every macro was clocked in every cycle (Power), so
sign-off's workload power exceeded the peak above and no macro power was
added. With the macro clocks gated the workload falls short of the peak. The
sign-off configuration therefore adds power.macro_mw to each macro instance,
so that sign-off's IR analysis runs at the peak (Power). The project's peak
check compares sign-off's power with the peak worked out from these macro
figures and, where it falls short, gives the macro_mw that covers it.

Test
====

Every flop of clk and ring_clk is scanned, in 16 chains whose lengths differ
by one flop at most, except the spare flops (Spare cells). The chains are
stitched in placement order along a path through the L, so that no chain
crosses the inner corner twice, and the project's chain check lists every hop
longer than 30 um. A lockup latch (DLLx1) sits wherever a chain passes from
one clock to the other, and no chain ends on a synchronizer's first stage. The
TAP flops are not scanned, because they hold the scan configuration during
shift and capture. ``scan_en`` has its own buffer tree, every clock gate takes
``scan_en`` on its test input, and the reset synchronizers are bypassed in
scan mode.

BIST runs March C- on all 18 macros in parallel at full clock, one operation
a cycle, with solid backgrounds:
up(w0), up(r0, w1), up(r1, w0), down(r0, w1), down(r1, w0), up(r0).
That is 10 x 256 = 2,560 operations. Each collar generates its own addresses
and data, registers the read data before comparing it, and keeps a sticky
fail flag until the next start. The status gives done, pass, an 18-bit fail
map in BIST index order and the lowest failing index (31 when none failed).
A start request while BIST runs is ignored, and ``rst_n`` ends a run
without a result.

The TAP starts BIST, reads its status and sets scan mode. Its instructions
and data registers are given in the interface document.

Spare cells
===========

From release 1.4 the block carries groups of spare cells over the
standard-cell area of the L, so that a later release can take a small logic
fix in metal alone. Such a change keeps every cell, the fill and the power
grid where they are and redraws only signal wiring, so the chip keeps its
base masks. The groups go in as an ECO on the routed 1.3 block, and the
from-scratch flow places the same groups as fixed cells before global
placement. The IDCODE version comes from tie cells from 1.4 on, so that a
metal-only release can change it as well. Every spare input is tied, so the
spares cost area and leakage and nothing else.

Mix of a group
--------------

Each group holds one set of the cells that a small fix needs, with its own
tie cells. The clock gate goes into every fourth group only.

======  ======================  ========  ===============  =============
Role    Cell                    In a      This cell in     Function in
                                group     the 1.3 layout   the 1.1 change
======  ======================  ========  ===============  =============
flop    SDFHx1_ASAP7_75t_L      4         14,632           27
and2    AND2x2_ASAP7_75t_L      4         2,974            3
inv     INVx1_ASAP7_75t_L       3         15,036           29
nand2   NAND2x1_ASAP7_75t_L     2         938              2
nor2    NOR2x1_ASAP7_75t_L      2         1,370            4
or2     OR2x2_ASAP7_75t_L       1         2,238            1
ao21    AO21x1_ASAP7_75t_L      1         2,764            6
aoi21   AOI21x1_ASAP7_75t_L     1         482              3
oai21   OAI21x1_ASAP7_75t_L     1         425
ao22    AO22x1_ASAP7_75t_L      1         670
ao32    AO32x1_ASAP7_75t_L      1         8,327            17
xor2    XOR2x1_ASAP7_75t_L      1         1,097
xnor2   XNOR2x1_ASAP7_75t_L     1         749
buf     BUFx2_ASAP7_75t_L       1         8,292
clkbuf  BUFx6f_ASAP7_75t_L      1         624
icg     ICGx1_ASAP7_75t_R       1 in 4    40
tielo   TIELOx1_ASAP7_75t_L     1         1
tiehi   TIEHIx1_ASAP7_75t_L     1         4
======  ======================  ========  ===============  =============

That is 27.25 cells a group on average. The mix is sized from the one
functional change that the block has had and from the cells that the design
itself uses. Release 1.1 added 128 cells of logic, 27 flops and 101 gates
(126 LVT and 2 SLVT). The register file took 18 of the flops (12 in
ring_clk and 6 in clk) with 49 gates, the dispatcher 6 flops and 26 gates,
and the evaluation filter 3 and 11, and the mapping unit, ring node and TAP
took 7, 6 and 2 gates. A fix of that kind needs about four gates for each flop, and
most of its flops sit in one unit.

Drive and threshold voltage follow the design's own choice. In the 1.3 layout
96% of the 15,233 scan flops are SDFHx1 and 86% of the 22,451 inverters are
INVx1, and the logic gates are x1, or x2 where the kit has no x1 (AND2 and
OR2, for example). 77.2% of the cells are LVT and 22.7% SLVT, and the 1.1
change was LVT but for two cells. Every spare is therefore the design's own
cell at that drive, and LVT, except the clock gate, which is the ICGx1_R that
``rlm_clock_gate`` maps to. The functions are those that the 1.1 change and
the design use most. AO32 is the design's most common complex gate (9,100
cells) and 17 of the 1.1 cells, and XOR2 and XNOR2 (5,050 cells) serve
compares and counters. The kit has no MUX2, so a 2:1 multiplexer is an AO22
with an inverter on its select, which is how synthesis built the design's
enabled registers. A NAND2 or NOR2 with its inputs joined serves as an
inverter, and the three- and four-input shapes of the 1.1 change (36 of its
cells, OA332, OA211, OR3, AND3, AO221, AND4 and a few others) are built from a
few cells of a group each.

A group has four flops, about the share of flops in the 1.1 change (design
review R38). At two flops a group, the 18 register-file flops of that change
would have needed nine groups, where only four to six groups lie within 25 um
of the cells that it placed in the register file. Each flop comes with an
AND2 for its reset, and with the group's 16 other gates that makes five gates
for each flop.

The design's registers have no reset pin. Synthesis gates the synchronized
reset of the register's domain into D, and usually folds it into the first
gate of the register's logic. In front of
``u_regfile.framing_carrier_sticky[0]``, for example, an AO32 takes the clk
reset on both of its AND terms. A spare flop has no such gate, so each of the
four flops has an AND2 for its reset::

    D = next AND rst_n

where ``rst_n`` is the synchronized reset of the flop's domain, taken from
the nearest buffer of that reset's tree. A flop without reset leaves its AND2
free for logic. Note that SDFHx1 gives only QN, so a register whose Q is
needed takes one of the group's inverters, or its readers take the inversion
into their own logic.

The clock buffer is a BUFx6f, the tree's leaf type. Of the 866 leaf drivers
of 1.3, 578 are BUFx6f_L, 156 BUFx8, 107 BUFx12f, 16 BUFx16f and 9 BUFx4. It
clocks the flops that a change takes (Clocking a taken flop, below). The
BUFx2 is a spare buffer and a hold delay.

Grid and reach
--------------

Groups lie on a staggered grid. Its points are at (20a, 20b) um from the
die's south-west corner with a + b even, and a point is kept where it falls
on the standard-cell rows of the L outside the macro halos. A point that
misses the rows, at the L's edges or in a halo, moves onto the nearest usable
rows by up to 10 um. The places within a given Manhattan distance of a point
form a diamond, and diamonds tile the plane on a checkerboard. On this grid
every point of the plane is therefore within 20 um of a grid point, with one
point for every 800 um2. A square grid with the same 20 um reach would need a
20 um pitch, twice the groups. A square grid of 25 um pitch puts the centre
of each square exactly 25 um from its four groups, so any group that has to
sit off its point breaks a 25 um reach (design review R37). The staggered
grid keeps 5 um between its 20 um and the 25 um limit for a group's offset
from its point.

A plain grid misses two kinds of rows. The input port strip beside the notch
(rows at x 154.6 to 159.0 um along the notch's 82 um west edge) lies about
21 um from the nearest other rows, across the estimate macros. The pin
channels between facing macros are 10 to 13 um wide and lie between the grid
points, so a register in the strip midway between two groups of the nearest
channel would be at least 33 um from both. Groups therefore also go at
20 um pitch along the two strips of rows between a macro column and the end
of the rows (the port strip and the strip on the west edge beside the
estimate macros) and along the middle of each of the six pin channels.

A group takes the free sites nearest its point, flops first, and the fill
under it is removed. It keeps 1 um clear of every clock-tree cell, so that a
later change can still size a tree buffer in place or put one beside it. No
placed cell moves.

The reach check (``checks/spare_reach.py``, in ``make signoff``) takes every
placed standard cell of the design and measures the Manhattan distance from
its centre to the centre of the bounding box of the nearest complete group.
It fails beyond 25 um. A group is complete when it holds every cell of the
mix (the clock gate aside) as a free spare, so a spare that a change has taken
no longer counts (A metal-only change, below).

One point for every 800 um2 over the 24,790 um2 of rows of 1.3 would give 31
groups. The L's edges and the 18 macro halos cut into many of the diamonds,
and the points there move onto the rows, so about 45 grid points remain, and
the strips and channels add about 30 groups. We expect about 75 groups. The
run record of the ECO gives the count.

On the routed 1.3 block the ECO places 73 groups (43 on the grid, 8 in the
strips and 22 in the channels), and every cell but one corner is within reach.
The top of the raw and factored covariance pin channels holds the cov input
registers, their hold buffers and the macros' clock buffers, packed under the
notch's south edge. The 1.3 placement leaves no gap of the 25 sites that a
spare flop needs above y 71.3 um in the raw channel and above 95.0 um in the
factored one, and the ECO moves no placed cell, so no complete group can
stand there. There, 623 cells lie 25 to 34.7 um from the nearest complete
group, and the reach check lists them (design review R43). The from-scratch
flow places the groups before the logic, so that a new layout keeps the
whole reach.

Ties and test
-------------

Every spare is named ``spare_gNN_<role><index>``, where NN is the group's
number and the role is that of the mix (for example ``spare_g07_flop0`` to
``spare_g07_flop3``, ``spare_g07_and20`` and ``spare_g07_clkbuf``). The
group's TIELO drives the net ``spare_gNN_low``, which takes every input of the
group: each flop's CLK, D, SI and SE, every gate input, the clock buffer's
input and the clock gate's clock and enables. No spare output switches, and
every output is left open, the TIEHI's as well, which stays for a later change
that needs a constant 1. The spares are FIXED. A spare flop's clock pin is
tied rather than hung on a leaf, so the clock trees, their skew and their
power are those of 1.3.

Spare flops are not in the chains. Scan insertion, stitching, the chain check
and the floorplan check skip the prefix ``spare_``, and the chain check fails
on a free spare flop whose CLK, D, SI or SE is not on a tie (design review
R36).
The chain order file, the test protocol and the test program of 1.3 stay as
they are. The spares have no path to a port or a register, and their faults
cannot be tested because their inputs are tied. Each spare and each version
tie is named in the spare list (instance, cell, function, group, location),
which ``flow/spare_list.py`` generates from the routed layout for the hand-off
views and the integration notes.

Clocking a taken flop
---------------------

A change that takes a spare flop drives its clock from the group's BUFx6f,
whose input goes on the nearest leaf net of the flop's clock. That leaf then
carries one more load, the buffer's input (1.16 fF at SS, against 0.46 fF for
an SDFHx1 clock pin), and the new wire to it. A metal-only change cannot size
the leaf's driver, so the new wire is limited. The worst clock-path pin of 1.3
reads 49.7 ps at SS (the input of the upper tree buffer ``clkbuf_3_3_0_clk``),
5.3 ps under the 55 ps limit, and the tree stage's trials gave about 0.4 ps
for each um of extra leaf wire (Clock-tree limits). A leaf therefore takes at
most 12 um of new wire (design review R40). The register clock pins of 1.3
read 43.5 ps at most at SS (the slew table above), and the worst pin of most
leaves reads 18 to 33 ps in the clock slew check's pin table. On the worst
register leaf, 12 um of wire and the buffer's input (up to 2 ps for each fF on
a BUFx6f leaf driver) add about 7 ps and give about 51 ps.

The buffer drives its flops and the few um of wire inside the group, 2 to
4 fF, at 11 to 15 ps at SS. It adds its own delay, about 25 ps at SS and
13 ps at FF, so a taken flop is clocked that much later than the flops of its
leaf. Setup into the flop gains that time and setup from it loses it, and
hold into it loses it at FF. Where sign-off's hold at FF is short, the
group's BUFx2 goes in front of D.

The clock gate of every fourth group serves the flops of its own group only.
Its output reaches 55 ps at SS into about 3.5 fF, which four clock pins
(1.85 fF) and some 10 um of wire take up, while the next group is 20 um away along a
strip or channel and 40 um on the grid (design review R42). Its clock pin
(2.06 fF at SS) costs the leaf more than the buffer's input, so on the worst
register leaf its new wire is held to about 7 um. A taken flop in a group
without a gate takes its enable into D through the AO22.

Cost
----

A group covers 3.67 um2 of rows on average (3.60 um2, and 3.86 um2 with the
clock gate), or 13.6 um of row length. The areas below are the cells' LEF
sizes, and the utilization is that of the frozen L core (42,501.5 um2),
which held 15,349.7 um2 of standard cells, taps included, and 14,747.0 um2 of
macros in the 1.3 layout. The leakage is the kit's state-independent figure
in the TT Liberty files (given in pW there). With every input tied low the
states that the spares actually sit in give 35.6 nW a group.

=====================================  ============  ===================
Figure                                 A group       75 groups
=====================================  ============  ===================
Cells                                  27.25         2,044 (1.9% of the
                                                     107,269 of 1.3)
Area (um2)                             3.67          275 (2.9% of the
                                                     9,441 of fill)
Utilization of the L core                            70.81% to 71.46%
Leakage at TT                          38.4 nW       2.9 uW
=====================================  ============  ===================

Release 1.2 leaked 2.66 mW in run signoff-8 (Power), 0.34 mW of it in the
logic, so the spares add about 0.1%. They never switch. The version ties and
their selects (eight ties, four AO22 and four select cells) take 1.3 um2
more. Timing, clock slew, IR drop and the chains should read as in 1.3, and
the run record of the ECO shows each before and after.

Version bits
------------

The test protocol tells the releases apart by IDCODE[31:28]. Up to 1.3 the
version was a constant in the TAP, which synthesis folded into the capture
logic of the data register (release 1.1's change of version showed as a
changed ``u_tap.dr_shift[28]``), so a metal-only release could not have
changed it (design review R39). From 1.4 the four bits come from
``rlm_version_ties`` (``u_tap.u_version``). Each bit has a TIEHIx1_R and a
TIELOx1_R side by side, and only one of the two drives the bit. Synthesis
keeps both, and the capture logic of ``dr_shift[28 + k]`` reads the connected
one.

===  ===========  ====================================  =============  =============  =============
Bit  IDCODE bit   Tie cells                             1.4 connects   1.5 connects   2.0 connects
===  ===========  ====================================  =============  =============  =============
0    28           ``u_bit0_high``, ``u_bit0_low``       TIEHI          TIELO          TIEHI
1    29           ``u_bit1_high``, ``u_bit1_low``       TIELO          TIEHI          TIEHI
2    30           ``u_bit2_high``, ``u_bit2_low``       TIELO          TIELO          TIELO
3    31           ``u_bit3_high``, ``u_bit3_low``       TIELO          TIELO          TIELO
===  ===========  ====================================  =============  =============  =============

In 1.4 the version is 1, so IDCODE stays 32'h1C5A1001 and the locked bench
is unchanged. In the 1.4 ECO the eight ties stand beside ``dr_shift[31:28]``,
and each of these four bits gets an AO22 in front of its D, which loads the
connected tie in Capture-DR under IDCODE and passes the old logic otherwise,
with a select of four cells shared by the four bits. A later release changes
a bit by moving its net from one tie's output to the other's, a short wire
and its vias. Version 2 moves bit 0 to its TIELO and bit 1 to its TIEHI and
reads 32'h2C5A1001.

The ring ID reads 0x524C in every release, so up to 1.4 only the TAP told
the releases apart, and a driver could not tell over the ring which STATUS
bits a part has (design review R47). From release 1.5 STATUS [15:12] reads
the same four tie nets (``u_tap.version``, taken to the register file's read
multiplexer), so a part of 1.5 or later reads its version there, and an
older part reads 0, which those bits have always read. Release 1.5 is
version 2, and release 2.0, a new layout, version 3 (IDCODE 32'h3C5A1001),
set in the RTL's ties and in the bench's release version together.

A metal-only change
-------------------

A spare is taken once any of its input pins is on a net other than its
group's tie net. A free spare has every input on that net, which a TIELO or
TIEHI drives. An open input pin does not make a spare taken. It is a fault,
and the chain and reach checks both fail it. Both checks apply this rule to
the layout that they read (design review R41), so a change needs no list of
the spares that it took.

A later fix that the spares can hold goes through these steps.

#. The fix is made in the RTL and the benches as for any release, with the
   version raised, and synthesized, which shows the logic that it needs.
#. That logic is mapped onto free spares. The spares come from the complete
   groups nearest the logic that they join, a flop together with its reset
   gate from one group where possible. A taken spare keeps its name, so that
   the frozen check sees the same cells.
#. Each taken spare's inputs are cut from ``spare_gNN_low``, and its inputs
   and output are connected to the design's nets. Design pins that the fix
   moves are cut from their old nets, and the version ties' connections are
   moved.
#. A taken flop's CLK is driven from the group's BUFx6f, whose input goes on
   the nearest leaf of the flop's clock with at most 12 um of new wire. SE and
   SI stay tied unless the change restitches a chain in metal, and the run
   record says which.
#. The changed nets are routed incrementally, signals on M2 to M7 and clock
   nets on M4 to M7, with every cell and the fill locked. Only the wires on M2
   to M7 and the vias V1 to V6 change. The cells with every shape of their
   own, the fill and the power grid stay.

The change is judged by these checks:

* sign-off's frozen check against the release before it, keeping
  ``base_layers`` (the same cells in the same places, fill too) with the
  ports, pins, pin order and outline,
* sign-off's equiv and rtl checks against that release's RTL,
* the chain check, which holds a free spare flop's CLK, D, SI and SE on the
  tie as in 1.4. A taken flop must have its CLK off the tie, and its SE and
  SI on a tie unless the chain order file lists it. A listed flop is a scan
  flop like any other, under the usual chain rules. The check prints one line
  for each taken flop, off the chains or in its chain, and the run record
  says which,
* the clock slew check, 55 ps at every clock-path pin in every mode and
  corner,
* the reach check, which counts only free spares towards a complete group
  and prints the number of taken spares and of the groups that they leave
  incomplete.

Timing in every mode at SS and FF, the TAP sequence on the final netlist with
the new IDCODE, and the shift of every chain are judged as for every release.
The chain order file stays as it is unless the change restitches, and the
stuck-at patterns are made again from the changed netlist, because the logic
between the chains changes.

Example
~~~~~~~

Suppose that a later release must keep the table busy bit (STATUS bit 4 and
TBL_CMD bit 0) set for one ring_clk cycle after a table access ends. The fix
is one new ring_clk flop with reset and two gates in the register file::

    tbl_busy_held <= ring_rst_n & tbl_busy;      // ring_clk
    busy_read = tbl_busy | tbl_busy_held;        // into the read multiplexer

``tbl_busy`` still gates the acceptance of a command, as before. The fix
takes five spares of the complete group nearest the register file's read
multiplexer, called gNN here (the spare list gives the number), and moves two
design pins.

=====================  ================  ======================  ===============================================
Cell                   Role in the fix   Cut                     Connected
=====================  ================  ======================  ===============================================
``spare_gNN_flop0``    tbl_busy_held     CLK and D from          CLK from the clkbuf, D from the and20, QN to
                                         ``spare_gNN_low``       the inv0. SE and SI stay tied, so the flop
                                                                 stays off the chains.
``spare_gNN_and20``    reset gate        A and B                 A on ``tbl_busy``, B on the register file's
                                                                 ring reset at the nearest buffer of its tree
``spare_gNN_inv0``     Q of the flop     A                       A from the flop's QN, Y to the or2's B
``spare_gNN_or2``      busy_read         A and B                 A on ``tbl_busy``, Y to the two multiplexer
                                                                 inputs below
``spare_gNN_clkbuf``   clock             A                       A on the nearest ring_clk leaf, at most 12 um
                                                                 of new wire, Y to the flop's CLK
read multiplexer       STATUS bit 4,     both inputs from        both onto the or2's Y
                       TBL_CMD bit 0     ``tbl_busy``
=====================  ================  ======================  ===============================================

The nets of ``tbl_busy`` and of the ring reset are found by their function in
the routed netlist, as the 1.1 ECO found its nets. The fix cuts eight spare
inputs from the tie net and two multiplexer inputs from ``tbl_busy``, and
makes five new nets (the flop's clock, D, QN, ``tbl_busy_held`` and
``busy_read``). Version 2 moves two tie connections besides.

The frozen check then finds no cell added, removed, moved or resized, and
equiv and rtl compare the layout with the release's RTL, in which
``tbl_busy_held`` pairs with ``spare_gNN_flop0``. The chain check finds the
flop off the chains with SE and SI tied, as the record says. The clock slew
check reads the ring_clk leaf with its new load, where the ring_clk tree reads
38.1 ps at most at SS in 1.3. The flop is clocked about 13 ps late at FF,
which sign-off's hold check at FF judges on the paths into it. The reach check
runs on the spares that remain, among which gNN is no longer complete, and the
TAP sequence reads IDCODE 32'h2C5A1001.

Release 1.5
-----------

Release 1.5 is the block's first metal-only release. It brings three changes
to STATUS and version 2 on the routed 1.4 block: bits 0 and 1 formed in
ring_clk (Clocking), the length-fault bit 11 (Drops and framing errors) and
the version in [15:12] (Version bits). Every cell of the 1.4 database, fill
included, stays where it stands, and only the wires on M2 to M7 and the vias
V1 to V6 change. Sign-off's frozen check judges it against the 1.4 layout
with ``base_layers``, ``ports``, ``pins``, ``pin_order`` and ``outline``
kept and nothing excepted, so no cell may be added, removed, resized or
moved, and fewer than 0.1% of the nets may be routed again. Nothing changes
at the ports, and the chain order of 1.4 stays.

The RTL change is in the register file, at the dispatcher's first issue
stage and in the top, which takes the version nets from the TAP to the
register file. Its synthesis shows the logic that the layout must carry.

==============================  ========================================================
Function                        Logic in the RTL
==============================  ========================================================
framing summary (bit 0)         OR of the three synchronized framing carrier bits, in
                                ring_clk
overflow summary (bit 1)        OR of the three synchronized overflow carrier bits
length-fault event              ``stage_valid[0]`` AND the drop flag of
                                ``stage_tag[0]`` at the dispatcher
length-fault bit, in clk        set by the event, held unless ``cfg_apply``, cleared by
                                the clk reset (``length_sticky``)
length-fault crossing           bit 2 of the ring synchronizer, the former framing
                                summary's, with bit 1 tied low
bit 11                          the synchronized length fault AND the framing summary
STATUS [15:12]                  the four version nets of ``u_tap.u_version``
version 2                       bit 0 on its TIELO, bit 1 on its TIEHI
==============================  ========================================================

Mapping
~~~~~~~

The sticky length-fault bit goes on the register file's framing summary
flop (``u_regfile.framing_sticky`` in 1.4). The apply and the clk reset are
local to it in the register file, it is clocked from an ungated clk leaf,
its reset is already gated into its D logic, and it is on a chain, so the
bit is scan-tested and no clock net changes. Its next state takes the form
of the carrier bits' own AO32, reset AND (event OR (bit AND NOT apply)), on
the carrier bits' inverted apply net and the nearest branch of the clk
reset tree. The carrier bits' own reset branch cost 11 ps of setup on the
reset paths in a first build, so the gate takes the branch that has a load
nearest to it. Its two synchronizer flops
(``u_regfile.u_ring_sync.stage1[2]`` and ``stage2[2]``) carry the bit to
ring_clk, and since the RTL keeps the synchronizer's bit order they pair by
name with the RTL's registers of the same index (design review R46). The
RTL calls the flop itself ``length_sticky``, which sign-off's equiv and rtl
checks take as a renamed register.

The event comes from two registers at the dispatcher, the first issue
stage's valid and its drop flag, whose outputs run across the band to a
spare NOR2 beside the reused flop, up to about 130 um. It is a path of one clk cycle, timed at SS and FF in every mode. A
spare flop near the dispatcher would keep the long path, since the apply
would have to reach it from the register file in one cycle, and the
nearest clk leaf there may be a lane's gated leaf, whose enable is low while
the streams pause, so that an apply written then would never clear the bit
(design review R48). A spare flop is therefore taken only if the path to
the reused flop cannot meet setup at SS, and its clock buffer then hangs on
an ungated clk leaf within 12 um. Setup and hold are mended with wire and
spare buffers alone, because no cell can be resized.

The read side comes from the group nearest the gates that read bits 0 and 1
into the read data, two OA22 on the inverted STATUS select. The
synchronizer flops give QN, and those gates take the inverted summary bit,
so each summary is the AND of three carrier QNs, two AND2 in a row, and the
gate's input moves from the old synchronizer to that AND. Bits 11 to 15
read zero in STATUS up to 1.4, so no STATUS term exists for them. Each is
added where the ring node's reply multiplexer takes the read data bit (an
AO32 in front of ``ring_out_data[k]``), as the old read data OR (STATUS
select AND the new bit), with the gates that the group has left for each
bit.

The RTL ties bit 1 of the ring synchronizer low, so the first stage of that
bit (``stage1[1]``) takes a tie net in place of the overflow summary flop's
output, and both flops of bit 1 pair with the RTL's by name. The overflow
summary flop (``u_regfile.overflow_sticky``) then drives only its chain
neighbour and stays in the layout with no partner in the RTL. So do the OR3
that formed the framing summary flop's old next state
(``u_regfile.eco_4973_``) and the inverters that drove the old read data of
bits 13 and 15 into the reply, whose new gates take the complement before
them.

One group gives every spare, g15, a grid group beside the register file,
whose TIELO lies nearest the cells that the read side and the next state
join (the stage's log gives the distances below). The group nearest the
dispatcher's two flops is g22, 18.2 um from their middle. A taken spare
leaves its group incomplete, and the reach check counts only complete
groups, so in the ECO's builds taking g22 as well left 3,378 cells of the
band beyond the 25 um reach (39.82 um at worst), against 1,364 (34.13 um)
with g15 alone. The event's NOR2 therefore stands in g15 with the rest, and
the two register outputs run to it. The path keeps a wide setup margin at
SS, so no spare buffer is needed on it.

=============  ====================================================  =======  ==============
Function       Cells that it joins                                   Group    Distance (um)
=============  ====================================================  =======  ==============
read side      the OA22 that reads bit 0 (``u_regfile._4651_``, at   g15      10.4
               40.1, 31.2 um)
next state     ``u_regfile.framing_sticky`` (46.7, 34.2 um)          g15      14.1
event          ``u_dispatch.stage_valid[0]`` (121.2, 89.4 um) and    g15      about 100
               ``u_dispatch.stage_tag[0][0]`` (96.6, 49.7 um)
=============  ====================================================  =======  ==============

g15 gives 15 spares and is left incomplete, so the 1,364 cells around it
that no other complete group reaches join the 623 of release 1.4 beyond the
reach, and the open item in ``signoff/pending`` is renewed with them. No
spare flop and no clock buffer is taken, so no clock net changes.

The table gives every cell that the change takes or reuses, the pins that
it cuts and connects, and why each cell was chosen. A spare's inputs are all
cut from its group's tie net, and a reused cell's pins not named keep their
nets. Cells and nets are found by their function in the routed 1.4
netlist, as the 1.1 ECO found its nets.

.. list-table::
   :header-rows: 1
   :widths: 22 18 20 40

   * - Cell
     - Role in the fix
     - Cut
     - Connected, and why this cell
   * - ``u_tap.u_version.u_bit0_high``, ``u_bit0_low``
     - version bit 0 = 0
     - H of ``u_bit0_high`` from ``u_tap.version_bit0``
     - L of ``u_bit0_low`` onto it. The net keeps its name and its loads,
       the IDCODE capture gate and now the STATUS read.
   * - ``u_tap.u_version.u_bit1_low``, ``u_bit1_high``
     - version bit 1 = 1
     - L of ``u_bit1_low`` from ``u_tap.version_bit1``
     - H of ``u_bit1_high`` onto it, as for bit 0
   * - ``spare_g15_and20``, ``spare_g15_and21``
     - framing summary, inverted
     - A, B of both
     - ``and20`` on the QN of ``u_ring_sync_carrier.stage2[0]`` and ``[1]``,
       ``and21`` on ``and20``'s Y and the QN of ``stage2[2]``, Y to the new
       ``u_regfile.status_framing_n``
   * - ``spare_g15_and22``, ``spare_g15_and23``
     - overflow summary, inverted
     - A, B of both
     - the same on ``stage2[3]`` to ``stage2[5]``, Y to
       ``u_regfile.status_overflow_n``
   * - ``u_regfile._4651_``, OA22 (design cell)
     - STATUS bit 0
     - A2 from the QN of ``u_ring_sync.stage2[2]``
     - A2 onto ``status_framing_n``. The gate keeps the STATUS select and
       the other registers' term.
   * - ``u_regfile._4655_``, OA22 (design cell)
     - STATUS bit 1
     - A2 from the QN of ``u_ring_sync.stage2[1]``
     - A2 onto ``status_overflow_n``
   * - ``spare_g15_nor21``
     - length-fault event
     - A, B
     - A on the QN of ``u_dispatch.stage_valid[0]``, B on the QN of
       ``u_dispatch.stage_tag[0][0]`` (the drop flag), Y to the new
       ``u_dispatch.length_fault_event``. The NOR of the two QNs is the AND
       of the registers, with no inverter.
   * - ``spare_g15_ao32``
     - next state of the length fault
     - A1, A2, A3, B1, B2
     - A1 and B1 on the clk reset branch ``net4858``, A2 on the QN of
       ``u_regfile.cfg_apply``, A3 on the flop's Q (the inverter on its QN),
       B2 on ``length_fault_event``, Y to the new
       ``u_regfile.length_fault_next``
   * - ``u_regfile.framing_sticky`` (design flop)
     - ``length_sticky``
     - D from ``u_regfile.eco_2800_``, the old next state
     - D onto ``length_fault_next``. CLK, SE, SI and the chain place stay.
       Chosen for the reasons above.
   * - ``u_regfile.u_ring_sync.stage1[2]``, ``stage2[2]`` (design flops)
     - length fault into ring_clk
     - nothing
     - nothing. ``stage2[2]``'s QN loses the bit 0 read gate and feeds
       ``spare_g15_nor20``. The names match the RTL's (R46).
   * - ``spare_g15_nor20``
     - bit 11 value
     - A, B
     - A on the QN of ``u_ring_sync.stage2[2]``, B on ``status_framing_n``,
       Y to the new ``u_regfile.status_length``
   * - ``spare_g15_ao21``
     - STATUS bit 11
     - A1, A2, B
     - A1 on the STATUS select, A2 on ``status_length``, B on bit 11's old
       read data, Y to ``u_regfile.status_read_data11``
   * - ``spare_g15_ao22``
     - STATUS bit 12
     - A1, A2, B1, B2
     - A1 on the STATUS select, A2 on version bit 0, B1 and B2 on bit 12's
       old read data, Y to ``status_read_data12``
   * - ``spare_g15_nand20``, ``spare_g15_nand21``
     - STATUS bit 13
     - A, B of both
     - ``nand20`` on the STATUS select and version bit 1, ``nand21`` on
       ``nand20``'s Y and the complement of bit 13's old read data (the
       input of the inverter that drove it), Y to ``status_read_data13``
   * - ``spare_g15_aoi21``, ``spare_g15_inv0``
     - STATUS bit 14
     - A1, A2, B and A
     - ``aoi21`` on the STATUS select, version bit 2 and bit 14's old read
       data, ``inv0`` on its Y, Y to ``status_read_data14``
   * - ``spare_g15_inv1``, ``spare_g15_oai21``
     - STATUS bit 15
     - A and A1, A2, B
     - ``inv1`` on version bit 3, ``oai21`` on the inverted STATUS select,
       ``inv1``'s Y and the complement of bit 15's old read data, Y to
       ``status_read_data15``
   * - ``u_ring_node._256_`` to ``_260_``, the reply AO32 of
       ``ring_out_data[11]`` to ``[15]`` (design cells)
     - read data into the ring reply
     - B2 from the bit's old read data
     - B2 onto ``status_read_data11`` to ``15``
   * - ``u_regfile.u_ring_sync.stage1[1]``, ``stage2[1]`` (design flops)
     - bit 1 of the ring synchronizer, tied low as in the RTL
     - D of ``stage1[1]`` from the overflow summary flop's output
     - D of ``stage1[1]`` onto ``spare_g15_low``. ``stage2[1]``'s QN loses
       its only logic load.
   * - ``u_regfile.overflow_sticky`` (design flop)
     - none
     - nothing
     - Its output keeps only its chain neighbour's SI. It stays on its
       chain with no partner in the RTL.

=====================================================  ===========================================
Nets                                                   Change
=====================================================  ===========================================
``u_tap.version_bit0``, ``u_tap.version_bit1``         driver moves to the other tie of the pair
``status_framing_pair_n``, ``status_framing_n``,       new, framing summary in ring_clk
``status_length``
``status_overflow_pair_n``, ``status_overflow_n``      new, overflow summary in ring_clk
``u_dispatch.length_fault_event``                      new, inside g15, clk
``u_regfile.length_fault_next``                        new, D of the reused flop
``status_read_data11`` to ``15``,                      new, read data into the ring reply
``status_read_data14_n``, ``status_version1_n``,
``status_version3_n``
QN of ``u_ring_sync.stage2[2]``                        read gate of bit 0 out, ``nor20`` in
QN of ``u_ring_sync.stage2[1]``                        read gate of bit 1 out, no load left
overflow summary flop's output                         ``stage1[1]`` out, only the chain left
``spare_g15_low``                                      ``stage1[1]`` in
old read data of bits 11 to 15                         reply AO32 out, new gate in (for 13 and 15
                                                       on the inverter's input instead)
version nets, STATUS select, clk reset branch          one or more loads added, the issue stage 0
``net4858``, inverted apply, issue stage 0 QNs,        QNs across the band to g15
carrier synchronizer QNs
``u_regfile.eco_2800_``                                no load left
=====================================================  ===========================================

The checks of A metal-only change judge the result, with equiv and rtl
against the 1.5 RTL. The chain check prints its line for each taken flop
(none is expected), and the reach check counts the groups that the taken
spares leave incomplete, before and after. The version change and fix 1
alone go through a trial of sign-off's frozen, equiv, rtl, constrained,
structure and crossings checks first, to show how they take the summary
flops that lose their function and the reused synchronizer. The run record
of the change gives the figures.

Release 2.0
===========

Release 2.0 is a 1.6 GHz grade of the block. The next modem clocks its
baseband at 52 times the 30.72 MHz sample rate, 1.59744 GHz (626 ps), and
takes the monitor with the function, register map, ports, pins, pin order and
outline of 1.5, so that the chip's floorplan, grid and bumps do not change.
It is a new layout from synthesis on, closed in func and bist at SS with the
uncertainty, OCV and port budgets in ps of 1.x. Every cycle count stays, so
three lanes take a 273-PRB symbol in 13,104 cycles (8.2 us), and a 2.0 part
also runs on the 1.x clock.

A new layout has new chains, new chain lengths and BIST at 626 ps, and a
tester picks the chain file and the BIST clock by IDCODE [31:28]. 2.0 is
therefore version 3, IDCODE 32'h3C5A1001 and STATUS [15:12] = 3, from its
version ties (design review R51).

The grade comes in two steps. In the first, with release 1.5 standing, the
bench takes the expected version from one setting outside its own files, a
trial lays out the unchanged 1.5 RTL at 626 ps through the clock tree (run
record "Timing trial at 626 ps"), and the cause of the fresh 1.5 layout's
lost margin is found and removed from the flow. The clk period of func and
bist is one make setting, ``CLK_PERIOD`` in ps, which the constraints, the
synthesis and the layout read, 626 unless it is given (678 for the 1.x
grade). In the second step the bench is locked, the limits move to 626 ps
and the grade is built.

The locked bench runs clk at 678 ps, the 1.x clock, on which a 2.0 part also
runs. Its status program meets an apply, whose clk cycle is fixed by a
ring_clk edge, with an event that it moves one clk cycle a step over a window
counted in clk cycles. That window was chosen at 678 ps. At 626 ps the apply
lands more clk cycles after the ring frame, and the sweep of phase 9 (carrier
0's overflow against an apply) saw the cleared value in all 24 reads and
failed, where at 678 ps it saw 15 and 9. The other eleven runs and the rest
of the status run pass at 626 ps on the 2.0 RTL. So design.json gives the
bench 678 ps and the clk target of 626 ps, and sign-off's power runs the
workload at 626 ps (``+period_ns=0.626`` in its power settings), so that the
activity is that of the grade's clock.

=================================  ================================================================
Target                             Release 2.0
=================================  ================================================================
Setup at SS, func and bist         0 ps or more at 626 ps with TNS 0, aiming at +10 ps
Hold at FF                         +6 ps or more in every mode, aiming at +8 ps (design review R54)
Shift and capture                  closed at SS and FF at 100 MHz
Clock-path slew                    55 ps at every pin, SRAM clock paths under 50 ps at SS
SLVT share                         35% of cells at most, by unit in the run record
Starting utilization               63% within one point (design review R52)
IR drop                            2.4% per rail at the peak with the macro figures scaled by 52/48
Frozen against 1.5                 ports, pins, pin order and outline
Spare reach                        every cell within 25 um of a complete group
Scan                               16 chains within one flop, every hop over 30 um listed
Test access                        IDCODE 32'h3C5A1001, BIST at 626 ps, stuck macro found
Bench                              the locked 1.5 bench with its twelve runs, version setting 3
Equivalence                        the routed netlist proved equal to the 2.0 RTL
=================================  ================================================================

Port budgets
------------

A port's budget is the external delay at its pin, counted from the mean
clock arrival at the port registers (interface, Ports). The constraints take
the register whose clock arrives nearest that mean as the reference of every
port delay, so a port path is launched or captured at the reference's clock
and the OCV on that clock counts against it. What is left inside the block
for an input, from the pin to the register's D pin, is::

    left = T - d - u - s - (L_ref - M) - (C_reg - E_reg) - (M - C_reg)

with T the clk period, d the input delay, u the setup uncertainty, s the
register's setup time, M the mean arrival, L_ref the reference's late
arrival, C_reg the register's own arrival (midway between early and late)
and E_reg its early arrival. The three clock terms are the late derate on
the mean's arrival, the early derate on the register's clock and the
register's offset from the mean, which costs setup when the register is
clocked before the mean and gives it back when it is clocked after. An
output is timed from the register's clock pin, with its clock-to-output
delay inside the path, so no setup is taken, the early derate falls on the
mean's arrival (M - E_ref), the late derate on the register's clock
(L_reg - C_reg), and the offset (C_reg - M) costs when the register is
clocked after the mean. Where the register shares clock buffers with the
reference, the pessimism on the shared part comes back (CRPR).

At 626 ps the two clk budgets leave 626 - 270 - 20 = 336 ps (estimator
streams, ``est_tready``, ``cov_tready``) and 626 - 340 - 20 = 266 ps
(``ind_ready``, ``ind_data``, ``ind_valid``) before the register and clock
terms. The derates are the constraints' 5% OCV on a clk tree of about 340 ps
at SS, some 24 to 25 ps on each side, and sign-off's clocks check allows a
port register up to 5% of the period (31.3 ps) from the mean. The table gives
the terms of the worst path of each port class in func at SS after the clock
tree of run ports-626b, in ps.

=========================  =================  =====  ===========  ===============  ======  ====  =====  =====  =====
Port class                 Period less delay  Setup  Mean derate  Register derate  Offset  CRPR  Left   Path   Slack
=========================  =================  =====  ===========  ===============  ======  ====  =====  =====  =====
ind_ready                  266.0              22.2   25.3         24.1             0.2     0.0   194.2  167.1  27.1
ind_data and ind_valid     266.0              0.0    25.4         24.1             -0.2    17.9  234.7  155.2  79.5
est_tready and cov_tready  336.0              0.0    25.4         24.2             -0.6    8.9   296.0  232.1  63.9
stream inputs              336.0              38.0   25.3         23.3             1.2     0.0   248.1  171.4  76.7
=========================  =================  =====  ===========  ===============  ======  ====  =====  =====  =====

At the full offset that the clocks check allows, ``ind_ready`` would keep
266.0 - 22.2 - 25.3 - 24.1 - 31.3 = 163.1 ps for a path that takes 167.1 ps
in that run. The offset is therefore designed, not left to the tree. The port
registers sit at their pins and take no early branch, and the indication
slice's clock is not moved toward the mean either, since that would give
``ind_ready`` setup and take as much hold (design review R56).

``make path-classes`` with ``CLASSES_TREE=1`` writes these terms for every
port class in func and bist and checks that they add up to each path's
slack, so that a routed layout's figures (with ``CLASSES_SPEF``) can be read
against sign-off's port slack.

Verification
============

The top-level testbench runs twelve programs against the bit-exact model,
with self-checks at the ports. Sign-off draws 30 mutants over all modules and
20 in control logic (seed 1). The draw on the release 1.1 RTL catches 29 of 30
and 17 of 20 (sign-off's function checks on that RTL), and the same four
survive as in release 1.0, with the same numbers. Three of them are proved
equivalent to the RTL at the ports of their unit, and one is still a
survivor. The release 1.3 RTL gives the same score and the same four
survivors with their numbers and edits. The SRAM wrappers' clock gates
change the draws in the wrappers. Mutant 11 now holds the functional ce at 1
in the 256x64 wrapper's gate enable, which sign-off sets aside as a change of
idle RAM pins and replaces with mutant 31, which the bench kills (the unit
test ``sram_gate`` fails on mutant 11's edit, design review R35). The former
11 and 12 are now 12 and 13, the former 13 is no longer drawn, and 19 holds
its signal at 0 where it inverted it. All of these are killed. The proofs
take a macro behind a clock gate with the gate's enable in place of its
clock.

Each proof is a miter of the unit and its mutated copy, in a folder of its own
under ``tests/proofs/mutants/``. Its ``run.sh`` makes the copy from the RTL by
a one-line edit and passes only when SBY proves, by k-induction on smtbmc with
Yices, that the ports agree in every cycle. No sum in these units is wider
than 43 bits, so Yices serves. The proofs assume what the interface and the
block give a unit: both copies start from the same power-up state, ``rst_n``
is low for the first 8 clk edges and every later pulse lasts 8 edges or more
(the interface's minimum, which the synchronized reset and BIST's hold both
meet), ``scan_en`` is low, and every other input is free. Note that inside the
block the reset synchronizer's own power-up state sets the unit's reset for
the first three clk cycles, so it may be high there before it goes low. The
proofs take it as low from the first edge and do not cover those cycles. The
folder's README tells how the model takes the clock gates, the table macros
and the registers that a mutant changes while they do not count. Every harness
was also seen to fail, on a mutant of its unit that the bench kills
(``run.sh --killed``) and on an edit whose difference it finds at the ports
(``run.sh --broken``). The run times below are those of ``run.sh`` on one
thread of this machine.

========  ==================================  ====================================================
Mutant    Change                              Fate
========  ==================================  ====================================================
8         rst_n stuck at 1 in the condition   Proved equivalent (mutant8, 4 s). Carrier 1's count
          of carrier 1's count increment, so  can differ only after the first edge of a reset
          the count increments at a clearing  pulse, and the next edge clears it in both. With
          edge of the reset                   one-edge pulses, outside the interface's rule, a
                                              bounded search finds ind_data differing at cycle 7
                                              (run.sh --short-reset). The equivalence checker's
                                              not-equivalent answer on the synthesized mutant
                                              comes from synthesis, which keeps one flop for bits
                                              3 and 2 of the unreset queue words, and the
                                              unmutated filter gets the same answer. With both
                                              bits kept, it finds the one-edge pulse instead
                                              (the mutant proofs' README).
91        product_valid inverted in the       Proved equivalent (mutant91, 7 s), with the beta and
          mapping unit's busy term            curve tables compared at their pins. The pipeline
                                              registers count only while their stage is valid, and
                                              the close registers from the step after the one that
                                              loads them.
97        accept stuck at 1 in the            Proved equivalent (mutant97, about a minute), with
          covariance unit's clock gate        out_w and out_index compared only with out_valid, as
          enable, which holds the gate open   the covariance buffer reads them. The entry register
                                              and the pipeline may differ while the unit is idle,
                                              and count again from the step at which the accepted
                                              entry reaches them.
105       !rst_n stuck at 0 in lane 2's       Survivor. With every register paired, the proof
          clock gate enable                   fails at the first reset edge: from a power-up state
                                              with an empty schedule, 31 of the lane's gated
                                              registers (schedule and datapath) take other values
                                              than the RTL's during the reset. Conditions for them
                                              by schedule slot were not written. A bounded search
                                              of the ports alone from a shared power-up state
                                              (smtbmc with Yices) found no difference in cycles 0
                                              to 37, the last before a result can leave, and cycle
                                              38 was still undecided when the search was stopped
                                              after 43 minutes on it. With z3 the same search
                                              reached cycle 17 in 10 minutes. Neither is a proof.
========  ==================================  ====================================================

STATUS bits
-----------

The status program works through every case of the drops table on each
carrier, alone and together, carrier 3 and disabled carriers, an apply that
disables a carrier while its faulty pair is in the lanes, and the overflow
of each carrier. Three sweeps move an event one clk cycle at a time across
another: carrier 0's overflow and carrier 0's pairing drop across an apply
that clears carriers 1 and 2, and a pairing drop across the length fault of
the pair in progress, on one, two and three carriers. STATUS is then read
back to back while ``rst_n`` clears the bits, ``ring_rst_n`` is asserted
while bits cross and in each ring_clk cycle of an apply, and a BIST run
clears all six bits at the end. The STATUS reads of
the other programs check the carrier bits against the model as well, and
every read of every program must show bit 0 as the OR of bits [7:5] and bit
1 as the OR of bits [10:8].

From release 1.5 every STATUS read that leaves the node, whichever frame
sent it, must also show bit 11 only with bit 0 and [15:12] at the release's
version (Release version, below). The length program (``+test=length``, from
a random start state) reads IDCODE and the version, sets bit 11 by each of
the four length faults alone and leaves it clear for pairing drops of all
three kinds, carrier 3 and a disabled carrier. It moves an apply across the
length-fault event, writes one after 4,000 idle cycles with the lanes'
clocks gated, and reads STATUS back to back while bit 11 sets and clears. It
also asserts ``rst_n``, ``ring_rst_n`` and BIST each alone at its minimum
length in mid-traffic. A probe of the clk side, used while the program was
written and not part of the bench, showed the event falling from 6 clk
cycles before the apply's cycle to 13 after it, in every cycle at least
once, and the back-to-back reads sampling STATUS at the ring_clk edge of a
change and at each of the three edges after it.

The bench sees only the ports, which limits what it can show.

* An event kept in the apply's cycle looks the same at the ports as one set a
  cycle later. The sweeps accept either outcome and fail only if they never
  see both. A probe of the clk side, used while the program was written and
  not part of the bench, showed that each sweep contains the cycle in which
  the two meet (three, one and three times).
* The OR rule is checked on the ring side. The bench stays outside the
  design, because it also runs on flat netlists, so no assertion watches the
  clk flops. In simulation the synchronizer flops of all bits sample at the
  same ring_clk edge, so up to release 1.4 each read sampled the clk-side
  rule. From release 1.5 the register file forms bits 0 and 1 in ring_clk,
  and the rule holds on every read by construction.
* No flop is metastable in simulation. A read whose data word arrives at the
  second ring_clk edge after the clear must therefore already show it, which
  is tighter than the interface's bound. No simulation shows bit 11 crossing
  a cycle before or after its carrier bit (design review R45 and R50).

We ran the status program on broken copies of the RTL, outside the project.

==============================================  ========================================================
Copy                                            Status program
==============================================  ========================================================
bit 0 not cleared by an apply                   fails, 50 errors, where the bench stops
a third flop on bits 0, 1 and 5 to 10           fails, 10 reads at the second edge after the clear
STATUS read straight from the clk flops         fails, 14 reads at the first edge after the clear
pairing drop counted for a disabled carrier     fails, 2 errors
the newer symbol's carrier for a pairing drop   fails, 50 errors, where the bench stops
one carrier of a drop whose carriers differ     fails, 50 errors, where the bench stops
length fault on every carrier, or on none       fails, 28 errors each
overflow on every carrier                       fails, 19 errors
carrier bits not cleared by an apply, or not    fails, 50 errors each (the bench stops there)
by ``rst_n``
overflow bit of carrier 0 stuck at 0 in STATUS  fails, 50 errors, where the bench stops
IDCODE version 0                                fails, 2 errors (and the bist program, 5)
carrier bits kept through a BIST run            fails, 1 error
the apply wins over an event in its cycle       passes, as above
the pairing event one cycle earlier             passes, since the ports cannot tell
==============================================  ========================================================

Release version
---------------

The testbench and its programs stay the same from one release to the next.
The version that IDCODE [31:28] and STATUS [15:12] must read is one setting
outside them, the define ``RELEASE_VERSION`` among the bench's defines in
``design.json``, which every run of the bench takes. It must equal the version
that the table of releases in the interface document (Registers) gives for
the release being built, which is 2 for release 1.5.

The programs expect IDCODE 32'h0C5A1001 and leave STATUS [15:12] out of their
reads. The op word of a TAP scan gives the bit of the expected word at which
the version field starts, and the bench puts the version there and always
compares it. This covers every IDCODE scan, also the one through the pause
states, whose TDO carries the version bits among the others. The bench compares
STATUS [15:12] with the version on every read. Every other IDCODE and STATUS
bit is compared as before. A run fails at its start when the setting is
missing or lies outside 0 to 15.

``make length-mutants`` shows a version tie moved in the RTL, a version of 3
on the 1.5 RTL, and a version left out or at 16 each failing, and the moved
tie passing with the version at 3 (``tests/length/README.rst``).

RTL assertions
--------------

Two assertions in the RTL check what the ports cannot show. ``interval_kept``
in each lane requires REs at least 12 cycles apart, and ``c_half_apart`` in
the covariance unit requires the rounding half to lie below the lowest bit of
C, so that an OR adds them. Each is judged from the edge after the first one
that samples the unit's reset asserted, and takes the reset as sampled at
the edge. From a random power-up state the synchronized reset can read high
at the first edges, before the domain has been cleared, and the schedule and
pipeline hold whatever they came up with. Release 1.0 judged the assertions
from the first edge, with a disable iff that sees the reset's value after
the edge, so they failed the resets run for some random starts. The flop
that remembers the reset is read only by the assertion. Synthesis drops it,
and the netlist of the release 1.0 RTL with the new assertions is the same
file as the release's, byte for byte.

The table gives the resets run (``+test=resets +seed=1``, random start)
for seeds 1 to 96 of the random start, on the release 1.0 RTL and bench with
the old and the new assertions (``tests/unit/assertions/seeds.sh`` for the two
Verilator rows).

=================================================  ===========  ===========
Simulation                                         1.0          new
=================================================  ===========  ===========
Verilator, built as sign-off builds the bench      71 of 96     96 of 96
the simulator's Verilator mode, same options       84 of 96     96 of 96
the simulator in four states, the block started    60 of 96     96 of 96
from random two-state values
=================================================  ===========  ===========

The first row is the figure that release 1.0 gave (25 seeds failing), seed
for seed as sign-off's own build of the bench gives it. Every failure was one
of the two assertions, at time 0 or at the first or second clk edge.

Each assertion still fires after reset on a broken copy of the logic that it
guards. ``tests/unit/assertions/run.sh`` copies the RTL, breaks it, and runs
the workload program from a random start, and it fails unless the unbroken
copy passes and each broken copy stops on its own assertion.

====================================================  =================================
Copy                                                  Workload program
====================================================  =================================
unbroken                                              passes
the dispatcher's read slots 9 cycles apart, not 12    stops on ``interval_kept`` at
                                                      21.55 us
the rounding half two bits higher, on C's low bits    stops on ``c_half_apart`` at
                                                      21.51 us
====================================================  =================================

Fixed-point error
=================

The bit-exact model of each unit was run against a double-precision
reference on random cases. SINR results are compared where the reference lies
between -10 and 30 dB, below the U10.10 ceiling.

=====================  ==========================================  ==========================
Unit                   Cases                                       Error against double
=====================  ==========================================  ==========================
covariance unit        5,000 entries, noise 16 to 60,000 LSB^2,    W: 12.2 LSB of 2^-16 at
                       diagonal spread 3 dB, correlation up to     most, 0.60 rms. SINR from
                       0.9, half of them sample covariances        that W: 0.119 dB at most,
                                                                   0.0026 dB rms
lane                   20,000 REs, SINR -10 to 30 dB, Rayleigh     0.039 dB at most,
                       channel, noise 64 to 1,600 LSB^2            0.0039 dB rms
mapping                2,000 symbols of 1 to 273 PRB, beta 1 to    SINR_eff: 0.084 dB at most,
                       8, four curves, mean SINR -15 to 15 dB      0.016 dB at the 99th
                                                                   percentile. BLER: 111 LSB
                                                                   of U0.16 (0.17%) at most,
                                                                   4.3 LSB mean
=====================  ==========================================  ==========================

The covariance unit's error is that of rounding W to its format. The pivot
floor was active in 21 of the 5,000 entries, where it moved the SINR by up
to 1.9 dB (0.05 dB rms over all entries). The figures come from seed 1 of
each model's own error run.
