glasswort_fec specification
===========================

glasswort_fec is the DVB-S forward error correction back end of a satellite
set-top receiver. It takes 3-bit soft QPSK symbols from the demodulator on its
west edge, decodes the punctured K=7 convolutional code with a Viterbi decoder
that also gives a reliability for every decoded byte, finds the packet sync,
deinterleaves, runs a reliability-ranked RS(204,188) errors-and-erasures
decoder, derandomizes, and sends 188-byte transport packets to its east edge.
It is one flat block on IHP SG13G2 at 133 MHz with seven SRAM macros.

The block undoes the transmit chain of the DVB-S standard, ETSI EN 300 421
clauses 4.4.1 to 4.4.3 and 4.5. That chain is energy dispersal, the
RS(204,188) outer code, the convolutional interleaver with I = 12 and M = 17,
the K=7 inner code with generators 171 and 133 (octal) and its puncturing, and
QPSK mapping. The receive chain follows the structure of "Diseño de un
receptor DVB-S en VHDL utilizando las herramientas del entorno MATLAB/Simulink"
(a DVB-S receiver in VHDL with MATLAB/Simulink, Ingeniería Electrónica,
Automática y Comunicaciones, vol. 41 no. 3, 2020), section 3 for the receiver
of the standard and section 4 for depuncturing, frame sync with the 180 degree
ambiguity, and derandomization.

The ports, registers and the behaviour at resets and conflicting requests are
in ``interface.rst``. The Python model in ``model/`` implements each rule
below and is the reference for the testbench. The model and the RTL share one
parameter, ``EXCHANGE_DEPTH`` (D below), which is 12. D was set at the
first synthesis to the value in 12 to 24 whose cell count comes nearest
33,000. The block mapped to 69,459 cells at D = 16 (run place_d16). The
lowest accepted depth therefore comes nearest, and D = 12 gave 66,540 cells
(run place_d12).

Function
--------

We number trellis steps from 0, the first step after the decoder is enabled.
The rules below are stated per step or per byte rather than per clock cycle.
The function therefore does not depend on when symbols arrive.

Soft symbols and rotation
~~~~~~~~~~~~~~~~~~~~~~~~~

A symbol is a pair (I, Q) of 3-bit values in offset binary, in which 0 is a
confident 0 and 7 a confident 1. The transmitter maps coded bit 0 to soft
value 0 and 1 to 7 before the channel adds noise.

With ``CTRL.ROTATE`` = 1 every symbol is replaced by (I', Q') = (Q, 7 - I)
before depuncturing. A 90 degree carrier error turns (I, Q) into (7 - Q, I),
which the rotation returns to (I, Q). A 270 degree error, (Q, 7 - I), becomes
(7 - I, 7 - Q) after rotation, which is the 180 degree case that the sync
search resolves by polarity. Software therefore sets ROTATE to 0 for carrier
phases 0 and 180 degrees and to 1 for 90 and 270 degrees. The same table is in
the model (``model/channel.py``).

Depuncturing
~~~~~~~~~~~~

The encoder produces bits X (generator 171) and Y (generator 133) for each
input bit. Puncturing keeps the bits marked 1 in the patterns below. Over one
period the kept bits are sent in the order X then Y of info bit 0, X then Y of
info bit 1, and so on, and consecutive kept bits are paired into symbols (I
first). This gives the I and Q sequences of the standard.

====== ============ ============ ================= ===================
rate   X pattern    Y pattern    symbols per cycle info bits per cycle
====== ============ ============ ================= ===================
1/2    1            1            1                 1
2/3    10           11           3                 4
3/4    101          110          2                 3
5/6    10101        11010        3                 5
7/8    1000101      1111010      4                 7
====== ============ ============ ================= ===================

``CTRL.RATE`` selects the rate, 0 to 4 in table order, and 5 to 7 act as 1/2.
The cycle of the table is the shortest whole number of symbols that holds a
whole number of puncture periods (two periods at 2/3). ``CTRL.PHASE`` gives
the position, counted in symbols, of the first received symbol in that cycle.
A PHASE at or above the symbol count of the rate acts as 0.

The receiver walks the kept-bit sequence from position 2 x PHASE. Each trellis
step takes the soft values of its kept bits. A punctured bit is erased. The
first step after enable can also miss a kept bit that was sent before the
first received symbol (rate 2/3, PHASE 2). That bit is erased too.

Branch metrics
~~~~~~~~~~~~~~

For a soft value s and a hypothesis bit b, the distance is s when b = 0 and
7 - s when b = 1. An erased value adds 0. The branch metric of the coded pair
(bx, by) is the sum of the two distances, 0 to 14. Each step has four branch
metrics, BM00, BM01, BM10 and BM11, indexed by (bx, by).

Trellis and add-compare-select
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The encoder register holds (u[t], u[t-1], ... u[t-6]), with u[t] the newest
input bit. X is the parity of the register ANDed with 1111001 (binary, u[t]
leftmost) and Y the parity with 1011011.

The state after step t is s = (u[t], u[t-1], ... u[t-5]), u[t] as bit 5. State
s has the predecessors p0 = 2s mod 64 and p1 = p0 + 1, which differ only in
the bit u[t-6] that leaves the register. The transition p to s has the
register value 64 x s[5] + p, and from it the pair (bx, by).

Path metrics are 8 bits and wrap modulo 256. All are 0 at enable. For each
state,

- m0 = PM[p0] + BM(p0 to s) and m1 = PM[p1] + BM(p1 to s), modulo 256,
- e = (m1 - m0) mod 256,
- the decision d(s) is 1 when e is 128 or more (m1 is smaller), else 0, so a
  tie takes p0,
- the new PM[s] is m1 when d(s) = 1, else m0,
- the difference is (256 - e) mod 256 when d(s) = 1, else e, and the
  reliability Delta(s) is that difference saturated to 15.

The metric spread of this code stays below 84 with branch metrics of at most
14, so the wrapped comparison is exact.

Best state
~~~~~~~~~~

Steps are grouped into blocks of 64, block n holding steps 64n to 64n + 63.
After the last step of each block, the best state beta[n] is found by a tree
over the 64 path metrics. Level 1 compares states 2k and 2k + 1, and each
later level compares the winners of neighbouring pairs, the lower-numbered
group on the left. At each comparison the right entry wins only when its
metric is smaller in the wrapped sense (as for e above), so ties go to the
lower state number.

Traceback and decoded bits
~~~~~~~~~~~~~~~~~~~~~~~~~~

The decisions d(s) of every step are stored. The trace of block n + 1 starts
at beta[n + 1] after step 64n + 127 and walks back through the 64 steps of
the block. At step t in state s, the state before the step is
2s mod 64 + d_t(s). It ends in sigma[n], the state after step 64n + 63. The
decode of block n then walks back from sigma[n] through block n in the same
way and gives u[t] = bit 5 of the state after step t, for each of its 64
steps.

Block n is decoded only once block n + 1 is complete. Decoded bits leave in
step order. The first decoded bit is u[0].

Exchange network and byte reliability
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The exchange network keeps, for every state, the survivor bits of the last D
steps and a 4-bit reliability for each of NSLOT byte slots, where
NSLOT = ceil(D / 8) + 1 (3 at D = 12). It is updated once per step with the
decisions and reliabilities of that step.

Bytes follow the byte phase phi (0 to 7) from the sync search. Step t starts
a byte when (t - phi) mod 8 = 0, and step 0 always starts one. Bytes are
numbered from 0 in order of their start, and byte k uses slot k mod NSLOT.

