# Flat timing across the hierarchy

The top's sign-off times each of the sixteen `rgf_tile` copies through the
tile's Liberty view, so it sees neither the paths inside the tiles nor the
real clock arrival at their registers. This check links the final netlists of
both levels into one design, with every copy `g_tile[t].u_tile` as a module,
and times it in OpenSTA as sign-off times the top. The top's SPEF is read
once and the tile's SPEF once for each copy (`read_spef -path`).

Each mode and corner runs in its own session, two at a time:

| mode  | SDC                              | check | corner | Liberty                       |
|-------|----------------------------------|-------|--------|-------------------------------|
| func  | `flow/rgf_top/rgf_top.sdc`       | setup | SS     | flow's slow list, SRAM typical |
| func  | `flow/rgf_top/rgf_top.sdc`       | hold  | FF     | flow's fast list, SRAM typical |
| shift | `flow/rgf_top/rgf_top_shift.sdc` | setup | SS     | flow's slow list, SRAM typical |
| shift | `flow/rgf_top/rgf_top_shift.sdc` | hold  | FF     | flow's fast list, SRAM typical |

The cell lists are the flow's `SLOW_LIB_FILES` and `FAST_LIB_FILES` of the
tile, which hold the LVT, RVT and SLVT libraries. The SRAM has a typical view
only, and the SDCs derate it by 10% in place of 5%.

## Settings taken from sign-off

A session sets `SIGNOFF_MODE`, `SIGNOFF_CORNER` and `SIGNOFF_ROLE` as sign-off
does, and the functional SDC then holds `scan_en` and `test_mode` at 0. It
sources the SDC from the project's root with `::clock_tree_built` set,
propagates every clock, and turns on on-chip variation, recovery and removal
checks and clock-gating checks. The SPEFs are read before the SDC, so that
`at_mean_arrival` sees the wires, and again after it, because a `set_load`
after the first read reaches no net whose model was already reduced.

The ASAP7 clock gate's falling arc from `CLK` to `GCLK` carries the condition
`(ENA) + (!ENA * SE)`. When `SE` is held at 1 in shift mode, OpenSTA takes the
condition as disabling the default arc, and no rising edge passes the gate. We
therefore read copies of the SEQ libraries without that condition, as sign-off
does, so the registers behind the gates are timed in shift mode too.

Two things differ from the top's sign-off. The mean clock arrival that the
port budgets count from is taken over every register of the flat design, tile
registers included, so it can name another reference register than sign-off
does. And only setup at SS and hold at FF are timed. Pulse width, slew,
capacitance and the typical corner are left to sign-off.

## Results and limits

Every figure is printed as `CHECK name figure limit PASS|FAIL`, and the script
exits non-zero on any FAIL.

| figure, per mode and corner      | limit | meaning                                                  |
|----------------------------------|-------|----------------------------------------------------------|
| `setup_slack_ps`, `hold_slack_ps` | >= 0  | worst slack of the session's check                       |
| `setup_tns_ps`, `hold_tns_ps`     | >= 0  | total negative slack                                     |
| `unconstrained_endpoints`        | 0     | from `check_setup -unconstrained_endpoints`              |
| `tile_copies`                    | 16    | `rgf_tile` instances linked as modules                   |
| `floating_tile_inputs`           | 0     | tile input pins with no net in the top                   |
| `unannotated_drivers`            | 0     | drivers with loads that no SPEF annotates, fully or in part |

A `NOTE` line counts the violating endpoints inside the tiles and in the top,
since the first are the ones that the top's sign-off cannot see.

A driver with no load (the unused `apb_paddr[1:0]`) is counted apart, since
there is no wire to extract. With `--ideal-clocks`, drivers of clock nets are
counted apart as well. A `PATH` line names the worst path's start and end, and
a `COMPARE` line sets the worst slack beside the top's own sign-off figure
(`setup_slack_MODE_CORNER_ns` or `hold_slack_MODE_CORNER_ns` in its
`report.json`). A missing input file, a session that fails or runs out of
time, or a report that cannot be read ends the run with
`CHECK flat_timing unmeasured - FAIL` and the reason.

Reports of each session are kept in its folder under `build/checks_flat/`:
`setup.rpt` or `hold.rpt` with the ten worst paths, `tile_violations.rpt`
with every violating endpoint inside a tile, `annotation.rpt`,
`unconstrained.rpt` and `sta.log`.

## Running

    make flat-timing                     # sign-off's netlists and SPEFs
    make flat-timing FLAT_FROM=orfs      # the flow's 6_final.v and 6_final.spef
    make flat-timing-fails               # passes only if both bad inputs fail

`FLAT_TILE_RUN` and `FLAT_TOP_RUN` name the sign-off folders
(`build/signoff/full-tile` and `build/signoff/full-top` by default), and
`FLAT_SIGNOFF_REPORT` the top's report to compare with. An empty
`FLAT_SIGNOFF_REPORT` leaves the comparison out, which the output says.

The failure target runs the script once with a tile SPEF that does not exist
and once with a tile SPEF cut after its first 200 nets. The first must stop on
the missing file and the second on unannotated drivers.

Before routing, `make flat-placed-views` writes netlists and
placement-estimated SPEFs of both placed databases (`FLAT_VIEW_STAGE=4_cts`
takes the clock-tree databases instead), and `FLAT_FROM=placed` times them,
with ideal clocks at placement. Such figures are estimates, because no wire
is extracted yet, and at placement there is no clock tree either.
