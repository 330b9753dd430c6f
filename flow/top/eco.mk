# ECO settings of the top (flow/common/eco.tcl and flow/top/eco_balance.tcl), passed in the
# environment of its run.
#
# Clock pins over 0.16 ns of slew at the slow corner get a larger driver: sign-off's limit of
# 150 ps holds at the typical corner, where the clock pins read 0.81 times their slow-corner
# slew. Setup is repaired on the placement's estimates with 0.4 ns of margin, since a first
# ECO with 0.05 ns read +0.069 ns on the estimates and -0.451 ns once routed and extracted
# by sign-off (template_busy[0] driving 149 fF from a sdfrbpq_1). Hold keeps 0.1 ns, since
# the same ECO left one scan input 0.028 ns short at the fast corner with 0.05 ns.
#
# Clock balance, on the slow corner's arrivals without derate: delay buffers whose every top
# sink is later than ECO_CLOCK_LATE come out, clock gates whose every sink is earlier than
# ECO_CLOCK_EARLY get an ECO_BALANCE_BUFFER (about 0.1 ns), and each lane's clk pin would get
# ECO_LANE_TAP_BUFFERS of them. The figures come from the clock report of the routed top
# before its ECO (clock-report-1): top registers at 3.54 to 4.25 ns, the lanes' at 3.33 to
# 3.76 ns, against a skew limit of 0.6 ns. Three sg13g2_buf_2 at each lane's clk pin moved
# the taps by 0.50 to 0.65 ns, not 0.3, and spread them over 0.154 ns against 0.15 (ECO
# trial eco-6, runs/closure_1.rst), so the lanes get none.
TOP_ECO_ENV = ECO_CLOCK_SLEW=0.16 ECO_SETUP_MARGIN=0.4 ECO_HOLD_MARGIN=0.1 \
  ECO_CLOCK_LATE=4.08 ECO_CLOCK_EARLY=3.62 ECO_BALANCE_BUFFER=sg13g2_buf_2 ECO_LANE_TAP_BUFFERS=0 \
  ECO_BALANCE_TCL=flow/top/eco_balance.tcl
