Top: SRAM pins and the slice strips
===================================

The first global route of run record "Top: clock nets split, chains by clock
leaf" had 184 of its 205 horizontal overflows after five iterations in the
band's south strip between x = 260 and 340 um, under the G0 and G1 pairs, and
the incremental routes after repair detoured nets from there. This run looked
for the cause in that database and tried one change of the floorplan at
placement.

Reading the database
--------------------

Horizontal guides that cross a vertical line in the south strip (y = 93.7 to
101.7 um, M2, M4 and M6), counted from the route guides of the global-route
stage, with each net classed by its source and its loads through buffers:

============================== ===== ===== ===== ===== ===== =====
crossing at x (um)             240   260   280   300   320   340
============================== ===== ===== ===== ===== ===== =====
all                            374   361   457   401   350   358
alignment logic to slices      140   102   160   122   125   129
other logic                    53    62    151   101   53    78
scan_in to the tiles           22    24    24    20    17    13
tile results to the writer     11    16    15    21    29    17
============================== ===== ===== ===== ===== ===== =====

The north strip carries about as much at the same lines (274 to 460), so the
demand alone does not explain why the south strip overflows. Cell density
there is 40 to 65% in 20 x 4 um bins, as in the north strip, and the M8
straps cross both strips alike. Neither the stream ports (the output stream's
pins are at x = 379 to 403 um) nor the top's modules sit there unevenly: the
output packer lies mostly in the G1 and G2 pair channels and the east end.

The SRAM's pins are one difference. They are spread along the macro's 84 um
pin edge with the read data in the lower half (``rd_out`` from y = 0 to
about 42 um of the macro), the write data in the upper half and the address
and clock at the top. With every macro upright in R0 or MY, all twelve read
ports face the south strip, and the alignment's read registers and the
output packer's reads of GB gather there, while the north strip only sees
write data.

Trial: G pairs turned over
--------------------------

In a separate build folder, from the same synthesis, the G pairs were placed
turned over (R180 in place of MY, MX in place of R0), so that their read data
leave at the north end while the I pairs' still leave at the south end. The
pin edges still face the pair channel. The placed top was then routed
globally with ``make top-congestion`` (no repair), as was the placed top of
run 014:

=================================== ============ ==================
placed top, global route            run 014      G pairs turned over
=================================== ============ ==================
extra iterations to clear overflow  14           9
overflow at the end                 0            0
wirelength                          759,075 um   723,172 um
setup WNS, SS (ideal clocks)        -269.3 ps    -91.2 ps
setup TNS                           -16,010 ps   -4,013 ps
hold WNS, FF (ideal clocks)         -30.5 ps     -30.6 ps
central cut, M6 over the SRAM edge  825 (63%)    892 (68%)
=================================== ============ ==================

The change is not in the flow yet. It needs the floorplan check's expected
orientations, doc/floorplan.rst and a full rebuild of the top from the
floorplan, which did not fit in this run. What was not measured: the
overflow map of the trial (the router writes its report only when overflow
remains), the south strip's guides in the trial, and anything after global
route.
