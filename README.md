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
and its layout; the tile's RTL has not changed since). The RTL is frozen at
commit `f9ea8e3` (doc/spec.rst, "RTL freeze"). The top `rgf_top` was rebuilt
from that RTL with the table bus registered in the slices and its chains
ordered by clock group (commit `3a1d858`, run record "Top: slices take the
table bus, chains by clock group"). It routes globally with no overflow and
in detail with no marker, after a pre-route step that clears supply vias
from under the north tiles' pins. On the routed database, with extracted
wires, it reads -421 ps setup (one table-bus bit to tile 14's slice, 1.4 ns
of slew) and -19.6 ps hold. A scripted timing ECO stage repairs that
database; its first run brought setup to -24.5 ps at that bit and hold to
+5 ps before its reroute, and it did not finish in this session. The top's
GDS, its full sign-off run and pending list, flat timing and the own
figures from its final netlist are therefore still open.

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
| mutants | at least 85% (70% control) | top 28/30 and 17/20, tile 30/30 and 16/20 | CI `function-top`, `function-tile` |
| top aspect, channels | about 1.6:1, at most 12 um | 1.60:1, 11.70 um | Top: first placement |
| top global route | no overflow | 0 overflow | Top: slices take the table bus |
| top detailed route | no marker | 0 markers (7th iteration) | Top: slices take the table bus |
| top setup and hold, routed (flow's extraction) | 909 ps; hold at FF | -421 ps, hold -19.6 ps before the ECO | Top: slices take the table bus |
| top static IR drop | 2.2% | not run | |
| SLVT share | at most 32% | 10.9% (routed tile, top of run 009 after its tree) | `make cells-share` |
| gated flops | at least 95% | 99.8% tile, 98.8% top (run 009), 99.6% in all | `make cells-share` |
| idle power ratio | at most 15% | 4.6% (routed tile, top of run 009 after its tree) | `make power-ratio` |
| scan chains | at most 600 flops, one clock each | tile 5 x 327 and 1 x 326; top 14 x 482 and 1 x 476 (clock groups), 1 x 86 (pclk) | `make scan-shift-tile`, top placement log |
| four-state reset | no control output unknown | none unknown | CI `reset-x` |

The shares and the power ratio come from the earlier top (run 009), not
from the rebuilt top's final netlist, so they are estimates for that level.
The rebuilt top has 33,575 cells of its own after global route; the whole
design is about 310,000 cells, against the plan's estimate of 370,000 (run
record "Cell counts and the tile count").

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
