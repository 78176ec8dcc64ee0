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

Detailed route and ECO
----------------------

Detailed routing ran on twelve threads for 72 minutes and converged in six
iterations::

    [INFO DRT-0199]   Number of violations = 20046.
    [INFO DRT-0199]   Number of violations = 3176.
    [INFO DRT-0199]   Number of violations = 2339.
    [INFO DRT-0199]   Number of violations = 130.
    [INFO DRT-0199]   Number of violations = 7.
    [INFO DRT-0199]   Number of violations = 0.

The routed database, timed as sign-off times it (test controls at 0, the
ECO's extraction read for each corner), before the ECO:

================================ ========== ========== ==========
figure                           SS         TT         FF
================================ ========== ========== ==========
setup WNS                        -151.4 ps  +109.1 ps  +156.4 ps
hold WNS                         +17.7 ps   +6.3 ps    -5.7 ps
clock pins over 50 ps of slew    --         1 (67 ps)  --
================================ ========== ========== ==========

The setup misses are ten ``u_align.row_g`` registers behind the detoured
nets of the global route (-151.4 ps at ``row_g[257]``), and two output
packer registers at -4 ps. 41 pins broke the slew limit, up to 492 ps.
Run 013 had 13 clock pins over the 60 ps limit at TT, up to 102.7 ps; here
one pin read 67 ps.

The registers on the stream ports spread from 688 to 767 ps (late arrival
at SS) against a mean of 721 ps over the top's clk registers, and the clk
reset synchronizer's output flop sat 45.8 ps late, on the limit's edge. The
ECO now first moves such a register to a nearer leaf below the same gate or
trunk (``flow/rgf_top/eco_port_clock.tcl``), which put that flop on a leaf
about 14 ps off the mean.

The ECO then repaired 41 slew misses (10 buffers, 5 resizes), setup with 7
resizes (-151.4 to +3.2 ps in its own timing) and hold with 152 buffers
(-27.7 ps after the move, to +5.0 ps), changed 174 cells and routed 1,679
nets again. Its first route attempt converged in seven iterations in about
an hour::

    [INFO DRT-0199]   Number of violations = 6385.
    [INFO DRT-0199]   Number of violations = 1225.
    [INFO DRT-0199]   Number of violations = 1080.
    [INFO DRT-0199]   Number of violations = 23.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.

Its own extraction afterwards read -29.9 ps of setup and -6.2 ps of hold
with the test controls free (TNS -33 ps).

Sign-off
--------

``signoff run signoff/rgf_top.toml --record`` on the finished database gave
SIGNOFF OPEN with three checks open, every other check passing::

    OPEN  slack        33 of 36 items passed
          fail setup/func/SS: -0.009432 ns (at least 0), s_axis_tlast to
          u_in_packer.inw_word[7]$_SDFFE_PP0P_/D; 10 of 20079 endpoints miss
          fail hold/func/FF: -0.006246 ns (at least 0), u_align.data_q[11]
          to u_align.row_i[206]$_DFF_P_/D; 1 of 20077 endpoints miss
    OPEN  clocks       11 of 16 items passed
          fail port_skew/func/SS/clk: 0.07368 ns (at most 0.04545),
          u_align.row_i[12]$_DFF_P_/CLK at 0.746, mean 0.6723
          fail slew/func/TT: 67.41 ps (at most 60), u_align.row_g[90]/CLK
    OPEN  electrical
          fail slew/func/SS: 49 pins over; worst g_tile[15].u_slice.win_i[2]/D
          0.6321 ns (at most 0.32)
          fail capacitance/func/SS: 1 pins over; worst wire15438/Y 30.88 fF

================================ ================= ==========================
figure (sign-off)                run 013           this run
================================ ================= ==========================
setup at SS                      -25.8 ps, 24      -9.4 ps, 10 endpoints
hold at FF                       -14.2 ps          -6.2 ps, 1 endpoint
slew over 0.32 ns at SS          76 pins           49 pins, up to 0.63 ns
capacitance                      0                 1 pin, 30.9 fF
port-register skew               59.0 ps, 9        73.7 ps, 4 of 238
clock slew at TT                 102.7 ps, 13 pins 67.4 ps, 1 pin
clock arrival at SS, mean        --                672 ps (TT 511, FF 420)
static IR drop on VDD            1.33%             1.33%
DRC (deck), router markers       0, 0              0 (267 of 1,334 windows), 0
cells of the top, cell area      33,751, 5,275 um2 33,817, 5,297 um2
LVS, routing, equivalence        pass              pass
================================ ================= ==========================

The port-register skew is new in kind. The scan ports count as ports with
their nominal budgets, so the first and last flop of each of the top's
chains are port registers, and the reorder made ``u_align.row_i[12]`` the
first flop of chain 103 (traced from ``scan_in[103]`` through seven hold
buffers). Its leaf of ``u_align.input_clk`` arrives 74 ps after the mean.
The ECO's port-register step looks only at the stream ports, so it did not
see it. Either the reorder keeps chain ends on leaves near the mean, or the
ECO step takes the scan ports too; neither ran here.

The slew misses sit on the network slices' window inputs and their repair
buffers, the nets that cross the congested south strip; the one capacitance
miss is a repair buffer there as well. The setup misses are input paths from
``s_axis_tlast`` into the input packer (-9.4 ps), and the hold miss one
alignment register at FF.

Own checks on the final netlists: scan shift of all 112 chains (38,686
flops) passes, so run 013's failure of that count did not come back; SLVT
10.42%, gated flops 99.62% (top 98.87%), idle against full load 5.01%
(7.57 of 151.1 mW). ``make handoff`` wrote every view of both levels; the
top's Liberty views give 894, 701 and 589 ps of largest clock insertion at
SS, TT and FF.

Open, in order: the congested south strip under the G0 pair (placement
density or the slices' spread there), which causes the detours, the slews
and with them the alignment's setup before the ECO; chain ends at the mean
clock arrival; the clock pin at 67 ps; the input packer's 9 ps.

Flat timing (``make flat-timing``) on sign-off's netlists and extraction::

    CHECK flat_func_SS_setup_slack_ps -24.3 >=0 FAIL
    PATH func SS setup from s_axis_tlast to u_in_packer.inw_word[7]$_SDFFE_PP0P_/D
    COMPARE func SS setup flat -24.3 ps, sign-off of the top -9.4 ps, difference -14.8 ps
    CHECK flat_func_FF_hold_slack_ps -6.6 >=0 FAIL
    NOTE func FF hold: 225 violating endpoints inside the tiles, 1 in the top
    PATH func FF hold from g_tile[13].u_slice.win_g[29]$_DFF_P_/QN to g_tile[13].u_tile/input_guidance_q[29]$_DFFE_PP_/D
    CHECK flat_shift_SS_setup_slack_ps 5033.6 >=0 PASS

The tile alone reads +4.1 ps of hold at FF, and its input registers read
-6.6 ps in the whole design, so the tile's own hold margin does not cover
its boundary in flat timing. The top's sign-off, which sees the tile through
its fast view, found no hold miss at those pins. Why the boundary reads some
10 ps worse flat was not looked into; more hold margin at the tile's input
registers, or a delay on the slices' outputs, would cover it.

Bookkeeping
-----------

The first ``make top-cts`` hashed the tile's view files before a fresh build
had written them, so once they existed every top stamp changed name and the
next call started the top from synthesis again; it was stopped there. The
synthesis steps were run once more (deterministic, same inputs) to restore
their outputs, the floorplan, placement and detailed placement stamps were
renamed by hand to the new hashes, and ``mk/top.mk`` now names the tile's
views by their stamp. Every later stage ran under make. The databases are
those of the flow at commit ``5c4bf5f``.
