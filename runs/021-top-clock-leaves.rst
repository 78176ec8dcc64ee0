Top: leaf clock buffers on their registers
==========================================

This run rebuilds the top from run 018's placement with the flow of commit
``d22f09a``: leaf clock buffers moved onto their registers after the tree,
the port constraints read again after every clock edit, scan-in port buffers
kept by the scan reorder, the port-register and clock-pin step at global
route, and slew repaired to 25% under the limit in the second repair round.
The tile is run 018's.

What run 020 left open
----------------------

Run record "Top: threshold-voltage ECO on the padded route" ended with four
open rows, and each was read back to its cause on that run's databases.

- Clock slew of 91.5 ps at TT on ``u_align.row_g[160]``. The leaf net
  ``clknet_3_1__leaf_u_align.guide_clk_clone_2`` drives eleven flops that lie
  within 15 um of each other, from a buffer 40 um east of them. The tree
  builder had put all four buffers of that small gated tree at the gate
  (x = 303 um) while the flops sit at x = 261 to 266 um, and the 23 fF of wire
  to them is what slows the edge (18.9 ps at the buffer, 91.5 ps at the
  flops). Over the whole top, 26 leaf buffers sat 24 to 52 um from the centre
  of their registers on the tree stage's database.
- Port-register skew of 52.0 ps at ``u_rst_clk.rst_out_n``: the flop hangs
  on the ungated group of register tap 4, behind twelve delay buffers from
  the balancing, and that group came out late on the routes.
- Hold on ``scan_in[103]`` and ``scan_in[104]``: the scan reorder connected
  the first flop of each chain straight to the port net, so the placement's
  port buffers lost their load and were removed.
- Slew on 8 data pins up to 0.346 ns. On run 020's global routes the same
  pins read 256 to 289 ps, so the routes added 13 to 32%.

Why the global-route trial of ``05c07a6`` read worse
----------------------------------------------------

That trial (run record "Top: threshold-voltage ECO on the padded route")
read hold +10.0 ps in the flow's own timing and -19.4 ps with the
constraints read afresh. The port constraints are written with
``at_mean_arrival``, which takes as reference the register nearest the mean
clock arrival at the time they are read. The stage's constraints had been
read at the tree stage, so the repair timed the scan inputs against
``g_tile[12].u_slice.win_i[13]``, which the balancing and the global routes
had since moved 15 ps off the mean, while read afresh the reference is
``u_sequencer.swap``. The same path at FF::

   flow constraints   409.8   g_tile[12].u_slice.win_i[13]$_DFF_P_/CLK    slack  +11.9
   read afresh        394.7   u_sequencer.swap$_SDFF_PN0_/CLK             slack   -3.2

The tree stage and the global-route stage now read the constraints again
after their clock edits and before their repair.

Tree and global route
---------------------

``flow/rgf_top/clock_leaves.tcl`` moved 52 leaf buffers by 10 to 100 um onto
their registers (the alignment leaf above by 46 um). The split then needed 64
buffers instead of 70, and the balancing put the top's registers at 644 to
776 ps at SS (660 to 770 before). The scan reorder buffered seven scan-in
ports. Repair after the tree added 1,237 hold buffers.

Global route needed 11 extra iterations and ended with no overflow and
748,151 um of wire. ``port_clock.tcl`` found no port register more than 35 ps
off the mean and gave nine alignment input flops a buffer beside their clock
pin. The second repair round fixed 238 slew violations at the 25% margin
with 260 buffers and 90 resized cells.

The global-route database timed as sign-off times it (constraints read
afresh, test controls at 0, global-route parasitics), against run 020's:

=============================== ==================== ====================
item                            run 020              run 021
=============================== ==================== ====================
setup at SS                     +20.6 ps             +18.5 ps
hold                            +10.0 ps             +10.0 ps
clock pins over 60 ps at SS     33, worst 124.1 ps   0, worst 60.0 ps
port registers against the mean -23.3 to +46.6 ps    -4.3 to +16.9 ps
hold buffers                    1,878                1,446
=============================== ==================== ====================

Detailed route and ECO
----------------------

Detailed route took 2 h 58 min on twelve threads (run 020: 2 h 34 min) and
ended with 0 markers after six iterations, with 680,225 um of wire::

   [INFO DRT-0199]   Number of violations = 18080.
   [INFO DRT-0199]   Number of violations = 2816.
   [INFO DRT-0199]   Number of violations = 2103.
   [INFO DRT-0199]   Number of violations = 119.
   [INFO DRT-0199]   Number of violations = 7.
   [INFO DRT-0199]   Number of violations = 0.

The routed database needed far less of the ECO than run 020's:

