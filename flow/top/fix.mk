# Settings of the last fixes on the routed top after its ECO round (flow/top/eco_fix.tcl, flow
# variant fix). The round left one repair buffer at 317.5 fF against its 300 fF limit and one flop's clock pin
# at 207 ps of slew against 150 ps at the typical corner (top-signoff-12). A buffer over 90%
# of its limit on the extracted wires takes the next size, which doubles the limit. A clock
# pin over the round's slew bound more than 400 um from its driver gets an sg13g2_buf_8
# halfway, which halves the wire behind each driver; the pin at 207 ps lay 1,290 um away.
TOP_FIX_ENV = ECO_CLOCK_SLEW=0.14 FIX_CAP_SHARE=0.9 FIX_CLOCK_REACH=400 FIX_CLOCK_BUFFER=sg13g2_buf_8

# The fix runs on 8 threads, as the round, since its detailed route depends on the count
TOP_FIX_THREADS = 8
