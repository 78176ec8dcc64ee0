Tile: trial clock tree on the placed tile
=========================================

The clock tree is later work. This run only tried the post-tree hook once,
on a copy of the placed tile (commit 97b1011, on an earlier outline of
47.412 x 94.824 um at 50%), to see whether the hook runs and what the tree
does to the port budgets. It decided nothing in the flow, but it found two
paths that the RTL or the budgets must change.

What ran
--------

``do-4_1_cts`` of ORFS in a scratch variant, with the stock tree and
``flow/rgf_tile/post_cts.tcl``: the SDC read again with
``::clock_tree_built`` set, ``repair_timing`` with a hold margin of 10 ps,
detailed placement. It took 72 s.

Results
-------

The tree gave the registers 310 to 432 ps of latency (122 ps of skew), and
the root clock gate ``u_root_gate`` about 80 ps. The repair's own lines::

    [INFO RSZ-0094] Found 970 endpoints with setup violations.
         0* | ... | -287.056 | ... |    970 | u_root_gate.u_icg/ENA
     final | ... | -176.726 | ... |      6 | u_root_gate.u_icg/ENA
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0046] Found 1125 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 2106 hold buffers.

The worst path, timed at SS after the tree::

    545.40  945.83 v input external delay     (from the register at 400 ps)
     20.18  971.82 v input63/Y (BUFx12f_ASAP7_75t_SL)        tbl_we
     36.03 1023.19 ^ _26716_/Y (AND5x1_ASAP7_75t_SL)
     39.44 1062.63 ^ _26717_/Y (AND5x1_ASAP7_75t_SL)
      1.71 1078.67 v u_root_gate.u_icg/ENA (ICGx1_ASAP7_75t_R)
           981.95 ^ u_root_gate.u_icg/CLK
          -177.84   slack (VIOLATED)

========================================== ============= =============
                                           placed        after the tree
========================================== ============= =============
worst setup slack                          +23 ps        -177 ps
endpoints failing setup                    0             6
hold buffers                               0             2,106 (+6.8% area)
placed area with taps                      2,098 um2     2,400 um2 (57.3%)
========================================== ============= =============

Diagnosis
---------

The root clock gate's enable depends on the ports (``tbl_we`` here) through
logic alone. The port budget counts from the mean register arrival, about
400 ps into the tree, but the root gate is clocked at its top, about 80 ps.
That path therefore has some 320 ps less than any port-to-register path.
Either the enable must come from a register of the ungated clock (for
example a valid that the slice sends one cycle ahead), or the top must
deliver ``tbl_we`` and ``win_valid`` with a budget of its own, about 30% of
the period.

The next five misses end on ``SE`` of ``u_divider_a.remainder_q``, about
-144 ps. In the flow ``scan_en`` is timed at the functional period, and after
the tree it has the same short reach as above. In functional operation it is
constant, and its real limit is the 10 ns shift clock, so its budget in the
flow SDC should shrink rather than the tree change.

Of the 1,380 places where a string of hold buffers ends, 731 are ``SI``
pins and 261 are ``D`` pins. The chains follow location only, so
neighbouring flops in a chain often hang on different clock gates, with up
to 120 ps of skew between them. Ordering each stripe by clock gate first
should remove many of them.

Not done
--------

No fix was tried; routing did not run.
