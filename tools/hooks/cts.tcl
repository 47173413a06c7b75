# laypnr's tree builder: no inverters, slew aimed at 45 ps at the register pins (sign-off allows
# 60 at typical), and skew bounded at 25 ps, since without a bound it spends skew on timing and
# moves the port registers away from the mean arrival.
lappend ::tree_options -no_inverters -max_slew 45 -max_skew 25
