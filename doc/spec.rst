Rolling-guidance detail filter: specification
===============================================

The engine takes a frame tile of 76x76 pixels of 16-bit luma, runs four 5x5
rolling-guidance passes over it and returns the 60x60 base layer. It is one
block of the still-capture ISP, hardened in ASAP7 at 1.1 GHz as two levels:
``rgf_tile``, the filter tile, placed sixteen times, and ``rgf_top``, which
holds the tiles, twelve 256x128 SRAMs, the sequencer, the read network and the
APB and stream interfaces.

Arithmetic
----------

Every pass reads the original input I. Pass 1 uses constant guidance. Passes 2
to 4 use the result of the previous pass as guidance G. For an output pixel at
(x, y) the window holds the 25 neighbours (x+dx, y+dy) with dx and dy in -2..2.

Each pass has its own table: a 4-bit shift ``s``, six 8-bit spatial weights
``sw[0..5]``, and sixteen segments, each with an unsigned 8-bit ``base[k]`` and
a two's complement 8-bit ``slope[k]``.

For each neighbour n of center c:

============== ===================================================================
step           value
============== ===================================================================
difference     ``d = |G[n] - G[c]|``, 0..65535
shift          ``q = min(d >> s, 255)``
segment        ``k = q[7:4]``, fraction ``f = q[3:0]``
map            ``m = base[k] + ((slope[k] * f) >>> 4)``, an arithmetic shift, so -120..374
range weight   ``r = clamp(m, 0, 255)``; pass 1 forces ``r = 255``
spatial class  ``j`` from ``(min(|dx|,|dy|), max(|dx|,|dy|))``: (0,0) 0, (0,1) 1, (1,1) 2, (0,2) 3, (1,2) 4, (2,2) 5
tap weight     ``w = (sw[j] * r + 128) >> 8``, 0..254
============== ===================================================================

Over the window, ``SW = sum(w)`` needs 13 bits (at most 6,350) and
``SWI = sum(w * I[n])`` needs 29 bits (at most 416,147,250). The output is
``floor((2 * SWI + SW) / (2 * SW))``, which is ``SWI / SW`` rounded half up. It
cannot exceed the largest I in the window and therefore fits 16 bits. When
``SW`` is zero the output is ``I[c]``.

Pass p computes columns and rows ``2p .. 75-2p`` of the frame tile, so the
valid widths are 72, 68, 64 and 60. The base layer is the pass-4 result at rows
and columns 8..67.

The reference model in ``model/`` is the arithmetic's executable form and the
testbench compares against it bit for bit.

Worked example
~~~~~~~~~~~~~~

Take one window of a later pass with ``s = 1``, spatial weights 64, 52, 42,
28, 22 and 12, and a map whose first four segments have bases 255, 219, 109
and 0 and slopes -36, -110, -120 and -40. The guidance and input around the
center (G 20, I 20) are, with dy = -2 on top and dx = -2 on the left::

    G                        I
    20  20  20  60  60       21  19  22  58  61
    20  20  20  60  60       20  18  21  62  59
    20  20  20  60  60       19  22  20  60  63
    20  20  24  60  60       20  21  25  61  58
    20  20  24  60 140       22  20  23  59 140

Only four differences occur:

===== ===== ===== ===== ===== =====
d     q     k     f     m     r
===== ===== ===== ===== ===== =====
0     0     0     0     255   255
4     2     0     2     250   250
40    20    1     4     191   191
120   60    3     12    -30   0
===== ===== ===== ===== ===== =====

At d = 4 the map term is ``(-36 * 2) >>> 4 = -5``, because the arithmetic
shift rounds toward minus infinity (a truncating divide would give -4). At
d = 120 the map falls below zero and the corner tap gets no weight. The tap
weights are::

    12  22  28  16   9
    22  42  52  31  16
    28  52  64  39  21
    22  42  51  31  16
    12  22  27  16   0

