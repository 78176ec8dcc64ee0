Top: the 58% outline
====================

The top was rebuilt from synthesis on the routed tile of run record "Tile:
the 58% outline", on the outline derived in doc/floorplan.rst ("Outline"):
457.164 x 287.28 um (131,334 um2 against the goal of 131,500 um2), 11.95 um
channels and a 99.90 um band. Synthesis to global route ran on eight
threads from commit ``0e608bd``'s flow scripts, detailed routing on eight
and the ECO on twelve.

What changed
------------

Every change answers a miss of run record "Top: timing ECO on the routed
database":

- **Grid.** The M8 offset is computed from the placed tiles so that no strap
  covers the 1.2 um of band in front of either row of pin edges (0.87 um,
  0.45 um clear), so the supply trim before detailed routing is gone. The
  M5 to M8 stacks have an 80 nm cut pitch for the deck's V6 spacing. The
  band's M5 straps stand at 2.7 um instead of 5.4 um, because the drop map
  of run 011 peaked in the pair channels (16 mV at (147.1, 145.8) against
  5 to 8 mV elsewhere in the band) and most of it lay in the single-cut stacks
  from the rails and the two-row stacks to M8.
- **pclk.** A trunk from the pin to the alignment gap and along the pair
  channels, with a tap for each 40 um square of ``pclk`` sinks (3 stops,
  2 taps, 17 sinks). The stock tree had one net of nine sinks over 174 um.
- **Setup margin.** 20 ps in the repair after the tree and in a second repair
  round after the last incremental global route
  (``flow/rgf_top/post_global_route.tcl``).
- **ECO.** Legalization keeps a free site beside new cells, and each detailed
  route attempt runs in a session of its own (``flow/rgf_top/eco_route.tcl``).

Stages
------

================================= ========== =========================================
stage                             time       result
================================= ========== =========================================
synthesis to detailed placement   10 min     91,607 um2 with the macros (70%)
clock tree and balancing          4 min      top registers 690 to 790 ps, mean 739, tiles 718
global route, two repair rounds   42 min     0 overflow, 804,362 um of guides
detailed route                    104 min    0 markers in seven iterations
ECO                               about 2 h  0 markers in its second attempt
finish and GDS                    5 min
================================= ========== =========================================

Detailed routing ran while a CI dry run shared the machine, so its time is
not comparable with run 010's 91 minutes. It converged as run 010 did::

    [INFO DRT-0199]   Number of violations = 20073.
    [INFO DRT-0199]   Number of violations = 3083.
    [INFO DRT-0199]   Number of violations = 2442.
    [INFO DRT-0199]   Number of violations = 135.
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 0.

No stack stands under the tile pin edges any more, and no supply trim ran.

Hold repair after the tree inserted 1,987 buffers and the first round at
global route 1,156 more (run 010: 388 and 297), most of them on ``SI`` pins
of ``u_align``. The cause was not looked into in this run.

Setup at global route
---------------------

The stage's own reports time ``scan_en`` and ``test_mode`` as free inputs,
and their paths into the tiles (-48 ps on ``g_tile[15].u_tile/scan_en``)
stay the worst there; sign-off holds both at 0. The second round timed the
final guides at -114.7 ps and left -64.7 ps, both on those test-control
paths.

The routed database, timed as sign-off times it (test controls at 0, the
ECO's own extraction, SS), read -35.3 ps (TNS -905 ps), on
``u_align.row_g`` and on ``u_in_packer.inw_word``::

    u_align.row_g[87]$_DFF_P_/D                 1549.91 1585.24  -35.33 (VIOLATED)
    u_in_packer.inw_word[5]$_SDFFE_PP0P_/D       1450.44 1484.40  -33.96 (VIOLATED)

against -421 ps in run 010, so the second round at global route took the
table bus off the list. The same timing found 55 slew misses, the worst on
the inputs of seven leaf buffers of ``u_align.input_clk`` (406 ps against
320 ps at SS), whose branch nets span up to 166 um of the band; the repair
of the flow and of the ECO leave clock nets alone.

ECO
---

The ECO changed 112 cells (72 of them hold buffers) and rerouted 1,577 nets
with those of the 814 cells beside them. Its first route attempt stopped
again on DRT-1231, on a pin that the ECO had not touched::

    [ERROR DRT-1231] Pin g_tile\[15\].u_slice.tbl_data\[1\]$_DFF_P_/SI does not have access point

The make rule listed the pin, and the second attempt, in a new session,
cleared the wires of 116 nets around it and routed to 0 markers in seven
iterations. Its own extraction gave -51.4 ps setup (test controls free),
+3.2 ps hold and -720 ps TNS.

Sign-off
--------

``signoff run signoff/rgf_top.toml`` on the finished database gave SIGNOFF
FAIL: the IR and DRC checks now pass, so their rows in ``signoff/pending``
no longer matched a miss, and the record check compared the new die and
slack with the first outline's row in ``runs/signoff.csv`` (the run was not
repeated with ``--record`` in this session). The rows are updated.

================================ ================= =================
figure (sign-off)                run 011           this run
================================ ================= =================
die                              134,479 um2       131,334 um2 (goal 131,500)
setup at SS                      -136.1 ps, 11     -25.8 ps, 24 endpoints
hold at FF                       -5.7 ps           -14.2 ps (m_axis_tready)
slew over 0.32 ns at SS          101 pins          76 pins
port-register skew               75.7 ps           59.0 ps
clock slew at TT                 154 ps (pclk)     102.7 ps (13 pins, clk)
static IR drop on VDD            2.25%             1.33%
DRC (deck), router markers       3,212 V6, 1,145   0, 0
LVS, routing, equivalence        pass              pass
================================ ================= =================

Own checks on the final netlists: SLVT 10.4%, gated flops 99.6% (top
98.9%), idle/full power 4.95% (7.45 of 150.6 mW) pass. ``make
scan-shift-top`` shifts all 112 chains within 600 flops but fails its check
that every flop sits on a chain, which was not diagnosed. Flat timing did not
run on these netlists (it started before sign-off had written them).

Open, in order: the clock branch nets of ``u_align.input_clk`` (slew and
the alignment's setup), the hold of ``m_axis_tready``, the port-register
skew at the output packer, the scan-shift failure, flat timing, and a
sign-off run with ``--record``.
