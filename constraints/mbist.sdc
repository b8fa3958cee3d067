# At-speed memory BIST mode

# BIST controls
# The collars select the BIST side of every SRAM pin for the whole March test. Each flop stores its
# register's value and drives only the complement, so QN is 0 while BIST is active.
set_case_analysis 0 [get_pins *bist_active*/QN]

source constraints/slice.sdc
