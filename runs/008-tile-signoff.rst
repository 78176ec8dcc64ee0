Tile: clock tree, routing and the first full sign-off
=====================================================

The tile went from synthesis to GDS and its per-corner views twice, then
through the whole of ``signoff run signoff/rgf_tile.toml``. The second pass
signed it off. Both passes ran ``make tile-views`` on six threads, about 21
minutes each, most of it in detailed routing.

What changed before the first pass
----------------------------------

Two RTL changes came from the trial tree (run records "Tile: trial clock
tree on the placed tile" and "Tile: port budgets of the root clock gate").
The root gate is now enabled only by ``win_wake`` through a register of the
free clock, which the sequencer raises when it leaves idle and lowers once
the job is written. A first tree then showed the second-level gates of the
input and table registers clocked 180 ps ahead of the registers, with 3 ps
left on ``win_valid`` to ``u_input_gate``::

    545.4  907.3 ^ input external delay
            1005.6   data arrival time      (u_input_gate.u_icg/ENA)
            1008.5   data required time
               2.9   slack (MET)

so those registers now hold by their D inputs behind the root gate, and no
port drives a gate enable. The own clock script places the root gate under
the clock pin as an ``ICGx4`` LVT cell, makes every other gate an ``ICGx2``
LVT cell and estimates clock wires on M5. The stock ``ICGx1`` RVT root gate
had given 81 ps and a 150 ps slew on its output.

First pass
----------

Routing closed with no DRC marker and no antenna, and the final report gave
a worst slack of +7.8 ps. Sign-off failed three checks::

    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 6 ports meet logic with no buffer or pad between: scan_out[0], ...
    FAIL  gatesim      0 of 24 items passed
            fail synth/test=workload: fails from seed2, ones: %Error: rgf_sequencer.sv:339:
            Assertion failed in rgf_top_tb.dut.u_sequencer.start_after_load
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for rgf_tile

The chain stitching connected each chain's last ``QN`` straight to its
``scan_out`` port. Both levels' stitching now puts a buffer at the chain's
last pin. The gate simulations start from random and all-ones states, and
every design assertion fired at time 0, before the power-on reset had acted.
The bench now switches the assertions off until that reset is over. A
planted fault in the wake level still fires its assertion afterwards. The
record was written with ``--record`` on the second pass.

Second pass
-----------

::

    SIGNOFF PASS rgf_tile: 26 passed; not applicable: frozen, macros, antenna,
    rebuilt, levels, goals, faults, record

=========================== ============== ==============
figure                      first pass     second pass
=========================== ============== ==============
verdict                     FAIL (3)       PASS
setup slack, func SS        +9.2 ps        +27.4 ps
hold slack, FF              +7.6 ps        +6.3 ps
setup slack, shift SS       --             +3.67 ns
placed cells                17,185         17,138
utilization                 55.2%          55.7%
IR drop                     --             0.44% (3.1 mV)
power, workload             7.06 mW        7.03 mW
register insertion, SS      253-304 ps     256-303 ps
clock skew (sign-off)       --             49 ps
port skew (sign-off)        --             27 ps
clock slew                  --             24 ps
coverage, lines / branches  --             100% / 100%
mutants, all / control      --             100% / 80%
=========================== ============== ==============

The insertion figures come from ``make tile-clock-report``, the rest from
sign-off's report. Sign-off's DRC ran on 36 of the die's 50 windows, and left
10,296 markers in 14 rules that stock blocks break too unjudged, as it does
for every ASAP7 block. Its IR drop feeds the grid at the tile's M6 pin
shapes; the flow's own report, which feeds it differently, read 14.7 mV, and
is not the sign-off figure.

After the pass the views were written again with propagated clocks (run
record "Top: first clock tree and global route"); the layout did not change.

Not checked here
----------------

The tile's flat timing inside the top, and the share of SLVT cells and gated
flops over the whole design, are the project's own checks and are recorded
with the top.
