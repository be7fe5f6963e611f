release_1.4: release 1.4, the group position confirmed
======================================================

Cause and fix
-------------

Release 1.3 anchored the group position at every taken codeword whose
corrected byte 0 was 0xB8. A codeword that the fifth trial took as the
codeword with the other sync byte (its byte 0 and parity bytes 188 to 202
sent with no information, byte 203 that of the flipped codeword) moved the
position, and the good packets after it, up to seven, left derandomized from
the wrong state without ts_error. In release 1.4 a new anchor is confirmed
only by a second taken 0xB8 eight codewords after it, and a disagreeing byte
0 clears a known position without moving it (specification, Output). The
output stage gains one register (``anchor_valid``).

Before and after, on the same inputs:

========================================= ================= =================
check                                     release 1.3 RTL   release 1.4 RTL
                                          and model         and model
========================================= ================= =================
model check group miscorrection (21       15 fail: good     pass, 0 to 15
codewords at locked packets 1 to 21)      packets wrong     packets flagged
                                          without ts_error  after the damage
bench groups with group_miscorrection     FAIL (from        PASS
alone                                     packet 5 on)
bench, all 12 runs on the new cases       groups fails      PASS
========================================= ================= =================

With the old rule the model's check fails wherever the damaged codeword sits
at group positions 1 to 6, so that good packets follow it before the next
group start (damaged locked packet 8, transmitted packet 11: packets 12 to
15 wrong). Six mutants of the new
logic, made by hand, were run against groups, trials4 and sync_loss; five
failed at once. The sixth, which keeps the valid flag across a relock,
passed until the slip case gained a segment whose next lock starts on a
0xB8; it now fails there.

How it was run
--------------

The stages ran from an empty build folder in the working tree at 02:10 on a
15-core machine (``make r14-gds``, 70 minutes, with CI on c65c94b beside it
from 02:43 to 03:06). Its ``eco/r14.patch`` was that of c65c94b but for the
bench, model and cases (the slip segment and the tb/README lines came
after); the RTL is the same. The build folder was then moved into a clean
clone of c65c94b, where ``make r14-place`` only applied the patch again
(synthesis unchanged, no stage redone), and ``make signoff-r14
SIGNOFF_ARGS="--record -j 6"`` ran the views, the own checks and sign-off:
65.5 minutes, SIGNOFF PASS glasswort_fec_r14, 29 passed, with the kit's
extra DRC rules. Its record rows are in ``runs/signoff.csv``. ``signoff run
--release`` followed in the same clone: 18.3 minutes, SIGNOFF PASS
glasswort_fec_r14, 30 passed, record 20 of 20, goals 8 of 8.

====================================== ===============
stage                                  minutes
====================================== ===============
synthesis, floorplan, scan, grid       1
global placement and tie sharing       8
placement, stitch                      3
clock tree                             4.5
route stage (CI beside for 23 min)     47.5
fill, final                            1
repair on the routed database          5
views, own checks and sign-off         65.5
====================================== ===============

Flow
----

::

    PASS tie sharing: tie cells 7751 -> 1269, starting utilization 44.69 % after sharing (46.16 % by the sizing count)
    INFO placed utilization 50.31 % (cells without fill 1172672 um2, macros 437806 um2, core 3200901 um2)
    place.log: worst slack max 0.064
    route.log: worst slack max 0.01, worst slack min 0.10

Global route of the route stage, no overflow::

    Metal2          242800        125158           51.55%             0 /  0 /  0
    Metal3          436059        217210           49.81%             0 /  0 /  0
    Metal4          606230         85743           14.14%             0 /  0 /  0
    Metal5          731608         71785            9.81%             0 /  0 /  0

The route stage's antenna round took 3 nets. The repair on the routed
database found setup met (+0.614 ns) and hold at +0.009 ns on the final
stage's extraction, and added one hold buffer::

    repair: 0 clock buffers and 0 repeaters for slew; 11 pins over the flow's 1.0 ns alone
    repair: 1 cells added, 0 resized, 0 removed, 0 antenna diodes
    repair: 2 nets touched, 4 nets routed
    repair: 0 routing violations, 0 antenna violations
    worst slack max 0.614
    worst slack min 0.026

The 11 pins over the flow's own 1.0 ns transition limit are hold and
placement buffers in ``u_survivor`` (up to 1.15 ns, under every library
limit). The flow's report also lists ``place27544/X`` at fanout 10 against
8: its net has 8 logic loads and two antenna diodes of the route stage,
and sign-off counts diodes as capacitance, not fanout (electrical passed).

Own checks
----------

::

    insertion delay:   2.542 ns at u_survivor/gen_bank[2].u_bank/read_capture[42]$_DFFE_PP_/CLK (limit 2.7)
    skew:              0.370 ns (limit 0.6)
    (views' slow SPEF) insertion delay 2.596 ns, skew 0.374 ns
    scan_flush: PASS
    reset_x_check: PASS
    views_check: PASS (func and shift)
    shift hold: 7665 chain links, fast corner, worst 0.075 ns at u_rs/complete$_DFF_PN0_/SCD, 0 under 0.05 ns
    check_floorplan: all passed (placement and the signed database)

The pin centres of the DEF equal release 1.3's.

Sign-off
--------

============================== ================ ================
figure                         release 1.3      release 1.4
============================== ================ ================
setup, func, slow/typ/fast     +0.277 / +1.507  +0.614 / +1.836
                               / +2.192 ns      / +2.368 ns
hold, func, slow/typ/fast      +0.219 / +0.116  +0.204 / +0.107
                               / +0.044 ns      / +0.026 ns
setup, shift, slow             +18.954 ns       +19.031 ns
clock latency, skew            2.257, 0.340 ns  2.235, 0.356 ns
port skew, clock slew          0.109 ns, 44 ps  0.161 ns, 45 ps
cells (synthesis, placed)      66,593, 76,555   66,674, 76,622
cell area                      1,172,349 um2    1,172,672 um2
wire                           3,536,294 um     3,544,110 um
power, workload, typical       69.78 mW         69.83 mW
static IR drop, VDD / VSS      1.10 mV /        1.09 mV (0.091 %) /
                               0.834 mV         0.768 mV (0.064 %)
DRC, LVS, antennas             0, clean, 0      0, clean, 0
coverage, lines / branches     99.8 %, 99.3 %   99.8 %, 99.3 %
mutants, all / control         29/30, 18/20     29/30, 18/20
bench cycles, fifth trials     48,163, 1        48,163, 1
============================== ================ ================

Release 1.3's column is from run release_1.3. Power splits into clock 23.2
mW, macros 12.6 mW and leakage 0.017 mW. The release run's DRC ran 590
rules without the kit's extra rules, as at every release of this size.
Equivalence proved all 7,665 registers and 47 outputs against the
synthesized netlist, and the bench, gate simulation (24 runs from four
starts) and crossings (332, every one listed) passed. The mutants that
survive are release 1.3's: 28, 107 and 108.

Fast-corner hold is the worst slack at +0.026 ns (``u_exchange``'s final
nibbles into the reliability memory's data input), 0.018 ns less than in
release 1.3; the repair's own hold margin of 0.02 ns held.

Not run: the whole ``make signoff`` of the five configurations; releases
1.0, 1.1 and 1.3 and the compact derivative were not rebuilt in this run.
