Rolling-guidance detail filter: interface
=========================================

Ports
-----

=================== ===== === ===== ==============================================
port                width dir clock meaning
=================== ===== === ===== ==============================================
clk                 1     in        engine clock, 909 ps
rst_n               1     in        engine reset, active low, asynchronous to clk
pclk                1     in        APB clock, 10 ns
presetn             1     in        APB reset, active low, asynchronous to pclk
s_axis_tdata        64    in  clk   four input pixels, leftmost in 15:0
s_axis_tvalid       1     in  clk
s_axis_tlast        1     in  clk   last beat of a frame tile (beat 1444)
s_axis_tready       1     out clk
m_axis_tdata        64    out clk   four base-layer pixels, leftmost in 15:0
m_axis_tvalid       1     out clk
m_axis_tlast        1     out clk   last beat of a frame tile (beat 900)
m_axis_tready       1     in  clk
apb_paddr           12    in  pclk  byte address, bits 1:0 ignored
apb_psel            1     in  pclk
apb_penable         1     in  pclk
apb_pwrite          1     in  pclk
apb_pwdata          32    in  pclk
apb_prdata          32    out pclk
apb_pready          1     out pclk
apb_pslverr         1     out pclk
irq                 1     out pclk  level, high while an enabled interrupt is pending
scan_en             1     in        scan shift enable (0 in func)
test_mode           1     in        forces every clock gate open (0 in func)
scan_in             112   in        scan chain inputs: 6 per tile, then 16 of the top. Chains are stitched only in the laid-out build (TILES = 16)
scan_out            112   out       scan chain outputs, same order
=================== ===== === ===== ==============================================

The scan ports carry data only in shift mode. In functional operation each
``scan_out`` shows the last flop of its chain, and the SoC must not read it,
since its setup to the port is not timed in that mode.

Streams
-------

An input frame tile is 76 rows of 76 pixels in raster order, four pixels a
beat, 19 beats a row, 1,444 beats in all. An output frame tile is the 60x60
base layer, 15 beats a row, 900 beats in all. Both use the AXI4-Stream
handshake, and a beat moves at a clk edge where TVALID and TREADY are both 1.

A typical job runs as follows. Software loads the four pass tables, writes the
number of frame tiles to JOB_TILES, enables DONE in INT_ENABLE and writes START.
The tile fetcher then sends the input tiles back to back, the engine returns one
output tile per input tile in the same order, and ``irq`` rises when the last
output beat of the job has been sent. Software clears DONE and may start the
next job.

APB accesses
------------

Every access is carried from ``pclk`` into ``clk`` and back by a four-phase
request and acknowledge through two-flop synchronizers, and it is therefore
answered with wait states. With ``clk`` at 909 ps and ``pclk`` at 10 ns an
access takes these numbers of pclk cycles, counting the setup phase:

.. list-table::
   :header-rows: 1
   :widths: 60 10

   * - access
     - cycles
   * - any access, read or write, single or back to back
     - 6
   * - access refused by the bridge around a reset
     - 2 to 4
   * - access in flight when ``rst_n`` falls alone
     - 4 to 6

The request to the engine side rises at the pclk edge after the one that
samples the setup phase.
Back to back, the bridge also waits for the previous acknowledge to fall, which
takes the same time, so back-to-back accesses are no slower. A refusal for an
unmapped address or a busy engine comes from the register block and takes the
full 6 cycles.

Registers
---------

Addresses are byte offsets on the APB. Accesses to other addresses complete
with PSLVERR, read data 0, and no effect. Every writable register and every
status field resets to 0.

