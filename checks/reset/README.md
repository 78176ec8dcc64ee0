# Four-state reset simulation

Icarus starts every variable at X, so a flop that no reset reaches keeps its X
and shows it at the ports. We simulate the RTL of `rgf_top`, with the
testbench models of the clock gate and the SRAM, from time zero with `rst_n`
and `presetn` low for 40 ns, the minimum length given in "Rolling-guidance
detail filter: interface", section "Resets". `clk` runs at 909 ps and `pclk`
at 10 ns from the start. Every other input is held at 0, except
`m_axis_tready`, which is 1.

After release each domain gets three edges of its own clock, one more than
its two-flop reset synchronizer needs. From then on the control outputs are
sampled at every falling edge of their clock until 40 pclk cycles after
release, and any unknown or floating bit fails the run.

| port | sampled | note |
|---|---|---|
| `s_axis_tready`, `m_axis_tvalid`, `m_axis_tlast` | every clk cycle | |
| `apb_pready`, `apb_pslverr`, `irq` | every pclk cycle | |
| `scan_out` | every clk cycle | a constant in the RTL, see below |
| `apb_prdata` | at the STATUS read | defined only with PREADY |
| `m_axis_tdata` | not checked | defined only with TVALID, which stays 0 without a job |

Eight pclk cycles after release the testbench reads STATUS, because the
interface requires an access that starts that late to complete normally. The
read must finish within 20 pclk cycles, with PSLVERR low and no unknown bit in
PRDATA. A PSLVERR would make the data check empty, so it fails the run as
well.

The interface gives `scan_out` no value in functional mode. In the RTL it is
tied to 0 until the chains are stitched in the netlist, and here the check
only confirms that tie. In the netlist each bit is the output of a chain's
last flop, which may be a datapath flop without reset, and no port rule covers
it.

The tile is also run alone, with its synchronous `rst_n` low for 40 ns and
`pix_valid` and `scan_out` sampled for 200 clk cycles after release. An RTL
assertion that fires in either run fails it.

## Targets

| target | does |
|---|---|
| `reset-x` | both runs on `rtl/` (CI, about 2 s) |
| `reset-x-fails` | the same on a copy of the RTL in which the output packer's `out_valid_q` has lost its reset, and passes only when `m_axis_tvalid` is reported unknown (CI) |

Results go to `build/checks_reset/`. On the current RTL every figure is 0 and
the STATUS read takes 6 pclk cycles. In the planted fault `m_axis_tvalid` is
unknown in all 432 samples.
