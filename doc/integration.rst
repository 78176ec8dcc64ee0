Rolling-guidance detail filter: integration
===========================================

``rgf_top`` is the detail filter of the still-capture ISP, delivered to the
chip as one hard block. It holds sixteen filter tiles (``rgf_tile``) in two
rows of eight around a band with twelve 256x128 SRAMs, the sequencer, the
read network and the interfaces. Frame tiles arrive from the tile fetcher on
a 64-bit AXI4-Stream and base layers leave toward the detail-gain stage on a
second one, both on ``clk`` at 909 ps. Pass tables, start and status are on
APB3 at ``pclk`` (10 ns), with a level interrupt. Everything that is seen at
the ports and registers is given in "Rolling-guidance detail filter:
interface".

Both levels give SIGNOFF PASS on the current RTL, on the outlines that the
specification's goals allow (see "Outline"). The figures are those of run
record "Top: the bridge's response fix, rebuilt from a clean folder", whose
tile gives to the last digit the figures of run record "Tile: the 58%
outline". A figure given with an
earlier run record was measured on a level that this run did not change, or
on the first, larger outline, and is marked so where it still stands.

Outline
-------

The outline is set by ``DIE_AREA`` and ``CORE_AREA`` in the flow settings of
each level. The chip places only ``rgf_top``, which holds the tiles.

======== ============================ =================== =========== ==========================
level    die                          core                die area    specification's goal
======== ============================ =================== =========== ==========================
rgf_top  457.164 x 287.28 um (1.59:1) 457.164 x 286.74 um 131,334 um2 131,500 um2 (458 x 287 um)
rgf_tile 46.656 x 93.42 um (1:2)      44.496 x 91.26 um   4,359 um2   4,370 um2 (46.7 x 93.4 um)
======== ============================ =================== =========== ==========================

Both outlines meet the goals. The top's core stops one row (0.27 um) short of
its south and north edges and runs to its west and east edges. The tile
keeps 1.08 um between core and die on every side. Every size in this
section follows from these settings and changes with them.

Inside the top, the tiles stand in eight columns on a 58.608 um pitch with
11.95 um channels. Even tiles are in the south row in R0 and odd tiles in
the north row, mirrored about the x axis, so that every tile's pin edge
faces the band. The band between the rows is 99.90 um tall (y = 93.69 to
193.59 um), with the SRAMs in one row at its middle, from x = 80.26 to
376.90 um. "Top: floorplan, clocking and power" derives these sizes.

The LEF abstract of the top is written with every layer that it uses blocked
over the whole outline, and the chip therefore routes nothing across the
block. Inside, signals use M2 to M7, and M8 and M9 carry the supply.

Pins
----

The top has 446 signal pins. Coordinates are in um from the die's
south-west corner. The pin script computes each span from the placed tiles
and SRAMs, and the pin placer orders the pins inside it with at least four
tracks between neighbours. The spans follow the outline.

========================================== ====== ======================== =====
pins                                       edge   span                     layer
========================================== ====== ======================== =====
``s_axis_*``, ``apb_*``, ``irq`` (149)     south  x = 3.02 to 78.03        M7
``m_axis_*`` (67)                          south  x = 379.09 to 403.15     M7
``clk``, ``rst_n``, ``pclk``, ``presetn``  south  x = 223.70 to 233.42     M7
``scan_in``, ``scan_en``, ``test_mode``    west   y = 95.77 to 191.58      M4
``scan_out``                               east   y = 109.98 to 161.05     M4
========================================== ====== ======================== =====

The south pins face the ISP. Their wires run straight north on M7 over the
south tiles, and no south pin stands within 0.6 um of one of the tiles' M7
supply straps. The clock and reset pins sit in the channel between tile
columns 3 and 4, at the middle of the south edge. ``apb_paddr[1:0]`` are not
read, because the registers are 32-bit words.

Supply
------

The supply comes from flip-chip bumps over the block. The top's grid ends
in a mesh of 1.6 um straps on M8 and M9, on a 10 um pitch with VDD and VSS
5 um apart, and the M9 straps are the block's supply pins. The static IR
drop is judged with the supply fed at these bumps:

