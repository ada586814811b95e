# CLOCKS
# The reference pad carries the core clock at full rate, and the reference domain runs on it too.
create_clock -name clk_core -period 8.51 [get_ports ref_clk]

# MODE
# Bypass holds the PLL's EN low and switches the core clock mux to the reference pad.
set_case_analysis 1 [get_ports test_mode]
# Scan enable is low outside shift, so the RX clock mux passes host_rx_clk.
set_case_analysis 0 [get_ports scan_en]

# REFERENCE DOMAIN PORTS
set_output_delay -clock clk_core -max 3.41 [get_ports pll_lock]
set_output_delay -clock clk_core -min 0.0 [get_ports pll_lock]

# EN is held low in bypass, so pll_lock stays low, which the bypass bench run asserts. Its output pad alone
# takes more than the 60% of a core period that the budget leaves, so it is given two periods.
set_multicycle_path 2 -setup -to [get_ports pll_lock]
# Hold stays on the launching edge.
set_multicycle_path 1 -hold -to [get_ports pll_lock]

# PLL LOCK
# EN is held low in test mode, so LOCK stays low and its synchronizers see a constant.
set_case_analysis 0 [get_pins u_pll/LOCK]
