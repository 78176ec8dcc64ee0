include = "signoff/rgf_tile.limits.toml"
design = "designs/rgf_tile.json"

[files]
synth = "build/flow/rgf_tile/results/asap7/rgf_tile/base/1_2_yosys.v"
odb = "build/flow/rgf_tile/results/asap7/rgf_tile/base/6_final.odb"
gds = "build/flow/rgf_tile/results/asap7/rgf_tile/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/rgf_tile/rgf_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/rgf_tile/rgf_tile_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement, and test_mode only opens the clock gates"

# The bench around the tile holds the top's SRAMs
[[macro]]
name = "fakeram_256x128"

# Port budgets, as percentages of the clk period spent outside the tile
[[timing.port]]
name = "*"
input_pct = [0, 20]
output_pct = [0, 60]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["win_wake", "win_valid", "tbl_we", "win_pass*", "win_row*", "win_i*", "win_g*", "center_g*", "tbl_copy", "tbl_addr*", "tbl_data*", "rst_n", "scan_in*"]
input_pct = [0, 60]