===== ======================== ========================= ======= =====
rail  bump centre x (um)       bump centre y (um)        pitch   bumps
===== ======================== ========================= ======= =====
VDD   35.86 + 50i, i = 0 to 8  43.64 + 50j, j = 0 to 4   50 um   45
VSS   10.86 + 50i, i = 0 to 8  18.64 + 50j, j = 0 to 5   50 um   54
===== ======================== ========================= ======= =====

Together they form a 25 um array in which VSS takes the positions whose
column and row are both even and VDD those whose column and row are both
odd. Each bump lands on an M9 strap of its own net, and sign-off feeds it at
three points along that strap, at the centre and 6 um to either side, for a
16 um pad. The chip's bump map must give each rail at least this density at
these places, or the drop below no longer holds.

The specification allows 3% static drop on each rail, shared out as 2.2% to
the top and 0.8% to the tile, with every SRAM taken at 3 mW:

========== ========= ================================== =======================================================
level      share     measured                           run record
========== ========= ================================== =======================================================
rgf_top    2.2%      1.26% on VDD (8.8 mV)              "Top: the bridge's response fix, rebuilt from a clean folder"
rgf_tile   0.8%      0.34% (2.3 mV)                     same
========== ========= ================================== =======================================================

The drop is counted from the feed points, so the bumps' own resistance and
the package come on top. The top's figure is an estimate, since the SRAMs'
3 mW is assumed.

Clocks and resets
-----------------

``clk`` and ``pclk`` each enter at one pin in the middle channel of the
south edge. A buffer at the ``clk`` pin drives the clock root in the
alignment gap at the centre of the band, and from there one trunk feeds the
sixteen tiles and another the top's own registers. The tree is balanced to
the tiles' registers, through the insertion delay of the tile's timing
views. ``pclk`` has a small tree of its own.

.. list-table::
   :header-rows: 1
   :widths: 44 16 40

   * - ``clk`` arrival at SS
     - value
     - run record
   * - tile's ``clk`` pin to its registers, in the tile's views
     - 260 ps (skew 43 ps)
     - "Tile: the 58% outline"
   * - top's ``clk`` pin to its own registers, mean
     - 612 ps (465 at TT, 382 at FF)
     - "Top: the bridge's response fix, rebuilt from a clean folder"
   * - top's ``clk`` pin to the latest register, in the top's views
     - 690 ps (525 at TT, 430 at FF)
     - same (``make handoff``)

The mean is sign-off's figure on the routed top, with extracted parasitics.
The largest insertion is the one that the top's hand-off Liberty views
state.

Every port budget below counts from the mean clock arrival at the top's
registers, at each corner. The chip's tree must therefore clock the fetcher's
and the detail-gain stage's stream registers at the mean arrival of ``clk`` in
the top, and the APB master's registers at that of ``pclk``. The only
allowance that the constraints make for a difference between the chip's tree
and the top's is their uncertainty, 27 ps for setup and 8 ps for hold. Any
further difference comes out of the neighbour's side. On the input stream a
neighbour clocked late loses that much of its 360 ps, and one clocked early
needs that much delay of its own for hold, since the top's minimum input delay
is 0. On the output stream it is the other way round, against 410 ps and a
minimum output delay of 0. Inside the top, sign-off holds the port registers
to within 5% of the period (45.5 ps) of the mean arrival.

``rst_n`` and ``presetn`` are asynchronous to both clocks. Each is
synchronized by two flops in its own clock, on assertion and on release,
and both clocks must run while a reset is held. The constraints bound each
pin to its synchronizer's first flop by one ``clk`` period and check no hold
there. The minimum length of each reset and what it does at the ports are
given in "Rolling-guidance detail filter: interface", section "Resets".

Port budgets
------------

