Design review
=============

The plan was reviewed before any design work by readers who had no part in
it, working concrete cases through it. Each row gives the failing case, its
severity, what was changed and the test or run that covers it. Rows DR12 and
DR13 come from a second reading of the plan, DR14 from a simulation of the
first RTL, DR15 from a trial clock tree and DR16 from flat timing after the
top's first tree.

The change of DR15 touches the tile's ports and was read again by a reader
who had no part in it. The reader worked through, in simulation, the wake
around idle, configuration writes as it falls, each reset in each cycle of
its rise and fall, test mode and idle power. No functional fault was found.
The reading did find a sentence of the specification that described only the
wake's fall at the end of a job (corrected), and that no bench run checked
that the wake falls again. The wake bench (``make bench-wake``) covers this
and fails on sequencers whose wake drops early, rises late or never falls.
The change of DR16 had a separate reading, which worked through, in
simulation, the table loads after idle, the last word before the first row of
a pass, refills, the pass 4 to pass 1 boundary, a reset in each cycle of a
load, scan and idle power, and found no fault.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR1
     - Pass 4's last window is read just before pass 1 of the next frame tile.
       With one table swapped at one instant, rows of that window get pass-1
       weights, and its results are written to GA with pass 1's slot offset.
     - serious
     - A 2-bit pass tag travels with every window row and result. The tile
       keeps two table copies picked by the tag, and a copy is refilled only
       after the last result of the pass before last has been written.
     - bench run ``workload`` (four frame tiles back to back, bit-exact);
       table-write assertion in ``rgf_tile``
   * - DR2
     - The output packer starts reading GB while pass 4's last results are
       still being written to it, so one macro sees a read and a write in one
       cycle.
     - serious
     - The packer starts on the writer's strobe after the last pass-4 write.
     - one-access-per-cycle assertion on every macro in ``rgf_buffers``,
       active in every bench run; ``workload``
   * - DR3
     - With base 255 and slope 255 the map gives 494, so the sums need one
       more bit than planned.
     - minor
     - The slope is signed and the map output is clamped to 0..255.
     - cases ``table_max`` and ``signed_slope``; model self-checks
   * - DR4
     - At 14 tiles the reads alone take 6,960 of the 6,994 cycles that
       proportion allows, leaving no room for the drains.
     - serious
     - TILES is 16 or 12. The alignment offers offsets 0, 2, 4 and 6, and at
       12 the writer merges edge words by read-modify-write.
     - project test ``make bench-tiles12``
   * - DR5
     - A tile's root clock gate starts closed from a random state and stays
       closed during reset, so the tile leaves reset out of step.
     - serious
     - Every clock gate in front of registers with a reset is forced open
       while its domain is in reset, inside ``rgf_clock_gate``.
     - bench runs ``reset_random`` (both resets from a random state, then
       a checked frame tile); sign-off's gate-level simulation from random
       and all-ones starts (tile signed off, run record "Tile: clock tree,
       routing and the first full sign-off"); four-state reset simulation
       ``make reset-x`` in CI
   * - DR6
     - An APB write of START is in flight when ``rst_n`` falls. After release
       the clk side still sees the request and carries it out, although the
       master was answered with PSLVERR.
     - serious
     - The clk side acts only on a request that rises after its reset ended.
       The pclk side sees the clk side's reset through a synchronized flag
       that resets to "in reset" and answers PSLVERR. Each reset lasts at
       least 40 ns.
     - bench run ``reset_start`` (each reset alone and both together at
       minimum length, in each pclk cycle of a START write)
   * - DR7
     - A stream handshake completes at the edge where a reset starts, and an
       APB access in the first cycle after ``presetn`` rises hangs or
       completes without effect or error.
     - serious
     - Handshake outputs are flops of their own domain gated by the
       synchronized reset. An access while either side is in reset, or in
       the first cycle after, completes with PSLVERR.
     - bench runs ``reset_clk`` and ``reset_apb``
   * - DR8
     - The tile outline sized from synthesis alone ends at 65 to 75%
       utilization once scan, repair and the clock tree are in.
     - serious
     - The outline is sized for 58% in the final routed tile and confirmed
       at placement.
     - tile floorplan check in CI (utilization at placement); the routed
       tile holds 55.7% (run record "Tile: clock tree, routing and the first
       full sign-off")
   * - DR9
     - Only M6 crosses the band over the 84 um of macro edge, and ports at
       the south middle would add their nets to read data and network nets
       across the central gap.
     - serious
     - Input stream and APB enter under the band's west end, the output
       stream under its east end, with the I pairs west and G pairs east.
     - top global-route congestion map and cut usage in the run records
   * - DR10
     - M6 is horizontal, so signal pins on the tile's north edge would be
       reached against the layer's direction.
     - minor
     - Signal pins on M5, supply pins on M6.
     - floorplan check (pin layers and sides)
   * - DR11
     - The top's own registers and alignment logic come near 16,000 cells
       before the SRAM hold buffers and repeaters.
     - minor
     - The top is budgeted at 21,000 to 23,000 placed cells and TILES is set
       from the first synthesis.
     - cell counts in the first top placement record
   * - DR12
     - ``rst_n`` asserted asynchronously forces PREADY and PSLVERR inside the
       master's setup window, so a lost write can be seen as a success, and
       the stream handshakes drop between clk edges.
     - serious
     - Both resets are synchronized on assertion as well as release, and
       every handshake output comes from flops of its own domain.
     - bench runs ``reset_clk``, ``reset_apb`` and ``reset_start``; the
       crossings check of the top's sign-off (run record "Top: timing ECO
       on the routed database")
   * - DR13
     - After ``rst_n`` alone in the middle of an input tile, the packer
       restarts at beat 0 and every later tile is misaligned without an
       error.
     - serious
     - An early TLAST discards the partial tile and sets FRAMING, a missing
       TLAST makes the packer discard beats up to the next TLAST, and the
       output side's cut tile is recognized by the next TLAST's beat count.
     - bench runs ``tlast`` and ``reset_clk``
   * - DR14
     - At ``TILES = 12`` six pass-1 strips from column 0 end at column 71,
       but pass 1's columns 72 and 73 are the guidance of pass 2's last
       valid columns, so the last two base-layer columns were wrong.
     - serious
     - Pass 1 runs seven strips at ``TILES = 12`` (7,980 read cycles against
       8,160 in proportion).
     - project test ``make bench-tiles12``
   * - DR15
     - The tile's root clock gate is clocked some 300 ps ahead of the
       registers that the port budgets count from, and its enable came
       from ``win_valid`` and ``tbl_we``. After a trial tree that path was
       177 ps short at the common budget.
     - serious
     - A new tile input ``win_wake``, registered on the free clock, alone
       enables the root gate. The sequencer raises it on leaving idle and
       lowers it whenever it is idle with every started pass written. No port
       drives a gate enable.
     - tile sign-off (setup +25 ps at SS); assertions in ``rgf_tile`` on a
       strobe while asleep and on work left when the wake falls, seen to
       fire on a sequencer that drops it early; ``make bench-wake`` (CI)
   * - DR16
     - The sequencer's ``tbl_we`` register drove the table registers of all
       sixteen tiles in one cycle, from the band's west end to tile 15 at
       the east end and through about 230 ps inside the tile. Flat timing
       after the top's tree gave -37 ps there.
     - serious
     - Each network slice registers the table bus next to its tile, behind
       a clock gate of its own. A table word reaches the tile one cycle
       later, which leaves six cycles between the last word and the first
       row that reads it.
     - bench (every run bit-exact); assertions in ``rgf_tile`` on a table
       strobe while asleep; flat timing of the rebuilt top, which must also
       time the cross-die path into the slices' gate enables
