Top: first clock tree and global route
======================================

The top went through its own clock scripts and global route four times on
the routed tile's views, eight threads each. Two faults showed up in turn,
one in the tile's timing views and one in the placement of the south port
buffers. The fifth pass routed globally with no overflow.

Trunk with taps per net
-----------------------

The first clock script gave the tree builder the tap nets and the gated nets
(``-clk_nets``). A trial on the placed top, measured with placement
parasitics and before any padding, gave::

    MEASURE tiles 16 547.7 .. 598.5
    MEASURE top groups 139 339.4 .. 595.4 mean_regs 479.7

Each tap and gate had been balanced on its own. Without ``-clk_nets`` the
tree builder balanced the whole tree, tiles included through their insertion
delay::

    MEASURE tiles 16 691.5 .. 714.2
    MEASURE top groups 139 675.5 .. 753.7 mean_regs 711.3

The flow now calls it that way, and the post-tree step only pads what is
still early.

Timing views without the tile's tree
------------------------------------

On the next pass hold repair after the tree found 4,611 endpoints and
inserted 8,064 buffers, and global route then overflowed. The worst hold path
at FF ran from a tile output to the result writer::

     0.5  260.8 ^ g_tile[8].u_tile/clk (rgf_tile)
    55.1  315.9 v g_tile[8].u_tile/pix_data[12] (rgf_tile)
     ...  15 hold buffers
   469.9 ^ u_writer.result_high_q[140]$_DFF_P_/CLK

The fast view gave 55 ps from ``clk`` to ``pix_data`` while stating 166 ps
of insertion delay, because ``write_views.tcl`` wrote the models with ideal
clocks. The tree builder put the writer some 270 ps after the tile's pin, as
the insertion asked, and the tile's outputs came 200 ps too early for it. The
views are now written with propagated clocks (208 ps from ``clk`` to
``pix_data`` at FF).

South port buffers
------------------

With correct views the next global route still overflowed::

    M2   1340076   208198   15.54%   1 / 0 / 245
    M4   1291238   202906   15.71%   1 / 0 / 85
    Total                            3 / 2 / 335
    [ERROR GRT-0116] Global routing finished with congestion.

All but a few of the 333 congested cells lay over the south tiles of columns
0 to 2, on ``s_axis_tdata`` and APB nets. The port buffers had been
legalized into channel rows at the die edge (``input186`` at x = 108 um,
y = 2 um, for a pin at x = 47 um), so their nets ran along the edge over the
tiles, where no horizontal layer is free. After global placement each south
port buffer now moves to the bottom of the band straight north of its pin
(214 buffers). The next global route converged::

    M2   1340186   201865   15.06%   0 / 0 / 0
    M6   1576604   379903   24.10%   0 / 0 / 0
    Total 8879875  1255639  14.14%   0 / 0 / 0

The flow also left out, for itself only, the paths from the free test
controls to pclk flops, which the clk-to-pclk crossing bound timed against
unrelated clk edges (-238 ps at ``u_rst_pclk.meta_q/SE``).

Figures
-------

======================================= ============== ============== ==============
figure                                  old views      new views      port buffers
======================================= ============== ============== ==============
tiles' registers (placement parasitics) 728 ps         716 ps         716 ps
top registers, mean and range           729, 682-767   746, 658-783   747, 656-785
setup after the tree's repair, SS       -238 ps        -21 ps         -23 ps
hold endpoints before repair            4,611          4,581          4,573
hold buffers                            8,064          6,969          7,151
global route overflow                   335            not finished   0
======================================= ============== ============== ==============

The setup misses after the tree's repair end at tile ``scan_en`` pins, which
the flow leaves free and sign-off holds at 0. The top has 35,857 cells of
its own after the tree (12,484 of them buffers, 6,708 flops, 127 clock
gates), against 26,575 at the first placement. Most of the growth is hold
buffers on the SRAM inputs and on scan inputs, which the plan allowed for at
about five an SRAM input.

Repair at global route
----------------------

With global-route parasitics the flow repaired slew, setup and hold once
more (about 80 minutes on eight threads)::

    [INFO RSZ-0038] Inserted 392 buffers in 211 nets.
     final | ... | -223.485 | -9646.0 | -608.9 | 10 | scan_out[21]
    [WARNING RSZ-0062] Unable to repair all setup violations.
     final | ... | -141.474 | -2412.358 | u_align.row_i[187]$_DFF_P_/SI
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The setup misses end at scan outputs. In functional mode the scan ports keep
a nominal 10 ps outside the top, and a tile's ``scan_out`` then has one
cycle to cross the band to the east edge. The hold misses are on ``SI`` pins
of chains that join flops with clocks far apart. Both stay open and are
listed below.

Flat timing after the tree
--------------------------

``make flat-timing`` linked the top after its tree (placement estimates for
its wires, propagated clocks) with sixteen copies of the routed tile's
netlist and its sign-off SPEF:

========== ===== ================= ========= ==============================
mode       check worst slack       TNS       endpoints in tiles / in top
========== ===== ================= ========= ==============================
func SS    setup -37.0 ps          -1,634 ps 100 / 12
func FF    hold  -92.5 ps          -26,163   9 / 750
shift SS   setup +4,944.6 ps       0         0 / 0
========== ===== ================= ========= ==============================

The setup misses inside the tiles all start at ``u_sequencer.tbl_we`` (and
three at ``tbl_data``) and end at the tiles' table registers: the clock
reaches the sequencer's register at 892 ps and tile 15's at 731 ps. The
table bus runs from the band's west end to every tile in one cycle, so it is
the first candidate for a register stage in the slices. The hold misses are
from before the top's repair at global route. None of these are sign-off
figures.

Not done here
-------------

Detailed routing of this database started and ended its first iteration
with 18,140 violations after 20 minutes (``DRT-0199``), which is usual for a
first iteration at this size. The run was stopped in its second iteration,
so it decided nothing. Detailed routing and sign-off of the top are in the
next record. The hold misses on ``SI`` pins (down to -170 ps on
``u_align`` after global route) come from chains that follow location only
and join flops of groups whose clocks differ by up to 130 ps; ordering the
chains by clock group was not tried.
