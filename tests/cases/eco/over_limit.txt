revision crowded
base_cells 1000
added 8
moved 3
removed 0
clock_tree_or_macros_moved 0
added_cell u_canceller.u_lms.eco_crowded_1 sg13g2_nand2_1
added_cell u_canceller.u_lms.eco_crowded_2 sg13g2_nand2_1
added_cell u_canceller.u_lms.eco_crowded_3 sg13g2_nand2_1
added_cell u_canceller.u_lms.eco_crowded_4 sg13g2_nand2_1
added_cell u_canceller.u_lms.eco_crowded_5 sg13g2_nand2_1
added_cell u_canceller.u_lms.eco_crowded_6 sg13g2_nand2_1
added_cell u_canceller.u_lms.eco_crowded_7 sg13g2_nand2_1
added_cell u_canceller.u_lms.eco_crowded_8 sg13g2_nand2_1
moved_cell u_canceller.u_lms._101_
moved_cell u_canceller.u_lms._102_
moved_cell u_canceller.u_lms._103_
