compact_trial: placement and trial global route of the compact derivative
=========================================================================

Commit ce8776f. ``make compact-place compact-check-floorplan compact-trial``
on release 1.1's reference netlist (build/tei/flow/1_synth.v, the patched
sources synthesized with release 1.0's settings), with
``flow/compact/settings.tcl``. The trial global route takes the placed
database before the scan stitching and the clock tree, with the route
stage's layers and adjustments (Metal2 0.65, Metal3 0.5, Metal4 and Metal5
0.15), and ideal clocks.

Outline (floorplan stage)::

    sized core 1789.44 x 1372.14 um at 60 %
    frozen core 1789.44 x 1372.14 um, starting utilization 60.00 %
    cells 1035338 um2 with 7649 flip-flops as scan, macros 437806 um2
    core 1789.44 x 1372.14 um, die 1804.80 x 1387.26 um, ratio 1.301

The sizing of the netlist gives the plan's core exactly: die 2,503,727 um2,
77 % of release 1.1's 3,256,081 um2. Survivor bank gap 140.48 um, APB gap
between the north macros 220.48 um.

Tie cells (global placement stage)::

    place: tie cells 7454 -> 1115 (fanout up to 8 within 50 um), 46006 um2 removed

Floorplan check on the derivative's targets (``make compact-check-floorplan``),
all passed; the lines that carry figures::

    PASS starting utilization: 60.00 % after scan replacement with a tie cell a load, target 60 %
    PASS tie sharing: tie cells 7454 -> 1115, starting utilization 58.12 % after sharing (60.00 % by the sizing count)
    INFO placed utilization 60.76 % (cells without fill 1053990 um2, macros 437806 um2, core 2455362 um2)
    PASS outline: die 1804.80 x 1387.26 um, ratio 1.301, target 1.29 to 1.31 east-west
    PASS die area: 2503727 um2, at most 2510000 um2

The check fails where it should: with the derivative's targets on release
1.0's placement it failed starting utilization (46.03 % against 60), tie
sharing (no figures in the database) and die area (3,256,081 um2); with
release 1.0's targets on the derivative it failed starting utilization
(60.00 % against 46).

Placement: global placement at density 0.78 (GPL's minimum feasible
density 0.63), timing-driven repair +4.67 % of area. Placed timing at the
slow corner with placement parasitics, scan flip-flops, clock gates, 5 %
OCV and 0.22 ns uncertainty in: WNS +0.139 ns, TNS 0.

Trial global route::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          178992         97380           54.40%             0 /  0 /  0
    Metal3          318683        166154           52.14%             0 /  0 /  0
    Metal4          446123         72580           16.27%             0 /  0 /  0
    Metal5          535366         61868           11.56%             0 /  0 /  0
    Total          1479164        397982           26.91%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 4122770 um

No overflow on any layer. Metal2 and Metal3 came to 54 % and 52 %, against
52 % and 49 % in release 1.0 and the plan's estimate of 63 % and 59 %.

Congestion (the GUI's routing congestion heat map, ``make compact-trial``):
the whole die, the survivor bank gap with the channel between the bank
rows, and the shuffle core (the bounds of the ACS array's cells, 7.7 to
926.9 um east, 381.8 to 1,081.1 um north).

.. image:: compact_trial_congestion.png
.. image:: compact_trial_bank_gap.png
.. image:: compact_trial_shuffle.png

The channel between the bank rows runs at 80 to 100 % of its gcells'
capacity along its length, the gap itself (kept free of cells by the soft
blockage) at 40 to 70 %, and the shuffle core at 60 to 90 %, with no
overflow anywhere.

Slack on the global routes (no repair at this point, ideal clocks): WNS
-1.022 ns, TNS -7.453 ns, hold -0.432 ns. The worst paths are the long
nets that the placement parasitics underestimated, where global routes go
round the macros::

     8    0.350    0.860    0.578    1.033 v u_survivor/place26209/X (sg13g2_buf_2)
     8    0.067    0.600    1.349    2.382 ^ u_survivor/_1961_/Y (sg13g2_nor2_2)
     2    0.076    1.087    0.900    6.607 v u_survivor/_2877_/Y (sg13g2_nand3_1)
     1    0.072    0.739    0.681    7.672 v u_survivor/_2956_/Y (sg13g2_nand2_1)
                                    -1.022   slack (VIOLATED)

These are the weak drives on long nets that the derivative's 1.0 ns
transition limit is set against; the route stage repairs on the global
routes. The clock tree was started on this placement: no overflow, and
placed timing inside 5 % of the period.
