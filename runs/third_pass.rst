Third pass: the top's clock tree, IR bump map and ECO
=====================================================

Runs of this pass reuse the build folder of the second pass. The top runs
start from the placed database of top run main (copied into each variant
with its synthesis and floorplan) and take the views of engine run eco.

Engine: synthesis with -nordff
------------------------------

Engine run r3 was the first flow run with ``synth -nordff`` (committed in
the second pass), synthesized again on the RTL of 8bc679c. Its placement
and tree came out far behind run main's:

.. list-table::
   :header-rows: 1

   * - stage
     - run main (flow 03a8079)
     - run r3 (``-nordff``)
   * - detailed place, WNS
     - -52.7 ps
     - -147.1 ps
   * - detailed place, TNS
     - -3.84 ns
     - -17.2 ns
   * - clock tree, repaired, WNS
     - -114.9 ps
     - -207.5 ps

The worst path runs from ``seq.pair`` through the despreading's pilot select
to ``despread.chan_wdata``, with ``seq.pair`` on a BUFx24 driving 37 loads.
Without ``memory_dff`` the tables keep their registers ahead of the logic,
as the RTL has them, so the retiming that the merged read ports gave run
main is gone. An ECO cannot recover 200 ps, so the run was stopped after
the tree and the engine stays at run eco, whose ``rtl`` item stays open.
The despreading path needs a pipeline stage in the RTL before ``-nordff``
can serve.

Top: clock tree
---------------

Top run main's latest groups before padding were clock gates that the tree
builder had moved after their taps were planned. Gate ``_85858_`` stood at
(601, 229) after placement, in the east end, and its tap was hung on the
east riser; the builder then moved it to its 356 registers in the north
strip at (302, 249), 300 um from that tap, and the group came in at 938 ps,
so every other group was padded to it. Three changes for run ct2:

- every clock gate moves to the centroid of its registers before the taps
  are planned (``gates_to_registers``), which moved 60 gates;
- the north spine has a node every 75 um, since one node drove 22 taps
  (50 fF, 80 ps a hop);
- the top's clock nets are estimated on M7. On main's routed database the
  M5 estimates read the registers' clock 125 ps later than the extracted
  parasitics on average (32 ps standard deviation), M7 estimates 27 ps
  later with 16 ps between 50 um tiles. Global-route parasitics of a
  session of our own were worse still (408 ps late, 92 ps deviation).

The gates moved to their registers leave long enable nets, and the top's
global route skips its repair, so the tree stage now runs ``repair_design``
before timing repair (132 buffers on 109 nets in run ct2).

