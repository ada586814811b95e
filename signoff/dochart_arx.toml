include = "signoff/dochart_arx.limits.toml"
design = "design.json"

[vars]
flow = "build/flow"

[files]
synth = "$flow/1_synth.v"
odb = "$flow/final.odb"
gds = "$flow/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["sdc/func.sdc", "sdc/common_functional.sdc", "sdc/common_margins.sdc"]

[[mode]]
name = "bypass"
sdc = ["sdc/bypass.sdc", "sdc/common_functional.sdc", "sdc/common_margins.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/shift.sdc", "sdc/common_margins.sdc"]

# CORNERS
# The kit's standard-cell corners, each with the pad library at the same core voltage and temperature.
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "arx_pll"
lef = "views/arx_pll.lef"
lib = { slow = "views/arx_pll_slow.lib", typical = "views/arx_pll_typ.lib", fast = "views/arx_pll_fast.lib" }
model = ["tb/arx_pll_model.sv"]

# GATE-LEVEL MODELS
# The kit's Liberty gives the analog pad's pin pad the function "(pad)", from which a gate-level model drives
# the net from itself and Verilator stops. The pad has no logic function here, so it is modelled by its pins.
[sim]
models = ["tb/iopad_analog_model.v"]

# BOARD LOAD ON OUTPUT PADS
[[timing.macro_pin]]
name = ["u_pad_adc_sclk*/pad", "u_pad_adc_cnv*/pad", "u_pad_host_tx_*/pad", "u_pad_scan_out*/pad", "u_pad_irq/pad", "u_pad_pll_lock/pad"]
reason = "Each output pad drives the 10 pF board load of the specification, above the 2.1 pF limit of the pad's Liberty at slow although inside the range of its delay tables."

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_host_link.u_queue.wr_*", "u_core.u_host_link.u_rx.drop_gray", "u_core.u_host_link.u_rx.frame_toggle"]
reason = "RX domain to core: the input queue's Gray write pointer (synthesis may keep a bit on its binary twin), the Gray drop count and the framing-error toggle, each through a two-flop synchronizer."

[[crossing]]
scheme = "qualified"
from = ["u_core.u_host_link.u_queue.slots"]
reason = "Input queue words are written in the RX domain and read by the core only at a slot that the synchronized write pointer has passed."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_host_link.u_queue.rd_*", "u_core.u_host_link.core_active"]
reason = "Core to RX domain: the input queue's read pointer, a single Gray register, and the core-active flag, each through a two-flop synchronizer."

[[crossing]]
scheme = "reset"
from = ["u_core.u_clock_reset.en_ready"]
to = ["u_core.u_clock_reset.u_core_reset.*"]
modes = ["func"]
reason = "The PLL's EN returns as LOCK, which asserts the core reset at once, since the PLL clock can stop with it. The core reset synchronizer releases the reset on the PLL's clock."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_clock_reset.en_ready"]
modes = ["func"]
reason = "The PLL's EN, from the reference domain, returns as the asynchronous LOCK, which a two-flop synchronizer takes on the PLL's clock."

[[crossing]]
scheme = "reset"
from = ["rst_n", "u_core.u_clock_reset.u_rx_reset.rst_out_n"]
modes = ["func"]
reason = "The chip reset pad and the RX reset are released through a reset synchronizer in each domain that they reach."

[[crossing]]
scheme = "reset"
from = ["rst_n", "u_core.u_clock_reset.u_rx_reset.rst_out_n"]
modes = ["bypass", "shift"]
reason = "With test_mode at 1 every reset comes from the rst_n pad alone, through the same reset synchronizers as in func, whose flip-flops stay out of the scan chains."

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The chains are stitched after synthesis. The RTL leaves scan_in unread and ties scan_out low, and scan_en is low in functional operation."

# LOCKUP LATCHES
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "A scan chain passes from one clock to another through a lockup latch, transparent while the launching clock is low, so that the receiving flop takes the bit of the same shift cycle."

# OUTLINE AT RTL FREEZE
# The frozen netlist at 52% starting utilization gives a core of 2,307.36 x 2,309.58 um and a die of
# 3,017.76 x 3,020.22 um.
[[goal]]
figure = "die_width_um"
max = 3017.76

[[goal]]
figure = "die_height_um"
max = 3020.22

[[goal]]
figure = "core_width_um"
max = 2307.36

[[goal]]
figure = "core_height_um"
max = 2309.58

# POWER
[power]
workload = "test=workload"
# The PLL draws 3 mA from its 1.2 V VDDA pad, which its Liberty view does not state.
macro_mw.arx_pll = 3.6
