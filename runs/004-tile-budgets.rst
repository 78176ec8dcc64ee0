Tile: port budgets of the root clock gate
=========================================

The trial clock tree (run record "Tile: trial clock tree on the placed
tile") left the path from ``tbl_we`` to the root clock gate's enable 177 ps
short, and ``scan_en`` to the divider's ``SE`` pins 144 ps short. Both start
at a port whose budget counts from the mean register arrival, about 400 ps
into the tree, and the first ends at a gate clocked at about 80 ps.

Fix
---

The functional SDC gives the top 30% of the period for ``win_valid`` and
``tbl_we``, which feed the root gate's enable, and 20% for ``scan_en`` and
``test_mode``, which are constant in functional operation and of which
``test_mode`` reaches every clock gate. Every other port keeps 60%. The RTL
did not change. The whole flow ran again from synthesis, on the derived
outline, and the trial tree was built once more on the new placement.

Results
-------

The repair after the new tree::

    [INFO RSZ-0094] Found 1 endpoints with setup violations.
         0* | ... |  -23.878 | ... |      1 | u_root_gate.u_icg/ENA
     final | ... |    4.751 | ... |      0 | u_root_gate.u_icg/ENA
    [INFO RSZ-0046] Found 1131 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 2292 hold buffers.
    tns max -0.67
    wns max -0.67

======================================== =============== =============
figure                                   60% everywhere  new budgets
======================================== =============== =============
outline                                  47.412 x 94.824 47.628 x 95.256
worst setup slack at placement           +23 ps          +108 ps
setup misses after the tree, no repair   970, -287 ps    1, -24 ps
worst setup slack after repair           -177 ps         -0.7 ps
setup TNS after repair                   -25,525 ps      -0.7 ps
hold buffers                             2,106           2,292
area with taps after the tree            2,400 um2       2,406 um2
======================================== =============== =============

At placement the worst path is now between registers
(``difference_shift_q[0]`` to ``g_tap[3].u_tap.slope_q[1]``, 108 ps), and
every port group has at least 177 ps to spare with ideal clocks.

What remains
------------

After the tree the root gate's enable is still within a few ps of its limit
(-3 ps in a session of the slow corner alone), and hold repair added buffers
on ``input_valid_q/D`` that cost it 1 ps of setup. The top must deliver
``win_valid`` and ``tbl_we`` within 273 ps of the mean arrival at the tile's
registers. A register on the ungated clock that opens the gate one cycle
ahead would remove the path altogether, and needs a change in the RTL of
both the tile and the slice. The hold buffers stay high because the chains
ignore the clock gates, as before.
