Top: ECO route on the cloned top
================================

This run takes the routed top of run 018 (flow commit ``2971e54``, 0 markers,
-4.2 ps of setup before any ECO) through the ECO, the finish stage and the
top's sign-off. It ran in run 018's build folder, so the tile and the top up
to detailed route are that run's databases.

The tile's sign-off ran again on run 018's tile at three jobs and gave
SIGNOFF PASS, 28 checks passing, with the record check passing against the
recorded row.

First ECO route: a leaf buffer with no load
-------------------------------------------

The ECO's repair came out as in run 018: 74 port registers moved or given
delay buffers, 14 registers moved to a nearer leaf for their clock slew, 546
cells changed and 4,857 nets rerouted. Its route stopped before the first
iteration::

   [ERROR DRT-0222] Pin clkbuf_3_1__f_u_align.guide_clk_clone_2/Y is not visited by any guide

The stray-pin step had moved all eleven registers of that leaf, which read 90
to 97 ps of clock slew, to the split net ``clock_split_45_net12107`` beside
them. The leaf buffer was left driving a net with no load, which global route
gives no guide. ``eco_port_clock.tcl`` now removes a clock buffer that drives
nothing after the moves, walks up while a net is left with its driver alone,
and routes the net above again (commit ``b4d56c0``). The second attempt
removed that one buffer and started routing.

Where the routed clock differs from the tree's estimate
-------------------------------------------------------

The ECO spends 146 of its 546 cells as delay buffers on the input packer's
registers, which arrive 40 to 60 ps before the mean at SS, although the
balancing after the tree had put every group within 26 ps of the tiles. To
find out why, the top's 7,328 clk registers and SRAM clock pins were timed
three ways on run 018's databases: on the tree stage's database with the
placement estimate that the balancing uses, on the global-route database with
global-route parasitics, and on the routed database with the ECO's
extraction. Each group's mean is taken against the mean of all (pclk and the
APB bridge left out).

======================================= ======== =========== ======== ======
group                                   sinks    estimate    global   routed
                                                             routes
======================================= ======== =========== ======== ======
``u_in_packer.u_position_gate``         15       -20.9       -44.1    -53.0
``g_tile[3].u_slice.u_guide_gate``      80       -22.0       -39.8    -44.7
``u_in_packer.u_lower_gate``            64       -22.5       -39.6    -37.0
``u_in_packer.u_upper_gate``            65       -18.7       -36.0    -35.4
``u_buffers.u_inw_gate``                128      -17.1       -33.3    -32.7
``u_writer.u_queue_gate``               104      -20.4       -34.1    -30.2
``g_tile[8].u_slice.u_row_gate``        86       +8.0        +34.9    +40.4
``g_tile[9].u_slice.u_center_gate``     16       +15.5       +44.7    +49.7
``u_align.u_input_gate`` copy 5         51       +25.3       +45.6    +47.2
register tap 4, ungated                 9        +23.9       +52.2    +57.8
======================================= ======== =========== ======== ======

Over all groups, the estimate's offsets differ from the routed ones by 16.7 ps
(standard deviation, 34.6 ps at most), the global routes' by 5.9 ps (15.2 ps
at most). The registers spread over -25 to +79 ps around the mean in the
estimate, -45 to +100 ps on the global routes and -54 to +103 ps routed, with
28, 192 and 279 registers beyond 40 ps.

The difference is regional. On the trunk, the routed arrival at
``clock_register_spine_east/A`` is 21 ps later than at the west spine, where
the estimate had them 1 ps apart, and the input of register tap 4 reads 56 ps
of slew routed against 28 ps estimated. The nets of the east half of the
register trunk take longer ways than their Steiner trees, so everything below
them comes late, and the west half comes early against the mean. The clock
nets have no layer or rule of their own and share the band's M6 with the read
data.

Padding early groups again after global route
---------------------------------------------

Since the global routes see those offsets, ``flow/rgf_top/clock_rebalance.tcl``
repeats the tree stage's padding in the global-route stage, before its second
repair round: every register tap, and then every clock gate, whose registers
arrive more than 12 ps before the tiles' registers gets up to four delay
buffers (about 16 ps each) in front of it, within an incremental global route.
It was tried in a separate build folder from run 018's tree stage, at the
same thread count.

On the global routes the top's registers arrived at 667 to 812 ps (mean 716)
and the tiles' registers at 698 ps, so no tap was early. Seven gates were, by
17 to 30 ps: the input packer's position, lower and upper gates, the SRAM
write gate, the writer's queue gate and two gates of slice 3. Each got one
buffer. Timed with global-route parasitics and the test controls at 0, as
sign-off times them:

=========================================== =============== ===============
global-route database                       run 018         with padding
=========================================== =============== ===============
delay buffers added                         0               7
port registers beyond 40 ps of the mean     115 of 225      1 of 225
port registers' offsets                     -49.2 to +48.1  -23.5 to +46.4
registers beyond 40 ps of the mean          265 of 7,162    54 of 7,162
setup, functional                           -7.9 ps         +20.6 ps
hold, functional                            -11.9 ps        +10.0 ps
hold-buffer instances                       1,876           1,878
worst slack with free test controls         -52.2 ps        -52.2 ps
=========================================== =============== ===============

