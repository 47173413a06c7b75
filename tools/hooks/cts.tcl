# laypnr's tree builder: no inverters, slew aimed at 45 ps at the register pins (the clock-path
# limit of 55 ps less 5 ps for the extracted wires and 5 ps for flops added later to a leaf), and
# skew bounded at 25 ps, since without a bound it spends skew on timing and moves the port
# registers away from the mean arrival.
lappend ::tree_options -no_inverters -max_slew 45 -max_skew 25

# laypnr picks each root from a list, by its load. The ICGx1 of a clock gate takes a BUFx16f's
# input to 52 ps at SS, and a BUFx8 at the root of the gate's branch leaves it near 40 ps.
set ::root_buffers {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}

# laypnr's tree builder times the data paths while it builds unless -no_timing is given. At 626 ps
# that kept the register edges sharper than the 45 ps aim (40.0 ps at worst, 16.4 registers a leaf
# against 19.2 at 678 ps on the same placement), which took 885 leaves and one more level and put
# the tree 36 ps later (CTS-0901: 329.3 to 338.1 ps against 293.0 to 302.6 ps). Built without it,
# the tree was 34 ps earlier, but routed at 8 threads the SRAM clock paths read 52.0 ps at SS against
# their 50 ps limit, where the timed tree on the same flow read 49.1 ps, so the builder keeps timing.
