=====================================
Synthesis by unit and the lane count
=====================================

The first synthesis of the whole block, at SS with the functional SDC, was run
at LANES = 3 and at LANES = 4 on the same RTL (``make synth`` and
``make synth LANES=4 BUILD=build/l4``). The cells by unit, buffers and ties
included, are:

==============  ================  =========
Unit            LANES = 3         LANES = 4
==============  ================  =========
each lane       14,433 to 14,630  14,163
u_cov_buffer    16,693            17,082
u_est_buffer    12,158            12,541
u_mapping       6,121             6,432
u_eval_filter   3,259             3,497
u_regfile       3,038             3,051
u_dispatch      1,200             1,247
u_ring_node     183               184
u_tap           217               212
u_mbist         142               139
top and resets  101               47
total           86,673            101,084
SLVT share      24.6%             20.6%
==============  ================  =========

The covariance buffer holds the covariance unit (about 9,100 cells) and the four
256x128 wrappers with their collars, and the estimate buffer holds the twelve
256x64 wrappers with theirs. BIST with every collar comes to about 9,300 cells
spread over the units.

LANES = 3 is 6,673 cells from 80,000 and LANES = 4 is 21,084, so the block is
built with three lanes. The count is above the plan's 80,000 estimate mainly
because the lanes are 14,500 cells each against the planned 17,000 while the
buffers came out larger (the covariance buffer 16,700 against 12,000 for it and
the unit). Note that the sign-off size check holds the netlist to 1.5 times
80,000.
