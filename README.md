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

Both levels give **SIGNOFF PASS** on the current RTL, and the project's own
checks pass on the final netlists (run 024, run record "Top: the bridge's
response fix, rebuilt from a clean folder"). The RTL was frozen at commit
`f9ea8e3` and has changed once since, at commit `d9b92d7`: the APB bridge's
response words no longer take `rst_n`, so a read in flight when `rst_n`
falls is answered with PSLVERR or with the value of its access cycle (bench
run `reset_clk`, which fails on the RTL before the change).

The figures below come from run 024, built from an empty build folder with
the flow of commit `b867399` and signed off by `make -j3 signoff` at commit
`beea74a` (which adds only `--record` to the sign-off steps), with
`signoff/pending` empty.

- The tile `rgf_tile` (46.656 x 93.42 um) gives **SIGNOFF PASS** (setup
  +11.5 ps, hold +6.7 ps, 58.4% utilization), built three times from a clean
  folder in runs 017, 018 and 024 with the same figures.
- The top `rgf_top` gives **SIGNOFF PASS** (setup +10.1 ps at SS, hold
  +5.0 ps at FF).
- Flat timing of the whole hierarchy passes (+10.1 ps at SS, +5.0 ps at FF,
  in both modes), and so do the scan shift of every chain, the four-state
  reset simulation, the cell shares and the idle power ratio.
- Not shown: one `make signoff` call from a clean checkout to its end. Run
  024's stages ran in three calls, each from the content-hashed stamps of the
  one before: the first `make -j3 signoff` stopped in the ECO stage, that
  stage then ran on its own after three fixes, and a last `make -j3 signoff`
  ran finish and every sign-off step.
- The ECO routes every signal net again from its guides. Routes that kept
  the other nets' wires stopped on DRT-1231 at untouched pins in runs 017,
  022, 023 and 024, for a cause that is not known. The list of pins that they
  cleared, `flow/rgf_top/eco_route_clear.txt`, is no longer read. It ran
  with the flow up to commit `fd1265a`.
- The top's worst slew pin is 0.5 ps inside its limit (0.3195 ns at SS, the
  first hold buffer in front of a slice flop of tile 11, at the end of a
  long scan-in wire), so a reroute nearby could take it over.

| target | specification | measured | run |
|---|---|---|---|
| throughput at 16 tiles | at most 6,120 cycles a frame tile | 6,064 | bench `workload` |
| throughput at 12 tiles | in proportion (8,160) | 8,067 | `make bench-tiles12` |
| bit-exact against the model | all cases | 12 of 12 bench runs on the RTL and on run 024's netlists | `make bench`, sign-off |
| tile setup at SS, routed | 909 ps, 27 ps uncertainty, 5% OCV | +11.5 ps | tile sign-off, 024 |
| tile hold at FF, routed | 8 ps uncertainty | +6.7 ps | tile sign-off, 024 |
| tile shift mode at SS | 10 ns | +3.65 ns | tile sign-off, 024 |
| tile utilization | 58% routed | 58.4% | tile sign-off, 024 |
| tile static IR drop | 0.8% (of 3% in all) | 0.34% | tile sign-off, 024 |
| tile DRC, LVS, antennas | clean | clean | tile sign-off, 024 |
| tile clock | balanced tree behind the root gate | 263 to 305 ps at SS, skew 42.5 ps | `make tile-clock-report`, 017 |
| coverage | 90% of lines and branches | 100% and 100% (top and tile) | CI `coverage-top`, `coverage-tile` |
| mutants | at least 85% (70% control) | top 28/30 and 17/20, tile 30/30 and 16/20 | CI `function-top`, `function-tile` |
| top outline | about 1.6:1, channels at most 12 um, at most 131,500 um2 | 1.59:1, 11.95 um, 131,334 um2 | top sign-off, 024 |
| top global route | no overflow | 0 overflow, 762,536 um | 024 |
| top detailed route | no marker | 0 router markers in the route stage and in the ECO's route | 024 |
| top setup at SS, routed | 909 ps, 27 ps uncertainty, 5% OCV | +10.1 ps | top sign-off, 024 |
| top hold, routed | 8 ps uncertainty, at every corner | +5.0 ps at FF, +23.7 ps at SS, +11.5 ps at TT | top sign-off, 024 |
| top shift mode at SS | 10 ns | +4.99 ns | top sign-off, 024 |
| top slew, capacitance | Liberty limits, a buffer at every port | met at every corner (worst 0.3195 ns at SS); capacitance met; every port buffered | top sign-off, 024 |
| top clocks | port registers within 45.5 ps of the mean, clock pins at most 60 ps at TT | port skew 37.8 ps at SS (0 of 239 over), clock slew at most 45.2 ps at TT; mean arrival 612 ps at SS | top sign-off, 024 |
| top DRC, LVS | clean | clean (deck on 267 of 1,334 windows) | top sign-off, 024 |
| top static IR drop | 2.2% | 1.26% on VDD, 0.93% on VSS | top sign-off, 024 |
| flat timing, whole hierarchy | setup at SS, hold at FF, both modes | setup +10.1 ps at SS, hold +5.0 ps at FF, shift setup +4.99 ns; no miss | `make flat-timing`, 024 |
| SLVT share | at most 32% | 10.37% | `make cells-share`, 024 |
| gated flops | at least 95% | 99.8% tile, 98.9% top, 99.6% in all | `make cells-share`, 024 |
| idle power ratio | at most 15% | 4.62% (6.96 mW idle, 150.6 mW full load) | `make power-ratio`, 024 |
| scan chains | at most 600 flops, one clock each | tile 5 x 327 and 1 x 326; top 14 x 482, 1 x 476 and 1 x 86 (pclk); 38,686 flops shifted | `make scan-shift-tile`, `make scan-shift-top`, 024 |
| four-state reset | no control output unknown | none unknown | CI `reset-x` |

The top has 32,495 cells of its own in its final netlist and the whole
design 310,223, against the plan's estimate of 370,000 (run record "Cell
counts and the tile count").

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

`make -j3 signoff` rebuilds both levels to GDS from a clean checkout, runs
`signoff` on the tile and then the top (recording their figures in
`runs/signoff.csv`), and the project's own checks
(`scan-shift-tile`, `scan-shift-top`, `reset-x`, `cells-share`,
`power-ratio`, `flat-timing`). Each step writes its log and exit status in
`build/signoff/steps`, and a failing step does not stop the others. With
`-j3` the tile's steps run while the top is built, and the top's own checks
beside its sign-off. It takes hours and is not part of CI.
`make handoff` copies the hand-off views of both levels (GDS, netlist, SPEF,
SDC, LEF, Liberty per corner) into `build/handoff`.

The hand-off views of run 024 (flow of commit `b867399`) are built by
`make handoff` into `build/handoff/rgf_tile` and `build/handoff/rgf_top`:
GDS, LEF abstract, Liberty at SS, TT and FF (one corner a session,
propagated clocks, no port drivers; the top's typical view reads the SRAM's
and the tile's typical views), final netlist, SPEF, the flow's final SDC and
the SDC of each mode. doc/integration.rst describes their use.

Run 024's stages took, on its build machine: the tile to its views 32
minutes (six threads) and its sign-off 29, the top from synthesis to
detailed placement 14, the clock tree 4, global route 39, detailed route 100
(twelve threads), the ECO's extraction, swaps and buffers 5 and its route
97 (twelve threads), finish 8, the top's sign-off 51 (eight jobs, beside the
own checks) and flat timing 10. One `make signoff` call therefore
comes to about 6 hours when the ECO adds buffers, and about 4.5 hours when
its swaps are enough.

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
