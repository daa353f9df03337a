# Picture of the layout

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(BUILD_DIR)/$stage.def

# Leave out the supply nets and the rails, which would hide the cells
set resolution [expr {[info exists ::env(PICTURE_UM_PER_PIXEL)] ? $::env(PICTURE_UM_PER_PIXEL) : 2.5}]
set picture [expr {[info exists ::env(PICTURE)] ? $::env(PICTURE) : "$::env(BUILD_DIR)/$stage.png"}]
save_image -resolution $resolution -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Layers/Metal1 false} -display_option {Layers/TopMetal1 false} $picture
