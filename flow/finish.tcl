# A layout with a repair stage after routing finishes from that stage's database
if {[info exists ::env(FINISH_DB)] && $::env(FINISH_DB) ne ""} {
  read_db $::env(FINISH_DB)
} else {
  read_db $::env(RESULTS_DIR)/4_route.odb
}

# HAND-OFF
write_db $::env(RESULTS_DIR)/final.odb
write_def $::env(RESULTS_DIR)/final.def
write_verilog $::env(RESULTS_DIR)/final.v

# GDS
# KLayout merges the kit's cell and memory layouts, read where the kit
# lies, into the routed DEF.
set kit $::env(PDK_ROOT)/ihp-sg13g2
set lefs [list $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)]
set cells [list $kit/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
                $kit/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_2048x64_c2_bm_bist.gds]
exec python3 scripts/stream_gds.py $::env(RESULTS_DIR)/final.def $::env(RESULTS_DIR)/final.gds \
  {*}[concat {*}[lmap lef $lefs {list --lef $lef}]] \
  {*}[concat {*}[lmap gds $cells {list --cells $gds}]] \
  --map $kit/libs.tech/klayout/tech/sg13g2.map >@ stdout 2>@ stderr

# PICTURE
set ::env(PICTURE_DEF) $::env(RESULTS_DIR)/final.def
set ::env(PICTURE_PNG) $::env(RESULTS_DIR)/layout.png
set ::env(QT_QPA_PLATFORM) offscreen
exec openroad -no_init -exit scripts/route_picture.tcl > $::env(RESULTS_DIR)/picture.log 2>@1
