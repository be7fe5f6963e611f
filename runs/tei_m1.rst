tei_m1: the ECO stage of release 1.1, from first run to a clean route
=====================================================================

``make tei`` on the ECO stage's database of run release_1.0 (the build of
that run, rebuilt byte-identical), with the patched sources of commit b4b4a3a
and earlier states of ``flow/tei.tcl`` and ``flow/tei_route.tcl``. Four runs
of the stage were needed; sign-off judged the last two.

Every run added the same logic: 33 cells mapped from ``eco/tei_logic.v``,
the four registers, a tie cell, a buffer and a diode for ``apb_pwdata[11]``.
The registers were stitched into these links, each between two registers
of its own clock::

    tei: u_registers/mark_errors_hold$_DFFE_PP_ stitched between u_registers/ctrl_hold\[4\]$_DFFE_PP_ and u_registers/ctrl_hold\[0\]$_DFFE_PP_
    tei: u_registers/mark_errors_capture$_DFFE_PN0P_ stitched between u_registers/u_uncorrectable_sender/u_sync/stage2$_DFF_PN0_ and u_registers/config_capture\[0\]$_DFFE_PN0P_
    tei: u_registers/mark_errors_written$_DFFE_PN0P_ stitched between u_registers/config_capture\[0\]$_DFFE_PN0P_ and u_registers/config_written\[0\]$_DFFE_PN0P_
    tei: u_output/mark_flag$_DFFE_PN0P_ stitched between u_output/byte_index\[0\]$_DFFE_PN0P_ and u_output/error_flag$_DFFE_PN0P_

Runs
----

1. Only the 87 nets on new cells were routed, every other net held. The
   router went from 119 markers to 31 and stayed there until iteration 24
   ended with 34, all on Metal2: shorts and spacing between new wires and
   held nets whose Metal2 wires ran over the new cells' pins, for example::

       violation type: Short
           srcs: net:u_registers/net23394 net:u_registers/mark_errors_hold

   The new cells sit in sites that had only fill under existing Metal2.
   Fix: the nets that run over a new cell's pins on Metal1 and Metal2 (within
   0.48 um of the cell) lose their wires and are routed too.
2. 87 touched and 74 such nets routed, 0 markers, and after one antenna
   round (3 diodes on one net) 0 antennas. The stage's report then showed
   two nets of ``u_registers`` at a fanout of 9: a register output read by
   two new cells had been picked for the room of one. Fix: each reading
   cell takes its own net of the tree with room, and where a tree is full a
   new buffer takes over the load nearest to the cell as well.
3. 89 touched and 77 other nets routed, 0 markers, 0 antennas, 44 cells
   (one buffer where ``u_registers/net26065`` was full). Sign-off on this
   database passed size, structure, antenna, placement, grid, equiv (6 of 6),
   crossings, parasitics, electrical, slack (39 of 39), corners,
   constrained, clocks, sdc, exceptions, frozen, macros, power, ir and rtl,
   and failed routing and LVS::

       FAIL  routing      4 of 7 items passed, 508 s
             fail rules/Metal_Spacing/Metal2: 21 ... clknet_1_1__leaf_dec_clk_trunk_4 and u_rs/syndromes[78] ...
             fail shorts: 1 shorts: net23178 to u_output/_0336_ on Metal3 at 1786.565 663.180 um
       FAIL  lvs          11 of 12 items passed, 772 s
             fail shorts: 1 shorts: net23178 [...] with u_output/_0336_ [...]

   Each marker paired a routed net with a held one. The held copies lacked
   the wires' patches: the path iterator of odb leaves out the RECT entries
   (min-area patches, 123,865 in this block), so the router did not see
   them, while the checker does. The Metal3 short is new wire over the patch
   ``RECT ( -570 -100 0 100 )`` of ``u_output/_0336_`` at (1787.04, 663.18).
   Fix: the stage writes a DEF of the block before each route and copies
   every held net's patches from it as well.
4. 89 touched and 79 other nets routed, 0 markers, after one antenna round
   0 antennas, 44 cells, 0 partially annotated drivers. Sign-off's routing
   check (``--only routing,frozen,goals``) passed::

       PASS  frozen       7 of 7 items passed, 105 s
       PASS  routing      6 of 6 items passed, 272 s
       figures: cells_added=40 cells_removed=0 cells_moved=0 nets_rerouted=154

   Sign-off counts 40 added cells where the stage counts 44, four of which
   are diodes, and 154 rerouted nets where the stage routed 168; we did not
   look into how it counts either. Its function checks on the
   patched sources and this database passed: lock, design, bench (12 runs),
   coverage (99.8 % lines, 99.3 % branches), mutants (29 of 30 and 18 of 20
   in control logic), gatesim (24 of 24), rtl, power (69.6 mW) and ir.

The stage takes about 13 minutes on 8 threads, most of it in the two
detailed routes (each reads the whole block and builds its pin access) and
the three DEFs it writes for the patches. Its flow estimates at the end:
setup +0.39 ns and hold +0.03 ns, the same as release 1.0's; the
``ts_data[7]`` next state, through the new OR, has +0.65 ns from ts_ready
at its 4.0 ns input budget.

Shift-mode hold on the new scan links was read in an OpenROAD session on
run 4's ``tei.odb`` with ``constraints/shift.sdc``, the fast corner's
libraries and ``tei_fast.spef``, by ``report_checks -path_delay min`` to the
scan input of each register on a new link:

=========================================== ====================================== =========
scan input of                               from                                   hold (ns)
=========================================== ====================================== =========
mark_errors_hold                            ctrl_hold[4]                           +0.188
ctrl_hold[0]                                mark_errors_hold                       +0.262
mark_errors_capture                         u_uncorrectable_sender/u_sync/stage2   +0.168
config_capture[0]                           mark_errors_capture                    +0.202
mark_errors_written                         config_capture[0]                      +0.183
config_written[0]                           mark_errors_written                    +0.438
mark_flag                                   byte_index[0]                          +0.233
error_flag                                  mark_flag                              +0.245
=========================================== ====================================== =========

What this record does not cover: DRC of run 4's GDS and a whole sign-off
run, which run release_1.1 made from a clean checkout.
