Filter tile: constraints and physical design
============================================

The filter tile ``rgf_tile`` is hardened once and placed sixteen times in the
top. It is built with OpenROAD-flow-scripts on ASAP7, with our own hooks for
the pins, the power grid, scan and the checks after placement. Everything the
flow reads lives in ``flow/rgf_tile`` (settings, constraints, tile hooks) and
``flow/common`` (hooks that the top can use as well). The make targets are at
the end of this document.

The tile is a pipeline between two rows of registers: every input is
registered right behind its port and every output leaves a register. That
makes the constraints simple and puts every long path inside the tile.

Constraints
-----------

Each mode has its own SDC, in ps and fF like the ASAP7 Liberty files. The
functional file is also the one the flow reads.

===== ========================= ====== ====================== ==================
mode  file                      period uncertainty setup/hold scan_en, test_mode
===== ========================= ====== ====================== ==================
func  ``rgf_tile.sdc``          909    27 / 8                 0 at sign-off, free in the flow
shift ``rgf_tile_shift.sdc``    10000  27 / 8                 1
===== ========================= ====== ====================== ==================

Both modes derate cells and nets by 5% early and late. The tile has no
instance with only a typical view, so the 10% derate for such instances does
not apply here. Every input is driven by a ``BUFx4_ASAP7_75t_R`` and every
output sees 5 fF.

In the flow, ``scan_en`` and ``test_mode`` are left free. The shift paths
through the scan muxes are then timed at the functional period and get hold
repair with everything else. Sign-off reads the same file with the two pins
held at 0 by case analysis (the SDC looks for ``SIGNOFF_MODE``). In shift
mode both are held at 1. OpenSTA passes no clock edge through an ICG whose
test enable is held at 1, so in shift mode the registers behind clock gates
are timed by sign-off only.

The case analysis is the only exception in either file. Reset ``rst_n`` is
synchronous and is timed like any other input.

Port budgets
~~~~~~~~~~~~

A tile input starts at a network slice register (E3) in the band next to the
tile's edge and ends at the tile's input register (E4) right behind the
port. An output starts at a tile register and ends at a register of the top,
the result writer for ``pix_*``. Of the 909 ps, 27 ps go to uncertainty,
which leaves 882 ps to share between the top and the tile.

The tile's part of an input is a port buffer, a few microns of wire and the
setup time of a scan flop, about 60 ps at SS because of the scan mux. That
is 100 to 150 ps. The top's part is the slice register's clock to output,
the route from the band to the tile pin and the skew between the top's tree
and the tile's tree, and for the results a route across half the band. We
therefore give the top 60% of the period (545 ps) and the tile the rest
(337 ps after uncertainty), for inputs and outputs alike. Both counts start
at the mean clock arrival at the tile's registers: the SDC takes its
reference from ``at_mean_arrival clk``, which gives ``-clock clk`` before
the clock tree and a reference pin after it.

One group gets less. ``scan_en`` and ``test_mode`` are constant in
functional operation and are timed at this period only in the flow, so
that their trees stay shallow. ``test_mode`` also reaches the root clock
gate, which is clocked near the top of the tree, about 300 ps before the
registers that the budgets count from, and both get 20% (182 ps).

The root gate's enable used to depend on ``win_valid`` and ``tbl_we``
directly. A trial clock tree left that path 177 ps short at 60% and still
short at 30% (run records "Tile: trial clock tree on the placed tile" and
"Tile: port budgets of the root clock gate"), so the gate is now enabled by
``win_wake`` through a register of the free clock, and the two strobes get
the common 60%.

============================================================= === ============= =============
ports                                                         dir outside (max) outside (min)
============================================================= === ============= =============
``win_wake``, ``win_valid``, ``win_pass``, ``win_row``        in  545 ps        0
``win_i``, ``win_g``, ``center_g``                            in  545 ps        0
``tbl_we``, ``tbl_copy``, ``tbl_addr``, ``tbl_data``          in  545 ps        0
``rst_n``                                                     in  545 ps        0
``scan_en``, ``test_mode``                                    in  182 ps        0
``scan_in``                                                   in  545 ps        0
``pix_valid``, ``pix_pass``, ``pix_data``                     out 545 ps        0
``scan_out``                                                  out 545 ps        0
============================================================= === ============= =============