Before the update of step t, the registers of state s hold its survivor bits
for steps t - D to t - 1 (bits of steps before 0 read 0) and its slot
reliabilities (15 at enable). For each state s with decision d = d(s):

- the survivor predecessor is pd = 2s mod 64 + d and the competitor
  pc = 2s mod 64 + 1 - d,
- a slot differs when its byte has a step in t - D to t - 1 at which the
  survivor bits of pd and pc differ,
- the new reliability of every slot is that of pd, lowered to Delta(s) in
  each slot that differs when Delta(s) is smaller,
- when step t starts a byte, the slot of that byte is set to 15 instead,
- the new survivor bits are those of pd for steps t - D + 1 to t - 1, and
  bit 5 of s for step t.

When step t - D + 1 starts a byte, the byte holding step t - D has left the
window and is final. Its reliabilities after the update of step t, one nibble
for each of the 64 states, are written to the reliability memory at the byte
address ((t - D - phi) mod 512) div 8. Word 4a + w of that memory holds the
nibbles of states 16w to 16w + 15 of byte address a, state 16w + i in bits
4i + 3 to 4i.

A new phi takes effect at the next step that the exchange network processes.
Bytes that were in the window when phi changed can be grouped on the old phase
and have unspecified reliability. The sync search only changes phi while it
is not locked, and no such byte reaches a delivered packet (see Sync search).

The reliability of a decoded byte whose first bit is step f and last bit step
l = f + 7 is the nibble at byte address ((f - phi) mod 512) div 8 of state
sigma = (u[l + D], u[l + D - 1], ... u[l + D - 5]), the state through which
the decoded path passes at the step when the byte became final. The read
happens once the decoded bit u[l + D] is known. The phi of the address is
the one under which the byte was assembled, which is the locked phase, even
when a new candidate after a loss has changed phi before the read.

Sync search
~~~~~~~~~~~

The sync search reads the decoded bits in order. Its window w is the last
eight bits, the oldest as the most significant. A sync byte is 0x47 or 0xB8
in the window. It has three states.

In HUNT, after each new bit at step t, a sync byte in the window is a
candidate. phi becomes (t - 7) mod 8 and is sent to the exchange network, the
sync count becomes 1, and the state changes to VERIFY. HUNT is the state after
enable.

In VERIFY, the window is checked again exactly 1632 bits (204 bytes) after the
last bit of the previous sync byte. A sync byte there raises the count. When
the count reaches the lock count (``SYNC_CFG.LOCK_COUNT``, values below 3 act
as 3), the state becomes LOCKED. Anything else returns to HUNT, which goes on
with the next bit.

At lock the polarity is decided from the last three sync bytes. The stream is
inverted when at least two of them are 0xB8. From then on all bytes are
inverted (XOR 0xFF) when the polarity is inverted. The packet whose sync byte
completed the lock is packet 0 of the locked stream.

In LOCKED, every 1632 bits the window is corrected for polarity and checked.
A sync byte clears the miss count. Anything else raises it, and when it
reaches the loss count (``SYNC_CFG.LOSS_COUNT``, 0 acts as 1) lock is lost.
The state returns to HUNT, a sync loss is counted, and the locked stream ends
before that byte.

A 180 degree carrier slip inverts every bit, and every sync byte stays a sync
byte, so the search also votes on the polarity. The checks of locked packets
1 to 8, 9 to 16 and so on form windows of eight. When a window holds four or
more corrected 0xB8, lock is lost at its last check exactly as by misses,
whatever the loss count. A clean stream has one 0xB8 in eight packets and a
slipped one seven, so lock is lost within 16 packets of a slip and taken again
with the new polarity. One damaged sync byte never loses lock this way.

Group offset. After polarity correction, 0xB8 marks the first packet of a
group of eight. The sync search keeps an offset, read as SYNC_INFO[7:5], so
that locked packet m would be at group position (m + offset) mod 8. At lock,
the offset is 0, 1 or 2 when the corrected sync byte of packet 0, -1 or -2
was 0xB8 (the latest one counts). In LOCKED, each corrected 0xB8 at packet m
sets the offset to (-m) mod 8. When no 0xB8 has been seen yet the offset is
0. The received sync bytes are not protected, so the packets' group positions
are taken from the corrected codewords instead (see Output).

The locked stream holds the bytes from the sync byte of packet 0 onwards, each
corrected for polarity and paired with its reliability. The byte phase stays
fixed while locked. Lock is declared at least one packet (1632 steps) after
phi was last set, and a delivered packet holds only bytes of the locked
stream. All delivered bytes were therefore grouped on the final phase.

The window holds 0 at enable, and a candidate can therefore appear before
eight bits have arrived. After a failed check in VERIFY, or a loss, HUNT
resumes with the next bit, and the window that failed is not a candidate.
From a random start in random payload the search needs about nine packets to
lock on average, and about 17 from a start just after a sync byte, because
each false candidate holds VERIFY for a whole packet. The lock time has no
fixed bound. In run lock_time_model (``scripts/lock_time.py``, the model's
search on clean streams) 1,000 random starts took 9.4 packets on average and
12.6 % of them more than 15, the worst 26, and 100 starts just after a sync
byte took 16.7 on average, the worst 27. In run sync_loss the eight random starts of case lock_time
locked after 5,089 to 24,316 steps (3.1 to 14.9 packets), 9.5 packets on
average. The other cases start a few bytes before a sync byte, so that the
first candidate is the true one.

Deinterleaver
~~~~~~~~~~~~~

Byte y of the locked stream goes to branch j = y mod 12 and is delayed by
(11 - j) x 17 uses of that branch. Output byte z is therefore input byte
z - (11 - j) x 204 with j = z mod 12, and is the byte that the transmitter
sent as byte z - 2244 of its RS stream. Output bytes from z = 2244 onwards
form codeword m = (z - 2244) div 204, byte i = (z - 2244) mod 204. Earlier
outputs are discarded. Each entry is a byte and its reliability.

Each codeword carries its number m mod 8 and a flag on codeword 0 of the
lock.

When lock is lost, the deinterleaver stops, the codeword it was filling is
discarded, and the fill starts again from the next lock. Codewords that were
complete are decoded and delivered.

RS decoder
~~~~~~~~~~

Arithmetic is in GF(256) with the field polynomial x^8 + x^4 + x^3 + x^2 + 1
(0x11D) and alpha = 0x02. Codeword bytes r[0] (the sync byte position) to
r[203] are the coefficients of R(x) = sum of r[i] x^(203 - i). The generator
polynomial has the roots alpha^0 to alpha^15, so the syndromes are
S[j] = R(alpha^j) for j = 0 to 15. Position i has the locator
X[i] = alpha^(203 - i).

Erasure list. While the codeword arrives, the 16 positions of lowest
reliability are kept sorted by (reliability, position), ascending. Ties
therefore go to the earlier byte.

Trials. Trial k, for k = 0 up to ``CTRL.MAX_TRIALS`` - 1 (0 acts as 1, 6 and 7
as 5), erases the first e = 4k positions of the list:

1. The erasure locator is Gamma(x) = product over the erased positions of
   (1 + X[i] x).