====== ============ ===== ===================================================
offset name         type  fields
====== ============ ===== ===================================================
0x000  CTRL         W     bit 0 START: starts a job; reads return 0
0x004  STATUS       R     bit 0 BUSY; bits 31:16 frame tiles sent in this job
0x008  INT_STATUS   R/W1C bit 0 DONE, bit 1 FRAMING (input TLAST error)
0x00C  INT_ENABLE   R/W   bits 1:0, enable of the matching INT_STATUS bit
0x010  JOB_TILES    R/W   bits 15:0, frame tiles in the next job
0x014  INFO         R     bits 7:0 TILES, bits 15:8 version (1)
0x100  PASS_TABLE   R/W   pass p word k at ``0x100 + 0x40*p + 4*k``, p 0..3, k 0..9
====== ============ ===== ===================================================

Bits not listed read as 0 and ignore writes. In word 1 of each pass table only
bits 19:0 are stored (the shift and two spatial weights), so bits 31:20 read as
0. Words 10 to 15 of each pass table are unmapped. The word layout is given in
the specification, section "Pass table layout".

A job processes JOB_TILES frame tiles back to back. It accepts that many input
tiles on the input stream and sends that many output tiles. BUSY is 1 from
START until the last output beat of the job has been sent, and DONE is then
set.
A START with JOB_TILES = 0 sets DONE at once. STATUS bits 31:16 count the
output tiles sent since the last START and keep their value after the job ends.
A write to CTRL with bit 0 clear has no effect.

While BUSY is 1, writes to CTRL, JOB_TILES and PASS_TABLE complete with
PSLVERR and have no effect. Writes to INT_STATUS and INT_ENABLE are always
accepted. A write to STATUS or INFO completes with PSLVERR. Reads of every
mapped register, the pass tables included, are accepted at any time.

``irq`` is high while ``INT_STATUS & INT_ENABLE`` is not zero.

Requests that meet
------------------

Two requests meet when they reach one register, buffer or port in the same
clk cycle, or when their order decides what is seen. On the engine side each
APB access is carried out in one clk cycle, its access cycle, which begins at
the third clk edge after the request rises. A read returns the values of that
cycle, and a write takes effect at the edge that ends it. A request that rises
within the setup window of a clk edge may be taken one edge later, so a
testbench that aims at one cycle keeps the request away from clk edges.

The events that an access can meet are timed from the stream ports:

* BUSY falls, STATUS counts the last tile and DONE is set, all at the first
  clk edge after the job's last output beat transfers.
* FRAMING is set at the first clk edge after the input beat with the TLAST
  error transfers.
* An input tile is counted toward JOB_TILES at the second clk edge after its
  last beat transfers, one edge later than an output tile.

