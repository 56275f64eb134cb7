Fourth pass: engine ROM fix, top scan ends and global-route repair
===================================================================

Runs of this pass, on a new machine with an empty build folder, so every
level was rebuilt from the committed files. The engine ran at 8 threads,
the top at 6.

Engine: antenna picks without a ROM
-----------------------------------

Sign-off's ``rtl`` item of every engine run so far listed 546 of 5,778
registers, from 23 RTL registers of the covariance unit's antenna picks
without a partner. A Yosys session of our own on the engine's
canonicalized RTLIL, with the flow's own passes (``synth -run :coarse``,
``proc``, ``flatten``, ``keep`` on every ``$dff``, ``synth -run
coarse:fine``), printed "merging output FF to cell" on the four read ports
of the ROM that ``proc_rom`` had made of the ``antennas()`` case table, and
on no other read port of the engine (the Cholesky unit's pivot and floor
tables keep their registers: "FF found, but with a mux select that doesn't
seem to correspond to transparency logic").

The function is now written as logic (7306283). The same session on the new
RTL converts no switch to a ROM and merges no output register.
``signoff run signoff/epd_engine.toml --only design,bench``: pass (14 and 15
items); ``--only coverage,mutants``: pass (coverage 5 of 5, mutants 2 of 2
in 556 s).

Engine run main (RTL 7306283, flow 169a8d2)
-------------------------------------------

``make finish-epd_engine FLOW_VARIANT=main`` from synthesis, 8 threads:

.. list-table::
   :header-rows: 1

   * - stage (flow's reports)
     - this pass
     - run main of the second pass
   * - detailed place, WNS / TNS
     - -44.3 ps / -3.53 ns
     - -52.7 ps / -3.84 ns
   * - clock tree, repaired, WNS / TNS
     - -110.9 ps / -14.5 ns
     - -114.9 ps
   * - global route, repaired, WNS
     - -0.24 ps
     - -11.6 ps
   * - finish, WNS / TNS
     - -5.69 ps / -6.0 ps
     - -14.7 ps / -50 ps

Detailed routing took eight iterations to 0 violations at about 21 GB.
``signoff run signoff/epd_engine.toml -D variant=main --only timing``:
setup -5.7 ps at SS on two endpoints
(``cov.gen_launch[0].row_antenna[3]`` into a lane multiplier), hold +0.26
ps, 39 pins over the 320 ps slew limit at SS (worst 336 ps); clocks,
constrained, sdc, exceptions, corners and parasitics pass. The engine's
views (``make abstract-epd_engine ENGINE_VARIANT=main``) give a mean clock
latency of 275.7 ps (237 to 322 ps over 5,772 registers).

Top: placement on placed engine views (run tp)
----------------------------------------------

While the engine routed, the top was synthesized and placed on views
written from the engine's placed database (a copy of engine run main up to
placement, ``ABSTRACT_STAGE=3_place``, as CI does). It placed at WNS -38.5 ps;
the worst path ran from ``u_parser.token_data[77]``, the last flop of scan
chain 1, in the north strip, to ``scan_out[1]`` under the east end, with
one stretch over the engines of 155 ps and 468 ps of slew, against the
port's 500 ps output budget. The scan stitcher now ends the top's chains in
the east end (next section). The run's clock tree stage is no guide: a
placed engine's views carry no tree, so the engine taps arrived at 1,148 ps
and the balance added 1,878 padding stages; it was stopped there.

Top scan chains end by their ports
----------------------------------

Each top chain now takes a slice of the strip flops and then a slab of the
east end's flops, leaving from the slab's lowest band (169a8d2). Applied to
run tp's placement in a session of our own, the last flops of chains 1 to
3 stand 175 to 203 um from their ports, inside the east end; chain 0
(``clk_fe``) ends in the south strip, whose ports have a 4 ns period. The
engine's chains are unchanged.

Top run t1: placement (issue of the trial netlist)
--------------------------------------------------

``make place-epd_top FLOW_VARIANT=t1 ENGINE_VARIANT=main`` on the routed
views of engine run main: detailed placement at WNS -17.1 ps, TNS -37 ps
(worst path ``u_router.pointer1[1]`` to ``u_parser.config_dropped[3]``),
``clk_fe`` met (minimum period 2,088 ps against 4,069), utilization 53%.
Top run main of the second pass had placed at -56.7 ps.

Engine run eco: SIGNOFF PASS
----------------------------

``make eco-epd_engine FLOW_VARIANT=eco ECO_FROM=main`` on sign-off's
extracted parasitics of run main: ``repair_design`` 4 buffers on 4 nets,
``repair_timing`` 30 cells resized for setup (16 endpoints) and 206 hold
buffers (181 endpoints); incremental detailed routing to 0 violations; the
flow's final report WNS 0.

The first whole ``signoff run signoff/epd_engine.toml -D variant=eco
--record`` failed on one item only: ``rtl`` now matched every register,
and sign-off asked for the pending row to go ("nothing fails under the
pending row epd_engine:rtl:registers: remove the row"). With the row
removed, the same command::

   SIGNOFF PASS epd_engine: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure (engine run eco, this pass)
     - value
   * - setup slack, SS / TT / FF
     - +11.6 / +106.2 / +147.7 ps
   * - hold slack, SS / TT / FF
     - +31.5 / +21.0 / +8.5 ps
   * - power (workload, TT)
     - 33.3 mW (22.2 mW of it the SRAMs, an estimate)
   * - IR drop
     - 0.147% (1.03 mV), an estimate on the SRAMs' stated power
   * - clock latency / skew / clock slew, SS
     - 291.4 ps / 79.8 ps / 54.6 ps
   * - synthesized cells, placed cells, utilization
     - 53,467, 65,901, 58.3%
   * - mutants caught, all / control
     - 86.7% / 90.0%
   * - DRC (52 of 260 windows), LVS, routing
     - pass

Own checks on the same outputs: ``make scan-shift-epd_engine``, 4 chains,
5,772 of 5,772 scan flops, SCAN SHIFT PASS; ``scripts/cell_list.py report``
on the final netlist, 65,901 logic instances, 0 unapproved, SLVT 9.1%,
PASS.

Top run t1: tree, global route, routing
---------------------------------------

Clock tree stage (tree of 7b55559 and later, engine latency 275.7 ps from
engine run main's views): 60 clock gates moved to their registers, 20 spine
nodes, 76 taps and 4 engine taps; groups before padding from 163 to 706 ps,
the latest the record queue's clock gates ``_85864_`` and ``_85865_`` (128
registers each, northeast corner): 324 ps along the south spine to the east
end, 160 ps up the east riser, the tap and the gate, then four levels of the
builder's buffers under the gate. Engine taps at 389 to 588 ps. 540 padding
stages (ct2: 472). After the tree: 114 buffers on 101 slew-violating nets,
setup repaired to -186.7 ps on the reset input only (3 endpoints), 10,314
hold buffers with none left. ORFS writes its "cts final" report before the
level's POST_CTS_TCL, so that report's -612 ps (budgets not yet on the
tree) is not the stage's result.

Global route: the new repair (``flow/epd_top/grt_post.tcl``) counted 127
slew violations on global-route parasitics and inserted 181 buffers on 154
nets (828 s, single-threaded); 101 remained after it. A first attempt with
the incremental router opened before the repair had got through 11,000 of
62,000 nets in eight minutes and was stopped; the repair now runs first.

Detailed routing (10 threads): 0 violations, 62 minutes, 28.4 GB peak. The
flow's final report: WNS -284.6 ps, TNS -87.1 ns (run ct2: -410 ps, -105
ns). The final stage and the GDS were written on the views and layout of
engine run eco (``do-finish do-gds`` with ``ENGINE_VARIANT=eco``): the
engine's ECO changes no pin, outline or blockage.

Top run t1: the whole sign-off
------------------------------

``signoff run signoff/epd_top.toml -D variant=t1 -D engine_variant=eco -j
10 --record``::

   SIGNOFF FAIL epd_top (not signed off): 23 passed; failed: ir, levels;
   open: rtl, slack, clocks, electrical

.. list-table::
   :header-rows: 1

   * - item
     - run ct2
     - run t1
   * - setup, func, SS
     - -410 ps, 709 endpoints, 105 ns
     - -284.6 ps, 639 endpoints, 87.1 ns
   * - setup, func, TT
     - -151 ps
     - -16.6 ps, 35 endpoints
   * - hold, func, FF
     - -58 ps, 40 endpoints
     - -23.1 ps, 95 endpoints (and -2.8 ps at SS on one scan input)
   * - slew, func, SS
     - 233 pins, worst 1.21 ns
     - 127 pins, worst 1.014 ns
   * - register clock pins over 60 ps at TT
     - 38, worst 176 ps
     - 80, worst 152.5 ps
   * - IR drop, VSS
     - pass on the workload
     - 2.199% (15.4 mV) at engine 3
   * - rtl, registers
     - 3,770 of 7,690
     - 4,419 of 7,701
   * - levels
     - fail (engine run eco of the second pass)
     - only the stale pending row failed ("nothing fails under the pending
       row epd_top:levels: remove the row"); removed
   * - gatesim, drc, lvs, routing, equiv, bench, mutants, power
     - gatesim failed, rest pass
     - pass (drc in 2,644 s)

The worst setup path starts at ``u_reset_core.u_sync.sync_hold[1]`` (south
strip, x 165 um) and reaches ``u_config_banks.shadow[217]`` in the north
strip: one BUFx16f drives a 37.7 fF net across the engine row with 162 ps
of wire delay and 489 ps of slew, and the reset then fans out through
buffers of 43 to 64 loads with up to 146 ps of slew. The synchronous reset
of the whole top leaves one synchronizer in one cycle; a registered
distribution stage beside each region's loads would take that crossing out
of the cycle, and needs an RTL change and the reset tests again. Power:
161.9 mW on the top workload, each engine at its run's 33.33 mW (estimate).

Top: the rtl check, a probe
---------------------------

``signoff run signoff/epd_top.toml --only rtl`` on the floorplanned netlist
of run tp (a probe, 342 s) gave the same picture as the routed runs: 4,422
of 7,704 registers differ, 1,857 RTL registers and 1,849 netlist registers
without a partner, among them registers of the same name on both sides
(``u_collector.aborted[0]``, ``u_decoder.gather.soft_buffer.stream0[0][0]``),
and the first differing registers at the tone FIFO's read side
(``stage_entry``, ``read_count``, ``read_gray``). A Yosys session of our own
showed no output register merged into a ROM at the top (unlike the engine);
its FSMs are recoded one-hot. The cause is not found.

Top run t1: own checks
----------------------

On run t1's sign-off outputs with engine run eco's (``TOP_SIGNOFF`` a copy
of the t1 sign-off folder):

- ``make clock-tree-SS``::

     CLOCK clk_core SS  insertion  693.1 ps (limit 595)  skew  108.5 ps (limit 100)
     CLOCK TREE FAIL SS

  (run ct2: 687.7 ps and 129.8 ps). The FF corner was not run: make stopped
  at the SS failure.
- ``make flat-timing-func-SS``::

     FLAT func  SS  setup WNS   -284.6 ps TNS   -87148.7 ps  hold WNS     -2.8 ps TNS       -2.8 ps

  equal to sign-off's figures; the FF corner was not run.
- ``make scan-shift-epd_top`` (20 chains, 32,593 scan flops, the new chain
  ends) was stopped by the session's own 30-minute time-out before it
  reported: the top's chains are not shifted on run t1. Run ct2's stitch
  passed; this one is unchecked.

Top run t1e: ECO
----------------

``make eco-epd_top FLOW_VARIANT=t1e ECO_FROM=t1 ENGINE_VARIANT=eco``
(5 threads, started beside the sign-off, stopped once when free memory ran
low, started again after it): the reset synchronizers' first stages moved
beside their pins, 8 clock leaves split (spans of 76 to 218 um),
``repair_design`` with BUFx2 and BUFx3 held back found 171 slew violations
and inserted 161 buffers on 168 nets, ``repair_timing`` resized 34 cells up
for 80 setup endpoints and inserted 1,300 hold buffers for 1,163 endpoints;
1,469 instances added, 5,885 nets rerouted, detailed routing to 0
violations. The flow's final report: WNS -271.1 ps, TNS -80.2 ns, 0 hold
violations, 137 slew violations (run t1: -284.6 ps, -87.1 ns, 46 hold and
127 slew violations).

``signoff run signoff/epd_top.toml -D variant=t1e -D engine_variant=eco
--only slack,electrical,clocks`` (its own ``--out``; not a whole run, so no
verdict): SIGNOFF PARTIAL, open slack, clocks, electrical.

.. list-table::
   :header-rows: 1

   * - item
     - run t1
     - run t1e (ECO)
   * - setup, func, SS
     - -284.6 ps, 639 endpoints, 87.1 ns
     - -271.1 ps, 676 endpoints, 80.8 ns (``u_tone_fifo.stage_entry[1]`` to
       ``u_parser.config_dropped[4]``)
   * - other slack items (setup TT, FF; hold at every corner)
     - TT setup -16.6 ps, hold -23.1 ps FF, -2.8 ps SS
     - pass (35 of 36 items)
   * - slew, func, SS
     - 127 pins, worst 1.014 ns
     - 137 pins, worst 1.061 ns
   * - register clock pins over 60 ps at TT
     - 80, worst 152.5 ps
     - 50, worst 170.9 ps (``u_reset_core.u_sync.sync_meta``, moved beside
       its pin by the ECO)

The ECO clears hold and TT setup and halves nothing else; run t1 stays the
top's signed-off record until run t1e has a whole run.
