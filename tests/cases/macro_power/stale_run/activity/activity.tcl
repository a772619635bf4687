set "::so::activity(clk)" {1.80002e+08 0.500045}
set "::so::activity(lnka_valid)" {923.527 0.199136}
set "::so::activity(g_bank\[0\].u_bank.u_sram.u_macro.A_CLK)" {1.80002e+08 0.500045}
set "::so::activity(g_bank\[0\].u_bank.u_sram.u_macro.A_MEN)" {1.66974e+06 0.0295526}
set "::so::activity(g_bank\[0\].u_bank.u_sram.u_macro.A_REN)" {1.77317e+06 0.00985085}
set "::so::activity(g_bank\[0\].u_bank.u_sram.u_macro.A_WEN)" {156076 0.0197017}
set "::so::activity(g_bank\[1\].u_bank.u_sram.u_macro.A_CLK)" {1.80002e+08 0.500045}
set "::so::activity(g_bank\[1\].u_bank.u_sram.u_macro.A_MEN)" {1.80088e+06 0.0295526}
set "::so::activity(g_bank\[1\].u_bank.u_sram.u_macro.A_REN)" {1.77317e+06 0.00985085}
set "::so::activity(g_bank\[1\].u_bank.u_sram.u_macro.A_WEN)" {27705.8 0.0197017}
set "::so::activity(g_bank\[2\].u_bank.u_sram.u_macro.A_CLK)" {1.80002e+08 0.500045}
set "::so::activity(g_bank\[2\].u_bank.u_sram.u_macro.A_MEN)" {1.80088e+06 0.0295526}
set "::so::activity(g_bank\[2\].u_bank.u_sram.u_macro.A_REN)" {1.77317e+06 0.00985085}
set "::so::activity(g_bank\[2\].u_bank.u_sram.u_macro.A_WEN)" {27705.8 0.0197017}
set "::so::activity(g_bank\[3\].u_bank.u_sram.u_macro.A_CLK)" {1.80002e+08 0.500045}
set "::so::activity(g_bank\[3\].u_bank.u_sram.u_macro.A_MEN)" {1.68728e+06 0.0295526}
set "::so::activity(g_bank\[3\].u_bank.u_sram.u_macro.A_REN)" {1.77317e+06 0.00985085}
set "::so::activity(g_bank\[3\].u_bank.u_sram.u_macro.A_WEN)" {139453 0.0197017}
set "::so::activity(g_bank\[4\].u_bank.u_sram.u_macro.A_CLK)" {1.80002e+08 0.500045}
set "::so::activity(g_bank\[4\].u_bank.u_sram.u_macro.A_MEN)" {1.8018e+06 0.0295526}
set "::so::activity(g_bank\[4\].u_bank.u_sram.u_macro.A_REN)" {1.77317e+06 0.00985085}
set "::so::activity(g_bank\[4\].u_bank.u_sram.u_macro.A_WEN)" {28629.3 0.0197017}
set "::so::activity(g_bank\[5\].u_bank.u_sram.u_macro.A_CLK)" {1.80002e+08 0.500045}
set "::so::activity(g_bank\[5\].u_bank.u_sram.u_macro.A_MEN)" {1.69837e+06 0.0295526}
set "::so::activity(g_bank\[5\].u_bank.u_sram.u_macro.A_REN)" {1.77317e+06 0.00985085}
set "::so::activity(g_bank\[5\].u_bank.u_sram.u_macro.A_WEN)" {129294 0.0197017}
set "::so::activity(g_bank\[6\].u_bank.u_sram.u_macro.A_CLK)" {1.80002e+08 0.500045}
set "::so::activity(g_bank\[6\].u_bank.u_sram.u_macro.A_MEN)" {1.80088e+06 0.0295526}
set "::so::activity(g_bank\[6\].u_bank.u_sram.u_macro.A_REN)" {1.77317e+06 0.00985085}
set "::so::activity(g_bank\[6\].u_bank.u_sram.u_macro.A_WEN)" {27705.8 0.0197017}
set "::so::activity(g_bank\[7\].u_bank.u_sram.u_macro.A_CLK)" {1.80002e+08 0.500045}
set "::so::activity(g_bank\[7\].u_bank.u_sram.u_macro.A_MEN)" {1.80088e+06 0.0295526}
set "::so::activity(g_bank\[7\].u_bank.u_sram.u_macro.A_REN)" {1.77317e+06 0.00985085}
set "::so::activity(g_bank\[7\].u_bank.u_sram.u_macro.A_WEN)" {27705.8 0.0197017}
set "::so::activity(g_bank\[8\].u_bank.u_sram.u_macro.A_CLK)" {1.80002e+08 0.500045}
set "::so::activity(g_bank\[8\].u_bank.u_sram.u_macro.A_MEN)" {1.70668e+06 0.0295526}
set "::so::activity(g_bank\[8\].u_bank.u_sram.u_macro.A_REN)" {1.77317e+06 0.00985085}
set "::so::activity(g_bank\[8\].u_bank.u_sram.u_macro.A_WEN)" {119135 0.0197017}
set "::so::activity(g_bank\[9\].u_bank.u_sram.u_macro.A_CLK)" {1.80002e+08 0.500045}
set "::so::activity(g_bank\[9\].u_bank.u_sram.u_macro.A_MEN)" {1.80088e+06 0.0295526}
set "::so::activity(g_bank\[9\].u_bank.u_sram.u_macro.A_REN)" {1.77317e+06 0.00985085}
set "::so::activity(g_bank\[9\].u_bank.u_sram.u_macro.A_WEN)" {27705.8 0.0197017}
foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] sta::set_power_input_port_activity] {
    foreach object $objects {
        set name [string map {\\ {} / .} [get_full_name $object]]
        if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }
    }
}