2. Berlekamp-Massey from Lambda = B = Gamma and L = e. For r = e to 15,
   the discrepancy is Delta = sum over j = 0 to min(r, 16) of
   Lambda[j] S[r - j]. When Delta = 0, B becomes x B. When Delta is not 0 and
   2L <= r + e, then T = Lambda + Delta x B, B = Lambda / Delta, Lambda = T
   and L = r + 1 + e - L. Otherwise Lambda becomes Lambda + Delta x B and B
   becomes x B.
3. The Chien search counts the positions i = 0 to 203 where
   Lambda(X[i]^-1) = 0.
4. The trial is taken when that count equals L, the degree of the errata
   locator. A Lambda whose highest non-zero coefficient lies below L has fewer
   than L roots and is not taken. A trial therefore cannot pass a word that is
   not a codeword.

The first trial taken decides the codeword. The error value at each root is
X Omega(X^-1) / Lambda'(X^-1), with X = X[i], Omega(x) = S(x) Lambda(x)
mod x^16, S(x) = sum of S[j] x^j and Lambda' the formal derivative. When no
trial is taken the codeword is uncorrectable and leaves uncorrected but
derandomized, with ``ts_error`` on each of its bytes.

With 16 erasures the code has no redundancy left. Lambda = Gamma then has 16
distinct roots, and the fifth trial is always taken. With MAX_TRIALS = 5
every codeword is taken, and ts_error then marks only packets whose group
position is not known (see Output).

A trial with fewer erasures can take a word that only a later trial would
fix, and then corrects it wrongly without a flag. In the check of the model
(``model/check_rs.py``, seed 1), 59 of 200 words at the limit of trial 4 were
taken at trial 3. This follows from the trial rule and is not detected.

The counters take from each codeword its trial (0 to 4) and its corrected
bytes, which are the roots with a non-zero error value.

Output
~~~~~~

Bytes 0 to 187 of each codeword leave in order, and the parity bytes are
dropped. Byte 0 always leaves as 0x47. Bytes 1 to 187 are XORed with the
energy dispersal sequence of ETSI EN 300 421 clause 4.4.1, whose generator is
1 + x^14 + x^15. It gives one bit per clock, applied to the most significant
data bit first. For a packet at group position g the generator is loaded, at
byte 1, with the state that it has 1504 g clocks after the initial sequence
100101010000000 of the standard:

===== ================= =====
g     stages 1 to 15    hex
===== ================= =====
0     100101010000000   4A80
1     101110010101110   5CAE
2     101100011010000   58D0
3     000111111011000   0FD8
4     000111110010000   0F90
5     100100110101101   49AD
6     111110000001100   7C0C
7     110000000011000   6018
===== ================= =====

The hex value has stage 1 as its most significant of 15 bits. At each clock
the output is stage 14 XOR stage 15, the stages move up by one, and the
output enters stage 1. The table is generated by ``model/prbs.py``.

The group position comes from byte 0 as the RS decoder corrected it, because
the received sync bytes are not protected. At group position 0 the corrected
byte 0 agrees with the count when it is 0xB8, and at positions 1 to 7 when it
is 0x47. Every other value disagrees: 0x47 or any other byte at position 0,
0xB8 or any other byte at positions 1 to 7. The output stage keeps an anchor
(a codeword number mod 8) with a valid flag and a known flag, all cleared at
codeword 0 of each lock. Codeword m of the lock has g = (m - anchor) mod 8,
with anchor 0 while none is valid. Only codewords that a trial took change
the state:

- While the position is known, a corrected byte 0 that disagrees with g
  clears the known flag. The anchor stays.
- While it is not known, a corrected byte 0 of 0xB8 at g = 0 of a valid
  anchor sets the known flag. Any other 0xB8 makes m mod 8 the valid anchor,
  and its packet has g = 0.

A packet leaves with ``ts_error`` when no trial took its codeword or when the
position is not known after its byte 0, and every packet is derandomized with
its g. A single codeword with a wrong byte 0 therefore never sets the
position of the packets after it, which leave right or with ts_error. This
costs packets with ts_error:

- After every lock, the packets up to the second codeword with 0xB8, eight
  packets after the first, 8 to 15 packets on a clean stream.
- After a taken codeword that disagrees with a known position, that packet
  and those up to the next 0xB8 at g = 0, 1 to 8 packets.
- After a taken 0xB8 that moves an anchor still waiting for its second 0xB8,
  the packets up to the second true 0xB8 after it, up to 15 packets with the
  one that moved it.

Units and pipeline
------------------

The pipeline advances one trellis step in each cycle with a step enable
(``step``). Below the input FIFO the units count in steps. A cycle without a
step changes no state in them, and their clock gates stay closed.
The step enable is high when the branch-metric stage holds a step and the
codeword store can take the bytes that follow (``step_allow``).

While the decoder is disabled (``run`` = 0), all units are held in their
initial state, with path metrics 0, reliabilities 15, survivor bits 0,
counters and pointers 0 and the sync search in HUNT. Clearing is synchronous,
with the clock gates open.

==================== ===========================================================
unit                 structure
==================== ===========================================================
input_stage          pin registers, 8-entry symbol FIFO, rotation, depuncturing
                     walker, branch metrics into a register
acs_array            64 add-compare-select units (``acs_unit``), path metric
                     registers, decision and Delta registers, best-state tree
                     in three pipelined cycles
exchange             D x 64 survivor bits and NSLOT x 64 nibbles, slot tags,
                     final-byte capture register of 256 bits
survivor             decision pipeline, four 64x64 banks in rotation, trace and
                     decode walkers, 2 x 64-bit LIFO
sync_search          bit window, HUNT, VERIFY and LOCKED, polarity, group
                     offset, byte assembly
reliability_store    256x64 memory, four writes per final byte, one read per
                     decoded byte D steps after its last bit
deinterleaver        256x64 memory, five 12-bit entries per word, one
                     read-modify-write per byte, branch pointers
rs_decoder           syndromes, erasure list, trial engine (erasure locator,
                     Berlekamp-Massey, Chien search, Forney), correction lists
codeword_store       256x32 memory with five 204-byte slots, slot ring,
                     ``step_allow``
output_stage         packet reader, corrections, derandomizer, TS handshake
registers            APB3 slave in pclk, configuration, crossings, counters,
                     interrupt
==================== ===========================================================

The exchange network runs one step behind the add-compare-select units. At
step t it uses the decisions and Delta of step t - 1, which are registers, so
its update is not part of the metric recursion.

Survivor banks. Bank b holds the decisions of blocks n with n mod 4 = b. In
the block after it is written a bank is traced, in the next it waits, and in
the one after that it is decoded. Each bank has at most one access per step.
The best-state tree needs three cycles after the last step of a block, so the
decision bus reaches the banks through a four-step pipeline. This delays the
writes enough that a trace always starts after its best state is known.

The decoded bits of block n are produced in reverse order while block n + 3 is
processed, and leave the LIFO in order during block n + 4. The survivor
memory therefore delays the decoded stream by 256 steps plus the pipeline.

The deinterleaver keeps branch j (0 to 10) as a ring of (11 - j) x 17
entries. Branch 11 has no delay and bypasses the memory. The 1,122 entries
use 225 words.

The codeword store holds five slots of 51 words. A slot is busy from its first
byte until its last byte has left on ts. ``step_allow`` falls while the next
codeword would need a slot and none is free, which stops the step enable
and, through the FIFO, ``sym_ready``. The stall of ts_ready that this absorbs
is given in ``interface.rst``.

Unit interfaces
~~~~~~~~~~~~~~~