An access whose access cycle begins at the edge where the job's last output
beat transfers thus meets the end of the job. The table gives every meeting
with its outcome and the bench run or assertion that checks it. Bench runs
are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - case
     - outcome
     - check
   * - Write to CTRL, JOB_TILES or PASS_TABLE while BUSY is 1
     - PSLVERR after a full access, and no effect. A refused START leaves the
       running job its length and its counts.
     - ``registers``
   * - START or a write to JOB_TILES or PASS_TABLE whose access cycle begins
       at the edge where the job's last output beat transfers
     - Refused as above, because BUSY is still 1 in that cycle. A write whose
       access cycle begins one edge later is accepted.
     - ``cases`` (START and JOB_TILES at that edge, JOB_TILES one edge later)
   * - STATUS read whose access cycle begins at that edge
     - BUSY 1 and the count before the last tile. One edge later, BUSY 0 and
       the full count.
     - ``cases``
   * - INT_STATUS write-1-to-clear in the cycle that sets the same bit (DONE
       or FRAMING)
     - The new event wins, so the bit stays set and no event is lost. A clear
       in the cycle after the event clears it.
     - ``cases`` (DONE in and after the cycle), ``tlast`` (FRAMING one cycle
       before, in and after it)
   * - INT_ENABLE write while an event is pending
     - Accepted, and ``irq`` follows within 3 pclk cycles.
     - ``registers``
   * - Last input tile of a job counted in the same cycle as an output tile
       (the input beat one edge before the output beat)
     - Both are counted. The job takes exactly JOB_TILES input tiles and ends
       with its last output tile.
     - ``backpressure`` (both seeds)
   * - START in the first pclk cycle after ``rst_n`` or ``presetn`` rises
     - PSLVERR and no effect, so no job starts.
     - ``reset_start`` (START after each reset alone); ``reset_clk``,
       ``reset_apb`` and ``reset_random`` for other registers
   * - START whose request is still up when the engine side leaves reset
     - Never carried out, because the engine side takes only a request that
       rises after its reset has ended.
     - ``reset_start`` (each reset in each pclk cycle of a START write)
   * - Access while ``rst_n`` is low and ``pclk`` runs
     - PSLVERR and no effect, answered by the bridge in 2 to 4 cycles by the
       rule in "Resets".
     - ``reset_clk`` passes (setup phases at the first and second pclk edge
       after falls early in a pclk cycle, and at the first three after a fall
       just before a pclk edge)
   * - Access while ``presetn`` is low
     - PREADY and ``irq`` are 0 from the second pclk edge after the fall. The
       access waits and then completes with PSLVERR and no effect.
     - ``reset_apb``
   * - Access in flight when ``rst_n`` falls
     - The order is free, and the response is OKAY or PSLVERR. It is never
       carried out after the reset, and the reset clears what it wrote. A
       read answered OKAY returns the value of its access cycle.
     - ``reset_clk`` (reads of INFO and JOB_TILES with the fall in 0.5 ns
       steps across the access), ``reset_start``
   * - Access in flight when ``presetn`` falls
     - The order is free. It may or may not take effect, whatever its
       response.
     - ``reset_start``
   * - Stream beat at the first or second clk edge after ``rst_n`` falls
     - It transfers normally. No beat transfers from the third edge on.
     - monitors in every run; ``reset_clk``, ``reset_random``
   * - APB table write and a table load into the tiles
     - They cannot meet, because table writes are refused while BUSY and the
       tables are loaded into the tiles only during a job.
     - ``registers``
   * - Table word loaded into one copy of a tile's table while rows of the
       other copy are in the tile
     - Order free. Each row uses the copy that its pass tag picks. A copy is
       refilled only after its last row has left the tap-weight stage, and a
       pass starts only with its table loaded.
     - table-write assertions in ``rgf_tile``, ``start_after_load`` in
       ``rgf_sequencer``; ``workload``
   * - Rows of pass 4 of one frame tile and pass 1 of the next in the tiles
       at once
     - Each row and result keeps its pass tag, and results are written in
       order to their own buffer.
     - ``pass_in_step`` in ``rgf_writer``; ``workload``
   * - Input packer filling next I while the passes read current I
     - They cannot meet, because they are different buffers that swap only
       when next I is full. ``s_axis_tready`` stays 0 from the last beat of a
       tile until the engine takes it.
     - ``single_access`` in ``rgf_buffers``; ``workload`` (one TREADY rise
       per tile)
   * - Output packer and pass 4 on GB
     - The packer starts after the last pass-4 write of its frame tile, and
       pass 2 of the next frame tile does not start until the packer has
       issued its last GB read.
     - ``single_access``; ``workload``, ``backpressure`` (output held off for
       4,000 cycles)
   * - A pass that reads a guidance buffer and the previous pass's writes to it
     - The pass starts only after the last write.
     - ``single_access``; every bit-exact run
   * - Tile wake and a row or table word
     - They cannot meet, because the wake rises three cycles before the first
       table word reaches the tiles and falls only when every tile is empty.
     - ``strobe_while_asleep`` and ``asleep_with_work`` in ``rgf_tile``
   * - TLAST before beat 1,444
     - The partial tile is discarded, FRAMING is set, and the next beat is
       beat 0.
     - ``tlast`` (TLAST on beats 1, 700 and 1,443)
   * - Beat 1,444 without TLAST, or a late TLAST
     - The tile is kept and FRAMING is set once. Beats up to and including
       the next TLAST are taken and discarded without setting FRAMING again,
       also after the job has taken all its tiles.
     - ``tlast``
   * - ``rst_n`` alone in the middle of an input tile
     - The rest of the tile ends early, so it is discarded with FRAMING. A
       reset between two tiles sets no FRAMING.
     - ``reset_clk``
   * - Output TLAST
     - On beat 900 of every output tile. After ``rst_n`` alone in the middle
       of an output tile, the next TLAST comes more than 900 beats after the
       previous one.
     - every run; ``reset_clk``

