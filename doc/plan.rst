Washboard-EVM slice specification
=================================

The slice ``evm_slice`` measures the error vector magnitude of captured Wi-Fi 7 OFDMA frames. The FFT engine in
the notch of our L-shaped outline hands us every symbol as 4,096 tones, two per cycle. We estimate the channel
from the training fields and each RU's common phase error from the pilots of every symbol, then equalize,
derotate and slice every tone and sum the error per tone, per RU and over the unused tones. At the end of each
frame a result record goes to the capture DMA. Frames from the four RF ports arrive one at a time and carry their
port number, so each link of a multi-link capture is analyzed as a frame of its own.

The block is one flat level in ASAP7, timed at 941 ps (1.0625 GHz) at the SS corner (0.63 V, 100 C), with 19
SRAM macros. Its size parameter is ``LANES``, the number of tone lanes. The plan was sized for LANES = 2 and about
50,000 standard cells, but synthesis gave far more cells than that, so the block is built with LANES = 1 (Throughput
gives the figures). Everything seen at the ports and registers, and the arithmetic behind every reported number, is
given in the interface specification (Washboard-EVM slice interface). Figures marked as estimates come from the
section Budgets and have not been measured by any run yet.

Frames and fields
-----------------

A symbol takes 2,048 beats, and a frame arrives as the L-LTF, the legacy fields, the EHT-LTF and the data symbols
(interface specification, Tone stream). Every tone is seen twice. At input time it is written into the circular
buffer (CB) if its symbol is one that we slice, and the channel estimator or the pilot tracker uses it if it is a
training tone or a pilot. At lane time, once its symbol is complete and every phasor that the symbol needs is
known, the lanes read it back from CB and slice it. Training symbols are never written into CB.

.. list-table::
   :header-rows: 1
   :widths: 14 30 20 20 16

   * - Field
     - Channel estimator
     - Pilot tracker
     - Tone lanes
     - Accumulators
   * - L-LTF
     - Writes the legacy estimate at tones 4m and zero on every other tone. The first symbol is written without a
       read, a second one is added to it.
     - Idle
     - Nothing of this field. They may still be finishing the previous frame's last data symbol.
     - Idle, or reading out the previous frame
   * - L-SIG, RL-SIG
     - Keeps the samples of the 64 extra tones (legacy subcarriers 27 and 28 on each side), which carry known
       values. L-SIG's are written as received. RL-SIG replaces each with L-SIG's term and stores its own sample
       beside it.
     - One phasor per symbol from all legacy pilots (RU 255)
     - Equalize with the legacy estimate and slice BPSK. The extra tones are skipped.
     - Error into the symbol record and the legacy error power
   * - U-SIG, EHT-SIG
     - Adds RL-SIG's terms to the extra tones in the first U-SIG symbol. Idle otherwise.
     - As for L-SIG
     - Equalize and slice, extra tones included. U-SIG is BPSK, EHT-SIG uses the port's EHT-SIG code.
     - As for L-SIG
   * - EHT-LTF
     - Weights each symbol by P(n), the training sign and 1/N, writes the first without a read and adds the others.
       For a 2x EHT-LTF it fills the odd tones from their even neighbours in the same RU on the last symbol.
     - Idle
     - Nothing of this field. They may still be finishing the last legacy symbol.
     - Flatness from the final estimate
   * - Data
     - Idle
     - Per-RU phasor from the pilots that the tone map marks
     - Equalize, derotate, slice and form the error
     - Per-tone sums (ES), per-RU sums (RU bank 1), unused-tone power, symbol record

We measure the first spatial stream of every RU. Each EHT-LTF symbol n is weighted by the first row of the P matrix
and by the tone's training sign before it is averaged. Because the rows of P are orthogonal, this recovers the
first stream's channel whatever other streams the RU carries. With two EHT-LTF symbols, for example, the row is
(1, -1), and a plain sum of the two symbols would be zero on every tone.

The extra tones need one more step. L-SIG and RL-SIG each arrive with a common phase of their own, and U-SIG and
EHT-SIG derotate only by theirs, so an estimate averaged from the samples as received would leave the legacy
fields' phase on those 64 tones as error. We therefore derotate each sample by the conjugate of its own symbol's
phasor before it is averaged (interface specification, Channel estimate). With L-SIG at a phase of 90 degrees,
for example, F = (0, 16384), and a sample Y = (20000, 0) on a tone with c = -1 gives the term
rnd(c Y conj(F), 15) = (0, 10000), half of the channel with the L-LTF's phase reference.

A symbol's phasor is known only after its last pilot, so each term is formed one symbol late from what CE holds
for tone 4m of its word m. L-SIG writes its samples there as received. In RL-SIG the estimator reads them back,
writes L-SIG's terms in their place and RL-SIG's own samples into tone 4m+1, which no legacy field uses. In the
first U-SIG symbol it adds RL-SIG's terms and clears tone 4m+1. The lanes skip the extra tones in L-SIG and RL-SIG,
so they never meet these intermediate values, and they read all other words of the first U-SIG symbol only after
its last beat. Word 4 (tone 16) is the exception. It is the head word of that symbol, which the lanes may read as
soon as it reaches CB, ahead of any write that the estimator could make from the same beats. The estimator
therefore holds RL-SIG's word 4 and finishes it as soon as RL-SIG's phasor arrives. The lanes reach that head only
after reading RL-SIG from word 6 at one word every two cycles (four with one lane), at least 2,000 cycles after
RL-SIG's last beat.

The tracker's phasor leaves ``phasor_calc`` 26 cycles after the symbol's last pilot (tone 4,052, beat 2,026)
reaches S1. The next symbol's first word that uses it (tone 16 in RL-SIG, tone 20 in U-SIG) reaches S1 at least
30 cycles after that pilot with two lanes and 60 with one, since beats come at most one per cycle or one per two
cycles. An assertion in the estimator fails a simulation in which a product misses its phasor. With N_LEG = 2 no
U-SIG symbol follows, and the first EHT-LTF symbol overwrites every tone, tone 4m+1 included.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - Unit
     - Modules
     - What it does
   * - Input and frame control
     - ``tone_input``, ``frame_control``
     - Skid buffer on the tone port, marker checks, beat and tone counters, and packing of complete 4-tone words of
       sliced symbols into CB. Field sequence from the port's ``PORT_CFG`` (copied at the frame's first beat), the
       symbol, legacy, data and polarity indices, aborts, the hold state, the CE address interlock, the hand-off
       of each finished symbol to the lane side, the readout start, the clearing sweep after a core reset and the
       tone-map access from APB.
   * - Channel estimator
     - ``chan_est``
     - L-LTF estimate, the extra legacy tones (derotated by the legacy phasors, which it takes from the
       tracker), EHT-LTF averaging with read-add-write, the 2x fill and the flatness sums.
   * - Pilot tracker
     - ``pilot_track`` with ``pilot_product`` and ``phasor_calc``
     - At input time it reads the pilot's CE and TM words ahead, forms Y conj(H) p per pilot, keeps running sums
       for up to four open RUs, turns each finished sum into a unit phasor (no angle is ever formed) and writes it
       into the phasor table by RU index.
   * - Tone lanes
     - ``tone_lane`` x ``LANES``
     - Lane 0 takes the even tones and lane 1 the odd ones. The front end reads CB, CE and TM word by word, a data
       symbol from just below its first data tone or from a word without one (Lead order), and equalizes into a
       FIFO of at least 40 tones. The back end pops a tone once its RU's phasor for the symbol is known, then
       derotates, applies the grid gain, slices and forms the error and its power.
   * - Accumulators
     - ``accum``
     - Per-tone read-add-write into ES, per-RU sums in RU bank 1 once per run of tones of one RU, unused-tone
       power, legacy error power, counts, and the readout and clear at frame end.
   * - Results
     - ``result_out``
     - Frame records, symbol records and the tone trace, on a 64-bit stream with a skid buffer. A frame record is
       never interleaved with another record.
   * - Registers
     - ``apb_bridge``, ``reg_core``
     - APB slave in the APB domain with one request and acknowledge crossing, and the register map and tone-map
       access in the core domain.

