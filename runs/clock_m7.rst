clock_m7: clock-tree changes on the stitched database of signoff_m6
====================================================================

The clock-tree stage with branch-net registers moved to leaf nets and far
leaves moved to nearer branch nets (the working tree between 4831bb4 and
2799b83, without the delay-chain trim), run on stitch.odb of run
signoff_m6, then the route, fill and final stages of 4831bb4 by hand, and
``scripts/clock_report.tcl`` on the final stage's extraction. The route
stage stopped with a Tcl error after writing route.odb, because its script
was edited while it ran; route.odb, fill and final are complete.

The stage moved 110 registers off branch nets and 32 leaf buffers to nearer
branch nets.

============================== ================ ================
figure, slow corner, flow's    signoff_m6       clock_m7
extraction
============================== ================ ================
insertion delay                2.781 ns         2.638 ns
skew                           0.672 ns         0.431 ns
earliest sink                  2.109 ns         2.207 ns
ungated registers              2.256 - 2.781    2.377 - 2.638
gated registers                2.109 - 2.541    2.207 - 2.543
============================== ================ ================

The latest sinks were now the survivor read capture registers of banks 0
and 2 (ungated), and the latest gated register 0.095 ns earlier. The
ungated registers reach their tree through seven delay buffers of about
0.1 ns each, which the tree builder adds to meet the gated branches on its
own estimate. 2799b83 takes buffers off that chain while the ungated latest
stays at or above the gated latest on the placement estimate; on the
stitched database of signoff_m6 it took one of seven (clock-tree stage log
only; not routed).
