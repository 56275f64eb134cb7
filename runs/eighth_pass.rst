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

Whole sign-off of round eco2
----------------------------

``make signoff NUM_CORES=8`` at 5da9a13 (the chain found both levels'
rounds built and ran ``signoff run signoff/epd_top.toml -D variant=eco2
-D engine_variant=eco --record``), 48 minutes, drc 2,288 s: SIGNOFF FAIL,
28 checks passed, failed: slack; not applicable: frozen, antenna, rebuilt,
faults, record (written). It is the first whole sign-off of the top since
run t4.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - FAIL: setup -33.9 ps at SS on 1 of 19,974 endpoints, the path above;
       setup +231.6 ps at TT, +275.1 ps at FF; hold +15.1 ps at SS,
       +11.6 ps at TT, +5.9 ps at FF
   * - clocks
     - PASS, 16 of 16; worst register clock pin 48.8 ps at TT; mean clock
       arrival 533.0 ps at SS over the top's own registers, skew 69.3 ps
   * - electrical
     - PASS, 13 of 13
   * - ir
     - PASS: VSS 1.385% (9.7 mV), VDD 1.343% (9.4 mV), both at ``u_engine3``
       (491.76, 131.19), against 2.0%
   * - power
     - PASS: 161.8 mW on the workload test at TT, of which macros 147.0 mW
   * - drc, lvs, routing
     - PASS (deck on 432 of 2,160 windows, 0 markers; 0 shorts)
   * - mutants
     - PASS: 27 of 30 caught (90%), control 19 of 20
   * - levels
     - PASS: the engine's sign-off folder says PASS (its release run)
   * - lock, design, size, bench, structure, equiv, placement, coverage,
       crossings, parasitics, corners, gatesim, constrained, grid,
       exceptions, sdc, macros, rtl, goals
     - PASS

Figures: 49,366 synthesized cells, 55,854 placed, cell area 8,260.1 um2,
die 212,900.7 um2, wire 562,752 um, 40,246 timed endpoints.

Own checks on round eco2's sign-off files (``CHECKS_DIR`` outside the
build folder):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``clock-tree-SS``
     - PASS: insertion 579.4 ps (limit 595), skew 75.0 ps (limit 100),
       31,915 registers
   * - ``clock-tree-FF``
     - PASS: insertion 402.6 ps, skew 74.1 ps
   * - ``flat-timing-func-SS``
     - FAIL: setup -33.9 ps (as sign-off), hold +15.1 ps
   * - ``flat-timing-func-FF``
     - FAIL: hold -0.4 ps on two paths out of the engines (TNS -0.9 ps),
       setup +284.1 ps
   * - ``scan-shift-epd_engine``
     - PASS: 4 chains, 5,772 scan flops
   * - ``scan-shift-epd_top``
     - PASS: 20 chains, 32,568 scan flops (with the engine's sign-off
       netlist)
   * - ``cells-report`` (replaced in the repository by the report of round eco3)
     - PASS on 14 netlists: 0 unapproved instances, SLVT 3.5% in the routed
       engine and 0.4% in the routed top

Views against flat timing at FF
-------------------------------

An OpenSTA session of the top with the engines' FF views (as sign-off
times it) and one of the flat netlists (``scripts/flat_timing.tcl``) timed
the hold of the 280 ``u_collector.g_engine*.capture_word`` registers, which
take the engines' output words: the views read them 9.1 ps better than
flat timing at the median, 10.3 ps at most (on a few, flat timing reads
up to 3.2 ps better). Under the views 2 of them are under 10 ps of hold
slack, under flat timing 114. The cause inside the views was not found in
this pass. An early cell-delay derate of 0.95 on the engine, meant to
make the top's repair see those paths as flat timing does, changed no
slack in OpenSTA, whether set on the library cells or the instances, with
or without on-chip-variation analysis; it was not used. Under the views,
299 of the top's registers are under 11 ps of hold slack at FF.

Round eco3
----------

``make eco-epd_top FLOW_VARIANT=eco3 ENGINE_VARIANT=eco ECO_FROM=eco2
ECO_SIGNOFF=build/signoff/epd_top ECO_SETUP_MARGIN=10 ECO_HOLD_MARGIN=11
ECO_REROUTE_ALL_epd_top=0 NUM_CORES=8`` (56e2445: the ECO now counts a
cell whose pins were swapped as changed), on round eco2's sign-off
parasitics: 3 setup endpoints repaired, 308 endpoints under the hold
margin (306 hold buffers), 308 cells added, 4,952 nets rerouted (1,518 on
changed cells, 3,434 on their neighbours).
The setup repair again only swapped pins (3 cells, estimate +10.8 ps);
with the new snapshot those cells counted as changed, so their nets and
their neighbours' were rerouted with them. Repair of slew: 7 violations,
2 buffers. The detailed route ended with 0 violations (6,289, 485 and 316
after its first three passes) in about 50 minutes, and the flow's final
report read setup +1.4 ps at SS and hold +7.7 ps.

