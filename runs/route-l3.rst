=======================================
Clock tree and routing at LANES = 3
=======================================

The clock tree and routing stages were run on the placed block before the scan
chains were stitched, with timing repaired in all four modes at SS and FF. The
first tree missed hold by 51 ps at SS and 31 ps at FF, and shift hold failed at
sign-off by 134 ps at 272 endpoints, because in shift clk and ring_clk are timed
together while their trees had different insertion delays. Seven buffers at the
ring_clk root bring its mean arrival to that of clk (0.7 ps apart at SS), which
closed shift hold without the 1,500 more hold buffers that repair asked for.

==============================  ==========  ==========  ===============  ===============
Stage                           func setup  bist setup  hold SS / FF     shift hold SS / FF
==============================  ==========  ==========  ===============  ===============
tree, before repair             -15.3       -15.3       -51.3 / -31.2    -11.5 / -31.2
tree, repaired                  +8.4        +7.2        +16.7 / +10.0    +32.2 / +10.0
global route, repaired          +8.6        +8.0        +25.7 / +9.9     +35.2 / +9.9
detailed route, extracted       +7.8        +7.8        +18.4 / +9.6     +32.0 / +9.6
sign-off slack check            +14.7       +10.3       +17.9 / +6.4     +30.5 / +8.0
==============================  ==========  ==========  ===============  ===============

Slacks are in ps and TNS is zero in every row after repair. The tree has 1,027
buffers on clk with 283 to 298 ps of latency and 15 ps of skew, and port
registers lie within 14.1 ps of the mean at SS (limit 30). Global routing
overflowed by 6,910 tracks on its first pass and by none after four more rounds.
About 5,400 hold buffers went in, most on SRAM inputs and input-port registers.

Sign-off's routing check (``signoff run --only slack,electrical,routing`` on a
scratch configuration pointing at this DEF) found six M4 spacing markers::

    fail rules/Metal_Spacing/M4: 6 ... inst:u_est_buffer.u_bank2_col0.u_ram and
    u_est_buffer._03687_ at 30.112 162.408 um, ...

They lie where the upper row of estimate macros abuts the lower row: the lowest
pin of an upper macro is 0.048 um above its edge, so the wire into it comes too
close to the lower macro's corner. The fix is a gap of at least 0.2 um between
the rows in the macro placement, which has not been run yet. The router's own
checker reports 561 markers, 552 of them notch pins against the notch edge,
which sign-off's checker does not count. Not run on this layout: drc, lvs,
power, ir, antenna, grid and the rest of the whole sign-off, and the stitched
chains, which change shift hold.
