Washboard-EVM slice interface
=============================

The slice ``evm_slice`` takes the tones of captured Wi-Fi 7 frames from the FFT engine, two tones per beat,
and returns one result record per frame to the capture DMA. Software configures it and loads the tone map over
APB. This document gives everything that can be seen at the ports and registers, and the arithmetic that fixes
every reported number, so that a testbench and a reference model can be written from it alone.

Ports
-----

All ports except the APB group are synchronous to ``clk`` (941 ps). The APB group and ``apb_irq`` are synchronous
to ``apb_clk`` (10 ns), which is asynchronous to ``clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - Core clock
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low, asynchronous assertion and release (synchronized inside)
   * - ``tone_valid``
     - in
     - 1
     - A beat is offered
   * - ``tone_ready``
     - out
     - 1
     - The slice accepts the beat in this cycle (a beat is accepted when both are high)
   * - ``tone_data``
     - in
     - 64
     - Tone 2j in bits 31:0, tone 2j+1 in bits 63:32, each with I in its low 16 bits and Q in its high 16 bits
   * - ``tone_sym_start``
     - in
     - 1
     - First beat of a symbol
   * - ``tone_frame_start``
     - in
     - 1
     - First beat of a frame (with ``tone_sym_start``)
   * - ``tone_frame_end``
     - in
     - 1
     - Last beat of the frame's last data symbol
   * - ``tone_port``
     - in
     - 2
     - RF port of the frame, sampled with ``tone_frame_start``
   * - ``res_valid``
     - out
     - 1
     - A result beat is offered
   * - ``res_ready``
     - in
     - 1
     - The DMA takes the beat
   * - ``res_data``
     - out
     - 64
     - Result beat
   * - ``res_last``
     - out
     - 1
     - Last beat of a record
   * - ``apb_clk``
     - in
     - 1
     - APB clock
   * - ``apb_rst_n``
     - in
     - 1
     - APB reset, active low, asynchronous assertion and release (synchronized inside)
   * - ``apb_addr``
     - in
     - 12
     - Byte address; bits 1:0 are ignored
   * - ``apb_sel``, ``apb_enable``, ``apb_write``
     - in
     - 1 each
     - APB control, as in the AMBA APB protocol
   * - ``apb_wdata``
     - in
     - 32
     - Write data
   * - ``apb_rdata``
     - out
     - 32
     - Read data, valid while ``apb_ready`` is high in the access phase of a read
   * - ``apb_ready``
     - out
     - 1
     - Ends the access phase
   * - ``apb_slverr``
     - out
     - 1
     - The access failed and had no effect
   * - ``apb_irq``
     - out
     - 1
     - Interrupt, level, high while any enabled interrupt status bit is set
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable and clock-gate test enable; held at 0 in functional operation
   * - ``scan_in``
     - in
     - 16
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - Scan chain outputs (driven low in the RTL; the chains are stitched in the layout)

Both streams follow the usual valid/ready rules: a source holds its beat and ``valid`` until the beat is taken,
and ``ready`` may change in any cycle. The slice never lowers ``res_valid`` or changes ``res_data`` before the beat
is taken, and ``res_last`` is low while ``res_valid`` is low.

Port timing is referenced to the mean arrival of ``clk`` at the slice's registers, because the FFT engine's tree
and ours are matched at the handoff. A tone input changes at most 330 ps after that mean edge, a result output must
be captured at most 470 ps before the next one, and APB signals have 4.5 ns of the 10 ns period outside.

Tone stream
-----------

A symbol is 2,048 beats. Tone k (0 to 4,095) is subcarrier k - 2,048 of the 320 MHz channel and travels in beat
floor(k/2). A frame is delivered as

1. the L-LTF, 1 or 2 symbols,
2. the legacy fields, N_LEG symbols (2 to 15): L-SIG, RL-SIG, the two U-SIG symbols and the EHT-SIG symbols,
3. the EHT-LTF, N_E symbols (1, 2, 4, 6 or 8),
4. data symbols, one or more, up to the beat that carries ``tone_frame_end``.

