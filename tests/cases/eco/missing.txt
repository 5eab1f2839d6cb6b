revision incomplete
base_cells 1000
added 2
removed 0
clock_tree_or_macros_moved 0
added_cell u_regs.eco_incomplete_1 sg13g2_nand2_1
added_cell u_regs.eco_incomplete_2 sg13g2_inv_1
