# ECO settings of the top (flow/common/eco.tcl and flow/top/eco_balance.tcl), passed in the
# environment of its run.
#
# Clock pins over 0.14 ns of slew at the slow corner get a larger driver: sign-off's limit of
# 150 ps holds at the typical corner, where the clock pins read 0.81 times their slow-corner
# slew, and the full detailed route of top-eco-2 took a driver that read 0.155 ns before it to
# 180.8 ps at the typical corner, so the bound leaves that room. Setup is first repaired by
# sizing alone on the extracted parasitics with 0.1 ns of margin, since only they show what the
# routed wires load a driver with (template_busy[0], a sdfrbpq_1, drove 149 fF in top-eco-1
# where the estimates saw far less); then on the placement's estimates with 0.15 ns, since
# with 0.4 ns (top-eco-2) the repair strung 27 rebuffer cells on res_tready, which read
# -0.523 ns once routed and extracted, against -0.314 ns before the ECO. Hold keeps 0.15 ns:
# with 0.1 ns, two scan inputs missed by up to 0.020 ns at the fast corner after the full
# detailed route (top-eco-2).
#
# Clock balance, on the slow corner's arrivals without derate: delay buffers whose every top
# sink is later than ECO_CLOCK_LATE come out, clock gates whose every sink is earlier than
# ECO_CLOCK_EARLY get an ECO_BALANCE_BUFFER (about 0.1 ns), and each lane's clk pin would get
# ECO_LANE_TAP_BUFFERS of them. The figures come from the clock report of the routed top
# before its ECO (clock-report-1): top registers at 3.54 to 4.25 ns, the lanes' at 3.33 to
# 3.76 ns, against a skew limit of 0.6 ns. Three sg13g2_buf_2 at each lane's clk pin moved
# the taps by 0.50 to 0.65 ns, not 0.3, and spread them over 0.154 ns against 0.15 (the ECO
# trial top-eco-1, runs/closure_1.rst), so the lanes get none.
TOP_ECO_ENV = ECO_CLOCK_SLEW=0.14 ECO_SETUP_SIZING_MARGIN=0.1 ECO_SETUP_MARGIN=0.15 ECO_HOLD_MARGIN=0.15 \
  ECO_CLOCK_LATE=4.08 ECO_CLOCK_EARLY=3.62 ECO_BALANCE_BUFFER=sg13g2_buf_2 ECO_LANE_TAP_BUFFERS=0 \
  ECO_BALANCE_TCL=flow/top/eco_balance.tcl

# Second round, on the routed and extracted result of the first. In top-signoff-6 the first
# round's result missed setup by 0.414 ns on the fetch request paths, where a nor4_2 (the
# largest nor4) drove 122.6 fF of routed wire with 1.63 ns of slew: sizing could do nothing
# there, and the placement's estimates had read the net light. So this round sizes on the
# extracted wires, then puts an sg13g2_buf_4 behind each driver on a path under 0.1 ns whose
# slew is over 0.35 ns, and takes no step on the estimates. The clock pins are split again on
# the first round's routed wires, where 4 pins read 179.3 ps at the typical corner (the bound
# stays 0.14 ns at the slow corner); the balance edits are not repeated. Hold keeps 0.1 ns:
# the first round's 0.15 ns already left every endpoint met at sign-off.
TOP_ECO2_ENV = ECO_CLOCK_SLEW=0.14 ECO_SETUP_SIZING_MARGIN=0.1 ECO_SETUP_BUFFER_SLEW=0.35 \
  ECO_SETUP_BUFFER_MARGIN=0.1 ECO_SETUP_BUFFER_CELL=sg13g2_buf_4 ECO_HOLD_MARGIN=0.1
