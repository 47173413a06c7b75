# Project-written input of the clock slew check: a 60 ps limit on every clock path
set_max_transition 60 -clock_path [all_clocks]
