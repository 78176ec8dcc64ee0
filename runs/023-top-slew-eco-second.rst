Top: slew ECO route, second try
===============================

This run takes run 021's routed top (flow commit ``d22f09a``) through the
ECO stage again, with the split of run record "Top: slew ECO on run 021's
route" and the three pins that had stopped earlier ECO routes cleared before
the first attempt (commit ``c8948ba``). It ran in a fresh copy of run 021's
build folder, so the tile and the top up to detailed route are run 021's.
The ECO route finished at its second attempt with 0 markers, and a second
round of flavour swaps on the new route (commit ``ae7f36f``) closed the one
slew pin it left.

The ECO route
-------------

The swaps and the split came out exactly as in run 022 (27 cells swapped,
34 of the 45 loads of ``net10484`` moved to ``eco_split_014058``). The first
attempt cleared 380 nets around the three listed pins and stopped 1 h 52 min
in, at 90% of the router's third iteration, on one more untouched slice flop::

   [ERROR DRT-1231] Pin g_tile\[10\].u_slice.tbl_we$_DFF_P_/SI does not have access point

The flop is an ``SDFHx1`` in the slice of tile 10 in the south row, at
(295.8, 97.2) um, whose scan input comes from the next flop of its chain.
All four pins that have stopped ECO routes are scan inputs or scan enables of
``SDFHx1_ASAP7_75t_L`` flops in network slices, and none of their cells was
changed by an ECO. The second attempt cleared 519 nets around the four pins
and converged:

=========================== ============ ============ ============
markers after iteration     route stage  attempt 1    attempt 2
=========================== ============ ============ ============
0                           18,080       1,736        1,962
1                           2,816        940          949
2                           2,103        stopped      915
3                           119                       7
4                           7                         0
5                           0
=========================== ============ ============ ============

It took 2 h 20 min on twelve threads (the first three iterations 46, 49 and
22 minutes, the last two 24) and left 680,307 um of wire against the route stage's
680,225 um. The fourth pin is now in ``flow/rgf_top/eco_route_clear.txt``,
so a rebuild clears all four before its first attempt, which is what this
run's second attempt did.

Timing after the route
----------------------

The ECO's own timing on the new route (all corners, test controls at 0)::

   ECO after split
   worst slack max 11.5
   worst slack min 4.9
   tns max 0
   max slew violations 1
   place11619/Y                          320.00  320.23   -0.23 (VIOLATED)

The split net is closed. The new miss is a net that the split never
touched: ``place11619``, a BUFx2 (LVT) from placement's repair, drives the
scan input ``scan_in[5]`` of tile 12, 210 um east of it, over 46.7 fF of
wire. It was the worst slew pin at SS in run 021's sign-off already
(0.3193 ns, 46.62 fF of wire), and here it read 0.3202 ns on 46.67 fF: the
net kept its route, and the coupling of rerouted neighbours added 0.05 fF. A net this close to its limit crosses it
on any reroute nearby, so the ECO stage now runs the flavour swaps once more
after a split's route (commit ``ae7f36f``). They swapped two cells::

   ECO: u_buffers.g_buffer\[1\].g_lane\[2\].address_q\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_R
   ECO: place11619 BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_SL
   ECO after swaps
   worst slack max 11.5
   worst slack min 5.1
   max slew violations 0

The first is a hold swap and the second the slew swap, with no change to any
wire. The second swap round was run in this build folder by the rule's own
command on the converged route, and the stage's stamp was then set to the new
rule's name. The route itself was not run again under that rule. It is expected to
give the same route at its first attempt (same database, same cleared pins,
twelve threads), but that was not tried.

Top sign-off
------------

``signoff run signoff/rgf_top.toml --record -j 12`` on the finished
database (flow commit ``8824e0d``, with ``signoff/pending`` empty) took
53 minutes, DRC the longest check, beside the project's own checks::

   PASS  electrical   13 of 13 items passed, 214 s
   PASS  slack        36 of 36 items passed, 223 s
   PASS  clocks       16 of 16 items passed, 538 s
   PASS  drc          3 of 3 items passed, 3119 s
   SIGNOFF PASS rgf_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The tile's level check read run 021's tile sign-off (PASS), whose database
this run shares. Against run 021's sign-off:

=============================== ============================ ============================
item                            run 021                      run 023
=============================== ============================ ============================
verdict                         SIGNOFF FAIL                 SIGNOFF PASS
setup at SS                     +15.9 ps                     +15.8 ps
hold at FF, SS and TT           +2.6, +8.9 and +8.3 ps       +2.8, +9.0 and +9.1 ps
slew, worst at SS               0.319 ns (``place11619/Y``)  0.312 ns (``place11618/Y``)
slew, worst at FF               0.326 ns, 11 pins over       0.267 ns (``place10849/A``)
port-register skew at SS        23.6 ps                      23.6 ps
clock slew at TT                44.5 ps                      44.5 ps
IR drop on VDD and VSS          1.21% and 0.95%              1.21% and 0.95%
router markers, DRC             0, clean                     0, clean (267 of 1,334 windows)
wire                            680,225 um                   680,307 um
top cells                       31,926                       31,927
=============================== ============================ ============================

The worst setup path at SS is the one the ECO has left since run 020, from
the alignment's data register to a guidance row register::

   0.6506 ^ u_align.data_q[7]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
   0.9940 v place9700/Y (BUFx3_ASAP7_75t_L)          35 loads
   1.2961 ^ _20064_/Y (OA222x2_ASAP7_75t_R)
   1.4529 v u_align.row_g[67]$_DFF_P_/D              data arrival
   1.4714 ^ u_align.row_g[67]$_DFF_P_/CLK
   1.4688   data required time
   0.0158   slack (MET)

The worst hold path at FF is a scan input port to the first flop of its
chain, behind its port buffer and two hold buffers::

   0.3475 ^ u_regs.g_pass[3].g_word[7].stored[9]$_DFF_P_/CLK   port reference
   0.3480 v scan_in[101] (in)
   0.4168 v u_in_packer.lower_q[30]$_DFF_P_/SI                  data arrival
   0.4027 ^ u_in_packer.lower_q[30]$_DFF_P_/CLK
   0.4140   data required time
   0.0028   slack (MET)

The removed row of ``signoff/pending`` (slew at FF on ``net10484``) has no
miss left under it, and the file is empty.

Flat timing of the whole hierarchy on sign-off's netlists and parasitics
(``make flat-timing``, 14 minutes) passes in both modes, with every tile
driver annotated::

   COMPARE func SS setup flat 14.7 ps, sign-off of the top 15.8 ps, difference -1.1 ps
   COMPARE func FF hold flat 5.1 ps, sign-off of the top 2.8 ps, difference 2.2 ps
   COMPARE shift SS setup flat 4983.5 ps, sign-off of the top 4983.5 ps, difference -0.0 ps

The own checks on the final netlists pass as in run 021: ``make
scan-shift-top`` (38,686 flops over 112 chains), ``make cells-share`` (SLVT
10.34%, gated flops 99.62%, 31,927 top cells) and ``make power-ratio``
(4.72%, 7.11 mW idle against 150.4 mW). ``make handoff`` and ``make
top-picture-routed`` were run on the same database.

What is left
------------

- The cause of DRT-1231 on untouched scan pins in ECO routes is still not
  known. Each stop costs about 1 h 50 min, and a new pin may still stop a
  rebuild's ECO route.
- The ECO stage with a split costs a second full detailed route, so
  ``make signoff`` takes about 9 hours and has not run end to end.
