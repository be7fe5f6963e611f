# glasswort_fec

glasswort_fec is the DVB-S forward error correction back end of a satellite
set-top receiver: a soft-output Viterbi decoder for the punctured K=7 code
(rates 1/2 to 7/8), sync search, a 12-branch convolutional deinterleaver and a
reliability-ranked RS(204,188) errors-and-erasures decoder with up to five
trials, followed by the derandomizer and an 8-bit transport-stream output.
It is one flat block on IHP SG13G2 at 133 MHz with seven kit SRAMs, handed
to chip integration as a partition.

![routed block: survivor banks on the south edge, the reliability and deinterleaver memories on the north edge, the codeword memory on the east edge; Metal2 and Metal4 in green, Metal3 and Metal5 in orange](runs/signoff_m8.png)

The block is **signed off and released as 1.0 at commit eb34324**: in a
clean checkout of eb34324, `make signoff` ended SIGNOFF PASS (29 passed),
and `signoff run signoff/glasswort_fec.toml --release` on the same build
(run release_1.0) ended SIGNOFF PASS with 30 checks passed and frozen,
rebuilt, levels and faults not applicable; its record check agreed with
`runs/signoff.csv`, the file of run signoff_m8 (commit ac24465), within
2 %. The signed view is the ECO stage's database, which on this layout
had nothing to repair, and the project's own checks passed on it. No
pending list remains.

The RTL was frozen at commit edd6d35. Commit b6c8a24 changes
`rtl/registers.v` for a failing test (the synchronizer skew bench's
registers run: presetn two dec_clk edges after a CTRL write stopped the
decoder); runs signoff_m8 and release_1.0 are of that RTL. The outline is
fixed: a 2,055.84 x 1,583.82 um die (1.298:1) around a 2,040.48 x 1,568.70 um core,
sized at the freeze from the 1,034,665 um2 of cells after scan replacement
and the 437,806 um2 of macros at 46 % starting utilization; the netlist of
b6c8a24 fills it at 46.03 %.

## Targets and results

Figures are sign-off's from the release run release_1.0 (commit eb34324,
ECO view) unless the run column says otherwise; every one of them equals
run signoff_m8's. Slacks are over the func and shift modes.

| target | specification | measured | run, commit |
|---|---|---|---|
| setup, slow corner | dec_clk 133 MHz (7.518 ns) | WNS +0.386 ns (func), +19.045 ns (shift), TNS 0 | release_1.0, eb34324 |
| setup, typical and fast | no violation | typical +1.898 ns, fast +2.452 ns (func) | release_1.0, eb34324 |
| hold, slow, typical, fast | no violation | slow +0.121 ns, typical +0.096 ns, fast +0.027 ns (func; shift within 0.001 ns) | release_1.0, eb34324 |
| symbols dropped | 0 in every run | 0 | bench, release_1.0 |
| sustained run (45 Msym/s, rate 7/8) | at most 50,000 cycles | 48,163 cycles | bench workload, release_1.0 |
| five-trial codewords in that run | at least 1 | 1 | bench workload, release_1.0 |
| peak throughput | 1.000 decoded bit per cycle | 1.000 | bench peak, release_1.0 |
| coverage | 90 % of lines and branches | 99.8 %, 99.3 % | release_1.0 |
| mutants | 26 of 30, and 14 of 20 in control logic | 30 of 30, 18 of 20 | release_1.0 |
| outline | 1.3:1, 46 % starting utilization | 2,055.84 x 1,583.82 um die (3,256,081 um2), 46.03 % | release_1.0, eb34324 |
| cells | about 33,000 (estimate) | 81,835 placed (66,556 at synthesis), cell area 1,204,464 um2, 51.3 % | release_1.0 |
| insertion delay, skew | at most 2.7 ns, 0.6 ns | 2.542 ns, 0.346 ns on the flow's extraction; 2.588 ns, 0.348 ns on the views' slow SPEF (own script); sign-off's clock latency 2.259 ns, skew 0.332 ns | release_1.0 |
| static IR drop | at most 3 % per rail | 0.842 mV (0.070 %), worse rail, with the chip straps of doc/integration.rst | release_1.0 |
| power, workload run | none stated | 69.6 mW at the typical corner (clock 22.8, macros 12.7, leakage 0.017) | release_1.0 |
| DRC, LVS | no violation | DRC 0 (density not checked; the kit's extra rules run by `make signoff`, not by the release run), LVS clean, router markers 0 | release_1.0 |
| antennas | no violation | 0 nets | release_1.0 |
| routing layers | signals on Metal2 to Metal5, supply on TopMetal1, nothing on TopMetal2 | 0 um of signal wire on TopMetal1 or TopMetal2 | release_1.0 |

Nothing of the specification is open. Weaknesses that sign-off does not
judge, each in the records named: the ECO stage repairs setup and hold only,
because its electrical repair would run on wire-load models, and a detailed
route that it starts in a new session left 289 double-width clock nets open
without a reported violation (run signoff_m7), so a layout that needs an
ECO edit must be checked for that again; fast-corner hold has 0.027 ns to
spare; the views are of the func mode only and their Liberty gives VDD and
VSS as signal pins (doc/integration.rst).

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
| `signoff/` | the sign-off configuration, its locked limits and the feed points |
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
checks lock, design, bench, coverage and mutants, then the flow through
placement, the floorplan check and `signoff run --early` on the placed
database: 8 minutes 50 seconds in all from a clean checkout of f3baff6 with
an empty HOME on a 15-core machine.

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

From a clean checkout of eb34324, `make signoff SIGNOFF_ARGS="-j 6"`
(run release_1.0) took 92.0 minutes on a 15-core machine with nothing else
running, as one `make`: 50.1 minutes to the ECO stage's database (route
37.9 of them), 5.1 for the GDS, views, own checks and picture, and 36.8
for `signoff run` with 6 jobs, most of it in the KLayout deck. The release
run after it took 18.8 minutes, since at a release of this size sign-off
leaves out the kit's extra DRC rules (the run inside `make signoff` ran
them). The flow's parasitics follow the kit's corners (capacitance 1.12
and 0.88 times nominal at the slow and fast corners), so its timing reads as sign-off's.
Stages are redone when an input's content changes, not its date. A stage's
script must not be edited while that stage runs, because OpenROAD reads its
script as it goes.
