signoff_m7: whole run of 2799b83, ECO view with open clock nets
================================================================

``make signoff SIGNOFF_ARGS="--record -j 6"`` in a clean checkout of
commit 2799b83 (the clock-tree and route-stage fixes read from run
signoff_m6). The pending list of d27673c (removed) was pulled into the
checkout before ``signoff run`` started; no flow input changed.

Time, 15 cores: 68 minutes to the ECO stage's database (synthesis 0.6,
placement 4.3, stitching 0.4, clock tree 3.8, route 38.0 with two antenna
rounds after the detailed route, fill and final 0.6, ECO 19.7), then GDS,
views and the own checks in 4 minutes.

Flow figures
------------

The route stage's repairs on the global routes inserted 55 buffers for
slew and capacitance, 35 for setup and 58 for hold, then 60 diodes; after
them setup read +0.01 ns and hold +0.10 ns on the global routes, and the
only slew reports were the tie-cell nets of survivor bank 2 (A_BM and
A_BIST pins, constant). The detailed route went 18,123, 4,010, 3,197, 36,
3, 1, 1 to 0 markers; two antenna rounds repaired 6 nets (89 markers to 0)
and then 2 nets (20 markers to 0), and 0 antenna nets were left.

The clock-tree stage moved 110 registers off branch nets and 32 far leaves,
took 1 of 7 buffers off the register tree's delay chain and put 4 buffers
ahead of clock gates.

On the final stage's database the own clock report gave 2.542 ns insertion
delay and 0.346 ns skew on the flow's extraction, 2.588 ns and 0.348 ns on
the views' slow SPEF (same checkout, ``SIGNOFF_VIEW=final``, run
signoff_m7f).

The ECO stage
-------------

On sign-off's parasitics the final database had setup +0.39 ns and hold
+0.03 ns. With its hold margin of 0.03 ns the stage put in 2 hold buffers
for 3 endpoints that passed, and its repair_design, on wire-load models
(EST-0027), 1 buffer for a fanout report. Six nets were touched, so the
detailed route ran in the new session: 2,523 markers at the first pass, 0
after eight, then one antenna round (2 diodes) and 0 markers.

Sign-off on the ECO database
----------------------------

``signoff run`` was stopped after the routing check, once it had shown
the cause::

    FAIL  parasitics   0 of 3 items passed, 386 s
          fail slow_1p08V_125C: 289 of 82179 loaded nets have no or partial parasitics
               (unrouted or open?): u_acs/step_clk, dec_clk_trunk_0, dec_clk_trunk_1, ...
    FAIL  slack        37 of 39 items passed, 398 s
          fail hold/func/fast_1p32V_m40C: -0.008707 ns (at least 0),
               u_exchange/final_address[1]$_DFF_P_/Q to u_sync/byte_address[3]$_DFFE_PP_/SCD;
               4 of 15775 endpoints miss
    FAIL  routing      4 of 9 items passed, 688 s
          fail opens: 289 of 82206 signal nets open: clknet_leaf_4_dec_clk_trunk_4
               (clock_delay_1/A on Metal1 ... does not reach u_survivor/u_step_gate/u_cell/CLK), ...
          fail rules/Min_Area/Metal2: 167 ..., Metal3: 334 ..., Metal4: 54 ...

Antenna, electrical (19 of 19), clocks (16 of 16), power, crossings,
equivalence, bench and coverage passed before the stop. The 289 open nets
are clock nets with the double-width rule, which the new session's
detailed route took again and left open while it reported no violation.
The own clock report on this database read 2.295 ns and 0.481 ns (1.814 ns
earliest) because those nets lacked wire. The hold misses follow from the
same clock nets.

Fix in ac24465: the ECO stage repairs only what fails on sign-off's
parasitics, with no margin, and no longer runs repair_design.
