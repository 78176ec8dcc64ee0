Top: timing ECO on the routed database
======================================

The rebuilt top of run 010, routed with no marker, was repaired by the ECO
stage (``make top-eco``) and taken through the finish stage to GDS. The
ECO ran from commit ``e30dcab`` on twelve threads, the finish stage on
eight, both on the route stage's database of run 010.

Extraction in the ECO's session
-------------------------------

The first complete ECO run repaired the database as before (-24.5 ps and
+5.0 ps in its own report), but its detailed route counted 1.3 million
markers by 70% of the first iteration, against 17,750 at the end of that
iteration in the route stage::

    Completing 20% with 347439 violations.
    Completing 50% with 1118054 violations.
    Completing 70% with 1334027 violations.

The run was stopped and detailed routing was tried on the routed database
alone, with three preludes: none, an incremental global route, and
``extract_parasitics``. The first two gave 195 markers at 20% of the first
iteration, the third 358,275. Extraction in the same session leaves the
wires in a form that the router no longer takes as routed. The routed wires
are now extracted in a session of their own (``flow/rgf_top/eco_extract.tcl``),
and the ECO extracts its result only after it has written the database.

The table-bus bit
-----------------

Repair of slew and setup left one endpoint, as in run 010::

    final |  0 |  73 |  0 |  0 |  5 | +0.0% | -24.492 | ... | g_tile\[14\].u_slice.tbl_data\[21\]$_DFF_P_/D

The last buffer of that bit, ``place10343``, had been sized up to BUFx24,
but its net (to the slices of columns 5, 6 and 7) carried 10.6 kOhm of
routed wire for 131 um between driver and farthest load, and the slice of
tile 14 still saw 1.0 ns of slew. The resizer could not rebuffer it
(RSZ-0075, ``makeBufferedNet failed``). The ECO now gives the far half of
the loads of such a net (a failing endpoint whose net reaches more than
80 um) a buffer of its own at their centroid; here one BUFx12f for the
slices of tiles 12 and 14. Its own estimate then read +1.3 ps worst setup.

Pins without an access point
----------------------------

The second complete run stopped in the third iteration of detailed routing::

    [ERROR DRT-1231] Pin g_tile\[15\].u_slice.win_g\[23\]$_DFF_P_/SE does not have access point

That flop was not changed by the ECO. The ECO now legalizes only the new and
resized cells, with the others locked, and reroutes the nets of every cell
within 1 um of a changed one as well (241 changed cells, 1,729 beside them,
3,111 nets). That run stopped the same way in its third iteration, on
``g_tile[5].u_slice.win_i[39]$_DFF_P_/SE``, so the stage fell back to
routing every signal net again from its guides.

The full reroute of the fallback converged to 1,145 markers by its sixth
iteration and stayed there up to the 64th, each of those iterations taking
under a second::

    [INFO DRT-0199]   Number of violations = 19136.
    [INFO DRT-0199]   Number of violations = 3699.
    [INFO DRT-0199]   Number of violations = 2947.
    [INFO DRT-0199]   Number of violations = 1224.
    [INFO DRT-0199]   Number of violations = 1152.
    [INFO DRT-0199]   Number of violations = 1145.

Of the markers 800 are metal spacing, 170 end-of-line keep-out, 65 shorts
and 58 rechecks, 888 of them on M2, many between clock-tree nets. The route
stage had routed the same top to 0 markers in seven iterations, so the
router very likely did not recover from the stop in the same session; a
fresh session for the fallback was not tried.

Results
-------

The first sign-off run of the top (``signoff run signoff/rgf_top.toml``) on
this database gave SIGNOFF FAIL. Besides the misses below it failed on the
configuration and the tile's run: APB address bits 1:0 are not read (the
registers are words), the interrupt register is named ``u_regs.irq_level``
in the netlist, and the tile's own run predated the last top RTL change.
With the bits listed under ``[[allow]]``, the crossing under its netlist
name and the tile run again (SIGNOFF PASS), the second run gave SIGNOFF
OPEN, with the five misses in ``signoff/pending``, and recorded the top's
figures in ``runs/signoff.csv``. The figures are sign-off's own, against the
flow's before the ECO (run 010) and after it:

=========================================== ============== ==============
figure                                      before the ECO after the ECO
=========================================== ============== ==============
setup at SS, worst (flow)                   -421.0 ps      -136.1 ps
setup at SS, worst (sign-off)               --             -136.1 ps
endpoints missing setup (sign-off)          --             11 of 20,079
hold at FF, worst (flow / sign-off)         -19.6 ps       -6.8 / -5.7 ps
detailed-route markers (flow)               0              1,145
slew over 0.32 ns at SS (sign-off)          --             101 pins
static IR drop on VDD (sign-off)            --             2.25% (2.2%)
DRC (sign-off)                              --             3,212 V6.S
=========================================== ============== ==============

Every setup miss is an alignment register (``u_align.row_i`` and
``row_g``) fed from ``u_align.data_q``. The worst path ends in a hold
buffer (``wire15364``, HB1xp67) that drives 29.7 fF with a 0.71 ns slew,
a net that the full reroute made longer than the ECO had timed it. The
hold miss is one SRAM write-data pin (``wd_in[110]`` of a G-lane macro).
The V6 markers sit where the band's M5 straps meet the M8 mesh (the first
at x = 54.27 um, on the M5 strap at 54.3, and y = 134.72 um, inside the M8
strap from 134.455 to 136.055). The grid stacks vias there from M5 to M8
with the default cut arrays, whose V6 cuts stand closer than the deck's
45 nm; the M5 to M8 connection in ``pdn.tcl`` needs a ``-cut_pitch`` as the
tiles' M6 to M7 connection has, which means a new floorplan. Sign-off's routing check
passed and its DRC deck judged only 282 of the die's 1,410 windows, so the
router's M2 markers were not seen there.

What was not done: a second ECO round on this database, a fresh-session
route of the markers, and a rebuild with the grid's cut pitch. Each miss is
listed in ``signoff/pending``.

Own checks on the final netlists
--------------------------------

================================ ========================= ====================
check                            target                    result
================================ ========================= ====================
``make scan-shift-top``          at most 600 flops a chain 112 chains, 38,686 flops shifted, pass
``make cells-share``             SLVT at most 32%          11.0%, pass
``make cells-share``             gated flops at least 95%  99.6% (top 98.9%), pass
``make power-ratio``             idle at most 15%          4.96% (7.45 of 150.1 mW), pass
``make flat-timing``             no negative slack         setup -136.1 ps, hold -5.7 ps, fail
================================ ========================= ====================

Flat timing reads sign-off's netlists and SPEF with sixteen tile copies and
finds the same worst paths as the top's sign-off; its setup TNS is
-866.7 ps against sign-off's -722 ps.
