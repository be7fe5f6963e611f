release_1.3: release 1.3, the function repairs laid out anew
=============================================================

How it was run
--------------

The stages ran from an empty build folder in a copy of the working tree
whose ``eco/r13.patch`` held the RTL of the five repairs only, from 21:25 on
a 15-core machine: ``make r13-checks r13-gds build/r13/flow/repair.png``.
The patch's RTL is the RTL of 67a9fe9, which adds the model, bench and
cases to the same patch. The build folder was then moved into a clean clone
of d48805d, where ``make r13-synth`` and ``make r13-place`` redid no stage
(the RTL's content unchanged, so the inner synthesis did nothing), and
``make signoff-r13 SIGNOFF_ARGS="--record -j 6"`` ran the own checks again
and sign-off: 40.5 minutes, SIGNOFF PASS glasswort_fec_r13, 29 passed. Its
record rows are in ``runs/signoff.csv``. ``signoff run --release`` followed
in the same clone with those rows: 19.8 minutes, SIGNOFF PASS
glasswort_fec_r13, 30 passed, record 20 of 20, goals 8 of 8.

Stage times (CI's run of 67a9fe9 shared the machine during the route stage):

====================================== ===============
stage                                  minutes
====================================== ===============
synthesis, floorplan, scan, grid       under 1
global placement and tie sharing       8
placement                              2
stitch, clock tree                     6
route stage                            50
fill, final, repair                    3
GDS, views, own checks, picture        9
own checks again and sign-off          40.5
====================================== ===============

Flow
----

::

    PASS starting utilization: 46.16 % after scan replacement with a tie cell a load, target 46 %
    PASS tie sharing: tie cells 7751 -> 1265, starting utilization 44.69 % after sharing (46.16 % by the sizing count)
    INFO placed utilization 50.30 % (cells without fill 1172349 um2, macros 437806 um2, core 3200901 um2)
    place.log: worst slack max -0.016
    cts: 1 of 7 delay buffers taken off the register tree, ungated registers now 2.761 to 3.064 ns, gated latest 3.026 ns
    route.log: worst slack max -0.00, worst slack min 0.10

Global route of the route stage, no overflow::

    Metal2          242800        125663           51.76%             0 /  0 /  0
    Metal3          436059        216167           49.57%             0 /  0 /  0
    Metal4          606230         84582           13.95%             0 /  0 /  0
    Metal5          731608         73432           10.04%             0 /  0 /  0

The repair on the routed database found setup and hold met on the final
stage's extraction (+0.215 ns and +0.044 ns) and only swapped one scan link::

    repair: scan link, u_registers/u_lock_receiver/u_sync/stage1$_DFF_PN0_ and u_registers/request_toggle$_DFFE_PN0P_ change places before scan_lockup_7_0
    repair: 0 clock buffers and 0 repeaters for slew; 5 pins over the flow's 1.0 ns alone
    repair: 0 cells added, 0 resized, 0 removed, 0 antenna diodes
    repair: 5 nets touched, 5 nets routed
    repair: 0 routing violations, 0 antenna violations

Own checks
----------

::

    insertion delay:   2.538 ns at u_survivor/gen_bank[0].u_bank/read_capture[56]$_DFFE_PP_/CLK (limit 2.7)
    skew:              0.355 ns (limit 0.6)
    (views' slow SPEF) insertion delay 2.590 ns, skew 0.358 ns
    scan_flush: PASS
    reset_x_check: PASS
    views_check: PASS (func and shift)
    shift hold: 7664 chain links, fast corner, worst 0.079 ns at u_survivor/first_ready$_DFF_PN0_/SCD, 0 under 0.05 ns
    check_floorplan: all passed (placement and the signed database)

Sign-off
--------

============================== ================ ================
figure                         release 1.1      release 1.3
============================== ================ ================
setup, func, slow/typ/fast     +0.387 / +1.728  +0.277 / +1.507
                               / +2.301 ns      / +2.192 ns
hold, func, slow/typ/fast      +0.121 / +0.096  +0.219 / +0.116
                               / +0.027 ns      / +0.044 ns
setup, shift, slow             +19.044 ns       +18.954 ns
clock latency, skew            2.258, 0.337 ns  2.257, 0.340 ns
port skew, clock slew          0.116 ns         0.109 ns, 44 ps
cells (synthesis, placed)      66,474, 81,879   66,593, 76,555
cell area                      1,205,081 um2    1,172,349 um2
wire                           3,620,270 um     3,536,294 um
power, workload, typical       69.64 mW         69.78 mW
static IR drop, VDD / VSS      0.843 mV         1.10 mV (0.0915 %) /
                                                0.834 mV (0.0695 %)
DRC, LVS, antennas             0, clean, 0      0, clean, 0
coverage, lines / branches     99.8 %, 99.3 %   99.8 %, 99.3 %
mutants, all / control         29/30, 18/20     29/30, 18/20
bench cycles, fifth trials     48,163, 1        48,163, 1
============================== ================ ================

Release 1.1's column is from run release_1.1. The DRC ran the kit's 862
rules with the extra rules, equivalence proved all 7,664 registers and 47
outputs against the synthesized netlist, and the bench, gate simulation
(24 runs from four starts) and crossings (332, every one listed) passed.

The mutants that survive are the ones of release 1.1: 28
(``u_apb_ready_sync.stage2`` never reset), 107 (``~stage_lost`` stuck at 1
in ``reliability_store``) and 108 (``take_ready & held_lost`` stuck at 0 in
``deinterleaver``); ``tb/README.rst`` says why the last two change no port.

Not run: the whole ``make signoff`` of the four configurations; releases
1.0 and 1.1 and the compact derivative were not rebuilt on this machine in
this run.
