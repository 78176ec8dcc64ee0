Top: the bridge's response fix, rebuilt from a clean folder
===========================================================

This run builds both levels from an empty build folder with the RTL of
commit ``d9b92d7``, in which the APB bridge's response words keep their
value through a reset of ``clk`` (interface row "Access in flight when
``rst_n`` falls"). The tile's RTL did not change. It was started as one
``make -j3 signoff`` call, which stopped in the top's ECO stage, and the rest
ran as the stage rules in separate calls after two fixes to that stage
(commits ``591d5d4`` and ``ad9089a``).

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

The three pins are now in ``flow/rgf_top/eco_route_clear.txt``.

What was read about DRT-1231
----------------------------

All seven pins that have stopped ECO routes are pins of ``SDFHx1_ASAP7_75t_L``
flops in the band, none of them on a cell or net that an ECO changed. On this
run's databases the three new ones each have one preferred access point,
both in the route stage's database and in the one the ECO route starts from
(of 110,223 signal pins there, only the 22 of the new buffers have none).
The ECO route computes pin access afresh for every pin (``#stdCellPinNoAp =
0``, 501 unique instances against 504 in the route stage), and the stops come
only once the router rips up and routes again around its markers, in the
third iteration. Clearing the wires around each pin that stopped an attempt
has so far only moved the stop to another pin (runs 022, 023 and this one).
The stage's fourth attempt, which routes every signal net again from its
guides, has not yet been reached in any run.

State at the end of the session
-------------------------------

The ECO route's third attempt, with all seven pins cleared, was still running
when the session had to land, and was ended with it. The top of this run
therefore has no finished database, no sign-off and no own checks, and the
top's figures in the README and the integration notes stay those of run 023,
on the RTL before the change. The tile's sign-off of this run passed twice,
once beside the top's flow and once more after the first ``make signoff``
call had stopped.

Not done: the top's sign-off, flat timing, the own checks on the final
netlists and the hand-off views of the current RTL.
