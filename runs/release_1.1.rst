release_1.1: release 1.1 from a clean checkout of b4b4a3a
=========================================================

``git clone`` of b4b4a3a into an empty folder beside the locked limits,
``build/`` an empty folder, then::

    make -j2 signoff SIGNOFF_ARGS="--record -j 6"

on a 15-core machine. It rebuilt release 1.0, signed it off, applied the ECO
and signed that off, the two branches side by side once release 1.0's
database existed:

================================================ ==========
step                                             minutes
================================================ ==========
synthesis to release 1.0's ECO database          52.0
ECO stage (``flow/tei.tcl``)                     7.5
ECO GDS, views (six sessions), own checks        7
release 1.0 sign-off (beside the ECO)            42
ECO sign-off                                     39
whole ``make``                                   106.3
================================================ ==========

Both runs ended SIGNOFF PASS::

    SIGNOFF PASS glasswort_fec: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS glasswort_fec_tei: 30 passed; not applicable: rebuilt, levels, faults, record

The record of ``glasswort_fec_tei`` was written to ``runs/signoff.csv``
(release 1.0's rows did not change) and committed as 3a2f4fa, which the
checkout was brought to before the release runs (that commit changes only
``runs/signoff.csv``). Then, side by side::

    signoff run signoff/glasswort_fec.toml -D view=eco --release -j 6
    signoff run signoff/glasswort_fec_tei.toml --release -j 6

They took 16.3 and 17.8 minutes and ended::

    SIGNOFF PASS glasswort_fec: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS glasswort_fec_tei: 31 passed; not applicable: rebuilt, levels, faults

Both record checks passed 20 of 20 against ``runs/signoff.csv``, the ECO's
frozen check 7 of 7 and its goals 12 of 12 (cells added 40, moved 0,
removed 0, nets rerouted 154). At release sign-off left out the kit's
extra DRC rules ("this is a release of over 10,000 cells"); the runs inside ``make
signoff`` ran them and passed. Every figure of the release runs but the RTL simulation time equals
that of the runs inside ``make signoff`` below.

Release 1.0 rebuilt
-------------------

Release 1.0's final netlist (``eco.v``), its DEF and its three Liberty views
are byte-identical to those of run release_1.0; the reference synthesis
differs only in the source paths of its attributes, the SPEF only in its
date line, the GDS in its timestamps. Its own checks passed as before
(clock report 2.542 ns and 0.346 ns, 2.588 ns and 0.348 ns on the views'
SPEF; scan flush 7,645 registers; reset-x-check; views-check).

The ECO
-------

The ECO stage's netlist and DEF are byte-identical to those of run tei_m1's
fourth run. Its log::

    tei: 33 logic cells in build/tei/flow/tei_logic_mapped.v
    tei: u_registers/net26065 full, tei_51 moved behind tei_buffer_1
    tei: 41 cells added
    tei: 89 nets touched
    tei: 79 more nets over the new cells' pins, 168 nets to route
    tei: 82049 held nets released, every one with its wires unchanged
    tei: antenna round 1, 3 diodes on 1 nets
    tei: 82216 held nets released, every one with its wires unchanged
    tei: 0 routing violations, 0 antenna violations
    tei: 0 partially annotated drivers, 0 touched nets without parasitics
    tei: 44 cells added, 168 nets routed

Own checks on the ECO database: layout-check passed; clock report 2.542 ns
and 0.351 ns on the flow's extraction, 2.588 ns and 0.354 ns on the views'
slow SPEF; scan flush through all eight chains, 7,649 registers
(chains 2, 6 and 7 longer by 1, 2 and 1); reset-x-check passed;
views-check passed in both modes, every Liberty view read strictly with 0
faults.

Sign-off figures of ``make signoff``
------------------------------------

=============================== ================ ================
figure                          release 1.0      release 1.1
=============================== ================ ================
setup func slow / typ / fast    +0.386 / +1.898  +0.387 / +1.728
                                / +2.452 ns      / +2.301 ns
setup shift slow                +19.045 ns       +19.044 ns
hold func slow / typ / fast     +0.121 / +0.096  +0.121 / +0.096
                                / +0.027 ns      / +0.027 ns
hold shift fast                 +0.027 ns        +0.027 ns
clock latency, skew             2.259, 0.332 ns  2.258, 0.337 ns
port skew                       0.115 ns         0.116 ns
placed cells                    81,835           81,879
cell area                       1,204,464 um2    1,205,081 um2
wire length                     3,610,479 um     3,620,271 um
IR drop, worse rail             0.842 mV         0.843 mV
power, typical                  69.61 mW         69.64 mW
DRC, LVS, antennas              0, clean, 0      0, clean, 0
cells added / moved / removed   n/a              40 / 0 / 0
nets rerouted                   n/a              154
mutants, control mutants        30/30, 18/20     29/30, 18/20
coverage, lines / branches      99.8 / 99.3 %    99.8 / 99.3 %
=============================== ================ ================

The worst typical and fast setup path of release 1.1 is ts_ready to
``ts_data[7]`` through the new OR; the slow corner's is unchanged. The
mutant that survives in release 1.1's draw, ``u_apb_ready_sync.stage2``
never reset, is argued port-invisible in the patched ``tb/README.rst``.

What was not run: no top-level timing with the views, and the kit's extra
DRC rules only inside ``make signoff``, not at release.

After the release, commit 4ce7380 restructured ``flow/tei.tcl`` and
``flow/tei_route.tcl`` (one legalization proc, the held nets' patches read
once for the first route). ``make tei`` with it on the same release 1.0
database gave ``tei.v``, ``tei.def`` and the three corner SPEF files
byte-identical to this run's (the SPEF date lines aside) in 9.9 minutes.
