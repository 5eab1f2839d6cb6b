source [file dirname [info script]]/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_def $::env(DEF)
save_image -width 2400 $::env(IMAGE)
