# LAYOUT PICTURE
# Drawn by OpenROAD from the DEF, because the layout tool draws none. The
# supply straps are left out so the placed cells show.
foreach lef $::env(PICTURE_LEFS) { read_lef $lef }
read_def $::env(PICTURE_DEF)
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
    lappend options -display_option [list Layers/$layer false]
}
# Drawn three times larger than kept, because at the top's scale the viewer
# leaves out cells smaller than a pixel
save_image -width 1440 {*}$options $::env(PICTURE_PNG)
