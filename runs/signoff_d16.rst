signoff_d16: first sign-off run on a routed database
====================================================

The timing, layout and deck checks of ``signoff run --only
timing,layout,decks`` on the GDS and final database of the depth-16 route
(run route_d16, scripts of commit fa2e03b, with the fill, final and GDS
stages of that commit). The depth-16 netlist is no longer the design, so the
run was made to find what the layout checks and decks say at this size
before the depth-12 route was done. It took 95 minutes with 6 jobs, 57 of
them in the KLayout deck.

Passed: placement, antenna, grid, parasitics, corners, exceptions,
constrained, clocks, macros, power, routing, ir, lvs and drc (density not
checked, which the kit's deck only does with ``density = true``). The drop
was 0.84 mV (0.07 %) with the 1,255 feed points of
``signoff/glasswort_fec.power.toml``, which were written for the depth-12
grid and landed on the depth-16 straps too, since both grids start at the
same offset from the core. Power on the workload run was 73.5 mW (clock
23.8 mW, macros 12.7 mW, leakage 0.02 mW) at the typical corner.

Failed:

::

    fail hold/func/fast_1p32V_m40C: -0.081889 ns (at least 0), u_survivor/decision_stage3[7]$_DFF_P_/Q
         to u_survivor/gen_bank[0].u_bank/u_macro/A_DIN[7]; 14 of 16331 endpoints miss
    fail hold/func/typ_1p20V_25C: -0.027045 ns (at least 0), same path; 2 of 16331 endpoints miss
    fail capacitance/func/slow_1p08V_125C: 13 pins over; worst u_survivor/gen_bank[2].u_bank/u_macro/A_DOUT[2]
         84.85 fF (at most 64)
    fail fanout/func/slow_1p08V_125C: 5 pins over; worst clkbuf_0_u_deinterleaver/step_clk/X 32 (at most 8)
    fail slew/func/slow_1p08V_125C: 1 pins over; worst u_codewords/u_memory/u_macro/A_ADDR[4] 0.5989 ns
         (at most 0.5952)
    fail input_delay/func: scan_in[0], scan_in[1], scan_in[2] and 5 more: no [[timing.port]] gives input_ns

=================== ============ ===========
corner              setup (ns)   hold (ns)
=================== ============ ===========
slow_1p08V_125C     +0.210       +0.069
typ_1p20V_25C       +2.013       -0.027
fast_1p32V_m40C     +2.477       -0.082
=================== ============ ===========

Clock skew 0.446 ns, port skew 0.155 ns (sign-off's figures).

Causes and fixes:

- Hold at the SRAM data inputs. The SRAMs' fast-corner hold time is 0.33 ns,
  and the earlier stages repair hold at the slow and fast corners only, with
  the flow's nominal extraction. Sign-off also times the typical corner and
  scales capacitance by 0.88 at the fast one. The ECO stage now loads all
  three corners and repairs hold with a 0.15 ns margin.
- SRAM output capacitance. The survivor banks' A_DOUT pins drive the
  traceback logic across the band, and sign-off's slow corner adds 12 % to
  the extracted capacitance. The ECO stage runs repair_design with a 30 %
  capacitance margin and a 20 % slew margin.
- Clock-buffer fanout of 16 and 32. These trees were built by the cts.tcl of
  fa2e03b. Commit 50bb233 splits every clock net over eight loads, and the
  depth-12 tree has none.
- The scan inputs have a 3 ns budget in the func SDC, which the sign-off
  configuration did not state. It now gives scan_* the west edge's 3 ns in
  the func mode.

Not run here: the function and logic groups, goals and record, since the
netlist was not the design's.
