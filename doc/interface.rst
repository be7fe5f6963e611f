glasswort_fec interface
=======================

glasswort_fec takes soft QPSK symbols on its west edge and delivers 188-byte
transport packets on its east edge, both in the dec_clk domain. Software
configures it and reads its counters over APB3 on the north edge, in the pclk
domain. The decoding itself is specified in ``specification.rst``.

Ports
-----

=============== ===== ===== ========== ======== ======== =====================================
port            dir   width edge       clock    in reset description
=============== ===== ===== ========== ======== ======== =====================================
dec_clk         in    1     southwest                    decoder clock, 133 MHz
dec_rst_n       in    1     southwest                    decoder reset, active low
sym_i, sym_q    in    3, 3  west       dec_clk           soft value, offset binary, 0 is a
                                                         confident 0 and 7 a confident 1
sym_valid       in    1     west       dec_clk           a symbol is offered
sym_ready       out   1     west       dec_clk  0        the block can take a symbol
ts_data         out   8     east       dec_clk  0        transport stream byte
ts_valid        out   1     east       dec_clk  0        ts_data holds a byte
ts_start        out   1     east       dec_clk  0        first byte of a packet
ts_error        out   1     east       dec_clk  0        byte of a packet that no trial took, or
                                                         whose group position is not known
ts_ready        in    1     east       dec_clk           the receiver takes the byte
pclk            in    1     north                        APB clock, 50 MHz, asynchronous to
                                                         dec_clk
presetn         in    1     north                        APB reset, active low
apb_psel        in    1     north      pclk
apb_penable     in    1     north      pclk
apb_pwrite      in    1     north      pclk
apb_paddr       in    12    north      pclk              byte address, bits 1 and 0 ignored
apb_pwdata      in    32    north      pclk
apb_prdata      out   32    north      pclk     0
apb_pready      out   1     north      pclk     0
apb_pslverr     out   1     north      pclk     0
irq             out   1     north      pclk     0        interrupt, level, active high
scan_en         in    1     southwest                    0 in func, 1 in shift
test_mode       in    1     southwest                    0 in func, 1 in shift
scan_in         in    8     southwest  see note          chain inputs
scan_out        out   8     southwest  see note          chain outputs, 0 in func
=============== ===== ===== ========== ======== ======== =====================================

Both resets are asserted asynchronously and released inside the block. The
"in reset" column gives the value while the reset of the domain of that clock
is asserted. Every functional output comes from a register, and sym_i, sym_q
and sym_valid are registered at the pins. Scan chains 0 to 6 shift on dec_clk
and chain 7 on pclk, so scan_in[7] and scan_out[7] belong to pclk and the
others to dec_clk. scan_out is ANDed with scan_en and reads 0 in the func
mode.

Symbol input
------------

A symbol is taken at a rising edge of dec_clk where sym_valid and sym_ready
are both 1. sym_valid may rise or fall in any cycle, and sym_i and sym_q are
read only in a cycle that takes a symbol.

sym_ready is a register. It is 0 while dec_rst_n is asserted, while the
decoder is disabled, and while the input FIFO (8 entries) would have fewer
than two free entries after the edge. It rises one cycle after the decoder is
enabled. The FIFO fills while the trellis steps stop, which happens when the
codeword store is full (see below), and while the symbols bring more than the
one step per cycle that the decoder takes (above rate 1/2, up to 1.75 steps
per cycle at 7/8).

Transport stream output
-----------------------

A byte is transferred at a rising edge where ts_valid and ts_ready are both 1.
While ts_valid is 1 and ts_ready is 0, ts_valid, ts_data, ts_start and
ts_error hold, except that a stop or dec_rst_n clears ts_valid.
ts_ready may change in any cycle, and no byte is lost or repeated whatever its
pattern. Packets leave in order, 188 bytes each, with ts_start on byte 0,
which is always 0x47. ts_error is set on all 188 bytes of a packet or on none.

ts_error is set on a packet that no trial took, and on every packet while the
group position of its lock is not known (specification, Output). The
position becomes known at the second taken codeword with 0xB8 in its
corrected byte 0, eight packets after the first, so 8 to 15 packets leave
with ts_error after every lock on a clean stream. While it is known, a taken
codeword whose corrected byte 0 disagrees with it (any value but 0xB8 at
group position 0, any value but 0x47 at positions 1 to 7) leaves with
ts_error, and so do the packets after it up to the next 0xB8 at position 0,
1 to 8 packets in all. UNCORRECTED counts every packet with ts_error.
Bytes of a packet usually leave in consecutive cycles, but the receiver must
accept gaps.

