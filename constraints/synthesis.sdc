# read by synthesis alone, after tsr.sdc

# canceller loop: the LMS unit's register-to-register paths are built with
# 0.8 ns to spare, so that the layout keeps the tenth of the period that a
# functional revision's patch of the operand choice may spend
set lms_registers [get_cells {u_canceller/u_lms/*}]
set_path_margin 0.8 -from $lms_registers -to $lms_registers
