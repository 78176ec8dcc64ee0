Cell counts and the tile count
==============================

What ran
--------

The first synthesis of both levels (runs 001 and 005) and the placement that
followed. The tile counts come from ``synth_stat.txt`` and the placed
database of the tile, the top's from ``make top-cells`` on the placed top.

========================= ========== ========== ============ =========
level                     synthesis  placed     flops        plan
========================= ========== ========== ============ =========
``rgf_tile``              14,851     14,549     1,960        22,000
``rgf_top`` own logic     24,640     26,575     6,707        17,000
whole design, 16 tiles    262,256    259,359                 370,000
whole design, 12 tiles    202,852    201,163                 
========================= ========== ========== ============ =========

Decision
--------

The plan sets TILES to the value that brings the whole design nearest
370,000 placed cells. Sixteen tiles give about 259,000 and twelve about
201,000, so TILES stays at 16. The tile is smaller than planned because the
products are kept in carry-save form and the two dividers are radix-4 loops.
Nothing was added to reach a size. The top is over its budget: the network
slices and alignment registers (about 3,600 flops) and the 1,232 table flops
of the register block come to more than the plan's 4,500 flops, and
``rgf_regs`` holds two 40-word read selects (one for the APB, one for the
sequencer). That is left as it is for now; the size check of sign-off allows
1.5 times the specification's 34,000 cells for the top.

The twelve-tile figure assumes the top's own logic unchanged, which slightly
overstates it.
