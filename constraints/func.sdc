# Functional mode

# BIST controls
# The collars select the functional side of every SRAM pin. Synthesis puts each flop's inversion
# at its input, so the flop's QN pin carries the register's value.
set_case_analysis 0 [get_pins *bist_active*/QN]

source constraints/slice.sdc
