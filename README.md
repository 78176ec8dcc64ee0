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

The RTL changed at commit `d9b92d7`: the APB bridge's response words no
longer take `rst_n`, so a read in flight when `rst_n` falls is answered with
PSLVERR or with the value of its access cycle, never OKAY with cleared data
(bench run `reset_clk`, which fails on the RTL before the change). Before
that change the RTL had been frozen at commit `f9ea8e3`.

**The current RTL is not signed off.** Its layout is run 024 (run record
"Top: the bridge's response fix, rebuilt from a clean folder"), built from an
empty build folder. Its tile gives **SIGNOFF PASS** with the figures of runs
017 and 018. Its top reached detailed route with 0 markers. The ECO stage
then had more to mend than in earlier runs (four nets over the slew limit and
two hold misses after the swaps) and needed two new rules for it. The route
of its eleven new buffers stopped twice on DRT-1231 at untouched pins and had
not finished when the session ended, so the top has no sign-off of the
current RTL. `signoff/pending` holds the top's `rtl` and `gatesim` checks,
which the last signed-off database cannot pass on the current RTL.

The figures below come from run 023 (run record "Top: slew ECO route, second
try"), the last signed-off layout, of the RTL at `f9ea8e3`. Its top was built
with the flow of commit `8824e0d` from run 018's tile and placement and run
021's route: leaf clock buffers moved onto their registers after the tree,
the port-register and clock-pin step at global route, slew repaired to 25%
under the limit there, one detailed route, and an ECO that swaps cells
between threshold-voltage flavours, splits the one net still over its slew
limit, routes again and swaps once more.

- The tile `rgf_tile` (46.656 x 93.42 um) gives **SIGNOFF PASS** (setup
  +11.5 ps, hold +6.7 ps, 58.4% utilization), built three times from a clean
  folder in runs 017, 018 and 024 with the same figures.
- The top `rgf_top` gave **SIGNOFF PASS** in run 023 (setup +15.8 ps, hold
  +2.8 ps at FF) on the RTL before the bridge's change.
- Flat timing of the whole hierarchy passed on run 023 (+14.7 ps at SS,
  +5.1 ps at FF, both modes), and so did the own checks on its final
  netlists.
- Not shown: one `make signoff` call from a clean checkout has never run to
  its end. Run 024's call stopped in the ECO stage on a net that the split had
  no rule for, and the rest ran as separate stage calls after the fix.
- The ECO's route stops on DRT-1231 at an untouched flop pin in most runs
  (runs 017, 022, 023 and 024), each time at a new pin and in runs 022 to 024
  in the router's third iteration. The cause is not known (see the run records).

| target | specification | measured | run |
|---|---|---|---|
| throughput at 16 tiles | at most 6,120 cycles a frame tile | 6,064 | bench `workload` |
| throughput at 12 tiles | in proportion (8,160) | 8,067 | `make bench-tiles12` |
| bit-exact against the model | all cases | 12 of 12 bench runs on the RTL; on run 023's netlists before the bridge's change | `make bench`, sign-off |
| tile setup at SS, routed | 909 ps, 27 ps uncertainty, 5% OCV | +11.5 ps | tile sign-off, 017 |
| tile hold at FF, routed | 8 ps uncertainty | +6.7 ps | tile sign-off, 017 |
| tile shift mode at SS | 10 ns | +3.65 ns | tile sign-off, 017 |
| tile utilization | 58% routed | 58.4% | tile sign-off, 017 |
| tile static IR drop | 0.8% (of 3% in all) | 0.34% | tile sign-off, 017 |
| tile DRC, LVS, antennas | clean | clean | tile sign-off, 017 |
| tile clock | balanced tree behind the root gate | 263 to 305 ps at SS, skew 42.5 ps | `make tile-clock-report`, 017 |
| coverage | 90% of lines and branches | 100% and 100% (top and tile) | CI `coverage-top`, `coverage-tile` |
| mutants | at least 85% (70% control) | top 28/30 and 17/20, tile 30/30 and 16/20 | CI `function-top`, `function-tile` |
| top outline | about 1.6:1, channels at most 12 um, at most 131,500 um2 | 1.59:1, 11.95 um, 131,334 um2 | top sign-off, 023 |
| top global route | no overflow | 0 overflow, 748,151 um | 021 |
| top detailed route | no marker | 0 router markers in the route stage and in the ECO's route | 021, 023 |
| top setup at SS, routed | 909 ps, 27 ps uncertainty, 5% OCV | +15.8 ps | top sign-off, 023 |
| top hold, routed | 8 ps uncertainty, at every corner | +2.8 ps at FF, +9.0 ps at SS, +9.1 ps at TT | top sign-off, 023 |
| top shift mode at SS | 10 ns | +4.98 ns | top sign-off, 023 |
| top slew, capacitance | Liberty limits, a buffer at every port | met at every corner (worst 0.312 ns at SS); capacitance met; every port buffered | top sign-off, 023 |
| top clocks | port registers within 45.5 ps of the mean, clock pins at most 60 ps at TT | port skew 23.6 ps at SS (0 of 239 over), clock slew at most 44.5 ps at TT; mean arrival 605 ps at SS | top sign-off, 023 |
| top DRC, LVS | clean | clean (deck on 267 of 1,334 windows) | top sign-off, 023 |
| top static IR drop | 2.2% | 1.21% on VDD, 0.95% on VSS | top sign-off, 023 |
| flat timing, whole hierarchy | setup at SS, hold at FF, both modes | setup +14.7 ps at SS, hold +5.1 ps at FF, shift setup +4.98 ns; no miss | `make flat-timing`, 023 |
| SLVT share | at most 32% | 10.34% | `make cells-share`, 023 |
| gated flops | at least 95% | 99.8% tile, 98.9% top, 99.6% in all | `make cells-share`, 023 |
| idle power ratio | at most 15% | 4.72% (7.11 mW idle, 150.4 mW full load) | `make power-ratio`, 023 |
| scan chains | at most 600 flops, one clock each | tile 5 x 327 and 1 x 326; top 14 x 482, 1 x 476 and 1 x 86 (pclk); 38,686 flops shifted | `make scan-shift-tile` 021, `make scan-shift-top` 023 |
| four-state reset | no control output unknown | none unknown | CI `reset-x` |

Run 023's figures come from the databases built with the flow of commit
`8824e0d` (its tile and placement from run 018, its route from run 021). The
top has 31,927 cells of its own in its final netlist and the whole design
309,655, against the plan's estimate of
370,000 (run record "Cell counts and the tile count").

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
`signoff` on the tile and then the top, and the project's own checks
(`scan-shift-tile`, `scan-shift-top`, `reset-x`, `cells-share`,
`power-ratio`, `flat-timing`). Each step writes its log and exit status in
`build/signoff/steps`, and a failing step does not stop the others. With
`-j3` the tile's steps run while the top is built, and the top's own checks
beside its sign-off. It takes hours and is not part of CI.
`make handoff` copies the hand-off views of both levels (GDS, netlist, SPEF,
SDC, LEF, Liberty per corner) into `build/handoff`.

The hand-off views of run 023 (flow of commit `8824e0d`) are built by
`make handoff` into `build/handoff/rgf_tile` and `build/handoff/rgf_top`:
GDS, LEF abstract, Liberty at SS, TT and FF (one corner a session,
propagated clocks, no port drivers; the top's typical view reads the SRAM's
and the tile's typical views), final netlist, SPEF, the flow's final SDC and
the SDC of each mode. doc/integration.rst describes their use.

Run 017 was started as `make signoff` in a clean worktree. Its stages took,
one after the other: tile to its views 25 minutes (six threads), top
synthesis to detailed placement 9, clock tree 4, global route 28, detailed
route 77 (twelve threads), the ECO's repair 3, and each ECO route attempt
about 50 before it stopped on DRT-1231. The tile's sign-off took 17 minutes
beside the top's flow. In run 014 the ECO's route converged at its first
attempt (78 minutes for the stage), finish took 4, the top's sign-off 31 (nine
cores) and the own checks about 30 beside each other, about 4 hours
50 minutes in all. No single `make signoff` call has yet run to its end.
Run 018, on a slower build machine, took the tile to its views in 55
minutes, its sign-off in 30 (four threads, beside the top's flow), the top
from synthesis to detailed placement in 16, the clock tree in 5 and global
route in 34 (eight threads), and detailed route 2 h 39 min (twelve threads,
part of it beside a CI run). In run 019 the ECO's repair took 8 minutes, its
route 2 h 24 min (twelve threads) and finish 8, and the top's sign-off about
an hour (eight jobs, beside a detailed route at low priority). In run 020
detailed route took 2 h 34 min (twelve threads), the ECO, which now only
swaps threshold-voltage flavours, about 2.5 minutes, finish 8 and the top's
sign-off 61 (eight jobs, beside a global-route trial and a CI run). In run
021 the clock tree took 7 minutes, global route 58 (its first repair alone 30),
detailed route 2 h 58 min (twelve threads), the ECO's extraction and swaps
8, finish about 4 and the top's sign-off 57 (ten jobs, beside the own checks
and the hand-off views). One `make signoff` call therefore comes to about
6 hours at this pace, more than the five hours it is meant to fit in. In run
022 the ECO's extraction, swaps and split took 10 minutes, and each attempt
of its route (twelve threads) 45 minutes for the first iteration and 47 for
the second before it stopped on DRT-1231. In run 023 the ECO's extraction,
swaps and split took 6 minutes, its first route attempt 1 h 52 min before it
stopped on DRT-1231, its second 2 h 20 min (twelve threads), the second
round of swaps 3 and finish 9; the top's sign-off took 53 (twelve jobs,
beside the own checks and the hand-off views) and flat timing 14. With a
split, one `make signoff` call therefore comes to about 9 hours, or 11 with
one DRT-1231 stop. Run 024 ran on a faster build machine: the tile to its
views in 32 minutes and its sign-off in 27, the top from synthesis to
detailed placement in 14, the clock tree in 4, global route in 39 and
detailed route in 100 (twelve threads). Its ECO's extraction, swaps and
buffers took 8 minutes, and the two attempts of its route 53 and 40 before
their stops in the third iteration.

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