Memories, clock gates and synchronizers sit behind wrappers, so that no unit instantiates a kit cell itself.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Wrapper
     - Contains
     - Note
   * - ``sram_256x128``, ``sram_256x64``
     - ``fakeram_256x128``, ``fakeram_256x64`` as ``u_macro``
     - Read latency is exactly 2. The macro drives X except in the cycle after an enabled access, so the wrapper
       registers the read data and holds it until the next read.
   * - ``clock_gate``
     - ``ICGx1_ASAP7_75t_L`` or a stronger ICG
     - Test enable is ``scan_en``. The enable is also high during the core reset, so synchronous resets reach the
       gated flops.
   * - ``sync_2ff``
     - Two flops, ``stage1_q`` and ``stage2_q``
     - Used for every synchronizer, reset synchronizers included.

Each of the four unit gates (``u_gate_est``, ``u_gate_lane``, ``u_gate_acc``, ``u_gate_res``) takes its enable
from a register. The layout copies each gate to every tap of the clock trunk, where a copy is clocked about 140 ps
before the flops and stands far from the busy flags of the units, so an OR of those flags cannot reach it in time.
The register (``en_est_q`` and so on) holds the OR of the cycle before, the synchronized core reset included,
together with the next values of the terms that open a gate from idle: the frame-active flag, the clearing sweep
and the beat and abort flags of the input register S1. A gate therefore opens in the same cycle as the OR would
open it and closes one cycle later, which changes no output. An assertion checks in every cycle that the register
is high wherever the OR is.

Every pipeline is cut for 941 ps at SS, which allows about 18 to 20 gate levels per stage. A 16 by 16 multiply takes
two stages (partial products, then the carry-propagate add). Where one operand feeds several products, as H does in
the equalizer and in the pilot product, its radix-4 Booth digits are registered in the stage before them (for the
pilot product, in the pilot queue). The estimator's average H + rnd(c Y K_N, 16) is formed as carry-save rows in
one stage and added in pieces, with carry select, over the next two. For an extra tone the same stage forms the
rows of c Y conj(F), plus L-SIG's term in U-SIG, so the derotation costs no stage. The flatness power I^2 + Q^2
takes three stages: the squares in carry-save form, the reduction from four rows to two with the low half of the
add, and the high half. The phasor's power of the pilot sum is added in two halves over two cycles in the same way. The
square-root pipeline takes two root bits per stage, and the reciprocal two quotient bits (three in its first stage
and one in its last). Every stage of the square root and every middle stage of the reciprocal forms both results of
its second step from its input remainder, so no adder waits for another, and the reciprocal's first stage forms
all three of its remainders at once from its constant start. Barrel shifts get a stage of their own. Wide sums are
split into parts of 16 to 32 bits, with the carry registered between parts or chosen by carry select, so a running
sum settles a few cycles after its last add. The flatness sum, for example, is kept as four 16-bit parts and is
exact three cycles after its last pair. The accumulators take a frame's sums for its record only once they have
settled, and only once the flatness of the frame's last EHT-LTF symbol has been committed: the estimator raises
``flat_pending`` from the first beat of that symbol until the commit. Datapath registers have no reset. Valid bits,
pointers and control state always have one.

The pilot tracker's queue is a register queue (``shift_fifo``) that holds the pilots of each beat in tone order,
followed by the symbol's end marker or an abort marker. The pilot product takes one entry per cycle, and a marker
leaves together with the pilot ahead of it, so it costs no cycle of its own. With two lanes a beat can bring two
pilots in every cycle, so the queue has six entries, for the specification's burst of four pilots, the end marker
and an abort marker. With one lane a beat comes at most every second cycle, and four entries are enough. A push
into a full ``shift_fifo`` fails an assertion in simulation, since the queue would otherwise lose an entry unseen.
An RU that finds all four open sums taken is left out. The tracker keeps one flag per RU index, set when the RU is
left out and cleared by the symbol's end marker, so any number of RUs can be left out of a symbol, in any order,
and each of them gets the phasor (16384, 0).

Memories
--------

Every macro is single-port. Banks are interleaved by word address, so a stream at full rate visits each bank in
turn, and the two streams that share a group own fixed slots: one takes the even cycles and the other the odd
cycles. Two requests therefore never meet on one bank in one cycle, and no arbitration is needed at full rate. A
128-bit word holds four tones, so at two tones per cycle each stream needs exactly one word every two cycles,
which is what one slot gives it.

.. list-table::
   :header-rows: 1
   :widths: 8 16 26 22 28

   * - Group
     - Instances
     - Word
     - Banking and address
     - Contents and streams
   * - CB
     - ``u_cb_ram[0:4]``, 256x128
     - Tones 4w to 4w+3, 32 bits each as {Q16, I16}, tone 4w+i in bits 32i+31 to 32i
     - 1,280 words, bank = word mod 5, address = word div 5
     - Circular buffer of 1.25 symbols of the sliced fields. Input writes, lanes read.
   * - CE
     - ``u_ce_ram[0:3]``, 256x128
     - Tones 4k to 4k+3 as {Q16, I16}
     - 1,024 words, bank = k mod 4, address = k div 4
     - Channel estimate. Lanes read on the lane side. The estimator and the tracker's pilot reads share the input
       side.
   * - ES
     - ``u_es_ram[0:3]``, 256x128
     - Tones 4k to 4k+3, a 32-bit sum each
     - As CE
     - Per-tone error-power sums of the data symbols. One read-add-write per word, then the readout and clear.
   * - TM
     - ``u_tm_ram[0:3]``, 256x64
     - Tones 4k to 4k+3, a 16-bit entry each (RU index, type, modulation, training sign)
     - As CE
     - Tone map. Input side and lane side each read one word every two cycles. APB writes only while no frame is
       active.
   * - RU
     - ``u_ru_ram[0:1]``, 256x64
     - Bank 0: {F_Q, F_I} for even polarity index in bits 31:0 and for odd in bits 63:32. Bank 1: one 64-bit sum.
     - Word = RU index, 0 to 255
     - Bank 0 is the phasor table, written by the tracker and read by the lanes. Bank 1 holds the per-RU
       error-power sums, updated by the accumulators.

The first symbol of every average is written without a read for a reason. When the L-LTF or the first EHT-LTF
arrives, the lanes are still working on the previous symbol and read CE in their own slot, so the estimator has
only its one input-side slot for one write per word. A later training symbol needs a read and a write per word,
and it can use both slots because the previous symbol was a training symbol that the lanes do not read.

The phasor table holds the even and odd symbols' phasors in the two halves of each word, written by
read-modify-write because the macro has no write mask. CB holds 1,280 words and a symbol 1,024, so with the lanes at
word w >= 768 of symbol s the input can reach word w - 768 of symbol s+2, whose phasors go to the half that the
lanes still read for s. The tracker therefore writes a phasor of symbol t only while no lookup of the lanes is still
to come for a symbol two to seven sequence numbers older, nor for symbol t-1 when it has t's parity (parity restarts
at a frame start). The fetch unit reports the oldest symbol with a lookup still to come, from its run queue's head,
the runs arriving and the feed, one cycle late, which only errs on the safe side.

