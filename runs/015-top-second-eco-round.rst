Top: a second ECO round, with hold margin at the tile boundary
==============================================================

This run tried a second round of the timing ECO on the routed top of run
record "Top: clock nets split, chains by clock leaf", to clear what the first
round's reroute had left (setup -9.4 ps, hold -6.2 ps, 49 slew pins, the
port-register skew at chain ends and one clock pin at 67 ps at TT) and the
boundary hold that flat timing reads at the tiles' input registers. It
failed, and the flow change was taken out again, so the committed flow and
the signed-off databases are those of run 014.

What the round changed
----------------------

The round started from the first round's routed result, with its own
extraction. Against run 014's ECO it added:

- the first and last flop of every scan chain as port registers, a late one
  taking its clock from the input of its leaf buffer and an early one getting
  small delay buffers where no nearer leaf existed;
- a repeater for a register whose clock pin read over 65 ps at SS;
- 16 ps more hold at the tiles' clock pins during hold repair;
- margins of 20 ps on setup and 20% on slew and capacitance.

The boundary margin came from a comparison of flat timing with the top's
sign-off at the same tile pins. For the 225 tile input registers that miss
hold in flat timing, the fast view read the pins 6.6 to 13.4 ps better (median
10.3 ps). The fast view states each input's hold check without the 5% OCV on
the tile's own tree (about 170 ps at FF) and input paths, which accounts for
about 11 ps. At the top's sign-off, 452 tile input pins had less than 15 ps of
hold slack and 664 less than 20 ps.

Result
------

The repair itself did what it was asked::

    ECO: port register u_align.row_i[12]$_DFF_P_ +77.9 ps off the mean moves
      from clknet_leaf_39_u_align.input_clk to clknet_leaf_38_u_align.input_clk
    ECO: register u_align.row_g\[90\]$_DFF_P_ reads 78.6 ps of clock slew, gets a buffer
    [INFO RSZ-0034] Found 225 slew violations.
    [INFO RSZ-0038] Inserted 165 buffers in 179 nets.
    [INFO RSZ-0046] Found 1002 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 999 hold buffers.
    ECO: 1248 cells changed, 6330 cells beside them
    ECO: 9194 nets rerouted

Detailed routing converged to 0 markers in 70 minutes, but the extraction of
the routed result read::

    ECO after
    worst slack max -1083.9
    worst slack min 6.5
    tns max -55012

The worst path runs from ``u_writer.data_high_q`` to an SRAM ``wd_in``
through a repair buffer whose net the incremental global route had taken a
long way round (102.5 fF, 2.0 ns of slew)::

     2  102.5 2007.0  567.7 1734.1 ^ wire15633/Y (HB1xp67_ASAP7_75t_L)
     3   12.6  122.2  763.0 2497.1 ^ place8721/Y (BUFx2_ASAP7_75t_L)

================================= ================ ==================
figure (ECO's own extraction, SS) after round 1    after this round
================================= ================ ==================
setup WNS                         -29.9 ps         -1,083.9 ps
setup TNS                         -33 ps           -55,012 ps
hold WNS (FF)                     -6.2 ps          +6.5 ps
cells changed                     174              1,248
nets routed again                 1,679            9,194
================================= ================ ==================

Diagnosis
---------

Almost all of the 999 hold buffers sit on the slices' outputs to the tile
pins, in the band's strips, which are the most congested part of the top.
Their nets and those of the 6,330 cells beside them went through the
incremental global route together, and in the congested strip it detoured
some of them the way run 014 describes for the first global route, now on
setup-critical nets. The hold margin at the tile boundary is therefore the
wrong place for this fix on the present floorplan: the margin belongs in the
tile (more hold at its input registers, as the flat-timing row in
signoff/pending says), and the strips need room first (run record "Top: SRAM
pins and the slice strips").

Not tried here: the round without the boundary margin, which would change
some 250 cells, near round 1's size. Finish, sign-off and the own checks did
not run on this database. The database of run 014 was put back in place
(``5_route.odb`` from the first round's copy) and its finished views are
unchanged.