All signals between units are in dec_clk. Step-locked outputs change only in
cycles with ``step``.

=================== ================= =======================================
from, to            signal            meaning
=================== ================= =======================================
registers, all      run               decoder enabled, 0 holds units in reset
registers, all      cfg_rate [2:0],   configuration, stable while run = 1
                    cfg_phase [1:0],
                    cfg_rotate,
                    cfg_max_trials
                    [2:0],
                    cfg_lock_count
                    [3:0],
                    cfg_loss_count
                    [3:0]
registers, output   cfg_mark_errors   MARK_ERRORS of the last received pair,
                                      also while run = 1 (release 1.1)
input_stage, all    step              a trellis step happens in this cycle
input_stage, acs    bm [15:0]         BM11, BM10, BM01, BM00, 4 bits each
acs, exchange,      decision [63:0],  d(s) and Delta(s) of the last step
survivor            delta [255:0]
acs, survivor       best_valid,       one-cycle pulse with beta of the block
                    best_state [5:0]  just ended
survivor, sync,     bit_valid,        decoded bit, in step order
reliability         bit_value
sync, exchange,     phase [2:0]       byte phase phi
reliability
exchange,           final_valid,      a final byte's 64 nibbles and its byte
reliability         final_address     address
                    [5:0],
                    final_nibbles
                    [255:0]
sync, reliability   byte_valid,       a decoded byte of the locked stream,
                    byte_data [7:0],  already corrected for polarity, with
                    byte_address      its reliability address (byte_first
                    [5:0], byte_first marks the sync byte of packet 0)
sync, reliability   lock_lost         the locked stream ends
reliability,        entry_valid,      locked-stream byte with its
deinterleaver       entry_data [7:0], reliability, or the end of the locked
                    entry_rel [3:0],  stream (entry_lost)
                    entry_first,
                    entry_lost
deinterleaver, rs,  cw_valid, cw_data codeword byte, reliability, byte 0 flag
codeword_store      [7:0], cw_rel     with the codeword's number mod 8 and
                    [3:0], cw_start,  first-of-lock flag, and the drop of a
                    cw_group [3:0],   partly filled codeword (cw_abort)
                    cw_abort
codeword_store, rs  accept,           a byte taken into slot fill_slot, and
                    accept_last,      the last byte of the codeword
                    fill_slot [2:0]
codeword_store,     step_allow        a step may be taken
input_stage
rs, output          result per slot   trial taken, uncorrectable flag,
                                      codeword number and flag, correction
                                      list (byte 0 included)
output,             read_enable,      word reads of the packet being sent
codeword_store      read_word [5:0],
                    read_data [31:0]
rs, registers       decoded_valid     codeword decoded, with its trial,
                                      uncorrectable flag and corrected count
output, registers   packet_sent,      last byte of a packet has left, and
                    packet_error      whether it had ts_error
sync, registers     lock_event,       lock and loss pulses, and the state
                    loss_event,       read as SYNC_INFO and STATUS.LOCKED
                    locked, inverted,
                    phase,
                    group_offset
=================== ================= =======================================

Memories
--------

All seven memories are single-port kit macros behind one wrapper per size
(``sram_64x64``, ``sram_256x64``, ``sram_256x32``). The wrappers tie the BIST
inputs inactive, A_DLY to 1 and the bit masks to all ones. The read access
takes 5.2 ns at the slow corner, which leaves about 1.5 ns of the period, so
each wrapper registers the read word beside its macro. A read word is valid
from the second edge after the read.

================================ ================ ==========================
macro                            size (um)        memories
================================ ================ ==========================
RM_IHPSG13_1P_64x64_c2_bm_bist   784.48 x 64.36   survivor banks 0 to 3
RM_IHPSG13_1P_256x64_c2_bm_bist  784.48 x 118.78  reliability, deinterleaver
RM_IHPSG13_1P_256x32_c2_bm_bist  416.64 x 118.78  codeword
================================ ================ ==========================

================================== ======================== ======================
instance                           contents                 accesses
================================== ======================== ======================
u_survivor/gen_bank[0..3].u_bank   decisions of one 64-step one write or read per
                                   block, a word a step     step
u_reliability/u_memory             64 bytes of 64 nibbles,  four writes per final
                                   four words a byte        byte, one read per
                                                            locked byte
u_deinterleaver/u_memory           1,122 entries of a byte  one read-modify-write
                                   and its reliability,     per byte
                                   five to a word
u_codewords/u_memory               five slots of 51 words   one write per four
                                                            bytes in, one read per
                                                            four bytes out, reads
                                                            first
================================== ======================== ======================

The macro is ``u_macro`` inside each of these instances. The seven macros
cover 437,806 um2.

Floorplan
---------

Size
~~~~

The first estimate was 33,000 cells, or about 650,000 um2 of standard cells
with about 5,000 flip-flops replaced by scan flip-flops of 69 um2. The block
came out twice that size. Synthesis gave 69,459 cells at D = 16 (run
place_d16), 66,540 at D = 12 (run place_d12) and 66,511 on the frozen RTL (run
signoff_d12). The RS decoder alone is about 21,500 cells against 9,000 planned
(run place_d16), because its trial engine holds 33 GF(256) multipliers and its
five correction lists 1,280 flip-flops. We sized the floorplan on the measured
netlist and added or removed nothing to approach the estimate.

The floorplan stage counts every flip-flop at the area of the scan flip-flop
that replaces it, adds the macros and divides by the starting utilization of
46 %. It solves the core for a die of 1.3:1 with the core 7.68 um inside the
die in x and 7.56 um in y, and snaps the height to the 3.78 um rows and the
width to the 0.48 um sites. From the RTL freeze on it prints that size and
builds the frozen core instead (``frozen_core`` in ``flow/settings.tcl``), so
that a later netlist keeps the outline and only its starting utilization
moves.

============================== ======================== ==========================
figure                         run place_d12            run signoff_d12 (frozen)
============================== ======================== ==========================
cells after scan replacement   1,035,092 um2            1,034,665 um2
scan flip-flops                7,645                    7,645
core area at 46 %              3,201,952 um2            3,201,024 um2
core                           2,040.96 x 1,568.70 um   2,040.48 x 1,568.70 um
die                            2,056.32 x 1,583.82 um   2,055.84 x 1,583.82 um
die ratio                      1.298                    1.298
============================== ======================== ==========================

The frozen RTL (commit edd6d35) rewrote the codeword word assembly by lane,
which took 427 um2 off the cells and one site column off the core. The
outline of run signoff_d12 is fixed from the RTL freeze on, and the sign-off
limits hold the die to 3,256,000 to 3,256,100 um2 and 1.29 to 1.31:1. The
area of the frozen netlist is the figure of the floorplan stage in the build
of run signoff_d12, whose record quotes only the outline. Its core has 415
rows of 4,251 sites (3,200,901 um2) inside a die of 3,256,081 um2. After
routing the block held 81,115 cells of 1,195,878 um2, which with the macros
fill 51.0 % of the core (run signoff_d12).

The registers fix of b6c8a24 came after the freeze. Its netlist has 66,556
cells at synthesis and 1,035,643 um2 of cells after scan replacement, which
would size a core three sites wider; the floorplan stage keeps the frozen
core, at 46.03 % starting utilization (runs signoff_m6 and signoff_m7).

Macro rows
~~~~~~~~~~

The survivor band sits on the south edge and the two 256x64 macros on the
north edge. Across the frozen core of 2,040.48 um the rows need and leave:

