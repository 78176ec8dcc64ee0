Top: threshold-voltage ECO on the padded route
==============================================

This run takes the global route with early clock groups padded (flow commit
``f582101``, built from run 018's clock tree in a separate folder) through
detailed route, a new ECO that only swaps cells between threshold-voltage
flavours, finish and the top's sign-off. The tile is run 018's, whose
sign-off ran again here and gave SIGNOFF PASS (27 checks).

Detailed route
--------------

Detailed route took 2 h 34 min on twelve threads and ended with 0 markers::

   [INFO DRT-0199]   Number of violations = 18519.
   [INFO DRT-0199]   Number of violations = 3006.
   [INFO DRT-0199]   Number of violations = 2267.
   [INFO DRT-0199]   Number of violations = 120.
   [INFO DRT-0199]   Number of violations = 2.
   ...
   [INFO DRT-0199]   Number of violations = 0.

Why the ECO swaps instead of buffering
--------------------------------------

The buffer ECO of run record "Top: ECO route on the cloned top" added 546
cells and rerouted 4,857 nets, but its detailed route went over every net of
the die again (its first iteration counted 16,482 violations, the route
stage's 18,231) and took 2 h 24 min. Its hold buffers also cost setup on
paths that had met. Every cell of the kit comes in three threshold-voltage
flavours with the same outline and pins, so a swap keeps placement and wires.
``flow/rgf_top/eco_swap.tcl`` reads the ECO's extraction for each corner
and swaps a faster flavour onto failing setup paths (functional mode, 10 ps
margin) and onto the drivers of data pins over the slew limit, and a slower
one onto short hold paths while the cell keeps 30 ps of setup. It changes
no wire, so the stage ends with the swaps.

The first version used the resizer's ``repair_timing -sequence vt_swap`` for
setup. On run 018's routed top, in a scratch session, it took setup from
-4.2 to +10.1 ps with 7 swaps and slew misses from 51 to 7, with no cell
moved. On this run's route, the top's sign-off then failed LVS and
parasitics on 13 nets::

   fail opens: 13 of 33709 nets open: net9678 (_32502_/B2 on M1 at 264.582
   171.108 um does not reach place9679/Y), _09564_ (_22335_/C1 on M1 at
   309.825 173.205 um does not reach _21676_/B1), ...

Those nets had wires in the route stage's database and none after the ECO.
Each of the five named in the report touches a cell that the resizer swapped
(``place9678``, ``_37986_``, ``_38014_``, ``place10484``). A swap needs the
incremental global route open, since the router's callback on a swapped cell
crashes otherwise, and the resizer updates the global routes of the nets it
marks, which is the likely way their wires went. The setup swaps are now
made by the script's own loop, which updates no route, and ``flow/rgf_top/routed_nets.tcl`` fails the stage when a signal
net with two or more pins has no wire. That check fails on the first
version's database with the same 13 nets and passes on the route stage's
database (commit ``57b25fd``).

=============================== ==================== ====================
ECO's own timing                before the ECO       after the ECO
=============================== ==================== ====================
setup, functional, SS           -17.3 ps, TNS -17 ps +10.3 ps
hold, test controls at 0        -14.4 ps             -14.4 ps
pins over the slew limit        56                   8
cells swapped                   --                   49
signal nets without a wire      0                    0
=============================== ==================== ====================

The stage took about 2.5 minutes (extraction and swaps), against 2.5 hours
for the buffer ECO with its route. The two hold misses it leaves are the
scan inputs of chains 103 and 104 to their first flops, which no cell
separates from the port.

Top sign-off
------------

``signoff run signoff/rgf_top.toml --record -j 8`` on the database of the
fixed ECO (commit ``57b25fd``) gave SIGNOFF OPEN in 61 minutes, with 26 checks passing and slack, clocks
and electrical open. Against run 019's sign-off:

=============================== ============================ ============================
item                            run 019                      run 020
=============================== ============================ ============================
setup at SS                     -42.2 ps, 9 endpoints        +10.3 ps
hold at FF                      +7.4 ps                      +1.4 ps
hold at SS and TT               met                          -16.9 and -4.9 ps, 2 endpoints
slew at SS                      6 pins, up to 0.336 ns       8 pins, up to 0.346 ns
port buffers                    met                          2 scan-in ports without one
port-register skew at SS        39.5 ps                      52.0 ps (1 of 239)
clock slew at TT                1 pin, 63.9 ps               14 pins, up to 91.5 ps
static IR drop on VDD           1.21%                        1.21%
DRC, LVS, routing, parasitics   DRC passes, 10 open nets     pass
top cells' area                 5,178 um2                    5,140 um2
wire length                     683,653 um                   679,004 um
=============================== ============================ ============================

The open items and their causes:

- Hold at SS and TT (-16.9 and -4.9 ps, in both modes), on two paths that
  have no cell at all: ``scan_in[103]`` to ``u_align.row_i[184]`` and
  ``scan_in[104]`` to ``g_tile[7].u_slice.win_g[68]``, the first flops of
  their chains. The tree stage's scan reorder connects each chain's new first
  flop straight to the port's net, so the wire buffers that placement had put
  on those two ports were left without a load and removed, and no repair put
  a buffer back. The same two ports fail ``port_buffers``.
- Port-register skew: ``u_rst_clk.rst_out_n`` arrives 52.0 ps after the
  mean at SS (45.9 at TT, limit 45.5). The global routes had put it 46.6 ps
  late, and the ECO that moved such registers to an earlier leaf no longer
  runs.
- Clock slew at TT: 91.5 ps at ``u_align.row_g[160]``, 14 pins over 60 ps.
  On the global routes the eleven flops of that leaf read about 120 ps at SS.
- Slew at SS: 8 data pins up to 0.346 ns (``u_align.row_i[47]`` SI), left
  after the ECO's driver swaps.

Flat timing and own checks
--------------------------

Flat timing of the whole hierarchy on sign-off's netlists and extraction
(``make flat-timing``) reads setup -3.9 ps at SS in func mode on 2
endpoints (``u_rst_clk.rst_out_n`` to ``g_tile[13].u_tile/input_valid_q``,
TNS -6.7 ps) and hold -2.4 ps at FF on the ``scan_in[103]`` path, with no
miss inside a tile (run 014: -24.3 ps, and 225 hold misses at tile input
registers). Both misses come from the two causes above. The own checks on
the final netlists pass: scan shift through every chain at both levels
(38,686 flops at the top), SLVT share 10.33%, gated flops 99.62%, idle power
ratio 4.69% (7.05 mW against 150.3 mW). ``make handoff`` wrote the views of
both levels; the top's slow view gives 716 ps of clock insertion (894 ps in
run 014).

Next flow change
----------------

Commit ``05c07a6`` tried to move the first three fixes ahead of detailed
routing. The
former ECO's port-register and stray-clock-pin step runs in the global-route
stage (``flow/rgf_top/port_clock.tcl``), after the padding of early groups,
at 35 ps on global-route parasitics, and ``scan_reorder.tcl`` keeps a port's
buffer in front of the reordered chain and buffers a port that has none.
From run 018's placement, in a separate folder, the tree stage with the
changed reorder buffered seven scan-in ports that had lost their buffer, and
chains 103 and 104 kept placement's buffers. A first trial of the global
route stopped in the new step::

   [ERROR EST-0104] inconsistent parasitics state

on the first buffer inserted after a register had been moved, even with the
estimate made again in between. The step now inserts every buffer before
the first move (commit ``6860d8f``), and the second trial ran through:

- The padding gave 8 delay buffers (7 in run 020's route).
- 13 port registers more than 35 ps off the mean (723.3 ps at SS) moved to
  another leaf, among them ``u_rst_clk.rst_out_n`` (+47.4 ps, about +21.8
  after the move), the output packer's control flops and two table-bus
  flops of slice 13; 2 early ones got a delay buffer.
- 11 registers whose clock pins read over 65 ps moved to a nearer leaf, 8
  got a buffer of their own, and the leaf buffer left without a register was
  removed.
- With the test controls free, as the flow times them, the global routes
  read setup -38.6 ps (the flow-only ``scan_en`` path, -52.2 ps before),
  TNS -253 ps (-262), and hold +10.0 ps.

Timed as sign-off times it (test controls at 0, the SDC read afresh), the
same global routes read worse than run 020's did (+20.6 ps
of setup and +10.0 ps of hold):

=========================================== ========================================
functional, global-route parasitics         trial of ``05c07a6`` and ``6860d8f``
=========================================== ========================================
setup                                       -4.6 ps, ``rst_out_n`` to ``s_axis_tready``
hold                                        -19.4 ps, ``scan_in[106]`` to ``u_align.row_g[150]`` SI
other hold misses                           ``scan_in[97]`` -13.5, ``scan_in[101]`` -12.9,
                                            ``scan_in[103]`` -6.4, ``m_axis_tready`` -5.0 ps
hold-buffer instances                       1,988 (1,878)
=========================================== ========================================

The flow's own reading in the stage (+10.0 ps of hold) does not show these.
It times with the test controls free and with the port references that its
SDC picked before the moves, which is the likely difference (not checked).
The likely causes are a port buffer that now drives the long scan-in wire,
so the data arrives sooner at a late first flop, and the moved output-packer
flops. That was not found within this session, so both commits were taken
out of the flow again, and the flow stays that of run 020 (``57b25fd``).
The scripts are in those commits for the next attempt, which should judge
them in functional timing at global route before routing.
