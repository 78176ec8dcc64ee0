Runs
====

One row a recorded run. Slacks are at SS for setup and FF for hold, in ps;
area is the placed cell area with taps. A dash means the stage that gives the
figure did not run.

====================== ==================== ====== ======= ========== ======== ===== ============
run                    stage reached        WNS    TNS     hold WNS   overflow DRC   area (um2)
====================== ==================== ====== ======= ========== ======== ===== ============
001-tile-place         detailed placement   0      0       -9.7       --       --    2,098
002-tile-checks        global placement     --     --      --         --       --    --
003-tile-cts-trial     clock tree (trial)   -177   -25,525 0          --       --    2,400
004-tile-budgets       clock tree (trial)   -0.7   -0.7    0          --       --    2,406
====================== ==================== ====== ======= ========== ======== ===== ============

Run 002 stopped the flow on purpose, on bad inputs, so it has no figures.
