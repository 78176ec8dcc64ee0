Runs
====

One row a recorded run. Slacks are at SS for setup and FF for hold, in ps;
area is the placed cell area with taps. A dash means the stage that gives the
figure did not run.

======================== ================== ===== ======= ======== ======== ===== ==========
run                      stage reached      WNS   TNS     hold WNS overflow DRC   area (um2)
======================== ================== ===== ======= ======== ======== ===== ==========
001-tile-place           detailed placement 0     0       -9.7     --       --    2,098
002-tile-checks          global placement   --    --      --       --       --    --
003-tile-cts-trial       clock tree (trial) -177  -25,525 0        --       --    2,400
004-tile-budgets         clock tree (trial) -0.7  -0.7    0        --       --    2,406
005-top-first-place      global route       -4.3  -4.3    -12.2    0        --    4,248
006-top-floorplan-checks global placement   --    --      --       --       --    --
008-tile-signoff         sign-off (PASS)    0     0       +6.3     0        0     2,329
009-top-clock-route      global route       -223  -9,646  -141     0        --    --
010-top-rebuild          detailed route     -421  -1,645  -19.6    0        0     --
011-top-eco              sign-off (FAIL)    -136  -722    -5.7     0        1,145 5,272
012-tile-outline         sign-off (PASS)    0     0       +4.1     0        0     2,349
013-top-outline          sign-off (FAIL)    -26   -186    -14.2    0        0     5,275
014-top-clock-split      sign-off (OPEN)    -9.4  -54     -6.2     0        0     5,297
015-top-second-eco-round ECO round 2        -1084 -55,012 +6.5     0        0     --
016-top-sram-pins        global route       -91   -4,013  -30.6    0        --    --
017-top-g-pairs          detailed route     -7.0  -10     -8.4     0        0     --
018-top-gate-clones      detailed route     -4.2  -4      -39.6    0        0     --
019-top-eco-cloned       sign-off (FAIL)    -42   -153    +7.4     0        0     5,178
020-top-vt-eco           sign-off (OPEN)    0     0       +1.4     0        0     5,140
021-top-clock-leaves     sign-off (FAIL)    0     0       +2.6     0        0     5,150
022-top-slew-eco         ECO route, stopped --    --      --       --       --    --
023-top-slew-eco-second  sign-off (PASS)    0     0       +2.8     0        0     5,150
024-top-bridge-fix       sign-off (PASS)    0     0       +5.0     0        0     5,200
======================== ================== ===== ======= ======== ======== ===== ==========

Runs 015 and 017 give the ECO's own extraction with the test controls free
(017 before the ECO, whose reroute did not finish), and run 016 the placed
top with ideal clocks and global-route parasitics, before any
repair. Runs 002 and 006 stopped the flow or the checks on purpose, on bad inputs, so
they have no figures. The top's area is its own cells, without the tiles and
SRAMs. Its slack is timed as sign-off does, with ``scan_en`` and
``test_mode`` held at 0. Left free, as the flow times them, the ``scan_en``
tree gives -31.7 ps (run 005). Run 011's DRC figure counts the router's
markers; sign-off's deck found 3,212 V6 spacing markers in the grid.
Run 017 also rebuilt the tile, which gave SIGNOFF PASS (setup +11.5 ps,
hold +6.7 ps, 2,345 um2 of cells), and run 018 rebuilt it again with the same
figures. Run 018 gives the ECO's extraction of the routed cloned top before
any ECO, with the test controls free; its hold misses are all scan-in ports
to the first flops of chains. Run 019's sign-off failed on ten open nets that
the ECO left without a route; its router count was 0.
Run 020's hold misses are at SS and TT (-16.9 and -4.9 ps, two scan inputs
with no cell before their first flop); its ECO swaps threshold-voltage
flavours only, so its router count is that of the route stage.
Run 021's sign-off failed only on two rows of ``signoff/pending`` that no
longer had a miss; its one real miss is slew at FF on one net.
Run 022 split run 021's one slew net in the ECO; its route stopped twice on
DRT-1231 and the third attempt ended with the session, so it has no figures.
Run 023 routed that split at its second attempt and gave SIGNOFF PASS; its
DRC figure is the router's count after the ECO's route, which sign-off's deck
confirmed on its windows.

Run 024 rebuilt both levels from an empty folder on the bridge's response
fix and gave SIGNOFF PASS at both. Its ECO routed every signal net again
from its guides, since ECO routes that kept the other wires had stopped on
DRT-1231.