Held writes wait in the tracker's write queue of eight entries. At full rate the lanes finish symbol t-2 within
four cycles of symbol t's first beat at S1 (measured in the twelve bench runs of d4121cf at both lane counts on
the RTL of 57a5b3b), well before t's first phasor
reaches the queue. The input hold therefore waits until the lanes have lagged for eight cycles, and then stops the
input once two of the input symbol's RUs have closed. ``tone_ready`` falls in the cycle after the hold, so S1 takes
beats for up to eleven cycles from the symbol's first beat, or for three beats after the one that brings the second
close. Under the tone map's pace for last pilots (a queue of four drained at one every 4 x LANES tones) those beats
carry at most seven closes with one lane (twelve tones, 4 + 3) and six with two (22 tones, 4 + 2). The older
symbol's writes sit ahead of them in the queue and are never held, so while one of them is there the queue holds
no more than the pace allows, four and the one being written. The queue of eight therefore never fills, and at full
rate the hold does not act.

A table by RU index, rather than a queue of phasors in completion order, is
what makes a multiple RU work. When a station's 484+242 MRU lies on both sides of another station's 242-tone RU,
the lanes meet the pieces as A, B, A, while the tracker finishes B's sum first. Each piece simply reads its RU's
entry. Legacy fields use entry 255, and a data RU numbered 255 never collides with it, because the last legacy
symbol and the first data symbol have different polarity parity and the EHT-LTF lies between them.

A ``TM_DATA`` access from APB touches two entries of a four-entry word, so a write is a read-modify-write. It runs
only while no frame is active, with ``tone_ready`` low for its few cycles.

The sum widths follow from the largest error power. Each error component is clamped to 12 bits, so
E <= 2 x 2,048^2 = 2^23 per tone-symbol. A 32-bit per-tone sum then holds at least 2^32 / 2^23 = 512 data symbols
at the largest error before it saturates, and a realistic 4096-QAM tone at -38 dB adds only about 2^14.8 per
symbol (A_mod = 2,730 on the Q8 grid, 2,730 x 2^16 x 10^-3.8). A per-RU sum covers at most 4,096 tones over 65,535
data symbols (the 16-bit symbol count of the frame record), which is below 2^12 x 2^16 x 2^23 = 2^51, so the 64-bit
RU sums cannot saturate. A 4x996 RU with 3,920 data tones over about 390 symbols adds up to about 2^20.5
tone-symbols. A reference-power sum of 32 bits would wrap after a few symbols, which is why only the error power is
summed and the reference follows from the tone count, the modulation and D. Every training symbol is scaled by 1/N,
with rounding, before it is added, so a CE component can pass 16 bits only at full scale, and then by a few steps.
With N = 1 a component of -32,768 and c = -1 gives +32,768. With N = 2, 4 or 8 the rounding of 1/N does the same
(for N = 2, two terms of rnd(32,767 / 2) = 16,384), and with N = 6 the sum reaches 32,772, because 6 K_6 exceeds
65,536. The estimate then saturates to 32,767, and no average can fall below -32,768. The two derotated terms of
an extra tone can add up to about 46,300 in either direction, and they saturate in the same way.

Sums that cover one symbol or the legacy fields only are kept narrower than their 64-bit record fields. A symbol
adds at most 4,096 x 2^23 = 2^35, so the symbol record's error power and each run's sum for RU bank 1 take 36 bits.
The legacy error power covers at most 15 legacy symbols, below 2^39, and takes 40 bits. None of these can saturate,
and the record carries them zero-extended. The per-tone, per-RU and unused-tone sums keep their full widths and
saturate as the interface specification states.

Access schedules
~~~~~~~~~~~~~~~~

The input side owns the even cycles of every shared group and the lanes the odd ones. The table gives who uses
each slot, as the RTL is built.

.. list-table::
   :header-rows: 1

   * - Group
     - Even cycles
     - Odd cycles
   * - CB (bank = word mod 5)
     - Input: write one word
     - Lanes: read one word, including the early read of a symbol's first word
   * - CE (bank = word mod 4)
     - Input: read-ahead read, and an estimator write to another bank in the same cycle; the write waits one even
       slot when the banks match
     - Lanes: read one word
   * - TM
     - Input: read-ahead during a frame, or the APB access with no frame active (read, then write two even slots
       later)
     - Lanes: read one word (data symbols), or one word of the lead-word scan (legacy symbols)
   * - ES (``accum`` only)
     - Per-tone read; readout read
     - Per-tone write five cycles after its read; readout clear of the word just read
   * - RU bank 0
     - Tracker: read, then write two cycles later (one update per four cycles at most)
     - Phasor lookup reads
   * - RU bank 1 (``accum`` only)
     - Run-sum read
     - Run-sum write five cycles after the read

Per-tone words are read at most every second cycle, so up to three are in flight at once, each in its own bank.
An RU bank 1 update takes the oldest run sum from its queue in an odd cycle, reads in the even cycle after it and
writes five cycles after the read, so RU bank 1 takes one run sum per eight cycles at most. The queue holds six
run sums: four that wait behind the one being added, as the run pace in the interface specification (Tone map)
allows, and two for runs whose last tone has issued while their sums are still in the lanes' pipeline. With
nothing waiting, a run's sum is written 13 cycles after the pair that ends the run issues (case
run_singles_3_two_lanes with two lanes, probe on the RTL of 57a5b3b), and at most two adds finish in that time.
The lane issue counts each run from its first
tone until its sum is written, so the count also covers the open run, the sum being added and the runs in the
pipeline, and a pair is held back while its new runs would take the count over eight. At a symbol's last pair,
which closes the open run, the limit is seven. Bursts of run ends inside the pace therefore cost nothing (cases
run_ends and run_singles of the latency run), while runs closer together than the pace slow the lanes and lose
nothing.

During the 256 cycles after a core reset the sweep writes all ES and RU bank 1 banks in every cycle and reads all TM
banks to count the occupied tones. Each entry's occupied flag and then each word's count are registered before the
running sum, so the sweep's last word is added four cycles after its last read. A tone-map write from APB also
updates the count, but its read waits for the sweep to end, so the write reaches the count five cycles after the
sweep's last read at the earliest and the two never meet. During a readout RU bank 1 is read in every cycle for the
per-RU beats and then cleared one word per cycle while the per-tone sums go out.

Latency and throughput
----------------------

The latency bounds are those at the ports in the interface specification (Results, Latency): with no backpressure
on either stream, the trace beat of a symbol's first sliced tone is offered on ``res_data`` at most 40 cycles after
the cycle in which the symbol's last beat is accepted, or at most 41 cycles with LANES = 1 and 43 with LANES = 2
while symbol records are on. The sections below derive these figures and refer to them as the bounds. The
requirements' own bound, at most 40 cycles from a symbol's last tone to its first derotated, sliced tone, is set
inside the lanes, which give that tone before its trace beat: on the phasor path at most 36 cycles after the last
beat with LANES = 1 and 37 with LANES = 2 (budget below), whether symbol records are on or off. The bounds cover
the pilot tracker's whole phase computation: the last pilot's product, the RU sum, the phasor (power, reciprocal
square root, scaling), the table write or its bypass, derotation, slicing, the error and the result formatter. The lanes' front end equalizes ahead into its
FIFO, so only derotation and slicing wait for the phasor. Equalization still adds a second path, because the front
end starts a symbol only once it has been handed over, and the tones that it reads ahead of the first sliced tone
pass the lanes first.

Latency budget
~~~~~~~~~~~~~~

