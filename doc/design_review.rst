Design review
=============

The plan of glasswort_fec was reviewed twice by readers who had only the
requirements and the plan, once before design work and once later. Each row
below is a fault that the reviewers could show with a concrete case. The fixes
are in the specification and in ``interface.rst``. The last column names the
bench run that covers the case (``+test=NAME`` in ``tb/glasswort_fec_tb.sv``),
with the case from ``tests/cases`` where the run loads more than one, or else
the flow step. A run marked "skew" is the same run under
``tb/glasswort_fec_skew_tb.sv``, which gives each change at a synchronizer
input a random extra cycle. Only there can two synchronizers that see one
reset deliver it a cycle apart.

First review
------------

==== ============================================= ======== ============================================= ====================
id   failing case                                  severity fix                                           covered by
==== ============================================= ======== ============================================= ====================
R1   A stream that locks at group position 1 to 7  high     Lock on three sync bytes, which also gives    groups, workload
     restarts the derandomizer only at the next             the polarity. Each codeword carries its
     0xB8 at the output, so the first packets               group position to a derandomizer preset from
     leave with the wrong sequence and no error             eight stored states.
     flag. Two sync bytes cannot fix the
     polarity, since (0xB8, 0x47) fits both.
R2   With every port registered, ts_ready =        high     Outputs and symbol inputs stay registered.    backpressure,
     1,0,1,1 drops one byte and repeats the next,           ts_ready drives the output load enable        registers
     and a registered apb_paddr makes each zero-            directly, and the APB inputs are decoded
     wait read return the previous address.                 into prdata, pslverr and the write enables
                                                            in the same cycle.
R3   With the enable in the pclk domain, presetn   high     Enable and configuration are dec_clk          resets, crossings
     alone stopped the decoder and cost lock and            registers changed only by write events. Each
     eleven packets of fill. Toggle crossings               domain's ready state is synchronized into
     reset on one side invent an event or                   the other, and receivers follow a toggle
     complete an empty snapshot, depending on               without taking events while the sender is
     history.                                               not ready.
R4   A write in the first access after presetn     high     apb_pready comes from a register that the     resets, crossings
     completed while the register block was                 synchronized reset clears.
     still held in reset, and was lost.
R5   A 90 degree carrier error gives symbols that  high     A rotation register (swap and invert one      carrier
     no code path produces, so nothing locks. The           branch), set by software.
     polarity search only resolves 180 degrees.
R6   The two macro rows needed 1,749 um at the     high     Survivor band 80 um from the west edge with   floorplan check
     area estimate, and the netlist before scan             banks 1 and 3 flush east, 125 um APB gap,     (scripts/
     replacement is about 80,000 um2 smaller,               utilization measured after scan               check_floorplan.tcl)
     which gives a core under 1% wider than the             replacement. The rows need about 1,694 um,
     rows.                                                  held down to 578,000 um2 of cells.
R7   The exchange network groups bytes about 260   medium   The candidate phase goes to the exchange      byte_phase, trials4
     steps before the decoded stream reaches the            network at the first sync byte, lock is       (case ranking_phases)
     sync search. A phase sent at lock leaves the           confirmed at the third, and the phase is
     first 30 bytes of the first codeword grouped           frozen while locked.
     on the old phase, with wrong erasures.
R8   In the first three phases after enable the    medium   Decoded bits are invalid until the first      four-state reset
     traceback reads banks that were never                  bank written after enable is decoded. No      simulation, gatesim
     written, and 192 unknown bits reach the                memory word is used before it is written.
     sync search.
R9   The step enable stopped only for a missing    medium   The step enable and sym_ready fall while no   backpressure
     symbol. With ts_ready low for about 4,700              codeword slot is free. Five slots are used,
     cycles, codeword N + 3 overwrote N.                    and the absorbed stall is stated.
R10  The TS port carries 188 of 204 bytes, so      medium   The figure counts accepted symbols per cycle  peak
     counting TS bytes gives 0.922 bits per cycle           at rate 1/2 in the peak run, which also
     at full speed.                                         checks every packet. An RTL assertion checks
                                                            that the trial engine is idle whenever a new
                                                            codeword completes.
==== ============================================= ======== ============================================= ====================

The first review also found that the fifth trial (16 erasures) is always
taken, because no redundancy is left to reject it. ts_error therefore needs
MAX_TRIALS below 5 (run ``trials4``). It estimated the clock insertion delay
from the southwest entry at 2.4 to 2.5 ns, close to the 2.7 ns limit. The
routed block reached 2.542 ns with 0.346 ns of skew (run signoff_m8).

Second review
-------------

==== ============================================= ======== ============================================= ====================
id   failing case                                  severity fix                                           covered by
==== ============================================= ======== ============================================= ====================
S1   presetn clears the write toggle and the pclk  high     A received event is held two cycles and       registers,
     ready flag at once. The two reach dec_clk              dropped if the sender becomes not ready       crossings (skew),
     through separate synchronizers, so the                 meanwhile. The ready flag stays low at least  resets (skew),
     toggle can arrive a cycle early and be taken           four cycles past the release. The held        registers (skew);
     as a write of cleared data, which stops the            configuration pair is kept out of presetn     run bench_m103
     decoder.                                               (commit b6c8a24, see tb/README.rst).
