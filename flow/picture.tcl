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

# Cells and macros only, so that the rows, the band and the channels read clearly
set options [list -display_option {Layers/* false} -display_option {Instances/Physical/* false} \
  -display_option {Misc/Instances/Names false} -display_option {Misc/Instances/Pins false} \
  -display_option {Misc/Instances/Blockages false}]
save_image -resolution $::env(PICTURE_RESOLUTION) {*}$options $::env(PICTURE)
