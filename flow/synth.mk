# SYNTHESIS
# The stock adder map (full and half adder cells) and the generic ABC pass
# of Yosys's synth give slow arithmetic at this clock, so the adders are
# left to the final ABC mapping against the slow corner.
export SYNTH_HDL_FRONTEND     = slang
export ABC_CLOCK_PERIOD_IN_PS = 941
export ABC_AREA               = 0
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc
