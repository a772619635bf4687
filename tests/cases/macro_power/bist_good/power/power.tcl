set ::so::here "build/signoff/dsib_compact_mbist/power"
set ::so::libs [list "$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib" "$FLOW_HOME/platforms/ihp-sg13g2/lib/RM_IHPSG13_1P_2048x64_c2_bm_bist_typ_1p20V_25C.lib"]
set ::so::annotate "build/signoff/dsib_compact_mbist/activity/activity.tcl"
