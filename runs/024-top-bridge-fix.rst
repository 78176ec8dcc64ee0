Top: the bridge's response fix, rebuilt from a clean folder
===========================================================

This run builds both levels from an empty build folder with the RTL of
commit ``d9b92d7``, in which the APB bridge's response words keep their
value through a reset of ``clk`` (interface row "Access in flight when
``rst_n`` falls"). The tile's RTL did not change. It was started as one
``make -j3 signoff`` call, which stopped in the top's ECO stage. The stage
then got three fixes (commits ``591d5d4``, ``ad9089a`` and ``b867399``) and
ran again as its own make rule, after which ``make -j3 signoff`` ran to its
end in the same build folder, from the stamps of the stages before.

Why a new run
-------------

The change is 33 flops in the top's pclk-facing bridge, whose reset and
clock-gate input change. As an ECO on run 023's database it would have needed
that database first, and this machine had no build of it, so rebuilding run
023 and then patching it would have cost the whole flow plus a functional ECO
and its route. A new run of the changed RTL costs the flow alone.

Build
-----

=========================== ======== =================================================
stage                       minutes  result
=========================== ======== =================================================
tile, synthesis to views    32       six threads, same database figures as run 018
tile sign-off               27       SIGNOFF PASS, 28 checks (setup +11.5 ps, hold +6.7 ps)
top, synthesis to placement 14
top clock tree              4
top global route            39       0 overflow, setup +12.8 ps, hold +9.7 ps
top detailed route          100      twelve threads, 0 markers after 8 iterations
=========================== ======== =================================================

The detailed route's markers fell 13,906, 2,562, 1,992, 78, 10, 9, 9 and 0
(run 021: 18,080, 2,816, 2,103, 119, 7, 0).

The ECO stage
-------------

The flavour swaps of the ECO changed 50 cells and left the routed top with
setup met but not slew or hold (all corners, test controls at 0)::

   ECO before
   worst slack max -12.4
   worst slack min -22.8
   max slew violations 32
   ECO after swaps
   worst slack max 11.2
   worst slack min -22.8
   max slew violations 28

The 28 slew pins lie on four nets. ``net11345`` is the kind that the split
was written for, a BUFx10 from placement's repair driving 68 OAI22 inputs,
and it was split as run 023's ``net10484`` was (51 loads to a new buffer).
The other three are single wires from a BUFx2 from placement's repair to a
tile's scan input, 213 um long (``place11611`` to ``g_tile[14]``
``scan_in[2]``, ``place11592`` to tile 12 and ``place11617`` to tile 14), which
read up to 330 ps at the driver itself even in SLVT. Run 023's one new slew
pin after its route was a net of this kind (``place11619``, 0.3202 ns), then
just over the limit. The split had no rule for a net whose every load is far,
and the stage stopped::

   Error: eco_split.tcl, 105 ECO split: net11610 has 1 loads, 1 over 240.0 ps; no split rule for it

The two hold misses are port paths whose capturing flop is clocked well
after the port's reference, with no cell on the path that a swap could slow
enough::

   g_tile[11].u_slice.tbl_data[1]$_DFF_P_/SI  -22.8 ps at SS  from scan_in[107] through wire12053 (BUFx16f R)
   u_out_packer.out_valid_q$_SDFFE_PN0P_/D    -12.8 ps at FF  from m_axis_tready through its port and hold buffers

