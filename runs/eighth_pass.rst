Eighth pass: the clean-checkout chain's top ECO and sign-off
===========================================================

Runs of this pass answer the open items of the seventh: the clean
checkout's top ECO (run clean eco, top), which the end of that pass had
stopped in its detailed route, the four ``clk_fe`` register clock pins at
60.3 ps, and the release.

All runs are in the clean checkout of the seventh pass (its own build
folder, ``make signoff NUM_CORES=8``), brought to the commit named.

The ``clk_fe`` leaf far from its registers
-----------------------------------------

The routed top (run clean main) failed sign-off's ``clocks`` check on four
``clk_fe`` register clock pins at TT (60.3 ps against 60, worst
``u_tone_fifo.write_gray[1]``). ``scripts/clock_pin_slew.tcl`` on that run's
final database and sign-off's TT parasitics named one driver,
``clkbuf_4_15_0_clk_fe_regs`` (BUFx12): it stood at x = 64.6 um, and its
seven registers at x = 98 to 139 um, so that 74 um of leaf wire lay behind
the buffer. The ECO's leaf split had not seen it, because the tree builder
had hung a dummy load (``clkload13``, an INVx4 whose output drives nothing)
on the same net, which the split rule took for a further tree level.

The ECO (``flow/epd_top/eco_pre.tcl``, 17a3aca) now leaves dummy loads out
of a leaf's loads, and moves a leaf driver whose nearest register is more
than 30 um away, with its dummy loads, to its registers' centre. On run
clean main's database (edits only, no repair) it moved two drivers
(``clknet_4_15_0_clk_fe_regs`` by 69 um, ``clknet_4_7_0_clk_fe_regs`` by
37 um) and split one leaf, as before. With a 50 um threshold the first
driver was split instead of moved, which left its 74 um of wire in front
of three registers; the threshold stayed at 30.

Clock tree of run clean main
----------------------------

``make clock-tree-SS`` and ``-FF`` on run clean main's sign-off netlist and
parasitics (``TOP_SIGNOFF=build/signoff/epd_top-main``, engine run clean
eco), before the ECO:

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk_core`` registers of both levels
     - earliest
     - latest
     - skew
   * - SS
     - 31,915
     - 504.4 ps
     - 579.4 ps (limit 595)
     - 75.0 ps (limit 100)
   * - FF
     - 31,915
     - 328.5 ps
     - 402.5 ps
     - 73.9 ps

The reset synchronizers placed before the tree (seventh pass) took the
latest register from 595.1 ps (t6e) to 579.4 ps.

Engine release run
------------------

``signoff run signoff/epd_engine.toml -D variant=eco --release -j 4`` on
the clean chain's engine (commit 17a3aca, engine inputs unchanged since
324774a): SIGNOFF PASS, 29 checks passed (lock 2 of 2, record 15 of 15),
not applicable: frozen, antenna, rebuilt, levels, faults. Setup +14.0 ps,
hold +14.3 ps, 33.35 mW, 21 minutes.

Top ECO: incremental reroute, two stops
---------------------------------------

The ECO's repair on run clean main (sign-off parasitics of run clean main,
15 ps setup and 10 ps hold margin) was the same in every try: 29 slew
violations (6 resized, 17 buffers), 125 setup endpoints (84 cells resized,
13 pin swaps), 2,036 endpoints under the hold margin (2,352 hold buffers),
one leaf split and two leaf drivers moved. It rerouted 15,125 nets (6,125
on changed cells, 8,999 on their neighbours, 1 from the retry list).

.. list-table::
   :header-rows: 1

   * - try
     - stop
     - where
   * - 1
     - DRT-1231 on ``u_decoder.gather.soft_buffer.stream0[436]`` (``SE``)
     - first pass, 70%, 15 minutes in
   * - 2
     - DRT-1231 on ``u_decoder.gather.re_walk.emit_symbol_q[0]`` (``SI``)
     - second pass, after 13,232 violations at the end of the first
   * - 3
     - stopped by hand in its first pass
     -

