# glasswort_fec

glasswort_fec is the DVB-S forward error correction back end of a satellite
set-top receiver: a soft-output Viterbi decoder for the punctured K=7 code
(rates 1/2 to 7/8), sync search, a 12-branch convolutional deinterleaver and a
reliability-ranked RS(204,188) errors-and-erasures decoder with up to five
trials, followed by the derandomizer and an 8-bit transport-stream output.
It is one flat block on IHP SG13G2 at 133 MHz with seven kit SRAMs, handed
to chip integration as a partition.

![routed block of release 1.1: survivor banks on the south edge, the reliability and deinterleaver memories on the north edge, the codeword memory on the east edge; Metal2 and Metal4 in green, Metal3 and Metal5 in orange](runs/release_1.1.png)

The block is **signed off and released as 1.1 at commit b4b4a3a**. Release 1.1
adds CTRL.MARK_ERRORS (bit 11), which sets the transport_error_indicator of
every packet that leaves with ts_error (doc/interface.rst). It was made as a
functional ECO on the signed database of release 1.0: the frozen RTL, bench,
model and cases stay as release 1.0 and their change is one patch,
`eco/tei.patch`; the ECO stage `flow/tei.tcl` adds 44 cells to release
1.0's database, moves none and reroutes only the nets it touches; and
`signoff/glasswort_fec_tei.toml` signs it off with the same locked limits and
a table of what must stay frozen. In a clean checkout of b4b4a3a,
`make -j2 signoff` rebuilt release 1.0 (final netlist and Liberty views
byte-identical to run release_1.0's), signed it off, applied the ECO and
signed that off, both SIGNOFF PASS; `signoff run --release` then passed on
both configurations (run release_1.1), with the ECO's record committed
as 3a2f4fa. Commit 4ce7380 restructured the ECO stage's scripts after the
release without changing their result: `make tei` then gave a netlist, DEF
and SPEF files byte-identical to run release_1.1's. No pending list
remains.

Release 1.0 (commit eb34324, run release_1.0) is the same block without the
field. The RTL was frozen at commit edd6d35 and is locked at release 1.0.
Commit b6c8a24 changed `rtl/registers.v` for a failing test (the
synchronizer skew bench's registers run: presetn two dec_clk edges after a
CTRL write stopped the decoder); release 1.0 is of that RTL, release 1.1
of that RTL with `eco/tei.patch`. The outline
is fixed: a 2,055.84 x 1,583.82 um die (1.298:1) around a 2,040.48 x
1,568.70 um core, sized at the freeze from the 1,034,665 um2 of cells after
scan replacement and the 437,806 um2 of macros at 46 % starting
utilization; the netlist of b6c8a24 fills it at 46.03 %.

## Targets and results

Figures are sign-off's, from the release run of each configuration (run
release_1.1 for release 1.1, in a clean checkout of b4b4a3a; run release_1.0
for release 1.0, commit eb34324), unless the run column says otherwise. The
release 1.0 figures of run release_1.1 equal run release_1.0's. Slacks are
over the func and shift modes.

| target | specification | release 1.0 | release 1.1 | run |
|---|---|---|---|---|
| setup, slow corner | dec_clk 133 MHz (7.518 ns) | WNS +0.386 ns (func), +19.045 ns (shift), TNS 0 | +0.387 ns (func), +19.044 ns (shift), TNS 0 | release_1.1 |
| setup, typical and fast | no violation | +1.898 ns, +2.452 ns (func) | +1.728 ns, +2.301 ns (func) | release_1.1 |
| hold, slow, typical, fast | no violation | +0.121, +0.096, +0.027 ns | +0.121, +0.096, +0.027 ns (func; shift within 0.001 ns) | release_1.1 |
| symbols dropped | 0 in every run | 0 | 0 | bench |
| sustained run (45 Msym/s, rate 7/8) | at most 50,000 cycles | 48,163 cycles | 48,163 cycles | bench workload |
| five-trial codewords in that run | at least 1 | 1 | 1 | bench workload |
| peak throughput | 1.000 decoded bit per cycle | 1.000 | 1.000 | bench peak |
| coverage | 90 % of lines and branches | 99.8 %, 99.3 % | 99.8 %, 99.3 % | release_1.1 |
| mutants | 26 of 30, and 14 of 20 in control logic | 30 of 30, 18 of 20 | 29 of 30, 18 of 20 | release_1.1 |
| outline | 1.3:1, 46 % starting utilization | 2,055.84 x 1,583.82 um die (3,256,081 um2), 46.03 % | the same (frozen) | release_1.1 |
| cells | about 33,000 (estimate) | 81,835 placed (66,556 at synthesis), 1,204,464 um2 | 81,879 placed (66,474 in the reference synthesis), 1,205,081 um2 | release_1.1 |
| insertion delay, skew | at most 2.7 ns, 0.6 ns | 2.542 ns, 0.346 ns (flow's extraction); 2.588 ns, 0.348 ns (views' SPEF); sign-off 2.259 ns, 0.332 ns | 2.542 ns, 0.351 ns; 2.588 ns, 0.354 ns; sign-off 2.258 ns, 0.337 ns | release_1.1, own clock report |
| static IR drop | at most 3 % per rail | 0.842 mV (0.070 %) | 0.843 mV (0.070 %) | release_1.1 |
| power, workload run | none stated | 69.6 mW at the typical corner | 69.6 mW (clock 22.9, macros 12.7, leakage 0.017) | release_1.1 |
| DRC, LVS | no violation | DRC 0, LVS clean, router markers 0 | DRC 0, LVS clean, router markers 0 | release_1.1 (`make signoff` ran the kit's extra rules) |
| antennas | no violation | 0 nets | 0 nets | release_1.1 |
| routing layers | signals on Metal2 to Metal5, supply on TopMetal1, nothing on TopMetal2 | 0 um off those layers | 0 um off those layers | release_1.1 |

The ECO's own targets, goals of `signoff/glasswort_fec_tei.toml` (run
release_1.1):

