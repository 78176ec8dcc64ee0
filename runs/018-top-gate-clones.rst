Top: clock gates cloned along the band
======================================

This run started as ``make -j3 signoff`` at commit ``4236448`` in a clean
worktree on a new build machine, to take run 017's flow through its ECO with
a smaller port-register step (40 ps in place of 30 ps). The machine is
slower than the one of runs 012 to 017: the tile took 55 minutes from
synthesis to its views against 25, its detailed route alone 35 minutes on
six threads.

Tile and the top up to global route
-----------------------------------

The tile came out identical to run 017. Its sign-off gave SIGNOFF PASS, and
the record check passed with every figure equal to the recorded row (setup
+11.5 ps, hold +6.7 ps, 2,345.4 um2 of cells). ``scan-shift-tile`` and
``reset-x`` passed beside the top's flow.

The top reproduced run 017 up to global route to the last printed digit:
register arrivals after the tree 790 to 952 ps at SS (mean 840), 1,763 hold
buffers after the tree, 751,404 um at global route, and -1.2 ps of setup
before the second repair round, -0.4 ps after it, with hold at +10.1 ps.

Why the tree came out late
--------------------------

The clock path of the latest register after the tree (the sequencer's
``load_pending_q``, 957 ps at SS with placement parasitics) runs from the
register trunk's tap at x = 193 um to the sequencer's table gate at
x = 218 um, then west through two split buffers to the tree's centre at
x = 107 um, further west to x = 63 um, and back east through three split
buffers to x = 152 um. The gate's 46 registers spread from x = 8 to 218 um
with their centroid 169 um from the gate. Listing every clock gate by its
latest register shows four gates with trees nine levels deep:

=================================== ========= ========== ============ ===========
gate                                registers spread     gate output  registers
=================================== ========= ========== ============ ===========
``u_sequencer.u_table_gate``        46        8-218 um   674 ps       818-957 ps
``u_align.u_input_gate``            326       75-380 um  641 ps       801-916 ps
``u_align.u_guide_gate``            320       222-438 um 582 ps       817-875 ps
``u_writer.u_result_gate``          205       226-392 um 581 ps       795-873 ps
=================================== ========= ========== ============ ===========

The tree builder balances the whole clock to its latest sinks, so every other
group was delayed to meet these. The tile trunk carried 195 ps of delay
buffers between the root and its spine, and the register trunk 110 ps.
Beside these four, only the alignment's control gate (36 registers over
118 um) and the four gates of the SRAM buffers (three macros over 91 um)
spread over more than 80 um.

Fix and trial
-------------

``flow/rgf_top/clock_gate_clone.tcl`` clones every clock gate whose sinks
spread over more than 80 um, one copy for every 60 um of spread, each at the
centroid of its share of the sinks and with the gate's own clock, enable and
test inputs. It runs in ``clock.tcl`` before the trunks, so each copy hangs
on its nearest tap. On this top it made 18 copies of nine gates (the four
above, the alignment's control gate and the four buffer gates that clock
the SRAMs). A trial build from the same placed top gave:

=================================== =============== ===============
after the tree, at SS               run 017 flow    gates cloned
=================================== =============== ===============
register arrivals                   790-952 ps      660-770 ps
mean arrival, tiles' registers      840, 842 ps     689, 688 ps
builder's delay buffers             315             222
split buffers                       112             70
setup endpoints before repair       1,137           755
setup after repair (flow SDC)       -3.2 ps         0
hold buffers inserted               1,763           1,253
=================================== =============== ===============

``signoff run --only equiv`` on the clock-tree database, with a scratch copy
of the top's configuration outside the repository that named that database,
passed all six items with the copies in place.

At global route the cloned top needed more hold repair than run 017 (620
buffers in its first round against 7), mostly at the SRAMs' inputs, but it
holds fewer hold buffers in all (1,876 against 2,199 instances named as
hold buffers in each database). The flow's worst setup after the second round read -52.2 ps
against -0.4 ps. Timed again from the database with global-route parasitics
and the flow SDC, the worst paths are the free test controls into the east
tiles (``scan_en``, -20.0 ps; run 017's database gives -13.1 ps on
``test_mode`` there), which sign-off holds at 0 in functional mode, and one
functional path, ``u_rst_clk.rst_out_n`` to ``s_axis_tready`` at -7.9 ps.
That flop's group sits behind twelve of the builder's delay buffers and
arrives 75 ps after the mean, so it is a port register for the ECO's clock
step. The clock-tree stage run at eight threads gave the same database
(SHA-1 ``3570fdab``) as the trial at four.

The clones went into the flow at commit ``2971e54``, the old flow's
detailed route was stopped and the cloned top was routed.

Detailed route
--------------

Detailed routing of the cloned top on twelve threads converged to no marker
in 2 h 39 min, of which about 54 minutes shared the machine with a CI dry run
held to three cores at low priority::

    [INFO DRT-0199]   Number of violations = 18231.
    [INFO DRT-0199]   Number of violations = 2882.
    [INFO DRT-0199]   Number of violations = 2153.
    [INFO DRT-0199]   Number of violations = 101.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.

The routed database, extracted as the ECO's first step does
(``eco_extract.tcl``, run by hand) and timed at both corners with the flow
SDC (test controls free), reads:

=================================== =============== ===============
routed top, before the ECO          run 017         this run
=================================== =============== ===============
setup at SS, worst                  -7.0 ps         -4.2 ps
setup TNS                           -10 ps          -4 ps
hold at FF, worst                   -8.4 ps         -39.6 ps
=================================== =============== ===============

The one setup miss is ``u_align.data_q[8]`` to ``u_align.row_g[150]``. The
five hold misses are all from ``scan_in`` ports to the first flop of a chain
(-39.6 ps on chain 103 at ``u_align.row_i[184]``, -32.5 ps on chain 104), the
chain ends that the ECO's port-register step takes. No functional endpoint
misses hold.

ECO repair
----------

The ECO stage was started on the routed top shortly before the session had
to land, to read the size of its repair. Its timing before repair matched the
figures above. With the mean clock arrival of the top's registers at 662 ps
at SS, the port-register step found 73 input-packer registers 40 to 60 ps
early (``inw_word``, ``beat_q`` and ``lower_q``) and gave each two delay
buffers, and moved the clk reset synchronizer's output flop, 54.4 ps late,
to a leaf about 3 ps from the mean. Eleven alignment registers on a leaf of
the guidance gate's third copy read 90 to 97 ps of clock slew and moved to a
nearer leaf, three others at 66 ps as well::

    ECO: clk registers' mean arrival 662.0 ps at SS, 74 port registers moved
    ECO: 14 registers moved to a nearer leaf
    [INFO RSZ-0034] Found 189 slew violations.
    [INFO RSZ-0032] Inserted 190 hold buffers.
    ECO: 546 cells changed, 3079 cells beside them
    ECO: 4857 nets rerouted

That is nearly run 017's size (600 cells, 5,329 nets). The input packer's
group now comes out early instead of the alignment's late, and its 146 delay
buffers belong in the tree's balancing after the tree rather than in the
ECO. The ECO's route attempt had just started at the stop, which ends it.

What did not run
----------------

The session had to land before the ECO's route, so the ECO's result, the
finish stage, the top's sign-off, flat timing and the top's own checks did
not run on this top. The
stamps of this run go to the detailed route (``7-route-91f9ef02e5670ddb``)
in the run's build folder.
