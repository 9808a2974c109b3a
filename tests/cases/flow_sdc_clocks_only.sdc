# Deliberately incomplete: clocks without port delays leave endpoints unconstrained.
create_clock -name core_clk -period 7.58 [get_ports core_clk]
create_clock -name axil_clk -period 15.16 [get_ports axil_clk]
