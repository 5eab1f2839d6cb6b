source [file dirname [info script]]/settings.tcl
read_db $::env(DB)
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8 sg13g2_antennanp} $::env(NETLIST)
