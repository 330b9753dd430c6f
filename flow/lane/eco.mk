# ECO settings of the lane (flow/common/eco.tcl), passed in the environment of its run.
# Clock pins over 0.16 ns of slew at the slow corner get a larger driver: sign-off's limit of
# 150 ps holds at the typical corner, where the clock pins read 0.81 times their slow-corner
# slew. The repairs keep 0.05 ns of setup and hold margin. The lane has no clock edits of its own.
LANE_ECO_ENV = ECO_CLOCK_SLEW=0.16 ECO_SETUP_MARGIN=0.05 ECO_HOLD_MARGIN=0.05
# The lane's ECO runs on 4 threads (its detailed route depends on the count), so that the
# top's ECO can run beside it.
LANE_ECO_THREADS = 4