Whole sign-off of round eco3: SIGNOFF PASS
------------------------------------------

``make signoff NUM_CORES=8`` in the clone at 56e2445 (both levels' rounds
built, so the chain ran ``signoff run signoff/epd_top.toml -D variant=eco3
-D engine_variant=eco --record``), 40 minutes, drc 2,328 s: **SIGNOFF PASS
epd_top: 29 checks passed**; not applicable: frozen, antenna, rebuilt,
faults, record (written). With the engine round eco's PASS, both levels are
signed off from the clean checkout.

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - setup slack, func
     - +1.4 ps
     - +232.1 ps
     - +275.0 ps
   * - hold slack, func and shift
     - +16.1 ps
     - +12.9 ps
     - +9.2 ps

Other figures of the run: register clock-pin slew 49.1 ps at TT (limit 60);
mean clock arrival of the top's own registers 533.0 ps at SS, skew
69.1 ps; IR drop VSS 1.385% and VDD 1.343% at ``u_engine3`` (limit 2.0%);
161.9 mW on the workload test at TT (macros 147.0 mW); drc 0 markers on the
deck's windows; mutants 27 of 30 (90%), control 19 of 20; 49,366
synthesized cells, 56,162 placed, cell area 8,282.7 um2, die 212,900.7
um2, wire 562,837 um, 612,468 vias, 40,246 timed endpoints.

Before the chain's own checks ran, ``make flat-timing-func-FF`` and
``-shift-FF`` on this run's files passed: hold +1.8 ps, setup +283.8 ps
(func). The 11 ps hold margin took the two paths out of the engines from
-0.4 ps to above zero in flat timing.

Own checks and views of the signed-off run
------------------------------------------

After the top's PASS the chain went on to ``make own-checks`` and ``make
views`` (``FLOW_VARIANT=eco3 ENGINE_VARIANT=eco``). Its own checks passed X
check, scan shift, flat timing, clock tree and the cell-list report, and
then stopped at ``check-floorplan-epd_engine``: an ECO variant holds no
``2_floorplan.odb``, which the check compares the outline with. The check
now takes the floorplan database of the routed run that the ECO rounds
began from (26ba5c2), and was run alone on both levels' final databases.
``make views`` did not run in the chain; it was run alone, beside the
chain, on the same databases. Beside the chain, the flat timing, the clock
tree and the cell-list report were also run with their output outside the
build folder, to have the figures sooner:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``xcheck``
     - XCHECK PASS at both levels (chain)
   * - ``scan-shift-epd_engine``
     - SCAN SHIFT PASS, 4 chains, 5,772 flops (chain)
   * - ``scan-shift-epd_top``
     - SCAN SHIFT PASS, 20 chains, 32,568 flops, with the engine's netlist (chain)
   * - ``flat-timing`` (func and shift, SS and FF)
     - PASS: SS setup +1.4 ps, hold +16.1 ps; FF hold +1.8 ps, setup
       +283.8 ps (func); shift mode hold +16.1 ps at SS and +1.8 ps at FF
   * - ``clock-tree-SS``, ``-FF``
     - PASS: insertion 579.4 ps and skew 75.0 ps at SS; 402.7 ps and 74.2 ps
       at FF; 31,915 registers
   * - ``cells-report`` (``runs/cell_list_report.txt``)
     - PASS on 16 netlists of both levels (synthesized, placed,
       routed, each ECO round, sign-off's export): 0 unapproved instances,
       SLVT 3.5% in the routed engine and 0.4% in the routed top
   * - ``check-floorplan-epd_engine`` (``CHECK_STAGE=6_final``, round eco)
     - 18,372 items passed, 0 missed
   * - ``check-floorplan-epd_top`` (``CHECK_STAGE=6_final``, round eco3)
     - 29,799 items passed, 0 missed
   * - ``views``
     - VIEWS PASS: 23 files; the manifest names commit 56e2445 and both
       levels' sign-off verdicts PASS

The engine's views as integration reads them: an OpenSTA session of the
top's netlist, SPEF and functional SDC and the engine's Liberty models, all
from ``build/views``, with the kit's cell and SRAM Liberty, read setup
+1.4 ps at SS and hold +9.2 ps at FF, the figures of the top's sign-off.

Release runs
------------

- Engine: ``signoff run signoff/epd_engine.toml -D variant=eco --release
  -j 4`` (above): SIGNOFF PASS, 29 checks.
- Top: ``signoff run signoff/epd_top.toml -D variant=eco3 -D
  engine_variant=eco --release -j 4 --out build/signoff/epd_top-release``,
  in a folder of its own so that the own checks and views could read the
  whole run's files meanwhile: SIGNOFF PASS, 30 checks passed (record 16
  of 16); not applicable: frozen, antenna, rebuilt, faults. 100 minutes at
  4 cores, drc 5,985 s. Release 1.0 is tagged on the commit that records it.
