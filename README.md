# glasswort_fec

glasswort_fec is the DVB-S forward error correction back end of a satellite
set-top receiver: a soft-output Viterbi decoder for the punctured K=7 code
(rates 1/2 to 7/8), sync search, a 12-branch convolutional deinterleaver and a
reliability-ranked RS(204,188) errors-and-erasures decoder with up to five
trials, followed by the derandomizer and an 8-bit transport-stream output.
It is one flat block on IHP SG13G2 at 133 MHz with seven kit SRAMs, handed
to chip integration as a partition.

The block is **signed off and released as 1.4 at commit c65c94b**.
Release 1.4 repairs one function fault of release 1.3 (F6 in
`doc/design_review.rst`): a single codeword that a trial corrected wrongly
to 0xB8 in byte 0 set the group position of the good packets after it. A
group start now counts only once a second taken 0xB8 falls eight codewords
after it, and a byte 0 that disagrees with a known position clears it
without moving it, at the cost of 8 to 15 packets with ts_error after each
lock (`doc/specification.rst`, Output). The repair is one patch,
`eco/r14.patch`, on release 1.3's patched sources (RTL, model, bench and
cases), which make applies to a copy in `build/r14/src`. Release 1.4 is
laid out anew from its own synthesis with release 1.3's settings and stages
(`flow/r13`, by the make rules of `flow/release.mk`) and signed off by
`signoff/glasswort_fec_r14.toml` on release 1.1's locked limits. No ECO or
metal-change script was made for it.

![routed release 1.4: release 1.0's arrangement, survivor banks on the south edge, the reliability and deinterleaver memories on the north edge, the codeword memory on the east edge](runs/release_1.4.png)

Release 1.3 (commit d48805d, run release_1.3) repairs five function faults
of release 1.1 (table F1 to F5 in `doc/design_review.rst`): the puncture
walker's start PHASE, a 180 degree carrier slip while locked, the group
position taken from unprotected sync bytes, PACKETS at a stop on a packet's
last byte, and dec_rst_n while a snapshot answer crosses. The repairs are one patch, `eco/r13.patch`, on
release 1.1's patched sources (RTL, model, bench and cases), which make
applies to a copy in `build/r13/src`. Release 1.3 is laid out anew from its
own synthesis in release 1.0's outline (`flow/r13`: release 1.0's stage
scripts and settings with the compact derivative's placement, tie sharing,
transition limit and repair stages) and signed off by
`signoff/glasswort_fec_r13.toml` on release 1.1's locked limits. Releases
1.0 and 1.1 and the compact derivative of release 1.2 still carry these
faults, and release 1.3 carries F6; their sources, stages and sign-off
configurations stay as they were and `make` builds them as before.

Release 1.2 (commit 5e78ae8, run release_1.2) adds a derivative,
`glasswort_fec_compact`: release 1.1's function at 133 MHz in a die of
1,804.80 x 1,387.26 um (2,503,727 um2, 77 % of release 1.1's), implemented
anew from release 1.1's reference netlist at 60 % starting utilization,
with every other target of the requirements unchanged. Its stages are in
`flow/compact` and `signoff/glasswort_fec_compact.toml` signs it off with
its locked limits. In run release_1.2, `make -j3 signoff` in a clean
checkout rebuilt release 1.0's eco.v and eco.def and release 1.1's tei.v,
tei.def and SPEF files byte-identical to run release_1.1's.

Release 1.1 (commit b4b4a3a, run release_1.1) adds CTRL.MARK_ERRORS (bit
11), which sets the transport_error_indicator of every packet that leaves
with ts_error (doc/interface.rst). It was made as a functional ECO on the
signed database of release 1.0: the frozen RTL, bench, model and cases stay
as release 1.0 and their change is one patch, `eco/tei.patch`; the ECO
stage `flow/tei.tcl` adds 44 cells to release 1.0's database, moves none
and reroutes only the nets it touches; and `signoff/glasswort_fec_tei.toml`
signs it off with the same locked limits and a table of what must stay
frozen. Commit 4ce7380 restructured the ECO stage's scripts after that
release without changing their result.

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
release_1.4 for release 1.4, in a clean clone of c65c94b; run
release_1.3 for release 1.3, in a clean clone of d48805d; run
release_1.2 for the compact derivative, in a clean checkout; run
release_1.1 for release 1.1, in a clean checkout of b4b4a3a; run
release_1.0 for release 1.0, commit eb34324), unless the run column says
otherwise. Release 1.0's and 1.1's figures in run release_1.2 equal their
own release runs'. Slacks are over the func and shift modes.

