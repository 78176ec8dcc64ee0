include = "signoff/rgf_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/rgf_top/results/asap7/rgf_top/base/1_2_yosys.v"
odb = "build/flow/rgf_top/results/asap7/rgf_top/base/6_final.odb"
gds = "build/flow/rgf_top/results/asap7/rgf_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/rgf_top/rgf_top.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/rgf_top/rgf_top_shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "rgf_tile"
lef = "build/flow/rgf_tile/results/asap7/rgf_tile/base/rgf_tile.lef"
gds = "build/flow/rgf_tile/results/asap7/rgf_tile/base/6_final.gds"
lib = { slow = "build/flow/rgf_tile/results/asap7/rgf_tile/base/rgf_tile_slow.lib", typical = "build/flow/rgf_tile/results/asap7/rgf_tile/base/rgf_tile_typical.lib", fast = "build/flow/rgf_tile/results/asap7/rgf_tile/base/rgf_tile_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement, and test_mode only opens the clock gates"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
reason = "outside pins, each synchronized in its own clock on both edges"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request_q", "u_apb.ack_q", "u_apb.alive_q", "u_regs.irq_level_q"]
reason = "four-phase request and acknowledge of the APB bridge, the engine's alive flag and the interrupt level"

[[crossing]]
scheme = "qualified"
from = ["u_apb.hold_addr", "u_apb.hold_write", "u_apb.hold_wdata", "u_apb.response_data", "u_apb.response_error"]
reason = "access and response words held stable while the request or acknowledge that qualifies them is up"