======================= ========================================== ============ ========
row                     made of                                    needs        gap left
======================= ========================================== ============ ========
survivor band           80 um clock corner, two banks, 40 um gap   1,688.96 um  391.52 um
north row               two 256x64 macros, 125 um APB gap          1,693.96 um  471.52 um
======================= ========================================== ============ ========

The north row binds, and it fits with 346.52 um to spare. In height the
survivor band takes 248.72 um (two banks and a 120 um channel) and the north
row 118.78 um, which leaves 1,201.20 um between them for the logic.

Macros are placed by ``flow/floorplan.tcl``, which finds them by master and
name. In die coordinates for the frozen outline:

====================== ====== ==================== ========================================================
macro                  orient lower left (um)      placement
====================== ====== ==================== ========================================================
survivor bank 0        MX     87.68, 7.56          south edge, pins face north
survivor bank 1        MX     1,263.68, 7.56       south edge, flush east, pins face north
survivor bank 2        R0     87.68, 191.92        above bank 0, pins face south
survivor bank 3        R0     1,263.68, 191.92     above bank 1, flush east, pins face south
reliability memory     R0     7.68, 1,457.48       north edge, flush west, over the exchange network
deinterleaver memory   R0     1,263.68, 1,457.48   north edge, flush east, over the deinterleaver
codeword memory        R0     1,631.52, 797.49     east edge, halfway up the logic band, beside the RS decoder
====================== ====== ==================== ========================================================

The 120 um channel between the lower and upper banks holds the write data
drivers, the read capture registers, the traceback and the LIFO. No region
is set for the add-compare-select array and the exchange network, so the
placer groups the shuffle wiring by itself.

Keep-outs
~~~~~~~~~

- Every macro has a 20 um halo, and the rows under macros and halos are
  removed.
- A soft blockage covers the gap between the survivor banks (x 892.16 to
  1,243.68 um, up to the top of the band). The decision bus and the decoded
  bits pass through it to the channel, so global placement keeps logic out.

Pins
~~~~

============================== ====== =========================== ========
pins                           edge   range (um, die)             layer
============================== ====== =========================== ========
sym_*                          west   y 276.28 to 1,437.48        Metal3
ts_*                           east   y 276.28 to 777.49          Metal3
apb_*, irq, pclk, presetn      north  x 802.16 to 1,253.68        Metal2
dec_clk, dec_rst_n             west   y 7.56 to 27.56             Metal3
scan_en, test_mode, scan_*     west   y 27.56 to 236.28           Metal3
============================== ====== =========================== ========

The ranges keep the pins clear of the macros and their halos. The symbol
pins lie between the survivor band and the north row, the stream pins below
the codeword memory, and the APB pins inside the gap between the north
macros. Pins are at least 1 um apart.

Routing and supply
~~~~~~~~~~~~~~~~~~

Signals and clocks are routed on Metal2 to Metal5 (``flow/settings.tcl``).
TopMetal1 carries the block's supply straps, and TopMetal2 belongs to the
chip grid. We took TopMetal1 away from signal routing after run signoff_d12,
in which 8,544 um of survivor wiring on TopMetal1 beside the supply straps
left two shorts and eight spacing markers over the lower survivor banks. In
run route_m5 the global route had no overflow with Metal5 at 10 % use, and
the detailed route ended with no marker in 45 minutes.

The supply grid (``flow/pdn.tcl``) has one VDD and one VSS:

- Metal1 rails, 0.44 um wide, on every row.
- Vertical TopMetal1 straps, 2.2 um wide at a pitch of 50.4 um from an offset
  of 12.6 um, which are the block's supply pins. The chip's TopMetal2 straps
  feed them where they cross.
- Over the macros only, Metal5 straps 2.0 um wide every 10 um, which join the
  macros' Metal4 supply pins to TopMetal1. Metal5 runs parallel to the rails,
  and over the standard cells it would only block their via stacks.

Clocks, resets and modes
------------------------

Clocks
~~~~~~

======= ========= ========= ============ ============ ================
clock   func      shift     setup        hold         pin
                            uncertainty  uncertainty
======= ========= ========= ============ ============ ================
dec_clk 7.518 ns  40 ns     0.22 ns      0.05 ns      southwest corner
pclk    20 ns     40 ns     0.6 ns       0.05 ns      north edge
======= ========= ========= ============ ============ ================

pclk is asynchronous to dec_clk. Cell and net delays are derated by 5 % early
and late.

The dec_clk tree (``flow/cts.tcl``) is built from the southwest pin:

- A trunk of sg13g2_buf_16 stages, at most 600 um apart, runs north along the
  west side 10 um inside the core to mid-height, then east to the middle of
  the sinks' span.
- Below the trunk the tree builder makes the branches, with sink clusters of
  8 and buffers up to 400 um apart. At 100 um the segment buffers alone took
  the insertion delay past 2.7 ns.
- The fanout limit of 8 in the IHP kit also binds clock nets. The builder
  leaves the root of a compact branch driving up to 32 buffers. Clock nets
  with more than 8 loads are therefore split into groups of 8, each behind a
  buffer like its driver.
- The SRAM clock pins are left out while the tree is built. Each then gets a
  buffer beside its pin, fed from the net of the nearest leaf buffer, so that
  the macros are clocked at the depth of the registers.
- The builder hangs some lone registers straight on branch nets, and the
  branch nets then lose the double-width rule below. Each such register
  moves to the nearest leaf net of its tree that has room for a load.
- A leaf buffer whose input wire would run over 300 um moves to the nearest
  branch net at the same depth of its tree. Wire lengths count the way
  round a macro between the two ends, since no vertical signal layer
  crosses a macro: the survivor channel is reached only past the ends of
  the banks.
- The ungated registers' tree sits behind a chain of delay buffers that the
  builder adds. Buffers come off the chain's end while the ungated latest
  register stays at or above the latest gated one.
- Behind each clock gate the builder's branch is shallower than the ungated
  tree, so its registers are clocked early. The stage then puts sg13g2_buf_2
  cells ahead of the gate's clock pin, one at a time and at most eight, while
  the branch's earliest register stays more than 0.05 ns ahead of the
  ungated earliest one and its latest stays 0.05 ns inside the ungated
  latest one.

pclk gets a tree from the builder alone.

============================== ========= ========= ==============================
dec_clk tree                   limit     measured  source
============================== ========= ========= ==============================
sinks                                    7,266     ``scripts/clock_report.tcl``
insertion delay                2.7 ns    2.542 ns  same, slow corner
skew                           0.6 ns    0.346 ns  same, slow corner
insertion delay, views' SPEF   2.7 ns    2.588 ns  same, slow SPEF of the views
skew, views' SPEF              0.6 ns    0.348 ns  same, slow SPEF of the views
skew, sign-off                           0.332 ns  sign-off
port skew, sign-off                      0.115 ns  sign-off
============================== ========= ========= ==============================

All figures are from run signoff_m8, on the ECO stage's database. The flow's
extraction scales capacitance per corner as sign-off does. The release run
release_1.0 (commit eb34324) gave the same figures in this section and the
ones below.

Clock gates are sg13g2_slgcp_1 cells behind the ``clock_gate`` wrapper. They
gate the step-driven registers by the step enable, held open while the
decoder is disabled, the FIFO by its write, and the RS and output stages by
their enables. Their test enable is scan_en, which opens all gates while
shifting.

