# ECO SETTINGS (flow/slew_eco.tcl)
# The top's timing is not closed (r27 read -222.7 ps of setup and -81.7 ps of hold at global route),
# and hold repair leaves a miss where its buffer would break setup, so the rounds can't end clean.
# The misses of the last round go to sign-off, listed in reports/eco_left.txt, so that the top is
# still filled and its views and GDS are written.
set eco_leave_misses 1