The shift mode uses 60% of its 10 ns period for every port. A minimum of 0
means that the tile holds its inputs' hold checks even against a driver with
no delay at all, and asks no hold margin of the top at its outputs.

The flow's own hold repair uses a minimum of -16 ps on the window and table
inputs, while sign-off and the timing views keep 0. The top times these
inputs against the tile's fast view, which leaves out the 5% OCV on the
tile's own clock tree. Flat timing of the whole design read the tiles' input
registers 6.6 to 13.4 ps worse than the view at the same pins (run record
"Top: a second ECO round, with hold margin at the tile boundary"), so the
tile keeps that much hold slack at those inputs itself.

At placement, with ideal clocks, the tile used this much of its share:

============================= ==================================================
group                         worst setup slack at SS, ideal clock
============================= ==================================================
window row                    268 ps (``win_i[55]`` to ``input_intensity_q[55]``)
table bus                     282 ps
reset                         213 ps
``scan_en``, ``test_mode``    300 ps (tree to the 1,960 ``SE`` pins)
result                        177 ps (``pix_valid`` register to its port)
``scan_out``                  191 ps
============================= ==================================================

With ideal clocks every port has room to spare. These figures are from the
placement before the wake level, when ``win_valid`` and ``tbl_we`` still
reached the root gate. Since then no port drives a clock-gate enable, and
after routing the worst port path is ``win_valid`` to the input registers
(see "Clock tree").

Timing views
~~~~~~~~~~~~

The top places the tile from a LEF abstract and one Liberty view a corner,
written from the routed tile and its extracted parasitics by
``flow/common/write_views.tcl``. Each corner is written in a session of its
own, because with several corners loaded every view gets the slow corner's
clock to output. The views are written without port drivers (the SDC skips
them when ``::timing_view`` is set), because ``write_timing_model`` would
add the clock driver's delay to every arc. The views carry the insertion
delay from ``clk`` to the registers, which the top's clock tree balances
against: 272 ps slow, 204 ps typical and 166 ps fast.

CI cannot wait for a routed tile, so ``make tile-abstract`` writes the same
views from the placed tile into a folder of their own, and the top's flow in
CI is built on those.

Synthesis
---------

Yosys reads the RTL through slang and maps at the slow corner (``CORNER =
WC``). Synthesis is flat. The adder map is left empty and ``SYNTH_ARGS`` is
``-noabc``, so that ABC maps the arithmetic for delay itself. The cell
flavours are LVT, RVT and SLVT, in that order, so the flops and clock buffers
are LVT. ``DFFHQx4`` is kept out by ``DONT_USE_CELLS`` on make's command
line (the platform sets that list with ``=``), because it has no scan twin.
The clock gates are instantiated in the RTL through ``rgf_clock_gate``, so
the flow infers none.

The first synthesis of the committed RTL gave:

================== =================
cells              14,851
cell area          1,943.7 um2
flops              1,960
clock gates        34
LVT / RVT / SLVT   16.6% / 63.3% / 20.1%
================== =================

Outline
-------

