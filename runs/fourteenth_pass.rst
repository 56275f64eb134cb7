Fourteenth pass: the new top layout with long nets split in its ECO
===================================================================

The thirteenth pass left the top's round eco with two pins over the slew
limit and two register clock pins over 60 ps at TT, and its promotion
round eco2 in detailed route. That build folder was lost with the
machine, so this pass runs the chain again from an empty build folder
(``build`` a link to a folder of its own) with two changes to the top's
ECO (dd52a25):

- After its slew repair, the ECO reads OpenSTA's slew violators on
  sign-off's parasitics (still on every net that the repair left alone)
  and puts a BUFx4 halfway between the driver and the farthest load of
  each signal net of up to three loads that reaches 40 um or more
  (``split_slew_nets``, flow/lib.tcl; Floorplan, Timing ECO).
- The top's first round keeps 12 ps of hold margin instead of 10.

The ECO's clock-gate rule of the thirteenth pass (an ICGx4 for a smaller
gate whose registers span over 20 um) runs in round eco for the first
time.

The engine ran at 8 threads as before, ``make signoff-epd_engine
NUM_CORES=8``. The top's chain ran at 14 threads, ``make signoff
NUM_CORES=8 NUM_CORES_epd_top=14`` (a91b92b; the Makefile's
``NUM_CORES_<level>``), which the engine's stamp skips.

Engine
------

The engine came out as in the twelfth and thirteenth passes: its routed
run passed sign-off's timing, clocks and electrical checks (setup
+6.1 ps at SS, hold +2.4 ps at FF), both ECO rounds are links to it, and
the whole run (``--record``) passed::

   SIGNOFF PASS epd_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``runs/signoff.csv`` did not change. About two hours (08:14 to 10:15).

Top, routed run
---------------

At 14 threads the routed run gave the figures of twelfth and thirteenth
main at 8 threads: global route after its repair ``worst slack max
-10.63``, ``worst slack min -11.47``; sign-off (``build/signoff/epd_top-main``)
setup -5.1 ps at SS on 3 endpoints, hold -14.7 ps at FF on 25 endpoints,
the clock pins of ``u_router.cfg_loading[4]`` and its neighbour at
71.2 ps at TT. It took 1 h 45 min to the end of its sign-off (10:15 to
12:01), against about 2 h 20 min at 8 threads in the thirteenth pass.

Round eco
---------

From ``6_0_eco.log``::

   eco: clock gate _84414__clone_1 (ICGx1_ASAP7_75t_L, 2 registers over 41.7 um) becomes ICGx4_ASAP7_75t_L
   [INFO RSZ-0034] Found 34 slew violations.
   [INFO RSZ-0038] Inserted 31 buffers in 34 nets.
   split: net13456, 1 loads up to 132.3 um from place13457, buffered by eco_split_0 at 96.7 232.6
   split: net13433, 1 loads up to 135.6 um from place13434, buffered by eco_split_1 at 89.2 232.2
   eco: 2 long nets over the slew limit split
   [INFO RSZ-0046] Found 2626 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2686 hold buffers.
   eco: 2719 instances added, 0 removed; 55398 nets rerouted (10422 on changed cells, 10993 more on their neighbours, 0 pins from earlier tries)

The two nets split are the tone-register nets that the thirteenth pass's
round eco left at 362 and 344 ps; their middles lie 3.6 um above the
engines' top edge (228.96 um), outside any block.

Detailed route of the round ended with 0 violations (about 45 minutes at
14 threads). Sign-off's timing, clocks and electrical checks on it
(``build/signoff/epd_top-eco``) passed::

   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   figures: period_ns=1.1111 setup_slack_ns=0.003403 hold_slack_ns=0.000922

- Setup +3.4 ps at SS (``u_collector.state[2]`` to
  ``u_collector.sram_wdata[88]``), against +11.5 ps in the thirteenth
  pass's round eco at 10 ps of hold margin; TT +226.8 ps, FF +302.0 ps.
- Hold +0.9 ps at FF (``s_tone_tdata[1]`` to ``u_capture.port_data[1]``),
  +5.7 ps at TT, +12.8 ps at SS.
- Slew: 0 pins over; the worst is ``u_router.tone_data[47]/D`` at
  315.3 ps at SS (limit 320), a one-load net from a BUFx5 at (155.2,
  232.3) with 125.5 um on M2 and 5.4 um on M3, read from round eco's
  ``6_final.odb`` (a scratch script summing each net's wire per layer). It
  was under the limit in main's sign-off (whose 8 lines over name
  ``tone_data[43]``, ``[32]``, ``[50]``, ``[80]``, ``[19]``, ``[87]`` and
  ``cfg_loading[60]``), so the ECO did not touch it. The two split
  nets' loads are now driven from their middle over 66.9 um (M4) and
  67.8 um (M4).
- Register clock pins: worst 39.7 ps at TT (limit 60); the two pins of
  the upsized gate are no longer the worst.

