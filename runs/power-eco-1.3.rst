=========================
Power ECO, release 1.3
=========================

Release 1.3 gates the clock of each SRAM macro with the chip enable that the
macro sees, so that an idle macro takes no clock edge, as an ECO on the routed
1.2 database by the stages of the ECO plan (Release 1.3: macro clock gating
on the 1.2 block). The RTL change is one clock gate in each SRAM wrapper
(commit ``7515cc3``). This record gives the power before and after, the
macro clocks and the paths through the macros, slack, slew and the ECO's
figures, what failed on the way and what was not checked.

The figures of release 1.3 come from the closing run signoff-11, ``make
signoff SIGNOFF_ARGS=--record`` in a clean clone of ``92467f6`` with an
empty build folder, and from the project's own checks that it ran after
sign-off. The first closing run, signoff-10 on ``e549f37``, built the same
layout (the same four hashes) and gave the same sign-off figures. Its own
checks failed on missing simulation models (What failed on the way). The
figures of release 1.2 come from its closing run signoff-8 and from the same
own checks on the 1.2 layout rebuilt by ``make release-1.2``. The release
run signoff-12 (``signoff run signoff/rlm.toml --release`` at ``ff03c5d``,
41 minutes at 8 threads) passed 30 checks with the lock compared and the
record of signoff-11 met, and gave the same figures.

The start
=========

``make release-1.2`` lays out commit ``22346c8`` under ``build/rel-1.2``,
the clock ECO of 1.2 on the 1.1 database, which ``make release-1.1`` and
``make release-1.0`` rebuild as before. All three rebuilt layouts equal
their digests in ``runs/``. The routed 1.2 database, its extraction, its
router markers and its chain order are the ECO's start.

Power
=====

The bench's workload program gives each macro the enable counts below in the
steady window of 52,416 clk cycles (specification, Power). The duty equals
the duty of the macro's ``ce_in`` in sign-off's gate-level activity. Power is
each macro's own row in sign-off's per-instance report, and the expected
figure is the specification's (``tests/power/expected_power.tsv``).

==================================  =============  =======  ==========  ===========  ==========
Macro                               Enabled edges  Duty     1.2 (mW)    Expected     1.3 (mW)
                                                                        (mW)
==================================  =============  =======  ==========  ===========  ==========
u_est_buffer.u_bank0_col0.u_ram     6,448          12.30%   4.121       0.642        0.628
u_est_buffer.u_bank0_col1.u_ram     6,448          12.30%   4.134       0.654        0.632
u_est_buffer.u_bank0_col2.u_ram     6,448          12.30%   4.125       0.645        0.629
u_est_buffer.u_bank1_col0.u_ram     6,448          12.30%   4.128       0.649        0.630
u_est_buffer.u_bank1_col1.u_ram     6,448          12.30%   4.136       0.656        0.632
u_est_buffer.u_bank1_col2.u_ram     6,448          12.30%   4.130       0.650        0.631
u_est_buffer.u_bank2_col0.u_ram     6,656          12.70%   4.110       0.646        0.642
u_est_buffer.u_bank2_col1.u_ram     6,656          12.70%   4.112       0.648        0.642
u_est_buffer.u_bank2_col2.u_ram     6,656          12.70%   4.110       0.646        0.642
u_est_buffer.u_bank3_col0.u_ram     6,656          12.70%   4.111       0.647        0.642
u_est_buffer.u_bank3_col1.u_ram     6,656          12.70%   4.113       0.649        0.642
u_est_buffer.u_bank3_col2.u_ram     6,656          12.70%   4.110       0.646        0.641
u_cov_buffer.u_raw_low.u_ram        784            1.50%    4.101       0.193        0.191
u_cov_buffer.u_raw_high.u_ram       784            1.50%    4.102       0.194        0.192
u_cov_buffer.u_factored_low.u_ram   995            1.90%    4.107       0.214        0.208
u_cov_buffer.u_factored_high.u_ram  995            1.90%    4.103       0.211        0.207
u_mapping.u_beta_table.u_ram        4              0.008%   4.097       0.129        0.129
u_mapping.u_curve_table.u_ram       8              0.015%   4.096       0.130        0.130
==================================  =============  =======  ==========  ===========  ==========