The phasor path binds when the RU of the symbol's first sliced tone closes its pilot sum in the symbol's last
beat. Its depths, from the RTL with LANES = 2, are (w is the last pilot's wait in the pilot queue, below):

.. list-table::
   :header-rows: 1

   * - Step after the last beat is accepted
     - Cycles
   * - Input register S1, pilot register, pilot queue, and the last pilot's wait w behind the pilots ahead of it
     - 3 + w
   * - Pilot product Y conj(H) p (``PILOT_PRODUCT_LATENCY``)
     - 2
   * - Open-sum table, into the phasor input register
     - 1
   * - Phasor: bit length, shift, power in two halves, square root, reciprocal, scaling (``PHASOR_LATENCY``)
     - 21
   * - Capture into the phasor queue (the table write is bypassed)
     - 1
   * - Back end: derotation, grid gain, slicer, error (6 cycles, 7 with the paired lane)
     - 6
   * - Output register
     - 1
   * - Total
     - 35 + w

The pilot queue sends one pilot per cycle into the product. With LANES = 1 a beat is taken every two cycles, so a
beat's pilots have left the queue before the next beat's arrive, and the RU's last pilot waits at most for the other
pilot of its own beat: w is 0 or 1. With LANES = 2 a beat is taken in every cycle, and the pace rules of the
interface specification's Tone map section allow a burst of pilots that fills the queue of four at the symbol's last
beat. The RU's last pilot can then find three pilots ahead of it: w is 0 to 3. A map whose last beat carries the RU's
last pilot alone, after beats with at most one pilot each, has w = 0.

The open sums are kept as two 20-bit halves, and the carry out of a pilot's low half enters the high half with the
RU's next pilot. An RU's last pilot has no next pilot, so in the cycle of its add the high half is also formed one
higher, and the low half's carry selects the whole sum for ``calc_in``. The phasor therefore leaves ``phasor_calc``
and reaches the lanes' lookup in cycle 27 + w.

The first run of a symbol usually belongs to an RU that closed earlier in the symbol, so its phasor is already in
the table. The lookup reads the RU's word and keeps the read only if, in the cycle of the read, the symbol was
closed and the tracker's probe found the RU's phasor neither in ``calc_in`` or ``phasor_calc`` nor in the write
queue. A symbol is closed from the cycle after its end marker has passed the open sums, since every RU of the
symbol has sent its sum by then. A phasor that is found on its way is taken at the end of ``phasor_calc`` or from
the write queue, and a read that fails the test is made again, so no read that raced its write is ever used. The
probe compares the symbol as well as the RU, so phasors of the next symbol that are on their way hold nothing back.
When another RU has its last pilot in the symbol's last beat, its sum closes in cycle 5, the marker passes in cycle
6, the symbol is closed from cycle 7, and the first run's lookup succeeds by cycle 11. This table-read path is
shorter than the front-end path, so it never sets the latency.

With LANES = 1 the lane takes one tone per cycle and a data symbol brings one tone per cycle, so within a data field
the lane has no spare cycle, and a cycle that its back end waits is never won back. From a symbol's first sliced
pair on, the pairs are issued back to back. Let that pair be issued in cycle F, after k pairs that need no phasor.
The symbol's last pair is then issued in cycle F - 2 - 2k after the next symbol's last beat. Records leave in the
lanes' order, so the next symbol's first trace beat must follow the symbol record's two beats. The record's first
beat is offered 12 cycles after the symbol's last pair is issued (back end 7, accumulators 4, output register 1),
because a record that finds the record queue empty is sent from the accumulators' register in the cycle that it
arrives and leaves the queue with its second beat. A trace beat on its own is offered 8 cycles after its pair is
issued. For every data symbol after the first, which has the same tone map as the symbol before it, the latency is
therefore the larger of F + 8 and F + 12 - 2k.

On the phasor path F is 28 + w, at most 29. A map with k = 0 whose first sliced tone's RU closes in the last beat
therefore gives 40 + w cycles with symbol records on, at most 41, and F + 8 = 36 + w, at most 37, with them off; any
k of 1 or more gives 39 or less. The lanes' derotated, sliced result of the first sliced tone leaves the back end at
F + 7, at most 36.

With LANES = 2 the lanes also take a beat in every cycle and have no spare cycle within a data field, so the previous
symbol's last pair leaves the lanes a cycle before the first sliced tone's result, which comes at 34 + w, at most 37.
The previous symbol's record is offered 5 cycles after that pair leaves and the trace beat follows its two beats, in
cycle 40 + w, at most 43, with symbol records on, and in cycle 35 + w, at most 38, with them off. On the front-end path in tone order the lane takes the symbol in cycle 2, forms the two pairs of word j
in cycles 2 + 4j and 3 + 4j, and issues a pair no earlier than 15 cycles after it is formed. In case latency_edges
the first sliced pair is the first pair of word 1 (k = 2), so F is 21 and the case measures 29. The words that
need no phasor are read first (Lead order), which keeps the front-end path short when the first data tone lies
high and gives the phasor path its margin wherever a word without a data tone exists.

The same pace sets the depth of the result queue. At full trace rate about four bundles are on their way from the
lane issue to the result queue, and the previous symbol's record holds the next symbol's first trace bundles for
about four cycles. With one lane the queue therefore has eight entries. When the trace covers a symbol's first
tones and no word is read ahead of them, six entries stalled the lane at every record, and the latency grew by 4
cycles with every data symbol. Seven entries still lost 2 cycles per data symbol.

Lead order
~~~~~~~~~~

A lane takes one tone per cycle with LANES = 1, so in tone order every tone below a symbol's first data tone k
would cost a cycle of the front-end path, about 24 + k cycles in all, and a tone map with no data tone below tone
17 would miss the bound. Data symbols are therefore read in lead order. The lead word is the lowest CB word that
holds a data tone of the tone map (type 1). When it is word w > LANES, a data symbol is read as words w - LANES to
w, then words 0 to w - LANES - 1, then words w + 1 to 1,023. With LANES = 1 and a first data tone at tone 16
(w = 4) the order is 3, 4, 0, 1, 2, 5, 6 and so on. A lead word from 1 to LANES keeps tone order, because the words
below it hold no data tone.

When word 0 holds a data tone, no word lies below the lead word. The feed then reads the filler word first, which
is the lowest word that holds no data tone, and then the words below it and the words above it. With the filler
word f = 8 the order is 8, 0, 1 to 7, 9, 10 and so on. A map with a data tone in every word keeps tone order, and
so does a map whose filler word is word 1,023. The input writes that word last, in the first even slot after the
symbol is handed over, and the lanes' first read comes in the first odd slot, which can be a cycle earlier. Every
other word, a lead word of 1,023 and the words below it included, lands before the lanes' first read.

No sliced tone lies in a word that is read ahead, so the sliced tones, and with them every trace beat, run of one RU
and record, keep their order. Only unused tones and pilots pass earlier or later, and the unused-tone sums do not
depend on the order of their terms. The words that are read ahead need no phasor and pass the back end while the
tracker finishes the symbol, which gives the k pairs of the budget above. An order that put the lead word itself
first gave 44 cycles on the second data symbol of case latency_edges with LANES = 1, against 40 in tone order,
before the table-read path was shortened.

The feed finds the lead word and the filler word itself. From the start of each frame's L-SIG it reads the tone
map, one word in each odd slot of the legacy symbols, where the lanes leave TM free, until a word holds a data tone,
and when that is word 0, on until a word holds none. L-SIG and RL-SIG alone give it more slots than the map has
words, and the map cannot change during a frame. A data symbol that starts before the scan has finished keeps tone
order. CB words are still freed in the order in which the input reuses them: the words read ahead of word 0 are
counted only when the word just below them has been read. A data symbol in lead order has no head start, and it
issues its first read in the cycle after it is taken.

In lead order the front-end path no longer depends on the first data tone. With LANES = 1, on the RTL before the
record-queue bypass, it measured 33 to 35 cycles on scratch variants of case latency whose first data tone lay at
tones 16, 20, 39 (the lowest 26-tone RU unallocated), 1,036 (RU 0 of the workload map unallocated), 2,060 (a single
106-tone RU), 4,070 and 4,092, against about 24 + k cycles in tone order on the same variants.

A map with a data tone in word 0 and in every other word has no word to read ahead (k = 0). When the RU of its
first data tone also closes in the symbol's last beat, the phasor path gives F + 12 = 40 + w cycles with symbol
records on. Selecting the last pilot's carry in the cycle of its add takes a cycle off F, and sending the record's
first beat past the empty record queue takes one off the record path.

Latency runs
~~~~~~~~~~~~

The testbench's latency run plays five cases with symbol records on and prints the worst latency of each, with
LANES = 1: 32 cycles for case latency, 29 for case latency_edges, 34 for case latency_gap, 31 for case latency_mid,
whose first data tones are 38 and 2,060, and 40 for case latency_full. It also holds every legacy-field symbol to the interface specification's 24
or 25 cycles: 24 in cases latency and latency_gap, 25 in the other two. Case latency has its first data tone at tone
16 and no RU that closes in a symbol's last beats, so it measures the front-end path in lead order. In case
latency_edges RU 4 closes in each symbol's last beat and RU 0, which holds the first data tone (tone 5, so lead word
1 and tone order), closes in beat 3, so the first run's phasor comes from the table. The front-end path sets the
figure: 29 cycles for both data symbols. Case latency_full has k = 0 and w = 0: one 4096-QAM RU over tones
0 to 4095, whose last pilot (tone 4095) closes in beat 2047 as the only pilot of its beat, with a data tone in every
word. The phasor path sets its figure, 40 cycles on the second and third data symbols. No case of the latency run
has a pilot burst at a symbol's last beat (w above 0), so the figures 41 and 43 of the bounds are derived from the
budget above and are not measured by the testbench. With LANES = 2 the same run in ``make bench-lanes2`` reads 31 cycles for case
latency, 29 for latency_edges, 32 for latency_gap, 32 for latency_mid and 40 for latency_full.

