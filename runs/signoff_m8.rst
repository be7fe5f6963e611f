signoff_m8: whole run of ac24465, SIGNOFF PASS
==============================================

``make signoff SIGNOFF_ARGS="--record -j 6"`` in a clean checkout of
commit ac24465 (build/ a link to an empty cache folder), as one
uninterrupted ``make``: every stage from synthesis, the ECO stage, the GDS,
the views, the own checks, the layout picture and ``signoff run -D
view=eco --record -j 6``. Nothing was run by hand.

Time, 15 cores: 97.7 minutes in all. To the ECO stage's database 54.6
minutes (synthesis 0.7, floorplan, scan and grid 0.2, placement 5.1,
stitching 0.4, clock tree 4.6, route 41.3 with two antenna rounds after
the detailed route, fill and final 0.5, ECO 1.8), GDS and views 1.0, own
checks and picture 4.1, ``signoff run`` 38.0 minutes with 6 jobs (DRC 37.8). Another
sign-off ran on the same machine for most of the route stage.

The flow of this commit is that of 2799b83 up to the final stage (run
signoff_m7 gave the same logs: 18,123 markers at the first detailed-route
pass, 0 after the seventh, antenna rounds of 6 and 2 nets, 0 left). The ECO
stage found no setup or hold miss on sign-off's parasitics (setup +0.39 ns,
hold +0.03 ns), changed nothing and routed nothing, so eco.odb is the final
database with its filler cells.

Verdict
-------

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 12 s
    PASS  structure    7 of 7 items passed, 31 s
    PASS  placement    3 of 3 items passed, 75 s
    PASS  antenna      1 of 1 items passed, 79 s
    PASS  grid         7 of 7 items passed, 110 s
    PASS  crossings    8 of 8 items passed, 110 s
    PASS  equiv        6 of 6 items passed, 132 s
    PASS  bench        16 of 16 items passed, 137 s
    PASS  parasitics   3 of 3 items passed, 191 s
    PASS  electrical   19 of 19 items passed, 197 s
    PASS  slack        39 of 39 items passed, 199 s
    PASS  corners      12 of 12 items passed, 200 s
    PASS  constrained  19 of 19 items passed, 297 s
    PASS  clocks       16 of 16 items passed, 297 s
    PASS  sdc          21 of 21 items passed, 297 s
    PASS  exceptions   3 of 3 items passed, 298 s
    PASS  coverage     3 of 3 items passed, 360 s
    PASS  power        4 of 4 items passed, 391 s
    PASS  routing      6 of 6 items passed, 446 s
    PASS  macros       15 of 15 items passed, 454 s
    PASS  gatesim      24 of 24 items passed, 564 s
    PASS  lvs          12 of 12 items passed, 669 s
    PASS  ir           2 of 2 items passed, 775 s
    PASS  mutants      2 of 2 items passed, 996 s
    PASS  rtl          6 of 6 items passed, 1052 s
    PASS  drc          3 of 3 items passed, 2265 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        8 of 8 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compare
    SIGNOFF PASS glasswort_fec: 29 passed; not applicable: frozen, rebuilt, lev

============================ ============ ============ ============ ============
corner                       setup func   setup shift  hold func    hold shift
============================ ============ ============ ============ ============
slow_1p08V_125C              +0.386 ns    +19.045 ns   +0.121 ns    +0.121 ns
typ_1p20V_25C                +1.898 ns    +19.181 ns   +0.096 ns    +0.096 ns
fast_1p32V_m40C              +2.452 ns    +19.256 ns   +0.027 ns    +0.027 ns
============================ ============ ============ ============ ============

TNS was 0 everywhere. Other figures: 81,835 placed cells (66,556 at
synthesis), cell area 1,204,464 um2 (51.3 %), die 3,256,081 um2, 3,610,479
um of signal wire (none on TopMetal1 or TopMetal2) and 519,494 vias, router
markers 0, DRC 0, LVS clean, antenna nets 0, IR drop 0.842 mV (0.070 %) on
VDD and 0.758 mV (0.063 %) on VSS, power 69.6 mW at typical on the workload
run (clock 22.8, macros 12.7, leakage 0.017), sign-off's clock latency
2.259 ns, clock skew 0.332 ns, port skew 0.115 ns and worst clock slew
37.7 ps, 30 of 30 and 18 of 20 mutants, 99.8 % of lines and 99.3 % of
branches, bench 48,163 cycles, 1 five-trial codeword, 0 symbols dropped.