S2   After dec_rst_n alone, the unchanged write    high     After its own reset, each receiver follows    resets, crossings
     toggle reaches the cleared synchronizer and            the toggle for four cycles before it takes
     looks like an edge, so the last CTRL write is          events. Tested after an odd and an even
     replayed and the decoder enables itself.               number of earlier writes.
S3   At boot, with presetn released first, writes  high     Writes to CTRL, SYNC_CFG and SNAPSHOT get     resets
     to the dec_clk configuration are answered              pslverr and are not sent until the decoder
     OKAY and lost, so the decoder never starts.            side reports it is ready (STATUS.DEC_READY).
S4   A transfer whose setup phase falls inside the high     prdata and pslverr are also loaded in the     resets
     reset synchronizer's delay completes without           access phase while pready is low, and a
     being decoded. The write is lost, and a read           write is performed when psel, penable and
     returns the reset value of prdata.                     pready are all 1.
S5   The plan gives two schemes for the            medium   Only the dec_clk registers changed by write    registers
     configuration crossing (held pclk data, or             events remain. A write made while enabled is
     dec_clk registers), which behave differently           kept for the next enable, and only ENABLE
     at presetn and for writes while enabled.               acts at once.
==== ============================================= ======== ============================================= ====================

Review of the transport error indicator ECO
-------------------------------------------

Release 1.1 adds CTRL.MARK_ERRORS by a functional ECO on the signed database
of release 1.0. The change was reviewed against the requirements, the
plan's ECO section and the released design.

==== ============================================= ======== ============================================= ====================
id   failing case                                  severity fix                                           covered by
==== ============================================= ======== ============================================= ====================
E1   A detailed route started in a new session on  high     Every net that the ECO does not touch is      run tei_route_trial
     the routed database reroutes every net from            held as special wires, copied shape by        (sign-off's
     its guides (run eco_m5) and leaves 289                 shape, and its own wire is detached during    routing, parasitics
     double-width clock nets open with no marker            the route and compared after it. The stage    and slack checks);
     (run signoff_m7).                                      fails on any changed held net, on a marker    run tei_m1
                                                            and on a touched net that extraction leaves   (frozen, routing,
                                                            open (``flow/tei_route.tcl``).                nets_rerouted)
E2   CTRL resets with MAX_TRIALS 5, and the fifth  high     The documents state that marking acts at      ECO bench run
     trial is always taken, so a packet that is             MAX_TRIALS 1 to 4 only (``interface.rst``).   trials4: marking at
     miscorrected there leaves with ts_error 0                                                            MAX_TRIALS 4, none
     and is not marked.                                                                                   at 5 on the peak
                                                                                                          case, MARK_ERRORS 0
                                                                                                          against release
                                                                                                          1.0's output