The figures of single symbols and of the scratch variants were measured on a scratch copy of the testbench outside
the repository, with ``$display`` lines added, on the RTL before and after the table-read path was shortened and
the filler word and the eighth result-queue entry were added (Before and After). The column Now was measured on the
RTL that sends a record's first beat past the empty record queue and selects the last pilot's carry in the cycle of
its add. Its variants were built again from the descriptions in the first column with the case generator's
functions, so their maps may differ in detail from those of the first two columns. On these maps the RTL before
that change gave 38, 38, 42 and 30 cycles, as in the column After. The variants play four data symbols unless the
table says otherwise, and the worst data symbol is given. With LANES = 1:

.. list-table::
   :header-rows: 1

   * - Variant of case latency_edges
     - Before (cycles)
     - After (cycles)
     - Now (cycles)
   * - The committed map, RU 0 from tone 5
     - 40
     - 30
     - 29 (latency run)
   * - RU 0 from tone 7, 10 or 17
     - 39, 39, 40
     - 31, 33, 32
     - not run
   * - RU 0 on tones 0 to 7
     - 44
     - 32
     - not run
   * - RU 0 on tones 0 to 29, trace on tones 0 to 24
     - 44, 48, 52 (growing)
     - 32
     - not run
   * - The same with ten data symbols
     - 76 on the tenth
     - 32
     - not run
   * - The same with six data symbols and the trace on tones 0 to 520 or 0 to 2,100
     - 60 on the sixth
     - 32
     - not run
   * - RU 0 from tone 5 also holds RU 4's tones, closing in the last beat (phasor path)
     - 37 and 38
     - 37 and 38
     - 36
   * - The same from tone 0 (phasor path, filler word 8)
     - 42, 46, 50 (growing)
     - 38
     - 36
   * - One RU over every tone, closing in the last beat (phasor path, no filler word)
     - 42, 46, 50 (growing)
     - 42
     - 36 on the first data symbol, 40 on the others, also over ten data symbols and with BPSK and 16 pilots
   * - Two RUs over every tone, the one of tone 0 closing in beat 946, ten data symbols
     - 76 on the tenth
     - 30
     - 29

The variants of case latency gave 33 to 35 cycles before and after. With ``LANES`` set to 2 the latency_edges
variants were played in place of case latency. The table-read variants gave 32 cycles after the change against 39 to
44 before. On the phasor path the variant from tone 5 gave 40 before and after, the one from tone 0 gave 42 before
and 40 after, and the map with a data tone in every word gave 42 before and after. On the map of the column Now with
a data tone in every word, a scratch LANES = 2 build gave 42 cycles on the RTL before the record-queue bypass and 40
after it (36 and 35 on the first data symbol).

Throughput
~~~~~~~~~~

With ``LANES = 2`` the slice takes one beat per cycle, so one symbol takes 2,048 cycles in every field, training and
legacy fields included. A frame of 1 L-LTF, 5 legacy, 2 EHT-LTF and 20 data symbols therefore takes 28 x 2,048 =
57,344 cycles, and back-to-back frames follow with no gap. The testbench's workload run measures this as
``symbol_cycles``, the cycles from the first accepted beat to the last divided by the number of symbols, over
several back-to-back frames with the DMA always ready and the trace off, and reads 2,048 in ``make bench-lanes2``.
With ``LANES = 1`` a beat would be taken every second cycle and a symbol would take 4,096 cycles. The throughput
goal scales with the lane count, so it is 4,096 cycles per symbol for ``LANES = 1``.

Trial synthesis (run T1 in runs/) gave 163,309 cells at LANES = 2, over the size check's 150,000 and far from the
planned 50,000, so the block is built with LANES = 1 (124,310 cells in run P1). One tone lane then serves both tones
of every pair, one tone per cycle, the input takes at most one beat in two cycles, and the workload run reads
``symbol_cycles`` 4,096, which meets the goal for one lane. The die area goal of 98,995 um2 is the frozen
outline of H 222.48 um and W 444.96 um.

Channel-estimate interlock and frame-end readout
------------------------------------------------

The L-LTF and the first EHT-LTF rewrite CE words that the lanes still read for the previous symbol. At full rate the
lanes' front end reads CE word k of the previous symbol no later than two cycles after beat 2k of the new symbol is
accepted. This is the prefetch rule. The estimator's write of word k needs both beats of the word (2k and 2k+1). The
second beat then passes the input register S1, the estimator's stages R and A to D, the word register F, the
register ahead of the write queue and the queue's head flop, so the write comes ten or more cycles after beat 2k. At
full rate every such read therefore comes before the write, and nothing stalls. On the workload run of a scratch
copy of the testbench with LANES = 2, in tone order, every CE write came at least 10 cycles after beat 2k, the
lanes' last read of the word for the previous symbol at most 1 cycle after it, and the write at least 9 cycles after
that read. When the previous symbol is a data symbol in lead order, the words below its lead word or filler word are
read up to two words later than in tone order, so the prefetch rule does not hold for them. The workload run, whose
tone map has lead word 3, takes its 35 symbols in 143,359 cycles in both orders, so at its frame starts the
difference did not hold the input.

Under result backpressure the lanes stop, the front end stops with its FIFO full, and the input goes on while CB has
room. The address interlock then holds back the input and the estimator. The input lets in the first beat of CE
word k only once the front end has read k - 3 CE words of the previous symbol (``INTERLOCK_SLACK`` = 4), and
``tone_ready`` stays low until then. The front end counts the words that it has read. In tone order the count is
the lowest word not yet read, and in lead order it runs up to LANES + 1 words ahead of that word, so lead order
holds the input no longer than tone order would. The estimator's own writes wait for the lowest word not yet read,
which in lead order stays at 0 until every word below the lead word has been read. The estimator writes the words
in increasing order, so one comparison of word indices is enough, and no CE write overtakes a read. The interlock
never acts at full rate while no frame is aborted, which the workload run checks through ``symbol_cycles`` and, with
two lanes, case full_rate of the legacy run.