The counts and formats of a frame come from the ``PORT_CFG`` register of the port that ``tone_port`` names on the
first beat. The configuration is copied when that beat is accepted, so a register write that lands in the same
core cycle or later applies to the next frame.

Legacy numerology. A symbol of the L-LTF or the legacy fields carries legacy bin m (0 to 1,023) at tone 4m and
zeros elsewhere. Bin m lies in 20 MHz subchannel s = floor(m/64) at relative subcarrier r = (m mod 64) - 32. The
legacy tone plan is fixed in logic and needs no tone map:

.. list-table::
   :header-rows: 1

   * - r
     - Kind
   * - 1 <= abs(r) <= 26, except 7 and 21
     - legacy data tone
   * - abs(r) = 7 or 21
     - legacy pilot
   * - abs(r) = 27 or 28
     - extra tone (known values in L-SIG and RL-SIG, data in U-SIG and EHT-SIG)
   * - r = 0, abs(r) >= 29
     - unused

Markers and errors
~~~~~~~~~~~~~~~~~~

Inside a frame, ``tone_sym_start`` must be high exactly on beat 0 of every symbol, and ``tone_frame_end`` may be
high only on beat 2,047 of a data symbol. Every violation below sets ``ERR.marker``.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - ``tone_sym_start`` high inside a symbol, or low on beat 0
     - The frame is aborted at this beat
   * - ``tone_frame_end`` on any beat but 2,047 of a data symbol
     - The frame is aborted at this beat
   * - ``tone_frame_start`` inside a frame
     - The frame is aborted. With ``tone_sym_start`` the beat starts a new frame, without it the beat is dropped
   * - ``tone_frame_start`` without ``tone_sym_start``, or any other beat outside a frame that does not follow an abort
     - The beat is dropped; no frame starts
   * - ``PORT_CFG`` of the named port holds an N_E that is not 1, 2, 4, 6 or 8, or N_LEG < 2
     - ``ERR.config`` instead of ``ERR.marker``; the frame is aborted at its first beat

An aborted frame is ended as if its last complete symbol had been its last: the symbols whose 2,048 beats were all
accepted before the offending beat are analyzed in full, the partial symbol is discarded, and the frame record is
sent with ``aborted`` set. Beats that follow, up to the next ``tone_frame_start`` with ``tone_sym_start``, are
accepted and dropped, and of them only a ``tone_frame_start`` without ``tone_sym_start`` sets ``ERR.marker``. A frame
aborted at its first beat still sends a frame record with no symbols.

When ``tone_ready`` is low
~~~~~~~~~~~~~~~~~~~~~~~~~~

The tone lanes analyze LANES tones per cycle (LANES is 1 or 2, read from ``ID``), so with the DMA always ready,
the trace off and a tone map loaded the slice takes one symbol every 4,096 / LANES cycles on average over
back-to-back frames. With LANES = 2 that is the input's full rate, and ``tone_ready`` stays high while no frame is
aborted. With LANES = 1 the input takes at most one beat in two cycles. ``tone_ready`` is low in these cases, and in
no other:

* during the core reset and for the 256-cycle clearing sweep after it (``STATUS.clearing``),
* with LANES = 1, in the cycle after an accepted beat,
* while ``CTRL.enable`` is 0 and no frame is in progress (a frame in progress runs to its end),
* while the circular buffer is full, that is, the input is 1.25 symbols ahead of the tone lanes, and in the cycle
  after the lanes free a word of a full buffer, since the input counts a freed word one cycle late,
* when the channel estimator's next write would reach a channel-estimate word that the lanes have not yet read for
  the previous symbol (the address interlock, which with either lane count acts only while the lanes lag behind the
  input: under result backpressure, with a map slower than the run pace given under Tone map, or while the records
  of aborted frames hold the result port),
* at the first beat of a word in an L-LTF, L-SIG, RL-SIG or EHT-LTF symbol, while the channel estimator's write
  queue and the words on their way to it, not counting a word written in the previous cycle, hold six or more of its
  seven entries (with either lane count this happens only under result backpressure, or in the first words of a
  frame that starts within a few cycles of an abort in one of these symbols),