Run 018's worst functional setup path was ``u_rst_clk.rst_out_n`` to
``s_axis_tready``, and its hold misses were scan-in ports to the first flops
of chains 103 and 104. Neither is left after the padding. The one port
register still beyond 40 ps is late. The -52.2 ps with free test controls is
the flow-only ``scan_en`` path into the east tiles, as in run 018.

The padding is in the flow from commit ``f582101``. The databases of this run
(the ECO, finish and sign-off below) come from the flow before it.

ECO route and finish
--------------------

The second attempt routed in 2 h 24 min on twelve threads, with no DRT-1231
stop, and reached 0 markers in eight iterations::

   [INFO DRT-0199]   Number of violations = 16482.
   [INFO DRT-0199]   Number of violations = 1848.
   [INFO DRT-0199]   Number of violations = 1427.
   [INFO DRT-0199]   Number of violations = 45.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   ECO after
   worst slack max -61.7
   worst slack min 7.4
   tns max -544

The finish stage took 8 minutes. The -61.7 ps (flow SDC, test controls free)
is new: before the ECO the same top read -4.2 ps.

Top sign-off
------------

``signoff run signoff/rgf_top.toml --record -j 8`` gave SIGNOFF FAIL in
69 minutes (eight jobs, the DRC deck the last), with 23 checks passing and
routing, LVS and parasitics failing. Against run 014's sign-off:

=============================== ============================ ============================
item                            run 014                      run 019
=============================== ============================ ============================
setup at SS                     -9.4 ps, 10 endpoints        -42.2 ps, 9 endpoints
setup TNS at SS                 -54 ps                       -153 ps
hold at FF                      -6.2 ps, 1 endpoint          +7.4 ps
slew at SS                      49 pins, up to 0.63 ns       6 pins, up to 0.336 ns
capacitance                     1 pin, 30.9 fF               met
port-register skew              73.7 ps                      39.5 ps
clock slew at TT                1 pin, 67.4 ps               1 pin, 63.9 ps
static IR drop on VDD           1.33%                        1.21%
DRC, routing, LVS               pass                         DRC passes, 10 open nets
top cells' area                 5,297 um2                    5,178 um2
=============================== ============================ ============================

The ten open nets are nets of the ECO's port-register step, between its
delay buffers or from the last one to the register::

   fail opens: 10 of 34165 signal nets open: eco_clock_delay_net_014246
   (eco_clock_delay_014247/Y on M1 at 145.512 173.574 um does not reach
   eco_clock_delay_114248/A), ...

``eco.tcl`` ran the port-register step before ``global_route
-start_incremental``, so the nets that the step made were never handed to
the incremental route. Ten of them kept no guide (the others got one because
legalization moved their cells later), and the router left them without a
wire and without a marker. From commit ``9ace82e`` the incremental route
starts before the first change, and ``eco_route.tcl`` fails when a signal net
with two or more pins has no route. The check fails on this run's ECO
database with exactly sign-off's ten nets and passes on the route stage's
database. The ECO repeated with the change (scratch folder, no route) leaves
no net without a wire or a guide, against ten before.

The setup misses are the ECO's own:

- ``u_rst_clk.rst_out_n`` to the enable of the sequencer table gate's copy 3,
  -42.2 ps. The port-register step moved that flop from register tap 4's leaf
  (54 ps late) to tap 3's, so it launches 51 ps earlier, and the hold repair
  then put two buffers after it (``hold14581``, ``hold14529``). The path ends
  at a clock gate, whose clock arrives about 240 ps before the registers',
  over the reset's fan-out to every gate and two long wires with 155 ps of
  slew.
- ``m_axis_tready`` into the output packer's control flops (-27.7, -24.4 and
  -17.0 ps). Before the ECO this path had +65.4 ps of setup and +6.6 ps of
  hold. The ECO's hold repair, asked for 10 ps, put three buffers on it
  (``hold14611`` to ``hold14613``, 127 ps at SS).
- ``u_align.data_q[8]`` to ``row_g[302]``, -30.1 ps.

The ECO's hold repair checks setup before it adds a buffer, but that check
does not stop it here. On the ECO's placed database, timed with the routed
extraction for unchanged nets and the placement estimate for new ones (which
reads -57.1 ps for the run's -61.7 ps), three variants of the hold call gave:

=========================================== ============ ========== ========
hold repair                                 hold buffers setup      TNS
=========================================== ============ ========== ========
``-hold_margin 10`` (the run)               190          -57.1 ps   -234 ps
``-hold_margin 10 -setup_margin 20``        186          -19.8 ps   -43 ps
same, then setup repair again               186          -19.8 ps   -43 ps
``-hold_margin 10 -setup_margin 60``        185          -12.6 ps   -13 ps
=========================================== ============ ========== ========

The ECO with the incremental route started first (commit ``9ace82e``) repairs
exactly as the run did (190 hold buffers, -57.1 ps). None of the variants
keeps these paths positive, so the hold margin on input-port paths, which the
ECO's reroute does not touch, is the next thing to change. It is not in the
flow yet.

The run wrote its figures as the top's row of ``runs/signoff.csv`` in the
build's checkout; that row was not taken into the repository, which keeps run
014's.

Not run on this database: flat timing, the own checks on the final netlists
and the hand-off views, since the database has open nets. The README and
``signoff/pending`` keep run 014's figures.

The padded global route was also started through detailed route in its
separate folder, at low priority beside the sign-off. Its first iteration
ended at 18,519 violations (run 018: 18,231). It was stopped at 70% of the
second, because it could not finish within the session.
