r13_trial: release 1.3's flow through the own checks, on a first version of the patch
=======================================================================================

Working tree before 67a9fe9, with ``eco/r13.patch`` holding only the RTL of
repairs 1 to 5 and not yet the line of ``rs_trial_engine.v`` that keeps
byte 0 in the correction list. ``make r13-place r13-check-floorplan`` and
``make r13-checks r13-gds``, release 1.0's outline with ``flow/r13``. The
run tried the stages, not the function: the bench of the patch came later.

Placement (floorplan check, all passed)::

    PASS starting utilization: 46.16 % after scan replacement with a tie cell a load, target 46 %
    PASS tie sharing: tie cells 7751 -> 1262, starting utilization 44.68 % after sharing (46.16 % by the sizing count)
    worst slack max -0.062

The placed worst path (ideal clocks) runs through the trial engine's
``g_update[7]`` multiplier into ``auxiliary[7][4]``, logic that the patch
does not change. Global route of the route stage, no overflow::

    Metal2          242800        126655           52.16%             0 /  0 /  0
    Metal3          436059        218451           50.10%             0 /  0 /  0
    Metal4          606230         87583           14.45%             0 /  0 /  0
    Metal5          731608         74193           10.14%             0 /  0 /  0

Stage times: synthesis 3 minutes, floorplan to placement 10, stitch and
clock tree 7, route stage 38, fill, final and repair 4.

Repair on the routed database (``flow/compact/repair.tcl``)::

    repair: before
    worst slack max -0.005
    worst slack min -0.006
    repair: scan link, u_registers/u_running_sync/stage1$_DFF_PN0_ and u_registers/losses_copy\[1\]$_DFFE_PN0P_ change places before scan_lockup_7_0
    repair: u_survivor/gen_bank[2].u_bank/u_macro/A_DIN[26] at 0.69 ns (limit 0.60), 2 loads of u_survivor/net24686 behind slew_repeater_1
    repair: 5 cells added, 1 resized, 0 removed, 0 antenna diodes
    repair: 19 nets touched, 28 nets routed
    repair: 0 routing violations, 0 antenna violations
    worst slack max 0.403
    worst slack min 0.027

Own checks (run by hand, since the views stopped on a missing Python
module, liberty-parser, which was then installed): clock report 2.630 ns
and 0.370 ns on the flow's extraction, 2.685 ns and 0.375 ns on the views'
slow SPEF (limits 2.7 and 0.6); scan flush, reset check and views check
passed; shift hold worst +0.060 ns.

What followed: the insertion delay on the views' SPEF has 15 ps left, the
most of any release (2.588 ns in release 1.0), which the release run must
watch. Sign-off was not run on this database.
