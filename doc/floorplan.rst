Top: floorplan, clocking and power
==================================

``rgf_top`` is a row of eight tiles south of a band and a mirrored row of eight
north of it. The band holds the twelve SRAMs, the read network and everything
else of the top. Data enters at the band's west end, is written into the input
buffers, is read by all sixteen tiles through the alignment at the center and
the network slices along the band, and leaves as results through the guidance
buffers at the east end. The floorplan follows that flow, and every figure
below comes from the tile outline and the SRAM's LEF.

The top is built with OpenROAD-flow-scripts from ``flow/rgf_top``. The tiles
enter as hard macros, from the LEF abstract and the per-corner Liberty views
of the placed tile (see "Filter tile: constraints and physical design"). The
SRAMs are the kit's ``fakeram_256x128``, 16.72 x 84 um with every signal pin
on M4 along one edge.

Outline
-------

The tile is 46.656 x 93.42 um (see "Filter tile: constraints and physical
design"). Eight columns with seven channels of at most 12 um need at most
8 x 46.656 + 7 x 12 = 457.25 um. We take 457.164 um (8,466 sites) and round
the column pitch down to the M5 track pitch of 0.048 um, so that every tile's
M5 pins sit on the top's tracks. That gives a pitch of 58.608 um and channels
of 11.95 um. The east column ends 0.25 um short of the core edge.

The band must hold an SRAM upright (84 um) and a strip of cells above and
below it for the network slices, about 8 um each, so at least 99.2 um. Its
height also sets where the two rows of tile pin edges fall against the M8
mesh, whose straps of either net repeat every 5 um, and no strap may cover
the 1.2 um of band in front of a pin edge (see "Power"). We take 1,062
rows (286.74 um) of core, a band of 99.90 um, at which both edges stand
0.45 um clear of the straps; 1,060 rows would leave 0.18 um. The die adds one
row below and above the core, because a rail cut in half by the die edge
loses its vias and would leave the bottom rows of the channels unpowered.
The die then takes 131,334 um2 of the 131,500 um2 that the tiles at 58% allow.

=============== ============================ ==================
item            size                         from
=============== ============================ ==================
die             457.164 x 287.28 um (1.59:1) ``DIE_AREA``
core            457.164 x 286.74 um          ``CORE_AREA``
tile column     58.608 um pitch              ``macros.tcl``
tile channel    11.95 um                     pitch minus tile
band            99.90 um                     core minus two tiles
south strip     7.95 um                      band below the SRAMs
north strip     7.95 um                      band above the SRAMs
=============== ============================ ==================

Tiles
-----

Tile ``g_tile[t].u_tile`` sits in column t div 2 from the west. Even tiles
are in the south row in R0, odd tiles in the north row mirrored about the x
axis (MX), so the tile's pin edge, north in R0, faces the band in both rows.
Each column of the band thus serves strip columns 2c and 2c+1 and its slices
need pixels 2c to 2c+5 only. ``macros.tcl`` finds the tiles by master and
reads t from the instance name, so the same script serves a different tile
outline.

SRAM row
--------

The twelve SRAMs stand in one row in the middle of the band, as six pairs.
Pair I\ *l* holds lane *l* of input buffers 0 and 1, pair G\ *l* lane *l* of
guidance buffers 2 and 3. In each pair the even buffer's macro is mirrored
(MY) and stands on the west, so both pin edges face the channel between the
two macros, where the buffer select, the address registers and the SRAMs'
hold buffers go. The read data pins take the lower half of the pin edge, so
the G pairs are also turned over (R180 west, MX east). Their read data then
leaves into the north strip and the I pairs' into the south strip, where
otherwise all twelve read ports would load the south strip (run record "Top:
SRAM pins and the slice strips"). From west to east:

=========== ============ =============================================
x (um)      what         contents
=========== ============ =============================================
0-80.3      west end     input packer, registers, APB bridge
80.3-125.7  pair I0      buffer 0 lane 0 (MY), buffer 1 lane 0 (R0)
125.7-171.1 pair I1      lane 1
171.1-216.6 pair I2      lane 2
216.6-240.6 central gap  alignment
240.6-286.0 pair G0      buffer 2 lane 0 (R180), buffer 3 lane 0 (MX)
286.0-331.5 pair G1      lane 1
331.5-376.9 pair G2      lane 2
376.9-457.2 east end     output packer, result writer
=========== ============ =============================================

Each macro has 268 signal pins at 0.288 um on M4. The SRAM's inputs need about
five hold buffers each, so a pair channel takes some 1,400 buffers next to its
pins besides the select and the address registers, about 150 um2 of cells.
A 12 um channel keeps that near 18% of its rows, and gives the pins' wires
about 770 vertical tracks on M3, M5 and M7 to leave by. The central gap is
24 um, room for the alignment's 688 registers and its selects at about a
quarter of the rows. Pairs stand back to back with no gap, because their
outer edges have no pins.

Central cut
~~~~~~~~~~~

The SRAMs block M1 to M4, so over the 84 um of the row only M6 runs
horizontally, 1,312 tracks at its 0.064 um pitch. The plan lets nothing but
read data and the network cross the central gap. We measure the load at the
cut through the middle of the gap from the global route of the placed top:
every routing guide that spans the cut line over the SRAM row counts as one
track. The first placement with the tile views gave 805 crossings (442 on M2,
49 on M4 and 314 on M6), 61% of the M6 tracks over the row, against the 87%
that the plan's count of the buses allowed for (run record "Top: first
placement and global route").

Over the SRAM row M6 carries nothing but straight wires, and over the tiles M7
is the only free layer and carries little but the south ports. The global
router therefore keeps 90% of the tracks of both layers instead of the
platform's 75% (``flow/rgf_top/route_settings.tcl``). With the platform's
figure the first placement overflowed on M6 over the pairs.

Ports
-----

==================================== ====== =========================== =====
ports                                edge   span                        layer
==================================== ====== =========================== =====
``s_axis_*``, ``apb_*``, ``irq``     south  under the band's west end   M7
``m_axis_*``                         south  under the band's east end   M7
``clk``, ``rst_n``, ``pclk``,        south  the middle channel          M7
``presetn``
``scan_in``, ``scan_en``,            west   the band                    M4
``test_mode``
``scan_out``                         east   the band                    M4
==================================== ====== =========================== =====

The south ports run straight north over the south tiles on M7, which the
tiles leave free. No south pin may stand where one of the tiles' M7 supply
straps would block its way north: the pin script closes the edge for 0.6 um
on either side of each strap, and the pin placer keeps pins four tracks
apart, so that no routing cell above the edge gets more pins than it has
tracks. Obstructions on M2 to M6 below the south row
and above the north row close the few horizontal tracks between the die edge
and the tiles, which the global router would otherwise fill with port wires
running along the edge. The spans are computed from the placed macros, and
the pin placer orders the pins within them.

The buffer of each south port is moved, after global placement, to the
bottom of the band straight north of its pin. Left to legalization, these
buffers landed in the channel rows at the die edge, and their nets then ran
along the edge over the tiles, where no horizontal layer is free: the first
global route with a clock tree overflowed in 335 places, all of them on
``s_axis_tdata`` and APB nets over the south tiles of columns 0 to 2.

Keep-outs
---------

Rows stop 1 um short of every macro (``MACRO_ROWS_HALO_X`` and ``_Y``). Soft
placement blockages cover the fourteen channels between tiles, so global
placement keeps the band's logic in the band, while repair and the clock tree
may still put buffers there. The channels' rows stay, with taps.

Clocking
--------

``clk`` and ``pclk`` enter at the middle of the south edge, in the channel
between tile columns 3 and 4. The clock tree is built in three steps.

``flow/rgf_top/clock.tcl`` builds the trunks before the tree builder runs. A
buffer at the pin drives ``clock_root`` in the alignment gap, at the middle
of the band. From there a tile trunk and a register trunk run along the band:

- The tile trunk has a spine buffer in a pair channel of each half and a tap
  per tile column in the band's south strip, right under the column's two
  clock pins. It drives the sixteen tile clock pins and nothing else.
- The register trunk starts at ``clock_register_root``, has a spine in each
  half and a tap at every column that is clear of the SRAMs and in every pair
  channel. Each of the top's flops and clock gates hangs on the nearest tap,
  the SRAMs through the gates of their buffers.

Before the trunks are built, every clock gate whose registers spread over
more than 80 um is cloned (``flow/rgf_top/clock_gate_clone.tcl``): one copy
for every 60 um of spread, each at the centroid of its share of the
registers, with the gate's own clock, enable and test inputs. Each copy then
hangs on its nearest tap like any other gate. Without the copies, four gates
(the alignment's input and guidance gates, the writer's result gate and the
sequencer's table gate) drove 46 to 326 registers over 167 to 304 um through
trees nine levels deep. The sequencer's table gate stood 169 um from the
centroid of its registers, and the builder balanced the whole clock to the
latest of them. The tiles' spine then carried 195 ps of delay buffers and
the top's registers sat at 790 to 952 ps at SS. With 18 copies they sit at
660 to 770 ps, and hold repair after the tree needs 1,253 buffers instead of
1,763 (run record "Top: clock gates cloned along the band").

The tree builder then builds below every tap and gate and balances the
whole tree at once, counting each tile with the insertion delay of its
timing view (272 ps at SS), so that the top's registers meet the tiles'
registers rather than their clock pins. When it was given only the tap nets
(``-clk_nets``), it balanced each net on its own, and the groups of the
top's registers spread from 339 to 595 ps.

``flow/rgf_top/post_cts.tcl`` then mends the tree's long nets and balances
it. The builder judges its wires by an M5 estimate, and around the SRAM row
the routes come out several times longer. In run record "Top: the 58%
outline" the alignment's gated tree had level-two nets that drove 11 to 15
leaf buffers over 120 x 50 um (178 ps of slew estimated, 406 ps at SS
routed), and three clock gates drove their first buffer over 90 to 130 um.
``flow/rgf_top/clock_split.tcl`` therefore splits every clock net below the
designed trunks whose pins spread over more than 80 um, or whose slowest pin
reads more than 60 ps, into two halves along its wider side, each behind a
buffer at its centre, and puts a repeater half-way to any load that is still
far from its driver, until the net passes. Sign-off holds register clock
pins to 60 ps at TT, and there the estimate reads about as at SS. On the
58% outline that took 95 buffers, and no clock net below the trunks read
more than 54 ps at TT after it.

Before the split, ``flow/rgf_top/clock_leaves.tcl`` moves leaf buffers onto
their registers. For a small gated tree the builder puts every buffer near
the gate. On run 020 (run record "Top: threshold-voltage ECO on the padded
route") 26 leaf buffers sat 24 to 52 um from the centre of their registers,
and one alignment leaf drove eleven flops that lie within 15 um of each
other from 40 um away. The estimate read that net fast, but routed it gave
91.5 ps of clock slew at TT. A buffer that drives only registers and sits
more than 10 um from their centre is moved onto it and legalized, and the
balancing below times the longer net above it. On run 021 it moved 52
buffers by 10 to 100 um, and on the routed top no register clock pin read
more than 44.5 ps at TT, and every port register was within 23.6 ps of the
mean at SS (run record "Top: leaf clock buffers on their registers").

The script then measures the tree with placement parasitics. It pads, with
buffers in front of them, any tile, clock gate or leaf group of ungated
flops that came out more than 20 ps early against the tiles' registers, and
moves the register trunk as a whole. Every gate is an LVT ``ICGx2``, and
clock wires are estimated on M5.

The placement estimate misses where the clock nets will really run. On the
routed top of run 018 the register trunk's east half came out about 20 ps
later and its west half about 25 ps earlier than estimated, and the input
packer's registers arrived 40 to 60 ps before the mean, beyond sign-off's
port-register window. Global-route parasitics predict those offsets within
6 ps (standard deviation), so ``flow/rgf_top/clock_rebalance.tcl`` repeats
the padding after global route, in the stage's second repair round: any
register tap more than 12 ps early against the tiles' registers, and then
any clock gate, gets up to four buffers in front of it, and the new nets are
routed incrementally (run record "Top: ECO route on the cloned top").

Sign-off holds every register on a port path to within 45.5 ps (5% of the
period) of the mean clock arrival, at every corner, and a register's clock
pin to 60 ps of slew at TT. After the padding, ``flow/rgf_top/port_clock.tcl``
works on the same global routes. A port register more than 35 ps off the
mean moves to a leaf net of the same gate within 60 um that sits at least
10 ps nearer the mean, or to the net one buffer up, and an early one with no
such leaf gets delay buffers in front of its clock pin. A register whose
clock pin reads more than 65 ps at SS moves to the nearest leaf of the same
gate that arrives within 15 ps of its own, or gets a buffer beside it. A leaf
buffer left with no register is removed.

The port constraints count from a reference register, the one nearest the
mean clock arrival when the constraints are read (``at_mean_arrival``). Every
step above moves arrivals, so the reference that the repair uses drifts away
from the one that sign-off picks on the final database. On the global routes
of the first trial of ``port_clock.tcl`` the reference picked at the tree
stage sat 15 ps off the mean; the repair met hold against it, and with the
constraints read again the scan inputs read up to 19 ps short. The tree stage
and the global-route stage therefore read the constraints again after their
clock edits and before their repair.

``pclk`` has a trunk of its own in the same script. Most of its registers
sit with the APB bridge in the band's west end, far from the pin. Left to
the tree builder, one net of nine of them spanned 174 um and broke the clock
slew limit at TT (154 ps against 60 ps, run record "Top: timing ECO on the
routed database"). A buffer at the pin drives ``pclk_root`` in the alignment
gap, and from there the trunk runs from pair channel to pair channel at the
band's middle, with a last stop in the middle of the west end. Each 40 um
square that holds sinks of the ``pclk`` net gets a tap beside its sink
nearest to the square's centroid, fed from the last trunk stop before it.
The tree builder then builds below the taps and below the APB bridge's clock
gates.

Scan chains
-----------

The tiles' 96 chains end at the tiles' ``scan_out`` pins and are carried to
the east edge as they are. The top's own clk flops (7,224 with the table
registers in the slices) form chains 96 to 110 and the 86 pclk flops chain
111. ``flow/rgf_top/scan_stitch.tcl`` takes the clk flops clock group by
clock group, a group being the flops on one gate's output or on the ungated
trunk, from west to east by the group's center, and cuts the list into
fifteen chains of equal length (482 flops). The tree balances the flops of a
group among themselves, while the groups' arrivals spread over about 100 ps
(700 to 804 ps at SS after the tree), so only the steps between groups need
hold buffers on ``SI``.
Chained by location alone, the top had needed 7,151 hold buffers after its
tree, against 388 with the chains by clock group (run record "Top: slices
take the table bus, chains by clock group").

Inside one group the tree splits the flops over leaf nets whose arrivals
differ as well. After the tree, ``flow/rgf_top/scan_reorder.tcl`` orders
each run of one group's flops in a chain again, leaf net by leaf net from
west to east, and stitches each ``SI`` straight to the ``QN`` net before it
(buffers that placement had put on a chain alone are removed). The chains
keep their flops and lengths. The first flop takes the net behind the port's
buffer, and a port left without one gets a ``BUFx4_ASAP7_75t_R`` beside its
pin. Connected to the port itself, as before, chains 103 and 104 met their
ports with no cell between, which sign-off fails on port buffers and on
hold (run record "Top: threshold-voltage ECO on the padded route"). The chains changed leaf net 3,621 times before
and 845 times after, and the hold buffers on the alignment's ``SI`` pins fell
from 200 to 11 (run record "Top: clock nets split, chains by clock leaf").

Power
-----

The supply comes from flip-chip bumps, each rail on a 50 um grid. The top's
grid ends in a mesh on M8 and M9 under them and reaches down to the cells'
rails, the tiles' M6 pins and the SRAMs' M4 pins. M6 carries no supply at
all: over the SRAM row it is the only horizontal signal layer.

============== ========== =============================== ========================
layer          width (um) pitch                           connects
============== ========== =============================== ========================
M1, M2         0.018      rails, 0.54 um                  cells
M5             0.12       2.7 um, VDD and VSS 0.19 apart  rails, SRAM M4 pins
M7 (tiles)     0.544      10.8 um over each tile          tile M6 pins, M8
M8             1.6        10 um, VDD and VSS 5 apart      M5, M7, M9
M9             1.6        10 um, VDD and VSS 5 apart      bumps
============== ========== =============================== ========================

The M5 straps reach M8 through stacked vias of two cut rows, so each stack
leaves a pad of two M6 tracks, not the 25 a full stack under a 1.6 um strap
would close. The vias from M6 to M7 over the tiles use a cut pitch of 0.34 by
0.08 um and those from M8 to M9 one of 0.114 um, to keep the kit's cut
spacing.

The M5 straps stand at 2.7 um, half the tiles' pitch, because they exist only
in the band and the channels and feed the densest logic of the top. At
5.4 um the drop map of the first sign-off run peaked in the pair channels at
the SRAM row's middle (16 mV at (147.1, 145.8) against 5 to 8 mV elsewhere
in the band), and most of it lay in the single-cut stacks from the rails to
M5 and the two-row stacks up to M8, not in the mesh.

The M8 offset is computed in ``pdn.tcl`` from the placed tiles, so that no
M8 strap covers the 1.2 um of band in front of either row of tile pin edges.
On the first outline a strap crossed the north tiles' edge and the grid
stacked vias from every M5 strap up to it, right under the tiles' M5 pins,
where detailed routing could not clear the spacing (run record "Top: slices
take the table bus, chains by clock group"). With the offset the straps stand
0.45 um clear of both edges. The cuts of the M5 to M8 stacks are 80 nm apart,
since the deck wants 45 nm between V6 cuts and the technology file allows
34 nm.

The bumps stand on a 25 um array from (10.86, 18.64) um: VSS where column and
row are both even, VDD where both are odd. That puts 45 VDD and 54 VSS bumps
each on an M9 strap of its own net. Sign-off feeds the grid at three points
along that strap under each 16 um pad. ``flow/rgf_top/bump_sources.py``
prints them as the ``[power]`` table of the top's sign-off configuration.
The top's share of the static drop is 2.2%, with each SRAM at 3 mW.

Floorplan checks
----------------

``make check-floorplan-top`` holds the globally placed top to this plan:

- sixteen tiles, even ones south in R0 and odd ones north in MX, in column
  order, with channels of at most 12 um and a band of 95 to 110 um;
- twelve SRAMs in the band, I pairs west and G pairs east of the center in
  lane order, each I pair an MY macro west of an R0 one and each G pair an
  R180 macro west of an MX one;
- every port on its edge, within its span and on its layer;
- signals routed on M2 to M7 with no signal wire above M7, and the M9 straps
  as supply pins;
- every flop a scan flop, and each of the top's sixteen chains on one clock with
  at most 600 flops.

``make check-floorplan-top-fails`` plants four faults in a copy of the placed
database (tile 3 upright, tile 2 moved 1 um east, one I1 macro unmirrored and
``scan_out[0]`` on the west edge) and requires the check to name each of them.

Flow stages
-----------

The top is built by ``mk/top.mk`` in stages, each stamped with a hash of its
inputs, so a stage reruns when the content of its scripts changes. The tile's
views count by the name of the tile's own stamp, which hashes everything they
are built from, since in a fresh build they do not exist yet when make reads
the rules. The stages run on eight threads and detailed routing on twelve,
with nothing else in the flow beside it.

==================== ===========================================================
target               does
==================== ===========================================================
top-synth            synthesis, with the tile as a macro from its views
top-floorplan        die, macros, pins, scan flops, taps and power grid
top-place            global placement, chains, port buffers, checks (CI)
top-detail-place     resizing and detailed placement
top-cts              trunks, tree, balancing and timing repair
top-grt              global route with repair, and a second repair round
top-route            detailed route and fill
top-eco              timing and slew ECO on the routed database
top-finish           final database, netlist, SPEF, report and GDS
top-picture-routed   ``doc/rgf_top_routed.png``
==================== ===========================================================

The ECO stage starts from the routed database each time. Its swaps change no
wire; only a net that stays over its slew limit after them is split and
routed again (below). The routed wires are extracted first, in a session of their own
(``flow/rgf_top/eco_extract.tcl``), and ``flow/rgf_top/eco_swap.tcl`` reads
that extraction once for each corner, since a single read without a corner
left the fast corner's hold a little off the per-corner figure. It then swaps
cells between the kit's three threshold-voltage flavours, which share each
cell's outline and pins, so that placement and wires stay as routed:

- Setup, timed in sign-off's functional mode, to 10 ps of margin: each cell
  of a failing path, from the endpoint back, takes the next faster flavour,
  and keeps it if the endpoint gained and the cell's output still has 5 ps
  of hold. The resizer's own swap move (``repair_timing -sequence vt_swap``)
  updates the global routes of the nets it touches and removed the wires of
  13 nets in run record "Top: threshold-voltage ECO on the padded route", so
  the loop is the script's own, and ``flow/rgf_top/routed_nets.tcl`` fails
  the stage on any signal net left without a wire.
- Slew: the driver of each data pin over its limit takes the next faster
  flavour, as long as its output keeps 5 ps of hold. Clock drivers keep
  theirs, since a faster one would move its registers' arrival.
- Hold, timed with the test controls free so that shift paths count: on each
  path within 5 ps of failing, walked from its endpoint back to the
  launching register, the first cell whose output has more than 30 ps of
  setup takes the next slower flavour. The swap stays if that output still
  has 10 ps of setup and the endpoint's hold improved. The search repeats up
  to eight times.

A buffer would need a place and wires. The ECO of run record "Top: ECO route
on the cloned top" added 546 cells and rerouted 4,857 nets, and its detailed
route still went over every net of the die, in as long as the route stage
took (2 h 24 min), and its hold buffers cost setup on paths that had met.
Misses out of a swap's reach (port-register skew, clock slew, hold beyond a
few ps, a port without a buffer) are therefore left to the tree and to the
global-route stage.

Slew on a long net is the exception. Run 021 left one data net over its limit
at FF (``net10484``, a placement repair buffer driving 45 AOI22 inputs up to
36 um away, 0.326 ns against 0.32 ns) that no cell or flavour of its driver
brought under it, since most of its slew is the wire's. On that run's
global-route database, with the same 17.1 fF of wire, the net read 0.238 ns,
just inside the 25% margin of the second repair round; routed, the way to its
far loads has more resistance than the estimate's tree. After the swaps,
``flow/rgf_top/eco_split.tcl`` therefore moves the loads of any data net
still over its limit that read more than three quarters of it to a new
buffer of the driver's cell, placed at their centre. When every load is
that far, as on a long wire to one tile scan input, the new buffer goes
halfway between the driver and the loads and takes them all. An endpoint
still under 5 ps of hold gets ``BUFx2`` buffers in front of it, one for each
10 ps it lacks on the routed timing, at most four and only where setup has
30 ps for each. Only the new buffers are
placed (the other cells are locked, with one free site kept beside each), and
``flow/rgf_top/eco_route.tcl`` then routes every signal net again from its
guides, in one session. With no net over its limit, the stage writes no new
database and does not route.

A route of only the split nets is not incremental in time: the router
assigns tracks to every guide and its first iterations walk the whole die,
so it costs as much as the route stage. Such routes, which kept the other
nets' wires, also stopped on DRT-1231 (a pin without access) at scan and
data pins of ``SDFHx1`` flops in the band that no ECO had touched, in the
router's third iteration, while no route from guides alone has stopped on
it. Why those pins lose their access in such a session is not known.

After a split's route the swaps run once more, on the new route and its own
extraction, since every wire has moved.

The global-route stage repairs timing and then routes the changed nets once
more, and that last route can take a far longer way than the repair had
timed, as the table-bus bit of run record "Top: slices take the table bus,
chains by clock group" did. ``flow/rgf_top/post_global_route.tcl`` therefore
times the final guides, repairs again and routes the changed nets again.
Both repairs after the tree and the second round at global route keep 20 ps
of setup in hand (``SETUP_SLACK_MARGIN``), because on that run's databases
a tenth of the endpoints within 100 ps of failing read 17 ps or more worse
after detailed routing than at global route. The second round also repairs
slew to 25% under the limit: the eight data pins that run 020's sign-off
found over 0.32 ns read 13 to 32% more routed than on its global routes.
