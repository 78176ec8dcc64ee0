# Scan shift simulation

We shift every scan chain of a netlist in Icarus, with the kit's cell models,
`scan_en` and `test_mode` at 1, both clocks at the shift period of 10 ns and
every functional input at 0. The netlists are the ones OpenROAD writes from a
database (`write_verilog`, or the flow's final netlist). At the top the tile
netlist supplies the module `rgf_tile`, so chains 0 to 95 run end to end
through the sixteen tiles.

The chains of each clock are shifted with only that clock running and the
other held low. Chain 111 is shifted with `pclk`, all others with `clk`. We
first shift 800 zeros to flush the unknown start state, then a single one as a
marker, and watch `scan_out` for another 800 cycles. A chain's length is the
first cycle in which its output leaves the flushed value. Because `SDFH` has
only `QN`, a chain inverts at every flop. After the zeros its output must
therefore be 1 exactly when its length is odd. A chain fails when the marker
never arrives, when its output is unknown in any cycle, when the flushed value
does not match the parity of its length, or when it holds more than 600 flops.
A chain that holds a flop of the other clock cannot pass the marker while that
clock is stopped, so a chain that mixes `clk` and `pclk` fails as broken.

The lengths must also add up to the number of flops in the netlists (`SDF*`
and `DFF*` cells, the tile's counted sixteen times) less those the flow leaves
off on purpose. The top's stitching leaves off the first stage (`meta_q`) of
every two-flop synchronizer, so that no chain ends on a flop that samples an
asynchronous signal. These are six flops: the first stages of both reset
synchronizers (`u_rst_clk`, `u_rst_pclk`) and of the bridge's four `rgf_sync`
instances (acknowledge, alive and interrupt into `pclk`, request into `clk`).
Their second stages are on chains. The tile leaves no flop off.

The kit models only the R cells. The netlist is copied with its L and SL
cells renamed to their R twins, which have the same function, and the script
fails on any cell that still has no model. The kit's SRAM model has a specify
path that Icarus rejects, and `fakeram_256x128.sv` here stands in for it with
the same behaviour (read data unknown after a cycle without an access).
Verilator is not used because it does not take the kit's UDP tables.

The simulation has no delays, so every clock buffer only adds a delta cycle.
A flop whose clock arrives many deltas after its neighbour's could take the
neighbour's new value in the same edge. That would show as a chain one flop
short and a flop count that does not add up, never as a pass.

## Targets

| target | does |
|---|---|
| `scan-shift-tile` | the tile, `SCAN_TILE_NETLIST` (default: the flow's final tile netlist) |
| `scan-shift-top` | the top, `SCAN_TOP_NETLIST` with `SCAN_TILE_NETLIST` |
| `scan-shift-tile-placed` | the globally placed tile that CI builds (CI, about 6 s) |
| `scan-shift-fails` | the placed tile with its first `SI` pin tied low in a copy, and passes only when exactly that one chain fails (CI, about 5 s) |
| `scan-shift-mixed-fails` | the top with one flop of the read alignment moved to `pclk` in a copy, and passes only when exactly one `clk` chain fails |
| `scan-netlist` | writes `SCAN_NETLIST` from the database `SCAN_ODB` |

A tile run takes about 5 s. A top run takes 3 to 4 minutes on one thread
(25 s to compile, about 30 s to load the 380,000 cells, the rest mostly for
the `clk` shift) and needs 3.8 GB of memory.

## Results

The check was run on the tile of the current RTL after global placement, after
its clock tree and after routing (the flow's final netlist), and on the placed
top with the older tile it was placed with (1,960 flops a tile). All but the
routed tile are netlists written from the databases with `scan-netlist`.

| level | chains | lengths | flops on chains |
|---|---|---|---|
| `rgf_tile` | 6 | 5 x 327, 326 | 1,961 of 1,961 |
| `rgf_tile` after its clock tree | 6 | 5 x 327, 326 | 1,961 of 1,961 |
| `rgf_tile` routed | 6 | 5 x 327, 326 | 1,961 of 1,961 |
| `rgf_top` placed | 112 | 80 x 327 and 16 x 325 through the tiles, 15 x 441, 86 (`pclk`) | 38,061 of 38,067 |
| `rgf_top` routed (run 014) | 112 | 96 through the tiles (5 x 327 and 326 each), 14 x 482, 476, 86 (`pclk`) | 38,686 of 38,686 |

The routed top of run 014 is the flow's final netlist, with the tiles of the
same run.