Writes that wait for the lanes stay in the estimator's write queue of seven entries (``INTERLOCK_SLACK`` + 3).
``tone_ready`` falls at the first beat of a word in an L-LTF, L-SIG, RL-SIG or EHT-LTF symbol while the queue's
entries and the words on their way to it, counted from a word's second beat in S1, make six or more. A head that
was written in the previous cycle is not counted, because its pop frees the entry in the same cycle as any push.
The flag reaches the port's ready register a cycle later, so a first beat enters only while the count is five or
less, and then at most two words (the one at the port and the new one) are not yet counted, which keeps the queue
and the words in flight at seven or less. At the full rate of two lanes four words are in flight and one can wait
a cycle for its even slot, so the queue holds back the input only when writes wait for the lanes, or when a frame
starts within a few cycles of an abort in one of these symbols, where a write of the aborted symbol's last words can
give way to the new frame's first read of the same bank.

The readout of a frame sends 7 header beats, 256 RU beats and 2,048 per-tone beats, 2,311 beats in all, one per
cycle with the DMA ready, apart from a few cycles where it moves from one part to the next. ES is read and cleared
at one word per two cycles, which is exactly the rate of two tones per beat, and the readout queue is deep enough to
cover the reads in flight. The readout runs while the next frame's training and legacy fields arrive. These are at
least 1 + 2 + 1 = 4 symbols (8,192 cycles) before the first data symbol, and 7 symbols (14,336 cycles) in a frame
with L-SIG, RL-SIG, two U-SIG symbols and one EHT-SIG symbol. At full rate the readout is therefore done more than
5,800 cycles early, and only the data symbols touch ES and RU bank 1. If the DMA holds the readout back,
``tone_ready`` stays low at the first beat of the next frame's first data symbol until the readout has finished.

Clocks, resets and crossings
----------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 0.941 ns
     - Every macro and every core flop
   * - ``apb_clk``
     - 10 ns, asynchronous to ``clk``
     - APB bridge only

Port budgets count from the mean arrival of ``clk`` at our registers, because the FFT engine's tree is matched to
ours at the handoff. A tone input has 941 - 330 - 28 = 583 ps, less the capturing flop's setup, from the mean edge
to our first register, and a result output must leave our last register within 941 - 470 - 28 = 443 ps. The
first tone register therefore sits near the tone pins, and the last result register near the result pins. APB
ports have 4.5 ns of the 10 ns period outside.

Resets
~~~~~~

``rst_n`` resets the core domain and ``apb_rst_n`` the APB domain. Each is synchronized by two flops in its own
domain and used as a synchronous reset, since the kit's scan flops have no asynchronous reset. Each domain also
sees the other's synchronized reset through a ``sync_2ff`` of its own. Both halves of the APB handshake, the
toggles and their stored copies, are held idle while either reset or either synchronized reset flag is active.
The outcome at the ports of each reset is given in the interface specification (Resets). No port accepts a
transfer while the logic behind it is in reset: ``tone_ready`` and ``res_valid`` stay low through the core reset,
``apb_ready`` stays low through the APB reset, and the bridge answers every access with ``apb_slverr`` while it
sees the core in reset.

A core reset alone clears every core register, loses frames in progress and queued records, and keeps the tone
map, which lives in TM and has no reset. After it ends, the clearing sweep writes zero to all 256 addresses of the
four ES banks and of RU bank 1 in parallel, 256 cycles with ``tone_ready`` low. The bridge meanwhile sees the core
reset through its synchronizer, ends any access with ``apb_slverr`` and drops its half of the handshake, so that
both toggles stand at zero when the core comes back. The case that this guards against is a completed access
that leaves both toggles at 1. A core reset alone would return the acknowledge toggle to 0, and the bridge would
then hang or return stale data.

An APB reset alone returns the bridge to idle and loses an access in progress. The core sees the APB reset flag,
drops its half of the handshake and ignores the request toggle until the flag has cleared, so an access is either
finished by the core or never started, and never repeated. The held address and data registers have no reset, so
an APB reset cannot change them while the core captures them. Core registers, tone traffic and results go on.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

The interface specification gives 64 ``clk`` cycles and 4 ``apb_clk`` periods (the longer of the two) for
``rst_n``, and 4 ``apb_clk`` periods for ``apb_rst_n``. They follow from the synchronizer depths and the
handshake.

A two-flop synchronizer asserts its output within three edges of its input changing: up to one period until the
first stage samples the change, one more if that sample resolves late, and one for the second stage. A register
that uses the synchronized reset takes its reset value on the next edge. A domain therefore needs four of its
own periods from the raw reset to a clean reset state.

For ``rst_n`` the core needs four ``clk`` cycles, plus one cycle for each register stage in the reset fanout if
the RTL has one. The bridge must also see the core reset and clear its half of the handshake while the core is
still in reset. The core's synchronized reset follows ``rst_n`` with the same delay at both ends, so it lasts as
long as ``rst_n`` to within one ``clk`` cycle, and the bridge needs four ``apb_clk`` periods of it. At the
functional periods, 64 ``clk`` cycles are 60.2 ns against 40 ns for four ``apb_clk`` periods, so the 64 cycles
decide and leave the core side 16 times what it needs. The ``apb_clk`` term decides only when ``apb_clk`` runs
slower than 64 x 0.941 / 4 = 15.1 ns.

For ``apb_rst_n`` the bridge needs four ``apb_clk`` periods. The core must see the APB reset flag and clear its
half of the handshake, which takes four ``clk`` cycles (3.8 ns) of a flag that lasts at least 40 ns. The four
periods suffice for any ``clk`` no slower than ``apb_clk``.

Resets act in mode ``func`` only. In ``shift`` every scan flop takes its scan input, so no reset reaches it.

Crossings
~~~~~~~~~

These are the only signals that pass between the two clocks.

.. list-table::
   :header-rows: 1

   * - Signal
     - From, to
     - Scheme
   * - APB request toggle
     - ``apb_clk`` to ``clk``
     - ``sync_2ff`` in the core
   * - Acknowledge toggle
     - ``clk`` to ``apb_clk``
     - ``sync_2ff`` in the bridge
   * - Held address, write data and direction
     - ``apb_clk`` to ``clk``
     - Stable from the request toggle to the acknowledge, sampled after the synchronized request has changed
   * - Held read data and error
     - ``clk`` to ``apb_clk``
     - Set before the acknowledge toggles, sampled after the synchronized acknowledge has changed
   * - Interrupt level
     - ``clk`` to ``apb_clk``
     - ``sync_2ff`` in the APB domain, so ``apb_irq`` moves at the second or third ``apb_clk`` edge after the core's
       interrupt register. It is reset by the core's reset as the APB domain sees it, and an APB reset alone leaves
       ``apb_irq`` as it is.
   * - Core reset flag
     - ``clk`` to ``apb_clk``
     - ``sync_2ff`` in the APB domain
   * - APB reset flag
     - ``apb_clk`` to ``clk``
     - ``sync_2ff`` in the core

A held bus is stable for at least two cycles of the sampling clock before it is used, because its qualifier has
just passed two synchronizer stages. Each crossing is bounded to one ``clk`` period with clock latency left out, and
its hold check is cut. Both raw resets get the same bound.

Modes and test
--------------

Mode ``func`` runs both clocks at their periods with ``scan_en`` at 0. Mode ``shift`` runs both at 10 ns with
``scan_en`` at 1. Uncertainty is 28 ps for setup and 10 ps for hold in both modes, and scan ports have 4.5 ns of
the period outside in ``shift``.

