# Teslin-XBAR sign-off configuration
# The locked limits, and the shift port registers that 'make offsets' lists from the final netlist
include = ["signoff/teslin_xbar.limits.toml", "signoff/teslin_xbar.offsets.toml"]
design = "design.json"
patience = 5

[files]
synth = "build/synth/teslin_xbar.v"
def = "build/final/teslin_xbar.def"
gds = "build/final/teslin_xbar.gds"

# Modes
[[mode]]
name = "func"
sdc = ["flow/sdc/teslin_xbar_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/teslin_xbar_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/sdc/teslin_xbar_capture.sdc"]

# Buffer macros with the project's own models
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]

# Inputs that the design reads nowhere
[[allow]]
what = "unread_input"
names = ["cluster0_wlast", "cluster1_wlast", "dma_wlast", "bridge_wlast"]
reason = "the write path counts each burst's beats from its AWLEN and forms WLAST towards the targets itself, as the interface specifies, so an initiator's WLAST carries nothing more"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_main.cfg_req", "u_main.u_config_regs.cfg_ack"]
reason = "the ring's request flag enters fclk, and fclk's acknowledge returns to rclk, each through one two-stage synchronizer ahead of the split into the copies"

[[crossing]]
scheme = "qualified"
from = ["u_ring_main.cfg_write", "u_ring_main.cfg_wdata", "u_ring_main.cfg_addr"]
reason = "the ring frame is held in rclk from before the request flag rises until the acknowledge returns, and fclk takes it only once the synchronized flag is seen"

[[crossing]]
scheme = "qualified"
from = ["u_main.u_config_regs.cfg_rdata", "u_main.u_config_regs.cfg_ring_inject", "u_main.u_config_regs.cfg_error"]
reason = "the response is loaded with the acknowledge and held in fclk, through any fclk reset, until fclk sees the ring withdraw its request, and rclk takes it only once the synchronized acknowledge is seen"

[[crossing]]
scheme = "reset"
from = ["fclk_rst_n"]
to = ["u_fclk_reset.first_stage", "u_fclk_reset.second_stage"]
reason = "fclk_rst_n is asserted asynchronously and released through its own two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["rclk_rst_n"]
to = ["u_rclk_reset.first_stage", "u_rclk_reset.second_stage"]
reason = "rclk_rst_n is asserted asynchronously and released through its own two-stage synchronizer"

# Scan is inserted by the layout flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and their chains are added after the floorplan; scan_out is tied low in the RTL"

# Faults of the design's own hazards, tried at a release
# The first one's build runs the clock-tree stage again with the patched group script, from the placed stage that
# it names as needs, since the copy leaves larger built files behind.
[[fault]]
name = "shift_groups_one_tap"
patch = "tests/faults/shift_groups_one_tap.patch"
build = "rm -f build/cts/inputs.sha256 && make cts"
needs = ["build/synth/teslin_xbar.v", "build/floorplan/teslin_xbar.def", "build/scan/teslin_xbar.def",
         "build/pdn/teslin_xbar.def", "build/place/teslin_xbar.def", "build/place/teslin_xbar.odb",
         "build/place/scan_chains.tsv"]
command = "make shift-offsets"
says = "shift group offsets are outside"
release = true

[[fault]]
name = "lockstep_bit_masked"
patch = "tests/faults/lockstep_bit_masked.patch"
fails = "bench:run/test=lockstep"
release = true

[[fault]]
name = "synchronizer_one_stage"
patch = "tests/faults/synchronizer_one_stage.patch"
build = "PIN_ORDER_OTHER_DIE=1 make scan && mkdir -p build/final && cp build/scan/teslin_xbar.def build/final/teslin_xbar.def"
fails = "crossings:synchroniser/u_ring_main.cfg_req"
release = true
