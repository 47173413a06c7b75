=======================
Clock ECO, release 1.2
=======================

Release 1.2 brings the clock trees of the routed 1.1 block within the
constraints' 55 ps clock-path slew limit, as an ECO on the routed 1.1
database by the stages of the ECO plan (Release 1.2: the clock ECO on the
1.1 block). It changes no RTL and no port. This record gives the cause of
each miss, the ECO's figures, the slew, skew and slack before and after,
what failed on the way and what was not checked.

The start
=========

``make release-1.1`` lays out commit ``5b8823a`` under ``build/rel-1.1``:
the functional ECO of 1.1 on the 1.0 database, which ``make release-1.0``
rebuilds from ``3bc8575`` as before. The rebuilt 1.0 layout equals
``runs/release-1.0.digest``. The rebuilt 1.1 ECO gave the figures of the
closing run signoff-6 (151 cells added, 69 removed, 12 resized, 0 moved,
583 nets rerouted), and its routed DEF, netlist, chain order and GDS are
now held to ``runs/release-1.1.digest`` in the same way.

Causes
======

The clock slew check with the extracted wires (``make own-clock-slew`` on
the rebuilt 1.1 layout) finds 12 pins over 55 ps at SS, 6 at TT and 3 at
FF, the same in all four modes. ``make clock-nets`` gives each net's
driver, loads and wires. Every pin over the limit is a load of one of three
nets:

================================================  ==================  ===========  ======================  ===================  =====================
Pin (cell)                                        Net                 From driver  Slew SS / TT / FF (ps)  Driver               Net's wire
================================================  ==================  ===========  ======================  ===================  =====================
``clkbuf_0_tck/A`` (BUFx16f)                      ``tck``             62.0 um      91.9 / 61.7 / 46.2      port (BUFx2 model)   M6 47.1, M7 14.6 um
``u_cov_unit.u_clock_gate.u_icg/CLK`` (ICGx1)     clknet_leaf_0_clk   106.8 um     72.9 / 64.4 / 61.6      BUFx16f, fanout 6    M7 167.7, M6 84.0 um
``clkbuf_3_3_0_clk/A`` (BUFx6f)                   clknet_leaf_0_clk   111.9 um     69.0 / 59.8 / 56.4
``clkbuf_leaf_7_clk/A`` (BUFx12f)                 clknet_leaf_0_clk   64.2 um      68.5 / 59.4 / 56.2
``clkbuf_3_4__f_clk/A`` (BUFx16f)                 clknet_leaf_0_clk   51.7 um      61.9 / 51.7 / 47.6
``clkbuf_leaf_6_clk/A`` (BUFx6f)                  clknet_leaf_0_clk   58.2 um      61.6 / 51.5 / 47.6
``clkbuf_3_5__f_clk/A`` (BUFx16f)                 clknet_leaf_0_clk   53.4 um      61.6 / 51.5 / 47.6
``clkbuf_leaf_1_clk/A`` (BUFx6f)                  clknet_2_0__f_clk   99.6 um      65.9 / 56.6 / 53.3      BUFx16f, fanout 8    M7 98.9, M6 134.5 um
``clkbuf_3_1__f_clk/A`` (BUFx12f)                 clknet_2_0__f_clk   75.7 um      64.7 / 55.2 / 51.8
``clkbuf_3_0_0_clk/A`` (BUFx16f)                  clknet_2_0__f_clk   71.9 um      61.0 / 50.9 / 47.1
``clkbuf_leaf_2_clk/A`` (BUFx6f)                  clknet_2_0__f_clk   69.0 um      60.6 / 50.4 / 46.5
``clkbuf_3_2__f_clk/A`` (BUFx12f)                 clknet_2_0__f_clk   59.1 um      58.3 / 47.7 / 43.3
================================================  ==================  ===========  ======================  ===================  =====================

"From driver" is the Manhattan distance from the driver's pin. The tck
port sits on the west edge at (0.1, 50.0) and its root buffer at (47.4,
64.7); the driver of clknet_leaf_0_clk at (136.3, 78.4) and the covariance
unit's clock gate at (192.0, 27.4), in the east arm below the notch; the driver of
clknet_2_0__f_clk at (84.6, 85.5), with loads out to the west arm at (24.4,
46.0). The near loads of clknet_2_0__f_clk (three buffers within 32 um)
read 53.4 to 54.8 ps.

The tree builder left them because its slew target covers only the leaves.
Its log for the 1.0 tree says that leaves aim at 45 ps at the registers,
and it reports the largest slew at a register (42.3 ps on
clk). Nothing bounds the upper tree or the port nets:

* tck: the builder puts the root buffer at the centroid of the 54 tck
  registers, 62 um of routed wire from the pin. The constraints drive
  every input with a BUFx2, and a BUFx2 into 62 um of M6 and M7 reads
  91.9 ps. The clk and ring_clk roots stand 4.1 and 1.9 um from their
  pins (49.5 and 38.1 ps).
