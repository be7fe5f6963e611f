signoff_m6: whole run of f3baff6, the first layout of the registers fix
=======================================================================

``make signoff SIGNOFF_ARGS="--record -j 6"`` in a clean checkout of
commit f3baff6 (build/ a link to an empty cache folder). It is the first
layout of the netlist with the registers fix of b6c8a24, on the outline
fixed at RTL freeze (the floorplan stage of f3baff6 builds the frozen core;
the netlist sized a core three sites wider, 46.03 % starting utilization at
the frozen one). ``make`` stopped at the own clock report; the remaining own
checks, the layout picture and ``signoff run signoff/glasswort_fec.toml -D
view=eco --record -j 6`` were run by hand in the same checkout.

Time, 15 cores: 40.6 minutes from the clean checkout to the clock report
(synthesis 0.5, placement 4.2, stitching 0.3, clock tree 3.2, route 28.0 of
which about 15 in the detailed route, fill and final 0.5, ECO 1.9, GDS and
views 0.9), then 11 minutes for the other own checks and the picture and
35.3 minutes for ``signoff run`` with 6 jobs (DRC 35 minutes).

The ECO stage found nothing to repair on the sign-off parasitics and wrote
eco.odb with no edit (0 cells, 0 nets touched, 0 markers, 0 antennas), so
the signed view is the ECO stage's output for the first time.

Verdict: SIGNOFF FAIL, 26 passed; failed antenna, clocks and electrical.

::

    FAIL  antenna      1 of 2 items passed, 109 s
          fail pending/nets: nothing fails under the pending row ...: remove the row
    FAIL  electrical   17 of 20 items passed, 209 s
          fail pending/capacitance/*: nothing fails under the pending row ...: remove the row
          fail slew/func/slow_1p08V_125C: 2 pins over; worst
               u_survivor/gen_bank[0].u_bank/u_macro/A_DIN[26] 0.6103 ns (at most 0.5952)
    FAIL  clocks       14 of 16 items passed, 353 s
          fail slew/func/typ_1p20V_25C: 214.14 ps (at most 150),
               u_survivor/gen_bank[3].u_bank/read_pending$_DFF_PN0_/CLK; 2 of 7647 pins over
    PASS  slack        39 of 39 items passed, 210 s
    PASS  routing      6 of 6 items passed, 464 s
    PASS  lvs          12 of 12 items passed, 794 s
    PASS  drc          3 of 3 items passed, 2107 s
    SIGNOFF FAIL glasswort_fec (not signed off): 26 passed; failed: antenna, clocks, electrical

============================ ============ ============ ============ ============
corner                       setup func   setup shift  hold func    hold shift
============================ ============ ============ ============ ============
slow_1p08V_125C              +0.038 ns    +19.044 ns   +0.166 ns    +0.166 ns
typ_1p20V_25C                +1.864 ns    +19.180 ns   +0.113 ns    +0.113 ns
fast_1p32V_m40C              +2.443 ns    +19.256 ns   +0.059 ns    +0.059 ns
============================ ============ ============ ============ ============

TNS was 0 everywhere. Other figures: 81,931 placed cells (66,556 at
synthesis), cell area 1,206,139 um2 (51.4 %), die 3,256,081 um2, 3,612,555
um of signal wire (none on TopMetal1 or TopMetal2) and 519,106 vias, router
markers 0, DRC 0, antenna nets 0, IR drop 0.936 mV (0.078 %), power 69.9 mW
at typical on the workload run (clock 23.1, macros 12.7, leakage 0.017),
sign-off's clock latency 2.298 ns, clock skew 0.665 ns, port skew 0.142 ns,
30 of 30 and 18 of 20 mutants, 99.8 % of lines and 99.3 % of branches.

Own checks: layout-check, scan-flush, reset-x-check and views-check passed.
``scripts/clock_report.tcl`` on the flow's extraction failed::

    earliest arrival:  2.109 ns at u_rs/u_trial_engine/lambda[3][0]$_DFFE_PP_/CLK
    insertion delay:   2.781 ns at u_survivor/gen_bank[2].u_bank/read_capture[52]$_DFFE_PP_/CLK (limit 2.7)
    skew:              0.672 ns (limit 0.6)

Its run on the views' slow SPEF did not start, because make stops a recipe
at its first failing line.

Causes read from this run
-------------------------

- Clock insertion delay and skew. Two registers of survivor bank 2, in the
  channel south of the macro, were clocked 0.17 ns after every other sink
  (next latest 2.607 ns). Their leaf buffer was driven from a branch buffer
  575 um north, across the macro: the routed wire went round it, 0.204 ns
  of wire delay and 0.442 ns of slew at the leaf's input. That branch net
  also drove a register straight, so the routing rule of ``flow/cts.tcl``
  left it at the default width. Placement and global-route estimates of
  the tree (``estimate_parasitics`` on cts.odb) did not show it.
- Clock slew. read_pending of bank 3 hung straight on a branch net that ran
  from north of bank 3 into the channel, at the default width.
- SRAM input slew. The hold buffer u_survivor/hold27969, placed north of
  bank 2 by the route stage's hold repair, drove A_DIN[26] of banks 0 and
  2 round the macro (226 fF of wire). The repair had taken the new net as a
  straight tree, since it had no global route until the legalization.
- The ECO stage's repair_design ran on wire-load models (EST-0027): the
  resizer does not take the SPEF that the stage reads as its parasitics, so
  it found the slew miss and changed nothing. Its setup and hold repair
  read the SPEF through OpenSTA.

The fixes are in 2799b83 (run clock_m7 measured the clock-tree part).
