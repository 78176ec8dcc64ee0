Top: G pairs turned over, with hold margin inside the tile
==========================================================

This run rebuilt both levels from a clean build folder with three changes
against run 014, each from a run record:

- The G pairs stand turned over (R180 west, MX east), so that their read
  data leave into the north strip (run record "Top: SRAM pins and the slice
  strips").
- The tile's flow asks for 16 ps more hold at its window and table inputs
  (a minimum input delay of -16 ps in the flow only; sign-off and the views
  keep 0), to cover the 6.6 to 13.4 ps by which flat timing read the input
  registers worse than the fast view (run record "Top: a second ECO round,
  with hold margin at the tile boundary").
- The ECO takes the first and last flop of every scan chain as port
  registers, gives early port registers delay buffers and far clock pins a
  repeater, and keeps margins of 20 ps setup, 20% slew and capacitance and
  10 ps hold for its reroute. It also sets the flow's don't-use list, which
  a run script must set itself: run 014's final top held 160 ``HB1xp67`` and
  ``HB4xp67`` cells from the ECO's repair.

The build ran as ``make signoff`` in a clean worktree. Its first call
stopped after the tile, because ``mk/signoff.mk`` named the top's finish
stamp before ``mk/top.mk`` had defined it, so the prerequisite expanded to
nothing. The Makefile now reads ``mk/signoff.mk`` last, and a second call
built the top on the tile of the first.

Tile
----

The tile's hold repair after the clock tree inserted 1,658 buffers against
1,364 in run 014. At global route the extra delay cost setup at the input
registers (-25.0 ps at ``input_guidance_q[29]`` before repair, 0 after),
because the inputs' 545 ps budget leaves 337 ps inside the tile. Its
sign-off run (``--record``) gave SIGNOFF PASS:

============================== ============ ============
tile sign-off                  run 014      this run
============================== ============ ============
setup at SS                    +25.3 ps     +11.5 ps
hold at FF                     +4.1 ps      +6.7 ps
cell area                      2,323.9 um2  2,345.4 um2
utilization (sign-off's)       57.8%        58.4%
wirelength                     63,942 um    65,543 um
static IR drop, VDD            0.33%        0.34%
============================== ============ ============

Top up to detailed route
------------------------

The tree came out later and wider than in run 014. Register arrivals at SS
after the tree spread from 790 to 952 ps (mean 840 ps) against 711 to
827 ps, and hold repair inserted 1,763 buffers against 1,231. On the paths from
the clock root to the tile spine and to the register root, the builder's and
the balance step's delay buffers grew from 7 to 18, and both branches came
out about 85 ps later. The latest subtree is the alignment's input
gate, whose registers reach from the central gap (x = 227 um) to the east
end (x = 379 um) through five levels of split buffers; the alignment's
registers spread along the band as they did in run 014, so the cause of the
larger balance target was not found in this run.

Global route needed 11 extra iterations against 17 and ended with no
overflow, at 751,404 um against 789,426 um. Its repair started from
-85.6 ps (run 014: -551 ps), and the final guides timed at -1.2 ps before
the second round (run 014: -173.3 ps) and -0.4 ps after it, with hold at
+10.1 ps. Detailed routing on twelve threads converged in 77 minutes::

    [INFO DRT-0199]   Number of violations = 18434.
    [INFO DRT-0199]   Number of violations = 2996.
    [INFO DRT-0199]   Number of violations = 2189.
    [INFO DRT-0199]   Number of violations = 151.
    [INFO DRT-0199]   Number of violations = 16.
    [INFO DRT-0199]   Number of violations = 5.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 0.

The routed database timed by the ECO's extraction (flow SDC, test controls
free) read -7.0 ps setup, -8.4 ps hold and -10 ps TNS before the ECO.

ECO
---

The port-register step gave 177 input-packer registers, 30 to 37 ps early
against the mean of 796.8 ps at SS, one delay buffer each, and moved two
registers to another leaf. The repair found 185 slew violations at its 20%
margin (150 buffers, 52 resizes), 16 setup endpoints and 194 hold endpoints
(211 hold buffers)::

    ECO: clk registers' mean arrival 796.8 ps at SS, 179 port registers moved
    ECO: 600 cells changed, 3545 cells beside them
    ECO: 5329 nets rerouted

The port step's threshold is 30 ps, so every input-packer register between
30 and 37 ps early got a buffer, although sign-off's limit is 45.5 ps. With
the slew and hold buffers the ECO came to 600 changed cells and 5,329
rerouted nets, against 174 and 1,679 in run 014.

Its detailed route stopped twice on a pin without access point, each time in
the second iteration, about 45 minutes in, on a scan pin of a slice flop that
the ECO had not changed::

    [ERROR DRT-1231] Pin g_tile\[1\].u_slice.win_g\[31\]$_DFF_P_/SE does not have access point
    [ERROR DRT-1231] Pin g_tile\[5\].u_slice.win_row\[2\]$_DFF_P_/SI does not have access point

The stage's rule then starts the next attempt from the repaired database with
the wires of every net within 1 um of the collected pins destroyed (105, then
230 nets). The third attempt passed its second iteration without a stop
(16,611, 1,741 and 1,417 violations) and was still running when the session
had to land,
so the ECO's result, the finish stage, the top's sign-off, flat timing and
the own checks on this top did not run. The databases up to the ECO's
repair are kept in the build folder of this run.

What this run shows and leaves open
-----------------------------------

=================================== =============== ===============
top, flow's own figures             run 014         this run
=================================== =============== ===============
hold buffers after the tree         1,231           1,763
register arrivals after the tree    711-827 ps      790-952 ps
global route, extra iterations      17              11
global route, wirelength            789,426 um      751,404 um
setup before the last GR round      -173.3 ps       -1.2 ps
detailed route, markers at the end  0 (72 min)      0 (77 min)
ECO's first timing (setup, hold)    -151.4, -15.8   -7.0, -8.4
ECO's first timing, setup TNS       -481 ps         -10 ps
ECO cells changed, nets rerouted    174, 1,679      600, 5,329
=================================== =============== ===============

Turning the G pairs over did what run 016 measured at placement: the routed
top needs far less repair, and it came out of detailed routing within 7 ps of
setup and 8.4 ps of hold. The next step is the ECO on this database, smaller:
a port-register threshold nearer sign-off's limit (40 ps leaves 5.5 ps of
margin and would drop most of the 177 delay buffers), and the cause of the
DRT-1231 stops on untouched slice flops, which the retries only work around.
The later, wider tree (85 ps more insertion, 533 more hold buffers) is the
other open item; its cause was not found.

The ECO's first timing is the same script's print in both runs (``ECO
before``, on its own extraction of the routed database, in ps). The tile's changes were
not measured on their own: the top's hold buffers after the tree count both
the new tile views and the turned pairs.