The outline is sized for 58% utilization in the routed tile, with a width to
height of 1:2. It comes from the routed tile itself. The first outline
(47.628 x 95.256 um, from the first synthesis and an assumed 16% of growth)
routed and signed off with 2,352 um2 of cells and taps, 55.7% of its
4,223 um2 core (run record "Tile: clock tree, routing and the first full
sign-off"). At 58% those cells need a core of 2,352 / 0.58 = 4,055 um2.

We keep the 1.08 um between core and die on each side. A core of 824 sites
(44.496 um) by 338 rows (91.26 um) holds 4,061 um2, so the same cells fill
57.9% of it, and the die is 46.656 x 93.42 um (4,359 um2, 1:2.002). The die
is exactly 346 rows tall, so a tile lands on the top's row grid in both
orientations.

============================= =============================== ============
item                          size                            area
============================= =============================== ============
routed cells and taps         first outline, sign-off         2,352 um2
core                          44.496 x 91.26 um               4,061 um2
die                           46.656 x 93.42 um               4,359 um2
utilization                   2,352 / 4,061                   57.9%
============================= =============================== ============

The floorplan check accepts a placed utilization between 58 / 1.24 = 46.8%
and 58%, since repair and the clock tree add up to 24% on ASAP7.

Pins
----

All signal pins sit on M5 along the north edge, which faces the band in the
lower row and, mirrored, in the upper row. M5 runs vertically, so each pin is
reached along its own track. The pins are spread evenly over the core's
width, three M5 tracks (0.144 um) apart, in this order from west to east:

============== =============================================================
group          pins
============== =============================================================
table bus      ``tbl_we``, ``tbl_copy``, ``tbl_addr[3:0]``, ``tbl_data[31:0]``
window control ``rst_n``, ``win_wake``, ``win_valid``, ``win_pass``, ``win_row``
pixels 0 to 4  for pixel k: ``win_i[16k+15:16k]``, then ``win_g[16k+15:16k]``
center         ``center_g[15:0]``, right after pixel 2
result         ``pix_valid``, ``pix_pass``, ``pix_data``
scan           ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
============== =============================================================

``clk`` takes the middle slot of the edge, which falls inside pixel 2. Bits
go lowest first within each bus. The pin script fails if the tile has a port
that is not in this list.

Power grid
----------

The grid is the tile's own (``flow/rgf_tile/pdn.tcl``). The cell rails are
on M1, doubled on M2 as in the kit's grid, so each via stack to M5 starts
from a full landing. Straps run on M5 (0.12 um wide, vertical) and M6
(0.288 um, horizontal), a VDD and VSS pair every 5.4 um. The M6 straps are
the tile's supply pins, and the top drops its M7 straps onto them. The via
cut-pitch rules of ASAP7 bite above M6, so they belong to the top's grid
(``-cut_pitch`` on its M6 to M7 connection). Routing uses M2 to M6.

The tile's share of the static drop is 0.8%. A rail segment between two M5
straps carries the current of 2.7 um of cells on either side and drops well
under a millivolt, so the tile's drop comes mostly from the straps and the
top's vias. It is measured at sign-off, not by the flow.

Scan
----

Synthesis maps every flop to ``DFFHQN``. After floorplan
(``flow/common/scan_replace.tcl``), each one is rebuilt in place as the
``SDFH`` of the same drive and flavour, which has the same inverting output.
``swapMaster`` refuses a master with more pins, so the script creates the new
instance and moves the connections. ``SE`` goes to ``scan_en``. Until the
chains exist, each ``SI`` holds its own flop's ``QN``.

After global placement (``flow/common/scan_stitch.tcl``) the flops are cut
into six vertical stripes of equal count, one chain a stripe. Each chain runs
down the west half of its stripe and back up the east half, so both of its
ends are near the scan pins on the north edge. ``scan_out`` loses the tie
cell that held it low in the RTL. The tile has 1,960 flops, so the chains
hold 325 to 327 flops against a limit of 600. Since ``SDFH`` has only
``QN``, the data inverts at every flop along a chain.

Placement and its checks
------------------------

Global placement is timing driven, at a target density of 0.60. After it,
``flow/rgf_tile/post_global_place.tcl`` stitches the chains, connects the
supplies of the new port and placement buffers, and runs
``flow/common/check_placed.tcl``. That check stops the flow with an error
(a non-zero exit) on any of these:

- a constraint that matches nothing: the project SDC is read again and every
  timer warning while reading it counts, because the flow's own copy of the
  SDC keeps only the constraints that found an object
- an unconstrained endpoint, an unclocked register, or a port without a delay
  (``check_setup``)
- a macro that is not fixed, lies outside the core or overlaps another
- a supply pin that is not on a supply net, or a supply net without a pin or
  a grid

Resizing and detailed placement follow. At SS with scan flops, clock gates,
derates and uncertainty, the placed tile has no setup violation: the worst
slack is 108 ps, between registers (``difference_shift_q[0]`` to
``g_tap[3].u_tap.slope_q[1]``). Hold is repaired after the clock tree, where
``flow/rgf_tile/post_cts.tcl`` reads the SDC again with
``::clock_tree_built`` set (the port budgets then count from the mean
register arrival), repairs timing with a hold margin of 10 ps and legalizes.
The stock repair during clock tree synthesis is switched off for that
reason.

The floorplan check ``flow/common/check_floorplan.tcl`` reads a placed
database and the flow's settings, and holds the tile to its targets: placed
utilization against the 58% plan, aspect, routing layers, pin sides and
layers, the clock at the middle, the pixel order, the scan flop share and
the chains traced from each ``scan_in``. Each level has its own section in
the script, picked by the block's name.

Clock tree
----------

The tile's clock tree is built by ``flow/rgf_tile/clock.tcl`` before the
tree builder runs, and balanced after it by ``flow/rgf_tile/post_cts.tcl``.

- Every register but four hangs behind the root gate ``u_root_gate``. The
  script places it in the top row, right under the ``clk`` pin, and makes it
  an ``ICGx4`` of the LVT flavour. All other gates become ``ICGx2`` LVT
  gates (the wrapper instantiates the smallest RVT one).
- The tree is built from BUFx4, BUFx8 and BUFx12f LVT buffers. Clock wires
  are estimated on M5 (19 ohm/um) instead of the platform's 51 ohm/um,
  since the router keeps them on M4 to M6.
- Four registers see every edge: ``reset_q``, ``wake_q`` and the two strobe
  registers. Their inputs come from ports, whose budgets count from the mean
  register arrival, so the post-tree step delays their clock to within 40 ps
  of that mean if the tree left them early. On the current tree it found
  them late enough and added nothing.

Then the SDC is read again with ``::clock_tree_built`` set, and timing is
repaired at both corners with a hold margin of 10 ps.

``make tile-clock-report`` measures the routed tile with its extracted
parasitics:

====== =================== ======== =======
corner register insertion  mean     skew
====== =================== ======== =======
SS     255 to 303 ps       279 ps   48 ps
FF     147 to 183 ps       164 ps   36 ps
====== =================== ======== =======

Routing
-------

Global routing uses M2 to M6 with the platform's layer adjustment, and the
clock nets M4 to M6. The routed tile has no overflow, no DRC marker from the
router and no antenna violation. The tile after routing:

==================== ===============================
figure               value
==================== ===============================
cells (no fill, tap) 17,138, of them 2,476 buffers
cell area            2,329 um2, 55.1% of the core
flops                1,961, all scan flops
clock gates          32
LVT / RVT / SLVT     20.3% / 67.7% / 12.0%
global route         M2 36%, M3 38%, no overflow
==================== ===============================

Make targets
------------

==================== ===========================================================
target               does
==================== ===========================================================
tile-synth           synthesis
tile-floorplan       floorplan, pins, scan flops, taps, power grid
tile-place           global placement, chains and the placement checks (CI)
tile-detail-place    resizing and detailed placement
tile-abstract        LEF and Liberty views of the placed tile, for CI's top
tile-cts             clock tree, balancing and timing repair
tile-grt             global route with repair and antenna repair
tile-route           detailed route and fill cells
tile-finish          final database, netlist, SPEF, report and GDS
tile-views           LEF and the slow, fast and typical Liberty views
tile-clock-report    insertion delay and skew at SS and FF
check-floorplan-tile floorplan and scan targets on the globally placed tile (CI)
tile-early           sign-off's early run on the globally placed tile (CI)
tile-cells           cell counts of a database (``TILE_CELLS_ODB``)
tile-picture         ``doc/rgf_tile_placed.png``
==================== ===========================================================

Every stage starts from the database that the stage before saved. Its stamp
under ``build/flow/rgf_tile/stamps`` is named by a hash of the content of its
inputs and of the stage before, so a stage runs again when an input's
content changes, never for a date alone. Rebuilding a stage drops the stamps
of the stages after it. The flow runs on six threads.

From scratch, the whole tile to its views takes about 25 minutes, most of
it in detailed routing.

.. image:: rgf_tile_placed.png
   :width: 240

The picture shows the placed tile with its supply pins (the M6 straps) and
the signal pins along the north edge.