| target | specification | release 1.0 | release 1.1 | release 1.2, compact | release 1.3 | release 1.4 | run |
|---|---|---|---|---|---|---|---|
| setup, slow corner | dec_clk 133 MHz (7.518 ns) | WNS +0.386 ns (func), +19.045 ns (shift), TNS 0 | +0.387 ns (func), +19.044 ns (shift), TNS 0 | +0.111 ns (func), +18.913 ns (shift), TNS 0 | +0.277 ns (func), +18.954 ns (shift), TNS 0 | +0.614 ns (func), +19.031 ns (shift), TNS 0 | release_1.1, release_1.2, release_1.3, release_1.4 |
| setup, typical and fast | no violation | +1.898 ns, +2.452 ns (func) | +1.728 ns, +2.301 ns (func) | +1.538 ns, +2.168 ns (func) | +1.507 ns, +2.192 ns (func) | +1.836 ns, +2.368 ns (func) | release_1.1, release_1.2, release_1.3, release_1.4 |
| hold, slow, typical, fast | no violation | +0.121, +0.096, +0.027 ns | +0.121, +0.096, +0.027 ns (func; shift within 0.001 ns) | +0.200, +0.111, +0.022 ns (func; shift within 0.001 ns) | +0.219, +0.116, +0.044 ns (func; shift within 0.001 ns) | +0.204, +0.107, +0.026 ns (func; shift within 0.001 ns) | release_1.1, release_1.2, release_1.3, release_1.4 |
| symbols dropped | 0 in every run | 0 | 0 | 0 | 0 | 0 | bench |
| sustained run (45 Msym/s, rate 7/8) | at most 50,000 cycles | 48,163 cycles | 48,163 cycles | 48,163 cycles (release 1.1's bench) | 48,163 cycles | 48,163 cycles | bench workload |
| five-trial codewords in that run | at least 1 | 1 | 1 | 1 | 1 | 1 | bench workload |
| peak throughput | 1.000 decoded bit per cycle | 1.000 | 1.000 | 1.000 | 1.000 | 1.000 | bench peak |
| coverage | 90 % of lines and branches | 99.8 %, 99.3 % | 99.8 %, 99.3 % | 99.8 %, 99.3 % | 99.8 %, 99.3 % | 99.8 %, 99.3 % | release_1.1, release_1.2, release_1.3, release_1.4 |
| mutants | 26 of 30, and 14 of 20 in control logic | 30 of 30, 18 of 20 | 29 of 30, 18 of 20 | 29 of 30, 18 of 20 | 29 of 30, 18 of 20 | 29 of 30, 18 of 20 | release_1.1, release_1.2, release_1.3, release_1.4 |
| outline | 1.3:1, 46 % starting utilization (1.0, 1.1); at most 2,510,000 um2 at 1.29 to 1.31 (compact) | 2,055.84 x 1,583.82 um die (3,256,081 um2), 46.03 % | the same (frozen) | 1,804.80 x 1,387.26 um die (2,503,727 um2, 1.301), 60.00 % by the sizing count, 58.12 % after tie sharing, 65.05 % placed at the end | release 1.0's die, 46.16 % by the sizing count, 44.69 % after tie sharing, 50.30 % placed at the end | release 1.0's die, 46.16 % by the sizing count, 44.69 % after tie sharing, 50.31 % placed at the end | release_1.1, release_1.2, release_1.3, release_1.4 |
| cells | about 33,000 (estimate) | 81,835 placed (66,556 at synthesis), 1,204,464 um2 | 81,879 placed (66,474 in the reference synthesis), 1,205,081 um2 | 75,723 placed (66,474 in the reference synthesis), 1,159,570 um2 | 76,555 placed (66,593 at synthesis), 1,172,349 um2 | 76,622 placed (66,674 at synthesis), 1,172,672 um2 | release_1.1, release_1.2, release_1.3, release_1.4 |
| insertion delay, skew | at most 2.7 ns, 0.6 ns | 2.542 ns, 0.346 ns (flow's extraction); 2.588 ns, 0.348 ns (views' SPEF); sign-off 2.259 ns, 0.332 ns | 2.542 ns, 0.351 ns; 2.588 ns, 0.354 ns; sign-off 2.258 ns, 0.337 ns | 2.506 ns, 0.391 ns (flow's extraction); 2.561 ns, 0.402 ns (views' SPEF); sign-off 2.202 ns, 0.383 ns | 2.538 ns, 0.355 ns (flow's extraction); 2.590 ns, 0.358 ns (views' SPEF); sign-off 2.257 ns, 0.340 ns | 2.542 ns, 0.370 ns (flow's extraction); 2.596 ns, 0.374 ns (views' SPEF); sign-off 2.235 ns, 0.356 ns | release_1.1, release_1.2, release_1.3, release_1.4, own clock report |
| static IR drop | at most 3 % per rail | 0.842 mV (0.070 %) | 0.843 mV (0.070 %) | 0.929 mV (0.077 %) | 1.10 mV (0.092 %) | 1.09 mV (0.091 %) | release_1.1, release_1.2, release_1.3, release_1.4 |
| power, workload run | none stated (1.0, 1.1); at most 69.64 mW (compact) | 69.6 mW at the typical corner | 69.6 mW (clock 22.9, macros 12.7, leakage 0.017) | 69.21 mW (clock 22.45, macros 12.68, leakage 0.017) | 69.78 mW (clock 23.0, macros 12.7, leakage 0.017) | 69.83 mW (clock 23.2, macros 12.6, leakage 0.017) | release_1.1, release_1.2, release_1.3, release_1.4 |
| DRC, LVS | no violation | DRC 0, LVS clean, router markers 0 | DRC 0, LVS clean, router markers 0 | DRC 0, LVS clean, router markers 0 | DRC 0, LVS clean, router markers 0 | DRC 0, LVS clean, router markers 0 | release_1.1, release_1.2, release_1.3, release_1.4 (`make signoff`, `make signoff-r13` and `make signoff-r14` ran the kit's extra rules) |
| antennas | no violation | 0 nets | 0 nets | 0 nets | 0 nets | 0 nets | release_1.1, release_1.2, release_1.3, release_1.4 |
| routing layers | signals on Metal2 to Metal5, supply on TopMetal1, nothing on TopMetal2 | 0 um off those layers | 0 um off those layers | 0 um off those layers | 0 um off those layers | 0 um off those layers | release_1.1, release_1.2, release_1.3, release_1.4 |

The ECO's own targets, goals of `signoff/glasswort_fec_tei.toml` (run
release_1.1):

| figure | goal | measured |
|---|---|---|
| cells moved, removed | 0 | 0, 0 |
| cells added | at most 50 | 40 (the stage adds 44, four of them diodes) |
| nets rerouted | at most 170 | 154 (the stage routed 168: 89 nets whose pins changed and 79 that ran over the new cells' pins) |
| frozen: ports, pins, pin order, outline, placement, clock tree | kept | kept, the four new registers excepted as added clock sinks |

The derivative's own targets, goals of its locked limits (run release_1.2),
and what its stages did:

| figure | goal | measured |
|---|---|---|
| die area | at most 2,510,000 um2 | 2,503,727 um2 |
| die aspect ratio | 1.29 to 1.31, long side east-west | 1.301 |
| power, typical corner, workload run | at most 69.64 mW (release 1.1) | 69.21 mW |
| tie cells | shared within 50 um up to fanout 8 | 7,454 before sharing, 1,115 after (46,006 um2 less) |
| trial global route, before the clock tree | no overflow | 0 overflow; Metal2 54.4 %, Metal3 52.1 % (run compact_trial) |
| global route of the route stage | no overflow | 0 overflow; Metal2 59.4 %, Metal3 59.5 % (run compact_m1) |
| repair on the routed database | routes only its nets, held-net method | 23 nets touched, 49 routed, every other net's wires unchanged (76,031 held); 6 cells added, 3 resized |
| shift hold on every chain link | no violation | +0.200, +0.111, +0.050 ns at the slow, typical and fast corners (own check) |

Nothing of the specification is open. Weaknesses that sign-off does not
judge, or that were found and left, each in the records named:

- Release 1.0's own ECO stage (`flow/eco.tcl`) still repairs on a plain
  detailed route in a new session, which must not be used again on a
  routed database (runs signoff_m7 and tei_route_trial); release 1.1's
  ECO stage has no electrical repair (sign-off's electrical check passed).
- Fast-corner hold has 0.027 ns to spare in releases 1.0 and 1.1, 0.022
  ns in the derivative, 0.044 ns in release 1.3 and 0.026 ns in release
  1.4; the derivative's power, 69.21 mW, is 0.43 mW (0.6 %) under its
  bound, and its dec_clk port skew at the slow corner is 0.209 ns against
  0.116 ns in release 1.1 (sign-off's limit 0.5 ns).
- In the derivative, 11 pins in `u_survivor` stay over the flow's own 1.0
  ns transition limit (under the kit's 2.5 ns and every library limit) on
  nets that cross the survivor bank rows; the repair stage reports them
  and does not repair them (run compact_m1). Release 1.4 has 11 such pins
  too, hold and placement buffers in `u_survivor` at up to 1.15 ns (run
  release_1.4).
- The derivative's stitching is release 1.0's, which keeps a
  synchronizer's first stage off a chain's end but not off a lockup latch;
  the derivative's repair stage swaps such a link on the routed database
  (run compact_m1). The router took the non-default rule off one clock
  tree net of the derivative to route without overflow (GRT-0273).
- The focused mutant draws made for release 1.1 left about 30 survivors
  in release 1.0's `registers.v` and `output_stage.v` (counter bits,
  snapshot copies without reset). The bench is locked, so they are listed
  here and not tested; sign-off's own draw leaves one survivor in releases
  1.1, 1.2, 1.3 and 1.4 (28, `u_apb_ready_sync.stage2` never reset, tb/README.rst).
- Release 1.0's views are of the func mode only with VDD and VSS as signal
  pins, which release 1.1's and the derivative's views correct
  (doc/integration.rst).
- Releases 1.0, 1.1 and the compact derivative carry the five faults that
  release 1.3 repairs (doc/design_review.rst, F1 to F5), and release 1.3
  carries F6, which release 1.4 repairs.
- In release 1.4 a codeword that a trial corrects wrongly can still leave
  without ts_error, as the specification allows; the packets after it leave
  right or with ts_error. After every lock 8 to 15 good packets of a clean
  stream leave with ts_error until the second taken codeword with 0xB8.
- The views of releases 1.3 and 1.4 keep the folder name `views_1.1` of
  release 1.1's view script, which is shared. Their make rules
  (`flow/release.mk`) and release 1.3's settings repeat parts of the
  derivative's, whose files are stamped inputs of release 1.2.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | the Verilog, one module per file; `glasswort_fec.v` is the top |
| `tb/` | the self-checking top-level bench, `glasswort_fec_tb.sv`, its synchronizer skew wrapper and its notes |
| `model/` | the bit-exact Python model and the case generator |
| `tests/cases/` | stimulus and expected output written by `model/make_cases.py` |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | ORFS synthesis settings and our own OpenROAD stages; `flow/compact/` holds the derivative's settings, floorplan check targets, make rules and stages (links to release 1.0's where a stage is the same); `flow/release.mk` holds the make rules of a release laid out anew from patched sources; `flow/r13/` holds release 1.3's settings and check targets, which release 1.4 also uses, and links to release 1.0's and the derivative's stages; `flow/r13/r13.mk` and `flow/r14/r14.mk` call the rules for each release |
| `scripts/` | the project's own checks and helpers |
| `eco/` | release 1.1: the patch to the frozen sources, the logic of the difference, the ECO's design file and make rules; releases 1.3 and 1.4: each one's patch on the patched sources of the release before it, and its design file |
| `signoff/` | the sign-off configurations of releases 1.0, 1.1, 1.3 and 1.4 and of the derivative, their locked limits and the feed points of each outline |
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
make signoff        # release 1.0, the ECO of release 1.1, the compact derivative and releases 1.3 and 1.4, each with its views, own checks and sign-off
make tei-src        # the frozen sources with eco/tei.patch applied, in build/tei/src
make tei            # the ECO stage on release 1.0's database (build/tei/flow/tei.odb)
make tei-views-check
make compact-place compact-check-floorplan   # the derivative through placement, and its floorplan check
make compact-trial  # trial global route of the derivative's placement, with congestion pictures
make compact-repair # the derivative through the repair on its routed database (build/compact/flow/repair.odb)
make compact-checks # the own checks on the derivative, shift hold on every chain link among them
make signoff-compact
make r13-src        # release 1.1's patched sources with eco/r13.patch applied, in build/r13/src
make r13-bench      # signoff run --only lock,design,bench on them
make r13-place r13-check-floorplan   # release 1.3 through placement, and its floorplan check
make r13-repair     # release 1.3 through the repair on its routed database (build/r13/flow/repair.odb)
make r13-checks     # the own checks on release 1.3
make signoff-r13
make r14-src        # release 1.3's patched sources with eco/r14.patch applied, in build/r14/src
make r14-bench      # signoff run --only lock,design,bench on them
make r14-place r14-check-floorplan   # release 1.4 through placement, and its floorplan check
make r14-repair     # release 1.4 through the repair on its routed database (build/r14/flow/repair.odb)
make r14-checks     # the own checks on release 1.4
make signoff-r14
```

The test command, which CI runs through `.ci/run`, is `make ci`: the sign-off
checks lock, design, bench, coverage and mutants of releases 1.0, 1.1 (on
the patched copy of the sources, which the derivative shares), 1.3 and 1.4,
and the flows of release 1.0, the derivative and release 1.4 through
placement, each with its floorplan check and `signoff run --early` on its
placed database. Release 1.3's placement runs the same stages as release
1.4's and is left out. `.ci/run` runs them in one `make -j7`, release 1.4's
placement first and the function checks at a lower priority (`CI_NICE`).
Each check writes its own folder under `build/signoff`. From a clean clone
of 8fc071b with an empty HOME on a 15-core machine, with nothing beside it,
it took 15 minutes 51 seconds (134 passed, 0 failed); 16 minutes 26
seconds at 8416779;
21 minutes 34 seconds at c65c94b, in two makes one after the other, and 20
minutes 23 seconds at 96e72e4, in one make without the lower priority.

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
For the compact derivative, `make` runs in `build/compact/flow` from a
copy of release 1.1's reference synthesis: `floorplan scan pdn` (release
1.0's scripts with the derivative's settings), `gplace` (global placement
and tie sharing) and `place` (repair and detailed placement), then
`stitch cts route fill final` (release 1.0's), `repair` (the repair on the
routed database, `flow/compact/repair.tcl`), its GDS, `compact-views`
(release 1.1's view script), `compact-checks` (layout check on the
derivative's targets, clock report on both extractions, scan flush, reset
check, views check in both modes and shift hold on every chain link,
`flow/compact/shift_hold.tcl`) and `signoff run` on
`signoff/glasswort_fec_compact.toml`. `FLOW_SETTINGS`, `CHECK_TARGETS` and
`POWER_SOURCES` choose the derivative's settings, floorplan check targets
and feed-point file for the scripts that both use; without them they are
release 1.0's. From a clean checkout (run release_1.2), `make -j3 signoff
SIGNOFF_ARGS="--record -j 6"` reached the derivative's SIGNOFF PASS in 126
minutes on a 15-core machine, its branch beside release 1.0's (derivative:
placement 7 minutes, clock tree 6, route stage 67, repair 8, GDS and views
5, own checks and sign-off 33; release 1.0's database at 68 minutes). With
three sign-off runs side by side the kernel's out-of-memory killer stopped
release 1.1's, which `make signoff-tei` then ran alone in 44 minutes. In
48 GB, `make -j2 signoff` keeps to two sign-off runs at a time, as the
release runs of releases 1.1 and 1.2 did; a whole `make -j2 signoff` of the
three configurations has not been run. The release runs took 19.0 (derivative), 18.2
(release 1.0) and 15.0 minutes (release 1.1).
For release 1.3, `make` copies release 1.1's patched sources to
`build/r13/src` and applies `eco/r13.patch`, synthesizes them with release
1.0's settings in `build/r13/synth` (redone only when the RTL's content
changes, so a change of the bench, model or cases redoes no stage), and
runs in `build/r13/flow` the derivative's stage list with release 1.0's
outline and settings: `floorplan scan pdn gplace place stitch cts route
fill final repair`, its GDS, `r13-views` (release 1.1's view script, into
`views_1.1`), `r13-checks` (the derivative's set) and `signoff run` on
`signoff/glasswort_fec_r13.toml`. In run release_1.3 the stages took 80
minutes to the own checks, 50 of them in the route stage with CI beside it,
and `make signoff-r13` then 40.5 minutes (own checks and sign-off). The
release run took 19.8 minutes (SIGNOFF PASS, 30 passed, record 20 of 20).
For release 1.4, `make` copies release 1.3's patched sources to
`build/r14/src`, applies `eco/r14.patch` and runs release 1.3's steps and
stages in `build/r14/synth` and `build/r14/flow`, with
`signoff/glasswort_fec_r14.toml`; `flow/release.mk` gives both releases the
same rules. In run release_1.4 the stages took 70 minutes to the GDS, 47.5
of them in the route stage with CI beside it for 23, and `make signoff-r14`
then 65.5 minutes (views, own checks and sign-off with the kit's extra DRC
rules). The release run took 18.3 minutes (SIGNOFF PASS, 30 passed, record
20 of 20). `make signoff` now builds five configurations; it has not been
run whole.
The flow's parasitics follow the kit's corners (capacitance 1.12
and 0.88 times nominal at the slow and fast corners), so its timing reads as sign-off's.
Stages are redone when an input's content changes, not its date. A stage's
script must not be edited while that stage runs, because OpenROAD reads its
script as it goes.