Commit ``591d5d4`` gives the split stage two more rules. A net whose every
load is over three quarters of its limit gets a buffer of the driver's cell
halfway between the driver and the loads, which takes them all. Every
endpoint under 5 ps of hold (test controls free, as in the swaps) gets
BUFx2 R buffers in front of it. The first version added them one at a time
until the estimate met the margin, and the estimate at the scan flop fell
from -22.8 to -53.5 ps with the first: the 51 ps of routed wire to the pin no
longer reached it once a buffer took the wire's end. Commit ``ad9089a``
therefore takes the number of buffers from the routed slack, at 10 ps a
buffer (BUFx2 R at FF with one short load gives 11 ps), at most four, and
requires 30 ps of setup slack a buffer. The stage then added eleven buffers::

   ECO split: net11345, 51 of 68 loads to eco_split_0 (BUFx10_ASAP7_75t_SL) at 307.73 183.47 um
   ECO split: net11610, 1 of 1 loads to eco_split_1 (BUFx2_ASAP7_75t_SL) at 344.22 96.81 um
   ECO split: net11591, 1 of 1 loads to eco_split_2 (BUFx2_ASAP7_75t_SL) at 285.32 96.81 um
   ECO split: net11616, 1 of 1 loads to eco_split_3 (BUFx2_ASAP7_75t_SL) at 344.25 96.81 um
   ECO split: g_tile[11].u_slice.tbl_data[1]$_DFF_P_/SI hold -22.8 ps, setup 653.1 ps, 3 buffers in front
   ECO split: u_out_packer.out_valid_q$_SDFFE_PN0P_/D hold -12.8 ps, setup 256.1 ps, 2 buffers in front
   ECO split: g_tile[8].u_slice.win_i[51]$_DFF_P_/SI hold 0.9 ps, setup 620.3 ps, 1 buffers in front
   ECO split: u_align.row_g[151]$_DFF_P_/SI hold 1.6 ps, setup 616.1 ps, 1 buffers in front
   ECO split: 11 buffers added, 240 nets to route again

On placement estimates the repeated scan wires read 145 to 151 ps.

The ECO route's first attempt (the wires of 554 nets cleared around the four
listed pins, besides the 240 of the buffers) stopped 53 minutes in, in the
router's third iteration, on a fifth untouched scan pin, a flop of the alignment in the
centre of the band::

   [ERROR DRT-1231] Pin u_align.row_i\[183\]$_DFF_P_/SI does not have access point

The second attempt cleared the wires of 625 nets around the five pins and
stopped at the same point, 40 minutes in, early in the third iteration, on two
more untouched flops (one of them on a data pin)::

   [ERROR DRT-1231] Pin u_align.row_i\[294\]$_DFF_P_/D does not have access point
   [ERROR DRT-1231] Pin g_tile\[15\].u_slice.center_g\[5\]$_DFF_P_/SE does not have access point

The third attempt, with all seven pins cleared, was ended with the session
that ran it.

The ECO route from guides
-------------------------

All seven pins that stopped ECO routes are pins of ``SDFHx1_ASAP7_75t_L``
flops in the band, none of them on a cell or net that an ECO changed, and on
this run's databases each has a preferred access point both in the route
stage's database and in the one the ECO route starts from. The ECO routes
kept the wires of every net that they did not clear, yet their logs show the
router assigning tracks to all 404,842 guides and walking the whole die, at
the cost of the route stage. The stops came only in the third iteration,
once the router rips up and routes again around its markers. No route from
guides alone, the route stage of every run, has stopped on DRT-1231.
Commit ``b867399`` therefore clears every signal wire of the split database
and routes once from the guides. The list of pins to clear
(``flow/rgf_top/eco_route_clear.txt``) and the attempts leave the stage.

The stage ran again as its own make rule. Its extraction, swaps and split
repeated the 50 swaps and the eleven buffers above in 5 minutes, and the
route converged in 94 minutes on twelve threads, through the third iteration
where every earlier attempt had stopped:

=========================== ============ ============
markers after iteration     route stage  ECO route
=========================== ============ ============
0                           13,906       13,807
1                           2,562        2,632
2                           1,992        1,946
3                           78           67
4                           10           7
5                           9            4
6                           9            4
7                           0            0
=========================== ============ ============

It left 691,153 um of wire against the route stage's 691,070 um. The ECO's
own timing on the new route (all corners, test controls at 0), and after the
second round of swaps, which changed four cells::

   ECO after split
   worst slack max 4.7
   worst slack min 4.3
   tns max 0
   max slew violations 0
   ECO after swaps
   worst slack max 10.1
   worst slack min 5.0
   max slew violations 0

