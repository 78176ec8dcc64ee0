Top: floorplan checks
=====================

What ran
--------

``make check-floorplan-top`` on an earlier placement with ten chains of the
top's own, then ``make check-floorplan-top``, ``make check-floorplan-top-fails``
and ``signoff run signoff/rgf_top.toml --early`` on the globally placed top of
run record "Top: first placement and global route".

Scan chains over the limit
--------------------------

With ten chains of its own (``scan_in[105:96]``), the top's 6,701 chained
flops made nine clk chains of 735 flops, and the check failed on each::

    FAIL  chain 96 holds 735 flops on clk, at most 600 on one clock
    ...
    FAIL  chain 104 holds 735 flops on clk, at most 600 on one clock
    ok    chain 105 holds 86 flops on pclk, at most 600 on one clock

The scan ports were widened to sixteen chains of the top's own (bits 96 to
111: fifteen clk chains and the pclk chain 111). The stitch now gives each
clk chain 441 flops and the pclk chain 86. The six synchronizer first stages
stay out of the chains.

Placed top
----------

Every target holds on the placed top::

    ok    widest channel between tiles 11.700 um, at most 12
    ok    band 99.20 um tall, planned about 100
    ok    pairs I0 I1 I2 west and G0 G1 G2 east of the center, MY facing R0 (wrong: )
    ok    446 ports on their planned edge, span and layer (wrong: )
    ok    no signal wire above M7 (0 nets: )
    ok    6707 of 6707 flops are scan flops
    ok    chain 110 holds 441 flops on clk, at most 600 on one clock
    ok    chain 111 holds 86 flops on pclk, at most 600 on one clock

Planted faults
--------------

``bad_floorplan.tcl`` turns tile 3 upright, moves tile 2 1 um east, unmirrors
buffer 0's macro in pair I1 and moves ``scan_out[0]`` to the west edge. The
check names all four, and the make target passes only if it does::

    FAIL  even tiles south in R0, odd tiles north in MX (wrong: 3)
    FAIL  widest channel between tiles 12.700 um, at most 12
    FAIL  pairs I0 I1 I2 west and G0 G1 G2 east of the center, MY facing R0 (wrong: I1)
    FAIL  446 ports on their planned edge, span and layer (wrong: {scan_out[0]})

Early sign-off
--------------

``lock``, ``placement`` (taps), ``constrained`` and ``exceptions`` pass.
``sdc`` fails, because the top's sign-off configuration gives no port limit
for the scan ports in ``func`` nor for any port in ``shift``::

    fail input_delay/func: scan_in[0], scan_in[100], scan_in[101] and 102 more: no [[timing.port]] gives input_ns
    fail input_delay/shift: apb_paddr[10], apb_paddr[11], apb_paddr[2] and 42 more: no [[timing.port]] gives input_ns

A scratch configuration that includes the top's and adds those limits (the
scan ports at [0, 0.01] ns in ``func`` and [0, 4.0] ns in ``shift``, and the
stream and APB budgets also in ``shift``) gives PARTIAL with all five checks
passed. The SDC's first version held the scan ports at 0 ps, which sign-off
refuses (a maximum must be above 0), so they now get 10 ps.

Not checked
-----------

The checks ran on the globally placed database only. Tile utilization and the
tiles' own chains are the tile's checks and are not repeated here.