The codeword store has five slots. A slot is taken by the first byte of a
codeword and freed when the last byte of its packet leaves on ts. The steps,
and after them sym_ready, stop only while all five slots hold complete
codewords and the next codeword needs a slot. While ts_ready is 1 a codeword
is decoded and sent in less than one codeword time, so at most one complete
codeword is waiting when ts_ready falls. The store then takes the codeword
being filled and three more before the steps stop. A stall of three codeword
times is therefore absorbed without sym_ready falling:

============================== =========== =====================
symbol rate                    cycles per  ts_ready may stay low
                               codeword    (cycles)
============================== =========== =====================
peak (rate 1/2, every cycle)   1,632       4,896
45 Msym/s, rate 7/8            2,756       8,270
============================== =========== =====================

No symbol, byte or packet is lost by such a stall or a longer one. A
demodulator that cannot hold its symbols while sym_ready is 0 loses them
before they reach the block.

Transport error indicator
~~~~~~~~~~~~~~~~~~~~~~~~~

While CTRL.MARK_ERRORS is 1, a packet that leaves with ts_error set has bit 7
of byte 1 forced to 1 on ts_data. This bit is the transport_error_indicator of
the MPEG-2 transport packet header, which many receivers downstream read in
place of ts_error. It is forced after correction and derandomization, so a
byte 1 that already has bit 7 set leaves unchanged. Every other byte, ts_error
itself, the counters and the interrupts are the same at either setting. With
MARK_ERRORS at 0 no byte is forced.

At the reset value MAX_TRIALS 5 the fifth trial (16 erasures) leaves no
redundancy and is always taken, so only packets whose group position is not
yet known are marked.

APB
---

The slave is APB3 with zero wait states once it is out of reset. apb_pready is
a register that presetn clears. It rises at the third rising edge of pclk
after presetn is released, or at the fourth when the release comes close
before an edge, and then stays 1.

apb_prdata and apb_pslverr are registers. They are loaded from the address in
every cycle in which apb_psel is 1 and the transfer is not completing, which
is the setup phase and any access cycle with apb_pready still 0. A read
therefore returns the value of the register in the cycle before the completing
cycle. A write takes effect once, at the edge that ends the completing cycle
(apb_psel, apb_penable and apb_pready all 1), and only when apb_pslverr is 0.
apb_prdata is 0 for a write and for an error.

apb_pslverr is 1 for an address that is not in the map below, and for a write
to CTRL, SYNC_CFG or SNAPSHOT while STATUS.DEC_READY reads 0. A refused write
changes nothing. A write to a read-only register completes without error and
changes nothing.

Registers
---------

Offsets are byte addresses. Every register is 32 bits wide, and unused bits
read 0.

====== ============= ====== ========== ===========================================
offset name          access reset      fields
====== ============= ====== ========== ===========================================
0x000  CTRL          RW     0x00000500 [0] ENABLE, [1] ROTATE, [4:2] RATE,
                                       [6:5] PHASE, [10:8] MAX_TRIALS,
                                       [11] MARK_ERRORS
0x004  SYNC_CFG      RW     0x00000043 [3:0] LOCK_COUNT, [7:4] LOSS_COUNT
0x008  STATUS        RO     live       [0] DEC_READY, [1] RUNNING, [2] LOCKED,
                                       [3] SNAPSHOT_BUSY
0x00C  SNAPSHOT      WO     0x00000000 a write requests a snapshot, reads 0
0x010  IRQ_STATUS    RW1C   0x00000000 [0] LOCK, [1] LOCK_LOST,
                                       [2] UNCORRECTABLE, [3] SNAPSHOT_DONE
0x014  IRQ_ENABLE    RW     0x00000000 the bits of IRQ_STATUS
0x020  PACKETS       RO     0x00000000 packets sent on ts
0x024  CORRECTED     RO     0x00000000 corrected bytes of decoded codewords
0x028  UNCORRECTED   RO     0x00000000 packets sent with ts_error
0x02C  TRIAL0        RO     0x00000000 codewords taken at trial 0 (no erasure)
0x030  TRIAL1        RO     0x00000000 codewords taken at trial 1 (4 erasures)
0x034  TRIAL2        RO     0x00000000 codewords taken at trial 2 (8 erasures)
0x038  TRIAL3        RO     0x00000000 codewords taken at trial 3 (12 erasures)
0x03C  TRIAL4        RO     0x00000000 codewords taken at trial 4 (16 erasures)
0x040  SYNC_LOSSES   RO     0x00000000 times lock was lost
0x044  SYNC_INFO     RO     0x00000000 [2:0] byte phase, [3] inverted,
                                       [4] locked, [7:5] group offset. While
                                       [4] is 0, [2:0] keeps the phase of the
                                       latest candidate and [3] and [7:5]
                                       those of the last lock (0 before the
                                       first). All read 0 after a stop
====== ============= ====== ========== ===========================================