For example, the tap right of the center has class 1 and r = 191, so
``w = (52 * 191 + 128) >> 8 = 39``. The sums are SW = 693 and SWI = 22,221,
and the output is ``floor(45,135 / 1,386) = 32`` (SWI / SW is 32.06).

Strip walk and cycle budget
---------------------------

The sequencer walks strips of ``TILES`` output columns down each pass. For each
output row of a strip it reads five window rows, one per cycle, in the order
``y, y-2, y-1, y+1, y+2`` (row codes 0 to 4). Each read delivers ``TILES + 4``
pixels of I and of G, starting two columns left of the strip's first output
column. Tile t (0 to TILES-1) takes pixels t to t+4 of each row, and with it the
center guidance, pixel t+2 of the center row, which stays on ``center_g`` for
all five rows of the window.

At ``TILES = 16``:

==== ============ ====== ==== ===========
pass first column strips rows read cycles
==== ============ ====== ==== ===========
1    0            5      72   1800
2    2            5      68   1700
3    6            4      64   1280
4    8            4      60   1200
==== ============ ====== ==== ===========

The first output column is ``F(p)``, so strip s of pass p covers columns
``F(p) + TILES*s`` onwards. Columns outside the valid range are computed and
discarded. At ``TILES = 12`` the strip counts are 7, 6, 6 and 5, with the same
first columns. Pass 1 needs a seventh strip there because its columns 72 and
73 are the guidance of pass 2's last valid columns, and six strips from
column 0 end at column 71. The reads then take 7,980 cycles, against 8,160
in proportion to 6,120 at sixteen tiles.

Strips follow each other without a gap. Before each of passes 2, 3 and 4 the
sequencer waits until the last result of the previous pass has been written,
because the new pass reads all three macros of that buffer. Pass 1 of the next
frame tile reads no guidance and starts right after the last read of pass 4.
Each window row carries a 2-bit pass tag (0 to 3 for passes 1 to 4) through the
tiles, so two passes can be in the pipeline at once.

Memories
--------

Four buffers of three ``fakeram_256x128`` macros hold the current input, the
next input, and two guidance buffers GA and GB. The two input buffers swap roles
by pointer when a frame tile starts. GA and GB have fixed roles.

==================== ========== =======
pass                 reads      writes
==================== ========== =======
1                    I          GA
2                    I, GA      GB
3                    I, GB      GA
4                    I, GA      GB
output packer        GB         
input packer                    next I
==================== ========== =======

A word holds eight pixels, pixel 0 in bits 15:0. A frame row takes ten words
(80 slots). Word w of row r has the index ``n = 10*r + w`` and is stored in
macro ``n mod 3`` of its buffer at address ``n div 3``, so any three
consecutive words lie in three macros and are read in one cycle.

Slot offsets:

============= ===================
data          slot of column x
============= ===================
input I       ``x + 4``
pass-p result ``x - F(p)``
============= ===================

With these offsets a read of ``TILES + 4`` pixels for strip s starts at
pixel 0, 2, 4 (or 6 at ``TILES = 12``) of a three-word group, and at
``TILES = 16`` a strip row of results is two whole words, which the
writer stores in two consecutive cycles. At ``TILES = 12`` a strip row covers
one and a half words. An even strip writes its half of the shared word with
zeros in the other half, and the next (odd) strip reads that word back and
merges its own pixels in.

Reads that run past slot 79 of a row continue into the next row's first words.
They only feed discarded columns.

Every macro sees at most one access in a cycle. The sequencer's waits above,
the fixed buffer roles, and the output packer starting only after the last
pass-4 write of its frame tile (and finishing before pass 2 of the next one
writes GB) guarantee it. The testbench asserts it on every macro.

Pipeline
--------

Read path, counted in clock edges from the read address:

===== ==============================================================
edge  stage
===== ==============================================================
E0    address and enable registers at each macro
E1    SRAM array, data out 218 ps after the edge (typical model)
E2    read alignment register: buffer select, lane rotation, pixel offset
E3    network slice register, one per tile, next to its ports, with the center guidance loaded at row code 0
E4    tile input register
===== ==============================================================

Each stage has one clk period (909 ps, of which 27 ps are setup uncertainty
and 5% goes to derating). The SRAM has only a typical timing view, so its
218 ps clock to output is derated by 10% to 240 ps at every corner.

====== ================================================= ===============================
stage  path                                              budget at SS
====== ================================================= ===============================
E0-E1  address register next to the macro, SRAM setup    50 ps setup, short wire
E1-E2  SRAM output, buffer select, rotation, offset      240 ps SRAM, about 400 ps of logic
E2-E3  alignment register to the slice of the far column up to 240 um of repeated wire
E3-E4  slice register to the tile's input register       545 ps outside the tile
====== ================================================= ===============================

The longest wire is from E2 to E3, because the alignment sits in the middle of
the band and the slices of the outer columns are about 200 um away on each
side. The tile's share of E3 to E4 is derived in "Filter tile: constraints and
physical design".

The table bus takes the same route. The sequencer's table registers drive the
sixteen slices, and each slice registers the bus again next to its tile, so
a table word reaches the tile's ports one cycle after it leaves the
sequencer. Driven straight from the sequencer, the bus had one cycle from the
band's west end to every tile and its table registers, and flat timing after
the top's clock tree gave -37 ps there.

Tile ports
----------

The tile's inputs are registered at its ports and its outputs come from
registers.

============= ===== ===== ===============================================
port          width dir   meaning
============= ===== ===== ===============================================
clk           1     in    engine clock
rst_n         1     in    synchronous reset, active low, from the top
win_wake      1     in    opens the tile's root clock gate one cycle later
win_valid     1     in    a window row is on win_*
win_pass      2     in    pass tag, 0 to 3
win_row       3     in    row code, 0 = center (dy 0), 1 = dy -2, 2 = dy -1, 3 = dy +1, 4 = dy +2
win_i         80    in    I of dx -2..2, dx -2 in bits 15:0
win_g         80    in    G of dx -2..2, ignored in pass 1
center_g      16    in    G of the window's center, valid with every row
tbl_we        1     in    table write strobe
tbl_copy      1     in    table copy written (pass tag bit 0 selects the copy in use)
tbl_addr      4     in    table word, 0 to 9
tbl_data      32    in    table word data
pix_valid     1     out   one-cycle strobe with a result
pix_pass      2     out   pass tag of the result
pix_data      16    out   result
scan_en       1     in    scan shift enable
test_mode     1     in    forces clock gates open
scan_in       6     in    scan chain inputs
scan_out      6     out   scan chain outputs (tied low until stitching)
============= ===== ===== ===============================================

A window is five consecutive ``win_valid`` cycles with row codes 0 to 4 in
that order and one pass tag. Idle cycles are allowed between windows but not
inside a window. The tile produces one ``pix_valid`` per window, at a fixed
latency after its row 4, the same for every tile.

The tile's root clock gate is enabled only by ``win_wake``, registered once
inside the tile. The sequencer raises it in the cycle in which it leaves idle,
three cycles before the first table word reaches the tiles, and lowers it
whenever it is idle and every pass it started has been written. At that point
every tile is empty. This happens at the end of a job, and also between two
frame tiles of one job when the next tile's last input beat comes 26 or more
cycles after pass 4 goes idle. The wake then rises again when the sequencer
leaves idle. A row or table word while the registered wake is low, or pipeline
state left when it falls, is an error that assertions in the tile report. The
gate's enable thus comes from a register of the free clock and not from a
port, because the gate is clocked near the top of the tile's tree.

Pass table layout
-----------------

The same ten 32-bit words are used in the APB register map and on the tile's
table bus.