Crossings
~~~~~~~~~

All synchronizers are the two-flop ``synchronizer`` wrapper.

- Configuration. A write to CTRL or SYNC_CFG loads a pair of pclk hold
  registers and flips a toggle. The dec_clk receiver captures the held pair
  when it sees the toggle change and writes it two cycles later.
- Snapshot. A request toggle goes to dec_clk, which captures the counters
  into held registers and flips an answer toggle back. The pclk side copies
  the held values when the answer arrives.
- Events. Lock, loss and uncorrectable codeword cross to pclk as toggles.
  A sender sends its next toggle only after the last one is acknowledged, and
  events in between merge into one.
- Status. The ready flag, run and lock of the decoder reach pclk through
  plain synchronizers, which no APB reset touches.

The constraints bound pclk to dec_clk paths by one dec_clk period and dec_clk
to pclk paths by one pclk period (``set_max_delay -ignore_clock_latency``), so
held data settles before its qualifier arrives. There is no hold relation
between the clocks. The crossings need dec_clk to run at least 1.5 times as
fast as pclk, so that a configuration is captured before the next write can
change the hold registers.

Resets
~~~~~~

Each reset is asserted asynchronously and released through a two-flop
``reset_sync`` in its domain. Assertion must reach every register of the
domain within one period, which the constraints bound. Each domain raises a
ready flag from the fourth cycle after its synchronized release, and the
decoder takes apb_pready as the ready flag of the APB side, because the first
write after presetn completes one cycle after apb_pready rises.

The crossings follow four rules, which keep a reset of one domain alone from
inventing or replaying an event, and from completing a snapshot requested
before it unless the decoder has already answered it:

- A receiver takes an event only while its domain is ready and the
  synchronized ready flag of the sender is 1. Otherwise it follows the
  toggle.
- A taken event is held for two cycles before it acts and is dropped if the
  sender's ready flag falls meanwhile.
- A sender sends only while the receiving side is ready, and drops events
  while it is not.
- Writes to CTRL, SYNC_CFG and SNAPSHOT are refused with pslverr while the
  decoder side is not ready (STATUS.DEC_READY).

The held snapshot in dec_clk has no reset. An answer that has left the
decoder when dec_rst_n comes is still taken by the pclk side until
DEC_READY falls, and the copies then load the cut taken before the reset
instead of registers that the reset is clearing.

What each reset alone does at the ports is given in ``interface.rst``.

Modes
~~~~~

===== ======= ========= ================================================
mode  scan_en test_mode clocks and resets
===== ======= ========= ================================================
func  0       0         dec_clk 133 MHz, pclk 50 MHz, resets through
                        their synchronizers
shift 1       1         both clocks 25 MHz from the tester, resets
                        straight from their ports
===== ======= ========= ================================================

``flow/stitch.tcl`` stitches the 7,645 scan flip-flops after placement into
eight chains of 955 or 956 (run route_d12). Chains 0 to 6 hold dec_clk
flip-flops, each a serpentine over one band of the die, lowest chain lowest.
Chain 7 holds every pclk flip-flop, and the dec_clk flip-flops nearest them
fill it to the same length, with a lockup latch at each change of clock (two
in run route_d12). Its ports are timed on pclk. No chain ends on the first
stage of a synchronizer. scan_out passes an AND with scan_en, so it is
0 in the func mode. The scan flush passed through all eight chains in run
signoff_m8.

Budgets
-------

Timing
~~~~~~

Timing is budgeted at the slow corner (1.08 V, 125 C) with the 5 % derate and
the uncertainties above. Setup and hold are also checked at the typical (1.20
V, 25 C) and fast (1.32 V, -40 C) corners, where the fast SRAM model is the
-55 C model of the kit. Per corner, the flow's parasitics use the layer values
of the platform with the capacitance scaled by 1.12 at the slow corner and
0.88 at the fast corner, and the via resistance of the technology LEF, as the
sign-off extraction does (``flow/corners.tcl``).

==================================== =========
path, slow corner, 7.518 ns period   budget
==================================== =========
path metric to path metric (ACS)     4.5 ns
exchange update                      3.5 ns
SRAM read to capture register        6.0 ns
port paths inside the block          under 4 ns
==================================== =========

Port budgets are input and output delays counted from the mean clock arrival
at the block's registers, with a minimum delay of 0. Inputs are driven by
sg13g2_buf_4 and outputs load 10 fF.

============================ ======== ========= ==========
ports                        clock    func      shift
============================ ======== ========= ==========
sym_*                        dec_clk  3.0 ns    3.0 ns
ts_*                         dec_clk  4.0 ns    4.0 ns
apb_*, irq                   pclk     8.0 ns    8.0 ns
scan_in, scan_out [6:0]      dec_clk  3.0 ns    10.0 ns
scan_in, scan_out [7]        pclk     3.0 ns    10.0 ns
============================ ======== ========= ==========

ts_ready drives the load enable of the output stage directly, which leaves
about 2.9 ns inside the block. The APB inputs are decoded into prdata,
pslverr and the write enables within the setup phase, about 11 ns. The scan
inputs get the budget of the west edge in func because the first flip-flop of
each chain checks its scan input in that mode too.

================== ============ ============ =================================
corner             setup (ns)   hold (ns)    note
================== ============ ============ =================================
slow_1p08V_125C    +0.386       +0.121
typ_1p20V_25C      +1.898       +0.096
fast_1p32V_m40C    +2.452       +0.027
================== ============ ============ =================================

Sign-off gave these figures in the func mode in run signoff_m8, with setup
TNS 0 everywhere. The shift mode has the same hold paths, within 0.001 ns,
and over 19.0 ns of setup slack.

Throughput
~~~~~~~~~~

One trellis step per cycle is one decoded bit per cycle, 133 Mb/s, against
45 Msym/s x 2 x 7/8 = 78.75 Mb/s. A codeword needs 204 x 8 = 1632 steps, so
the RS decoder has 1632 cycles per codeword at the peak rate.

The trial engine takes, per trial, e cycles for the erasure locator, two
cycles per key-equation iteration (16 - e iterations), 102 cycles for the
Chien search at two positions per cycle, and about 20 cycles for Omega and the
error values. By this count five trials take about 750 cycles. An assertion in
the RTL checks that the trial engine is idle whenever a new codeword
completes.

The sustained run is the bench's workload run. Its source offers 45/133
symbol per dec_clk cycle (45 Msym/s at 133 MHz) and cannot hold its symbols,
so a symbol not taken before the next one falls due is dropped. The stream is
at rate 7/8 and starts a few bytes before a sync byte, with locked packet 0 at
group position 3. The noise sends the first of the four checked codewords to
the fifth trial and the next three to trials 1, 2 and 3, and ts_ready stays 1.
The cycles figure counts from the cycle in which the first symbol is offered,
the first with sym_ready at 1 after the enable, to the transfer of the last
byte of the fourth packet.

================================== ============ ===========
bench figure                       target       measured
================================== ============ ===========
decoded_bits_per_cycle (peak run)  1.000        1.000
cycles (sustained run)             50,000 max   48,163
fifth_trial_codewords (sustained)  at least 1   1
symbols_dropped, every run         0            0
================================== ============ ===========

The bench figures are from the bench in run signoff_m8.

Latency
~~~~~~~

