read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Signal wires stay, while Metal1, the vias, the supply nets and the fill
# cells are hidden, so that macros, channels and the keep-out read at a
# small size.
set options {}
foreach layer {Metal1 Via1 Via2 Via3 Via4 TopVia1 TopVia2} {
  lappend options -display_option [list "Layers/$layer" false]
}
lappend options -display_option [list "Nets/Power" false]
lappend options -display_option [list "Nets/Ground" false]
lappend options -display_option [list "Instances/Physical/Fill cell" false]
save_image -width 800 {*}$options $::env(PICTURE_PNG)