A second build was started beside it as a fallback, with the global-route
stage changed so that the ECO would need no buffers: 40 ps more hold margin
on the input ports and slew repaired to 35% under the limit. Its slew repair
inserted 664 buffers in 396 nets (283 in 183 at 25%), but its hold repair
began at -68.3 ps on 108 endpoints and after 20 iterations in 45 minutes
still read -22.2 ps at ``g_tile[11].u_slice.tbl_data[1]$_DFF_P_/SI`` with 51
buffers. It was stopped once the ECO route above had converged, and that
change did not go into the flow.

Sign-off and own checks
-----------------------

``make -j3 signoff`` then ran in the same folder, with ``signoff/pending``
emptied. It ran finish and GDS on the ECO stage's database and then every
sign-off step:

=============== ============ ==========================================================
step            minutes      result
=============== ============ ==========================================================
finish and GDS  8
tile sign-off   29           SIGNOFF PASS, 27 checks, the same figures as before
top sign-off    51           SIGNOFF PASS, 29 checks (eight jobs)
scan-shift-tile 2            passes
scan-shift-top  6            112 chains, 38,686 flops
reset-x         1            passes
cells-share     1            SLVT 10.37%, gated flops 99.62%
power-ratio     45           4.62% (6.96 mW idle, 150.6 mW full load)
flat-timing     10           passes in both modes (+10.1 ps, +5.0 ps, +4.99 ns)
=============== ============ ==========================================================

The top's sign-off against run 023's, the last one signed off, on the RTL
before the change:

=============================== ============================ ==============================
item                            run 023                      run 024
=============================== ============================ ==============================
verdict                         SIGNOFF PASS                 SIGNOFF PASS
setup at SS                     +15.8 ps                     +10.1 ps
hold at FF, SS and TT           +2.8, +9.0 and +9.1 ps       +5.0, +23.7 and +11.5 ps
shift setup at SS               +4.98 ns                     +4.99 ns
slew, worst                     0.312 ns at SS               0.3195 ns at SS (``eco_hold_414562/A``)
port-register skew at SS        23.6 ps                      37.8 ps
clock slew at TT                44.5 ps                      45.2 ps
mean ``clk`` arrival at SS      605 ps                       612 ps
IR drop on VDD and VSS          1.21% and 0.95%              1.26% and 0.93%
router markers, DRC             0, clean                     0, clean (267 of 1,334 windows)
wire                            680,307 um                   691,153 um
top cells, cell area            31,927, 5,150 um2            32,495, 5,200 um2
=============================== ============================ ==============================

The worst setup path at SS is again the alignment's data register to a row
register (``u_align.data_q[16]`` to ``u_align.row_i[276]``), and the worst
hold at FF is a row register of the alignment to a slice input of tile 8
(``u_align.row_i[174]`` to ``g_tile[8].u_slice.win_i[46]``). The worst slew
pin is the input of the first hold buffer that the ECO put in front of
``g_tile[11].u_slice.tbl_data[1]``, at the end of the long wire from
``scan_in[107]``'s port buffer, 0.5 ps inside its limit. A reroute near that
wire could move it over.

The two rows of ``signoff/pending`` (the top's ``rtl`` and ``gatesim``
checks on run 023's netlists) have passed on this run's, and the file is
empty. ``make handoff`` and ``make top-picture-routed`` ran on the same
databases.

What is left
------------

- The cause of DRT-1231 in ECO routes that keep wires is still not known;
  the stage no longer runs such a route.
- The ECO stage with a split costs a second full detailed route, about
  100 minutes.
- No single ``make signoff`` call has run from a clean checkout to its end:
  this run's stages ran in three calls (the first ``make -j3 signoff`` up to
  its stop in the ECO stage, the ECO stage's own rule, and the last ``make
  -j3 signoff``), each starting from the content-hashed stamps of the one
  before.
