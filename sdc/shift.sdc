# CLOCKS
# The reference pad clocks every chain, through the core clock mux and the RX clock mux.
create_clock -name clk_scan -period 50.0 [get_ports ref_clk]

# The TX divider's flip-flops may shift in a chain, so the clock of the TX port registers can rise on any
# scan clock edge. It is timed as the scan clock itself, taken at the TX clock buffer and forwarded to its port.
set tx_buffer [get_pins u_core.u_host_link.u_tx_clk_buf.u_cell/X]
create_generated_clock -name clk_scan_tx -master_clock clk_scan -divide_by 1 \
  -source [get_pins u_core.u_clock_reset.u_core_clk_mux.u_cell/X] $tx_buffer
create_generated_clock -name host_tx_clk -master_clock clk_scan_tx -divide_by 1 \
  -source $tx_buffer [get_ports host_tx_clk]

# MODE
# Test mode switches the core clock mux to the reference pad and holds the PLL's EN low.
set_case_analysis 1 [get_ports test_mode]
# Scan enable selects the scan path of every chain and, with test mode, the reference pad for the RX domain.
set_case_analysis 1 [get_ports scan_en]

# SCAN PORTS
set_input_delay -clock clk_scan -max 20.0 [get_ports scan_in*]
set_input_delay -clock clk_scan -min 10.0 [get_ports scan_in*]
set_output_delay -clock clk_scan -max 20.0 [get_ports scan_out*]
set_output_delay -clock clk_scan -min 0.0 [get_ports scan_out*]

# FUNCTIONAL PORTS
# Converter and host pins are idle during shift and are held to the scan clock's budget.
set functional_inputs [get_ports {test_mode scan_en adc_sdo* host_rx_clk host_rx_valid host_rx_d*}]
set_input_delay -clock clk_scan -max 20.0 $functional_inputs
set_input_delay -clock clk_scan -min 0.0 $functional_inputs
# The tester holds the converter data and host link inputs low for the whole shift. Each converter data pad
# reaches its capture register's D pin through the pad alone, 4.7 ns ahead of the clock tree's insertion delay.
set_case_analysis 0 [get_ports {adc_sdo* host_rx_clk host_rx_valid host_rx_d*}]
set functional_outputs [get_ports {pll_lock irq adc_sclk* adc_cnv* host_tx_valid host_tx_d*}]
set_output_delay -clock clk_scan -max 20.0 $functional_outputs
set_output_delay -clock clk_scan -min 0.0 $functional_outputs

# SCAN FLOP DATA PINS AND CLOCK GATE ENABLES
# With scan_en at 1 every scan flop stores its scan input (SCD), so what reaches its functional D pin in a shift
# cycle is never stored, and every clock gate passes the clock whatever its GATE pin holds, since its SCE pin is
# at 1. The kit's Liberty puts no condition on SCE in those pins' hold checks, so the timer checks them all the
# same. Under the one scan clock the RX domain's short tree against the core's tree of about 4.7 ns read up to
# 2.35 ns of hold miss at slow on 292 such D pins in run r07a. Hold from registers to those pins is therefore
# not timed in shift. make check-shift-capture proves on the final netlist, under this mode's case analysis,
# that SCE is at 1 on every cell whose pin this names; ports, scan inputs (SCD), synchronizers, resets and
# outputs keep their checks.
set scan_capture_pins [concat \
  [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_sdf*"] -filter "name == D"] \
  [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_slgcp*"] -filter "name == GATE"]]
set_false_path -hold -from [all_registers] -to $scan_capture_pins

# CHIP RESET
# rst_n is asynchronous and reaches only reset synchronizers and the lock synchronizer, so it has no input
# delay and its path is bounded to one core period instead.
set_max_delay 8.51 -ignore_clock_latency -from [get_ports rst_n]
# Hold is not checked on the asynchronous rst_n.
set_false_path -hold -from [get_ports rst_n]

# PLL LOCK
# EN is held low in test mode, so LOCK stays low and its synchronizers see a constant.
set_case_analysis 0 [get_pins u_pll/LOCK]