We use full scan. Every flop becomes a scan flop (``SDFH``) after synthesis, and the flow stitches 16 chains by
location after global placement. Chains 0 to 14 hold ``clk`` flops and chain 15 holds the ``apb_clk`` flops, so no
chain mixes clocks and none needs a lockup latch, since within one clock the tree keeps its spread to 80 ps against
a 10 ns shift period. At about 12,000 flops (estimate), chains 0 to 14 hold about 800 flops each and a load takes
about 8 us. Chain 15 is far shorter. ``SDFHx1`` has only an inverting output, so the chains invert, and the flow
records each chain's parity for the shift simulation. No chain ends on a synchronizer's first stage, because a
first stage must feed its second stage and nothing else, and a chain's end drives a ``scan_out`` port. Every clock
gate's test enable is ``scan_en``, so in ``shift`` every gated flop shifts with the rest. The scan ports exist in
the RTL with ``scan_out`` tied low, and they are declared as inserted for the equivalence check.

Budgets
-------

All figures in this table are estimates until a run measures them.

.. list-table::
   :header-rows: 1
   :widths: 25 45 30

   * - Item
     - Estimate
     - Limit
   * - Standard cells, ``LANES = 2``
     - 50,000: lanes with their prefetch 28,000, tracker 4,000, estimator 3,000, accumulators 4,000, memory ports
       5,000, frame control and results 3,000, registers and APB bridge 3,000
     - 100,000 in the lock, twice the estimate, because synthesis settings alone move the count by half. The size is
       held by choosing ``LANES`` nearest 50,000 at the first synthesis.
   * - Flops
     - About 12,000
     -
   * - Cell area
     - About 7,500 um2 at synthesis, plus 10 to 25% by routing
     -
   * - Macro area
     - 13 x 1,404.5 + 6 x 702.2 = 22,472 um2 (16.72 x 84 um and 16.72 x 42 um)
     -
   * - Utilization over the L
     -
     - 54% at floorplan, then the outline is fixed
   * - Power
     - Macros 13 x 3.5 + 6 x 2.0 = 57.5 mW, logic about 40 mW
     - Static IR drop 3% per rail
   * - Hold buffers
     -
     - Under 10% of cell area
   * - SLVT cells
     -
     - At most 25% of cells
   * - Skew, insertion
     -
     - 80 ps and 350 ps across flops and SRAM clock pins

Floorplan
---------

Outline
~~~~~~~

The die is a W x H rectangle with W = 2H, and its northeast quarter (x > H, y > H/2) is the notch for the FFT
engine. The notch holds nothing of ours on any layer: no rows, cells, wires, pins or straps. Utilization counts
cells and macros over the area of the L, as the floorplan tool does, so the L's area is A = (cell area + macro
area) / 0.54, and A = 1.5 H^2. At the estimate:

* A = (7,500 + 22,472) / 0.54 = 55,500 um2 (0.0555 mm2),
* H = sqrt(55,500 / 1.5) = 192.4 um and W = 384.7 um,
* each arm is H/2 = 96.2 um thick.

The outline is frozen at RTL freeze from the area that synthesis measures, rounded to the row and track grid. The
flow writes H and W into a generated settings file that every later stage and the floorplan check read. After
routing adds 10 to 25% of cell area, utilization over the L ends at about 55 to 57%.

The southwest quarter is the corner region and holds the logic. It is H x H/2 = 18,500 um2, so the 7,500 um2 of
cells fill it to about 41% at synthesis and about 51% after routing, which leaves room for the groups' buses. The
input stage, tracker and lanes sit at its northeast corner against the notch's inner corner. The accumulators and
result formatter lie toward the west edge, where the results leave, and the APB bridge and registers along the
south edge.

Arms and macro columns
~~~~~~~~~~~~~~~~~~~~~~

The northwest arm (x < H, y > H/2) holds CE nearest the notch and ES toward the west edge, because the lanes and
tracker read CE every two cycles and ES feeds the accumulators and results on the west side. The southeast arm
(x > H, y < H/2) holds CB nearest the corner, where it is written and read, then TM, then RU, which sees the
fewest accesses. The 256x64 macros stand in stacked pairs, two of them in the space of one 256x128.