Own checks
----------

layout-check passed every item (46.03 % starting utilization, 0 wire
segments outside Metal2 to Metal5), clock-report passed on both
extractions, scan-flush passed through all eight chains, reset-x-check and
views-check passed.

============================== ============= ========== ==========
clock report, slow corner      insertion     skew       earliest
============================== ============= ========== ==========
flow's extraction (eco.spef)   2.542 ns      0.346 ns   2.196 ns
views' slow SPEF (x 1.12)      2.588 ns      0.348 ns   2.239 ns
limit                          2.7 ns        0.6 ns
============================== ============= ========== ==========

The latest sink is u_acs/u_best/best_state[1], a gated register, and the
earliest a syndrome register (u_rs/u_syndrome).

Per class
---------

The figures from signoff_d12 (commit 5a4b354) to this run. signoff_m5
was the first of the fixes below; signoff_m6 and signoff_m7 found the clock
and ECO causes fixed here.

1. TopMetal1 shorts and spacing: signal routing on Metal2 to Metal5 since
   run route_m5.

   ============================== ============ ============ ============
   item                           signoff_d12  signoff_m5   signoff_m8
   ============================== ============ ============ ============
   router markers (sign-off)      10           0            0
   DRC (KLayout deck)             4 TM1.b      0            0
   LVS                            2 shorts     clean        clean
   signal wire on TopMetal1       8,544 um     0 um         0 um
   ============================== ============ ============ ============

2. Hold at the fast corner: the flow's parasitics scale capacitance per
   corner as sign-off does, and the route stage repairs hold at all three
   corners with 0.1 ns on the global routes. The ECO stage now repairs only
   real misses.

   ============================== ============ ============ ============
   item                           signoff_d12  signoff_m5   signoff_m8
   ============================== ============ ============ ============
   hold, fast corner              -0.065 ns    +0.041 ns    +0.027 ns
   hold, typical corner           +0.012 ns    +0.149 ns    +0.096 ns
   hold buffers in the ECO        848          3            0
   ============================== ============ ============ ============

3. SRAM pin capacitance and slew: margins of 20 % and 30 % in every
   repair_design, the electrical repair once more after the antenna
   repair, and since 2799b83 once more on the global routes of the nets
   that the repairs made (signoff_m6 had A_DIN[26] of banks 0 and 2 at
   0.610 ns, driven round bank 2 by a hold buffer).

   ============================== ============ ============ ============
   item                           signoff_d12  signoff_m5   signoff_m8
   ============================== ============ ============ ============
   capacitance                    86.8 fF      330.9 fF     none over
                                  against 64   against 300
   slew, slow                     0.673 ns     0.851 ns     none over
                                  A_DIN[53]    A_DIN[49]
   ============================== ============ ============ ============

4. Antennas: diodes on the global routes with a 30 % margin, and up to
   three rounds of repair after the detailed route in the same session.

   ============================== ============ ============ ============
   item                           signoff_d12  signoff_m5   signoff_m8
   ============================== ============ ============ ============
   nets over the ratio            12 (590.9)   8 (224.1)    0
   ============================== ============ ============ ============

5. The ECO stage: it writes eco.odb in every run since signoff_m6, and the
   signed view is its output. Run signoff_m7 showed that its new-session
   detailed route leaves double-width clock nets open; it now touches no
   net unless setup or hold fails on sign-off's parasitics.

6. Setup.

   ============================== ============ ============ ============
   item                           signoff_d12  signoff_m5   signoff_m8
   ============================== ============ ============ ============
   WNS func slow                  +0.056 ns    +0.147 ns    +0.386 ns
   ============================== ============ ============ ============

7. Record: this run was made with --record; runs/signoff.csv is its file.

Clock tree: the insertion delay and skew on the flow's extraction went
2.454 / 0.461 ns (signoff_d12), 2.597 / 0.611 ns (signoff_m5), 2.781 /
0.672 ns (signoff_m6) and 2.542 / 0.346 ns here; on the views' slow SPEF
2.649 / 0.622 ns (signoff_m5) and 2.588 / 0.348 ns here.

What was not run
----------------

``signoff run --release``. The own checks' figures and the layout picture
are of this checkout; the picture is ``signoff_m8.png``.
