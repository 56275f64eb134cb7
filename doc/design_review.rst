Design review
=============

The plan was reviewed against the statement of work before design work
started, by working concrete cases through it. A second set of cases was
worked later from the same documents. Each finding below keeps its failing
case, the change it led to, and the test or run that covers it, with its
result on the current tree. Bench runs are those of ``tb/epd_top_tb.sv`` and
``tb/epd_engine_tb.sv`` under ``signoff run --only bench``; flow runs are in
``runs/``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 30

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - EPDCCH bit scrambling was never removed. With n_ID = 7 in subframe 3
       (c_init = 1543), 60 of the 144 LLRs of a level-2 candidate arrive with
       the wrong sign and every CRC fails.
     - serious
     - The gather descrambles with c_init = floor(n_s/2) 2^9 + n_ID of the
       set, restarted for every candidate and indexed over the resource
       elements actually used.
     - Bench run ``two_sets``: two sets with different n_ID over several
       subframe numbers; the gather's own bit-exact check against the model.
       Passes.
   * - R2
     - The residual covariance was always zero: OCC despreading fits all
       four ports exactly to the two DMRS symbols of each subcarrier, so the
       block did plain MRC.
     - serious
     - Residual against one estimate per port, PRB and slot (mean of three
       despread subcarriers), 8 degrees of freedom, normalized by 8, with
       diagonal loading as the floor.
     - Model case with one interferer 20 dB over noise, decoded with
       whitening and lost with loading alone (model); bench run
       ``interferer``; engine bench checks the LLRs bit for bit, and R and L
       through them. Passes; in the model the case decodes 2 of 2 DCIs with
       whitening and none with loading alone.
   * - R3
     - One configuration bank served two subframes in flight, so subframe
       3 was decoded with subframe 4's hash and its candidates were missed.
     - serious
     - Shadow bank, router bank from the first symbol, a decode-side bank
       per LLR buffer, and ``cfg_`` latched by the engines at each slot.
     - Bench run ``workload``: a new subframe number, RNTI list and search
       space in every subframe. Passes.
   * - R4
     - A start symbol from the CFI of the same subframe could not reach the
       engines in time, which shifted a level-2 candidate by 24 bits.
     - serious
     - Engines produce LLRs for every non-DMRS resource element; the start
       symbol is applied in the gather after the last tone and may arrive
       until before symbol 13.
     - Bench run ``late_start``: start symbols 1 to 4 sent between symbols
       12 and 13. Passes.
   * - R5
     - Nothing limited the subframe rate: at N_RB = 6 back to back a buffer
       still being decoded was overwritten without an error.
     - serious
     - 40 us minimum spacing; a subframe that finds no free LLR buffer is
       dropped whole and counted.
     - Bench runs ``workload`` (N_RB = 100 back to back) and ``overrate``
       (N_RB = 6 back to back, drops counted, kept subframes decoded).
       Both pass.
   * - R6
     - An IR split of 1.0% to the engine and 1.5% to the top could not hold
       at the engine row's power density.
     - serious
     - 0.5% to the engine, fed at its M6 pins, and 2.0% to the top, with
       bumps at most 50 um apart per rail modelled as points across each pad.
     - ``signoff`` ir at both levels with the bump map of the integration
       notes. Engine: 0.179% (1.25 mV) in the clean checkout's engine round
       eco (its release run), within its 0.5%. Top: VSS 1.385% and VDD
       1.343% at ``u_engine3`` in the clean checkout's top rounds eco2 and
       eco3 (whole sign-offs, eighth pass), within its 2.0%.
   * - R7
     - The Cholesky chain took 50 cycles against the bound of 48 with a
       Newton correction on y0 alone.
     - serious
     - Table of 1.5 y0 and 0.5 y0^3, correction in one multiply and one
       subtract: a 34-cycle schedule.
     - Engine bench assertion on every factorization, bound 48 cycles.
       Passes; every factorization takes 34 cycles.
   * - R8
     - A configuration packet cut by ``rst_fe_n`` or an early ``tlast`` left
       the shadow registers half new.
     - minor
     - Staging, commit on a complete packet, abort marker through the FIFO,
       dropped packets counted.
     - Bench runs ``cut_config`` and ``reset_fe``. Both pass.
   * - R9
     - Configurations of more than eight PRB pairs cannot be held with two
       pairs per engine.
     - minor
     - A limit of the block: such a configuration is rejected with the
       ``too_many_pairs`` flag.
     - Bench run ``too_many_pairs`` (12 pairs). Passes.
   * - R10
     - The top's own logic is likely above 16,000 cells.
     - minor
     - Sized at the first synthesis; a single soft buffer with two LLRs a
       cycle.
     - ``runs/first_synthesis.rst``: the top's own logic is about 42,800
       logic cells. The specification now carries the corrected size.
   * - R11
     - Three 84 um SRAMs cannot share the engine's 165 um west and east
       edges.
     - minor
     - Tone SRAM 0 and the covariance SRAM on the west edge, tone SRAM 1 and
       the channel SRAM on the east edge, all four facing the middle. The
       first plan put the channel SRAM on the south edge, 21 um in front of
       the covariance SRAM's pins, and global routing failed timing there by
       543 ps (``runs/engine_timing.rst``).
     - ``scripts/check_floorplan.py`` and the placed engine's picture
       (``runs/epd_engine_place.png``).

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 30

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - CSI-RS resource elements were decoded as EPDCCH data. With CSI-RS in
       symbols 9 and 10 inside a candidate, every later LLR had the wrong
       scrambling bit and buffer position.
     - serious
     - The configuration carries a 168-bit CSI-RS mask (non-zero and zero
       power) that the gather skips. The aggregation levels are chosen by
       the host and configured per level, so no element count in the block
       depends on it.
     - Bench run ``two_sets``, which plays the ``csi_rs`` case (CSI-RS
       inside every DCI sent); the gather's bit-exact check. Passes.
   * - S2
     - No single latch time of the decode-side bank served both a late start
       symbol for subframe n and a configuration for n + 1 that arrives
       during n.
     - serious
     - The start symbol has its own packet type, which changes only the
       bank of the subframe being received; all other fields are latched at
       the first symbol.
     - Bench run ``late_start``, with the next subframe's configuration sent
       before the start symbol update. Passes.
   * - S3
     - Dropping a cut tone packet misnumbered the rest of the subframe and
       could hold an LLR buffer forever.
     - serious
     - A cut or wrong-length tone packet, or a missing symbol, aborts the
       whole subframe: tones are discarded up to the next first symbol, the
       engines drop their partial slots, the buffer is released and the
       status record says ``aborted``.
     - Bench run ``reset_fe`` (cut tone packet) and a wrong-length packet in
       ``cut_config``. Both pass. Bench run ``reset_fe_phases`` drops
       ``rst_fe_n`` at 28 phases around the first beat of a packet, and
       found a cut packet lost without a count while its first beat was
       still crossing the tone FIFO. A ``rst_fe_n`` flush now enters the
       FIFO as an abort marker behind the last beat taken; the run passes.
   * - S4
     - Registered valid and ready at the engine boundary lost or doubled LLR
       words when the top lowered ready.
     - serious
     - Every cycle with ``llr_valid`` is a transfer; ``llr_ready`` is an
       early stop, and the top reserves room for the two words in flight.
     - Engine bench runs with ``llr_ready`` toggled every other cycle, in
       long stalls and at random; bench run ``workload`` decodes every DCI
       from the collected words. Pass.
   * - S5
     - Two sets sharing a PRB pair could not both be received, since each PRB
       went to one engine with one pilot.
     - serious
     - The router sends a shared tone once per logical pair, in separate
       cycles, each with its set's pilot.
     - Bench run ``two_sets``, which plays the ``shared_pair`` and
       ``shared_pilots`` cases. In ``shared_pilots`` the sets have n_ID 71
       and 402 and share one PRB, whose DMRS is set 0's in the first
       subframe and set 1's in the second, and each subframe carries three
       level-1 DCIs in the set that owns the DMRS. In the model all three
       are lost when both copies of the shared PRB carry the other set's
       pilots. Passes (run ``so_tb_final``).
   * - S6
     - The top's IR analysis had no power figure for the engines, whose
       cells and SRAMs are hidden in the abstract.
     - serious
     - Each engine is loaded at the top with its own sign-off run's power,
       SRAMs included; a top run without an engine power figure fails.
     - ``signoff`` ir and power at the top after the engine's full run:
       the clean checkout's top rounds eco2 and eco3 loaded each engine with its
       release run's 33.35 mW (macros 147.0 mW of 161.8 mW at TT) and
       passed ir (VSS 1.385%, VDD 1.343%).