The fields of CTRL and SYNC_CFG, and the values that act as others (RATE 5 to
7, a PHASE beyond the cycle of the rate, MAX_TRIALS 0, 6 and 7, LOCK_COUNT
below 3, LOSS_COUNT 0), are defined in the specification. MARK_ERRORS is
described under Transport error indicator above.

Configuration
~~~~~~~~~~~~~

The configuration is held in dec_clk registers. A write to CTRL or SYNC_CFG
sends the pair to the decoder as one event, made of the value written and the
value read from the other register. Pairs reach the decoder in the order of
their writes.

- While the decoder is disabled, it takes every pair it receives, so the
  pair that sets ENABLE is the configuration it starts with.
- While it is enabled, a received pair changes only ENABLE and MARK_ERRORS.
  A pair that clears ENABLE stops the decoder a few dec_clk cycles after the
  write, and its other fields are applied at that point.
- Enabling starts the whole decoder from its initial state, with the sync
  search in HUNT. To restart a running decoder, software clears ENABLE and
  sets it again.

MARK_ERRORS changes output bytes only, so it is the one field that also acts
while the decoder runs. The decoder takes it from every pair it receives, and
the output stage samples it at the start of each packet together with the
packet's error flag. A change therefore acts from the next whole packet and
never within one. Which packets around the write take the new setting is
given under Requests that meet.

When the decoder stops, the FIFO, the pipeline and the codeword store are
emptied. sym_ready falls one cycle after the stop, and a symbol taken in that
cycle is discarded with the rest. A packet being sent ends where it is
(ts_valid falls) and is not counted. The counters keep their values, and no
interrupt is raised.

CTRL and SYNC_CFG read back the pair last sent. Until the first write after
presetn, or after STATUS.DEC_READY was last 0, they read their reset values.
After presetn alone the decoder keeps its configuration, which can differ from
what they read (STATUS.RUNNING and SYNC_INFO show the state of the decoder).
Note that a write to SYNC_CFG alone then sends CTRL's reset value, whose
ENABLE is 0, and so stops the decoder. Software that keeps the decoder running
writes CTRL first. MARK_ERRORS follows these rules. After presetn alone the
decoder goes on marking while CTRL reads 0 in bit 11, and a SYNC_CFG write
alone sends MARK_ERRORS 0 with the rest of CTRL's reset value.

Status, counters and snapshot
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

STATUS is read live. presetn clears SNAPSHOT_BUSY, and the other bits are
synchronizer outputs that no reset of the APB side touches.

- DEC_READY is 1 while the decoder side is out of reset and takes events. It
  falls two or three pclk cycles after dec_rst_n is asserted, and rises again
  a few pclk cycles after the release.
- RUNNING and LOCKED are the enable and the lock of the decoder, each
  through a two-flop synchronizer.
- SNAPSHOT_BUSY is 1 from an accepted SNAPSHOT write until the snapshot has
  arrived or DEC_READY falls.

The counters are 32-bit dec_clk registers that wrap. Only dec_rst_n clears
them. TRIAL0 to TRIAL4 and CORRECTED count when a codeword is decoded (an
uncorrectable codeword adds nothing to them), and PACKETS and UNCORRECTED
count when the last byte of a packet leaves on ts. SYNC_LOSSES counts every
loss of lock, and SYNC_INFO is the live state of the sync search.

A SNAPSHOT write captures all counters and SYNC_INFO in one dec_clk cycle
and copies them into the registers at 0x020 to 0x044, which keep those values
until the next snapshot. The copies change at the pclk edge at which
SNAPSHOT_BUSY falls and SNAPSHOT_DONE is set. A SNAPSHOT write while
SNAPSHOT_BUSY is 1 completes and is ignored. presetn clears the copies to 0.

Interrupts
~~~~~~~~~~

IRQ_STATUS bits are set by events and cleared by writing 1. LOCK is set when
the sync search locks, LOCK_LOST when it loses lock, UNCORRECTABLE when a
codeword is decoded with no trial taken, and SNAPSHOT_DONE when a snapshot
arrives. Each kind of event crosses to pclk one at a time. Events that come
while an earlier one of the same kind is crossing (about four pclk cycles)
merge into one. irq is a register, and it is 1 from the same edge as any bit
that is set in both IRQ_STATUS and IRQ_ENABLE.

Clocks and resets
-----------------

dec_clk and pclk are asynchronous. The crossings assume that dec_clk runs at
least 1.5 times as fast as pclk, which holds at 133 and 50 MHz. In the shift
mode both clocks run at 25 MHz from the tester, test_mode takes the resets
straight from their ports, and the crossings are not used.

Either reset may be applied alone, in any traffic. dec_rst_n must stay
asserted for at least one pclk period. Neither reset invents an event, a
configuration write or a snapshot. A snapshot requested before a reset is
cancelled, except that one whose answer the decoder has already sent when
dec_rst_n comes completes with the counts captured before the reset.

