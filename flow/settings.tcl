# KIT
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set design_name dochart_arx
set build_dir build/flow

set tech_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lefs [list \
  $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $kit/sg13g2_io/lef/sg13g2_io.lef \
  $platform/lef/bondpad_70x70.lef \
  $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
  $kit/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef \
  views/arx_pll.lef]

# Liberty by corner: standard cells first, then pads, SRAMs and the PLL's own view
set corner_libs [dict create]
dict set corner_libs slow [list \
  $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
  views/arx_pll_slow.lib]
dict set corner_libs fast [list \
  $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $kit/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib \
  views/arx_pll_fast.lib]

# SYNTHESIS
set clock_period_ps 8510
set abc_driver_cell sg13g2_buf_4
set abc_load_ff 6.0
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}
set clock_gate_cell sg13g2_slgcp_1
set pll_model views/arx_pll.v

# Pads would otherwise serve ABC as buffers; the rest are probe, hold and low-power cells.
set dont_use_cells {sg13g2_IOPad* sg13g2_sighold sg13g2_lgcp_1 sg13g2_dfrbp_2}

# FLOORPLAN
# The core keeps the outline of RTL freeze, which the frozen netlist filled to 52% of its area. A later
# netlist is placed in the same outline, and the floorplan stage stops if it fills more than
# max_utilization of it.
set core_width 2307.36
set core_height 2309.58
set target_utilization 0.52
set max_utilization 0.56
set site CoreSite
set io_site sg13g2_ioSite
set io_corner_site sg13g2_cornerSite
set sealring_offset 70.0
set bondpad_size 70.0
set bondpad_master bondpad_70x70
set pad_height 180.0
set pad_to_core 35.0
set io_filler_cells {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
set pad_corner_cell sg13g2_Corner

# Pad order along each side: west and east from south to north, north and south from west to east
set pad_order [dict create]
dict set pad_order west {
  iovss_w0 adc_sdo0 adc_sdo1 adc_sclk0 adc_cnv0 adc_sdo2 adc_sdo3 vdd_w vss_w
  adc_sdo4 adc_sdo5 adc_sclk1 adc_cnv1 adc_sdo6 adc_sdo7 iovdd_w iovss_w1}
dict set pad_order south {
  iovdd_s adc_sdo8 adc_sdo9 adc_sclk2 adc_cnv2 adc_sdo10 adc_sdo11 vdd_s vss_s0
  adc_sdo12 adc_sdo13 adc_sclk3 adc_cnv3 adc_sdo14 adc_sdo15 vss_s1 iovss_s}
dict set pad_order east {
  iovss_e host_tx_d0 host_tx_d1 host_tx_d2 host_tx_d3 host_tx_valid host_tx_clk iovdd_e0 vdd_e
  vss_e host_rx_clk host_rx_valid host_rx_d0 host_rx_d1 host_rx_d2 host_rx_d3 iovdd_e1}
dict set pad_order north {
  scan_in0 scan_in1 scan_in2 scan_in3 scan_en test_mode rst_n vdd_n scan_out0
  scan_out1 scan_out2 scan_out3 irq pll_lock ref_clk vssa vdda}

# SRAM rows from the top of the core: orientation, west and east macro, and the band below the row
set macro_rows {
  {R0 hist0 hist1 channel_a}
  {MX hist2 hist3 back}
  {R0 hist4 hist5 channel_b}
  {MX hist6 hist7 back}
  {R0 desp0 wgt0 combiner}
  {MX desp1 wgt1 south}
}
set macro_path u_core
set pll_instance u_pll

# Height of each band between rows, by the cells it carries
set band_weight [dict create channel_a 1.0 channel_b 1.0 combiner 1.3 south 0.7]

# The north strip holds the PLL with its ring and a 40 um lane under the ring for the PLL's nets.
set north_strip_height 280.0
set row_back_gap 15.12
# Each row's west SRAM sits against the core's west edge and its east SRAM against the east edge, so that
# the room between them lines up in every row as one central spine of cells and routes. In r05 the rows
# started 320 um from the west edge with 40 um between their SRAMs, and the despreader, which reads every
# history SRAM, was split across the double row between channels A and B: 186 of its nets were routed
# round that row, up to 3 mm for 0.5 mm of half perimeter, and made the worst setup paths.
set macro_edge_gap 10.0
set macro_halo 10.0
set pll_ring 40.0
set pll_corridor_width 120.0

# POWER
set core_ring_width 10.0
set core_ring_spacing 3.0
set core_ring_offset 4.0
set analog_strap_width 8.0
set analog_stub_length 6.0

# CLOCK TREE
set clock_root_net u_core.clk_core
set trunk_buffer sg13g2_buf_16
# Repeater spacing for the least delay, sqrt(2 t / rc), with t = 0.13 ns for a lightly loaded sg13g2_buf_16 at
# slow and Metal4 and Metal5 at 0.44 ohm/um and 0.19 fF/um (flow/wire_rc.tcl). At 400 um the trunk took five
# repeaters and 0.85 ns; at this spacing it takes two (run r07, clock tree trials).
set trunk_step 1800.0
set clock_root_cells {u_core.u_clock_reset.u_core_clk_mux.u_cell u_core.u_clock_reset.u_root_gate.u_cell}
set sram_tap_buffer sg13g2_buf_8
set sram_tap_lead 0.9

# PLACEMENT AND ROUTING
set signal_layers Metal2-Metal5
set clock_layers Metal2-Metal5
set top_signal_layer Metal5
set place_density 0.65

# FILL
# Filler cells only: the decoupling cells broke Metal1 rules beside routed pins.
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
