# laypnr's hold repair also pads ends that already meet the margin and takes setup slack down to
# zero for it: the fresh 1.5 layout's hold ECO found four ends under 8 ps and put in 2,301 buffers,
# one of them on the covariance unit's worst setup path. -hold_missed_only keeps it to the ends
# under the margin (2 buffers on the same database).
lappend ::hold_repair_options -hold_missed_only