* at the first beat of a frame's first data symbol, until the previous frame's readout has finished,
* once the lanes have still been able to look up a phasor of the symbol two before the one at the input for eight
  cycles and two of the input symbol's RUs have closed, until the lanes are done with that older symbol (this
  happens only while the lanes lag behind the input, under result backpressure or with a map slower than the run
  pace, since at full rate the lanes finish that symbol within a few cycles of the input symbol's start),
* in the hold state (see ``CTRL.hold_en``),
* for the cycles in which a tone-map access from APB is carried out (only while no frame is active),
* while five or more finished symbols or frame ends wait for the lanes, which happens only with bursts of aborted
  frames whose records cannot keep up.

Results
-------

Results leave as records of 64-bit beats, with ``res_last`` high on the last beat of each. Records leave in the
order of the events that produce them (a tone sliced, a symbol finished, a frame finished), which is the lanes'
processing order, so the same input gives the same beats whatever the backpressure on either stream. A frame record
is never interleaved with another record.

Tone trace (type 3, one beat), for every sliced tone whose index lies in ``TRACE.first`` to ``TRACE.last`` while
``CTRL.trace_en`` is 1, legacy fields included:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:60
     - 3
   * - 59:48
     - tone index k
   * - 47:40
     - symbol number within the frame, modulo 256 (the first L-LTF symbol is 0)
   * - 39:28
     - error I, e_I (signed, 8 fractional bits)
   * - 27:16
     - error Q, e_Q
   * - 15:8
     - ideal point I, d_I (signed odd integer, or 0)
   * - 7:0
     - ideal point Q, d_Q

Symbol record (type 2, two beats), after the last tone of every sliced symbol (legacy field or data) while
``CTRL.sym_rec_en`` is 1:

.. list-table::
   :header-rows: 1

   * - Beat
     - Bits
     - Field
   * - 0
     - 63:60
     - 2
   * - 0
     - 59:52
     - symbol number within the frame, modulo 256
   * - 0
     - 51:48
     - field: 1 legacy field, 2 data
   * - 0
     - 47:32
     - tones sliced in the symbol
   * - 0
     - 31:16
     - tones skipped because their channel power P_H is 0
   * - 0
     - 15:0
     - 0
   * - 1
     - 63:0
     - sum of the error power E over the tones sliced in the symbol

Frame record (type 1), after the frame's last data symbol, 2,311 beats:

.. list-table::
   :header-rows: 1

   * - Beat
     - Bits
     - Field
   * - 0
     - 63:60
     - 1
   * - 0
     - 59:58
     - port
   * - 0
     - 55:48
     - status: bit 0 aborted, bit 1 marker error, bit 2 configuration error, bit 3 saturation, bit 4 zero channel,
       bit 5 RU table overflow (each for this frame only)
   * - 0
     - 47:32
     - data symbols analyzed, D
   * - 0
     - 31:16
     - frame number (frames started since the core reset, modulo 65,536, the first being 0)
   * - 0
     - 57:56, 15:0
     - 0
   * - 1
     - 63:0
     - unused-tone power: sum of P_Y over the unused tones of the data symbols
   * - 2
     - 63:32
     - unused tone-symbols counted in beat 1
   * - 2
     - 31:0
     - data tone-symbols sliced
   * - 3
     - 63:0
     - flatness sum: sum of P_H over the occupied tones, from the final EHT-LTF estimate
   * - 4
     - 63:32
     - largest P_H over the occupied tones
   * - 4
     - 31:0
     - smallest P_H over the occupied tones (0xFFFFFFFF if there is none)
   * - 5
     - 63:48
     - 0
   * - 5
     - 47:32
     - legacy-field tones sliced (tone-symbols)
   * - 5
     - 31:16
     - tones skipped for P_H = 0, data and legacy fields
   * - 5
     - 15:0
     - occupied tones in the tone map
   * - 6
     - 63:0
     - legacy-field error power: sum of E over the tones sliced in the legacy fields
   * - 7 to 262
     - 63:0
     - per-RU error-power sum of RU 0 to 255 (data symbols)
   * - 263 to 2,310
     - 31:0, 63:32
     - per-tone error-power sums of tones 2j and 2j+1 in beat 263 + j (data symbols)

