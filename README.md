# Rolling-guidance detail filter

The detail filter of a smartphone camera ISP's still-capture path: it takes
76x76 frame tiles of 16-bit luma on an AXI4-Stream, runs four 5x5
rolling-guidance passes over each and returns the 60x60 base layer on a
second stream. Pass tables, start and status are on APB3. It is hardened on
ASAP7 at 1.1 GHz (909 ps) as two levels: the filter tile `rgf_tile`, placed
sixteen times, and the top `rgf_top` with twelve 256x128 SRAMs, the sequencer,
the read network and the interfaces.

![routed tile](doc/rgf_tile_routed.png)

## State

The design is **not signed off**. The tile `rgf_tile` is routed to GDS and
gives **SIGNOFF PASS** (`signoff run signoff/rgf_tile.toml`, run record
"Tile: clock tree, routing and the first full sign-off", commit `e3a319b`
and its layout). The top `rgf_top` has its clock tree and a global route with
no overflow on the routed tile's views (run record "Top: first clock tree and
global route", commit `3a76775`); its detailed routing, GDS and full sign-off
run, and with them flat timing and the final-netlist figures, are not done.
The RTL is not frozen yet.

| target | specification | measured | run |
|---|---|---|---|
| throughput at 16 tiles | at most 6,120 cycles a frame tile | 6,064 | bench `workload` |
| throughput at 12 tiles | in proportion (8,160) | 8,067 | `make bench-tiles12` |
| bit-exact against the model | all cases | 12 of 12 bench runs, RTL and tile netlists | `make bench`, tile sign-off |
| tile setup at SS, routed | 909 ps, 27 ps uncertainty, 5% OCV | +27.4 ps | tile sign-off |
| tile hold at FF, routed | 8 ps uncertainty | +6.3 ps | tile sign-off |
| tile shift mode at SS | 10 ns | +3.67 ns | tile sign-off |
| tile utilization | 58% routed | 55.7% | tile sign-off |
| tile static IR drop | 0.8% (of 3% in all) | 0.44% | tile sign-off |
| tile DRC, LVS, antennas | clean | clean | tile sign-off |
| tile clock | balanced tree behind the root gate | 256-303 ps at SS, skew 48 ps | `make tile-clock-report` |
| coverage | 90% of lines and branches | 100% and 100% (top and tile) | CI `coverage-top`, `coverage-tile` |
| top clock | balanced to the tiles' registers | tiles 716 ps, top 656-785 ps (placement parasitics) | Top: first clock tree |
| top global route | no overflow | 0 overflow | Top: first clock tree |
| top setup and hold at global route | 909 ps; hold at FF | -223 ps (scan outputs in functional mode), hold -141 ps (scan inputs) | Top: first clock tree |
| top aspect, channels | about 1.6:1, at most 12 um | 1.60:1, 11.70 um | Top: first placement |
| SLVT share | at most 32% | 10.9% (routed tile, top after its tree) | `make cells-share` |
| gated flops | at least 95% | 99.8% tile, 98.8% top, 99.6% in all | `make cells-share` |
| idle power ratio | at most 15% | 4.6% (routed tile, top after its tree, no top parasitics) | `make power-ratio` |
| scan chains | at most 600 flops, one clock each | tile 5 x 327 and 1 x 326; top 80 x 327, 16 x 325, 15 x 441, 1 x 86 (pclk) | `make scan-shift-tile`, placed top |
| four-state reset | no control output unknown | none unknown | CI `reset-x` |
| top static IR drop | 2.2% | not run | |

The shares and the power ratio are not yet taken from the top's final
netlist, so they are estimates for that level. The top's own logic is 35,857
cells after its clock tree, 12,484 of them buffers (most of them hold
buffers on SRAM and scan inputs); the whole design is about 310,000 cells,
against the plan's estimate of 370,000 (run record "Cell counts and the tile
count").

## Building and testing

Tools (installed on the build machine, not in this repository): the sign-off
command `signoff`, OpenROAD-flow-scripts with OpenROAD, OpenSTA and Yosys,
Verilator, Icarus Verilog and Python 3. The ASAP7 platform is the one shipped
with OpenROAD-flow-scripts.

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's self-checks, the testbench, coverage and mutants at both
levels through `signoff`, the TILES = 12 test, the four-state reset
simulation, the scan shift of the placed tile with a planted broken chain,
the tile's and the top's flow through global placement with their failure
checks (the top on the placed tile's views), the floorplan checks and
`signoff run --early` on the placed levels.

`make signoff` rebuilds both levels to GDS from a clean checkout, runs
`signoff` on the tile and then the top, and the project's own checks
(`scan-shift-tile`, `scan-shift-top`, `reset-x`, `cells-share`,
`power-ratio`, `flat-timing`). It takes hours and is not part of CI.
`make handoff` copies the hand-off views of both levels (GDS, netlist, SPEF,
SDC, LEF, Liberty per corner) into `build/handoff`.

Other targets: `make model` (regenerates `tests/cases`), `make bench`,
`make tile-views`, `make top-grt`, `make tile-clock-report`,
`make top-congestion`. Each own check has a `-fails` target that plants a
bad input and passes only if the check fails.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `tests/` | self-checking testbench, TILES = 12 test, generated vectors in `tests/cases` |
| `model/` | bit-exact reference model and vector generator |
| `flow/` | ORFS configurations, SDC by mode and the Tcl hooks of both levels |
| `signoff/` | sign-off configurations, the specification's locked limits, open items |
| `checks/` | the project's own checks: scan shift, four-state reset, cell shares, power ratio, flat timing |
| `doc/` | specification, interface, tile flow, top floorplan, design review |
| `runs/` | run table and records |