Reset of dec_clk alone (dec_rst_n):

- sym_ready and ts_valid fall at once, and a packet being sent is cut.
- The decoder, its configuration, the counters and SYNC_INFO return to their
  reset values. After the release the decoder stays disabled until CTRL is
  written with ENABLE set.
- The decoder's copy of MARK_ERRORS is cleared with the rest of the
  configuration, so marking stops with the decoder. The field acts again only
  once CTRL is written after DEC_READY has returned.
- The APB keeps answering. While DEC_READY reads 0, writes to CTRL, SYNC_CFG
  and SNAPSHOT get pslverr, and CTRL and SYNC_CFG read their reset values.
  The other registers, the last snapshot copies among them, read as before.
- A pending snapshot is cancelled. SNAPSHOT_BUSY clears and SNAPSHOT_DONE is
  not set. When the decoder has already answered it, in the few dec_clk and
  pclk cycles before DEC_READY falls, it completes instead. SNAPSHOT_DONE is
  set and the copies hold the counts and SYNC_INFO captured before the reset.
- A configuration or SNAPSHOT write that completes in the two or three pclk
  cycles before DEC_READY falls can be lost, because the reset is
  asynchronous to pclk.
- The reset raises no interrupt of its own.

Reset of pclk alone (presetn):

- apb_pready, apb_prdata, apb_pslverr and irq are 0, and no transfer
  completes.
- IRQ_STATUS, IRQ_ENABLE and the snapshot copies return to their reset
  values, and CTRL and SYNC_CFG read theirs.
- The decoder keeps running with its configuration, and it keeps counting
  and marking.
- Interrupt events raised during the reset or in about six pclk cycles after
  its release are dropped, as is the answer to a snapshot requested before
  it.
- A configuration write that completes in the last two pclk cycles before
  presetn is asserted can be lost. When presetn comes within one pclk cycle
  of the write, the decoder can in rare cases take the reset pair in its
  place, which disables it.

After presetn rises, a transfer may start in the first pclk cycle. Its access
phase waits for apb_pready and then completes with the addressed register,
and a write in it is performed once. After dec_rst_n rises, sym_ready stays 0
until the decoder is enabled, so a symbol offered in the first cycle is not
taken.

Requests that meet
------------------

=================================================== ==========================================
case                                                outcome
=================================================== ==========================================
register update in the completing cycle of a read   not seen, the read returns the value of
                                                    the cycle before
IRQ_STATUS clear in the cycle an event sets the bit the event wins and the bit stays 1
IRQ_ENABLE write in the cycle an event sets a bit   irq follows both from the same edge
two CTRL or SYNC_CFG writes back to back            both pairs reach the decoder, in order
CTRL or SYNC_CFG write while enabled                only ENABLE and MARK_ERRORS act
SYNC_CFG write after presetn alone, before any      sends CTRL's reset value, ENABLE is 0 and
CTRL write                                          the decoder stops
ENABLE cleared while a packet is being sent         the packet is cut and not counted
MARK_ERRORS changed by a write while packets are    a packet whose sync byte was presented
sent, ts_ready at 1                                 (ts_valid and ts_start) before the access
                                                    phase began keeps the old setting. One
                                                    whose sync byte leaves more than 20
                                                    dec_clk cycles after the pclk edge that
                                                    completes the write takes the new one.
                                                    Order is free in between
MARK_ERRORS changed while a sync byte waits for     the packet keeps the old setting
ts_ready
MARK_ERRORS changed while ts_ready holds one of     the next packet, when already decoded,
the last three bytes of a packet                    may keep the old setting however late
                                                    its sync byte leaves
ENABLE cleared while a snapshot is pending          the snapshot completes, counters kept
SNAPSHOT write while SNAPSHOT_BUSY is 1             OKAY, ignored
SNAPSHOT, CTRL or SYNC_CFG write while DEC_READY    pslverr, nothing sent
is 0
counter event in the dec_clk cycle of a capture     counted after it, so it shows in the next
                                                    snapshot
several counter events in one dec_clk cycle         each counter counts its own event
events of different kinds at once                   each sets its own bit, order of arrival
                                                    free
dec_rst_n during a pending snapshot                 cancelled, no SNAPSHOT_DONE, or completed
                                                    with the counts before the reset when
                                                    its answer was already sent
presetn during a pending snapshot                   answer dropped, SNAPSHOT_BUSY 0
both resets at once, or released in either order    each side as for its own reset, writes
                                                    to the decoder get pslverr until
                                                    DEC_READY reads 1
ts_ready falls in the cycle ts_start is presented   byte 0 waits with ts_start set
sym_valid while dec_rst_n is asserted or the        not taken, sym_ready is 0
decoder is disabled
transfer started in the first cycle after presetn   waits for apb_pready, then completes once
=================================================== ==========================================
