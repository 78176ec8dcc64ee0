# Rolling-guidance detail filter

The detail filter of a smartphone camera ISP's still-capture path: it takes
76x76 frame tiles of 16-bit luma on an AXI4-Stream, runs four 5x5
rolling-guidance passes over each and returns the 60x60 base layer on a
second stream. Pass tables, start and status are on APB3. It is hardened on
ASAP7 at 1.1 GHz (909 ps) as two levels: the filter tile `rgf_tile`, placed
sixteen times, and the top `rgf_top` with twelve 256x128 SRAMs, the sequencer,
the read network and the interfaces.

![placed top](doc/rgf_top_placed.png)

## State

The design is **not signed off**. Both levels are synthesized at full size and
placed on their own floorplans at 909 ps. Clock trees, routing, GDS and the
full sign-off run are the next work. The figures below come from the runs
named in the last column (records in `runs/`), made on commit `1e153a0`; the
bench figures also hold at the README's own commit.

| target | specification | measured | run |
|---|---|---|---|
| throughput at 16 tiles | at most 6,120 cycles a frame tile | 6,064 | bench `workload` |
| throughput at 12 tiles | in proportion (8,160) | 8,067 | `make bench-tiles12` |
| bit-exact against the model | all cases | 12 of 12 bench runs pass | `make bench`, signoff bench |
| clk setup at SS, placed tile | within 5% of 909 ps | WNS 0 ps (worst slack +108 ps) | Tile: first placement |
| clk setup at SS, placed top | within 5% of 909 ps | WNS -4.3 ps (-31.7 ps with the scan enable free) | Top: first placement |
| top global route | no overflow | 0 overflow, central cut at 61% of its M6 tracks | Top: first placement |
| tile utilization at placement | 58% routed | 49.6% placed (57% with a trial tree) | Tile: first placement |
| top aspect, channels | about 1.6:1, at most 12 um | 1.60:1, 11.70 um | Top: first placement |
| SLVT share | at most 32% | 15.6% (placed tile) | Tile: first placement |
| gated flops | at least 95% | 99.8% tile, 98.8% top (synthesis) | RTL synthesis |
| scan chains | at most 600 flops | tile 6 x 327; top 15 x 441 (clk) and 1 x 86 (pclk) | flow scripts |
| static IR drop | 3% (tile 0.8%, top 2.2%) | not run | |
| idle power ratio | at most 15% | not run | |
| hold at FF, all sign-off checks | signed off | not run | |

Cells: the tile synthesizes to 14,851 cells (1,960 flops), the top's own logic
to 24,640 (26,575 placed), so the whole design is about 259,000 cells at placement,
against the plan's estimate of 370,000. Sixteen tiles stay, because twelve
would move the total further from that estimate; nothing was added to reach a
size (run record "Cell counts and the tile count"). The top's own logic is
over its budget of 17,000 cells.

## Building and testing

Tools (installed on the build machine, not in this repository): the sign-off
command `signoff`, OpenROAD-flow-scripts with OpenROAD, OpenSTA and Yosys,
Verilator and Python 3. The ASAP7 platform is the one shipped
with OpenROAD-flow-scripts.

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's self-checks, the testbench and mutants at both levels
through `signoff`, the TILES = 12 test, the tile's and the top's flow through
global placement with their failure checks, the floorplan checks and
`signoff run --early` on the placed levels.

Other targets: `make model` (regenerates `tests/cases`), `make bench`,
`make tile-abstract` (the tile's LEF and Liberty views), `make top-place`,
`make top-congestion`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `tests/` | self-checking testbench, TILES = 12 test, generated vectors in `tests/cases` |
| `model/` | bit-exact reference model and vector generator |
| `flow/` | ORFS configurations, SDC by mode and the Tcl hooks of both levels |
| `signoff/` | sign-off configurations, the specification's locked limits, open items |
| `doc/` | specification, interface, tile flow, top floorplan, design review |
| `runs/` | run table and records |
