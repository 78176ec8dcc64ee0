Top: clock nets split, chains by clock leaf
===========================================

Both levels were rebuilt from a clean checkout on a new build machine: the
tile from synthesis to its views (25 minutes on six threads) and the top
from synthesis on the routed tile's views. The tile's sign-off with
``--record`` gave SIGNOFF PASS with the figures of run record "Tile: the
58% outline" to the last digit (setup +25.3 ps, hold +4.1 ps, 57.8%), so the
tile flow repeats exactly at its thread count.

The top's run answers the misses of run record "Top: the 58% outline" that
came from its clock tree: the alignment's slow branch nets, the clock slew at
TT and the hold buffers on the alignment's ``SI`` pins.

Clock tree
----------

The tree builder sizes its nets by an M5 estimate. In the alignment's gated
tree it left four level-two nets that each drove 11 to 15 leaf buffers over
up to 117 x 49 um; the estimate put them at 125 to 178 ps of slew at SS, and
routed they had read 406 ps. Three clock gates drove their first buffer over
89 to 131 um. From the tree stage's database, timed with placement
parasitics::

    hpwl  166.0 w 117.1 h 48.9 pins 11 slew 177.7 clknet_2_2__leaf_u_align.input_clk
    hpwl  131.1 w 114.9 h 16.2 pins  2 slew 186.9 u_sequencer.table_clk
    hpwl  101.1 w  75.7 h 25.4 pins  2 slew 140.9 u_align.guide_clk

A first try gave the builder ``-distance_between_buffers 60``. It left these
nets exactly as they were and added 38 ps to the tiles' clock, so it was
taken out again. ``flow/rgf_top/clock_split.tcl`` now splits, after the
tree, every clock net below the designed trunks whose pins spread over more
than 80 um, or whose slowest pin reads over 60 ps, into two halves behind a
buffer each, and puts a repeater half-way to a far load, until the net
passes. A first version with a 90 ps bound left the sequencer's table leaf at
72 ps and the SRAM leaves at 61 to 68 ps at TT, against sign-off's 60 ps, so
the bound came down to 60 ps. The final version added 95 buffers, and no net
below the trunks read more than 54 ps at TT.

Scan order
----------

Hold repair after the tree had put 1,987 buffers in run 013, 200 of them in
front of the alignment's ``SI`` pins, where a chain stepped between leaf nets
of one gate. ``flow/rgf_top/scan_reorder.tcl`` orders each run of one gate's
flops in a chain leaf by leaf. Its first run stopped because placement had
buffered some chain nets (the walk now passes through buffers and removes
those left without load), and its second because it changed the netlist
after the parasitics had been estimated (EST-0104; the estimate now follows
it).

============================= ============ ============
after the tree (flow, SS)     run 013      this run
============================= ============ ============
leaf changes along the chains --           3,621 to 845
split buffers                 --           95
hold buffers                  1,987        1,231
hold buffers on u_align SI    200          11
setup WNS                     -11.6 ps     0
register arrivals             690-790 ps   711-827 ps
tiles' registers              718 ps       745 ps
============================= ============ ============

Global route
------------

The first global route needed 17 extra iterations to clear overflows and
ended with none (789,426 um). Its congestion report after five iterations
held 205 horizontal overflows, 184 of them in the band's south strip between
x = 260 and 340 um and y = 90 and 110 um, where the slices of columns 4 and
5 sit under the G0 pair. The first repair round started at -551 ps on
``u_align.row_g`` (the flow times with its 20 ps margin) and inserted 1,583
hold buffers, 427 of the buffered loads on the writer's ``D`` pins (the
tiles' results) and 362 on SRAM inputs. The second round timed the final
guides at -173.3 ps, repaired its 80 endpoints to +20 ps, and the
incremental route of the changed nets brought -168.3 ps back. The stage took
38 minutes.

The worst path after the second round runs from ``u_align.data_q[7]`` to
``u_align.row_g[287]``. One of its nets, a repair buffer's output of 84 fF,
arrives with 1,092 ps of slew::

    1  83.70  20.53  32.75 1101.46 v wire13636/Y (BUFx24_ASAP7_75t_SL)
              1091.69 362.82 1464.28 v wire13634/A (BUFx12f_ASAP7_75t_SL)

Its guide leaves the band at (282, 94) down the channel between columns 4 and
5 on M3 to the die's south edge row, runs east there on M2 and M6, and climbs
back over tile 10 on M7 to y = 170 um, about 400 um of wire for pins 83 um
apart, so the detour comes from the congested strip and not from the
repair. The second round cannot see it, because its own incremental route
makes it. Detailed routing follows these guides.
