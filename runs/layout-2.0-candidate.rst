===================================
2.0 layout with the grade's changes
===================================

The first 2.0 layout (run record "First 2.0 layout at 626 ps") met the
clock in sign-off, but with SLVT at 34.08% against 35%, the tree 36 ps
deeper than at 678 ps, a hold buffer on ind_ready's shared branch and the
macro inputs padded after the BIST mux. Three changes of the flow answer
those, each with its own run record: "Ports and hold padding at 626 ps",
"Vt plan at 626 ps" and "Clock tree at 626 ps". Here they meet in one
layout, which the whole sign-off then judged.

.. image:: layout-2.0-routed.png
   :width: 360
   :alt: routed 2.0 layout, the L outline of 1.5 with the estimate banks in the north-west arm and the covariance macros under the notch

What was run
============

Three layouts from empty build folders, each ``make synth floorplan place
stitch cts route route-check gds``, the tree and routing under the
heavy-job lock:

* cand-A at ``8060e4a`` with 8 threads: the three changes, the tree built
  without timing the data paths.
* cand-B with 4 threads: the files of ``8060e4a`` with the line that builds
  the tree without timing taken out of the tree builder's hook, which
  ``3d01f4a`` then committed.
* cand-8 at ``3d01f4a`` with 8 threads, the head's flow. Its routed DEF is
  byte for byte that of cand-B.

Then the whole sign-off of ``3d01f4a`` on cand-B (run signoff-18, ``signoff
run signoff/rlm.toml -j 6 -D build=...``, 47.5 minutes beside the cand-8
build; excerpt ``runs/signoff/signoff-18.txt``), and on cand-8 the project's
own checks, ``make path-classes`` and ``make macro-legs`` with the routed
database and its SPEF, ``make unit-slack`` and ``make equiv`` of the routed
netlist.

The tree builder
================

Built without timing the data paths, the tree of cand-A reached the SRAM
clock gates through a BUFx16f feeder that drives four of them along an
estimate column, and the routed SRAM clock paths read 52.0 ps at SS
against their 50 ps limit (``make own-macro-clocks``). With the builder
timing the data paths, cand-B read 49.1 ps, its hold came out at +8.7 ps
against +8.1 ps and its SLVT at 12.77% against 13.35%. So the builder times
the data paths again (``3d01f4a``), and the cause of the 36 ps stays in the
hook's comment. The port-buffer root and the lanes' gate feed stay.

Figures
=======

==============================  ===============  ===============  ==================
Figure                          base-2.0         cand-A           cand-B, cand-8
==============================  ===============  ===============  ==================
Flow: setup at SS (ps)          +11.3            +10.0            +10.0
Flow: hold at FF (ps)           +8.4             +8.1             +8.7
SLVT of the routed cells        34.08%           13.35%           12.77%
SRAM clock paths at SS          49.5 ps          52.0 ps (fails)  49.1 ps
Sign-off: setup at SS (ps)      +17.2            --               +12.7 (func, bist)
Sign-off: hold at FF (ps)       +7.9             --               +8.0 (every mode)
Sign-off: clk latency at SS     353.8 ps         --               336.1 ps
Sign-off: power, drop           102.52 mW        --               103.98 mW, 1.02%
Sign-off verdict                FAIL, 4 checks   --               FAIL, record only
==============================  ===============  ===============  ==================

signoff-18 passed 29 checks, the lock, the bench (17 items, at 678 ps),
coverage (99.91% and 99.83%), mutants (28 of 30, 17 of 20), frozen, the
crossings, slack, clocks, power, IR, DRC, LVS and routing among them. It
failed only the record, whose figures are those of release 1.5 (period
0.678 ns, power 96.82 mW, 88,990 synthesized cells) and which the release
run renews with ``--record``.

The SLVT share by unit of cand-8, after each stage's recovery:

===========  =========  ==========  ======
Unit         Placement  Clock tree  Routed
===========  =========  ==========  ======
lane 0       22.55%     21.10%      19.54%
cov unit     22.50%     17.24%      17.57%
mapping      20.19%     16.64%      17.31%
eval filter  4.70%      7.75%       6.61%
est buffer   0.41%      0.63%       0.59%
whole block  15.62%     13.68%      12.77%
===========  =========  ==========  ======

