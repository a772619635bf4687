# CORNERS AND LIBRARIES
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}

# DESIGN
# A stage that starts from a saved database sets input_db before sourcing this file.
if {[info exists input_db]} {
  read_db $input_db
} else {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_verilog $::env(NETLIST)
  link_design $::env(DESIGN_NAME)
}
read_sdc $::env(SDC_FILE)

# WIRE PARASITICS
# Metal1 carries almost no signal wire, so its capacitance is kept just
# above zero.
set_layer_rc -layer Metal1 -resistance 8.54576e-03 -capacitance 1e-10
set_layer_rc -layer Metal2 -resistance 2.53519e-03 -capacitance 1.69121e-04
set_layer_rc -layer Metal3 -resistance 1.54329e-03 -capacitance 1.82832e-04
set_layer_rc -layer Metal4 -resistance 6.31424e-04 -capacitance 1.66454e-04
set_layer_rc -layer Metal5 -resistance 6.84051e-04 -capacitance 8.57431e-05
set_layer_rc -via Via1 -resistance 2.0e-3
set_layer_rc -via Via2 -resistance 2.0e-3
set_layer_rc -via Via3 -resistance 2.0e-3
set_layer_rc -via Via4 -resistance 2.0e-3
set_layer_rc -via TopVia1 -resistance 0.4e-3
set_layer_rc -via TopVia2 -resistance 0.22e-3
set_wire_rc -signal -resistance 2.07259e-03 -capacitance 1.73072e-04
set_wire_rc -clock -resistance 2.48603e-03 -capacitance 1.44812e-04

# CELLS KEPT FROM REPAIR
# Clock gates come only through the clock_gate wrapper, and plain flops
# only from synthesis, since every one of them becomes a scan flop.
set_dont_use {
  sg13g2_lgcp_1
  sg13g2_slgcp_1
  sg13g2_sighold
  sg13g2_dfrbp_*
  sg13g2_dfrbpq_*
  sg13g2_sdfbbp_1
  sg13g2_dlhq_1
  sg13g2_dlhr_1
  sg13g2_dlhrq_1
  sg13g2_dllr_1
  sg13g2_dllrq_1
  sg13g2_ebufn_*
  sg13g2_einvn_*
}
