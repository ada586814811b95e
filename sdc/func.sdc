# CLOCKS
create_clock -name clk_ref -period 42.55 [get_ports ref_clk]
create_clock -name clk_core -period 8.51 [get_pins u_pll/CLK]

# MODE
# Functional mode runs the core from the PLL with scan off, so the core clock mux passes the PLL.
set_case_analysis 0 [get_ports test_mode]
# Scan enable is low outside shift.
set_case_analysis 0 [get_ports scan_en]
# The timer counts clocks at registers without case analysis, so the reference input of the core clock mux
# is cut too. Otherwise clk_ref would appear beside clk_core on every core register.
set_disable_timing -from A1 -to X [get_cells u_core.u_clock_reset.u_core_clk_mux.u_cell]

# REFERENCE DOMAIN PORTS
set_output_delay -clock clk_ref -max 17.02 [get_ports pll_lock]
set_output_delay -clock clk_ref -min 0.0 [get_ports pll_lock]

# PLL ENABLE AND LOCK
# LOCK is asynchronous, although the PLL's Liberty gives it an arc from EN. Its two synchronizers
# (core and reference domain) take it within one core period and have no hold relation with EN.
set_max_delay 8.51 -ignore_clock_latency -through [get_pins u_pll/LOCK]
# Hold is not checked on the asynchronous LOCK, which only feeds synchronizers.
set_false_path -hold -through [get_pins u_pll/LOCK]
