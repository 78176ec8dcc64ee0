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
scan_in             106   in        scan chain inputs: 6 per tile, then 10 of the top
scan_out            106   out       scan chain outputs, same order
=================== ===== === ===== ==============================================

Streams
-------

An input frame tile is 76 rows of 76 pixels in raster order, four pixels a
beat, 19 beats a row, 1,444 beats in all. An output frame tile is the 60x60
base layer, 15 beats a row, 900 beats in all. Both use the AXI4-Stream
handshake: a beat moves at a clk edge where TVALID and TREADY are both 1.

Registers
---------

Addresses are byte offsets on the APB. Accesses to other addresses complete
with PSLVERR, read data 0, and no effect.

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

A job processes JOB_TILES frame tiles back to back: it accepts that many input
tiles on the input stream and sends that many output tiles. BUSY is 1 from
START until the last output beat of the job has been sent; DONE is then set.
A START with JOB_TILES = 0 sets DONE at once.

While BUSY is 1, writes to CTRL, JOB_TILES and PASS_TABLE complete with
PSLVERR and have no effect. Writes to INT_STATUS and INT_ENABLE are always
accepted. A write to STATUS or INFO completes with PSLVERR.

Input tiles and TLAST
---------------------

The input packer counts beats. A beat with TLAST before beat 1,444 ends the
tile early: the partial tile is discarded, FRAMING is set, and the next beat is
beat 0 of a new tile. When beat 1,444 arrives without TLAST, the tile is kept,
FRAMING is set, and every following beat up to and including the next one with
TLAST is accepted and discarded. This lets the engine find the start of the
next tile after a reset of the engine alone in the middle of a tile.

``s_axis_tready`` is 1 only while a job is running, the job still expects
input tiles and the next-input buffer is free, or while beats are being
discarded.

Output tiles
------------

The output packer sends each base layer as 900 beats with TLAST on the last
one. After ``rst_n`` alone in the middle of an output tile, the rest of that
tile is never sent. The next tile's TLAST then arrives more than 900 beats after
the previous TLAST, which the receiving stage recognizes as a tile cut short; it
keeps only the last 900 beats before that TLAST.

Resets
------

Both resets are synchronized in their own clock, on assertion and on release,
through two flops. A reset must be held low for at least 4 pclk cycles (40 ns).
The handshake outputs (``s_axis_tready``, ``m_axis_tvalid``, ``apb_pready``,
``apb_pslverr``) are driven from flops of their own domain and are forced to 0
(``apb_pslverr`` to 1 during an access) by the synchronized reset, so they never
change between clock edges.

``rst_n`` alone
  A stream transfer completes normally at the first and second clk edges after
  ``rst_n`` falls. From the third edge no stream transfer completes:
  ``s_axis_tready`` and ``m_axis_tvalid`` are 0 until a new job is started. The
  job is abandoned and every clk-domain register returns to its reset value,
  including the pass tables, JOB_TILES, INT_ENABLE and INT_STATUS. Software
  reloads the tables after such a reset.

``presetn`` alone
  The APB side returns to idle and ``irq`` is 0 while it is in reset. The
  engine and its registers keep running. An access in progress when
  ``presetn`` falls may or may not take effect.

APB accesses around a reset
  An access that starts while either domain is in reset, or in the first pclk
  cycle after either reset rises, completes with PSLVERR and has no effect.
  An access that starts 8 or more pclk cycles after both resets have risen
  completes normally. Between these, either outcome is allowed, and an access
  that completes with PSLVERR has no effect. An access that the clk side had
  already carried out when ``rst_n`` fell may complete with OKAY, and the reset
  then clears what it wrote.

``irq`` follows the clk-domain interrupt level through a two-flop
synchronizer, so it rises or falls 2 to 3 pclk cycles after the event.
