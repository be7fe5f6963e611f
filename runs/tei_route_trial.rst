tei_route_trial: held-net route on the database of release 1.0
===============================================================

The ECO of release 1.1 must route its new nets without touching the wires
of release 1.0. Two earlier runs showed why a plain detailed route in a new
session cannot: in eco_m5 it took every net again from its guides, and in
signoff_m7 it left 289 double-width clock nets open with no marker.

Cause
-----

We read the router's reader and writer in the public OpenROAD source
(``drt/src/io/io.cpp``; the installed 26Q2 binary was not traced):

- ``io::Parser::updateNetRouting`` reads each regular net's wire back with
  the layer's default width. It skips the path's non-default rule (the
  ``RULE`` opcode), so a double-width clock wire comes in at single width.
- ``io::Writer::updateDb`` destroys the wire of every net that is not of
  type FIXED and writes all regular nets again from the router's own model.
- The guides of every net stay in the database from the route stage, so
  the router takes every net, not only the changed ones.

So in a new session every net is rewritten, and the clock nets with the
double-width rule are rewritten from a model that has them at the wrong
width. We did not trace which step then opens them.

Method
------

``flow/tei_route.tcl`` holds every net that the ECO does not touch:

- its shapes are copied exactly into special wires (truncated ends, so the
  router reads each rectangle as it is), and the net is made special, which
  the router neither routes nor writes back;
- its regular wire is detached from the net for the route (the writer would
  destroy it) and attached again afterwards, then compared shape by shape
  with the copy taken before; the stage fails on any difference;
- its guides are dropped (the router stops with DRT-0218 on a guide of a
  special net);
- the database's access points are removed before the route, because the
  writer crashed on them (signal 11 in ``dbITerm::setAccessPoint``) when
  they came from the earlier route.

Trial
-----

``make tei-route-trial`` (flow/tei_route_trial.tcl) reads the ECO stage's
database of run release_1.0, removes the wires of four nets (the next state
of ``ts_data[7]``, that of ``apb_prdata[11]``, a scan link of chain 7 and the
clock leaf ``clknet_leaf_4_dec_clk_trunk_4``, which has the double-width
rule), holds the other 82,172 nets and routes::

    tei: 82172 nets held as special wires
    tei: 6230 access points removed
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.
    tei: 82172 held nets released, every one with its wires unchanged

The session took 44 s on 8 threads; the four nets got 313 um of wire.
Sign-off's routing, parasitics and slack checks on the result
(``signoff run signoff/glasswort_fec.toml -D view=trial --only
routing,parasitics,slack -j 6``, 4.6 minutes)::

    PASS  parasitics   3 of 3 items passed, 85 s
    PASS  slack        39 of 39 items passed, 85 s
    PASS  routing      6 of 6 items passed, 276 s
    figures: setup_slack_ns=0.3864 hold_slack_ns=0.026813

=================== ============ ===============
figure              release_1.0  tei_route_trial
=================== ============ ===============
setup slack (ns)    +0.386       +0.386
hold slack (ns)     +0.027       +0.027
open nets           0            0
routing markers     0            0
=================== ============ ===============

The method was taken for the ECO stage (run tei_m1). The trial ran with
the first state of ``flow/tei_route.tcl``, which did not yet copy the held
wires' patches (RECT); its four nets met none, and run tei_m1 shows what
that missed. Not checked in this trial: DRC and LVS of a GDS, antennas,
and nets with more than four pins.
