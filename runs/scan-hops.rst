==========================
Scan hops across the neck
==========================

The chain check on the signed-off layout (run signoff-2) listed five hops
over 30 um::

    hops_over_30_um 5
      chain 13: 88.9 um from u_cov_buffer.pin_data[10]$_DFF_P_ to u_cov_buffer.factor_data[5]$_DFFE_PP_, arm to band
      chain 1: 48.4 um from u_mapping.u_beta_table.u_collar.check_data[12]$_DFFE_PP_ to u_mapping.u_curve_table.u_collar.read_expected$_DFF_P_, band
      chain 1: 48.3 um from u_mapping.u_curve_table.u_collar.check_data[8]$_DFFE_PP_ to u_mapping.point[0]$_DFFE_PP_, band
      chain 0: 32.8 um from u_mapping.log_beta[6]$_DFFE_PP_ to u_mapping.access_data[7]$_DFFE_PP_, band
      chain 4: 30.5 um from u_regfile.cfg[45]$_SDFFE_PP0P_ to u_regfile.tbl_rdata_reg[12]$_SDFFE_PP0P_, band

Only the first crosses the L's neck. ``pin_data[10]`` is a covariance input
register in the arm just west of the inner corner, at (158.2, 124.3) um, and
``factor_data[5]`` lies below the factored covariance macro at
(158.1, 35.5) um. The factored pair reaches 1.9 um west of the inner corner,
so the serpentine's column at x = 157.3 to 160.1 um held flops in the arm
above the macro and in the band below it, with nothing between them. The
column ran straight over the 84 um macro. The three mapping hops lie in the
south-west, where the columns over the beta and curve macros only hold flops
above them, and the column directions left a turn at the macros' height. The
register file hop is where the ring_clk flops are spliced into the clk path,
and its lockup latch sits halfway.

Fix
===

The stitch stage now cuts the arm's columns 8 um below its lowest macro (at
y = 109.86 um) and visits them from east to west, and then the band's columns
from west to east. The path therefore passes from the arm to the band once,
at the west edge (chain 3, position 730 to 731, 0.4 um), and the strip above
the factored macro is entered and left from the arm. The arm's strip below
the estimate array keeps the pin channels joined, because a cut at the inner
corner's height left each channel on its own and gave two 45 um hops between
them in a trial. Chain lengths (eleven of 951, five of 950), the two lockup
latches and the chain order file's format are unchanged.

The after run used the netlist of signoff-2 and redid floorplan, placement,
stitching, clock tree and routing in a separate build folder with commit
``a8008f4``. The floorplan came out with the same DIEAREA and rows and a
placed DEF identical to that of signoff-2, so only the chain order differs.
It reports::

    stitch: 2 lockup latches, 1 hops over 30 um, longest 30.5 um, 27783 um from flop to flop
      chain 7: 30.5 um from u_regfile.tbl_rdata_reg[12]$_SDFFE_PP0P_ to u_regfile.cfg[45]$_SDFFE_PP0P_, band

Hold in shift
=============

The slacks below are shift hold at FF on the SI pin of the hop's second flop,
from the layout tool's timer with the FF libraries and
``constraints/rlm_shift.sdc`` (``report_checks -path_delay min -to
<flop>/SI``). Before, they were read on the routed database of signoff-2 with
sign-off's FF parasitics and with the route stage's own extraction. After,
only the route stage's extraction exists. On a lockup hop the leg from the
launching flop into the latch's D pin is given as well. The measuring script
is not committed.

=====  ========================================  ======  ===============  ================
Chain  Hop, before                               Length  Hold, sign-off   Hold, route
                                                 (um)    parasitics (ps)  extraction (ps)
=====  ========================================  ======  ===============  ================
13     pin_data[10] to factor_data[5]            88.9    +61.6            +66.1
1      beta check_data[12] to curve              48.4    +30.9            +30.4
       read_expected
1      curve check_data[8] to point[0]           48.3    +21.7            +22.3
0      log_beta[6] to access_data[7]             32.8    +22.3            +23.1
4      cfg[45] to tbl_rdata_reg[12], lockup      30.5    +4,989.8 (latch  +4,988.9 (latch
                                                         D +28.5)         D +29.4)
=====  ========================================  ======  ===============  ================

=====  ========================================  ======  ================
Chain  The same flops, after                     Length  Hold, route
                                                 (um)    extraction (ps)
=====  ========================================  ======  ================
13     factor_data[27] to factor_data[5]         1.3     +10.1
5      low_value[2] to curve read_expected       2.1     +12.8
4      next_point[1] to point[0]                 1.2     +17.8
4      access_data[9] to access_data[7]          1.2     +18.9
7      tbl_rdata_reg[12] to cfg[45], lockup      30.5    +4,992.9 (latch
                                                         D +25.4)
=====  ========================================  ======  ================

None of the long hops was near failing hold. Their wire delay and the
inverter pair that repair put on the 88.9 um hop add to the data path, so
they had more slack than the short hops around them, although the capture
clock at ``factor_data[5]`` arrives 24.9 ps after the launch at
``pin_data[10]``. The risk that the hops carried was the spread of the tree
between distant leaves, which on this tree stayed small. The lockup hop
stands. Its latch holds the bit for half of the 10 ns shift period. The
ring_clk flops sit together in the register file and are ordered on their
own, so one end of their run meets the clk path 30.5 um away.

The routed layout of the after run meets every scene at both corners
(route stage, extracted wires):

===========================  ==================  ==================
Figure                       signoff-2 layout    After
===========================  ==================  ==================
func / bist setup SS (ps)    +8.6 / +1.9         +5.9 / +2.4
shift hold FF (ps)           +8.4                +5.5
Hops over 30 um              5                   1
Longest hop (um)             88.9                30.5
Flop to flop wire (um)       27,842              27,783
Router markers               552                 552
===========================  ==================  ==================

The worst shift hold at FF is now a 1.3 um hop inside the covariance buffer
(``unit_in_entry[173]`` to the raw macro collar's ``check_data[55]``), above
the 5 ps margin of hold repair. The 552 router markers are the notch pin
markers already listed as open. The shift simulation passed on every chain
of the stitched and of the routed netlist, and the chain check passed on
both.

Not run on the new order: the whole sign-off, the early sign-off, and the
slack check with sign-off's own extraction, so the hold figures of the after
run rest on the route stage's extraction alone.
