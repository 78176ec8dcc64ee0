Top: slew ECO on run 021's route
================================

This run takes run 021's routed top (flow commit ``d22f09a``, 0 markers)
through the ECO stage of commit ``43ea8a9``, which splits a net that stays
over its slew limit after the threshold-voltage swaps and then routes again.
It ran in a copy of run 021's build folder, so the tile and the top up to
detailed route are run 021's. Its ECO route did not finish in the session:
two attempts stopped on DRT-1231 on pins that the ECO had not touched, and the
third was still routing when the session had to land. There is no new
sign-off, and the top's figures stay those of run 021.

The open row
------------

Run 021's sign-off left one miss: slew at FF on the loads of ``net10484``,
up to 0.3263 ns against 0.32 ns. Read on that run's sign-off database, with
sign-off's FF parasitics:

- The driver ``place10485`` is a BUFx10 from placement's repair (swapped to
  SL by the ECO) at (143.7, 137.7) um, behind ``_20396_`` (an INVx8 with 18
  loads), whose output reaches it at 65 ps. It drives 42 AOI22 inputs and
  three buffers that lie 15 to 36 um south of it (y = 101.5 to 123 um):
  53.8 fF of pins and 17.2 fF of wire.
- The loads read 33 to 326 ps by their distance. The eleven over the limit
  all sit in the far corner of the group (x = 149 to 153 um, y = 102 to
  112 um).
- No flavour or size of the driver brought them under the limit (BUFx16f SL:
  0.320 ns; run record "Top: leaf clock buffers on their registers"): most
  of the slew is the wire's.
- On run 021's global-route database, with the same 17.1 fF of wire, the net
  read 0.238 ns at its worst load (``place10484/A``), just inside the 25%
  margin of the global-route stage's second repair round (0.24 ns). Routed,
  the way to the far loads has more resistance than the estimate's tree:
  +37%, beyond the 13 to 32% that run 020's eight slew pins had shown.
- A wider margin at global route would not be targeted. On the same
  database, after the second repair round, 57 data nets read over 0.24 ns,
  133 over 0.224 ns (30%), 244 over 0.208 ns (35%) and 428 over 0.192 ns
  (40%), and routed only this one went over the limit.
- At SS the worst path through the net had +22.4 ps of setup, through
  ``place10484`` (a far load, a BUFx6f whose own delay was 164 ps behind its
  0.29 ns input).

The fix
-------

The net needs a split at its far loads, and the routed database is where the
flow sees it. From commit ``672559f``, ``flow/rgf_top/eco_split.tcl`` runs
after the swaps: every data net with a pin still over its limit has its loads
over three quarters of the limit moved to a new buffer of the driver's cell,
placed at their centre. Only the new buffer is legalized (all other cells
locked, one free site kept beside it), and the split nets and those of the
cells within 1 um of it lose their wires. ``flow/rgf_top/eco_route.tcl`` (the
ECO route of commit ``9ace82e``, taken out in ``613910f``) then routes in up
to four attempts, each in a session of its own, with the nets around every
pin that stopped an earlier attempt cleared. With nothing over its limit the
stage stops after the swaps, as before.

The ECO
-------

The swaps came out as in run 021 (27 cells). The split step found the one
net::

   ECO split: 1 nets over their slew limit
   ECO split: net10484, 34 of 45 loads to eco_split_0 (BUFx10_ASAP7_75t_SL) at 147.87 106.58 um
   ECO split: eco_split_014058 (BUFx10_ASAP7_75t_SL) at 147.744 106.380 um
   ECO split: 1 buffers added, 34 nets to route again
   ECO split: net10484 worst load slew 46.1 ps, placement estimate
   ECO split: eco_split_net_014056 worst load slew 56.0 ps, placement estimate

The placement estimate reads low (run 021's 0.326 ns read 0.238 ns even at
global route), so the split's routed slew is not known yet.

The ECO route
-------------

The router does not route only the 34 nets. Its first iteration still walks
the whole die (45 minutes, as in the route stage), and its second and third
are full passes too, though they start from far fewer markers:

=========================== ============ ============ ============ ============
markers after iteration     route stage  attempt 1    attempt 2    attempt 3
=========================== ============ ============ ============ ============
0                           18,080       1,132        1,237        1,466
1                           2,816        899          923          914
2                           2,103        stopped      stopped      ended
=========================== ============ ============ ============ ============

Both attempts stopped at the start of the third iteration (``2nd
optimization iteration``), about 1 h 35 min in, on the scan-enable pin of a
slice flop that no ECO had touched::

   [ERROR DRT-1231] Pin g_tile\[1\].u_slice.win_g\[31\]$_DFF_P_/SE does not have access point
   [ERROR DRT-1231] Pin g_tile\[1\].u_slice.win_i\[73\]$_DFF_P_/SE does not have access point

The first is the pin that stopped run 017's ECO route as well (run record
"Top: G pairs turned over, with hold margin inside the tile"), on a different
database. The flops sit in g_tile[1]'s slice at y = 188.7 and 191.2 um, on
scan-enable nets of 28 and 44 pins; their cells and neighbours are as placed.
The second attempt cleared the wires of 105 nets around the first pin and
stopped on the second. The third cleared 255 nets around both, read 1,466
and 914 markers after its first two iterations, and was 7 minutes into the
third iteration (30% of it), past the point where the others had stopped,
when the session had to land, which ended it.

The pin-access pass of the ECO sessions counted 473 unique instances against
469 in the route stage (the swapped flavours and the new buffer); otherwise
their opening lines match the route stage's. A separate ``pin_access`` run
on the split database (three threads, its wires kept) gave every connected
signal pin of the top's cells a preferred access point, the three listed
pins included, so the stop does not come from the pin-access pass as such.
Why the router's third iteration finds no access point for these pins in an
ECO session, when the route stage reached them, was not found.

From commit ``fca1304`` the pins that stopped the ECO routes of runs 017 and
022 are listed in ``flow/rgf_top/eco_route_clear.txt``, and the stage clears
the nets around them before its first attempt, so that a rebuild does not
spend 1 h 35 min on each known stop.

What is left
------------

- ``rgf_top:electrical`` stays open in ``signoff/pending``: the split is in
  the flow but not yet routed, timed or signed off.
- The ECO stage with a split costs a full detailed route (about 3 h on
  twelve threads, without stops) on top of the route stage, and needs a
  session of its own, followed by the finish stage and the top's sign-off
  (about 1 h).
- The cause of DRT-1231 on untouched slice flops in ECO routes is open.