Each stop came on a new pin, as in the three tries of t6f, while no full
route of these layouts stopped on one. The cause is not proven; the
likely one is that the ECO's router looks for the access of changed and
moved cells' pins with the kept wiring in place, where a full route finds
every pin's access before any wire stands. So the top's ECO
now reroutes every signal and clock net on its kept global-route guides
(``ECO_REROUTE_ALL_epd_top = 1``, 61866c6), and a level whose
incremental reroute stops starts again in that mode.

Top ECO, every net rerouted (run clean eco, top)
-------------------------------------------------

``make signoff NUM_CORES=8`` at 61866c6 started the ECO again from its
source with ``ECO_REROUTE_ALL=1``: the same repair, then 56,115 nets
rerouted on their kept guides. The detailed route ended with 0 violations
(13,950 after the first pass, 2,804 after the second) in about 50 minutes
at 28 to 29 GB. The flow's final report read setup -13.5 ps at SS and hold
+4.2 ps.

Its whole sign-off (``signoff run signoff/epd_top.toml -D variant=eco
-D engine_variant=eco --record``) was stopped after its timing groups,
once they had failed, to start the second round:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``clocks``
     - PASS, 16 of 16: the four ``clk_fe`` pins are under 60 ps at TT
   * - ``slack``
     - FAIL: setup -13.5 ps at SS on 1 of 19,974 endpoints
       (``u_collector.job_buffer`` to ``u_decoder.gather.dematch.column_q[0]``);
       hold +15.1 ps at SS, +11.7 ps at TT, +4.7 ps at FF
   * - ``electrical``
     - FAIL: 2 pins over 320 ps of slew at SS
       (``u_router.tone_data[415]`` D at 342.1 ps, ``_78642_/Y`` at 321.3 ps)
   * - lock, design, size, bench, structure, equiv, placement, coverage,
       crossings, parasitics, corners, gatesim, constrained, grid,
       exceptions, sdc, power, macros, rtl
     - PASS

The flow's final setup figure (-13.496 ps) equals sign-off's (-0.013496 ns):
the full reroute on its guides gave the flow's extraction and sign-off's
the same worst path. ``make flat-timing-func-FF`` and ``-shift-FF`` on these
sign-off files failed with hold -0.4 ps on two paths out of the engines
(``u_engine2/llr_out.llr_addr[2]`` to ``u_collector.g_engine[2].capture_word[65]``,
and one from engine 1), which the views time 5.1 ps better.

Top ECO, second round (run clean eco2, top)
-------------------------------------------

``make eco-epd_top FLOW_VARIANT=eco2 ECO_FROM=eco ECO_SIGNOFF=build/signoff/epd_top
ENGINE_VARIANT=eco ECO_SETUP_MARGIN=5 ECO_HOLD_MARGIN=6 ECO_REROUTE_ALL_epd_top=0
NUM_CORES=8``, on the parasitics of the stopped sign-off: 12 slew violations
(2 resized, 5 buffers), 6 setup endpoints (3 sized up), 3 endpoints under the
6 ps hold margin (2 hold buffers), no clock edits; 7 cells added, 170 nets
rerouted (56 on changed cells, 114 on neighbours). The chain now lists the
top's two rounds (``ECO_ROUNDS_epd_top``, 5da9a13), so that ``make signoff``
repeats them.

The repair read +10.5 ps of setup on its estimates (3 cells sized up, 2 pin
swaps). The incremental route ended with 0 violations (802 after its first
pass) in about 40 minutes, but the flow's final report read setup -33.9 ps
at SS, hold +4.6 ps, on the same path as before
(``u_collector.job_buffer`` to ``u_decoder.gather.dematch.column_q[0]``): the
OA211 ``_49152_`` took 200.9 ps against 178.8 ps in round one. Its cells and
its nets' connections are those of round one; its input net ``net13748``
(a BUFx6f, ``place13749``, driving 73 loads) was rerouted as a neighbour's
net and reached ``_49152_`` with a slower edge. The repair had seen that
net with round one's wiring, so its estimate did not hold.
