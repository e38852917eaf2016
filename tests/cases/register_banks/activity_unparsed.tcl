set "::so::activity(clk_core)" {1.6e+09 0.5}
set "::so::activity(clkbuf_0_clk_core.A)" {1.6e+09 0.5}
set "::so::activity(clkbuf_0_clk_core.Y)" {1.6e+09 0.5}
set "::so::activity(u_a.u_gate.u_icg.GCLK)" {4e+08 0.125}
set "::so::activity(u_a.word\[0\]\$_DFF_P_.CLK)" {4e+08 0.125}
set "::so::activity(u_a.word\[1\]\$_DFF_P_.CLK)" {4e+08 0.125}
set ::so::activity(u_b.count) 1.6e+09
foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] sta::set_power_input_port_activity] {
    foreach object $objects {
        set name [string map {\\ {} / .} [get_full_name $object]]
        if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }
    }
}
