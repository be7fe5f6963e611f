release_1.2: release 1.2, the compact derivative beside releases 1.0 and 1.1
============================================================================

How it was run
--------------

A clean checkout of 61cc39e with the locked files beside it, build folder
empty, on a 15-core machine:
``make -j3 signoff SIGNOFF_ARGS="--record -j 6"``, from 06:37. At 07:41,
while release 1.0's and the derivative's route stages ran, the checkout was
moved to 5e78ae8, whose only change to a stage input is
``flow/compact/repair.tcl`` (``git diff --stat 61cc39e 5e78ae8``: that file
and ``doc/design_review.rst``); the derivative's repair stage started at
08:00 with the script of 5e78ae8. Every stage of the three configurations
therefore ran from the files of 5e78ae8.

The make ran release 1.0's branch and the derivative's side by side and the
ECO of release 1.1 on release 1.0's database. After 126 minutes (08:44)
release 1.0 and the derivative had ended SIGNOFF PASS. Release 1.1's
sign-off had been killed by the kernel's out-of-memory killer (the signoff
process at 8.9 GB resident, with three sign-off runs and their DRC and LVS
sessions side by side in 48 GB), so make stopped with an error. It was run
again alone, ``make signoff-tei SIGNOFF_ARGS="--record -j 6"``, which redid
no stage (its own checks and the sign-off only) and took 44 minutes:
SIGNOFF PASS glasswort_fec_tei, 30 passed. Its figures equal the rows
already in ``runs/signoff.csv``, which did not change.

The derivative's record rows from ``--record`` were committed (0af321a;
release 1.0's rows did not change) and the checkout moved to that commit
before the release runs, ``signoff run --release`` of each configuration,
at most two sign-off runs at a time: the derivative in 19.0 minutes and
release 1.0 in 18.2 minutes, one after the other beside release 1.1's
sign-off, then release 1.1 alone in 15.0 minutes.

Time in ``make -j3 signoff``, with the three branches sharing the machine:

====================================== ===============
stage                                  ends (minutes)
====================================== ===============
derivative's global placement          5
derivative's placement                 7
derivative's clock tree                13
release 1.0's final database           66
release 1.0's ECO stage                68
release 1.1's ECO stage                78
derivative's route stage               80
derivative's repair stage              89
derivative's GDS, views                94
release 1.0's sign-off                 about 121
derivative's sign-off                  126
====================================== ===============

Releases 1.0 and 1.1 rebuilt
----------------------------

Compared with ``cmp`` against the build of run release_1.1 (a clean
checkout of b4b4a3a):

- release 1.0's ``eco.v`` and ``eco.def`` are byte-identical, and so are
  its three Liberty views;
- release 1.1's ``tei.v`` and ``tei.def`` are byte-identical, and its four
  SPEF files (``tei.spef`` and the three corners') differ only in their
  ``*DATE`` line; its six Liberty views are byte-identical;
- both reference syntheses differ only in the source paths of their
  ``src`` attributes (no other line differs once the checkout's path is
  replaced).

Release 1.0's figures in this run equal run release_1.0's: setup +0.386
ns, hold +0.027 ns, 81,835 placed cells, 1,204,464 um2, 69.61 mW, IR drop
0.842 mV, clock latency 2.259 ns and skew 0.332 ns, port skew 0.115 ns.

The derivative
--------------

From ``make signoff`` (the release run's figures are the same database's):

=================================== ======================================
figure                              measured
=================================== ======================================
die, core                           1,804.80 x 1,387.26 um (2,503,727 um2,
                                    1.301:1); 1,789.44 x 1,372.14 um
starting utilization                60.00 % by the sizing count (a tie
                                    cell a load), 58.12 % after tie sharing
placed utilization at the end       65.05 % (1,159,432 um2 of cells
                                    without fill, own layout check)
tie cells                           7,454 before sharing, 1,115 after
cells                               66,474 in the reference synthesis,
                                    63,078 logic cells, 75,723 placed;
                                    1,159,570 um2
wire length                         3,293,310 um
setup, func, slow / typ / fast      +0.111 / +1.538 / +2.168 ns, TNS 0
setup, shift, slow                  +18.913 ns
hold, slow / typ / fast             +0.200 / +0.111 / +0.022 ns (func;
                                    shift within 0.001 ns)
clock, own report                   2.506 ns, skew 0.391 ns (flow's
                                    extraction); 2.561 ns, 0.402 ns
                                    (views' slow SPEF); earliest 2.115 and
                                    2.158 ns
clock, sign-off                     latency 2.202 ns, skew 0.383 ns, port
                                    skew 0.209 ns, slew 48.08 ps at the
                                    typical corner
shift hold, every chain link        +0.200, +0.111, +0.050 ns at the slow,
                                    typical and fast corners (own check,
                                    7,649 scan inputs, two behind lockup
                                    latches with no hold relation)
DRC, LVS, antennas                  0 (862 KLayout rules, the kit's extra
                                    rules included), clean, 0
IR drop                             VDD 0.929 mV (0.077 %), VSS 0.868 mV
                                    (0.072 %), at 490 and 468 feed points
power, typical, workload run        69.21 mW: internal 53.02, switching
                                    16.18, leakage 0.017; clock 22.45,
                                    sequential 22.95, combinational 11.14,
                                    macros 12.68
repair on the routed database       6 cells added, 3 resized, 23 nets
                                    touched, 49 routed, 76,031 nets held
                                    and unchanged, 0 markers, 0 antennas
=================================== ======================================

Own checks in ``make signoff``: layout check on the derivative's targets,
clock report on both extractions, scan flush through the eight chains
(956 flops in chains 0 to 5 and 7, 957 in chain 6), reset check, views
check in func and shift, and shift hold, all passed.

``make signoff`` of the derivative::

    PASS  drc          3 of 3 items passed, 1683 s
    PASS  goals        8 of 8 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS glasswort_fec_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Release runs
------------

::

    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS glasswort_fec_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS glasswort_fec: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  frozen       7 of 7 items passed, 274 s
    PASS  goals        12 of 12 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS glasswort_fec_tei: 31 passed; not applicable: rebuilt, levels, faults

.. image:: release_1.2.png

The layout picture is the derivative's signed database (survivor banks on
the south edge, the reliability and deinterleaver memories on the north
edge, the codeword memory on the east edge; Metal2 and Metal4 in green,
Metal3 and Metal5 in orange).