Worst setup at SS by class on cand-8, routed with its SPEF (``make
path-classes``): lane multipliers +10.0, reciprocals +10.3, mapping +10.2,
covariance unit +12.9 / +10.1, evaluation filter +10.8 / +12.1, ind_ready
+11.5 / +11.1, dispatcher +18.2 / +12.5, stream inputs +37.2, macro inputs
+142.1 / +38.5, bank read +73.1, ind_data and ind_valid +70.5, est_tready
and cov_tready +93.7 ps. The Vt recovery spends every class down to about
the +10 ps aim, and sign-off reads 2.7 ps more at the worst.

ind_ready's 28 word registers each carry one hold buffer of their own and
none shares a branch. Every bit reads +11.5 to +22.5 ps of setup at SS and
+25.9 to +33.5 ps of hold at FF, ind_valid +32.5 and +27.4 ps. Its budget
at SS is 266.0 ps less 16.0 of setup, 24.5 of late derate on the mean and
23.7 of early derate on the register's clock and the register's 4.5 ps
offset, 197.3 ps for a path of 185.8 ps.

All 1,524 macro input pins hold at least +6 ps at FF on both legs of their
BIST mux (``make macro-legs``, 0 legs under the floor), the collars' data
legs with no buffer after the mux.

Own checks on cand-8, all passing: IDCODE 32'h3C5A1001 and STATUS [15:12] =
3 on the routed netlist, BIST passing and the stuck macro found; the 16
chains (952 or 951 flops, 2 lockups, longest hop 25.8 um) shifting clean;
every cell within 22.30 um of a complete spare group; clock-path slew and
the SRAM clock paths (49.1 ps at SS, 32.3 at FF); the peak power check
(sign-off power 103.98 mW covers the 103.87 mW peak by 0.11 mW, drop 1.28%
at 1.25 times the peak); the workload's own power 69.30 mW, against 64.96 mW
in release 1.5; the floorplan check (starting utilization 63.22%, 70.85%
after routing) and the chain check. The equivalence checker proved the
routed netlist equal to the RTL in 66 s.

Closing run
===========

``make signoff SIGNOFF_ARGS=--record NUM_THREADS=8`` in a clean clone of
``0f8f750`` with an empty build folder (run signoff-19, 66 minutes, 22.3 GB
at most). It rebuilt releases 1.0 to 1.5 from their commits, each equal to
its digest, laid out 2.0 with a routed DEF byte for byte that of cand-8,
and gave ``SIGNOFF PASS`` with 28 checks passing. The lock was not compared,
since the clone has no lock beside it, and the record was written, not
compared: ``runs/signoff.csv`` now holds 2.0's figures (period 0.626 ns,
setup +12.7 ps, hold +8.0 ps, 103.98 mW, 87,044 synthesized cells). The own
checks that followed all passed: SLVT and utilization, spare reach, clock
and SRAM clock slew, the TAP sequence with BIST and the stuck macro, the
four-state check on the routed netlist, peak and workload power, the scan
shift and the chains. Its excerpt is ``runs/signoff/signoff-19.txt``.

The release run, ``signoff run signoff/rlm.toml --release -j 8`` in the
working tree at ``614eb22`` on the closing run's build (run signoff-20, 37
minutes), passed 30 checks with the lock compared and the record of
signoff-19 met (excerpt ``runs/signoff/signoff-20.txt``).

Open
====

* The hand-off views with their read-back, and the integration notes' 2.0
  tables.
* Hold at FF is +8.0 ps in sign-off, at the aim with nothing to spare, and
  the recovery leaves most classes within 3 ps of the setup aim.
* The SRAM clock paths meet 50 ps by 0.9 ps.
* The integration notes still give 1.5's tables. Measured their way on
  cand-B with signoff-18's parasitics (``flow/integration_tables.py`` into a
  scratch folder), clk's register pins have a mean arrival of 335.2 ps at SS
  behind a 16.7 ps port driver, so the insertion delay that the chip
  balances against is 318.5 ps, 35.9 ps more than 1.x's 282.6 ps, with the
  port registers' mean at 336.4 ps. At FF the mean is 198.1 ps (181.3 ps in
  1.x).
