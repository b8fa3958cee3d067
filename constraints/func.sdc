# Functional mode

# BIST controls
# The collars select the functional side of every SRAM pin. Each flop stores its register's value
# and drives only the complement, so QN is 1 while BIST is inactive.
set_case_analysis 1 [get_pins *bist_active*/QN]

source constraints/slice.sdc
