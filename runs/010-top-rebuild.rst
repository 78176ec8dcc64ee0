Top: slices take the table bus, chains by clock group
=====================================================

The top of run 009 was routed in detail once more, and then rebuilt from
synthesis with three changes that runs 009 and the flat timing after its
tree called for. Every stage ran on eight threads, the rebuilt top from
commit ``3c272b8``. Its stamps were renamed for ``3a1d858``, whose only
change to the inputs of synthesis to global route is a comment in
``rgf_sequencer.sv``, with the line count kept.

What changed
------------

- Each network slice registers the table bus next to its tile (DR16). The
  sequencer's ``tbl_we`` register had driven the table registers of all
  sixteen tiles, and flat timing after the tree gave -37 ps at tile 15.
- The top's chains take the clk flops clock group by clock group (138
  groups) instead of by location alone. Chained by location they joined
  groups at almost every step, and after global route the worst hold misses
  were on ``SI`` pins (-141 ps at ``u_align.row_i[187]``).
- In functional mode setup to ``scan_out`` is no longer timed, since nothing
  reads the ports there (doc/interface.rst, "Ports"). Repair at global route
  had stopped at -223 ps on ``scan_out[21]``.

Detailed route of run 009
-------------------------

The old database routed down to 128 markers by the eighth iteration and
stayed between 127 and 168 up to the 22nd, when it was stopped::

    [INFO DRT-0199]   Number of violations = 298.
    [INFO DRT-0199]   Number of violations = 180.
    [INFO DRT-0199]   Number of violations = 128.
    ...
    [INFO DRT-0199]   Number of violations = 137.

All 137 markers of the last report lay between y = 194.49 and 194.72 um,
under the pin edge of the north tiles (64 metal spacing, 58 shorts, 15 end
of line), every one at the x of a band M5 strap::

    violation type: Metal Spacing
        srcs: net:VSS net:net10927
        bbox = (65.0880, 194.6280) - (65.1120, 194.6770) on Layer M5

The north tiles start at y = 194.724 um and the last cell row below them
ends at 193.590. An M8 strap of the mesh lies at 193.925 to 195.525, across
that edge, and the grid had stacked vias from each M5 strap up to it in the
gap, with the M5 strap drawn up to 194.628. The tile pin ``tbl_addr[0]``
sits at x = 65.088 to 65.112, inside the VSS strap at 65.040 to 65.160, so
its net had 0.1 um left between the stack and the tile. Under the south
tiles' pin edge the M5 straps start at the first rail (96.907 um, the tiles
end at 95.526), and no marker was found there.

``flow/rgf_top/supply_trim.tcl`` now runs before detailed routing. It ends
each M5 strap under a north tile 60 nm above the last rail and removes the
shapes above it (64 straps cut, 192 vias and 64 M6 pads removed). The straps
still reach the mesh at every other M8 strap that they cross. The cause sits
in the grid script, where the M8 offset or a halo on the tile grid would
avoid the stacks; that change needs a new floorplan and was left for the
next rebuild.

Rebuilt top to global route
---------------------------

============================================ ============== ==============
figure                                       run 009        rebuilt
============================================ ============== ==============
top cells after the tree (own)               35,857         32,459
hold endpoints before repair, after the tree 4,573          1,594
hold buffers after the tree                  7,151          388
hold buffers at global route                 30             297
tiles' registers / top registers             716 / 656-785  749 / 700-804
global route overflow                        0              0
setup after repair at global route (flow)    -223 ps        -2.3 ps
hold after repair at global route (flow)     -141 ps        +10.0 ps
global route stage                           80 min         22 min
============================================ ============== ==============

The setup figure is the repair's own, with the test controls free. The last
miss is ``u_sequencer.u_table_gate.u_icg/ENA``. Most of the old hold buffers
were on ``SI`` pins between clock groups. The SRAM inputs needed far fewer
than the five an input that the plan allowed for.

The final report of global route still showed -468 ps, on
``g_tile[14].u_slice.tbl_data[21]``, with a slew of 1.4 ns::

    3   64.49  282.27   69.32 1093.56 ^ place10344/Y (BUFx3_ASAP7_75t_L)
    3   97.81  640.89  161.94 1461.86 ^ place10343/Y (BUFx2_ASAP7_75t_L)
              1432.07  462.72 1924.58 ^ g_tile[14].u_slice.tbl_data[21]$_DFF_P_/D

The repair had run on that bit before the last incremental route, which
then took a much longer way to the south slices of columns 3 to 7. The new
ECO stage (``flow/rgf_top/eco.tcl``) repairs slew and capacitance on the
routed database first, then setup and hold.

Clock wires at global route
---------------------------

The trunk nets route two to three times longer than the placement estimate
that the tree was balanced with. ``clock_register_root`` to the east spine
is 90 um apart and took 205 um of guides, much of it on M2 and M3 around
the SRAM row, and the leaf net of ``u_align.input_clk`` that the worst old
hold path used had 101 ps of wire delay and a 305 ps slew at global route.
The repair at global route and the ECO absorb the difference. Routing the
trunk on M6 and M7 over the SRAM row was not tried.

Detailed route and the first ECO
--------------------------------

With the supply trim before it, detailed routing of the rebuilt top
converged::

    [INFO DRT-0199]   Number of violations = 17750.
    [INFO DRT-0199]   Number of violations = 2440.
    [INFO DRT-0199]   Number of violations = 1603.
    [INFO DRT-0199]   Number of violations = 85.
    [INFO DRT-0199]   Number of violations = 10.
    [INFO DRT-0199]   Number of violations = 10.
    [INFO DRT-0199]   Number of violations = 0.

The ECO stage's first run timed on wire-load models, because OpenROAD's
timer does not use extracted wires until they are read back as SPEF, and
was stopped. With the SPEF read back the routed top gave::

    ECO before
    worst slack max -421.0
    worst slack min -19.6
    tns max -1645

Repair of slew (24 buffers in 63 nets) and setup left -24.5 ps at
``g_tile[14].u_slice.tbl_data[21]``, the bit of the global-route report,
and hold repair ended at +5.0 ps with 171 buffers. The ECO's reroute of the
887 touched nets, the finish stage and the top's sign-off run did not
complete in this session, so the top has no final database, GDS or pending
list yet. These figures come from the flow's own extraction, not sign-off's.
