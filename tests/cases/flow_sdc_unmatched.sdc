# Deliberately wrong: names a port that XENG does not have.
source constraints/xeng_func.sdc
set_input_delay 1.0 -clock core_clk [get_ports s_axis_tuser]
