read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Wires are hidden, so that macros, cells, pins and blockages read at a
# small size.
set options {}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2 Via1 Via2 Via3 Via4 TopVia1 TopVia2} {
  lappend options -display_option [list "Layers/$layer" false]
}
# Cell density in 40 um bins shows the placement at this scale.
gui::set_heatmap Placement GridX 40
gui::set_heatmap Placement GridY 40
lappend options -display_option [list "Heat Maps/Placement Density" true]
save_image -width 720 {*}$options $::env(PICTURE_PNG)