In steps, the decoded stream lags by 260 in the survivor memory (four of them
in the decision pipeline), D more for the reliability read, 2244 bytes
(17,952 steps) in the deinterleaver and one codeword time in the RS decoder.
The first packet leaves about 14 packets of steps after the first sync byte,
two for lock, eleven for the deinterleaver fill and one in the RS decoder.

Nothing is flushed when the symbols stop, so the last packets wait for later
symbols. The last codeword that the specified traceback has completed, up to
bit u[l + D] of its last byte, leaves only after 140 + ((l + D) mod 64)
further steps, 140 to 203, because the traceback works on blocks of 64 steps.
Four codewords of the bench's peak and workload runs waited 141 to 199.

Power
~~~~~

The block has one supply. The static IR drop of the chip grid and the block
together must stay within 3 % on each rail, and the block takes its measured
part of it. At the activity of the sustained run, with the chip straps given
in ``integration.rst``, run signoff_m8 gave:

=================== ==========================================
figure              run signoff_m8
=================== ==========================================
static IR drop      0.842 mV (0.070 %) on VDD, 0.758 mV
                    (0.063 %) on VSS
power, typical      69.6 mW, of which clock 22.8 mW, macros
                    12.7 mW, leakage 0.017 mW
=================== ==========================================

Changes in release 1.1
----------------------

Release 1.1 adds one CTRL field, MARK_ERRORS (bit 11, reset 0), as a
functional ECO on the signed database of release 1.0. With MARK_ERRORS at 0
every port behaves exactly as in release 1.0.

Function
~~~~~~~~

An MPEG-2 transport packet carries the transport_error_indicator in bit 7 of
byte 1, the byte after the sync byte. Receivers downstream of a DVB-S decoder
expect it set on a packet that could not be corrected, and many of them never
see ts_error. While MARK_ERRORS is 1, a packet that leaves with ts_error set
has that bit forced to 1 on ts_data. The OR is applied after correction and
derandomization, as the byte enters the ts_data register, so a received 1
stays 1 and the rest of the byte is unchanged. No other byte changes, and
ts_error, the counters and the interrupts are the same at either setting.

- At MAX_TRIALS 5 every codeword is taken (see RS decoder), so only packets
  whose group position is not known are marked. A packet that the fifth
  trial corrects wrongly leaves without ts_error and is not marked.
- MARK_ERRORS changes output bytes only, so it is the one CTRL field that also
  takes effect while the decoder runs. This is a written exception to the
  rule that a pair received while enabled changes only ENABLE.
  ``cfg_mark_errors`` follows every pair that the configuration receiver
  writes, whether the decoder runs or not.
- ``output_stage`` samples ``cfg_mark_errors`` at each packet start into one
  flag per packet. With ts_error of the sync byte, the flag forces bit 7 of
  the byte that leaves after it. A change therefore
  acts from the next whole packet and never within one. The timing that this
  gives at the ports is stated in ``interface.rst``.
- The field is held in pclk beside the CTRL and SYNC_CFG pair and crosses with
  it, so it follows the reset rules of the other fields. presetn alone leaves
  the decoder marking while CTRL reads 0 in bit 11, and dec_rst_n alone clears
  the dec_clk copy with the rest of the configuration.

The model takes MARK_ERRORS in its configuration and applies the rule to the
packets it delivers. Its check decodes again, with MARK_ERRORS 1, every case
segment that has an uncorrectable packet or a fifth trial, and compares the
packets with the rule applied to the expected bytes. The marking case has
uncorrectable packets in runs at MAX_TRIALS 4, and its first two packets are
sent with the indicator already set, the second of them being corrected.

The ECO
~~~~~~~

The frozen design is not touched. ``rtl/``, ``tb/``, ``model/`` and
``tests/cases/`` stay as release 1.0, and the change to them is the one patch
``eco/tei.patch``, which ``make tei-src`` applies to a copy in
``build/tei/src``. The ECO's bench, coverage and mutants run on that copy,
and its RTL is synthesized with release 1.0's settings into the reference
netlist, the target of sign-off's equivalence check. The 1.0 flow scripts and
constraints are not edited, so ``make`` rebuilds release 1.0's database as
before, and the ECO stage (``flow/tei.tcl``) starts from it.

- The logical difference is written in ``eco/tei_logic.v``, in terms of
  release 1.0's registers and ports: the next states of the four new
  registers, and the new next states of ``ts_data[7]`` and
  ``apb_prdata[11]`` as release 1.0's next state ORed with the new term.
  Yosys maps it to the kit's cells (``eco/tei_logic.ys``).
- The stage creates the four registers with the reference netlist's names
  (``mark_errors_hold``, ``mark_errors_capture``, ``mark_errors_written``,
  ``mark_flag``), the mapped cells, a buffer and a diode for
  ``apb_pwdata[11]`` as the route stage gives every used input, and a tie
  cell for the reset pin of ``mark_errors_hold``, which has no reset in the
  RTL. Each input of the logic takes the net of its register's or port's
  buffer tree nearest to the cell that has room under the fanout limit of 8.
- Each new register hangs on a clock leaf of its sibling's tree with room
  under the fanout limit, and on the sibling's reset and scan-enable trees.
  It goes into the nearest scan link whose two ends are registers of its own
  clock, so the pclk bit sits between two pclk registers of chain 7, each
  dec_clk bit between two dec_clk registers, and no lockup latch is added.
- Every cell of release 1.0 is locked while the new cells are legalized into
  free sites, one site kept free on each side.
- Only the nets on new cells are routed, with the nets whose wires ran over
  the new cells' pins on Metal1 and Metal2. Every other net is held as
  special wires (``flow/tei_route.tcl``): its shapes and patches are copied
  exactly, its own wire is detached during the route and compared shape by
  shape afterwards. The method and why a plain detailed route fails are in
  run tei_route_trial.
- The stage fails on a routing marker or antenna left, on a held net whose
  wire changed, and on a touched net that the extraction leaves without
  parasitics or with some of its pins unreached.

Results
~~~~~~~

In run release_1.1 (clean checkout of b4b4a3a) both configurations ended
SIGNOFF PASS in ``make signoff`` and at release. The ECO added 40 cells by
sign-off's count (44 by the stage's, four of them diodes), moved and removed
none, and rerouted 154 nets. Setup at the slow corner is +0.387 ns and hold
at the fast corner +0.027 ns, as in release 1.0. The new next state of
``ts_data[7]`` is the worst path at the typical and fast corners (+1.728 ns
and +2.301 ns, against +1.898 ns and +2.452 ns before), and ts_start, whose
register feeds the new logic, keeps 2.451 ns of its 4.0 ns output budget.
The clock tree's insertion delay and skew are 2.542 ns and 0.351 ns on the
flow's extraction (0.346 ns before). ``runs/release_1.1.rst`` has the rest.

Changes in release 1.2
----------------------

Release 1.2 adds a derivative, ``glasswort_fec_compact``, with release 1.1's
function at 133 MHz in an outline of at most 2,510,000 um2, for a chip that
has no 3.26 mm2 slot. It is a new implementation from synthesis on, not an
ECO. Releases 1.0 and 1.1 stay as they are and are built from the same
checkout with the same result.

What stays
~~~~~~~~~~