==== ==============================================
word contents
==== ==============================================
0    ``sw[3], sw[2], sw[1], sw[0]`` (sw[0] in 7:0)
1    ``s`` in 19:16, ``sw[5]`` in 15:8, ``sw[4]`` in 7:0
2-5  ``base[4i+3..4i]`` in word 2+i, base[4i] in 7:0
6-9  ``slope[4i+3..4i]`` in word 6+i, slope[4i] in 7:0
==== ==============================================

The tile keeps two copies. The copy in use is picked per window row by bit 0 of
the pass tag. The sequencer loads the copy for the next pass while the current
pass runs. The copy for pass q+1 was last used by pass q-1, so its load waits
until the writer reports pass q-1 written, long after that pass's last row has
left the tile's tap-weight stage.

Clocks, resets and modes
------------------------

``clk`` runs at 909 ps and ``pclk`` at 10 ns, asynchronous to each other. Only
the APB bridge crosses between them, through two-flop synchronizers behind the
``rgf_sync`` wrapper. ``rst_n`` resets the clk domain and ``presetn`` the pclk
domain. Both are synchronized on assertion and on release (two flops in the
domain's clock). Each handshake output is therefore driven by a flop of its
domain and does not change between clock edges. The synchronized reset
asserts at the second clock edge after the pin falls. Transfers at the first
and second edges complete normally, and from the third edge, where the
domain's flops are reset, none completes. Every clock gate is open while its
domain is in reset, except the gate of the APB bridge's response words. Those
have no reset and load only when an access is done, so a response that the
pclk side may still complete keeps its value through a reset of ``clk``. Each
reset must be held for at least 4 pclk cycles (40 ns).

The modes are ``func`` and ``shift``. In shift both clocks run at 100 MHz,
``scan_en`` and ``test_mode`` are 1 and every clock gate is open. Scan flops
have no asynchronous reset, so every flop uses a synchronous reset or none.

Top units
---------

Every unit of the top runs on ``clk`` except the pclk half of the APB bridge.
``rst_n`` inside the top is the active-low, synchronous output of
``rgf_reset_sync``. Requests to the buffers reach their macro at the second
clock edge after the request cycle (E0 then E1), and read data is valid in the
cycle after that. All requesters therefore see the same latency, and two
requests issued in different cycles cannot meet at a macro.

=============== ==================================================================
module          job
=============== ==================================================================
rgf_apb_bridge  APB3 slave on pclk, request and acknowledge handshake to clk
rgf_regs        registers, pass tables, job control, interrupt
rgf_in_packer   input stream into the next-I buffer
rgf_out_packer  GB into the output stream
rgf_sequencer   strip, row and window walk, pass changes, table loads
rgf_buffers     twelve macros, their address registers, clock gates and role pointer
rgf_align       buffer select, lane rotation, pixel offset, center guidance
rgf_net_slice   one register stage per tile for the window row and the table bus, next to its ports
rgf_writer      gathers results into words and writes them
=============== ==================================================================

Signals between the units:

=============== ================ ========= =================================================================
from            to               signal    meaning
=============== ================ ========= =================================================================
rgf_apb_bridge  rgf_regs         acc_valid one-cycle strobe of an access, with acc_write, acc_addr[11:0], acc_wdata[31:0]
rgf_regs        rgf_apb_bridge   acc_done  one-cycle strobe, one cycle after acc_valid, with acc_rdata[31:0], acc_error
rgf_regs        rgf_apb_bridge   irq_level enabled interrupt pending, synchronized into pclk by the bridge
rgf_regs        rgf_in_packer    accept    the job still expects input tiles
rgf_in_packer   rgf_regs         tile_in   strobe: a whole input tile is in next I
rgf_in_packer   rgf_regs         framing   strobe: TLAST error seen
rgf_out_packer  rgf_regs         tile_out  strobe: last beat of an output tile sent
rgf_regs        rgf_sequencer    tbl_rd_*  pass[1:0] and word[3:0] in, data[31:0] out (combinational)
rgf_in_packer   rgf_buffers      inw_*     valid, word[9:0] (index n), data[127:0]: write next I
rgf_in_packer   rgf_sequencer    next_full next I holds a whole tile that the sequencer has not taken
rgf_sequencer   rgf_in_packer    swap      strobe: next I becomes current I, the other buffer is free
rgf_writer      rgf_out_packer   out_start strobe: the last pass-4 result of a frame tile is written
rgf_out_packer  rgf_buffers      orq_*     valid, word[9:0]: read GB; data[127:0] two cycles later
rgf_out_packer  rgf_sequencer    gb_busy   the output packer still has GB words to read
=============== ================ ========= =================================================================

The sequencer starts a frame tile when ``next_full`` is 1, issuing ``swap``
one cycle before its first pass-1 read. It does not start pass 2 while
``gb_busy`` is 1.

Size and tile count
-------------------

The first estimate was 22,000 cells a tile and 17,000 for the top's own
logic, about 370,000 placed cells in all. The measured counts are standard
cells without taps and fill. The top's own count leaves out the tiles and
SRAMs, and the whole design counts the tile sixteen times.

======================== ========= ======= ========
level                    synthesis routed  estimate
======================== ========= ======= ========
``rgf_tile``             15,491    17,138  22,000
``rgf_top``, own cells   25,964    33,771  17,000
whole design, 16 tiles   273,820   307,979 370,000
======================== ========= ======= ========

The synthesis counts are those that sign-off read from the synthesized
netlists of the current RTL. They were recorded by the sign-off runs of run
records "Tile: clock tree, routing and the first full sign-off" and "Top:
timing ECO on the routed database", the second with the tile run again. The
first synthesis had given 14,851 and 24,640 (run record "Cell counts and the
tile count"), before the tile's wake register (DR15) and the table bus through
the slices (DR16). The routed counts come from the final netlists of the same
two runs, the top's from ``make cells-share``. They were measured on the
present outline and will change when it is reduced. From synthesis to routing
the tile grows by 11% and the top by 30%, mostly in buffers from timing
repair, the clock trees and hold repair. The scan chains of the routed design
hold 38,686 flops, 1,961 in each tile and 7,310 in the top.

The tile is smaller than estimated because its products stay in carry-save
form and its two dividers are radix-4 loops. The top is larger. At its
first synthesis the network slices and alignment registers already held
about 3,600 flops, and the register block 1,232 table flops and two 40-word
read selects. The SRAM inputs and the long wires of the band add buffers.
The whole design comes to 83% of the estimate.

``TILES`` is set to the count that brings the whole design nearest the
estimate, within the accepted range of 12 to 16, and the alignment serves
only 16 and 12 (DR4). Twelve tiles would give about 239,000 cells (twelve
routed tiles and the top as it is, which slightly overstates the top), so
``TILES`` stays at its maximum of 16. That also keeps the throughput. At 16
tiles the workload takes 6,064 cycles a frame tile, within the 6,120 that
10 frames/s at 64 MP allow. At 12 tiles ``make bench-tiles12`` takes 8,067,
or about 7.7 frames/s at 1.1 GHz. Nothing was added to reach the estimate.

RTL freeze
----------

The RTL in ``rtl/`` is frozen as of commit ``f9ea8e3``. Its last changes came
from the first clock trees and routes of both levels: the tile's wake level
(DR15) and the table bus through the network slices (DR16). A later change
to ``rtl/`` needs a reason from a report, a review finding or a failing test,
and is listed in this section with that reason.

================ ==================================================================
commit           change and reason
================ ==================================================================
``d9b92d7``      The APB bridge's response words lose their reset and load only with
                 ``acc_done``. A read in flight when ``rst_n`` fell could be answered
                 OKAY with cleared data (bench run ``reset_clk`` fails without it).
================ ==================================================================
