# glasswort_fec

glasswort_fec is the DVB-S forward error correction back end of a satellite
set-top receiver: a soft-output Viterbi decoder for the punctured K=7 code
(rates 1/2 to 7/8), sync search, a 12-branch convolutional deinterleaver and a
reliability-ranked RS(204,188) errors-and-erasures decoder with up to five
trials, followed by the derandomizer and an 8-bit transport-stream output.
It is one flat block on IHP SG13G2 at 133 MHz with seven kit SRAMs, handed
to chip integration as a partition.

![routed block](runs/signoff_m5.png)

The block is **not signed off**. The last whole sign-off run (run signoff_m5,
from a clean checkout of commit 802abaf through the final stage's database,
with the ECO script of d871f7c and the view variable of 3a38318 taken in
during the run) ended SIGNOFF OPEN: 27 checks passed, among them setup and hold at every
corner in both modes, routing, DRC, LVS and IR drop, and only antenna and
electrical stayed open. What stays open, each in `signoff/pending`:

- Slew and capacitance on survivor SRAM inputs (A_DIN[49] of banks 0 and 2
  at 0.851 ns against 0.595, three hold buffers at up to 330.9 fF against
  300). The route stage's antenna repair loads these nets after its
  electrical repair.
- Antenna ratios on 8 nets, worst 224.1 against 200 (bm[10] on Metal4), left
  after the route stage's detailed route for the ECO stage.
- dec_clk skew 0.611 ns against 0.6 (own clock report, flow's extraction;
  0.622 ns on the views' slow SPEF).
- The ECO stage has written no database in three attempts. Its detailed
  route, started in a new session on the routed database, takes every net
  again even with no edit (2,021 markers after one iteration, run eco_m5),
  and was stopped for time, so the signed view is the final stage's.

The RTL was frozen at commit edd6d35, and run signoff_m5 is of that RTL.
Commit b6c8a24 changes `rtl/registers.v` for a failing test (the synchronizer
skew bench's registers run: presetn two dec_clk edges after a CTRL write
stopped the decoder); the bench, coverage and mutants pass on it (run
bench_m103 and CI), but no layout has been built from it yet. The outline is
fixed: a 2,055.84 x 1,583.82 um die (1.298:1) around a 2,040.48 x 1,568.70 um
core, sized from the 1,034,665 um2 of cells after scan replacement and the
437,806 um2 of macros at 46 % starting utilization.

## Targets and results

Figures are sign-off's from run signoff_m5 (commit 802abaf, final view)
unless the run column says otherwise. Slacks are over the func and shift
modes.

| target | specification | measured | run, commit |
|---|---|---|---|
| setup, slow corner | dec_clk 133 MHz (7.518 ns) | WNS +0.147 ns (func), +18.943 ns (shift), TNS 0 | signoff_m5, 802abaf |
| setup, typical and fast | no violation | typical +1.581 ns, fast +2.198 ns (func) | signoff_m5, 802abaf |
| hold, slow, typical, fast | no violation | slow +0.241 ns, typical +0.149 ns, fast +0.041 ns (func; shift within 0.001 ns) | signoff_m5, 802abaf |
| symbols dropped | 0 in every run | 0 | bench, signoff_m5 |
| sustained run (45 Msym/s, rate 7/8) | at most 50,000 cycles | 48,163 cycles | bench workload, signoff_m5 |
| five-trial codewords in that run | at least 1 | 1 | bench workload, signoff_m5 |
| peak throughput | 1.000 decoded bit per cycle | 1.000 | bench peak, signoff_m5 |
| coverage | 90 % of lines and branches | 99.8 %, 99.3 % | signoff_m5; the same on 4893e2b (run bench_m103) |
| mutants | 26 of 30, and 14 of 20 in control logic | 29 of 30, 17 of 20; 30 of 30 and 18 of 20 on 4893e2b (run bench_m103) | signoff_m5 |
| outline | 1.3:1, 46 % starting utilization | 2,055.84 x 1,583.82 um die (3,256,081 um2), 46.00 % | signoff_m5, 802abaf |
| cells | about 33,000 (estimate) | 81,859 placed (66,511 at synthesis), cell area 1,206,019 um2, 51.4 % | signoff_m5 |
| insertion delay, skew | at most 2.7 ns, 0.6 ns | 2.597 ns, 0.611 ns (missed, pending) on the flow's extraction; 2.649 ns, 0.622 ns on the views' slow SPEF (own script); sign-off's clock skew 0.592 ns | signoff_m5 |
| static IR drop | at most 3 % per rail | 1.04 mV (0.09 %), worse rail, with the chip straps of doc/integration.rst | signoff_m5 |
| power, workload run | none stated | 69.6 mW at the typical corner (clock 22.9, macros 12.7, leakage 0.017) | signoff_m5 |
| DRC, LVS | no violation | DRC 0 (density not checked), LVS clean, router markers 0 | signoff_m5 |
| antennas | no violation | 8 nets, worst ratio 224.1 against 200 (missed, pending) | signoff_m5 |
| routing layers | signals on Metal2 to Metal5, supply on TopMetal1, nothing on TopMetal2 | 0 um of signal wire on TopMetal1 or TopMetal2 | signoff_m5 |

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | the Verilog, one module per file; `glasswort_fec.v` is the top |
| `tb/` | the self-checking top-level bench, `glasswort_fec_tb.sv`, its synchronizer skew wrapper and its notes |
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

`make signoff` runs, after placement, `stitch cts route fill final eco`,
then `views` (GDS, abstract LEF, Liberty for the slow, typical and fast
corners, each written in a session of its own, netlist, a SPEF for each
corner and both SDC files, in `build/flow/views/`), the own checks and
`signoff run`. `SIGNOFF_VIEW` names the database that sign-off reads (`eco`
by default, `final` for the route stage's database) and `SIGNOFF_ARGS`
passes options such as `--record`. The own checks cover what sign-off does
not measure: `layout-check` (utilization, outline, macro placement and
halos, pin sides, supply pins and the layers of every wire), `clock-report`
(insertion delay and skew of dec_clk over every register and SRAM clock
pin at the slow corner, on the flow's extraction and on the views' slow
SPEF), `scan-flush` (a pattern through each of the eight chains of the
final netlist), `reset-x-check` (a four-state Icarus simulation of the
final netlist in which no control output may be unknown after reset) and
`views-check` (the abstract, the netlist and the three Liberty models read
back into a small top level, see `doc/integration.rst`). Each has been seen
to fail on a bad input.

From a clean checkout, run signoff_m5 took 86 minutes to the final stage's
database, 14 minutes for the GDS, views and own checks and 83 minutes for
`signoff run` with 6 jobs, most of it in the KLayout deck; the ECO stage's
two attempts took another 60 minutes and wrote nothing. In that run make
stopped at the clock report's skew miss, and the remaining own checks and
`signoff run` were started by hand in the same checkout. The flow's
parasitics follow the kit's corners (capacitance 1.12 and 0.88 times
nominal at the slow and fast corners), so its timing reads as sign-off's.
Stages are redone when an input's content changes, not its date. A stage's
script must not be edited while that stage runs, because OpenROAD reads its
script as it goes.
