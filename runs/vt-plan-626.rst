=================
Vt plan at 626 ps
=================

At 626 ps the 1.5 RTL, synthesized unit by unit, read 34.49% SLVT after the
clock trees (run record "Timing trial at 626 ps"), against the specification's
limit of 35% at sign-off, with routing and the hold ECO still to come. The
specification, Release 2.0, plans the Vt mix as the grade's tightest budget:
32% after the trees, the units with slack to spare kept off SLVT, the layout
repair's swaps recovered after each stage, and each unit's share reported.
This record gives the cause, the change to the flow and the figures before
and after.

Every layout here was made with ``make synth floorplan place stitch`` and
``flock /var/cache/heavy.lock make cts``, each with ``CLK_PERIOD=626
NUM_THREADS=4``, the baseline and vt-plan-626 from empty build folders. The
baseline (vt-base-626) ran at ``fcd115d`` and repeats the trial's figures
exactly. The Vt plan ran at ``9e4d386`` (vt-plan-626) and, with the faster
recovery, at ``359ce3b`` (vt-plan2-626), which took the synthesis and
floorplan of vt-plan-626 (its change does not touch them) and went on with
``flock /var/cache/heavy.lock make route`` through routing and the hold ECO.
Figures are the flow's own timer, with estimated wires up to the tree and
extracted ones after the hold ECO, setup at SS (20 ps uncertainty, 5% derates)
and hold at FF. No run got a sign-off.

The cause
=========

Synthesis leaves SLVT on a quarter of the cells, and the layout tool's setup
repair adds more at every stage. It swaps a cell to SLVT wherever that is
the cheapest gain, on every path that misses, and no step ever swaps one back
once the path has slack again. The baseline's shares by unit show it:

=============  ===========  ===========  ===========
Unit           synthesis    placement    clock trees
=============  ===========  ===========  ===========
lane 0         38.4%        52.1%        53.5%
lane 1         38.4%        50.0%        51.9%
lane 2         38.4%        50.2%        53.0%
cov unit       (with buf)   39.1%        47.1%
cov buffer     18.6%        2.3%         2.0%
mapping        30.8%        40.2%        39.6%
eval filter    16.3%        13.3%        23.6%
dispatcher     2.1%         4.2%         5.3%
est buffer     2.0%         2.9%         3.1%
reg file       8.3%         0.7%         0.7%
mbist          22.1%        9.0%         8.1%
all cells      26.4%        33.7%        34.5%
=============  ===========  ===========  ===========

Synthesis flattens the covariance unit into its buffer and names only its
registers, so its synthesis share is in the buffer's row. In layout a cell
counts for the unit of the nearest register or named cell that it drives,
which places the layout tool's own cells and the covariance unit's logic.
Placement took half of each lane's cells to SLVT, and the lanes held most of
their slack in paths that never came near the limit: the recovery below gave
back 5,000 to 5,100 SLVT cells a lane after the tree (vt-plan2-626) with every
lane path still at +10 ps or more.

The fix
=======

Synthesis. The synthesis tool bars library cells for the whole design only,
so the synthesis script now writes the SLVT cells of the estimate buffer, the
dispatcher, the register file, the ring node, the TAP and the BIST controller
as their LVT twins, which have the same pins and footprint. That moves 558
cells at 626 ps and takes the synthesized share from 26.4% to 25.8%. The
covariance buffer's logic can't be told from the covariance unit's there, so
its recovery waits for placement. The unit table of synthesis now gives
each unit's SLVT count and share.

