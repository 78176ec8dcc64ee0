# Rolling-guidance detail filter

The detail filter of a smartphone camera ISP's still-capture path: it takes
76x76 frame tiles of 16-bit luma on an AXI4-Stream, runs four 5x5
rolling-guidance passes over each and returns the 60x60 base layer on a
second stream. Pass tables, start and status are on APB3. It is hardened on
ASAP7 at 1.1 GHz (909 ps) as two levels: the filter tile `rgf_tile`, placed
sixteen times, and the top `rgf_top` with twelve 256x128 SRAMs, the sequencer,
the read network and the interfaces.

![routed top](doc/rgf_top_routed.png)

## State

The design is **not signed off**. Both levels are built on the outlines that
the specification's goals allow. The tile `rgf_tile` (46.656 x 93.42 um) is
routed to GDS and gives **SIGNOFF PASS** (layout and sign-off at commit
`8f55a8f`, run record "Tile: the 58% outline"). The RTL is frozen at commit
`f9ea8e3`. The top `rgf_top` (457.164 x 287.28 um) goes through every stage
to GDS, its timing ECO included, with the flow of commit `0e608bd`; its
sign-off run gives **SIGNOFF FAIL** only because two pending rows (IR and
DRC, now passing) and the recorded figures of the first outline no longer
matched, and the rows are updated (run record "Top: the 58% outline"). The
misses left, each in `signoff/pending`: setup -25.8 ps on 24 endpoints, hold
-14.2 ps on `m_axis_tready`, slew on 76 pins (the alignment's clock branch
nets among them), port-register skew 59 ps and clock slew 103 ps at TT; the
top's scan-shift check fails its flop count, not yet diagnosed, and flat
timing has not run on these netlists. The figures of the table below that
name run 011 or earlier come from the first outline.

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
| top detailed route | no marker | 1,145 router markers after the ECO's fallback reroute (0 before the ECO); sign-off's routing check passes | Top: timing ECO on the routed database |
| top setup at SS, routed | 909 ps, 27 ps uncertainty, 5% OCV | -136.1 ps, 11 endpoints (pending) | top sign-off |
| top hold at FF, routed | 8 ps uncertainty | -5.7 ps, 1 endpoint (pending) | top sign-off |
| top slew, capacitance, clock skew | Liberty and sign-off limits | 101 slew and 4 capacitance misses, port skew 75.7 ps, clock slew 154 ps (pending) | top sign-off |
| top DRC, LVS | clean | 3,212 V6 spacing markers in the grid (pending); LVS clean | top sign-off |
| top static IR drop | 2.2% | 2.25% on VDD (pending) | top sign-off |
| flat timing, whole hierarchy | setup at SS, hold at FF, both modes | setup -136.1 ps (TNS -866.7 ps), hold -5.7 ps; shift setup +5.05 ns (pending) | `make flat-timing` |
| SLVT share | at most 32% | 11.0% | `make cells-share`, final netlists |
| gated flops | at least 95% | 99.8% tile, 98.9% top, 99.6% in all | `make cells-share`, final netlists |
| idle power ratio | at most 15% | 4.96% (7.45 mW idle, 150.1 mW full load) | `make power-ratio`, final netlists |
| scan chains | at most 600 flops, one clock each | tile 5 x 327 and 1 x 326; top 14 x 482, 1 x 476 and 1 x 86 (pclk); 38,686 flops shifted | `make scan-shift-tile`, `make scan-shift-top`, final netlists |
| four-state reset | no control output unknown | none unknown | CI `reset-x` |

The top has 33,771 cells of its own in its final netlist and the whole
design 307,979, against the plan's estimate of 370,000 (run
record "Cell counts and the tile count").

## Building and testing

Tools (installed on the build machine, not in this repository): the sign-off
command `signoff`, OpenROAD-flow-scripts with OpenROAD, OpenSTA and Yosys,
Verilator, Icarus Verilog and Python 3. The ASAP7 platform is the one shipped
with OpenROAD-flow-scripts.

The test command, which CI runs through `.ci/run`:

    make -j3 --output-sync=target ci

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