Reading the record out clears the per-tone and per-RU sums. E carries 16 fractional bits, so an RU's EVM (as a power
ratio) is its sum divided by 65,536 x its data tones x D x A_mod, where A_mod is the constellation's average power
on the slicer's grid (table below), and a tone's EVM is its sum divided by 65,536 x D x A_mod. The unused-tone level
relative to the occupied tones is (beat 1 / beat 2 high half) divided by (beat 3 / occupied tones). Spectral
flatness is read from beats 3 to 5.

Latency. With no backpressure on either stream and the trace covering the symbol's first sliced tone, its trace
beat is offered on ``res_data`` at most 40 cycles after the cycle in which the symbol's last beat is accepted, or at
most 41 cycles with LANES = 1 and 43 with LANES = 2 while ``CTRL.sym_rec_en`` is 1, since the previous symbol's
record goes first. The larger figures are reached when a burst of pilots within the Tone map section's pace rules
fills the pilot queue at the symbol's last beat and the last pilot of the first sliced tone's RU waits behind it.
The bounds cover the pilot tracker's whole phase computation. With LANES = 2, a trace of more tones than the result
port can send at one beat per cycle stalls the lanes as result backpressure does, and the bounds do not apply. In the
legacy fields, with LANES = 1, the trace beat is offered 24 or 25 cycles after that cycle, because the legacy pilots
close in beat 2,026 and the lanes read the symbol's first sliced word before it is handed over. It is 24 when the
last beat is accepted an even number of cycles after the first cycle that follows the clearing sweep (Resets), and
25 when odd.

Details that the tables leave open:

* A tone skipped for P_H = 0 is not sliced, so it has no trace beat and is not in the sliced counts.
* The two tones of a beat give their trace beats in tone order, the even tone first.
* A sum saturates, and sets its flags, only when the exact sum would exceed its largest value.
* Counts wrap at the width of their field.
* A change of ``trace_en``, ``sym_rec_en`` or ``TRACE`` during a frame takes effect from a tone of that frame that
  is not specified.
* A frame aborted before its last EHT-LTF symbol is complete reports a flatness sum and largest P_H of 0 and a
  smallest of 0xFFFFFFFF. A frame aborted at any later beat, the first beat of its first data symbol included,
  reports the flatness of its own final estimate. The occupied-tone count always comes from the tone map.

Frame timing. The readout of a frame sends its 2,311 beats at one per cycle with the DMA ready, apart from a few
cycles between the header, the per-RU sums and the per-tone sums. It runs while the next frame's training and legacy
fields arrive. The next frame's first data symbol waits at the input until it has finished.

Registers
---------