Budgets are delays outside the top, in ps, from the mean register arrival
of the port's clock. Every input is driven by a ``BUFx4_ASAP7_75t_R`` and
every output sees 5 fF. In the functional mode the top keeps 522 ps of a
stream input's cycle and 472 ps of a stream output's, after uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 34 8 8 12 12 26

   * - ports
     - dir
     - clock
     - func max / min
     - shift max / min
     - note
   * - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast``,
       ``m_axis_tready``
     - in
     - clk
     - 360 / 0
     - 360 / 0
     -
   * - ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``,
       ``s_axis_tready``
     - out
     - clk
     - 410 / 0
     - 410 / 0
     -
   * - ``apb_paddr``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``,
       ``apb_pwdata``
     - in
     - pclk
     - 4,500 / 0
     - 4,500 / 0
     -
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``, ``irq``
     - out
     - pclk
     - 4,500 / 0
     - 4,500 / 0
     -
   * - ``scan_in[110:0]``
     - in
     - clk
     - 10 / 0
     - 4,000 / 0
     - nominal in func
   * - ``scan_out[110:0]``
     - out
     - clk
     - 10 / 0
     - 4,000 / 0
     - setup not timed in func
   * - ``scan_in[111]``, ``scan_out[111]``
     - in, out
     - pclk
     - 10 / 0
     - 4,000 / 0
     - as the other scan ports
   * - ``scan_en``, ``test_mode``
     - in
     - clk
     - held at 0
     - held at 1
     -
   * - ``rst_n``, ``presetn``
     - in
     -
     - 909 to the first flop
     - 10,000 to the first flop
     - no hold check

In functional operation the scan ports carry nothing. Each ``scan_out``
shows the last flop of its chain, and the chip must not read it there. In
shift, both clocks run at 10 ns and the tester gets 40% of the period each
way.

Scan and test
-------------

Every flop is a scan flop without asynchronous reset. ``scan_en`` selects
the scan input of every flop, and ``test_mode`` forces every clock gate
open. Both must be 0 in functional operation. Shift is the only test mode
in the constraints. A capture cycle, with ``test_mode`` at 1 and ``scan_en``
at 0, has no mode of its own and has not been timed.

=========== ============================== ===== ========================== ==========================================
chains      ports                          clock flops                      contents
=========== ============================== ===== ========================== ==========================================
0 to 95     ``scan_in[6t+k]``, k = 0..5    clk   5 x 327 and 1 x 326 a tile tile t's own chains, passed through
96 to 110   ``scan_in[110:96]``            clk   14 x 482 and 1 x 476       the top's clk flops, by clock group
111         ``scan_in[111]``               pclk  86                         the APB side
=========== ============================== ===== ========================== ==========================================

Each chain ends at the ``scan_out`` bit with its own index, through a
buffer. Every chain stays on one clock and holds at most 600 flops, and no
chain has a lockup latch. The scan flop has only an inverting output, so
the data inverts at every flop and a chain of odd length returns its input
inverted. The first flops of the six two-flop synchronizers are kept out of
the chains, so that no chain ends on a flop that samples an asynchronous
signal.

``make scan-shift-top`` shifted all 112 chains on the final netlists,
38,686 flops in all, each clock's chains with only that clock running (run
record "Top: the bridge's response fix, rebuilt from a clean folder").
Shifting both clocks' chains together is timed in the shift mode but has not been simulated. The top's
sign-off gives +4.99 ns of setup at SS in shift mode. After the clock
tree the top's chains are put in order again leaf by leaf inside each clock
group. The order along a chain is therefore that of the netlist, not of the
placement.

Hand-off views
--------------

``make handoff`` builds every level to its final database if needed and
collects the views in ``build/handoff``:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - view
     - ``build/handoff/rgf_top``
     - ``build/handoff/rgf_tile``
   * - layout
     - ``6_final.gds``
     - ``6_final.gds``
   * - abstract
     - ``rgf_top.lef``
     - ``rgf_tile.lef``
   * - Liberty at SS, TT and FF
     - ``rgf_top_slow.lib``, ``rgf_top_typical.lib``, ``rgf_top_fast.lib``
     - ``rgf_tile_slow.lib``, ``rgf_tile_typical.lib``, ``rgf_tile_fast.lib``
   * - netlist
     - ``6_final.v``
     - ``6_final.v``
   * - parasitics
     - ``6_final.spef``
     - ``6_final.spef``
   * - constraints as the flow wrote them
     - ``6_final.sdc``
     - ``6_final.sdc``
   * - constraints by mode
     - ``rgf_top.sdc``, ``rgf_top_shift.sdc``
     - ``rgf_tile.sdc``, ``rgf_tile_shift.sdc``

