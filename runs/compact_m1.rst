compact_m1: clock tree, route and repair of the compact derivative
==================================================================

The stages after placement on the database of run compact_trial:
``make signoff-compact`` at commit 61cc39e (stitch, clock tree, route, fill,
final, the repair on the routed database, GDS, views, own checks and
sign-off), then the repair stage of commit 5e78ae8 on the same final
database, judged by sign-off's crossings, electrical, clocks, slack,
parasitics, structure and equiv checks. The stage scripts up to the final
stage are those of ce8776f and 5e78ae8 alike.

Scan stitching
--------------

Release 1.0's stitching gave the same chains: 956 flops in each of chains
0 to 5 and 7, 957 in chain 6, chain 7 holding the pclk registers with two
lockup latches where it passes to dec_clk flops and back.

Clock tree
----------

=========================================== ============== ==============
figure (placement estimate, slow corner)    release 1.0    compact
=========================================== ============== ==============
dec_clk trunk, buf_16 stages                5 over 1792 um 5 over 1570 um
delay buffers inserted by the tree builder  37             32
register tree's delay chain, taken off      1 of 7         0 of 6
ungated registers, after the chain trim     2.726-3.080 ns 2.599-2.837 ns
latest gated register                       2.989 ns       2.765 ns
gate-balancing buf_2 (gates)                4              8 (7 gates)
registers moved from branch to leaf nets    n/a            75
far leaves moved                            n/a            17
hold buffers at the tree stage              1,269          1,079
=========================================== ============== ==============

The register tree's chain keeps all six buf_16 delay buffers: the rule of
release 1.0 takes one off only while the ungated latest stays at or above
the latest gated register, and the survivor step gate's branch reaches
2.765 ns, so the smaller die needs the same six. The tree stage ended at
WNS +0.01 ns, hold +0.10 ns, TNS 0 on placement parasitics.

Route
-----

The first global route needed over 100 extra iterations (11 min 55 s) and
ended without overflow; the router took the non-default rule off one tree
net to do it (GRT-0273 on ``clknet_6_36__leaf_dec_clk_trunk_4_regs``)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          178992        106297           59.39%             0 /  0 /  0
    Metal3          318683        189616           59.50%             0 /  0 /  0
    Metal4          446123         88458           19.83%             0 /  0 /  0
    Metal5          535366         79887           14.92%             0 /  0 /  0

Metal2 and Metal3 rose from the trial's 54 % and 52 % with the tree, the
stitched chains and the hold buffers, to the plan's estimate. The repair on
the global routes found 102 setup and 120 hold endpoints (85 hold buffers)
and ended at WNS 0.00 ns, hold +0.10 ns, TNS 0 on global-route parasitics.
Detailed routing went from 22,200 markers after the first pass to 5,696,
4,653, 113, 5, 3, 3 and 0; one antenna round put diodes on 9 nets and left
0. Wire length 3,319,019 um (release 1.0: 3,610,479 um). The route stage
took 51 minutes.

On the final stage's extraction: setup -0.332 ns, TNS -0.936 ns, hold
+0.004 ns.

Repair on the routed database, first version (61cc39e)
-------------------------------------------------------

