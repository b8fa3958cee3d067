# At-speed memory BIST mode

# BIST controls
# The collars select the BIST side of every SRAM pin for the whole March test. Synthesis puts each
# flop's inversion at its input, so the flop's QN pin carries the register's value.
set_case_analysis 1 [get_pins *bist_active*/QN]

source constraints/slice.sdc
