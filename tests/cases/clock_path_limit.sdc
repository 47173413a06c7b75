# A clock-path slew limit of 30 ps, below the slow corner's tree, which the clock slew check must fail
set_max_transition 30 -clock_path [all_clocks]