.. list-table::
   :header-rows: 1

   * - clock tree stage (flow's log, placement estimates)
     - run main
     - run ct2
   * - latest group before padding
     - 938 ps (``_85858_``, 356 registers)
     - 685 ps (``_85836_``, 140 registers)
   * - padding stages
     - 904
     - 472
   * - hold buffers
     - 16,450, misses left at the cap
     - 9,816, none left
   * - setup after repair
     - -431 ps (``rst_core_n``)
     - -181 ps (``rst_core_n``), 3 endpoints

Two further trials on the same placement, stopped at the tree stage and
reverted:

- ct3: clock gates hung on their spine node without a tap, and the
  builder's leaf clusters at 30 sinks within 60 um. The latest group rose to
  707 ps (the register tap ``n5`` from 614 to 707 ps, the gates in the north
  strip from about 640 to 703 ps).
- ct4: one level of leaf buffers below each gate in place of the builder's
  tree (halves across the longer side down to 16 loads, gates with more
  than four leaves upsized to ICGx3) and a BUFx24 riser. The latest group
  rose to 710 ps: the gate that had been cloned in ct2 now drove its 128
  registers over eight far leaves, and the gates of 70 registers came out
  5 ps later.

The clock gates are therefore not where the insertion goes. The north
strip's groups reach their taps at about 400 ps through the riser in the
middle channel, which crosses 200 um without a cell.

Top: bump map and IR drop
-------------------------

Top run main read 2.72% of VSS drop at the LLR buffer SRAM on the east edge
(784, 102), 45 um from the nearest VSS bump. The VSS bump columns started at
38.86 um, so the last stood 56 um from the east edge. They now start at the
first VSS strap (13.86 um), sixteen columns like VDD's.
``signoff run signoff/epd_top.toml --only ir -D variant=main -D
engine_variant=eco`` on main's routed database::

   fail drop/VSS: 2.2011 % (at most 2), 15.4 mV at u_engine3 (491.76, 131.193)

VDD's worst is 13.1 mV (1.87%), also at engine 3. The drop now sits where
the engines draw their current through the M7 straps to their M6 pins.

Top: ECO
--------

``flow/eco.tcl`` now repairs slew and long nets (``repair_design``) ahead of
setup and hold, and sources a level's ``ECO_PRE_TCL``. The top's moves the
reset synchronizers' first stages and the input buffers ahead of them beside
``rst_core_n`` and ``rst_fe_n``: ``u_reset_core.u_sync.sync_meta`` stood at
(158, 28), 150 um from its pin. The reset input's budget counts from the
mean clock arrival of the top's registers, so with 450 ps of input delay and
a bound of one period its path may take 1,073 ps less the mean arrival.

Top run ct2: route and sign-off
-------------------------------

Detailed routing of run ct2 (10 threads, alone on the machine) ended with 0
violations; the flow's final report read WNS -410 ps, TNS -105 ns, 709
setup and 11 hold violations, and 233 slew violations. ``signoff run
signoff/epd_top.toml -D variant=ct2 -D engine_variant=eco`` was stopped
after 22 of its checks, when the ECO beside it was killed for memory (signal
9 in detailed routing); both were started again, the ECO alone. Its lines
against run main's:

.. list-table::
   :header-rows: 1

   * - item
     - run main
     - run ct2
   * - setup, func, SS
     - -487 ps, 2,141 endpoints, 171 ns
     - -410 ps, 709 endpoints, 105 ns
   * - hold, func, FF
     - -58 ps, 627 endpoints
     - -58 ps, 40 endpoints
   * - DCI port registers from the mean arrival, SS
     - 97 ps (limit 56)
     - pass
   * - register clock pins over 60 ps at TT
     - 39 (worst 172 ps)
     - 38 (worst 176 ps)
   * - slew, func, SS
     - 275 pins (worst 1.20 ns)
     - 233 pins (worst 1.21 ns at ``wire13727/A``)
   * - IR drop, VSS
     - 2.72% at the east SRAM
     - 2.20% at engine 3
   * - lvs, equiv, bench, crossings, sdc, constrained
     - pass
     - pass

The worst setup path, ``u_router.pointer1[1]`` to ``u_tone_fifo.read_gray[1]``,
crosses from the north strip to the south strip over ``wire13808``, a
BUFx16f driving 60 fF with 809 ps of slew at its load: the long nets that
the slew item lists also carry the setup misses. The reset input read
-80.5 ps against -487 ps.

The project's clock-tree script on the same outputs (``make clock-tree
TOP_SIGNOFF=build/signoff/epd_top_ct2``)::

   CLOCK clk_core SS  insertion  687.7 ps (limit 595)  skew  129.8 ps (limit 100)
   CLOCK clk_core FF  insertion  490.8 ps (limit 595)  skew  131.0 ps (limit 100)

against 921.7 ps and 266.5 ps at SS in run main. The earliest registers are
inside the engines (557.9 ps at SS in engine 3), whose own tree spreads
its registers over 84 ps (249 to 333 ps behind its pin), and the latest is
``u_decoder.gather.dematch.row_q[2]``.

The ECOs
--------

Engine: the first engine ECO of the second pass (run eco) had called the
resizer without the approved cell list. ``scripts/cell_list.py report`` on
its final netlist::

   build/epd_engine/results/asap7/epd_engine/eco/6_final.v (epd_engine): 65905 logic instances,
   4 macros, 204 unapproved, SLVT 4637 (7.0%, limit 28%): FAIL