The pass tables stay fixed for a whole job, because writes to them are
refused while BUSY. The tile keeps two copies of the table and picks one per
window row by the pass tag, as the specification describes in "Pass table
layout". The sequencer fills the idle copy during the previous pass, which
lets a job use four different tables with no pause between passes.

Each SRAM macro takes at most one access per clk cycle. Every buffer has one
owner at a time:

=========== =========================== ==========================================
buffer      reads                       writes
=========== =========================== ==========================================
next I      none                        input packer, one word per two input beats
current I   passes 1 to 4               none
GA          passes 2 and 4              passes 1 and 3
GB          pass 3, output packer       passes 2 and 4
=========== =========================== ==========================================

The two input buffers swap roles only when next I holds a whole tile and the
sequencer takes it, at the earliest one cycle after the input packer's last
write request. A pass that reads a guidance buffer starts only after the
previous pass's last write to it, and the output packer and pass 4 are kept
apart on GB as given in the table above. Every request reaches its macro at
the same latency, so requests issued in different cycles never meet.

Input tiles and TLAST
---------------------

The input packer counts beats. A beat with TLAST before beat 1,444 ends the
tile early. The partial tile is discarded, FRAMING is set, and the next beat is
beat 0 of a new tile. When beat 1,444 arrives without TLAST, the tile is kept,
FRAMING is set, and every following beat up to and including the next one with
TLAST is accepted and discarded. This lets the engine find the start of the
next tile after a reset of the engine alone in the middle of a tile.

A TLAST that comes late is thus treated as a missing TLAST on beat 1,444
followed by discarded beats. A tile that ends early sets FRAMING once, and so
does a tile whose TLAST is missing, however many beats are discarded.

``s_axis_tready`` is 1 only while a job is running, the job still expects
input tiles and the next-input buffer is free, or while beats are being
discarded. Beats are discarded even after the job has taken all its tiles.
A discarded partial tile does not count toward JOB_TILES, so the job waits
for a further whole tile. Only ``rst_n`` ends a job early.

Input back-pressure comes from the next-input buffer. After the last beat of a
tile, ``s_axis_tready`` stays 0 until the engine takes that tile as its current
input, which happens when it starts pass 1 of it. In sustained operation this
is once every frame tile time (about 6,120 cycles at 16 tiles), and the fetcher
sends the 1,444 beats of the next tile in between. The fetcher may drop TVALID
between any two beats. With the output held off, at most four input tiles are
taken and not yet fully sent.

Output tiles
------------

The output packer sends each base layer as 900 beats with TLAST on the last
one. It sends one beat a cycle while ``m_axis_tready`` stays 1, and any pattern
of ``m_axis_tready`` is accepted. TVALID, TDATA and TLAST stay unchanged while a
beat waits. A receiver that holds the stream off for long delays the engine,
which does not start pass 2 of the next frame tile until the packer has read
all of GB (at full rate this takes about 900 cycles).

After ``rst_n`` alone in the middle of an output tile, the rest of that tile is
never sent. The next tile's TLAST then arrives more than 900 beats after the
previous TLAST, which the receiving stage recognizes as a tile cut short. It
keeps only the last 900 beats before that TLAST.

Resets
------

Both resets are synchronized in their own clock, on assertion and on release,
through two flops. A reset must be held low for at least 4 pclk cycles (40 ns).
That covers the two synchronizer flops of either domain, and it gives the APB
side time to see the engine side go down and withdraw a pending request before
the engine side comes out of reset.