The function is release 1.1's: the frozen sources with ``eco/tei.patch``
(``build/tei/src``), with the same bench, model, cases and constraints, and
the reference netlist is release 1.1's, the patched sources synthesized with
release 1.0's settings. Seven SRAMs, EXCHANGE_DEPTH 12, full scan in eight
chains and the clock gates are as in release 1.0, and so is every target of
the requirements: the clocks, modes, uncertainties and OCV, the port budgets
and pin sides, the clock pin at the southwest corner, insertion delay and
skew, the layers, the static IR drop, DRC, LVS and antennas. The
derivative's own targets are the die area (at most 2,510,000 um2), the
aspect ratio (1.29 to 1.31, long side east-west) and the power on the
workload run at the typical corner (at most release 1.1's 69.64 mW).

Outline
~~~~~~~

The outline is sized as release 1.0's was, from the cells after scan
replacement with a tie cell for every tie load and the macros, here at 60 %
over the core. The reference netlist gives 1,035,338 um2 of cells with
7,649 scan flip-flops and 437,806 um2 of macros, so the core is 1,789.44 x
1,372.14 um and the die 1,804.80 x 1,387.26 um (2,503,727 um2, 1.301:1),
77 % of release 1.1's die (run compact_trial). The macro arrangement is
release 1.0's: the two 256x64 macros flush with the north edge with 220.48
um between them for the APB pins, the four survivor banks in two rows on
the south edge with the channel between them and 140.48 um between banks 2
and 3, the codeword memory on the east edge beside the RS decoder.

The placement shares tie cells: loads of one constant within 50 um of a
tie cell share it up to the kit's fanout limit of 8. That takes the 7,454
tie cells to 1,115 and the starting utilization from 60.00 % by the sizing
count to 58.12 %; the outline is not resized for it.

How it is made
~~~~~~~~~~~~~~

The derivative's stages are in ``flow/compact``: its own settings
(``settings.tcl``: 60 %, the fixed core, placement density 0.78, the tie
sharing, a 1.0 ns transition limit), links to release 1.0's stage scripts
where a stage is the same (floorplan, scan, grid, stitch, clock tree,
route, fill, final), and its own global placement with the tie sharing,
placement, repair on the routed database and shift hold check. The stages
run in ``build/compact/flow``, from a copy of release 1.1's reference
synthesis. The feed points are generated for the derivative's grid, with
release 1.0's strap pitch, into ``signoff/glasswort_fec_compact.power.toml``,
and the floorplan check reads the derivative's targets
(``flow/compact/check_targets.tcl``). Release 1.0's and 1.1's stamped
inputs are not touched, so their stages are not redone.

- Signal transitions are held to 1.0 ns at every corner in each repair of
  the derivative, under the kit's 2.5 ns. Release 1.0's worst path ran
  through a nor2b_1 whose input rose in 1.45 ns at the slow corner, a long
  net behind a weak drive; in the trial route of the derivative the worst
  paths were of that kind.
- 1.0's upsizing is not carried over: each repair works on the new
  placement's own paths.
- The repair on the routed database (``flow/compact/repair.tcl``) works on
  the final stage's extraction. It swaps a synchronizer's first stage that
  would feed a lockup latch with the flop before it in the chain, gives a
  clock leaf whose registers see over 0.15 ns of slew a buffer beside them,
  gives a net over a library's slew limit a repeater beside its loads, then
  repairs setup with no margin and hold with 0.02 ns. It routes the nets it
  touches, with the nets that run over its new cells' pins, by release
  1.1's held-net method: every other net is held as special wires and
  compared shape by shape after the route. It fails on a marker, an
  antenna, a changed held net, a touched net that the extraction leaves
  open, or a pin still over a library's slew limit. Run compact_m1 gives
  what each of these fixes met on the first routed database.
- Shift hold is checked on every chain link at each corner
  (``flow/compact/shift_hold.tcl``); the two links behind lockup latches,
  between dec_clk and pclk, have no hold relation in ``shift.sdc`` and are
  listed as such.

Results
~~~~~~~

In run release_1.2 (clean checkout, commit 5e78ae8) the derivative ended
SIGNOFF PASS in ``make signoff`` and at release, beside releases 1.0 and
1.1, whose netlists, DEF and SPEF files were rebuilt byte-identical. The
derivative's die is 2,503,727 um2 (1.301:1) against 3,256,081 um2. It holds
75,723 placed cells (81,879 in release 1.1) in 1,159,570 um2, 65.05 % of
the core with the macros; its wires are 3,293,310 um long against 3,620,270
um. Setup at the slow corner is +0.111 ns, hold at the fast corner +0.022
ns, and its power on the workload run at the typical corner is 69.21 mW
against release 1.1's 69.64 mW, with the clock tree's share down from 22.9
to 22.45 mW. The clock tree's insertion delay and skew are 2.506 ns and
0.391 ns on the flow's extraction, and the static IR drop 0.929 mV
(0.077 %). ``runs/compact_trial.rst``, ``runs/compact_m1.rst`` and
``runs/release_1.2.rst`` have the rest.

Changes in release 1.3
----------------------

Release 1.3 repairs five faults of release 1.1's function, which releases
1.0 and 1.1 and the compact derivative still carry (``design_review.rst``,
F1 to F5). The rules above are release 1.3's, but for the group position,
which release 1.4 changes:

- The puncture walker takes the start index of the active configuration
  again until its first step, so the pair that sets ENABLE gives the PHASE
  it starts from (Depuncturing).
- The sync search also loses lock by the polarity vote (Sync search).
- The group position comes from corrected byte 0, and packets leave with
  ts_error while it is not known (Output). Byte 0 stays in the correction
  list for this, and each codeword carries its number and a first-of-lock
  flag in place of the search's offset.
- A packet whose last byte is transferred at the edge at which a stop takes
  effect is counted in PACKETS and UNCORRECTED.
- The held snapshot has no reset (Resets).

The change is one patch, ``eco/r13.patch``, on release 1.1's patched
sources, with the model, bench and cases. Release 1.3 is laid out anew from
its own synthesis in release 1.0's outline: ``flow/r13`` links release
1.0's stages with the compact derivative's placement, tie sharing, 1.0 ns
transition limit, repair on the routed database and shift hold check, and
``signoff/glasswort_fec_r13.toml`` signs it off on release 1.1's locked
limits. In run release_1.3 it ended SIGNOFF PASS with setup at +0.277 ns,
fast hold at +0.044 ns, 76,555 placed cells in 1,172,349 um2, 69.78 mW on
the workload run and a static IR drop of 1.10 mV (0.092 %).
``runs/r13_trial.rst`` and ``runs/release_1.3.rst`` have the rest.

Changes in release 1.4
----------------------

Release 1.4 repairs one fault of release 1.3 (``design_review.rst``, F6).
A group start counts only once a second taken 0xB8 falls eight codewords
after it, and a disagreeing byte 0 clears a known position without moving
it (Output). After each lock 8 to 15 packets of a clean stream leave with
ts_error, where release 1.3 flagged up to seven. The output stage gains one
register.

The change is one patch, ``eco/r14.patch``, on release 1.3's patched
sources, with the model, bench and cases. Release 1.4 is laid out anew from
its own synthesis with release 1.3's settings and stages (``flow/r13``,
through the make rules of ``flow/release.mk``), and
``signoff/glasswort_fec_r14.toml`` signs it off on release 1.1's locked
limits. In run release_1.4 it ended SIGNOFF PASS with setup at +0.614 ns,
fast hold at +0.026 ns, 76,622 placed cells in 1,172,672 um2, 69.83 mW on
the workload run and a static IR drop of 1.09 mV (0.091 %).
``runs/release_1.4.rst`` has the rest.