So rounds eco2 to eco6 are links to eco (``make signoff``'s round rule),
the promotion round did not run, and the whole sign-off ran on eco6, a
link to eco.

Whole sign-off
--------------

The first whole run on round eco6 (a link to eco) passed 28 checks and
failed one::

   FAIL  levels       0 of 1 items passed
         fail epd_engine: no run of its own has judged this GDS; see 'signoff help levels'
   SIGNOFF FAIL epd_top (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record

The engine's ``6_final.gds`` had been written again at 10:09, four
minutes after the engine's whole sign-off (10:05), by the top chain's
first step: ``abstract-epd_engine`` asked ORFS for the final stage of
round eco2, a link to main whose logs folder held no final report, so
ORFS ran the final report and the GDS merge again under eco2's name. The
database came out the same (its md5 equals the engine's stamp); the GDS
bytes did not. The views and the floorplan check now take a linked round
as it stands (5d47d0a). The engine's whole sign-off was run again on the
GDS as it now is (``signoff run signoff/epd_engine.toml -D variant=eco2
--record``: SIGNOFF PASS, 28 checks, the same figures), and then
``make signoff NUM_CORES=8 NUM_CORES_epd_top=14`` again, which skips the
engine by its stamp and the top's rounds, as they stand, and runs the
top's whole sign-off.

The second whole run (``--record``) passed::

   SIGNOFF PASS epd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: bench_subframe_latency_ns=26688 synth_cells=48584 die_area_um2=2.129e+05 core_area_um2=2.0833e+05 cell_area_um2=8179 wire_length_um=5.5569e+05 power_mw=161.36 period_ns=1.1111 setup_slack_ns=0.003403 hold_slack_ns=0.000922 timed_endpoints=40236 exceptions=14 excepted_endpoints=552 max_delays_ns=11.111

Its figures, from ``build/signoff/epd_top/report.json``: setup +3.4 ps at
SS, hold +0.9 ps at FF, +5.7 ps at TT and +12.8 ps at SS; register clock
pins at most 39.7 ps at TT; IR drop 1.385% on VSS and 1.343% on VDD
(limit 2%), both at ``u_engine3``; power 161.4 mW at TT on the workload
test, of which macros 147.0 mW (an estimate: the SRAM Liberty is typical
only, and each engine counts with its own run's power); 0 DRC markers of
the deck's 258 rules; 48,584 synthesized cells, 55,126 placed, 248,024
on both levels; die 212,900.7 um2; line coverage 99.96%, branch 99.62%,
mutants 90% caught. The failing first run had given 28.05 mW of power:
with its levels check failed, it counted no engine's power.
``runs/signoff.csv`` holds the second run's figures.

A release run of the same round, ``signoff run signoff/epd_top.toml -D
variant=eco6 -D engine_variant=eco2 --release --out
build/signoff/epd_top-release``, passed::

   SIGNOFF PASS epd_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Own checks
----------

``make signoff`` then runs the project's own checks on sign-off's
netlists and parasitics. The flat timing and clock-tree checks were also
run beside the chain, into a folder of their own (``make -j3 flat-timing
clock-tree CHECKS_DIR=build/checks-early``), with these results:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - X check (``make xcheck``)
     - PASS at both levels
   * - scan shift
     - PASS: engine 4 chains, 5,772 flops; top 20 chains, 32,568 flops
       (with the engine's sign-off netlist)
   * - flat timing, func
     - SS: setup +3.4 ps, hold +19.5 ps; FF: setup +300.7 ps, hold
       +0.9 ps; no slew or capacitance violation; PASS
   * - flat timing, shift
     - SS: setup +6,184.5 ps, hold +19.5 ps; FF: setup +6,492.1 ps, hold
       +0.9 ps; PASS
   * - clock tree, SS
     - 31,915 ``clk_core`` registers (23,104 in the engines), 497.8 to
       586.3 ps, skew 88.5 ps (limits 595 and 100); PASS
   * - clock tree, FF
     - 322.0 to 365.2 ps, skew 43.1 ps; PASS

At SS flat hold (+19.5 ps) reads better than sign-off's (+12.8 ps, from
``scan_in[4]`` to ``u_engine0/scan_in[0]``, where the engine view's check
arc ends the path); setup at SS and hold at FF equal sign-off's.

The chain's own run of these checks (``make own-checks``, in
``build/checks``) gave the same lines, and then:

- cell-list report: 26 netlists PASS (a linked round counts under each
  of its names), 0 unapproved instances, SLVT 3.5% in the routed engine
  and 0.4% in the top's round eco (``runs/cell_list_report.txt``);
- floorplan check on the final databases: engine 18,372 passed, 0
  missed; top 29,799 passed, 0 missed.

The engine's ``6_final.gds`` kept the bytes that its sign-off read (still
written at 10:09) through the views and floorplan steps.

Views
-----

``make views`` (run by ``make signoff`` after the own checks) wrote the
hand-off views of engine round eco2 and top round eco6 (``VIEWS PASS: 23
files``) and compared the engine views with flat timing on every engine
port path of the top (``build/checks/views_vs_flat/report.txt``)::

   check       ports   median     best    worst  over  worst port (views, flat)
   setup SS      952     -0.8    -28.3      0.9     0  u_engine1/llr_data[15] output (837.9, 836.9)
   hold FF       952     -0.5    -30.2      3.4     2  u_engine1/rst_core_n input (134.1, 130.7)
   views_vs_flat: hold FF: u_engine0/rst_core_n (input) reads 3.4 ps better on the views (146.0 ps) than flat (142.6 ps)
   views_vs_flat: hold FF: u_engine1/rst_core_n (input) reads 3.4 ps better on the views (134.1 ps) than flat (130.7 ps)
   VIEWS VS FLAT FAIL (bound 2.0 ps, setup at SS, hold at FF)

This is the miss that release 1.0's top showed on ``u_engine1/rst_core_n``
(3.1 ps), now on two engines; it stays a listed miss, its cause not
found, with over 130 ps of hold slack on both paths. So ``make signoff``
ended with an error in its last step, after the sign-off and the own
checks had passed.

CI (``.ci/run`` in a fresh clone with an empty HOME, ``NUM_CORES=4``)
passed at c31c0f6 (``CI_RC=0``, 27 min, beside the engine's run) and at
8be191d (``CI_RC=0``, 22 min), whose build inputs are those of the
commits after it.
