# ARGUMENTS
set out [lindex $argv 0]
set sdc [lindex $argv 1]
set sources [lrange $argv 2 end]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

set_thread_count 4

# LIBRARIES
# The SRAM comes last, since the first file sets the units
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_2048x64_c2_bm_bist_slow_1p08V_125C.lib

# The technology LEF gives the wires, so no wire load model is taken
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_2048x64_c2_bm_bist.lef

# CELLS
# Clock gates only where the RTL places them, latches and tristates nowhere, and delay cells left to hold repair.
# Scan flops come in at layout, where the plain ones are swapped.
set_dont_use {
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
  sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
  sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
  sg13g2_ebufn_* sg13g2_einvn_* sg13g2_sdf* sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*
}

# REGISTERS
# Every register of the RTL keeps its name and polarity, constant and equal ones too, so that the
# sign-off's register check against the RTL can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# SOURCES
read_rtl -top dsib -undefined fixed {*}$sources

# Each bank's guard compare stays a module of its own, with its row differences kept as nets, so that
# a change of the compare can be patched into the routed database without touching the arbiter
set_keep_hierarchy -ports tear_guard
link_design
set row_differences {}
foreach net [get_nets -hierarchical *] {
  if {[regexp {u_guard/[ab]_ahead\[} [get_full_name $net]]} {
    lappend row_differences $net
  }
}
if {[llength $row_differences] != 180} {
  error "expected 180 row difference nets in the ten guard compares, found [llength $row_differences]"
}
set_dont_touch $row_differences

# The clock gates that the RTL places stay, open ones too
set gates [get_cells -hierarchical -quiet -filter "ref_name == sg13g2_slgcp_1" *]
if {[llength $gates]} { set_dont_touch $gates }

read_sdc -read_dir /opt/signoff $sdc

# BUILD
synthesize -stages $out/stages

# REPORTS
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 40 > $out/paths.txt
report_estimate -path_count 4 > $out/estimate.txt
write_register_record $out/registers.tsv

write_netlist $out/dsib.v