All registers are 32 bits and live in the core domain. The bridge passes each access to the core through a
two-flop synchronizer and takes the answer back through another. The core carries out every access but ``TM_DATA``
at the fourth ``clk`` edge after the ``apb_clk`` edge that ends the first cycle of the access phase (the fifth if
the synchronizer's first stage resolves late). A write takes effect at that edge, and a read returns the value held
in the cycle before it. Counted from the start of the setup phase, that edge comes after 2 ``apb_clk`` periods and
3 to 5 ``clk`` periods, 22.8 to 24.7 ns at the functional clocks.

An access phase ends at most 6 ``apb_clk`` periods and 6 ``clk`` periods after the setup phase starts, whatever
the ratio of the clocks. A ``TM_DATA`` access takes up to 14 ``clk`` periods in place of the 6, and longer when it
meets the clearing sweep (Where requests meet). At the functional clocks an access therefore ends at the sixth
``apb_clk`` edge after the start of its setup phase (60 ns), and a ``TM_DATA`` access at the sixth or seventh
(70 ns). An access to an address not listed takes as long as any other and ends with ``apb_slverr``, and an access
while the APB domain sees the core in reset ends with ``apb_slverr`` in the first cycle of its access phase. Either
has no effect, and every access that ends with ``apb_slverr`` reads 0. Writes to read-only registers end normally
and change nothing. Bits not listed read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x455602L0, L = LANES (0x45560210 as built)
     - 31:16 0x4556, 15:8 version 2, 7:4 LANES, 3:0 0
   * - 0x004
     - ``CTRL``
     - RW
     - 0x00000001
     - 0 enable, 1 sym_rec_en, 2 trace_en, 3 hold_en, 8 release (write 1; reads 0)
   * - 0x008
     - ``STATUS``
     - RO
     - 0x00000004 during the sweep
     - 0 frame_active, 1 hold, 2 clearing, 3 readout
   * - 0x00C
     - ``ERR``
     - W1C
     - 0
     - 0 marker, 1 config, 2 saturation, 3 zero_channel, 4 ru_overflow, 5 tm_refused
   * - 0x010
     - ``IRQ_EN``
     - RW
     - 0
     - 0 frame_done, 1 error, 2 hold
   * - 0x014
     - ``IRQ_STAT``
     - W1C
     - 0
     - 0 frame_done, 1 error, 2 hold
   * - 0x018
     - ``FRAME_COUNT``
     - RO
     - 0
     - frame records sent since the core reset
   * - 0x01C
     - ``TRACE``
     - RW
     - 0
     - 11:0 first, 27:16 last tone index
   * - 0x020
     - ``TM_ADDR``
     - RW
     - 0
     - 11:1 tone index of the next ``TM_DATA`` access (bit 0 reads 0)
   * - 0x024
     - ``TM_DATA``
     - RW
     - 
     - 15:0 tone-map entry of tone ``TM_ADDR``, 31:16 of tone ``TM_ADDR`` + 1
   * - 0x040 + 4p
     - ``PORT_CFG[p]``
     - RW
     - 0x00000151
     - 0 two L-LTF symbols, 7:4 N_LEG, 11:8 N_E, 12 2x EHT-LTF, 17:16 EHT-SIG modulation code
       (0 to 3, a code of the modulation table)

``frame_active`` is high from the acceptance of a frame's first beat until the lanes have finished its last
symbol. ``readout`` is high while a frame record's per-RU and per-tone sums are read out and cleared, from the start
of the record until its last per-tone word has been read from the memories, which is a few beats before its last
beat when the DMA is ready. Every ``TM_DATA`` access, read or write, advances ``TM_ADDR`` by 2 and wraps at 4,096.
A ``TM_DATA`` access while ``frame_active`` is high ends with ``apb_slverr``, sets ``ERR.tm_refused`` and changes
neither the map nor ``TM_ADDR``. A tone map loaded with the slice idle is used by every following frame.

``hold_en``: when it is 1, the slice enters the hold state as the last beat of each frame is accepted (an aborted
frame does not enter it). It sets ``STATUS.hold`` and ``IRQ_STAT.hold``, keeps ``tone_ready`` low, and counts as not
active once the lanes have finished the frame, so software can load the next link's map. Writing ``CTRL.release``
leaves the hold state. Clearing ``hold_en`` does not end the hold state. A release that the core takes outside the
hold state is ignored, so software writes ``CTRL.release`` once ``STATUS.hold`` or ``IRQ_STAT.hold`` is set. Frames
sharing one map leave ``hold_en`` at 0.

``FRAME_COUNT`` wraps at 2^32. ``IRQ_STAT.frame_done`` is set when the last beat of a frame record is taken,
``IRQ_STAT.error`` on every error event (also when its ``ERR`` bit was set already), and ``IRQ_STAT.hold`` on entry
to the hold state. The core registers every event before it counts it, so ``ERR``, ``IRQ_STAT`` and
``FRAME_COUNT`` show an event from the second ``clk`` cycle after the cycle in which it occurs (for
``frame_done``, the cycle in which the last beat is taken). The core's interrupt level is the OR of ``IRQ_STAT`` and
``IRQ_EN``, registered one ``clk`` cycle after those registers change, and ``apb_irq`` follows it through a
two-flop synchronizer. ``apb_irq`` therefore changes at the second or third ``apb_clk`` edge after that level, which
is at most three ``clk`` cycles after the event or the register write that causes it.

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - APB ``TM_DATA`` access and a frame's tone-map reads
     - The APB access fails (``tm_refused``) while ``frame_active`` is high. A ``TM_DATA`` access that the core
       takes while idle holds ``tone_ready`` low until it is done, so a frame start that comes in the same cycle
       waits and sees the map after the access.
   * - APB ``TM_DATA`` access and the clearing sweep after a core reset
     - The access waits for the sweep's end and ends at most 7 ``clk`` periods and 4 ``apb_clk`` periods after it.
   * - ``PORT_CFG`` write and a frame start in the same core cycle
     - The frame uses the old value.
   * - ``ERR`` or ``IRQ_STAT`` clearing write and a new event on the same bit that reaches the register in the same
       core cycle
     - The bit stays set.
   * - Channel-estimator write and a lane read of the same word (new L-LTF or first EHT-LTF against the previous
       symbol)
     - The lane read comes first; the address interlock stalls the input if needed.
   * - Readout of a frame and the next frame's first data symbol
     - The readout finishes first.
   * - Readout and a trace beat or symbol record of the next frame
     - The frame record is sent whole first.

Tone map
--------

The tone map holds one 16-bit entry per tone and describes the data field. It survives a core reset.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 7:0
     - RU index
   * - 10:8
     - tone type: 0 unused, 1 data, 2 pilot, 3 last pilot of its RU in the symbol, 4 to 7 treated as unused
   * - 14:11
     - modulation code
   * - 15
     - training sign s_k: 0 for +1, 1 for -1 (EHT-LTF training sign and pilot sign)

Occupied tones are those of type 1, 2 or 3. A map must also keep the pilot tracker's pace: at most one pilot per
beat on average (a burst may fill a queue of four), last pilots of RUs at least 4 x LANES tones apart on average (a
burst may fill a queue of four, drained at one every 4 x LANES tones), and RU index 255 left out of the data field,
since the legacy fields use its phasor entry. An RU's pilots are summed
until its last pilot, which must come after its other pilots in tone order. At most four RUs may have pilot sums
open at once. An RU is open from its first pilot to its last, and an RU whose only pilot is its last is open at that
pilot. A fifth open RU sets ``ru_overflow``, its pilots are left out for the whole symbol, and its phasor is
(16384, 0). This holds for every RU left out of a symbol, whatever their number and order. The pieces of a
multiple RU share one RU index. An RU with data tones must have a last pilot.

The per-RU sums set a pace of their own. A run is a series of data tones of one RU, in tone order, with no data
tone of another RU between them. Each run's error sum takes eight cycles to be added into its RU's sum, and four
more can wait behind it. Runs that start less than 8 x LANES tones apart on average therefore slow the lanes, and
``tone_ready`` then falls when the circular buffer fills.

.. list-table::
   :header-rows: 1

   * - Code
     - Modulation
     - Levels per axis L
     - Grid gain G (Q10)
     - Average power A_mod
   * - 0
     - BPSK (I only)
     - 2
     - 1024
     - 1
   * - 1
     - QPSK
     - 2
     - 1448
     - 2
   * - 2
     - 16-QAM
     - 4
     - 3238
     - 10
   * - 3
     - 64-QAM
     - 8
     - 6636
     - 42
   * - 4
     - 256-QAM
     - 16
     - 13351
     - 170
   * - 5
     - 1024-QAM
     - 32
     - 26742
     - 682
   * - 6
     - 4096-QAM
     - 64
     - 53503
     - 2730
   * - 7 to 15
     - sliced as BPSK
     - 2
     - 1024
     - 1

G is round(1024 x sqrt(A_mod)).

Arithmetic
----------

Every number in a record follows from the definitions below, which the reference model implements exactly.
``>>`` is an arithmetic shift right (a floor), ``rnd(x, n)`` is (x + 2^(n-1)) >> n for n >= 1, ``sat16`` and
``sat12`` clamp to the signed range of 16 and 12 bits, and ``bitlen(x)`` is the number of bits of a non-negative x
(``bitlen(0)`` = 0). A complex value is written (I, Q), and P_X = X_I^2 + X_Q^2.

Symbol indices
~~~~~~~~~~~~~~

Symbols of a frame are numbered from 0 at the first L-LTF symbol (the number in records). The legacy index i counts
the legacy fields from 0 at L-SIG, and the data index d counts data symbols from 0. The polarity index is i in the
legacy fields and N_LEG + d in the data field, and the pilot polarity p is +1 or -1 from the standard's 127-element
pilot polarity sequence at that index modulo 127, the sequence generated by the scrambler x^7 + x^4 + 1 started from
all ones (the first sixteen values are 1 1 1 1 -1 -1 -1 1 -1 -1 -1 -1 1 1 -1 1). Its parity picks the half of a
phasor word (below).

Channel estimate
~~~~~~~~~~~~~~~~

Each training symbol adds ``rnd((c Y) K_N, 16)`` per component to the estimate H of its tones, where c is +1 or -1,
c Y is exact, and K_N = 65536, 32768, 16384, 10923, 8192 for N = 1, 2, 4, 6, 8. The first symbol of an average
writes ``sat16`` of its term, and each later one writes ``sat16(H + term)``. Tones that a training field does not
cover get H = 0 from the field's first symbol.

* L-LTF (N = number of L-LTF symbols): legacy tones with 1 <= abs(r) <= 26, c = L(r), the standard's L-LTF
  sequence: for r = -26 to -1: 1 1 -1 -1 1 1 -1 1 -1 1 1 1 1 1 1 -1 -1 1 1 -1 1 -1 1 1 1 1, and for r = 1 to 26:
  1 -1 -1 1 1 -1 1 -1 1 -1 -1 -1 -1 -1 1 1 -1 -1 1 -1 1 -1 1 1 1 1. Every other tone of the symbol gets H = 0.
* Extra tones (abs(r) = 27, 28): L-SIG (first) and RL-SIG each add ``rnd(c Y conj(F), 15)`` per component
  instead, where F is the symbol's own legacy phasor (Pilot phase), c = -1, -1, -1, +1 at r = -28, -27, 27, 28,
  and c Y conj(F) = (c (Y_I F_I + Y_Q F_Q), c (Y_Q F_I - Y_I F_Q)) is exact. The shift of 15 removes F's 14
  fractional bits and halves the sum of the two symbols. Each symbol is derotated by its own phase because U-SIG
  and EHT-SIG remove only theirs. The estimate is complete before the first U-SIG symbol is sliced, and no other
  tone that the legacy fields use is changed.
* EHT-LTF (N = N_E), symbol n from 0: occupied tones, with c = P(n) x s_k, where P is the first row of the
  standard's P matrix: 1 -1 1 1 1 -1 1 1 (its first N_E values). With a 2x EHT-LTF only even occupied tones are
  trained, and odd occupied tones hold 0 until the fill. Unoccupied tones get H = 0.
* 2x fill: on the last EHT-LTF symbol each odd occupied tone k takes its value from its neighbours k-1 and k+1 that
  are occupied and carry the same RU index, after their final training (the filled values serve the first data
  symbol's pilots too): ``rnd(H(k-1) + H(k+1), 1)`` per component
  for two, a copy for one, and 0 for none.

Flatness uses P_H of every occupied tone after the final estimate (64-bit sum, 32-bit largest and smallest).

Pilot phase
~~~~~~~~~~~

For each pilot tone the tracker forms T = Y conj(H) p_k exactly (33-bit components), with
Y conj(H) = (Y_I H_I + Y_Q H_Q, Y_Q H_I - Y_I H_Q). In the data field p_k = (1 - 2 s_k) x p, and the RU is the
tone map's. In the legacy fields all legacy pilots form one RU, numbered 255, with p_k = p for r = -21, -7 and 7 and
-p for r = 21, and the last pilot at tone 4,052. The sums S = sum of T are exact (40-bit components). At the RU's
last pilot the phasor F (Q14) is

1. m = max(abs(S_I), abs(S_Q)); if m = 0, F = (16384, 0);
2. b = bitlen(m); Sn = S << (15 - b) if b < 15, else S >> (b - 15), per component;
3. Pn = P_Sn, r = floor(sqrt(Pn)), R = floor((2^30 - 1) / r);
4. F = (sat16(rnd(Sn_I R, 16)), sat16(rnd(Sn_Q R, 16))).

Tone lanes
~~~~~~~~~~

Sliced tones are the legacy data tones of L-SIG and RL-SIG, the legacy data and extra tones of U-SIG and EHT-SIG,
and the data-field tones of type 1. Legacy indices 0 to 3 are BPSK, later ones use the EHT-SIG modulation code, and
data tones use their tone-map code. For each sliced tone, with F the phasor of its RU in the same symbol:

1. P_H = H_I^2 + H_Q^2. If P_H = 0 the tone is skipped and counted.
2. b = bitlen(P_H); M = P_H >> (b - 16) if b >= 16, else P_H << (16 - b); R = floor((2^31 - 1) / M).
3. N = Y conj(H); Z = (sat16(rnd(N_I R, b + 3)), sat16(rnd(N_Q R, b + 3))), the equalized tone in Q12.
4. W = (sat16(rnd(Z_I F_I + Z_Q F_Q, 14)), sat16(rnd(Z_Q F_I - Z_I F_Q, 14))), derotated by conj(F).
5. u = sat16(rnd(W G, 14)) per component, in Q8 on the grid where points are odd integers.
6. d = clamp(2 (u >> 9) + 1, -(L - 1), L - 1) per axis, except d_Q = 0 for BPSK.
7. e = sat12(u - 256 d) per component, and the error power E = e_I^2 + e_Q^2.

Accumulators
~~~~~~~~~~~~

In the data field, every sliced tone adds E to its 32-bit per-tone sum and to its RU's 64-bit sum, and every unused
tone (types 0 and 4 to 7) adds P_Y to the unused-tone sum. Sums saturate at their largest value, which sets
``ERR.saturation`` and the frame's status bit. Legacy-field tones add E only to the legacy error power and the
symbol record. The clearing sweep after a core reset and every frame readout set the per-tone and per-RU sums to 0.

Resets
------

``rst_n`` resets the core domain and ``apb_rst_n`` the APB domain. Each is synchronized by two flops in its own
domain, and each domain also sees the other's reset through a two-flop synchronizer.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_n`` low
     - 64 ``clk`` cycles and 4 ``apb_clk`` periods (40 ns); the longer of the two
     - Core registers return to their reset values, frames in progress and queued records are lost,
       ``tone_ready`` and ``res_valid`` are low. The tone map survives. APB accesses end with ``apb_slverr`` from
       the moment the APB domain sees the reset until it sees the release. After release, the clearing sweep holds
       ``tone_ready`` low. It ends at the 258th ``clk`` edge after ``rst_n`` rises, two edges of the reset
       synchronizer and 256 of the sweep (the 259th if the synchronizer's first stage resolves late), and
       ``tone_ready`` rises at that edge unless another cause holds it low.
   * - ``apb_rst_n`` low
     - 4 ``apb_clk`` periods
     - The bridge returns to idle, ``apb_ready`` and ``apb_slverr`` are low and an access in progress is lost
       (neither repeated nor half done: the core finishes or never starts it). The core ignores new requests until
       it sees the release. Core registers keep their values, and tone and result traffic goes on.
   * - Both
     - the longer of the two
     - Both of the above.

An access in progress when ``rst_n`` falls can end with ``apb_slverr`` after the core has carried it out. Only a
tone-map write keeps that effect, since every register is reset. ``apb_ready`` and ``apb_slverr`` stay low from the
third ``apb_clk`` edge after ``apb_rst_n`` falls, so an access can still end in the first two cycles of an APB
reset. ``apb_irq`` follows the core's interrupt level and is not cleared by an APB reset.

The first access after a release is carried out normally: an APB access that starts in the first ``apb_clk`` cycle
after ``apb_rst_n`` rises waits (``apb_ready`` low) until the core has seen the release, and a tone beat offered in
the first cycle after the sweep is accepted.
