# Layout picture from a DEF, drawn by OpenROAD's viewer

source $::env(PNR_TECH)/tech.tcl
source $::env(PNR_CFG)
read_lef $tech_lef
foreach lef $tech_cell_lefs {
  read_lef $lef
}
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $::env(PNR_DEF)

# Cells, macros and the lower metals only, so that rows and band read clearly
set options [list -display_option {Layers/* false} -display_option {Instances/Physical/* false} \
  -display_option {Misc/Instances/Names false}]
foreach layer {M1 M2 M3 M4 M5} {
  lappend options -display_option [list Layers/$layer true]
}
save_image -resolution $::env(PICTURE_RESOLUTION) {*}$options $::env(PICTURE)
