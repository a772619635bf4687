set "::so::activity(clk)" {2e+08 0.5}
set "::so::activity(lnka_valid)" {0 0}
set "::so::activity(g_bank\[0\].u_bank.u_sram.u_macro.A_CLK)" {2e+08 0.5}
set "::so::activity(g_bank\[0\].u_bank.u_sram.u_macro.A_MEN)" {0 0}
set "::so::activity(g_bank\[0\].u_bank.u_sram.u_macro.A_REN)" {0 0}
set "::so::activity(g_bank\[0\].u_bank.u_sram.u_macro.A_WEN)" {0 0}
set "::so::activity(g_bank\[1\].u_bank.u_sram.u_macro.A_CLK)" {2e+08 0.5}
set "::so::activity(g_bank\[1\].u_bank.u_sram.u_macro.A_MEN)" {0 0}
set "::so::activity(g_bank\[1\].u_bank.u_sram.u_macro.A_REN)" {0 0}
set "::so::activity(g_bank\[1\].u_bank.u_sram.u_macro.A_WEN)" {0 0}
set "::so::activity(g_bank\[2\].u_bank.u_sram.u_macro.A_CLK)" {2e+08 0.5}
set "::so::activity(g_bank\[2\].u_bank.u_sram.u_macro.A_MEN)" {0 0}
set "::so::activity(g_bank\[2\].u_bank.u_sram.u_macro.A_REN)" {0 0}
set "::so::activity(g_bank\[2\].u_bank.u_sram.u_macro.A_WEN)" {0 0}
set "::so::activity(g_bank\[3\].u_bank.u_sram.u_macro.A_CLK)" {2e+08 0.5}
set "::so::activity(g_bank\[3\].u_bank.u_sram.u_macro.A_MEN)" {0 0}
set "::so::activity(g_bank\[3\].u_bank.u_sram.u_macro.A_REN)" {0 0}
set "::so::activity(g_bank\[3\].u_bank.u_sram.u_macro.A_WEN)" {0 0}
set "::so::activity(g_bank\[4\].u_bank.u_sram.u_macro.A_CLK)" {2e+08 0.5}
set "::so::activity(g_bank\[4\].u_bank.u_sram.u_macro.A_MEN)" {0 0}
set "::so::activity(g_bank\[4\].u_bank.u_sram.u_macro.A_REN)" {0 0}
set "::so::activity(g_bank\[4\].u_bank.u_sram.u_macro.A_WEN)" {0 0}
set "::so::activity(g_bank\[5\].u_bank.u_sram.u_macro.A_CLK)" {2e+08 0.5}
set "::so::activity(g_bank\[5\].u_bank.u_sram.u_macro.A_MEN)" {0 0}
set "::so::activity(g_bank\[5\].u_bank.u_sram.u_macro.A_REN)" {0 0}
set "::so::activity(g_bank\[5\].u_bank.u_sram.u_macro.A_WEN)" {0 0}
set "::so::activity(g_bank\[6\].u_bank.u_sram.u_macro.A_CLK)" {2e+08 0.5}
set "::so::activity(g_bank\[6\].u_bank.u_sram.u_macro.A_MEN)" {0 0}
set "::so::activity(g_bank\[6\].u_bank.u_sram.u_macro.A_REN)" {0 0}
set "::so::activity(g_bank\[6\].u_bank.u_sram.u_macro.A_WEN)" {0 0}
set "::so::activity(g_bank\[7\].u_bank.u_sram.u_macro.A_CLK)" {2e+08 0.5}
set "::so::activity(g_bank\[7\].u_bank.u_sram.u_macro.A_MEN)" {0 0}
set "::so::activity(g_bank\[7\].u_bank.u_sram.u_macro.A_REN)" {0 0}
set "::so::activity(g_bank\[7\].u_bank.u_sram.u_macro.A_WEN)" {0 0}
set "::so::activity(g_bank\[8\].u_bank.u_sram.u_macro.A_CLK)" {2e+08 0.5}
set "::so::activity(g_bank\[8\].u_bank.u_sram.u_macro.A_MEN)" {0 0}
set "::so::activity(g_bank\[8\].u_bank.u_sram.u_macro.A_REN)" {0 0}
set "::so::activity(g_bank\[8\].u_bank.u_sram.u_macro.A_WEN)" {0 0}
set "::so::activity(g_bank\[9\].u_bank.u_sram.u_macro.A_CLK)" {2e+08 0.5}
set "::so::activity(g_bank\[9\].u_bank.u_sram.u_macro.A_MEN)" {0 0}
set "::so::activity(g_bank\[9\].u_bank.u_sram.u_macro.A_REN)" {0 0}
set "::so::activity(g_bank\[9\].u_bank.u_sram.u_macro.A_WEN)" {0 0}
foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] sta::set_power_input_port_activity] {
    foreach object $objects {
        set name [string map {\\ {} / .} [get_full_name $object]]
        if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }
    }
}