The top's GDS holds the tiles' layout. The kit gives the SRAM as a LEF and a
typical Liberty view without layout. Its cell in the GDS is therefore empty,
and the chip must supply the memory's layout. The top's netlist instantiates
``rgf_tile`` and ``fakeram_256x128`` as modules, and the tile's netlist
defines the first.

The Liberty views are written from the routed database with its extracted
parasitics and propagated clocks, one corner a session. Each view carries the
insertion delay of its level. The abstract gives the signal pins and the M9
supply straps as pins, with the obstructions described under "Outline".

The constraints by mode are the files that sign-off reads. Their port
budgets refer to the mean register arrival through ``at_mean_arrival``,
which the sign-off command's ``sdc.tcl`` defines and which the files
source, so a chip flow either provides it or replaces the reference by the
top's measured arrival. The functional file holds ``scan_en`` and
``test_mode`` at 0 only when ``SIGNOFF_MODE`` is set in the environment,
and the timing that was signed off is read that way. Without it the two are
free, as in the flow, and ``6_final.sdc`` is that reading.

``make handoff`` ran on the databases of run record "Top: the bridge's
response fix, rebuilt from a clean folder" and wrote every view above. The
views have not been read back by a chip flow.

Power
-----

Every figure comes from the testbench's runs on the final netlists with
their extracted parasitics, at the typical corner. The full load is the
sustained ``workload`` run (four frame tiles back to back), and idle is the
``idle`` run, with clocks running, the tables loaded and no frame tile.

.. list-table::
   :header-rows: 1
   :widths: 40 22 38

   * - figure
     - value
     - run record
   * - standard cells at full load, tiles and top
     - 150.6 mW
     - "Top: the bridge's response fix, rebuilt from a clean folder" (``make power-ratio``)
   * - standard cells in idle
     - 6.96 mW
     - same
   * - idle against full load (the specification's at most 15%)
     - 4.62%
     - same
   * - whole block at full load, as sign-off counts it
     - 187.8 mW
     - same (sign-off)
   * - one tile at full load
     - 7.10 mW
     - same (the tile's sign-off)

Sign-off's figure counts each tile at its own run's 7.10 mW and each SRAM at
the assumed 3 mW, and those 36 mW are an estimate. At the typical corner's
0.7 V it comes to about 270 mA. The SRAMs' idle power is in no figure.

Estimates on the SRAM's typical view
------------------------------------

The kit's ``fakeram_256x128`` has a typical Liberty view and a LEF only.
Whatever depends on its timing, power or layout is an estimate:

- Its timing at every corner is that of the typical view, with its cell
  delays derated by 10% in place of 5% (its 218 ps from clock to data out
  counts as 240 ps). Every slack on a path to or from an SRAM pin rests on
  that view.
- The hold buffers in front of the SRAM inputs were sized against its
  typical hold times.
- Each SRAM is taken at 3 mW, so the top's 187.8 mW and its 1.26% IR drop
  are estimates (run record "Top: the bridge's response fix, rebuilt from a
  clean folder").
- The SRAM has no layout, and DRC and LVS of the top (both clean, same run
  record) saw none of it.

Open items
----------

Sign-off of both levels has no open row, and ``signoff/pending`` is empty.
The top's worst slew pin is 0.5 ps inside its limit (0.3195 ns at SS on
``eco_hold_414562/A``, the first hold buffer that the ECO put in front of a
slice flop of tile 11, at the end of the long wire from the port buffer of
``scan_in[107]``), so a reroute near that wire could take it over.

Flat timing of the whole hierarchy on the same netlists (``make
flat-timing``) passes: setup +10.1 ps at SS and hold +5.0 ps at FF, in both modes, with no path inside a tile missing.
