include = "signoff/autofocus.limits.toml"
name = "autofocus-handshake"
design = "eco/design.json"

[files]
synth = "build/eco/synth/autofocus.v"
odb = "build/autofocus/7_handshake.odb"
gds = "build/autofocus/7_handshake.gds"

# FROZEN LAYOUT
# The handshake change is an ECO on the frozen block's routed database.
[frozen]
start = "build/autofocus/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = ["u_config_ring.*", "load_slew2379"]
reason = "the ECO removes and reconnects only config_ring's cells, and the one slew buffer (load_slew2379) whose loads were all removed config_ring cells; new cells are legalized with every other cell locked"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# MACROS
# The flow's copies of the LEFs carry an antenna gate area on every input,
# which the kit's LEFs lack. The simulation models drop the kit model's
# per-access messages and keep its timing: inputs taken at the rising edge,
# port 1 read data after the falling edge.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/tech/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/tech/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv"]

[[timing.macro_pin]]
name = ["*macro/addr0*", "*macro/addr1*", "*macro/wmask0*"]
reason = "the macros' Liberty limits address and mask slew to 0.04 ns, which no kit cell can drive; their library default of 0.5 ns holds these pins instead"

# SCAN PORTS IN FUNC
# The specification budgets the scan ports in shift and capture only. In func
# they keep the image and phase streams' budgets, so that no port is left
# without a delay.
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 6.25]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset asserts at once and releases at a clock edge through a reset_sync in each clock that it clears; the core's staging flops and the ring side's half of the handshake take the other resets only through a reset_sync that samples them at clock edges, so a word torn near a capture edge is discarded before it is committed, and the other registers that a reset can tear without clearing them (request_data and the staged words) are loaded again before they are used"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift", "capture"]
reason = "test_mode bypasses every reset_sync so that the tester drives reset directly"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_ring.request_toggle", "u_config_ring.acknowledge_toggle"]
reason = "toggle handshake of the configuration transfer between ring_clk and clk"

[[crossing]]
scheme = "qualified"
from = ["u_config_ring.request_data", "u_config_ring.status_held"]
reason = "held stable while a transfer is open and sampled only after the synchronized toggle changes"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"