3 cells resized, 6 nets touched and 10 routed (4 more ran over the resized
cells' pins), every other net held (76,062 nets, 130,854 patches), 0
markers, 0 antennas; setup +0.026 ns, hold +0.005 ns. Own checks: layout
check passed (placed utilization 65.05 %), clock report 2.506 / 0.391 ns on
the flow's extraction and 2.561 / 0.402 ns on the views' slow SPEF, scan
flush, reset check, views check in both modes and shift hold (worst link
+0.050 ns at the fast corner) passed. Sign-off passed lock, design, size,
structure, placement, grid, bench, antenna, equiv, parasitics, corners,
slack (39 of 39), macros, coverage, constrained, exceptions, sdc, power,
lvs, routing, gatesim, ir, mutants and rtl, and failed three checks::

    FAIL  crossings    7 of 8 items passed, 157 s
          fail synchroniser/u_registers.locked_flag: u_registers.apb_pready to u_registers.u_apb_ready_sync.stage1:
          stage 1 of 2 (u_registers.u_apb_ready_sync.stage1) must feed one flip-flop of its own clock and nothing else,
          and feeds scan_lockup_7_1, u_registers.u_apb_ready_sync.stage2
    FAIL  electrical   13 of 19 items passed, 356 s
          fail slew/func/slow_1p08V_125C: 6 pins over; worst u_survivor/gen_bank[3].u_bank/u_macro/A_DIN[16] 0.7049 ns (at most 0.5952)
          fail slew/func/fast_1p32V_m40C: 4 pins over; worst u_survivor/gen_bank[3].u_bank/u_macro/A_DIN[16] 0.4323 ns (at most 0.38)
    FAIL  clocks       14 of 16 items passed, 554 s
          fail slew/func/typ_1p20V_25C: 226.56 ps (at most 150), u_survivor/decode_state[2]$_DFFE_PP_/CLK; 6 of 7651 pins over

Causes, read from the database and its extraction:

- crossings: in chain 7 the last pclk flop before the first lockup latch
  was a synchronizer's first stage, so its output fed the latch besides
  its second stage. Release 1.0's stitching keeps a first stage off the
  chain's end, not off a domain change.
- electrical: three write-data nets of the survivor banks ran about 830 um
  from a buf_8 or buf_4 repeater west in the channel to A_DIN pins of two
  banks on the east side (0.37 pF). A buf_16 in place of the driver still
  read 0.40 ns at the fast corner against 0.38, since the wire dominates.
- clocks: two leaf nets of ``u_survivor/walk_clk`` had their buffers north
  of survivor bank 2 and their registers (``decode_state``) in the channel
  south of it, 0.24 pF of wire round the macro; every other register saw
  under 0.12 ns at the slow corner.

Repair on the routed database, second version (5e78ae8)
-------------------------------------------------------

The stage now swaps such a first stage with the flop before it in the
chain (no cell moves), gives such a clock leaf a buffer beside its
registers, gives each net over a library's slew limit a repeater beside
its loads, and fails if a pin is still over a library's limit after its
route::

    repair: scan link, u_registers/u_apb_ready_sync/stage1$_DFF_PN0_ and u_registers/packets_count\[17\]$_DFFE_PN0P_ change places before scan_lockup_7_1
    repair: clock net clknet_5_0__leaf_u_survivor\/walk_clk, 5 registers behind clock_slew_1_buffer
    repair: clock net clknet_5_1__leaf_u_survivor\/walk_clk, 4 registers behind clock_slew_2_buffer
    repair: u_survivor/gen_bank[3].u_bank/u_macro/A_DIN[16] at 0.70 ns (limit 0.60), 2 loads of u_survivor/net29451 behind slew_repeater_1
    repair: u_survivor/gen_bank[0].u_bank/u_macro/A_DIN[41] at 0.68 ns (limit 0.60), 3 loads of u_survivor/net23794 behind slew_repeater_2
    repair: u_survivor/gen_bank[3].u_bank/u_macro/A_DIN[5] at 0.65 ns (limit 0.60), 2 loads of u_survivor/net29452 behind slew_repeater_3
    repair: 6 cells added, 3 resized, 0 removed
    repair: 23 nets touched, 26 more over the changed cells' pins, 49 nets to route
    tei: 76031 nets held as special wires
    tei: 76031 held nets released, every one with its wires unchanged
    repair: 0 routing violations, 0 antenna violations
    repair: 0 partially annotated drivers, 0 touched nets without parasitics
    repair: 0 pins over a library's slew limit, 11 over the flow's 1.0 ns alone

Setup +0.111 ns, hold +0.022 ns, TNS 0 on the stage's extraction. Sign-off
on this database, ``--only crossings,electrical,clocks,slack,parasitics,structure,equiv``::

    PASS  structure    7 of 7 items passed, 30 s
    PASS  crossings    8 of 8 items passed, 48 s
    PASS  equiv        6 of 6 items passed, 105 s
    PASS  electrical   19 of 19 items passed, 181 s
    PASS  parasitics   3 of 3 items passed, 183 s
    PASS  slack        39 of 39 items passed, 183 s
    PASS  clocks       16 of 16 items passed, 273 s

The full sign-off of this version is run release_1.2. Left alone: 11 pins
stay over the flow's own 1.0 ns transition limit (under the kit's 2.5 ns
and every library limit), all in ``u_survivor`` on nets that cross the bank
rows; the stage reports them and does not repair them.

The shift hold check (``flow/compact/shift_hold.tcl``) was seen to fail on
a bad input: with ``constraints/shift.sdc`` and one more line,
``set_false_path -hold`` to the scan input of
``u_rs/g_slot[0].corrections[25]``, given by ``CHECK_SDC``, on release 1.1's
database, it reported that link as untimed and exited 1. On release 1.1's
database with the real SDC it passed: worst link +0.215, +0.116 and +0.049
ns at the slow, typical and fast corners, the two links behind lockup
latches listed as having no hold check.
