Top: first placement and global route
=====================================

What ran
--------

``make top-detail-place`` and ``make top-congestion`` on the top RTL of commit
e7d6ba5 (sixteen own scan chains), with the tile's abstract and timing views
of its stage stamp ``5-views-625adaf9`` (tile 47.628 x 95.256 um): synthesis
with the tiles as black boxes, floorplan with tiles, SRAM pairs, scan flops
and power grid, pins, global placement with the scan chains and the
placement checks, resizing and detailed placement, then a global route of
the placed top with the cut through the central gap and timing at both
corners. The tiles and SRAMs were placed by ``macros.tcl`` as planned, and
``make check-floorplan-top`` passed on the result (run record "Top:
floorplan checks").

Synthesis and placement
-----------------------

=================== ================== ==================
                    synthesis          placed
=================== ================== ==================
cells               24,640             26,575
cell area           --                 4,248 um2
flops               6,707              6,707 (scan)
clock gates         127                127
buffers             1,831              3,767
LVT / RVT / SLVT    7,095 / 15,854 /   10,520 / 15,241 /
                    1,691              814
=================== ================== ==================

Tiles, SRAMs and taps are left out of the counts. The top is 45% above the
plan's 17,000 synthesized cells and above its 21,000 to 23,000 placed, though
the SRAM hold buffers are not in yet. The cells fill about 10% of the core
outside the macros.

Stage times with four threads: synthesis 38 s, floorplan 75 s, global
placement 4 min (3 min of it the placer), detailed placement 2 min, the
global-route study 3 min.

Global route
------------

The first placement routed with the platform's adjustment, which keeps 75% of
every layer's tracks. After two rip-up rounds 6,653 global-routing cells
overflowed: on M6 over the G and I pairs (a capacity of 6 wires a cell), in
the south strip beside the G pairs, and along the south edge under the west
ports. The full run had not converged after 18 of its 50 rounds and was
stopped::

    M6             1202171        346179           28.80%             4 /  0 / 1953
    Total          8155215       1090765           13.38%            16 /  9 / 6653

Over the SRAM row M6 holds nothing but straight wires, so it now keeps 90% of
its tracks. The west ports had been placed in line with the tiles' M7 supply
straps, where a routing cell has no vertical track, and their wires ran along
the south edge in the 0.27 um strip below the tiles. The pin script now
closes the edge within 0.6 um of each strap, and obstructions on M2 to M6
close the strips below and above the tile rows. That left 621 overflowing
cells after all 50 rounds (29 minutes), all but one of them over the west
edge of tile 2 at 60 to 68 um, where the APB and input-stream pins crowded
next to the channel. Pins four tracks apart and M7 at 90% over the tiles
cleared them:

=========================================== ============== ==================== ============
settings                                    overflow after overflow at the end  central cut
                                            two rounds
=========================================== ============== ==================== ============
platform, 75% of every layer                6,653          stopped at round 18  --
M6 at 90%                                   2,448          --                   --
and pins off the straps                     2,530          --                   --
and edge strips closed                      --             621 (50 rounds)      817 (62%)
and pins 4 tracks apart, M7 at 90%          --             0 (12 rounds)        805 (61%)
=========================================== ============== ==================== ============

::

    M6             1576604        374357           23.74%             0 /  0 /  0
    M7             1577488         34560            2.19%             0 /  0 /  0
    Total          8880007       1105699           12.45%             0 /  0 /  0
    cut at x = 231.66 um, y = 103.15 to 187.15 um
    M2 442
    M4 49
    M6 314
    total 805 of 1312 M6 tracks over the SRAM edge (61%)

The cut counts every guide that crosses the middle of the central gap over
the height of the SRAM row, 805 against the plan's estimate of about 1,150.
With no overflow the congestion report is empty.

Timing at placement
-------------------

Slow corner for setup, fast for hold, ideal clocks, 5% derates (10% on the
SRAM), 27 ps of setup uncertainty, tile views as above:

====================================== ========= =========== ========
parasitics, test controls              WNS (ps)  TNS (ps)    hold WNS
====================================== ========= =========== ========
placement, free as in the flow         -31.7     -894        --
placement, held at 0 as in sign-off    -4.3      -4.3        -12.2
global route, free, before its repair  -184.2    -16,583     -11.4
====================================== ========= =========== ========

The placed top is within 5% of 909 ps. With the test controls free, the 34
failing endpoints are all ``SE`` pins at the end of the ``scan_en`` tree,
which repair left as a chain of nine buffers; ``scan_en`` is constant in the
functional mode that sign-off times. Held at 0, the worst path runs from the
clk reset synchronizer to the enable of tile 15's row clock gate in its
network slice::

    g_tile[15].u_slice.u_row_gate.u_icg/ENA (ICGx1_ASAP7_75t_R)  823.6  827.9   -4.3 (VIOLATED)

With the global route's parasitics, before the repair that follows global
routing in the flow, the alignment's selects miss by up to 184 ps. Their
single-drive AOI and OA gates drive wires of 20 to 36 fF between the row
registers in the gap and the slices' row registers along the band::

     1   22.4  353.5  165.8  570.7 ^ _34256_/Y (AOI22x1_ASAP7_75t_R)
     2   36.0  302.4  147.7  801.2 ^ _36318_/Y (OA222x2_ASAP7_75t_R)
    -184.2   slack (VIOLATED)

The hold misses are before any hold repair. The first placement, before the
sixteen chains and the pin spacing, gave -2.5 ps at the ``s_axis_tready``
port.

Not checked
-----------

No clock tree, timing repair after global routing, detailed route, IR drop
or DRC was run at the top. The tile views are placement views of the tile,
so every slack here is an estimate, and the SRAM is timed from its typical
view with 10% derates.
