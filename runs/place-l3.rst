==========================
Placement at LANES = 3
==========================

The first placement (place-l3-noslvt) used the synthesized netlist without
SLVT. It missed by 372 ps in func. The worst path ran from
``u_eval_filter.step_carrier`` to ``u_eval_filter.symbol_count``, a 16-bit
period compare that synthesis had built as a ripple of full adders, and the
lanes' Gram multipliers followed at -255 ps::

    u_eval_filter.step_carrier[0]  ->  u_eval_filter.symbol_count[2][2]   -371.94
    g_lane[2].u_lane.gram_b[3][11] ->  g_gram[3].u_mul.product_high[25]   -261.75

With SLVT allowed in synthesis and in the repairs after
placement (flops and clock cells stay LVT), the compare and the multipliers met
at the synthesis estimate, and the placed block (place-l3) meets 678 ps with
5% derates and 20 ps uncertainty:

======  ==================  ==================
Mode    WNS before / after  TNS before / after
======  ==================  ==================
func    -371.9 / +15.6 ps   -227,313 / 0 ps
bist    -261.7 / +8.7 ps    -204,119 / 0 ps
======  ==================  ==================

The worst paths after the change are in the lanes' shared multipliers (func)
and the covariance unit's multiplier (bist)::

    g_lane[2].u_lane.g_port[1].h_re[3] -> g_port[1].u_mul_shared.product_low[20]    +15.6
    u_cov_buffer.u_cov_unit.b_second_s1[2] -> u_cov_unit.second_low_s2[26]        +8.7

The placed SLVT share is 26.2% against the limit of 35%, and the L core is
filled to 67.4% after repairs from the 63.0% start. Clocks are ideal here, so
these slacks leave out the tree's skew, and hold is not judged until the tree
is built.
