# ECO settings of the top's second round (flow/common/eco.tcl on the first round's layout)
#
# The first round left hold misses of up to 0.147 ns at the slow corner on four endpoints in
# Harris's stage 10 (top-signoff-10), whose registers are clocked 1.0 ns after their region
# behind a clock gate that drives its tree 780 um away with 1.38 ns of slew, and one flop output
# at 307 fF over the 300 fF limit. Its setup repair on the placement's estimates came after its
# hold repair and read the fast corner's hold at -0.218 ns there. This round first buffers
# every clock gate output with more than 0.8 ns of slew at its load (flow/top/eco_gates.tcl),
# which moves that gate's registers back to their region's arrival. It then repairs the
# electrical limits and hold on the extracted wires, with 0.1 ns of hold margin, and setup by
# sizing alone on the same wires with 0.1 ns of margin, since the earlier registers capture
# their inputs about 1 ns sooner. No clock region is balanced again, and no setup is repaired
# on estimates.
TOP_ECO2_ENV = ECO_CLOCK_SLEW=0.14 ECO_BALANCE_TCL=flow/top/eco_gates.tcl ECO_GATE_SLEW=0.8 \
  ECO_GATE_BUFFER=sg13g2_buf_16 ECO_SETUP_SIZING_MARGIN=0.1 ECO_HOLD_MARGIN=0.1

# The round runs on 8 threads, as the first, since its detailed route depends on the count
TOP_ECO2_THREADS = 8
