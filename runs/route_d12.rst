route_d12: detailed route of the depth-12 design
================================================

The scripts of commit 51c19c5 (stitch and clock tree of 50bb233, route on
8 threads) on the depth-12 placement. The scan stage gave eight chains of
955 or 956 flip-flops, chain 7 holding every pclk register and the nearest
dec_clk ones through two lockup latches. After the clock tree and its
repair, with placement parasitics, at the slow and fast corners:

::

    worst slack max -0.07
    worst slack min 0.10
    tns max -0.20

The global route wrote no congestion report, so it ended with no overflow.
The repair on global routes then gave:

::

    worst slack max -0.05
    worst slack min 0.08
    tns max -0.05

Detailed routing went from 18,038 markers after the first pass to 191
after the fourth iteration, 11 by the 36th and 3 from the 49th on. The last three are TopMetal1
shorts and a spacing marker among survivor nets beside the VDD strap at
x = 700.7 um, over the lower survivor banks, and all 64 iterations left
them:

::

    violation type: Short
        srcs: net:u_survivor/net27243 net:u_survivor/net27734
        bbox = (703.8200, 210.0200) - (705.4600, 257.0200) on Layer TopMetal1
    [INFO DRT-0267] cpu time = 10:36:16, elapsed time = 01:51:32
    [INFO ANT-0002] Found 12 net violations.

========== ============
layer      wire (um)
========== ============
Metal2       941,866
Metal3     1,411,253
Metal4       587,553
Metal5       515,260
TopMetal1      8,544
TopMetal2          0
========== ============

The stage then repaired antennas and routed again in the same session,
which would have repeated all 64 iterations over the three markers for
each diode round. It was stopped once the first routed database was
written. Two attempts at a finishing stage in a new session were made on
that database:

- Removing the wires of the five marked nets and routing again stopped
  with DRT-0206 (``u_survivor/net27243 1 pin not visited``): the router
  took the ripped nets on their old guides, with or without an
  incremental global route around the removal.
- Diode repair after an incremental global route, with the marked nets
  left wired, went 2,288, 2,203, 2,188, 92, 24, 24, 7 and 7 markers in
  eight iterations of 3 to 5 minutes each. It was stopped there, since
  the ECO stage makes the same route.

Fix: the route stage now ends at its detailed route (commit f6225c8), and
the ECO stage, which routes the whole design again after its timing
repairs, also takes the route stage's markers and antenna violations.