Macros stand upright (84 um of the arm's 96.2), flush with the arm's outer edge, which leaves a strip of about
12 um along the inner edge. Their pins are all on one long side, on M4, and face channels of about 14 um. An arm
of eight columns has a single macro at each end facing inward and three back-to-back pairs between them, so four
channels serve eight pin faces:

8 x 16.72 + 4 x 14 = 189.8 um

This fits H = 192.4 um with 2.6 um to spare. A macro that faced an outline edge would need a channel of its own
there, and eight columns in plain pairs would need five channels, 203.8 um. The columns, counted from the corner
end of each arm, are:

.. list-table::
   :header-rows: 1

   * - Column
     - Northwest arm (from the notch westward)
     - Southeast arm (from the corner eastward)
     - Channel
   * - 1
     - ``u_ce_ram[0]``
     - ``u_cb_ram[0]``
     - 1
   * - 2
     - ``u_ce_ram[1]``
     - ``u_cb_ram[1]``
     - 1
   * - 3
     - ``u_ce_ram[2]``
     - ``u_cb_ram[2]``
     - 2
   * - 4
     - ``u_ce_ram[3]``
     - ``u_cb_ram[3]``
     - 2
   * - 5
     - ``u_es_ram[0]``
     - ``u_cb_ram[4]``
     - 3
   * - 6
     - ``u_es_ram[1]``
     - ``u_tm_ram[0]`` over ``u_tm_ram[1]``
     - 3
   * - 7
     - ``u_es_ram[2]``
     - ``u_tm_ram[2]`` over ``u_tm_ram[3]``
     - 4
   * - 8
     - ``u_es_ram[3]``
     - ``u_ru_ram[0]`` over ``u_ru_ram[1]``
     - 4

If the frozen outline gives H under 189.8 um, which happens when the measured cell area is under about
6,700 um2, one column of each arm moves into the corner region: the RU stack beside the tracker and ``u_es_ram[3]``
beside the accumulators. Seven columns still need four channels, 7 x 16.72 + 4 x 14 = 173.0 um, which any
realistic cell area exceeds.

Channels narrower than 14 um carry no rows. Each group's read mux and first register sit at its channel mouths,
the inner ends of its channels, so only one read bus and one write bus per group run to the corner. In the
northwest arm the mouths open onto the corner region. In the southeast arm they open onto the 12 um strip along
the notch's south edge, which has no rows and carries the buses west to the corner.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Interface
     - Pins
     - Edge
     - Layers
   * - ``clk``, ``rst_n``
     - 2
     - The notch's inner corner
     - M4 or M5
   * - ``tone_*``
     - 71
     - Both inner edges of the notch, within about 40 um of the corner. On the notch's west edge they use the 12 um
       below the northwest macros, or M6 over them.
     - M4 or M6 on the west edge, M5 or M7 on the south edge
   * - ``res_*``
     - 67
     - West edge of the corner region
     - M4 or M6
   * - ``apb_*``
     - 84
     - South edge of the corner region
     - M5 or M7
   * - ``scan_*``
     - 33
     - South edge of the corner region
     - M5 or M7

The floorplan script writes the order of the tone pins along the two edges, and that order is what the FFT
engine's owner receives. The floorplan check in CI holds the placed design to this section: utilization, the empty
notch, keep-outs, pin sides, macro orientation with pins facing a channel of at least 14 um, routing layers and,
once stitched, the scan chains.

Clock tree
----------

The root is at ``clk`` in the notch's inner corner, with a balanced trunk into each arm and into the corner region.
The far ends of the L (the northwest arm's west end, the southwest corner and the southeast arm's east end) all lie
1.5H = 289 um from the root in Manhattan distance, so the three trunks are naturally of equal length. SRAM clock
pins are sinks of the register tree, not of a tree of their own, and they hang on the ungated clock, since
``ce_in`` already gates the macro.

We aim the SRAM clock pins 30 to 40 ps ahead of the flops' mean arrival, so that the short flop-to-SRAM hold paths
are met by clock-to-output and wire rather than by buffers. The macro's view gives 50 ps of hold on every input,
55 ps with the 10% derate on typical-only views, and the hold uncertainty adds 10 ps. With the SRAM pin L ahead of
the mean and the launching flop d ahead of it, the hold slack is

slack = L - d + t_cq + t_wire - 55 - 10.

At the fast corner ``SDFHx1`` has 29 to 36 ps of clock-to-output at light load (the kit's Liberty), so with
L = 30 ps the slack is about t_wire - d - 5 ps. The write and address registers must therefore stay a bus length
away from the macro pins, and the aim is taken nearer 40 ps where the tree allows it. A short path that is left
gets a hold buffer, within the 10% limit. At the slow corner (53 to 68 ps clock-to-output) the margin is about
25 ps more. The early SRAM clock costs the write side 30 to 40 ps of setup, which it can spare, since
941 - 40 - 55 - 28 - 70 = 748 ps remain for a write bus from the corner (55 ps being the macro's setup with its
derate). The read side gains the same 30 to 40 ps, and the macro's data leaves 218 ps after its early edge for a
first register that sits at the channel mouth.

Skew is counted over flops and SRAM clock pins together, from the earliest SRAM pin to the latest flop. The
advance L, the SRAM pins' own spread and the flops' spread above their mean must therefore add up to 80 ps at
most, and with L = 40 ps the two spreads share 40 ps. Insertion delay is at most 350 ps at every corner, counting
each macro's internal clock latency. The installed macro views state none, so a macro's insertion is its pin
arrival, and figures at the macros rest on a typical-only abstract model and are estimates. The project's
clock-tree report measures skew and insertion per macro group (CB, CE, ES, TM, RU) and for the flops, at each
corner and mode, since the sign-off command's own figures count registers only.

Power grid
----------

Rails run on M1 and M2. Straps on M5 and M6 cover the logic and the macros, whose supply pins are M4 stripes, and
short M7 straps are added where needed. The M8 and M9 mesh carries the current: M9 straps of 2.0 um every
10.8 um, and M8 straps of 1.7 um at half that pitch. The VSS bumps lie 25 um further from the south and east edges
than the VDD bumps, and most of them cover a single M9 strap in the southeast arm, where 11 of the 19 macros draw
their power, so the dense M8 spreads each bump's current sideways. On run S1's layout with this grid, sign-off's IR
check read VDD 1.92% and VSS 2.38% (S1's own grid: 2.04% and 3.97%). Signals use M1 to M7 only, and the notch gets
no straps.

The power estimate is 57.5 mW for the macros (13 x 3.5 + 6 x 2.0, every macro taken as active) and about 40 mW
for the logic, 97.5 mW in all. Over the L that is 97.5 / 0.0555 = 1.76 W/mm2 on average, and the logic's 40 mW
over the 0.0185 mm2 corner region is 2.2 W/mm2 there. At 0.63 V the slice draws about 155 mA, and the 3% limit is
18.9 mV per rail. These are estimates, and the grid is checked against the workload run's power before it is
frozen.

The IR analysis feeds each rail at bump sites on a 50 um grid, the VSS sites offset by 25 um from the VDD sites.
The L holds about 22 sites of each net (55,500 / 2,500), fewer where a site falls in the notch, so each VDD site
carries about 7 mA. Each bump feeds every M9 strap of its net under its 16 um pad. A single feed point per bump
would push the whole 7 mA through one strap and one via stack, and most of the drop would sit in the first few
microns around it. The design review (R10) scaled a comparable ASAP7 grid with single feeds, 2.7% at 1.6 W/mm2,
to our density: 2.7 x 1.76 / 1.6 = 3.0% on average and 2.7 x 2.16 / 1.6 = 3.6% over the corner region, both at or
over the limit. Spreading the feed over the pad's straps is what brings the figure under 3%. The sign-off IR check
with these feed points decides.

Facts of the standard
---------------------

Some facts of IEEE Std 802.11be-2024, and of the standards whose fields it inherits, were first quoted from
memory. We checked each against public material that quotes the standard. No copy of the standards' text itself
was available to read, so a fact marked as confirmed agrees with secondary sources and has not been read in the
standard.

.. list-table::
   :header-rows: 1
   :widths: 22 26 30 22

   * - Fact
     - Where the standard defines it
     - Checked against
     - Result
   * - L-LTF sequence L(r), r = -26 to 26, as typed in the interface specification (Channel estimate)
     - IEEE Std 802.11-2020, OFDM PHY specification, long training sequence, reused by IEEE Std 802.11be-2024,
       EHT PHY specification, L-LTF
     - Two public 802.11a OFDM transmitter models that list the frequency-domain long training sequence
     - Confirmed: all 52 values agree, and so does the constant in the RTL package
   * - Extra-tone values -1, -1, -1, +1 on legacy subcarriers -28, -27, 27, 28 of L-SIG and RL-SIG
     - IEEE Std 802.11ax-2021, HE PHY specification, L-SIG and RL-SIG, reused by IEEE Std 802.11be-2024
     - A patent text that describes four reference subcarriers at the edges of each 20 MHz in L-SIG
     - Not confirmed. The four tones are confirmed, their values are not.
   * - Pilot polarity sequence, 127 values from the scrambler x^7 + x^4 + 1 started from all ones
     - IEEE Std 802.11-2020, OFDM PHY specification, pilot polarity, used by the HE and EHT PHY specifications
     - A public implementation that quotes the sequence of IEEE Std 802.11-2012 (equation 18-25)
     - Confirmed: the scrambler's 127 values, mapped 0 to +1 and 1 to -1, equal that list. The polarity index
       offsets (i in the legacy fields, N_LEG + d in the data field) were not checked.
   * - First row of the P matrix, 1 -1 1 1 1 -1 1 1
     - IEEE Std 802.11ax-2021, HE PHY specification, HE-LTF, reused for the EHT-LTF
     - A public orthogonal-mapping function built from the 4 x 4 base [1 -1 1 1; 1 1 -1 1; 1 1 1 -1; -1 1 1 1], with
       the 2 x 2 as its corner and the 8 x 8 as [P4 P4; P4 -P4]
     - Confirmed for 1, 2, 4 and 8 symbols. The 6-symbol row (1 -1 1 1 1 -1) is not confirmed.
   * - A 484+242-tone MRU exists
     - IEEE Std 802.11be-2024, resource units and MRUs
     - The Linux kernel's EHT capability definitions, which quote IEEE Std 802.11be-2024 for MRU support bits
       (484+242 in 80 MHz)
     - Confirmed. That its 242-tone piece may lie on the far side of another station's 242-tone RU (the design
       review's R5 layout) is not confirmed. The phasor table works for any layout.
   * - A 4x996 RU has 3,920 data tones
     - IEEE Std 802.11be-2024, EHT PHY specification, subcarriers of each RU size
     - A vendor's WLAN toolbox documentation for a 320 MHz EHT MU PPDU: 3,984 tones, 3,920 data and 64 pilot
     - Confirmed
   * - 4096-QAM must meet -38 dB EVM
     - IEEE Std 802.11be-2024, EHT PHY specification, transmit constellation error
     - An RF vendor's knowledge-base article only
     - Not confirmed against the standard. The slice reports sums and applies no EVM limit, so only the example
       figure in Memories depends on it.

If the extra-tone values were wrong, the extra tones of U-SIG and EHT-SIG would be equalized with a sign error on
some of their 64 tones, which would show in the legacy error power and in the trace of those tones. The values
are held in the estimator, the reference model and the interface specification, and a fix would touch all three.
If the 6-symbol row of P were wrong, frames with six EHT-LTF symbols would average to a wrong estimate, while
frames with 1, 2, 4 or 8 symbols would not be affected.