Layout review
-------------

The first routed top run (t1) and its ECO (t1e) showed faults of the plan
itself, not of the flow. The changes below were reviewed against the
statement of work before the RTL and flow changes, by working the cases
through the changed pages.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 30

   * - id
     - failing case
     - severity
     - change
     - test or run that covers it
   * - L1
     - Every worst setup path of run t1 (-284.6 ps at SS, 639 endpoints)
       left the ``rst_core_n`` synchronizer at the southwest corner and
       crossed the engine row on one net (162 ps of wire, 489 ps of slew)
       to the north strip.
     - serious
     - One distribution flop for each region of loads (front end,
       collector, decoder, each engine pin), all one stage behind the
       synchronizer. A reset takes effect one ``clk_core`` cycle later and
       the minimum length rises from 40 to 50 ns. Each engine's flop is a
       register of its own, since one four-bit register with equal bits
       came out of synthesis as a single flop.
     - Bench runs ``reset_core``, ``reset_both`` and the reset sweeps at the
       50 ns minimum with the new edge counts; top run t2.
   * - L2
     - After the ECO of run t1 the worst path ran from the tone FIFO's
       output register in the south strip to the parser in the north strip
       (-271 ps at SS), since the tone pins stood beside the south strip and
       the router beside the engines' tone pins in the north.
     - serious
     - Tone pins, ``clk_fe`` and ``rst_fe_n`` on the west edge beside the
       north strip, so that the whole front end stands in the north strip.
       The top's ECO moves only each port's own reset synchronizer beside
       its pin; the ``clk_fe`` copy of ``rst_core_n`` stays with its second
       stage beside the capture, across engine 0 from the ``rst_core_n``
       pin.
     - Floorplan check (pin sides); top run t2.
   * - L3
     - The first cross-level clock budget let the engine's latest sinks
       reach 600 to 620 ps, over the 595 ps limit, and derived the FF limits
       from SS ratios that the wire-heavy trunk does not follow.
     - serious
     - Budget given by the latest sink of each part at SS (engine at most
       280 ps pin to latest sink with a 40 ps spread, engine pins at most
       315 ps, top registers 495 to 595 ps); FF limits measured, not
       derived.
     - ``make clock-tree-SS`` and ``clock-tree-FF`` on the signed-off
       netlists of both levels.

Later findings
--------------

Findings raised after the reviews above, on the RTL and its runs.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 30

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The engine wrote its L word (r0 to r3 and U) to the covariance SRAM
       in cycle 33 of every factorization and never read it back, since the
       lanes take the factor from the Cholesky unit's registers. The write
       cost a 256-bit select in front of the SRAM's data pins and a branch
       of every factor net toward the west edge, one of them on the worst
       setup path of engine run eco (``chol.recip[2][15]``, +11.6 ps at
       SS), and a fault in its address could not be seen at the ports.
     - minor
     - The write goes, and the factor stays in its 256 registers. Cycle 33
       remains as the done cycle, so every pair still takes 772 cycles.
       Reading L back instead would have added at least two cycles per pair
       or put the SRAM's output on the lanes' operand paths (the engine
       document, section Factor registers).
     - Engine bench, 12 runs: every LLR word bit for bit and every timed
       slot's cycle count. ``signoff run --only
       design,bench,coverage,mutants`` (run ``so_engine_lword``): all pass,
       coverage 100% of lines and branches, mutants 26 of 30 and 18 of 20.
       No placed run of the new RTL yet.
