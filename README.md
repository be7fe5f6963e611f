# glasswort_fec

glasswort_fec is the DVB-S forward error correction back end of a satellite
set-top receiver: a soft-output Viterbi decoder for the punctured K=7 code
(rates 1/2 to 7/8), sync search, a 12-branch convolutional deinterleaver and a
reliability-ranked RS(204,188) errors-and-erasures decoder with up to five
trials, followed by the derandomizer and an 8-bit transport-stream output.
It is one flat block on IHP SG13G2 at 133 MHz with seven kit SRAMs, handed
to chip integration as a partition.

![routed block](runs/signoff_d12.png)

The block is **not signed off**. The whole sign-off run on the routed
database and its GDS (run signoff_d12) ended SIGNOFF FAIL, and every item
that failed in it is now listed in `signoff/pending`. What is left is hold at the fast
corner, SRAM pin capacitance and slew, antenna ratios on 12 nets, and two
TopMetal1 shorts with eight TopMetal1 spacing markers among survivor nets.
The ECO stage that repairs them (`make eco`) is scripted, but its runs on
this database had not finished when the run was made. The block is flat, so
sign-off's timing is its flat timing.

The RTL is frozen at commit edd6d35. Later RTL changes need a reason from a
report, a review or a failing test. The outline is fixed with it: a
2,055.84 x 1,583.82 um die (1.298:1) around a 2,040.48 x 1,568.70 um core,
sized from the 1,034,665 um2 of cells after scan replacement and the
437,806 um2 of macros at 46 % starting utilization.

## Targets and results

Figures are sign-off's from run signoff_d12 unless the run column says
otherwise. Slacks are over the func and shift modes.

| target | specification | measured | run, commit |
|---|---|---|---|
| setup, slow corner | dec_clk 133 MHz (7.518 ns) | WNS +0.056 ns, TNS 0 | signoff_d12, 5a4b354 |
| setup, typical and fast | no violation | +1.854 ns, +2.443 ns | signoff_d12, 5a4b354 |
| hold, slow, typical, fast | no violation | +0.193 ns, +0.012 ns, -0.065 ns, TNS -0.147 ns (missed, pending) | signoff_d12, 5a4b354 |
| symbols dropped | 0 in every run | 0 | bench, signoff_d12 |
| sustained run (45 Msym/s, rate 7/8) | at most 50,000 cycles | 48,163 cycles | bench workload, signoff_d12 |
| five-trial codewords in that run | at least 1 | 1 | bench workload, signoff_d12 |
| peak throughput | 1.000 decoded bit per cycle | 1.000 | bench peak, signoff_d12 |
| coverage | 90 % of lines and branches | passes | signoff_d12 |
| mutants | 26 of 30, and 14 of 20 in control logic | 29 of 30, 17 of 20 | signoff_d12 |
| outline | 1.3:1, 46 % starting utilization | 2,055.84 x 1,583.82 um die (3,256,081 um2), 46.00 % | signoff_d12, 5a4b354 |
| cells | about 33,000 (estimate) | 81,115 placed (66,540 at synthesis) | signoff_d12 |
| insertion delay, skew | at most 2.7 ns, 0.6 ns | 2.454 ns, 0.461 ns (own script, flow extraction) | signoff_d12 |
| static IR drop | at most 3 % per rail | 0.07 % (VDD), 0.06 % (VSS), with the chip straps of doc/integration.rst | signoff_d12 |
| power, workload run | none stated | 68.8 mW at the typical corner | signoff_d12 |
| DRC, LVS | no violation | 4 (TM1.b, pending) DRC, LVS 2 shorts (pending) | signoff_d12 |
| routing layers | Metal2 to Metal5 and TopMetal1, nothing on TopMetal2 | 8,544 um on TopMetal1, 0 on TopMetal2 | signoff_d12 |

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | the Verilog, one module per file; `glasswort_fec.v` is the top |
| `tb/` | the self-checking top-level bench, `glasswort_fec_tb.sv` |
| `model/` | the bit-exact Python model and the case generator |
| `tests/cases/` | stimulus and expected output written by `model/make_cases.py` |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | ORFS synthesis settings and our own OpenROAD stages |
| `scripts/` | the project's own checks and helpers |
| `signoff/` | the sign-off configuration, its locked limits, the feed points and the pending list |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | the table of runs and a record of each |

## Tools

The project needs the installed `signoff` command, which is its sign-off,
together with OpenROAD and OpenROAD-flow-scripts, Yosys, Verilator, Icarus
Verilog, KLayout and Python 3 with NumPy. The IHP SG13G2 kit is read from
`$PDK_ROOT`.

## Use

```
make cases          # regenerate tests/cases from the model
make bench          # signoff run --only lock,design,bench
make place          # synthesis, floorplan, scan replacement, grid, placement
make check-floorplan
make signoff        # every stage to the final GDS, the hand-off views, the own checks, the whole sign-off
```

The test command, which CI runs through `.ci/run`, is `make ci`: the sign-off
checks lock, design, bench, coverage and mutants (about 7 minutes), then the
flow through placement, the floorplan check and `signoff run --early` on the
placed database (about 13 minutes from a clean checkout).

`make signoff` runs, after placement, `stitch cts route fill final gds`, then
`views` (GDS, abstract LEF, Liberty for the slow, typical and fast corners,
each written in a session of its own, netlist, SPEF and both SDC files, in
`build/flow/views/`), the own checks and `signoff run`. The own checks cover
what sign-off does not measure: `layout-check` (utilization, outline, macro
placement and halos, pin sides, supply pins and the layers of every wire),
`clock-report` (insertion delay and skew of dec_clk over every register and
SRAM clock pin, slow corner, the flow's extraction), `scan-flush` (a pattern
through each of the eight chains of the final netlist) and `reset-x-check`
(a four-state Icarus simulation of the final netlist in which no control
output may be unknown after reset). Each has been seen to fail on a bad
input. `make signoff` has not been timed from a clean checkout. In run
signoff_d12 the detailed route took 112 minutes on 8 threads and the
sign-off run 100 minutes with 6 jobs, most of it in the KLayout deck.

Stages are redone when an input's content changes, not its date. `make eco`
is the ECO stage on the final database (repair at the slow, typical and fast
corners, reroute of the touched nets and of what the route stage left).