=============================== ==================== ====================
ECO's own timing                run 020              run 021
=============================== ==================== ====================
setup before the ECO            -17.3 ps             -3.0 ps, TNS -10 ps
hold before the ECO             -14.4 ps             +1.1 ps
pins over the slew limit        56                   17
setup after the ECO             +10.3 ps             +11.6 ps
hold after the ECO              -14.4 ps             +5.3 ps
pins over the slew limit after  8                    11
cells swapped                   49                   27
=============================== ==================== ====================

The eleven slew pins that the ECO leaves are the loads of one net,
``net10484``: a ``BUFx10`` from placement's repair drives 45 AOI22 inputs
(71 fF, 17 fF of it wire) spread over about 10 x 36 um in the band's west end.
The ECO swapped the driver to SLVT for the slow corner, where the net now
reads 0.300 ns. At FF it reads 0.326 ns, and no flavour or size of the
driver brings it under 0.32 ns, timed on sign-off's database with the
driver replaced one by one::

   FF BUFx10_ASAP7_75t_L    worst 328.5 ps at _20617_/A1
   FF BUFx10_ASAP7_75t_SL   worst 326.3 ps at _20617_/A1
   FF BUFx12f_ASAP7_75t_SL  worst 323.5 ps at _20617_/A1
   FF BUFx16f_ASAP7_75t_SL  worst 320.0 ps at _20617_/A1

The net has to be split, which is a change to placement's repair or to the
global-route stage, not to a swap. In run 020 the same pin read 0.313 ns at
FF on a different route.

Top sign-off
------------

``signoff run signoff/rgf_top.toml --record -j 10`` on the ECO's database
(commit ``d22f09a``) took 57 minutes. Every timing, clock, layout and power
check passed, and the one miss left is the FF slew above. The verdict was
SIGNOFF FAIL, because ``signoff/pending`` still held the rows for hold and
clocks from run 020, and the command fails a pending row under which nothing
fails::

   fail pending/*: nothing fails under the pending row rgf_top:slack: remove the row
   fail pending/*: nothing fails under the pending row rgf_top:clocks: remove the row

Those two rows are removed, and the electrical row now states the FF slew.
Against run 020's sign-off:

=============================== ============================ ============================
item                            run 020                      run 021
=============================== ============================ ============================
setup at SS                     +10.3 ps                     +15.9 ps
hold at FF                      +1.4 ps                      +2.6 ps
hold at SS and TT               -16.9 and -4.9 ps            +8.9 and +8.3 ps
slew                            8 pins at SS, up to 0.346 ns 11 pins at FF, up to 0.326 ns
port buffers                    2 scan-in ports without one  met
port-register skew at SS        52.0 ps (1 of 239)           23.6 ps (0 of 239)
clock slew at TT                14 pins, up to 91.5 ps       0 pins, worst 44.5 ps
mean clock arrival at SS        619 ps                       605 ps
static IR drop on VDD           1.21%                        1.21%
DRC, LVS, routing, parasitics   pass                         pass
top cells' area                 5,140 um2                    5,150 um2
wire length                     679,004 um                   680,226 um
=============================== ============================ ============================

The tile's sign-off ran again on run 018's tile (three jobs, beside the
top's detailed route) and gave SIGNOFF PASS, 28 checks passing.

Own checks and views
--------------------

On the final netlists: scan shift through every chain of the top (38,686
flops), SLVT share 10.34%, gated flops 99.62% (tile 99.80%, top 98.87%),
idle power ratio 4.72% (7.11 mW against 150.4 mW). ``make handoff`` wrote the
views of both levels; the top's views give 687 ps of clock insertion at SS
(517 at TT, 421 at FF), against 716 ps in run 020.

Flat timing of the whole hierarchy on sign-off's netlists and extraction
(``make flat-timing``) passes: setup +13.4 ps at SS (``s_axis_tlast`` to the
input packer, 2.5 ps under the top's sign-off through the tiles' views) and
hold +5.3 ps at FF in both modes, with shift setup +4.98 ns. Run 020 read
-3.9 and -2.4 ps.

With the two closed rows removed from ``signoff/pending``, ``signoff run
--only slack,clocks,electrical`` passes slack (36 items) and clocks (16
items) and leaves electrical open on the FF slew alone (SIGNOFF PARTIAL, as
for any ``--only`` run). The full command was not run again after that
change.

Open
----

- Slew at FF on ``net10484`` (11 pins, up to 0.326 ns). The global-route
  stage's 25% slew margin did not catch it. The net's slew on the global
  routes was not read in this run, so why is not known. A fanout limit on
  placement's repair, or a split of such nets at global route, is the next
  change. It needs one more detailed route (about 3 hours) and a full
  sign-off.
- ``make signoff`` was not called as one command; the stages ran one by one
  in the run's build folder.
