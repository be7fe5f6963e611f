release_1.0: release run of eb34324, SIGNOFF PASS
==================================================

In a clean checkout of commit eb34324 (build/ an empty folder):
``make signoff SIGNOFF_ARGS="-j 6"``, as one uninterrupted ``make``, then
``signoff run signoff/glasswort_fec.toml -D view=eco --release -j 6 --out
build/signoff/release`` on the same build. Nothing was run by hand in
between.

Time, 15 cores, nothing else running: ``make signoff`` 92.0 minutes, of
which 50.1 to the ECO stage's database (synthesis 0.6, floorplan, scan and
grid 0.1, placement 4.7, stitching 0.4, clock tree 4.5, route 37.9, fill
and final 0.2, ECO 1.6), GDS and views 1.6, own checks and picture 3.5,
``signoff run`` 36.8 with 6 jobs. The release run took 18.8 minutes with
6 jobs.

Verdicts
--------

The ``signoff run`` inside ``make signoff`` ended SIGNOFF PASS, 29
passed; lock was not applicable in it, since the checkout's location had no
locked limits beside it to compare. The same locked limits were then put
beside the checkout, ``signoff lock`` passed there, and the release run
compared them:

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 13 s
    PASS  structure    7 of 7 items passed, 31 s
    PASS  placement    3 of 3 items passed, 41 s
    PASS  antenna      1 of 1 items passed, 66 s
    PASS  crossings    8 of 8 items passed, 93 s
    PASS  bench        16 of 16 items passed, 111 s
    PASS  grid         7 of 7 items passed, 134 s
    PASS  equiv        6 of 6 items passed, 153 s
    PASS  parasitics   3 of 3 items passed, 176 s
    PASS  electrical   19 of 19 items passed, 178 s
    PASS  slack        39 of 39 items passed, 191 s
    PASS  corners      12 of 12 items passed, 192 s
    PASS  constrained  19 of 19 items passed, 312 s
    PASS  clocks       16 of 16 items passed, 312 s
    PASS  sdc          21 of 21 items passed, 312 s
    PASS  exceptions   3 of 3 items passed, 312 s
    PASS  coverage     3 of 3 items passed, 392 s
    PASS  macros       15 of 15 items passed, 424 s
    PASS  drc          3 of 3 items passed, 760 s
    PASS  lvs          12 of 12 items passed, 763 s
    PASS  routing      6 of 6 items passed, 773 s
    PASS  gatesim      24 of 24 items passed, 795 s
    PASS  power        4 of 4 items passed, 821 s
    PASS  mutants      2 of 2 items passed, 962 s
    PASS  ir           2 of 2 items passed, 1082 s
    PASS  rtl          6 of 6 items passed, 1112 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        8 of 8 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS glasswort_fec: 30 passed; not applicable: frozen, rebuilt, levels, faults

Notes that the release run printed and that differ from signoff_m8's:
the DRC check did not run the kit's extra rules ("this is a release of
over 10,000 cells"; the run inside ``make signoff`` ran them and passed,
which is the DRC's time difference), and the mutant scores were stated as
the design's own bench alone, which binds at a release: 100.0 % of all
mutants and 90.0 % of control mutants. The two control survivors are those
that tb/README.rst describes as changing nothing at any port.

Figures
-------

Every figure of report.json equals that of run signoff_m8 except the RTL
simulation time (8.34 s against 8.37 s). The record check compared 20
figures with runs/signoff.csv and passed.

============================ ============ ============ ============ ============
corner                       setup func   setup shift  hold func    hold shift
============================ ============ ============ ============ ============
slow_1p08V_125C              +0.386 ns    +19.045 ns   +0.121 ns    +0.121 ns
typ_1p20V_25C                +1.898 ns    +19.181 ns   +0.096 ns    +0.096 ns
fast_1p32V_m40C              +2.452 ns    +19.256 ns   +0.027 ns    +0.027 ns
============================ ============ ============ ============ ============

Identity with signoff_m8 (commit ac24465; eb34324 differs from it only in
how route.tcl writes its electrical repair on the global routes, and in
documents): the logs of the placement, clock-tree, route, final and ECO
stages are equal line for line once times, memory and paths are left out;
the final netlist and the three Liberty views are byte-identical; the slow
SPEF differs only in its date line; the GDS differs only in the 315
timestamp records of its library and structures; the layout picture is
byte-identical to ``signoff_m8.png``.

Own checks
----------

layout-check, clock-report (2.542 ns insertion, 0.346 ns skew on the
flow's extraction at the slow corner), scan-flush, reset-x-check and
views-check passed inside ``make signoff``.
