# Settings of the electrical repair on the routed top after its last stage (flow/top/eco_trim.tcl,
# flow variant trim).
#
# The last stage's full route lengthened one SRAM output's net from 56.98 fF to 78.14 fF, 22%
# over the SRAM view's 64 fF (top-signoff-15). repair_design runs on the extracted wires with 10%
# of margin on slew and capacitance; the stage's extraction read the same slack as sign-off's on
# top-fix-5, and only the changed nets are routed again, so no other wire moves. A driver that
# still reads over its limit gets an sg13g2_buf_4 beside it, which takes the whole net.
TOP_TRIM_ENV = TRIM_CAP_MARGIN=10 TRIM_SLEW_MARGIN=10 TRIM_BUFFER_CELL=sg13g2_buf_4

# The stage runs on 8 threads, as the round and the last stage, since its detailed route depends on the count
TOP_TRIM_THREADS = 8