E3   A pair received while enabled changes only    medium   MARK_ERRORS follows every received pair, and  ECO bench runs
     ENABLE, so turning marking on would need a             the output stage samples it at each packet    trials4 (writes
     decoder restart (about 35,800 cycles of                start with the packet's error flag. It acts   while running) and
     relock and fill at 45 Msym/s, rate 7/8).               from the next whole packet, a written         resets
                                                            exception.
E4   A pclk bit stitched to its nearest neighbour  medium   The ECO stage inserts each new register in    scan flush of the
     can land between dec_clk registers of chain            the nearest chain link whose two ends are     ECO netlist (all
     7 and need lockup latches that the structure           registers of its own clock, and adds no       eight chains), shift
     check does not allow, or race between the two          lockup latch.                                 hold at the fast
     trees in shift.                                                                                      corner in run tei_m1
==== ============================================= ======== ============================================= ====================

Review of the compact derivative
--------------------------------

Release 1.2 adds ``glasswort_fec_compact``: release 1.1's function
implemented again from release 1.1's reference netlist in an outline of at
most 2,510,000 um2. The change was reviewed against the requirements, the
plan's section on the derivative and the released design.

==== ============================================= ======== ============================================= ====================
id   failing case                                  severity fix                                           covered by
==== ============================================= ======== ============================================= ====================
C1   The released ECO stage reroutes the whole     high     The derivative's repair on the routed         run compact_m1   
     block in a new session when it touches one             database (``flow/compact/repair.tcl``)        (the repair stage's
     net; in run signoff_m7 six touched nets left           routes only its nets with release 1.1's       nets touched and
     289 double-width clock nets open with no               held-net method and fails on a changed held   nets routed);
     marker, and a new placement at 60 % is                 net, a marker, an antenna or an open touched  sign-off's routing,
     likely to miss fast hold by a few ps.                  net.                                          parasitics and
                                                                                                          slack in run
                                                                                                          release_1.2
C2   Generating the derivative's feed points       high     The derivative's settings, feed points and    run release_1.2
     into ``signoff/glasswort_fec.power.toml``, or          floorplan check targets are files of its      (release 1.0's
     changing ``flow/settings.tcl``, would change           own (``flow/compact/settings.tcl``,           eco.v and eco.def,
     releases 1.0 and 1.1 and redo their stages;            ``signoff/glasswort_fec_compact.power.toml``, release 1.1's
     the floorplan check has 46 % written in.               ``flow/compact/check_targets.tcl``), chosen   tei.v, tei.def and
                                                            by the variables FLOW_SETTINGS,               SPEF byte-identical
                                                            POWER_SOURCES and CHECK_TARGETS and by the    beside the
                                                            folder of the derivative's stage scripts.     derivative)
C3   Tie sharing moves the utilization count that  medium   The outline is sized from the count with a    the derivative's
     the outline rests on: about 49,000 um2 of tie          tie cell for every tie load, as for release   floorplan check
     cells shared at fanout 8 take the planned              1.0, and the starting utilization after the   (``make
     core from 60 % to about 58.3 %.                        sharing is stated beside it.                  compact-check-floorplan``)
C4   Local density near 72 % between the macro     medium   Placement density 0.78; the outline is        run compact_trial
     rows, and Metal2 and Metal3 demand above the           judged by a trial global route of the         (usage and overflow
     plan's figures (about 63 % and 59 % against            placement before the clock tree.              per layer, congestion
     52 % and 49 % in release 1.0).                                                                       pictures)
C5   CI past its 20 minute aim with a second       medium   The derivative's placement runs beside        CI time in the
     placement and repeated function checks.                release 1.0's, and its function checks are    README
                                                            release 1.1's on the same patched sources.
==== ============================================= ======== ============================================= ====================

Faults repaired in release 1.3
------------------------------

Release 1.3 repairs five faults of release 1.1's function, each shown by a
case at the ports with input that the documents allow. Releases 1.0, 1.1 and
the compact derivative still carry them. The cases are in the patched copy
of the sources (``eco/r13.patch``), and each fails on release 1.1's RTL.

==== ============================================= ======== ============================================= ====================
id   failing case                                  severity fix                                           covered by
==== ============================================= ======== ============================================= ====================
F1   The puncture walker loads its start index     high     The walker takes the start index of the       rates (case phases)
     only while the decoder is disabled, and the            active configuration again until its first
     enabling edge also writes the configuration,           step.
     so it starts at the previous PHASE: PHASE 1
     at 2/3 to 7/8 and PHASE 2 and 3 at 5/6 and
     7/8 never lock.
F2   A 180 degree carrier slip while locked keeps  high     The sync search votes on the polarity over    sync_loss (case
     every sync byte valid, so lock is never lost           windows of eight locked packets and loses     slip)
     and the packets leave wrong, at MAX_TRIALS 5           lock when four or more corrected 0xB8 are
     every one without ts_error.                            seen, at every LOSS_COUNT.
F3   The group position comes from received sync   high     The output stage counts the group position    groups (case
     bytes, so a lock without 0xB8 in its lock              from codewords that a trial took with 0xB8    group_position)
     packets, or one damaged sync byte, gives               in their corrected byte 0, and packets leave
     corrected packets a wrong derandomizer state           with ts_error while it is not known. Byte 0
     and no ts_error.                                       stays in the correction list for this.
F4   The transfer at the edge at which a stop      medium   The output stage also counts a packet whose   peak
     takes effect is not counted, so PACKETS (and           last byte is transferred at that edge.
     UNCORRECTED) miss a packet that left whole.
F5   dec_rst_n while a snapshot answer crosses to  medium   The held snapshot has no reset, so such an    crossings, and
     pclk completes the snapshot with copies that           answer completes with the cut taken before    crossings under
     the reset is clearing (zeros, or a mix in              the reset. ``interface.rst`` states it.       skew
     silicon).
==== ============================================= ======== ============================================= ====================

Fault repaired in release 1.4
-----------------------------

Release 1.4 repairs one fault of release 1.3, shown by a case at the ports
with input that the documents allow. The case is in the patched copy of the
sources (``eco/r14.patch``), and it fails on release 1.3's RTL.

==== ============================================= ======== ============================================= ====================
id   failing case                                  severity fix                                           covered by
==== ============================================= ======== ============================================= ====================
F6   One codeword that the fifth trial takes with  high     A group start counts only when a second       groups (case
     0xB8 in a wrongly corrected byte 0 anchors             taken 0xB8 falls eight codewords after it,    group_miscorrection)
     the group position, so the good packets after          and a byte 0 that disagrees with a known      and the model check
     it, up to seven, leave derandomized from the           position clears it without moving it.         group miscorrection
     wrong state and without ts_error.                      Packets leave with ts_error until then.
==== ============================================= ======== ============================================= ====================