* The two clk nets are upper-tree nets with few but far loads: a BUFx16f
  into 233 and 252 um of M6 and M7 and 6 to 8 buffer or gate inputs. The
  covariance unit's clock gate stands by its unit under the notch, 107 um
  from the buffer that drives it, because the gate's own leaves are there.
  The builder's estimates of those nets were not read back, so how far they
  were from the extracted figures is not known.

Both clk nets are the only loads of ``clknet_1_0__f_clk`` (a BUFx12f at
(103.8, 79.0) fed through 97 um from the clk root), so the whole clk tree
passes through them.

The ECO
=======

``make eco-gds`` runs the stages on the rebuilt 1.1 database at 8 threads,
about three minutes in all. The tree stage reads the 1.1 extraction, finds
the three nets above and splits the two clk nets together with their
siblings (they are each other's only siblings). The tck port, whose loads
are 62 um away, gets a BUFx12f at (1.9, 50.1). The loads of each clk net
are grouped by direction from the driver, and each group goes behind a new
BUFx16f at the driver:

=====================  =====================================================  =======  ============  ============
New buffer's net       Loads                                                  Fanout   Wire          Worst slew SS
=====================  =====================================================  =======  ============  ============
port buffer of tck     ``clkbuf_0_tck``                                       1        59.7 um       23.3 ps
clknet_2_0 split 0     ``clkbuf_leaf_4_clk``                                  1        31.5 um       12.7 ps
clknet_2_0 split 1     ``clkbuf_3_2__f_clk``                                  1        62.5 um       24.3 ps
clknet_2_0 split 2     ``clkbuf_3_0_0_clk``, ``clkbuf_leaf_2_clk``            2        77.9 um       31.8 ps
clknet_2_0 split 3     ``clkbuf_leaf_1_clk``, ``clkbuf_3_1__f_clk``           2        100.3 um      42.4 ps
clknet_2_0 split 4     ``clkbuf_leaf_3_clk``, ``clkbuf_leaf_5_clk``           2        46.2 um       20.0 ps
clknet_leaf_0 split 0  the covariance unit's clock gate, ``clkbuf_leaf_7``    2        104.7 um      47.7 ps
clknet_leaf_0 split 1  ``clkbuf_3_3_0_clk``, ``clkbuf_3_4__f_clk``            2        114.4 um      49.7 ps
clknet_leaf_0 split 2  ``clkbuf_3_5__f_clk``, ``clkbuf_leaf_6_clk``           2        59.1 um       24.8 ps
=====================  =====================================================  =======  ============  ============

The port pin now drives 1.2 um into the port buffer (48.1 ps at SS, the
BUFx2 model into a BUFx12f), and the two split drivers drive 3 and 5 new
buffers beside them (13.0 and 17.6 ps).

With the extra stage, clk reaches its registers later while ring_clk does
not move, and hold at FF read 3.5 ps before the repair in every mode (the
flow's estimate with the changed nets globally routed). The repair added
25 buffers, sized 4 start cells in place and brought hold at FF to
10.1 ps; routing added none. The flow's timing after routing: setup at SS
+17.9 ps in func, +10.9 ps in bist (the timer's joint-switching model, run
record "Timer gap in bist at SS"), hold at FF +10.3 ps, all as in 1.1.

From sign-off's frozen check in the closing run signoff-8, against the
rebuilt 1.1 layout (the ECO's own count agrees):

==================  ========  ===============================================================
Figure              Value     Note
==================  ========  ===============================================================
cells_added         34        9 clock buffers of the tree stage, 25 buffers of the repair
cells_removed       0
cells_resized       4         in place, where the free sites beside them took the new width
cells_moved         0
nets_rerouted       75        0.07% of 114,022 nets (aim under 1%): 41 nets whose pins
                              changed and 34 new ones
==================  ========  ===============================================================

The ``[frozen]`` section keeps ports, pins, pin order, outline and
placement with no exception, since the ECO removes and replaces no cell.
Fill was removed and laid again. The chains keep the 1.1 order file, and
the chain check and the shift of all 16 chains pass on the 1.2 netlist.

Clock slew before and after
===========================

Worst slew by pin group, inputs and outputs, from the clock slew check on
the rebuilt 1.1 layout and on the 1.2 layout (``flow/clock_slew_groups.py``
on the two checks' tables). Every mode reads the same.

=========================  =====  ======================  ======================
Pins                       Count  1.1 SS / TT / FF (ps)   1.2 SS / TT / FF (ps)
=========================  =====  ======================  ======================
register clock pins        15289  43.5 / 30.7 / 24.7      43.5 / 30.7 / 24.7
SRAM clock pins            18     37.1 / 25.8 / 20.0      37.1 / 25.8 / 20.0
clock gates                76     72.9 / 64.4 / 61.6      47.7 / 44.3 / 43.3
clk tree buffers           1970   69.0 / 59.8 / 56.4      49.7 / 46.3 / 45.1
SRAM clock buffers         36     53.6 / 41.5 / 36.1      53.6 / 41.5 / 36.1
ring_clk tree              150    38.1 / 25.0 / 19.5      38.1 / 25.0 / 19.5
tck tree                   42     91.9 / 61.7 / 46.2      23.3 / 19.2 / 17.6
tck port buffer            2      none                    48.1 / 32.1 / 23.7
pins over 55 ps                   12 / 6 / 3              0 / 0 / 0
=========================  =====  ======================  ======================

The clock slew check fails on the 1.1 layout and passes on 1.2 in every
mode and corner (worst 53.6 ps at SS, at the SRAM clock buffer
``clkbuf_sram17079``, which the ECO did not touch; 46.3 ps at TT and 45.1
ps at FF, both at ``clkbuf_3_3_0_clk/A``).

Skew and insertion delay
========================

``make clock-latency`` reads each clock's arrival at every register and
SRAM clock pin with the extracted wires, at SS and FF, in every mode. The
figures are the same in all four modes. Latency is the late arrival of the
rising edge; skew is the spread of the late arrivals.

=========  ======  ===============  =================  ===============  =================
Clock      Corner  1.1 latency      1.1 skew regs/all  1.2 latency      1.2 skew regs/all
=========  ======  ===============  =================  ===============  =================
clk        SS      303.8 to 358.0   31.0 / 54.1        314.8 to 363.7   25.7 / 48.9
clk        FF      182.4 to 212.0   15.3 / 29.7        183.1 to 217.0   22.6 / 33.9
ring_clk   SS      326.2 to 336.3   10.1               326.2 to 336.3   10.1
ring_clk   FF      188.2 to 194.6   6.3                188.2 to 194.6   6.3
tck        SS      150.8 to 154.3   3.5                148.7 to 152.1   3.5
tck        FF      85.1 to 86.0     0.9                87.9 to 88.8     0.9
=========  ======  ===============  =================  ===============  =================

The clk figures count 14,577 register and 18 SRAM clock pins ("all");
the SRAMs are clocked 16.5 ps (SS) after the latest register at most.
The mean clk arrival at the registers moved 6.8 ps later at SS and 5.6 ps
at FF, and ring_clk's mean now stands 5.8 ps after clk's at SS (12.6 ps in
1.1) and 2.1 ps before it at FF (3.5 ps after it in 1.1). The extra stage
slows the near branches more than the far ones, whose slews it shortens,
so skew at SS fell and skew at FF rose. The tck port buffer adds about
3 ps at FF and saves 2 ps at SS, where the slow root slew had cost more.
Sign-off's clocks check counts only one level's registers, so these
figures are the project's own.

Slack before and after
======================

Sign-off's worst slack by mode and corner, in ps, on the 1.1 layout
(closing run signoff-6) and on the 1.2 layout (closing run signoff-8); TNS
is 0 everywhere in both.

=======  ======  =========  =========  ========  ========
Mode     Corner  Setup 1.1  Setup 1.2  Hold 1.1  Hold 1.2
=======  ======  =========  =========  ========  ========
func     SS      +20.3      +21.7      +21.6     +21.6
func     TT      +112.7     +112.5     +15.6     +15.6
func     FF      +158.2     +159.0     +10.2     +10.2
bist     SS      +20.3      +21.7      +21.6     +21.6
bist     TT      +112.7     +112.5     +15.6     +15.6
bist     FF      +158.2     +159.0     +10.2     +10.2
shift    SS      +4815.1    +4823.5    +21.6     +21.6
shift    TT      +4878.5    +4885.7    +15.6     +15.6
shift    FF      +4909.9    +4909.2    +10.2     +10.2
capture  SS      +4894.4    +4897.6    +21.6     +21.6
capture  TT      +4921.3    +4922.0    +15.6     +15.6
capture  FF      +4935.0    +4935.0    +10.2     +10.2
=======  ======  =========  =========  ========  ========

No mode loses more than 0.7 ps at any corner (shift setup at FF). Setup in
func and bist at SS now ends in lane 1's Gram multiplier
(``g_lane[1].u_lane.gram_b[3][1]`` to ``g_mul.product_low[25]``, +21.7
ps); the 1.1 worst path, from ``ind_ready`` to
``u_eval_filter.port_word[2]``, is still the worst at TT (-0.2 ps) and FF
(+0.8 ps). The port budgets count from the mean clock arrival at the
block's registers, so they moved with the later clk tree. The hold paths
are those of 1.1: at FF from ``u_cov_buffer.slice[1][17]`` to the SI pin of
``slice[1][9]``, at SS from ``u_cov_buffer.pin_data[32]`` to a collar's SI
pin. Shift setup at FF now ends at ``u_regfile.cfg_held[36]`` behind the
lockup latch ``scan_lockup_6_18`` (+4909.2 ps). No path through the
repair's buffers is the worst of any scene.

Sign-off and own checks
=======================

The closing run signoff-8 (``make signoff SIGNOFF_ARGS=--record`` from a
clean clone of ``a7e40d6`` and an empty build folder, 8 threads) rebuilt
release 1.0 and release 1.1 from their commits (both equal to their
digests), ran the clock ECO, and ended ``SIGNOFF PASS`` with 28 checks
passed. The clone stood outside the folder that holds the lock, so its lock
check had nothing to compare (N/A); the release run below compared it. Its
routed DEF, netlist, chain order and GDS equal those of the ECO built in
the working build folder. The own checks after it passed: SLVT 22.73% of
107,242 cells, utilization 63.6% at the start and 70.8% routed, the clock
slew check (53.6 ps at SS, 46.3 at TT, 45.1 at FF, in every mode), the TAP
sequence reading IDCODE 32'h1C5A1001 with BIST passing and a stuck macro
found, the four-state reset check, power (130.6 mW) against the peak
(97.0 mW), the chain check (16 chains of 952 and 953 flops, one hop over
30 um, 31.8 um as in 1.0) and the shift of all 16 chains. IR drop is 1.49%
at the workload's power. Excerpt: ``runs/signoff/signoff-8.txt``.

The release run signoff-9 (``signoff run signoff/rlm.toml --release`` in
the working tree at ``22346c8``, on the same layout) ended ``SIGNOFF
PASS`` with 30 checks passed, the lock and the record (20 of 20 figures
within their bounds) among them, and every slack equal to signoff-8's.
Excerpt: ``runs/signoff/signoff-9.txt``.

``make handoff`` wrote the views from the 1.2 database, and ``make
handoff-check`` read them back: 389 signal ports in nine views, 16 chains
of 952 to 953 flops, 12 timing sessions with no unconstrained endpoint, func
setup +21.5 ps at SS and hold +10.1 ps at FF (bist at SS +15.3 ps in the
router's timer). ``make handoff-test`` failed the read-back on each of its
broken copies of the views.

DRC draws
=========

The deck checks 105 of the 525 windows in a run. Besides the draws of
signoff-8 and signoff-9, the 1.2 layout ran on five further draws
(``signoff run signoff/rlm.toml --only drc --seed N``), which may overlap.
Markers in the rules that stock blocks break too are counted by sign-off
and not judged, as in every run.

=========  =====================  ==============================================================
Draw       Deck result            Note
=========  =====================  ==============================================================
seed 2     pass, 3 of 3 items     192,197 markers in 16 rules not judged
seed 3     pass, 3 of 3 items     197,099 markers in 17 rules not judged
seed 4     pass, 3 of 3 items     190,521 markers in 16 rules not judged
seed 5     pass, 3 of 3 items     187,193 markers in 17 rules not judged
seed 6     pass, 3 of 3 items     196,334 markers in 17 rules not judged
=========  =====================  ==============================================================


What failed on the way
======================

* The session that wrote the first trial of the stages lost its machine
  and every build with it. Releases 1.0 and 1.1 were rebuilt from their
  commits: 1.0 equal to its digest, 1.1 with the ECO figures of signoff-6.
  The 1.1 digest was written from that rebuild.
* The trial's cause analysis began with the clock slew check as it then
  ran, which read no wire and passed (46.3 ps at worst). The check now
  reads the extraction through a written SPEF.
* The tree stage's split without the siblings would have delayed one
  branch of ``clknet_1_0__f_clk`` against the other; splitting both nets
  gives every clk register the same extra stage.
* Before the repair, hold at FF read 3.5 ps in every mode, because the
  extra stage moves clk later against ring_clk. The repair's 25 buffers
  mended it; routing needed none.

Not checked
===========

* The figures of the clock slew check and of ``make clock-latency`` are the
  project's own. Sign-off's clocks check counts only registers and allows
  60 ps at TT.
* The SRAM clock buffers read 53.6 ps at SS, 1.4 ps under the limit; the
  ECO left them as they were.
* The clk register skew at FF rose from 15.3 to 22.6 ps. Hold is met with
  the repair's buffers, but the chip's flat timing may take 4 to 6 ps of
  the 10.2 ps of hold at FF (integration notes).
* The repair's buffers were placed by the detailed placer next to their
  paths and were not looked at one by one.
* The DRC deck ran on the draws listed above, which may overlap; the union
  was not measured.
* The tree builder's own estimates of the long nets in 1.0 were not read
  back, so how far they stood from the extracted figures is not known.

