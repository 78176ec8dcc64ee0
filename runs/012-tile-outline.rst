Tile: the 58% outline
=====================

The tile was rebuilt from synthesis to its views on the outline derived from
its own routed area (doc/flow.rst, "Outline"): 46.656 x 93.42 um instead of
47.628 x 95.256 um, with the same RTL, pins, grid and clock script. The run
took 26 minutes on six threads (``make tile-views tile-abstract``), and
``signoff run signoff/rgf_tile.toml --record`` then gave SIGNOFF PASS.

Detailed routing converged in four iterations::

    [INFO DRT-0199]   Number of violations = 4155.
    [INFO DRT-0199]   Number of violations = 411.
    [INFO DRT-0199]   Number of violations = 218.
    [INFO DRT-0199]   Number of violations = 0.

=============================== ================= =================
figure (sign-off)               first outline     58% outline
=============================== ================= =================
die                             4,536.9 um2       4,358.6 um2
core                            4,223.1 um2       4,060.7 um2
cells and taps, routed          2,352 um2         2,349 um2
utilization                     55.7%             57.8%
setup at SS                     +27.4 ps          +25.3 ps
hold at FF                      +6.3 ps           +4.1 ps
clock insertion at SS, skew     --                260 ps, 43 ps
static IR drop                  0.44%             0.33%
wire length                     64,352 um         63,942 um
DRC, LVS, router markers        clean             clean
=============================== ================= =================

The placed tile held 2,147 um2, 52.9% of the core, inside the floorplan
check's window of 46.8% to 58%. The die meets the outline goal of 4,370 um2.

The hold margin inside the tile is smaller than before. The flow repairs hold
to 10 ps at its fast corner, and sign-off reads +4.1 ps. Flat timing of a
hierarchy on this kit has read hold 4 to 6 ps worse inside a block than the
block alone, so the tile's registers may read about -2 ps in flat timing of
the whole design. That is checked by ``make flat-timing`` on the final top,
not here.