(197 HB4xp67 hold buffers, 3 SLVT scan flops, 4 NOR2x1p5). ``flow/eco.tcl``
now applies ``DONT_USE_CELLS`` and stops without it. Run eco2, the same ECO
on engine run main with the list held: 57 cells resized, 219 hold buffers,
920 nets rerouted, 0 violations after detailed routing, 0 unapproved
instances. ``signoff run signoff/epd_engine.toml -D variant=eco2 --record``:
SIGNOFF OPEN, 26 checks passed, ``rtl`` open as before; setup +7.3 ps, hold
+14.1 ps, 33.3 mW, IR 0.147%, clock latency 302 ps and skew 80 ps. Scan
shift: 4 chains of 1,441 flops, PASS.

Top: the first top ECO (run ct2e) ran before that fix and put 1,136 HB4xp67
and 80 HB1xp67 into the top; an HB1xp67 then drove a 69 fF net with 1.7 ns
of slew, and the flow's final report read -856 ps. It is not used. Run ct2f
is the same ECO with the list held, on the engine views of run eco2:

.. list-table::
   :header-rows: 1

   * - flow's final report
     - run ct2
     - run ct2f (ECO)
   * - WNS, TNS
     - -410 ps, -105 ns
     - -707 ps, -119 ns
   * - setup, hold violations
     - 709, 11
     - 692, 7
   * - slew, capacitance violations
     - 233, 0
     - 244, 0
   * - reset input to its synchronizer
     - -80.5 ps
     - about -45 ps

The ECO's ``repair_design`` inserted 166 buffers on 169 nets, timed on
sign-off's parasitics for the old nets and on estimates for the new
pieces. On the worst path it put a BUFx2 (``wire23836``) ahead of the long
net from the tone FIFO's ``read_valid`` to clock gate ``_85873_``, which
crosses a channel between the engines where no buffer may stand, and that
net then read 846 ps of slew. The ECO made the top worse, so run ct2 stays
the top's best routed database; the long nets across the channels need
buffers of the right strength on both sides of each channel, chosen on
extracted parasitics, in the next ECO.

Top run ct2: the whole sign-off
-------------------------------

Started again after the ECOs (``signoff run signoff/epd_top.toml -D
variant=ct2 -D engine_variant=eco -j 12 --record``)::

   SIGNOFF FAIL epd_top (not signed off): 22 passed; failed: gatesim, ir, levels;
   open: rtl, slack, clocks, electrical

- gatesim: ``epd_engine_chol.sv:553: Assertion failed in
  epd_top_tb.dut.u_u_engine3.chol`` at 2,000 ps from seed 3, the
  factorization-time assertion checked before the first flush from a
  random start. It now waits for the first flush (assertion only); a
  ``--only gatesim`` run on the new RTL passed 24 of 24.
- ir: passed on the workload's activity, so its pending row was removed
  (the ``--only ir`` run without that activity had read 2.20%).
- levels: the engine inside the top is run eco, and its judging run had
  been replaced by run eco2's.
- rtl: 3,770 of 7,690 registers and 27 of 929 macro inputs unmatched
  (run main: 4,613 and 28).
- drc passed on 432 of 2,160 windows, lvs and routing passed.

Flat timing across both levels (``make flat-timing``, the top's sign-off
outputs with the engine outputs of run eco2)::

   FLAT func  SS  setup WNS   -410.1 ps TNS  -105269.0 ps  hold WNS     14.4 ps TNS        0.0 ps
   FLAT func  FF  setup WNS     -2.2 ps TNS       -2.2 ps  hold WNS    -58.0 ps TNS     -569.2 ps
   FLAT shift SS  setup WNS   6245.7 ps TNS        0.0 ps  hold WNS     14.4 ps TNS        0.0 ps

Scan shift with the corrected check (``scripts/scan_shift.py`` on run ct2's
sign-off netlist): 20 chains, 32,561 of 32,561 scan flops, PASS.
