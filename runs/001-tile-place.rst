Tile: first placement of the committed tile
===========================================

What ran
--------

``make tile-abstract`` on the tile RTL of commit 97b1011 (register the
selected shift with the difference stage): synthesis, floorplan with pins,
scan flops and power grid, global placement with the chains and the
placement checks, resizing, detailed placement and the three timing views.
The outline was derived from this synthesis (see "Filter tile: constraints
and physical design", section Outline).

Synthesis and placement
-----------------------

From the floorplan and placement logs::

    [INFO IFP-0100] Die BBox:  (  0.000  0.000 ) ( 47.628 95.256 ) um
    [INFO IFP-0101] Core BBox: (  1.080  1.080 ) ( 46.548 93.960 ) um
    [INFO IFP-0103] Total instances area:              1943.747 um^2
    [INFO IFP-0105] Number of instances:                  14851
    Swapped 1960 flops for scan flops
    Scan chain 0: 327 flops
    ...
    Scan chain 5: 325 flops
    Placement checks passed
    Design area 2098 um^2 50% utilization.

=============== ============= =============
                synthesis     placed
=============== ============= =============
cells           14,851        14,592
cell area       1,943.7 um2   2,073.0 um2
flops           1,960         1,960 (scan)
clock gates     34            34
buffers         903           644
LVT             2,466 (16.6%) 3,066 (21.0%)
RVT             9,395 (63.3%) 9,261 (63.5%)
SLVT            2,990 (20.1%) 2,265 (15.5%)
=============== ============= =============

The placed count is lower because placement removes most of ABC's buffers
before it buffers the long nets again. With the 861 taps the placed tile
fills 49.7% of the core.

Timing at placement
-------------------

From ``3_detailed_place.rpt``, slow corner for setup and fast for hold, ideal
clock, 5% derates and 27 ps of setup uncertainty::

    tns max 0.00
    wns max 0.00
    worst slack max 35.29
    setup violation count 0
    hold violation count 14

The worst setup path is the ``scan_en`` tree, from the port through three
buffer levels to the ``SE`` pin of ``input_guidance_q[54]``. Between
registers the worst path, ``difference_shift_q[0]`` to
``g_tap[0].u_tap.base_q[0]``, has 102 ps of slack. The 14 hold misses (worst
-9.7 ps, ``scan_in[5]`` to ``input_guidance_q[70]/SI`` at the fast corner)
are left to the repair after the clock tree.

The target was placed timing within about 5% of the period (-45 ps). It is
met with margin, so nothing in the RTL needed to change for placement.

============================= =================== ==================
figure                        first floorplan     derived outline
============================= =================== ==================
die                           52.488 x 104.760 um 47.628 x 95.256 um
core area                     5,164 um2           4,223 um2
placed utilization            40.5%               49.7%
worst setup slack             19 ps               35 ps
worst slack between registers 20 ps               102 ps
============================= =================== ==================

The first floorplan was a trial on an outline guessed before any synthesis,
on the tile RTL as it stood before commit 54180c0, so its figures are a
guide only. Its worst path between registers ran from the pass tag
(``level_pass_q[0]``) through the table select to
``g_tap[2].u_tap.slope_q[3]``, a path that the committed RTL no longer has
at the top of its list. It is the input on which the floorplan check was seen to fail (run record
"Tile: the placement and floorplan checks on bad inputs").

Not checked here
----------------

The views were written and read back by nothing yet; the top's placement
will be their first user. Clock tree, routing, IR drop and sign-off have not
run on this database.