| figure | goal | measured |
|---|---|---|
| cells moved, removed | 0 | 0, 0 |
| cells added | at most 50 | 40 (the stage adds 44, four of them diodes) |
| nets rerouted | at most 170 | 154 (the stage routed 168: 89 nets whose pins changed and 79 that ran over the new cells' pins) |
| frozen: ports, pins, pin order, outline, placement, clock tree | kept | kept, the four new registers excepted as added clock sinks |

Nothing of the specification is open. Weaknesses that sign-off does not
judge, each in the records named: the ECO stage has no electrical repair
(it reads the extracted routes and reports slew, capacitance and fanout,
and sign-off's electrical check passed), and release 1.0's own ECO stage
(`flow/eco.tcl`) still repairs on a plain detailed route in a new session,
which must not be used again on a routed database (runs signoff_m7 and
tei_route_trial); fast-corner hold has 0.027 ns to spare; release 1.0's
views are of the func mode only with VDD and VSS as signal pins, which
release 1.1's views correct (doc/integration.rst).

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
| `eco/` | release 1.1: the patch to the frozen sources, the logic of the difference, the ECO's design file and make rules |
| `signoff/` | the sign-off configurations of releases 1.0 and 1.1, their locked limits and the feed points |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | the table of runs and a record of each |

## Tools

The project needs the installed `signoff` command, which is its sign-off,
together with OpenROAD and OpenROAD-flow-scripts, Yosys, Verilator, Icarus
Verilog, KLayout, `patch` and Python 3 with NumPy. The views of release 1.1
also need liberty-parser (`python3 -m pip install liberty-parser==0.0.29`),
which `scripts/liberty_fix.py` imports. The IHP SG13G2 kit is read from
`$PDK_ROOT`.

## Use

```
make cases          # regenerate tests/cases from the model
make bench          # signoff run --only lock,design,bench
make place          # synthesis, floorplan, scan replacement, grid, placement
make check-floorplan
make signoff        # release 1.0 and then the ECO of release 1.1, each with its views, own checks and sign-off
make tei-src        # the frozen sources with eco/tei.patch applied, in build/tei/src
make tei            # the ECO stage on release 1.0's database (build/tei/flow/tei.odb)
make tei-views-check
```

The test command, which CI runs through `.ci/run`, is `make ci`: the sign-off
checks lock, design, bench, coverage and mutants of release 1.0 and then of
release 1.1 (on the patched copy of the sources), then the flow through
placement, the floorplan check and `signoff run --early` on the placed
database: 14 minutes 31 seconds in all from a clean checkout of 3af2231
with an empty HOME on a 15-core machine (47 passed, 0 failed).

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

For release 1.1, `make` also runs the ECO after release 1.0's ECO stage:
`tei-src` (the patched sources), the reference synthesis, `tei` (the ECO
stage, `flow/tei.tcl`), its GDS, `tei-views` (`flow/tei_views.tcl`), the same
own checks on the ECO's database and views (`tei-checks`), and `signoff run`
on `signoff/glasswort_fec_tei.toml`. From a clean checkout of b4b4a3a,
`make -j2 signoff SIGNOFF_ARGS="--record -j 6"` (run release_1.1) took 106
minutes on a 15-core machine: 52 minutes to release 1.0's database, then
both branches side by side, the ECO stage 7.5 minutes, its GDS, views and
own checks 7, release 1.0's sign-off 42 and the ECO's 39. The release runs
after it took 16.3 (release 1.0) and 17.8 minutes (release 1.1), side by side; at a release of this size
sign-off leaves out the kit's extra DRC rules, which the runs inside `make
signoff` ran. Release 1.0 alone (`make signoff-1.0`, run release_1.0) took
92.0 minutes as one `make`.
The flow's parasitics follow the kit's corners (capacitance 1.12
and 0.88 times nominal at the slow and fast corners), so its timing reads as sign-off's.
Stages are redone when an input's content changes, not its date. A stage's
script must not be edited while that stage runs, because OpenROAD reads its
script as it goes.