Recovery after each repair stage. ``flow/vt_recovery.tcl`` is sourced by
``flow/common.tcl``, and placement, the tree stage and the hold ECO call its
``recover_vt`` after their repair and before their timing reports (the hold
ECO, which saved its database before extraction, saves it and its netlist
again). It first swaps every SLVT cell of the units with slack to spare
(estimate and covariance buffers, dispatcher, register file, ring node, TAP,
BIST) to LVT, then every other SLVT cell whose paths keep at least 15 ps of
setup (the +10 ps aim and about one swap's cost), in twenty batches drawn at
random with a fixed seed. Each batch is judged on the slacks before it, then
every scene is timed and the swaps kept so far are read again, until none
fails. A swap is undone where a path through the cell falls under +10 ps at SS
and below where it stood, or hold under +8 ps at FF and below where it stood.
Cells on a clock net or under dont_touch are left alone. A swap keeps
footprint and pins, so placement and wires stay. Each stage writes
``vt_units.txt`` beside its timing, with each unit's SLVT cells after the
repair and after the recovery, and the total.

Three things had to be learnt on the placed database. Cells of one path
swapped together can take it far under the aim, so the batches are drawn at
random rather than in slack order, and a path gives up only the slack it has.
A swap can slow a path that it is not on: undoing one gives back its input
capacitance, and the layout tool's timer slows a gate whose inputs switch
together (the timer gap of bist in the run record "Timer gap in bist at SS"),
so a side input that arrives later costs the path beside it. On the baseline's
placed database, the first version checked only the current batch and left
func at +7.3 ps and bist at +3.9 ps, from +14.1 and +5.0 ps. With every kept
swap checked after each batch func stayed at +10.0 ps but bist still fell to
+4.4 ps. The last step therefore reads the worst path of each scene that fell
under its floor and undoes the swapped cells on its nets and up to four gates
before it, which holds bist at its starting +5.0 ps. And reading slacks pin
by pin between swaps retimes the design at each read: that version (at
``9e4d386``, run vt-plan-626) took 105 s at placement and about 9 minutes in
the tree stage, which times eight scenes. Reading a whole batch before its
swaps and reading again between batches only the swaps within 20 ps of a limit
(``359ce3b``, run vt-plan2-626) takes 34 s on the same placement and recovers
more (14.78% SLVT left against 15.69%), since it is the swaps undone that
keep SLVT. The recovery at placement gives the same result in two runs of each
version.

Results
=======

``make`` prints the recovery's line for each stage, for instance after the
hold ECO of vt-plan2-626::

    vt: eco, 14716 cells to LVT, 11154 swaps undone, 1 SLVT cells left alone (fixed or clock),
    func_ss setup 11.0 to 10.0 hold 20.1 to 20.1, func_ff setup 131.7 to 129.5 hold 8.1 to 8.1, ...

===========================================  ===============  ================  ================
Figure at 626 ps                             vt-base-626      vt-plan-626       vt-plan2-626
===========================================  ===============  ================  ================
Synthesized cells, SLVT share                87,044, 26.4%    87,044, 25.8%     87,044, 25.8%
Placed cells                                 91,350           91,528            91,528
SLVT after placement's repair, after all     33.71%, --       34.38%, 15.49%    34.38%, 14.21%
Setup at SS after placement, func / bist     +14.1 / +5.0 ps  +10.0 / +6.9 ps   +10.0 / +7.0 ps
Cells after the tree                         101,793          101,671           103,789
SLVT after the tree's repair, after all      34.49%, --       33.71%, 16.30%    32.37%, 13.66%
Setup at SS after the tree, func / bist      +7.9 / +7.9 ps   +10.1 / +10.1 ps  +10.1 / +10.1 ps
Hold at FF after the tree, every mode        +10.0 ps         +10.0 ps          +10.0 ps
Utilization at the start, after the tree     63.22%, 70.43%   63.22%, 70.46%    63.22%, 71.02%
Tree's setup repair, resized and buffers     73,144, 2,143    66,408, 900       81,617, 1,966
Tree stage's hold buffers                    7,762            8,718             8,697
Tree stage from balanced tree to its end     2 min 40 s       11 min 35 s       3 min 43 s
SLVT after routing's repair                  --               --                27.40%
SLVT after the hold ECO and recovery         --               --                13.48%
Setup at SS after the hold ECO, func / bist  --               --                +10.0 / +10.0 ps
Hold at FF after the hold ECO, every mode    --               --                +8.1 ps
Utilization after the hold ECO               --               --                71.33%
===========================================  ===============  ================  ================

The share after the trees is 13.66% (vt-plan2-626), against the aim of 32%,
and 13.48% after the hold ECO, against the limit of 35%. The SLVT check
passes on each DEF (``checks/slvt_util.py``: 103,789 cells and 14,174 SLVT
after the tree, 105,719 and 14,246 after the hold ECO). The routed netlist
holds the same 14,246 SLVT cells, so the hold ECO's second save took the
swaps. The shares by unit of vt-plan2-626, from ``cts/vt_units.txt`` and
``route/vt_units.txt``, with the cells that each repair had left SLVT:

=============  ========  ==============  ======  ========  ==============  ======  ========
Unit           cells     tree's repair   tree    share     hold ECO's      after   share
                                                           start
=============  ========  ==============  ======  ========  ==============  ======  ========
lane 0         17,424    8,702           3,717   21.33%    7,302           3,614   20.45%
lane 1         16,647    7,845           3,494   20.99%    6,684           3,513   20.66%
lane 2         16,804    8,184           3,630   21.60%    6,918           3,594   21.24%
cov unit       10,420    4,570           1,713   16.44%    4,621           1,921   18.38%
mapping        6,758     2,788           1,234   18.26%    2,427           1,219   18.03%
eval filter    3,432     737             227     6.61%     671             226     6.59%
cov buffer     10,563    180             86      0.81%     107             74      0.68%
dispatcher     1,395     81              35      2.51%     45              32      2.24%
est buffer     15,051    458             37      0.25%     162             51      0.32%
reg file       3,522     26              0       0.00%     12              1       0.03%
TAP            220       1               1       0.45%     1               1       0.45%
ring node      219       0               0       0.00%     0               0       0.00%
mbist          175       15              0       0.00%     12              0       0.00%
top            1,159     6               0       0.00%     0               0       0.00%
all cells      103,789   33,593          14,174  13.66%    28,962          14,246  13.48%
=============  ========  ==============  ======  ========  ==============  ======  ========

(The cell counts are those after the tree; after the hold ECO there are
105,719.) The units with slack to spare keep 159 SLVT cells after the tree
and after the hold ECO, on paths that the swap would take under the aim.
On the placed database the 29 left in the estimate buffer lie on one path at
+38 ps, which swapped one cell at a time fell under 0 at the seventh cell and
to -54 ps at the thirteenth.

Routing's own repair has no recovery after it, and it took the share from
13.66% to 27.40%: at global route the recovered paths sat at +0.2 ps, and
the repair resized 28,620 cells to bring them back toward its margin. The
hold ECO's recovery took the share down again. A stage that repairs without
a recovery after it can thus give back most of the plan's room, which is
worth knowing for any repair added later.

The setup figures are the flow's worst at the stage. The recovery spends each
path's slack down to the aim, so the classes that had margin now sit near it.
From ``make path-classes`` (``CLASSES_TREE=1`` after the tree, and with the
hold ECO's SPEF after it), in ps, func and then bist where they differ:

=========================  ===============  ===============  ===============  ===============  ===============
Class                      base, placed     plan2, placed    base, tree       plan2, tree      plan2, hold ECO
=========================  ===============  ===============  ===============  ===============  ===============
bank read                  +108.2           +100.7           +102.9           +45.0            +57.2
lane multipliers           +14.1            +10.0            +7.9             +10.1            +10.0
lane reciprocals           +26.2            +10.1            +8.1             +10.1            +10.0
covariance unit            +42.1 / +5.0     +11.7 / +7.0     +33.8 / +10.0    +11.3 / +10.2    +10.9 / +10.5
mapping                    +16.6            +10.1            +14.4            +10.3 / +10.1    +10.1
evaluation filter          +26.0 / +22.4    +12.0 / +10.3    +22.8 / +21.3    +11.7 / +10.7    +10.4
dispatcher                 +40.0 / +44.7    +23.9 / +26.6    +29.0            +13.5 / +19.3    +13.7 / +24.2
macro inputs               +161.0 / +140.8  +144.7 / +135.8  +41.6 / +49.2    +68.3 / +32.6    +62.9 / +77.8
ind_ready                  +79.4 / +79.3    +58.9 / +58.7    +17.7 / +17.6    +10.5 / +10.3    +12.1 / +11.8
ind_data and ind_valid     +80.8            +75.3            +47.0            +49.7            +60.9
est_tready and cov_tready  +106.5           +45.8            +75.1            +26.7            +59.1
stream inputs              +75.2            +72.0            +62.5            +35.1            +63.1
=========================  ===============  ===============  ===============  ===============  ===============

No class misses at any stage. The lanes read +10.1 ps after the tree, where
the baseline read +7.9 and +8.1 ps (``make unit-slack UNIT_SLACK_STAGE=cts``
on vt-plan-626: +10.2, +10.1 and +10.1 ps in func, against +15.1, +7.9 and
+12.4 ps). They gained it from a tree repair that started with more LVT and
ended at +11.1 ps before the recovery, not from SLVT: each lane ends the tree
with 5,000 to 5,100 SLVT cells fewer than in the baseline. ind_ready, the
first closure item, now sits at the aim (+10.5 ps after the tree, +12.1 ps
after the hold ECO) where it had +17.7 ps, so its margin is the aim's and no
more.

The cost is in run time and area. The recovery takes about half a minute at
placement and one to two minutes in the tree stage in vt-plan2-626. The first
version took 105 s and about 9 minutes, all of the tree's under the heavy
lock. The tree stage of vt-plan2-626 put in about 250 um2 more than the
baseline's, and the utilization after the tree is 71.02% against 70.43%, with
no message of packed rows from the hold repair. vt-plan-626, from a placement
with a little more SLVT, reached 70.46%, so the area seems to follow the
draw of the tree's repair more than the plan, which was not looked into
further.

What was not checked
====================

The baseline and vt-plan-626 stop at the tree, so the hold ECO's recovery was
seen on one layout only, and no baseline after routing was made here to
compare. Sign-off's timer, ``make route-check``, the router's markers after
the swaps (the LVT and SLVT views differ only in their implant layers, and the
router's report, written before the recovery, has 552 markers as in the
earlier fresh layouts), the equivalence of the routed netlist, clock-path
slew, the chains beyond the stitch stage's own report, power and IR were not
measured. Each figure rests on one placement at 4 threads. ``make equiv``
proves the synthesized netlist of vt-plan2-626, with its 558 swapped cells,
equal to the RTL (``EQUIVALENT (exit 0), 67 s``).
