# ECO settings of the top (flow/common/eco.tcl and flow/top/eco_balance.tcl), passed in the
# environment of its run.
#
# Clock pins over 0.16 ns of slew at the slow corner get a larger driver: sign-off's limit of
# 150 ps holds at the typical corner, where the clock pins read 0.81 times their slow-corner
# slew. The repairs keep 0.05 ns of setup and hold margin.
#
# Clock balance, on the slow corner's arrivals without derate: delay buffers whose every top
# sink is later than ECO_CLOCK_LATE come out, clock gates whose every sink is earlier than
# ECO_CLOCK_EARLY get an ECO_BALANCE_BUFFER (about 0.1 ns), and each lane's clk pin gets
# ECO_LANE_TAP_BUFFERS of them. The figures come from the clock report of the routed top
# before its ECO (clock-report-1): top registers at 3.54 to 4.25 ns, the lanes' at 3.33 to
# 3.76 ns, against a skew limit of 0.6 ns.
TOP_ECO_ENV = ECO_CLOCK_SLEW=0.16 ECO_SETUP_MARGIN=0.05 ECO_HOLD_MARGIN=0.05 \
  ECO_CLOCK_LATE=4.08 ECO_CLOCK_EARLY=3.62 ECO_BALANCE_BUFFER=sg13g2_buf_2 ECO_LANE_TAP_BUFFERS=3 \
  ECO_BALANCE_TCL=flow/top/eco_balance.tcl