The handshake outputs (``s_axis_tready``, ``m_axis_tvalid``, ``apb_pready``)
are each a flop of their own domain ANDed with the synchronized reset, and
``apb_pslverr`` and ``apb_prdata`` come from flops, so none of them changes
between clock edges. A transfer completes normally at the first and second
edge of its clock after its reset pin falls, and no transfer completes from
the third edge on.

``rst_n`` alone
  A stream transfer completes normally at the first and second clk edges after
  ``rst_n`` falls. From the third edge no stream transfer completes, and
  ``s_axis_tready`` and ``m_axis_tvalid`` are 0 until a new job is started. The
  job is abandoned and every clk-domain register returns to its reset value,
  including the pass tables, JOB_TILES, INT_ENABLE and INT_STATUS. Software
  reloads the tables after such a reset. The input tile that was cut is
  resynchronized by the TLAST rules above, so the first input tile after the
  reset sets FRAMING unless the reset fell exactly between two tiles.

``presetn`` alone
  The APB side returns to idle, and ``irq`` and ``apb_pready`` are 0 from the
  second pclk edge after ``presetn`` falls until the reset ends. An access
  waits during the reset and completes with PSLVERR at the fourth pclk edge
  after ``presetn`` rises, and ``irq`` follows the interrupt level from that
  edge on. The engine and its registers keep running. An access whose setup
  phase began before ``presetn`` fell may or may not take effect, whatever
  its response. One whose setup phase begins after the fall never takes
  effect.

APB accesses around a reset
  An access whose setup phase begins while either reset pin is low, or
  at the first pclk edge after either reset pin rises, completes with
  PSLVERR and has no effect. An access that starts 8 or more pclk cycles
  after both resets have risen completes normally. Between these, either
  outcome is allowed. An access whose setup phase begins at the second pclk
  edge after ``rst_n`` rises already completes normally when the third clk
  edge after the rise comes before the first pclk edge after it. At the
  nominal clocks that holds whenever ``rst_n`` rises more than three clk
  cycles (2.73 ns) before a pclk edge. An access that is in flight when
  ``rst_n`` falls completes with OKAY or PSLVERR. It is never carried out
  after the reset ends, and if the engine side carried it out before the
  reset, the reset clears what it wrote.

The bridge itself refuses every access while it sees the engine side in reset
or not yet alive after it, as given above. The engine side goes into
reset at the third clk edge after ``rst_n`` falls. The bridge sees this only
through a two-flop synchronizer on pclk, so it takes on an access set up
before the reset has come through and refuses it one or two cycles later.
Counting the setup phase, such a refusal takes these numbers of pclk cycles:

.. list-table::
   :header-rows: 1
   :widths: 60 10

   * - setup phase begins at
     - cycles
   * - the second pclk edge after the engine side goes into reset, or any
       later one, including those after ``rst_n`` rises
     - 2
   * - the first pclk edge after the engine side goes into reset
     - 3
   * - the last pclk edge before the engine side goes into reset, if that edge
       comes after ``rst_n`` falls
     - 4

The table holds once the bridge has seen the engine side alive, up to 3 pclk
cycles after ``rst_n`` rises. Before that, every access is refused in 2
cycles.

The engine side thus goes into reset two to three clk cycles after ``rst_n``
falls, depending on the phase of clk. When ``rst_n`` falls more than three clk
cycles (2.73 ns) before a pclk edge, an access whose setup phase begins at that
edge takes 3 cycles, and one that begins at any later edge takes 2. When
``rst_n`` falls less than two clk cycles (1.82 ns) before a pclk edge, accesses
whose setup phase begins at that edge and at the next take 4 and 3 cycles, and
later ones take 2. In between, the phase of clk decides which of the two
applies. An access refused in 3 or 4 cycles still has no effect, because its
request rises, if at all, only while the engine side is in reset and falls
again before the engine side leaves it.

``irq`` follows the clk-domain interrupt level through a two-flop
synchronizer, so it rises or falls 1 to 3 pclk cycles after the event.
