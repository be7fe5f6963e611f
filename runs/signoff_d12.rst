signoff_d12: whole sign-off run on the depth-12 layout
======================================================

``signoff run`` with every check, on the final database and GDS of the
depth-12 route (run route_d12) after fill and the final stage. The
configuration was that of commit 5a4b354, with its files pointed at a copy
of the same final database and GDS; the database is the one that the
scripts of 5a4b354 build. It took 100 minutes with 6 jobs, most of it
in the KLayout deck with its extra rules. The verdict was SIGNOFF FAIL
before the pending list was written; every failed item now stands in
``signoff/pending``.

Passed: lock, design, size, structure (the two lockup latches and 23 unread
APB inputs listed), placement, equiv and rtl (both with scan_en and
test_mode held at 0), grid, bench, crossings, coverage, mutants (29 of 30,
17 of 20), gatesim (22 of 22 on the synthesized and final netlists),
parasitics, corners, exceptions, constrained, clocks, sdc, macros, power,
ir and goals. Not applicable: frozen, rebuilt, levels and faults.

=================== ============ ============ ============
corner              setup (ns)   hold (ns)    mode
=================== ============ ============ ============
slow_1p08V_125C           +0.056       +0.193 func
slow_1p08V_125C          +18.987       +0.193 shift
typ_1p20V_25C             +1.854       +0.012 func
typ_1p20V_25C            +19.149       +0.012 shift
fast_1p32V_m40C           +2.443       -0.065 func
fast_1p32V_m40C          +19.236       -0.065 shift
=================== ============ ============ ============

Setup TNS was 0 in every mode and corner. Hold missed only at the fast
corner, by 0.065 ns at worst and 0.147 ns over 6 of 15,775 endpoints (func;
shift the same paths).

============================== ===================
figure                         value
============================== ===================
die area                       3,256,081 um2 (2,055.84 x 1,583.82 um)
core area                      3,200,901 um2 (2,040.48 x 1,568.70 um)
placed cells                   81,115 (66,511 at synthesis)
cell area                      1,195,878 um2
utilization                    51.0 %
wire                           3,464,479 um, 8,544 um on TopMetal1, 0 on TopMetal2
power, workload run, typical   68.8 mW (clock 22.6, macros 12.7, leakage 0.017)
static IR drop                 0.84 mV (0.07 %), VDD; VSS 0.74 mV (0.06 %)
clock skew, port skew          0.447 ns, 0.161 ns (sign-off's)
coverage                       99.8 % of lines, 99.3 % of branches
DRC, router markers            4, 10
============================== ===================

Failed:

::

    FAIL  routing      rules/Metal_Spacing/TopMetal1: 8, u_survivor/decision_stage3[13] and
                       u_survivor/net27249 at 742.560 207.060 um and 7 more
                       rules/Short/TopMetal1: 2, u_survivor/net25773 and u_survivor/net27290 at
                       667.220 203.280 um, u_survivor/net27243 and u_survivor/net27734 at 704.640 233.520 um
    FAIL  antenna      12 nets break an antenna rule, worst scan_chain_6_head on Metal4 (ratio 590.94)
    FAIL  drc          rule/TM1.b: 4 at (696.86, 226.38), (743.17, 198.89), (742.56, 218.82) and 1 more
    FAIL  lvs          shorts: the same two net pairs
    FAIL  slack        hold/func/fast_1p32V_m40C: -0.065044 ns, u_survivor/decision_stage3[29]$_DFF_P_/Q
                       to u_survivor/gen_bank[1].u_bank/u_macro/A_DIN[29]; 6 of 15775 endpoints miss
    FAIL  electrical   capacitance: 20 pins over at the slow corner, worst
                       u_survivor/gen_bank[3].u_bank/u_macro/A_DOUT[41] 86.8 fF (at most 64)
                       slew: 2 pins over, u_survivor/gen_bank[0].u_bank/u_macro/A_DIN[53] 0.6726 ns (at most 0.5952)
    ERROR record       runs/signoff.csv has no row for glasswort_fec

The clock tree, measured by ``scripts/clock_report.tcl`` on the same
database with the flow's extraction at the slow corner: 7,266 dec_clk sinks,
insertion delay 2.454 ns (limit 2.7), skew 0.461 ns (limit 0.6). The scan
flush passed through all eight chains (7,645 scan flip-flops), the
four-state reset simulation passed on 10 control outputs, and the layout
check passed every item, including 0 signal wire segments outside Metal2 to
TopMetal1 over 81,522 routed nets.

Causes, and what follows:

- Hold at the SRAM data inputs at the fast corner. The flow's hold repair
  uses its nominal extraction with a 0.1 ns margin, and sign-off scales the
  capacitance by 0.88 at this corner. The ECO stage repairs at all three
  corners with 0.15 ns.
- SRAM pin capacitance and slew. The survivor banks' read data and write
  data cross the band, and repair_design ran without margins. The ECO
  stage's repair_design has 30 % and 20 % margins.
- Antennas. The route stage ends at its detailed route, so the diode
  repair is the ECO stage's.
- TopMetal1 shorts and spacing over the lower survivor banks. The router
  places survivor nets on TopMetal1 tracks next to the 2.2 um supply
  straps and does not clear the conflict. The likely fix is to keep
  signal routing off TopMetal1 over the survivor band, which needs a new
  global and detailed route.

The ECO stage was run on this database alongside the sign-off run. Its
repair found 866 hold endpoints at the three corners and 71 capacitance
violations, and inserted 848 hold buffers and 38 buffers (1,751 nets
touched). Its detailed route then stopped with DRT-1231 (pins without an
access point, scan inputs of untouched flip-flops beside the new cells)
in each of its attempts, so no ECO database was written.
