Tile: the placement and floorplan checks on bad inputs
======================================================

The checks after global placement and the floorplan check must stop the flow
on a bad input. Each was run once on one, and once it failed for a reason of
its own.

Unconnected supplies
--------------------

The first global placement with the check hook stopped, on the trial
floorplan of the first placement::

    Check failed: supply pin place1226/VDD is not on a supply net
    Check failed: supply pin place1226/VSS is not on a supply net
    ...
    Error: global_place.tcl, 78 1150 placement checks failed

The 575 cells were the port buffers and the buffers of timing-driven
placement, which the tools create without supply connections. Nothing in
the flow had connected them by then. The hook now runs
``global_connect`` after stitching and before the checks, and the same
database then passed. A cell whose supply pin matches no connection rule
still fails.

A constraint that matches nothing
---------------------------------

A copy of the functional SDC with one more line,
``set_input_delay -clock clk 100 [get_ports win_missing]``, was given to the
placement stages of a scratch variant (``SDC_FILE`` on the command line,
from the floorplan of the first placement). The flow stopped with exit status 2::

    [WARNING STA-0366] port 'win_missing' not found.
    Check failed: bad.sdc: STA-366 port 'win_missing' not found.
    Error: global_place.tcl, 78 1 placement checks failed
    make: *** [/opt/orfs/flow/Makefile:459: do-3_3_place_gp] Error 1

Unconstrained endpoints
-----------------------

A copy of the SDC without the output delays of ``pix_*`` went through
floorplan and placement in another scratch variant::

    Check failed: Warning: There are 19 output ports missing set_output_delay. pix_data[0] pix_data[10] ...
    Check failed: Warning: There are 19 unconstrained endpoints. pix_data[0] pix_data[10] ...
    Error: global_place.tcl, 78 2 placement checks failed

The first attempt at this case gave the bad SDC to the placement stages
only, and passed: the database still carried the delays from the floorplan
written with the good file, and reading the bad file again removes nothing.
A missing constraint is therefore only seen when the whole flow reads the
bad file, which is how CI runs it.

Floorplan targets
-----------------

``make check-floorplan-tile`` on the trial floorplan of the first placement, whose
outline was guessed before synthesis::

    FAIL  placed utilization 40.5% lies between 46.8% and 58.0%
    ok    height is 1.996 times the width, planned 2
    ...
    Error: check_floorplan.tcl, 186 rgf_tile misses 1 floorplan targets
    make: *** [mk/flow.mk:90: check-floorplan-tile] Error 2

On the derived outline every target passes (placed utilization 49.7%, six
chains of 325 to 327 flops, 1,960 of 1,960 flops scanned).

Not exercised
-------------

The tile has no macro, so the macro checks (fixed, inside the core, no
overlap) have not met a bad input. Neither has the pin-layer, pin-order or
chain-length part of the floorplan check.
