Design review
=============

The architecture was reviewed before any design work by working concrete cases through it and recomputing its
budgets. Rows R1 to R15 are the faults found there, and rows S1 to S6 come from a second review. Each row gives the
failing case, its severity, the fix now in the specification (or the reason for none) and the testbench run or flow
check that covers it. The testbench runs are named by their ``+test`` argument, and a run that fails on the RTL as
committed is named as failing in its row. Rows W1 to W15 are weaknesses that the reference model, trial synthesis,
placement, the mutant runs, later probes of the RTL and its verification against the interface specification
showed. W1 and W4 to W15 are fixed, W2 is settled by building one lane, and W3 is met on release 1.0's final layout
(run S14).
Rows M1 to M5 give the reading for each mutant that no port shows, or that no test taken from the specification
can tell apart.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 33 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - R1
     - A barrier that held ``tone_ready`` low at the L-LTF and the first EHT-LTF until the lanes had read the
       previous symbol's last CE word stalled the input for about a symbol. A frame of 28 symbols took about 61,500
       cycles instead of 57,344.
     - Serious
     - The lanes' front end reads CE ahead through its FIFO, no later than two cycles after beat 2k for word k, and
       the first symbol of every average is written without a read. Nothing stalls at full rate.
     - workload (``symbol_cycles`` over every symbol of back-to-back frames, 4,096 per symbol with LANES = 1)
   * - R2
     - With the trace on, the DMA holds ``res_ready`` low while the lanes finish a frame's last data symbol. The next
       L-LTF keeps arriving and the estimator overwrites CE words that the lanes have not read yet.
     - Serious
     - An address interlock drops ``tone_ready`` while the estimator's next CE write would reach a word not yet
       read for the previous symbol.
     - backpressure (``res_ready`` low across the start of the L-LTF and of the first EHT-LTF)
   * - R3
     - U-SIG and EHT-SIG carry data on legacy subcarriers 27 and 28 on each side, where the L-LTF has no training.
       CE held zero there, so 64 tones of each of these symbols were divided by zero.
     - Serious
     - The estimator trains those tones from the known values that L-SIG and RL-SIG carry on them, averaged over
       both symbols. The lanes skip them in L-SIG and RL-SIG.
     - legacy
   * - R4
     - With two EHT-LTF symbols the first stream is sent with the P row (1, -1), so a plain per-tone sum is zero on
       every tone. With 4, 6 or 8 symbols it is a wrong fraction of H.
     - Serious
     - Each EHT-LTF symbol is weighted by P(n) and by the tone's training sign (a tone-map bit) before it is added.
     - ltf (N_E = 2, 4, 6 and 8)
   * - R5
     - A 484+242 MRU with its pieces on both sides of another station's 242-tone RU is met by the lanes as A, B, A,
       but the tracker finishes B first. A queue of phasors gives A's first piece B's phase.
     - Serious
     - RU bank 0 is a phasor table by RU index with the even and odd symbols' phasors in the two halves of each
       word. A phasor write waits while the lanes may still read the half that it replaces (row W13).
     - ofdma (split MRU)
   * - R6
     - After a completed access both toggles stand at 1. An APB reset alone clears the request toggle and the core
       repeats the access. A core reset alone clears the acknowledge toggle and the bridge hangs or returns stale
       data.
     - Serious
     - Each domain sees the other's reset through a synchronizer, both halves of the handshake stay idle while
       either reset is active, the bridge answers ``apb_slverr`` while the core is in reset, the held address and
       data have no reset, and the minimum lengths cover the other domain's synchronizer.
     - resets (each reset alone and both, at the minimum lengths, in each cycle of a transfer)
   * - R7
     - A 4x996 RU with 3,920 data tones over about 390 symbols makes about 2^20.5 tone-symbols. A 32-bit
       reference-power sum wraps after about 7 symbols, and no split of 64 bits holds both sums.
     - Serious
     - RU bank 1 keeps only the 64-bit error-power sum. The reference power follows from the data-tone count, the
       modulation and D, which the frame record carries. The specification derives the widths.
     - saturate (a per-tone sum driven to saturation, and its flag)
   * - R8
     - CE holds 16-bit components. Two EHT-LTF symbols at I = 20,000 add to 40,000 and wrap, and with eight any
       component above 4,096 overflows.
     - Serious
     - Each training symbol is scaled by 1/N with rounding before it is added, also for a two-symbol L-LTF.
     - ltf (full-scale training tones with N_E = 2 and 8)
   * - R9
     - At H = 192.4 um, eight 16.72 um columns in back-to-back pairs need five 14 um channels when both ends of the
       arm are outline edges, 203.8 um.
     - Serious
     - A single macro at each end faces inward with three pairs between, four channels in 189.8 um. If H is under
       189.8 um, one column of each arm moves into the corner region.
     - Floorplan check in CI (macros inside the L, orientation, pins facing a channel of at least 14 um); it passes
       on run P3 at H = 222.48 um
   * - R10
     - At 1.76 W/mm2 on average and 2.2 W/mm2 over the corner region, bumps 50 um apart with one feed point each
       scale to 3.0 to 3.6% static IR drop, against a 3% limit.
     - Serious
     - Each bump feeds every M9 strap of its net under its 16 um pad, the M8 and M9 straps are about 1.6 um wide,
       and the grid is checked against the workload's power before it is frozen.
     - Sign-off IR check with the bump feeds of the frozen outline; on run S1's partly routed layout VDD is within
       3% and VSS reads 3.97% (27.8 mV at ``u_ru_ram[0]``), so the grid or the feeds still need work
   * - R11
     - The lock's ceiling of 100,000 cells lets synthesis reach three times the estimate.
     - Serious
     - No change. The ceiling is twice the estimate on purpose, because synthesis settings alone move the count by
       half. The size is held by choosing ``LANES`` nearest 50,000 at the first synthesis.
     - Cell count of the first synthesis, in the run table
   * - R12
     - The unit estimates added up to 48,000 and the registers had no line.
     - Minor
     - The budget table now adds up to 50,000 with a line for the registers and APB bridge.
     - None needed
   * - R13
     - The sign-off command's skew and insertion figures count registers only, so a tree with 120 ps between
       macros and flops would pass.
     - Minor
     - No change to the lock. The project's clock-tree report measures skew and insertion across flops and SRAM
       clock pins per macro group and corner, and ``make signoff`` fails on a miss.
     - Clock-tree report per macro group; it failed on the tree of run C3 (183.3 ps of skew, 558.5 ps of insertion
       at the slow corner) and passes on the trunk tree of run C6 (55.1 ps and 349.6 ps)
   * - R14
     - With ``LANES = 1`` the workload measures 4,096 cycles per symbol and fails a goal of 2,048.
     - Minor
     - The goal follows the lane count chosen at trial synthesis. The specification's limits now state 4,096 cycles
       for ``LANES = 1``.
     - workload (``symbol_cycles``)
   * - R15
     - A 2x EHT-LTF trains every second tone, so per-tone averaging leaves the odd tones at zero.
     - Minor
     - A per-port EHT-LTF type bit. For a 2x EHT-LTF the estimator fills each odd tone from its even neighbours in
       the same RU, copying the one neighbour at an RU edge.
     - ltf2x
   * - S1
     - With a propagated clock and a plain ``-clock clk`` input delay, the 330 ps counts from the clock port while
       our registers see the edge after our own tree. A 700 ps input path would pass sign-off though the FFT engine
       launches only after its own 350 ps tree.
     - Serious
     - Port delays count from the mean clock arrival at our registers (``at_mean_arrival``), which matches the FFT
       engine's tree at the handoff. The SDC and the interface specification state it.
     - Sign-off timing (sdc and clocks checks)
   * - S2
     - One tone map serves four ports, and nothing holds off the next frame while software reloads it for another
       link. ``TM_DATA`` is refused during a frame, and the next frame starts at once with the old map.
     - Serious
     - ``CTRL.hold_en`` enters a hold state after each frame's last beat, with ``tone_ready`` low, until software
       writes ``CTRL.release``.
     - regs
   * - S3
     - Unused tones equalized by a channel estimate that holds only leakage read about 0 dB, whatever their level.
     - Serious
     - Unused tones are not equalized. Their raw power P_Y is summed and reported against the occupied tones' mean
       P_H (frame record beats 1 to 3).
     - unused
   * - S4
     - The kit's scan flops have no asynchronous reset, so every core register is reset synchronously, and a register
       behind a clock gate sees ``rst_n`` only through its gate. A gate held closed while the reset is asserted would
       leave its unit's state as the last frame left it, for example the open pilot sum and the partial symbol in CB
       of a frame aborted in its data symbol, and the next frame would start from that state.
     - Serious
     - Each of the four unit gates (``en_est``, ``en_lane``, ``en_acc``, ``en_res``) has the synchronized core reset
       in its enable, so the reset reaches every gated register. The resets run passes with it. It also passes on a
       scratch copy whose gates see the reset only at power-up. A unit that is busy at the reset keeps its own gate
       open through its busy flag, and an idle unit's state acted as its reset state in every case played, so the run
       does not show the reset term itself.
     - resets: a core reset at the minimum length in the second EHT-LTF symbol (together with the APB reset), 30
       cycles after a frame's last beat, while the DMA holds a frame record after its first 100 beats, and with the
       units idle after a frame aborted in its data symbol. Each is followed by case resets_frame, whose records must
       match exactly, and the reset must hold ``tone_ready`` and ``res_valid`` low.
   * - S5
     - The DMA holds ``res_ready`` low from 1,000 beats before a frame's last beat while the source goes on with the
       next frame. That frame's L-LTF, legacy fields and EHT-LTF are taken in while the first record waits, so a
       flatness read out at readout time would report the second frame's channel.
     - Serious
     - None needed. The accumulators copy a frame's flatness when they take its record, which waits for the commit of
       that frame's own last EHT-LTF, and the readout sends the copy. The case passes on the RTL.
     - backpressure, case flatness_stall. With LANES = 1 the stall lasts 20,384 cycles and ends 2,000 cycles after the
       second frame's EHT-LTF is in, and the run fails if it ends sooner.
   * - S6
     - A training tone at -32,768 with a weight c = -1 gives c Y = +32,768, one past the range of a CE component.
       With N = 1 the first write holds that term, and with N = 2, 4 and 8 the terms of such a tone add to exactly
       +32,768. A CE field that wrapped would turn the sign of that component.
     - Serious
     - None needed. The interface specification's arithmetic takes sat16 of the first term and of every sum, so the
       field holds +32,767, and the negative extreme ends on -32,768 without saturating (-32,767 for N = 2). The RTL
       matches the model on all four frames.
     - ltf, case ltf_limits (N_E = 1, 2, 4 and 8, both extremes on I and on Q)
   * - W1
     - The extra legacy tones are estimated from L-SIG and RL-SIG as received, so the estimate carries those symbols'
       common phase. U-SIG and EHT-SIG derotate by their own pilots' phase, which leaves the L-SIG/RL-SIG phase on
       the extra tones as error (about -12 dB of U-SIG EVM with a random legacy phase, found by the reference model).
     - Serious
     - Fixed after the RTL freeze, because of the failing case legacy_phase. Each of L-SIG and RL-SIG adds
       rnd(c Y conj(F), 15) to an extra tone's estimate, F being its own legacy phasor, formed one symbol late in the
       estimator's product stage. A scratch frame with a random phase on every legacy symbol read U-SIG at -8.5 dB of
       error power before the fix and -30.0 dB after, against -30.0 dB of injected noise.
     - legacy, case legacy_phase: each legacy symbol at its own random phase, every legacy symbol record's error
       power within 1 dB of what an ideal receiver reads from the frame's own noise (the RTL before the fix read
       U-SIG and EHT-SIG 9.7 to 13.5 dB over); case legacy_digits gives every Booth digit of the legacy phasors
       each of its values, checked exactly against the model; case legacy keeps the small drift
   * - W2
     - Trial synthesis gave 163,309 cells at LANES = 2 against the plan's 50,000 (each lane about 34,300 cells for
       about 16 wide products and a 40-tone FIFO), over the size check's 150,000.
     - Serious
     - LANES = 1 (124,310 cells), so a symbol takes 4,096 cycles, which the specification's throughput goal now
       states for one lane.
     - runs T1 and P1; workload
   * - W3
     - Placed timing at the slow corner was -883.5 ps (run P1): the per-RU sum added 64 bits, detected saturation
       and raised the interrupt in one cycle from a macro at the far end of the arm, and wide queue selects drove
       400 loads.
     - Serious
     - Two rounds of pipelining (split sums with registered carries, FIFO heads in registers, registered inputs
       between units) took it to -147.9 ps (run P3), where the equalizer's and derotator's multiplies, the pilot
       phasor's reciprocal and the run queue's read still missed by 100 to 150 ps after placement. Met on the final
       layout since: run S14's sign-off reads +5.6 ps of setup at SS.
     - runs P1 and P3
   * - W4
     - With LANES = 1 the lane stepped one tone per cycle through the unused tones ahead of a symbol's first data
       tone, so the data-field latency was about 24 cycles plus that tone's index: 62 cycles with the lowest 26-tone
       RU unallocated, 2,085 with one RU in mid-band. With a data tone in word 0 and an RU closing in the symbol's
       last beat, table reads waited for the whole symbol and the result queue of 6 entries stalled the lane at
       every record, so latency grew by 4 cycles each data symbol (44 to 76 over ten symbols).
     - Serious
     - Fixed after the RTL freeze, because of the failing cases latency_gap and latency_mid and scratch probes. A
       data symbol is read from its lead word, the lowest CB word that holds a data tone, after the words just below
       it that need no phasor (from the lowest word without a data tone when word 0 holds one); a table read stands
       once its symbol is closed and its phasor is neither in flight nor queued; the result queue holds 8 entries
       with one lane. One RU covering every tone and closing in the last beat, with a data tone in every word, then
       still measured 42 cycles, because the next symbol's first trace beat waited for the previous symbol's record.
       A record that finds the record queue empty now sends its first beat from the accumulators' register, and the
       last pilot's carry is selected in the cycle of its add, so that map measures 40 cycles with either lane count.
       The other maps probed with this change measure 29 to 36. No sliced tone, trace beat
       or record changes order.
     - latency, cases latency (32), latency_edges (29), latency_gap (first data tone 38, 34), latency_mid (one
       242-tone RU at tones 2060 to 2301, 31) and latency_full (one RU over tones 0 to 4095 closing in beat 2047, a
       data tone in every word, three data symbols: 40, and 42 on data symbols 1 and 2 with the RTL before this
       change); the 8-entry queue is probed on scratch copies only
   * - W5
     - The address interlock holds back only the first symbol of a training field. While the lanes are slow on the
       previous symbol's last words, the next symbol's unlocked CE writes queue up behind the locked ones. A legal
       case (a DMA stall of 4,600 cycles from the first EHT-LTF beat, the source offering a beat whenever
       tone_ready allows) made the 7-entry CE write queue take a push while full, so queued estimate words were
       lost and the frame record's RU 0 sum was wrong.
     - Serious
     - Fixed after the RTL freeze, because of that failing case. The estimator counts the words between the input
       and the queue, and tone_ready stays low at the first beat of a training-symbol word while the queue and those
       words hold six or more entries, not counting a head written in the previous cycle (W9). A frame start right
       after an abort in a stalled training symbol is not covered.
     - ltf, case interlock played twice: with a source pause (fills 6 of 7 entries with LANES = 1) and without it
       (the listed tone_ready causes are not checked in that play); both plays pass in ``make bench-lanes2``
   * - W6
     - Every RU that closes reloads the pilot tracker's drain counter, one of the next symbol included. With one RU
       closing in a symbol's last beat and another whose last pilot lies early in the next symbol, the symbol counts
       as done only 24 cycles after the second one closes, and the first sliced tone's trace beat comes b + 38
       cycles after the last beat (2b + 40 with LANES = 1), b being the beat of that pilot. A probe on a scratch copy
       measured 54 cycles with LANES = 1 for b = 7.
     - Serious
     - Fixed. The drain counters are gone since the W4 fix: a symbol counts as closed once its end marker has passed
       the open sums, and a table read stands only when the phasor it needs is neither in flight nor queued.
     - latency, case latency_edges (40 cycles with LANES = 1)
   * - W7
     - An abort in the first five beats of a frame's first data symbol (LANES = 1) lets the frame record take the
       flatness sum before the last EHT-LTF's commit reaches it, so the record carries the previous frame's
       flatness. A probe on a scratch copy of the markers case failed for cuts in beats 0 to 4 and passed from
       beat 5.
     - Serious
     - Fixed. The channel estimator flags the last EHT-LTF from its first beat until the flatness commits, and the
       accumulators hold a frame's take while the flag is up for a frame whose flatness is valid. An abort now
       clears the estimator's final stage only after the words ahead of it have passed, so a cut at beat 1 no
       longer loses the last EHT-LTF word.
     - markers, the five frames cut in beats 0 to 4
   * - W8
     - With LANES = 2 and symbol records on, the previous symbol's two-beat record can leave just ahead of a
       symbol's first trace beat and delay it by 4 cycles, so the table-read path takes 42 cycles. A scratch copy of
       the bench built with LANES = 2 measured 42 on the second data symbol of case latency_edges. The block is
       built with LANES = 1, where the same case measures 40.
     - Moderate
     - Fixed with W4 for the table-read path: a scratch LANES = 2 copy of these maps measured 32 before the last W4
       change and the map of W4 that read 42 now reads 40 with LANES = 2 as well.
     - latency in ``make bench-lanes2`` (LANES = 2): case latency_edges 29, latency_full 40
   * - W9
     - With LANES = 2 and the input at full rate, ``tone_ready`` fell with none of the specification's causes at
       beat 14 of an L-LTF, because the estimator's queue count still held a written head, and at beat 8 of an L-LTF
       after a data symbol in lead order, because the interlock waited for the lowest unread CE word.
     - Moderate
     - Fixed. The queue count leaves out a head written in the previous cycle, and the input's interlock compares
       the number of CE words that the lanes have read. The estimator's own writes still wait for the lowest
       unread word.
     - legacy, case full_rate (LANES = 2: four frames one by one and back to back, at full rate and with the source
       idle in 20 to 30% of cycles, ``tone_ready`` high throughout), and ``make bench-lanes2`` (all twelve runs
       with LANES = 2)
   * - W10
     - With ``IRQ_EN.error`` and ``IRQ_STAT.error`` set, an APB reset alone of 4 to 7 ``apb_clk`` periods dropped
       ``apb_irq`` at about its third ``apb_clk`` edge until two edges after the release.
     - Moderate
     - Fixed. The interrupt synchronizer is reset by the core's reset as the APB domain sees it.
     - regs (``apb_irq`` watched through APB resets of 4, 5, 6 and 7 ``apb_clk`` periods)
   * - W11
     - Five blocks of four open RUs, each opening a fifth RU (100 to 104) whose last pilot lies after the blocks.
       The table held four left-out RUs, and RU 104 took RU 100's entry, so RU 100's last pilot opened and closed a
       sum of its own and its data tones took that pilot's phase instead of (16384, 0).
     - Moderate
     - Fixed. One flag per RU index marks a left-out RU until the symbol's end marker, for any number and order of
       left-out RUs.
     - latency, cases ru_overflow (RUs 100 to 104 left out) and ru_overflow_random (five RUs left out in one symbol)
   * - W12
     - A data tone in word 0 and in every word up to 1,022 makes word 1,023 the filler word. Lead order read it up
       to a cycle before the input wrote it, so the lanes took its previous contents, and the unused-tone power was
       short by the P_Y of tones 4,092 to 4,095 or too large by another symbol's.
     - Moderate
     - Fixed. A map whose filler word is 1,023 keeps tone order. Every other word that lead order reads early has
       landed by then.
     - unused, case unused_filler (filler word 1023, frames of 1 to 4 data symbols, trace off and on); with LANES =
       2 also latency, case unused_filler_dense (data in every word but the last)
   * - W13
     - RU 1 closes at tone 20 and has its data tones at 4,000 to 4,039. With the lanes at word w >= 768 of symbol s
       after a long DMA stall, the input can reach word w - 768 of symbol s + 2, and the tracker writes RU 1's phasor
       of symbol s + 2 over the half of RU bank 0 that the lanes still read for symbol s. Holding those writes then
       needs room for them: with the lanes stopped in symbol s, one close and then four on consecutive tones pushed a
       fifth phasor into the write queue of four, and with two lanes at full rate the input hold stopped the input
       in the few cycles in which the lanes finish symbol s, although no write waited.
     - Moderate
     - Fixed. A phasor of symbol t is written only while no lookup of a symbol two to seven sequence numbers older
       is still to come. The write queue holds eight phasors, and once the lanes have lagged that far for eight
       cycles the input stops at the second close of its symbol, so within the tone map's pace for last pilots no
       more than seven closes wait (plan, Memories).
     - latency, cases phasor_stall and phasor_stall_mid (RU 1's run at tones 4,000 and 3,300, the DMA stalled for
       30,000 cycles from the first data beat), phasor_queue_stall (closes at tones 0 and 40 to 43 under the same
       stall), phasor_queue_bursts (bursts of closes with their runs late in the symbol, the stall and then random
       ``res_ready``) and phasor_queue_full_rate (closes at tones 0 to 2, ``tone_ready`` high throughout with two
       lanes)
   * - W14
     - One wide RU with one-pilot RUs every 512 tones puts four run ends within nine tones. The open run and the sum
       being added took two of the run queue's four places, so the lanes stalled: 4,132 cycles per symbol with one
       lane and 2,091 with two. With those places counted, runs still in the lanes' pipeline took the places of
       waiting sums when two sums came every eight cycles: 4,106.6 and 2,052.8 cycles per symbol.
     - Moderate
     - Fixed. The run-sum queue holds six sums, four waiting behind the one being added and two for runs still in
       the lanes' pipeline, and the lane issue counts the open run and the sum being added beside them.
     - latency, cases run_ends and run_singles (three and four one-tone RUs per block, 8 x LANES tones apart, each
       lane count on its own map), all at no more than 4,096 / LANES cycles per symbol over three back-to-back
       frames: 4,096 with one lane, 2,048 in ``make bench-lanes2``
   * - W15
     - With LANES = 2, four pilots at a symbol's end and the end marker put a fifth entry into the pilot queue of
       four, which lost an entry and repeated the last one. Phasors were a few LSB off, or a frame reported RU table
       overflow while ``ERR.ru_overflow`` stayed 0.
     - Moderate
     - Fixed. A marker leaves with the pilot ahead of it, the queue has six entries with two lanes (four with one),
       and a push into a full ``shift_fifo`` fails an assertion.
     - latency with LANES = 2 (``make bench-lanes2``), cases pilot_burst (pilots at tones 0 to 5) and pilot_burst_end
       (pilots at tones 4,090 to 4,094, frame status 0x00)
   * - M1
     - Mutant survivor 5 (4 in the draw before the last W4 change): the results unit's clock-gate enable ``en_res``
       stuck at 1.
     - Minor
     - No port shows it. While ``en_res`` is low none of result_out's inputs can change, because pushes and the
       readout come only from the accumulators, whose activity holds ``en_res`` high. Every register of the unit
       with an enable therefore holds, and only the output data registers load freely, which changes ``res_data``
       at most while ``res_valid`` is low, where the interface leaves it free.
     - Every output logged in every cycle of all twelve runs on a scratch copy of the mutant: no difference after
       reset (run on the RTL before the last W4 change, which changed result_out; not repeated since)
   * - M2
     - Mutant survivor 29: a lane clock gate's test enable stuck at 1.
     - Minor
     - No port shows it. ``en_lane`` is low only while no frame is open and the tracker, feed, fetch, issue and
       estimator are idle, so no beat, handoff or lane memory read arrives, and the gated registers that load without
       an enable are pipeline data read only under valid bits that are reset and counted in each unit's busy flag.
     - As for M1
   * - M3
     - Mutant survivor 6 (5 before the last W4 change): ``es_wait_q[1]`` as the load enable of ``es_add_word_q`` in
       the accumulators.
     - Minor
     - No port shows it with LANES = 1. ES reads come in even cycles at least 4 apart, so the word in flight is the
       same from the read through ``es_wait_q[3]`` and the register loads the same word either way. Reads 2 apart
       need LANES = 2, which only ``make bench-lanes2`` builds, and that has not been run on this mutant.
     - As for M1
   * - M4
     - Mutant survivor 19: the read-data register of ``u_ce_ram[3]`` loading in every cycle.
     - Minor
     - No port shows it. Every consumer takes that register exactly 2 cycles after its read (the input fetch's CE
       entry and the lane feed's head words), when it holds the same value with or without the mutant, and nothing
       reads it later.
     - As for M1
   * - M5
     - Mutant survivor 95 of the control draw: the channel estimator's ``f_write_q`` stuck at 1.
     - Minor
     - No record changes. L-SIG and RL-SIG words without extra tones are then written back with the value read three
       words ahead, which nothing else writes in between, so every estimate stays. The extra writes take places in
       the estimator's write queue, and where result backpressure stops the lanes behind a frame's only L-LTF
       symbol they can hold the input in L-SIG for longer. The interface lists that queue as a cause of
       ``tone_ready`` low, but says neither which legacy words are written nor how many count as on their way, so a
       test taken from it cannot tell the two apart. This is a reading, not a proof.
     - Scratch copy of the mutant: all twelve runs gave the same symbol-end cycles and the same count of cycles with
       ``tone_ready`` low. Case unused_filler_dense with the trace on every tone and a 3,000-cycle DMA stall from
       beat 12,272 gave the same 111,408 result beats, with frame 1's L-SIG and every later symbol ending 232 cycles
       later