By group, from the per-instance reports of signoff-8 and signoff-11 as
``tests/power/expected.py`` groups them (the clock network is every buffer,
inverter and gate on the trees, the 18 new gates and 2 new drivers among
them):

=================  =========  ===========  =========  ========  =====================
Group              1.2 (mW)   Expected     1.3 (mW)   Off       Limit
                              (mW)
=================  =========  ===========  =========  ========  =====================
fakeram_256x64     49.438     7.779        7.633      -1.9%     10% of expected
fakeram_256x128    16.413     0.813        0.797      -1.9%     10% of expected
fakeram7_256x32    8.193      0.259        0.259      0.0%      10% of expected
clock network      10.405     10.045       10.078     +0.3%
registers          23.428     23.428       23.428     0.0%
combinational      22.750     22.750       22.752     0.0%
workload           130.628    65.07        64.947     -0.2%     85 mW
=================  =========  ===========  =========  ========  =====================

The macros fall from 74.04 to 8.69 mW, within 2% of the expected figure in
every group. They come out a little low because a gated macro holds its read
data where the bench's model made it unknown after an idle edge, so the
read-data nets switch less. The clock network falls by 0.33 mW against the
0.36 mW expected. The two new drivers of the gates are the difference, as
the specification left them out.

The workload power check (``make own-power-workload``) reads it so::

    sign-off power 96.81 mW: 64.95 mW summed over 451828 instances and 31.86 mW of configured macro_mw (0.00% apart)
    sign-off macro power 40.55 mW less 31.86 mW of macro_mw is 8.69 mW, against 8.69 mW in the macro rows
    workload power 64.95 mW: sign-off power 96.81 mW less 31.86 mW of configured macro_mw, with 64.95 mW in the instance rows (limit 85.0 mW)
    workload power check: PASS

Peak and IR
===========

With the gates the workload lies 31.7 mW under the peak of the IR budget, in
which BIST clocks every macro at the requirement's 2.0, 3.5 and 1.2 mW. The
configuration therefore sets power.macro_mw at 1.58, 2.75 and 0.95 mW a
macro, as the peak check asked (1.57, 2.74 and 0.94 left sign-off's power
0.03 mW under the peak in a trial). Sign-off's power and ir checks then
share one measurement at the peak:

=====================================  ================  ================
Figure                                 1.2 (signoff-8)   1.3 (signoff-11)
=====================================  ================  ================
sign-off power                         130.63 mW         96.81 mW
of which configured macro_mw           none              31.86 mW
peak (logic and the budget's macros)   97.0 mW           96.66 mW
static drop, VDD                       1.49%             0.95% (6.65 mV)
static drop, VSS                       1.26%             0.77% (5.40 mV)
drop at 1.25 x peak, worse rail        1.38%             1.19%
=====================================  ================  ================

The IR limit is 2.4% per rail at the peak. In 1.2 the workload stood above
the peak and the drop was measured there. In 1.3 it is measured at the peak
itself.

Macro clocks
============

The clock of each macro arrives within 3 ps of 1.2's at SS and FF, except
at five macros, which arrive 3.6 to 5.3 ps early. The tables come from the
macro clock check (``make own-macro-clocks``, functional mode, each layout's
own extraction), and the gate sizes from the tune stage.

==================================  ===========================  ===========================  ==========
Macro                               SS 1.2 / 1.3 (ps)            FF 1.2 / 1.3 (ps)            Gate
==================================  ===========================  ===========================  ==========
u_cov_buffer.u_factored_high.u_ram  352.0 / 352.8 (+0.8)         211.9 / 209.3 (-2.6)         ICGx4 R
u_cov_buffer.u_factored_low.u_ram   352.0 / 350.7 (-1.3)         211.9 / 208.1 (-3.8)         ICGx2 L
u_cov_buffer.u_raw_high.u_ram       349.9 / 352.4 (+2.5)         211.0 / 212.3 (+1.3)         ICGx5 L
u_cov_buffer.u_raw_low.u_ram        349.9 / 351.6 (+1.7)         211.0 / 211.7 (+0.7)         ICGx5 L
u_est_buffer.u_bank0_col0.u_ram     356.4 / 356.0 (-0.4)         209.7 / 210.4 (+0.7)         ICGx3 R
u_est_buffer.u_bank0_col1.u_ram     363.5 / 363.5 (0.0)          216.8 / 217.4 (+0.6)         ICGx4 R
u_est_buffer.u_bank0_col2.u_ram     349.9 / 348.9 (-1.0)         211.0 / 208.8 (-2.2)         ICGx5 R
u_est_buffer.u_bank1_col0.u_ram     360.3 / 358.2 (-2.1)         213.7 / 212.1 (-1.6)         ICGx5 R
u_est_buffer.u_bank1_col1.u_ram     363.7 / 363.8 (+0.1)         217.0 / 216.8 (-0.2)         ICGx3 R
u_est_buffer.u_bank1_col2.u_ram     353.8 / 349.8 (-4.0)         214.3 / 209.3 (-5.0)         ICGx5 R
u_est_buffer.u_bank2_col0.u_ram     348.4 / 349.5 (+1.1)         206.4 / 206.9 (+0.5)         ICGx1 L
u_est_buffer.u_bank2_col1.u_ram     355.7 / 358.6 (+2.9)         209.7 / 208.1 (-1.6)         ICGx1 R
u_est_buffer.u_bank2_col2.u_ram     352.3 / 350.7 (-1.6)         209.6 / 210.3 (+0.7)         ICGx5 R
u_est_buffer.u_bank3_col0.u_ram     347.8 / 348.1 (+0.3)         205.9 / 206.6 (+0.7)         ICGx2 L
u_est_buffer.u_bank3_col1.u_ram     355.3 / 353.5 (-1.8)         209.4 / 205.8 (-3.6)         ICGx1 R
u_est_buffer.u_bank3_col2.u_ram     352.9 / 352.5 (-0.4)         210.4 / 210.7 (+0.3)         ICGx5 R
u_mapping.u_beta_table.u_ram        347.9 / 342.8 (-5.1)         208.4 / 204.2 (-4.2)         ICGx5 R
u_mapping.u_curve_table.u_ram       347.1 / 341.8 (-5.3)         207.7 / 203.4 (-4.3)         ICGx5 R
==================================  ===========================  ===========================  ==========

The five early macros already have the slowest gate that fits their place
(the tune stage tries ICGx1 to ICGx5 in R and L). Their gates hang on nets
of the upper tree whose drivers are large (a BUFx16f for the two tables), so
the path through the gate is shorter than the tree's last two stages were,
and feeding them one stage lower would put them about a gate's delay (25 to
35 ps) late. An early
macro clock costs setup on the paths into the macro and gives hold there.
The input paths of these five keep at least 96.1 ps of setup at SS (the beta
table's) in the table below.

Paths through the macros
------------------------

Worst slack of each macro's read path (from its clock pin) and input pins, by
the flow's timer with each layout's own extraction in func mode
(``flow/macro_paths.tcl``):

==================================  ================  =================  ================
Macro                               Read setup SS     Input setup SS     Input hold FF
                                    1.2 / 1.3 (ps)    1.2 / 1.3 (ps)     1.2 / 1.3 (ps)
==================================  ================  =================  ================
u_cov_buffer.u_factored_high.u_ram  295.4 / 294.8     281.5 / 281.8      18.5 / 21.8
u_cov_buffer.u_factored_low.u_ram   294.5 / 295.7     252.3 / 247.2      17.1 / 22.6
u_cov_buffer.u_raw_high.u_ram       282.9 / 280.5     221.7 / 189.7      15.1 / 11.1
u_cov_buffer.u_raw_low.u_ram        283.8 / 282.2     80.7 / 83.7        15.5 / 12.7
u_est_buffer.u_bank0_col0.u_ram     305.4 / 314.7     258.8 / 249.3      20.2 / 14.2
u_est_buffer.u_bank0_col1.u_ram     289.2 / 289.4     194.7 / 184.1      22.0 / 15.0
u_est_buffer.u_bank0_col2.u_ram     295.4 / 296.3     263.7 / 268.2      20.5 / 23.7
u_est_buffer.u_bank1_col0.u_ram     287.5 / 298.4     244.1 / 229.8      19.9 / 12.9
u_est_buffer.u_bank1_col1.u_ram     285.0 / 284.9     183.1 / 170.5      24.2 / 27.6
u_est_buffer.u_bank1_col2.u_ram     308.3 / 313.2     274.8 / 279.4      20.2 / 28.2
u_est_buffer.u_bank2_col0.u_ram     308.4 / 307.4     238.1 / 225.7      21.0 / 16.9
u_est_buffer.u_bank2_col1.u_ram     302.2 / 299.3     232.0 / 225.7      21.5 / 26.3
u_est_buffer.u_bank2_col2.u_ram     313.9 / 315.4     191.9 / 188.7      20.1 / 24.2
u_est_buffer.u_bank3_col0.u_ram     306.6 / 306.3     241.4 / 238.9      20.4 / 14.4
u_est_buffer.u_bank3_col1.u_ram     301.5 / 303.3     244.0 / 232.6      25.6 / 33.1
u_est_buffer.u_bank3_col2.u_ram     311.5 / 311.8     208.8 / 206.7      22.1 / 23.4
u_mapping.u_beta_table.u_ram        303.8 / 308.9     101.3 / 96.1       20.5 / 22.6
u_mapping.u_curve_table.u_ram       313.6 / 318.9     223.5 / 218.5      20.5 / 22.7
==================================  ================  =================  ================

The input hold of five macros falls by 4 to 7 ps although their own clock
moved by less than 2 ps. The registers that drive them hang on leaves below
the old feeder nets, which lost the loads of the macro buffers when the gates
took those over. Those leaves now switch a few ps earlier, so their data
leaves earlier too. The worst, 11.1 ps at the raw covariance macro's inputs,
is above sign-off's worst hold of the block (10.2 ps).

Slack
=====

Worst slack in ps from sign-off's slack check, setup and hold, TNS 0
everywhere:

=========  ==============================  ==============================  ==============================
Mode       SS 1.2 / 1.3                    TT 1.2 / 1.3                    FF 1.2 / 1.3
=========  ==============================  ==============================  ==============================
func       21.7 / 21.2, 21.6 / 22.7        112.5 / 111.7, 15.6 / 16.5      159.0 / 158.8, 10.2 / 10.2
bist       21.7 / 21.2, 21.6 / 22.7        112.5 / 111.7, 15.6 / 16.5      159.0 / 158.8, 10.2 / 10.2
shift      4823.5 / 4823.5, 21.6 / 22.7    4885.7 / 4885.7, 15.6 / 16.5    4909.2 / 4909.2, 10.2 / 10.2
capture    4897.6 / 4897.6, 21.6 / 22.7    4922.0 / 4922.0, 15.6 / 16.5    4935.0 / 4935.0, 10.2 / 10.2
=========  ==============================  ==============================  ==============================

The worst setup path is still ``ind_ready`` to
``u_eval_filter.port_word[2]``, and the worst hold path at FF a scan-in of a
BIST collar (``u_est_buffer.skid_data[19]`` to ``u_bank0_col0``'s
``read_issued``). Setup at SS is 2.5 ps over the release's target of
+18.7 ps and hold at FF 2.2 ps over +8 ps. Sign-off's clocks check reads a
clk register skew of 31.7 ps at SS and the port registers within 20.1 ps of
the mean.

Clock-path slew
===============

Worst slew of each group of clock pins, inputs and outputs alike, from the
clock slew check with the wires (``flow/clock_slew_groups.py``). The figures
are the same in every mode.

======================  ======================  ======================
Pins                    1.2 SS / TT / FF (ps)   1.3 SS / TT / FF (ps)
======================  ======================  ======================
register clock pins     43.5 / 30.7 / 24.7      43.5 / 30.7 / 24.7
SRAM clock pins         37.1 / 25.8 / 20.0      37.0 / 25.7 / 19.9
clock gates             47.7 / 44.3 / 43.3      47.7 / 44.3 / 43.3
SRAM clock gates        none                    43.7 / 35.3 / 33.0
port buffers            48.1 / 32.1 / 23.7      48.1 / 32.1 / 23.7
clk tree buffers        49.7 / 46.3 / 45.1      49.7 / 46.3 / 45.1
SRAM clock buffers      53.6 / 41.5 / 36.1      48.6 / 33.2 / 25.0
ring_clk tree           38.1 / 25.0 / 19.5      38.1 / 25.0 / 19.5
tck tree                23.3 / 19.2 / 17.6      23.3 / 19.2 / 17.6
pins over 55 ps         0 / 0 / 0               0 / 0 / 0
======================  ======================  ======================

Every pin of the SRAM clock paths (the nets that feed the gates, the gates,
the BUFx8s and the macro pins) reads under 50 ps at SS. The slowest is the
output of ``clkbuf_sram17081`` (bank 2 column 0's BUFx8) at 48.6 ps, which
its 25 fF macro pin sets and which was the same in 1.2. The input of
``clkbuf_sram17079``, 53.6 ps in 1.2, now reads 16 to 44 ps like the other
BUFx8 inputs, because a gate beside it drives it. On the nets that feed the
gates the worst pin is the bank 1 column 1 gate's clock pin at 42.1 ps, on
the net of ``clkbuf_6_18_0_clk_gates``, which feeds six estimate gates.

The ECO
=======

The stages ran at 8 threads in about five minutes from the start database
to GDS. The gate stage added 18 gates and 2 drivers. Six nets of the upper
tree feed the gates, and two of them (``clknet_6_18_0_clk``, a BUFx6f, with
six gates across banks 0 to 3, and ``clknet_5_0_0_clk`` with two) read 76
and 62 ps at SS on placement estimates with the gates on them, so their
gates got drivers of their own. Repair added 7 hold buffers, and the tune
stage resized 6 gates on the routed wires. The router's markers are the
start layout's 552 at the notch pins, none new.

Sign-off's frozen check against the rebuilt 1.2 layout, with no exception:

==================  ========  ===================================================
Figure              Value     Note
==================  ========  ===================================================
cells_added         27        18 clock gates, 2 drivers of gates, 7 hold buffers
cells_removed       0
cells_resized       0
cells_moved         0
nets_rerouted       89        of 114,049 (0.08%)
==================  ========  ===================================================

Ports, pins, pin order, outline and placement were kept. Sign-off's equiv
check compares the routed netlist with the reference that
``flow/eco/reference_netlist.py`` builds (the synthesized 1.1 netlist that the
layout derives from, with the 18 gates as synthesis of the 1.3 RTL maps
them), and its rtl check with the 1.3 RTL. Both pass, and ``make equiv``
proves the routed netlist equal to the 1.3 RTL.

Other figures of 1.3: SLVT 22.73% of the routed cells, utilization 63.61%
of the frozen L core at the start and 70.81% routed, the outline of 1.0, 16
chains of 952 or 953 flops with 2 lockups and one hop of 31.8 um, shift
clean on every chain, BIST pass and the stuck macro found and IDCODE
32'h1C5A1001 on the routed netlist, bench 11 runs, mutants 29 of 30 and 17
of 20, coverage 99.9% of lines and 99.8% of branches, DRC clean on the run's
draw.

The fresh layout
================

A fresh ``make route`` of the 1.3 RTL with the new clock-tree stage (run
record "Clock tree of a fresh 1.3 layout", not a release) gives, beside the
ECO's layout:

=================================  ====================  ==================
Figure                             ECO (signoff-11)      fresh layout
=================================  ====================  ==================
workload power                     64.95 mW              64.88 mW
macros                             8.69 mW               8.69 mW
setup at SS, func and bist         +21.2 ps (sign-off)   +10.3 ps (flow)
hold at FF                         +10.2 ps (sign-off)   +10.8 ps (flow)
worst clock-path slew at SS        49.7 ps               49.1 ps
worst SRAM clock-path pin at SS    48.6 ps               49.1 ps
=================================  ====================  ==================

The fresh layout's slacks are the flow's own, whose bist figures read about
6 ps low at SS (run record "Timer gap in bist at SS"), and it had no sign-off
run of its timing.

What failed on the way
======================

* The first gate stage let the detailed placer place the gates. The rows
  around the covariance macros are full (no free site within 5 um of their
  BUFx8s), so it put four gates 26 to 67 um away, where an ICGx1 read 76 to
  170 ps at its BUFx8 on placement estimates. The stage now finds a free gap
  itself, near the BUFx8 and on the way from the feeding net's driver, and a
  gate more than 12 um away starts as an ICGx5.
* With the gates on their nets, ``clknet_6_18_0_clk`` read 76 ps and
  ``clknet_5_0_0_clk`` 62 ps at SS, which the new drivers mended.
* Sized on placement estimates, the macros' clocks came out up to 7.9 ps from
  1.2's once routed. The tune stage resizes the gates on the extracted wires.
  Its first version read both corners in one session, where the arrival of a
  pin was the worse corner's whatever scene was named, and every macro read
  140 ps off. It now measures one corner a session.
* Sign-off's equiv check against a fresh synthesis of the 1.3 RTL failed on
  ``u_mapping.mantissa[0]``. The two syntheses keep different ones of two
  bits that reach no register, and the check paired the layout's bit 0 with
  the new netlist's bit 1 through a shared net name. With that net renamed in
  a copy of the layout, the check left ``u_mapping.log_b_product[10:14]``
  undecided, because the new synthesis builds the mapping unit's multipliers
  differently. Against the reference netlist it passes in about a minute.
* ``make equiv`` with the 1.3 synthesis' stages as hints gave no answer in
  798 s. With those of the 1.1 synthesis, whose cells the netlist keeps, it
  proved equivalence in 30 s.
* The workload power check first took macro_mw off each macro's row of the
  power report. Sign-off adds it to its figures and not to the rows, so the
  check now takes it off the run's power and holds the rows' sum to the
  difference.
* macro_mw of 1.57, 2.74 and 0.94 mW left sign-off's power 0.03 mW under the
  peak, so the configuration takes the 1.58, 2.75 and 0.95 that the peak
  check then asked.
* The mutant proofs stopped at mutant 91, whose harness found a gated clock
  at the beta table. It now takes a gated macro's enable for its clock.
* In signoff-10 the TAP sequence and the scan shift on the routed netlist did
  not build, since the netlist models had only the ICGx1 R gate and the tune
  stage had chosen other sizes. With models of every size both pass, and
  signoff-11 was run again from a clean clone.

What was not checked
====================

* The SRAM views are typical only, so the macros' power, their timing at SS
  and FF and the drop are estimates.
* The power of the gates' own enable nets and of the read data held by a
  gated macro were not modelled beyond sign-off's activity.
* The expected figures rest on the workload's steady window. Power outside
  it and in the other bench programs was not measured.
* The drop was computed at the peak as the IR budget defines it, with macro
  power spread by sign-off over the macros' cells. A BIST run's own activity
  was not measured.
* The five early macro clocks were left early (Macro clocks).
* The DRC deck checks sampled windows. The run's draw and five further
  draws on this layout (``runs/runs.rst``) cover 272 of the 461 windows with
  layout, and 20 of the 152 that are mostly SRAM macro.
