Runs
====

Every flow run that decided something, in order. Figures are from the
flow's own reports at the stage reached (ideal clocks, placement
parasitics, SS with 5% derates), not from sign-off. Cells are those of the
synthesized netlist; area is standard-cell area at the stage reached.
Hold is shown once a clock tree exists; before that it is not meaningful.
The row of engine run fix gives sign-off's figures instead (extracted, every
corner).

.. list-table::
   :header-rows: 1

   * - run
     - level
     - RTL
     - stage
     - WNS (ps)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - cells
     - area (um2)
   * - base 1
     - engine
     - 1f87e1d
     - global place
     - -354
     - -87.5
     - n/a
     - n/a
     - n/a
     - 41,328
     - 5,156
   * - base 2
     - engine
     - 1f87e1d
     - global place
     - -41.2
     - -2.34
     - n/a
     - n/a
     - n/a
     - 39,378
     -
   * - etime 1
     - engine
     - (uncommitted)
     - global place
     - -37.8
     - -1.75
     - n/a
     - n/a
     - n/a
     - 32,874
     -
   * - etime 2
     - engine
     - (uncommitted)
     - global place
     - -200.2
     - -21.9
     - n/a
     - n/a
     - n/a
     - 33,434
     -
   * - etime 3
     - engine
     - ea31f0a
     - global place
     - -88.9
     - -1.36
     - n/a
     - n/a
     - n/a
     - 33,747
     -
   * - abcd
     - engine
     - ea31f0a
     - detailed place
     - -45.0
     - -1.56
     - n/a
     - n/a
     - n/a
     - 43,069
     - 6,008
   * - base
     - top
     - bf241ef
     - detailed place
     - -163.7
     - -1.26
     - n/a
     - n/a
     - n/a
     - 49,529
     - 7,565
   * - abcd
     - top
     - 67c63f8
     - detailed place
     - -11.7
     - -0.06
     - n/a
     - n/a
     - n/a
     - 49,883
     - 7,647
   * - base 3
     - engine
     - 9662592
     - detailed place
     - -277.3
     - -65.0
     - n/a
     - n/a
     - n/a
     - 55,811
     -
   * - base 2
     - top
     - d3500c3
     - detailed place
     - -59.9
     - -0.06
     - n/a
     - n/a
     - n/a
     - 49,883
     -

   * - main 1
     - engine
     - b30b12e
     - detailed place
     - -108.9
     - -23.0
     - n/a
     - n/a
     - n/a
     - 53,817
     - -
   * - main 1
     - engine
     - b30b12e
     - clock tree, repaired
     - +0.13
     - 0.0
     - +15.0 (margin 15)
     - n/a
     - n/a
     - 53,817
     - -
   * - main 1
     - engine
     - b30b12e
     - global route (stopped)
     - -543.6
     - -176.9
     - n/a
     - 0 after 60 extra iterations
     - n/a
     - 53,817
     - -
   * - main 3
     - engine
     - 1a6cec0
     - detailed place
     - -69.3
     - -7.05
     - n/a
     - n/a
     - n/a
     - 53,817
     - -
   * - main 3
     - engine
     - 1a6cec0
     - global route, repaired
     - -0.53
     - -0.001
     - +15.0 (margin 15)
     - 0
     - n/a
     - 53,817
     - -
   * - main 2
     - top
     - 1a6cec0
     - detailed place
     - -74.4
     - -0.78
     - n/a
     - n/a
     - n/a
     - -
     - -
   * - fix
     - engine
     - 4ddc29f
     - route, signoff
     - +13.2
     - 0.0
     - +1.1 (FF)
     - 0
     - 0
     - 53,817
     - 7,828
   * - main
     - top
     - 4ddc29f
     - clock tree, repaired
     - -829 (reset input)
     - -1.65
     - -240
     - n/a
     - n/a
     - 49,880
     - -
   * - main
     - top
     - 4ddc29f
     - global route
     - -890
     - -363.5
     - -236, 1,886 endpoints
     - 0
     - n/a
     - 49,880
     - -
   * - main (pass 2)
     - engine
     - 03a8079
     - detailed place
     - -52.7
     - -3.84
     - n/a
     - n/a
     - n/a
     - 54,676
     - -
   * - main (pass 2)
     - engine
     - 03a8079
     - global route, repaired
     - -11.6
     - -0.016
     - 0 violations
     - 0
     - n/a
     - 54,676
     - -
   * - main (pass 2)
     - engine
     - 03a8079
     - route, signoff
     - -14.7
     - -0.050
     - +2.1 (FF)
     - 0
     - 0
     - 54,672
     - 7,887
   * - eco (pass 2)
     - engine
     - 03a8079
     - ECO on route, signoff
     - +9.7
     - 0.0
     - +13.5 (FF)
     - 0
     - 0
     - 54,672
     - 7,908
   * - main (pass 2)
     - top
     - 03a8079
     - detailed place
     - -56.7
     - -0.37
     - n/a
     - n/a
     - n/a
     - 49,315
     - -
   * - main (pass 2)
     - top
     - 03a8079
     - clock tree, repaired
     - -431 (reset input)
     - n/a
     - 16,450 hold buffers
     - n/a
     - n/a
     - 49,315
     - -
   * - main (pass 2)
     - top
     - 03a8079
     - global route
     - -477 (reset input)
     - -156.4
     - 770 violations
     - 0
     - n/a
     - 49,315
     - 13,729
   * - main (pass 2)
     - top
     - 03a8079
     - route, signoff
     - -487
     - -171.3
     - -108 (SS), -58 (FF)
     - 0
     - 0
     - 49,308
     - 9,110
   * - r3 (pass 3)
     - engine
     - 8bc679c
     - clock tree, repaired (stopped)
     - -207.5
     - -30.3
     - 4,370 hold buffers
     - n/a
     - n/a
     - 54,319
     - -
   * - ct2 (pass 3)
     - top
     - 03a8079
     - clock tree, repaired
     - -181 (reset input)
     - n/a
     - 9,816 hold buffers, none left
     - n/a
     - n/a
     - 49,315
     - -
   * - ct2 (pass 3)
     - top
     - 03a8079
     - global route
     - -365.6
     - -15.2
     - n/a
     - 0
     - n/a
     - 49,315
     - -
   * - ct2 (pass 3)
     - top
     - 03a8079
     - route, signoff
     - -410
     - -105.3
     - -58 (FF), 40 endpoints
     - 0
     - 0
     - 49,315
     - -
   * - main (pass 4)
     - engine
     - 7306283
     - finish (flow)
     - -5.69
     - -0.006
     - 0 violations
     - 0
     - 0
     - 53,467
     - -
   * - eco (pass 4)
     - engine
     - 7306283
     - sign-off, extracted
     - +11.6
     - 0
     - +8.5 ps (FF)
     - 0
     - 0
     - 53,467
     - 7,889
   * - tp
     - top
     - 7306283
     - detailed place (placed engine views)
     - -38.5
     - -0.19
     - n/a
     - n/a
     - n/a
     - 49,315
     - -
   * - t1
     - top
     - 7306283
     - detailed place
     - -17.1
     - -0.037
     - n/a
     - n/a
     - n/a
     - 49,308
     - -
   * - t1
     - top
     - 7306283
     - sign-off, extracted
     - -284.6
     - -87.1
     - -23.1 ps (FF)
     - 0
     - 0
     - 49,308
     - 8,722

   * - t2
     - top
     - 32e63d8
     - detailed place
     - 0 (worst +49.6)
     - 0
     - n/a
     - n/a
     - n/a
     - 49,577
     - -
   * - e2
     - engine
     - dc5d3f0
     - global route
     - 0 (worst +10.1)
     - 0
     - 4,224 hold buffers at the tree stage
     - 0
     - n/a
     - 53,474
     - -
   * - t4
     - top
     - 463c5d9 (RTL eea18af)
     - finish
     - -17.1
     - -0.030
     - -31.4 ps (flow, SRAM input)
     - 0
     - 0
     - 48,979
     - 8,374
   * - e3
     - engine
     - 93d7646 (RTL dc5d3f0)
     - finish
     - 0 (worst +6.1)
     - 0
     - 4,224 hold buffers at the tree stage
     - 0
     - 0
     - 53,474
     - 7,839
   * - t6
     - top
     - 93d7646 (placement of t4, RTL eea18af)
     - finish
     - -34.6
     - -0.218
     - -31.1 ps (flow, SRAM input)
     - 0
     - 0
     - 48,972
     - 8,303
   * - t6e
     - top
     - ECO of t6 (flow of 47c1202), engine e3's views
     - ECO, finish
     - -1.7
     - -0.002
     - -0.4 ps (flow, SRAM input)
     - 0
     - 0
     - 48,972
     - 8,354
   * - t6f
     - top
     - ECO of t6e (flow of 7f2c315), engine e3's views
     - ECO, stopped three times in detailed route (DRT-1231)
     - -
     - -
     - -
     - 0
     - -
     - -
     - -
   * - clean main
     - engine
     - 324774a, from a clean checkout (RTL dc5d3f0)
     - finish
     - +6.1 (sign-off)
     - 0
     - +2.4 ps (sign-off)
     - 0
     - 0
     - 53,474
     - 7,839
   * - clean eco
     - engine
     - ECO of clean main (324774a)
     - ECO, finish, sign-off PASS
     - +14.0 (sign-off)
     - 0
     - +14.3 ps (sign-off)
     - 0
     - 0
     - 53,474
     - 7,858
   * - clean main
     - top
     - 324774a, from a clean checkout
     - finish
     - -52.8 (sign-off -52.8)
     - -1.101
     - -25.0 ps FF (sign-off)
     - 0
     - 0
     - 49,366
     - -
   * - clean eco
     - top
     - ECO of clean main (61866c6, every net rerouted)
     - ECO, finish
     - -13.5 (sign-off -13.5)
     - -0.013
     - +4.7 ps FF (sign-off)
     - 0
     - 0
     - 49,366
     - -
   * - clean eco2
     - top
     - ECO of clean eco (5da9a13, incremental)
     - ECO, finish, whole sign-off FAIL (slack only)
     - -33.9 (sign-off -33.9)
     - -0.034
     - +5.9 ps FF (sign-off)
     - 0
     - 0
     - 49,366
     - 8,260
   * - clean eco3
     - top
     - ECO of clean eco2 (56e2445, incremental)
     - ECO, finish, whole sign-off PASS
     - +1.4 (sign-off +1.4)
     - 0
     - +9.2 ps FF (sign-off)
     - 0
     - 0
     - 49,366
     - 8,283
   * - rel main
     - engine
     - 8478c08, from a clean checkout
     - finish, whole sign-off PASS (no ECO round built)
     - +6.1 (sign-off)
     - 0
     - +2.4 ps (sign-off)
     - 0
     - 0
     - 53,474
     - 7,839
   * - rel main
     - top
     - 8478c08, from a clean checkout
     - finish, sign-off timing, clocks and electrical (FAIL)
     - -50.6 (sign-off)
     - -
     - -24.9 ps FF (sign-off)
     - 0
     - 0
     - 49,373
     - -
   * - rel eco
     - top
     - ECO of rel main (8478c08, every net rerouted)
     - ECO, finish, the same checks (FAIL: slack, slew)
     - -87.0 (sign-off)
     - -
     - +0.1 ps FF (sign-off)
     - 0
     - 0
     - 49,373
     - -
   * - rel eco2
     - top
     - ECO of rel eco (8478c08; retry rerouted every net)
     - ECO, finish, the same checks (FAIL: slack, slew)
     - -88.6 (sign-off)
     - -0.096
     - +4.7 ps FF (sign-off)
     - 0
     - 0
     - 49,373
     - -
   * - rel eco3
     - top
     - ECO of rel eco2 (8478c08, incremental)
     - ECO, finish, the same checks (FAIL: slack, slew)
     - -245.4 (sign-off)
     - -0.256
     - +6.1 ps FF (sign-off)
     - 0
     - 0
     - 49,373
     - -
   * - rel eco4
     - top
     - layer promotion of rel eco3 (bbc1b0d, every net rerouted)
     - promotion, finish, the same checks (FAIL: slack)
     - -9.6 (sign-off)
     - -0.022
     - +6.4 ps FF (sign-off)
     - 0
     - 0
     - 49,373
     - -
   * - rel eco5
     - top
     - ECO of rel eco4 (0ff0b82; retry rerouted every net)
     - ECO, finish, whole sign-off stopped after slack FAIL
     - -6.9 (sign-off)
     - -0.008
     - -
     - 0
     - 0
     - 49,373
     - -
   * - probe
     - top
     - da6fe8f, engine views from placement
     - global route
     - -215.1
     - -9.09
     - -99.9 ps
     - 0
     - n/a
     - 48,591
     - 9,411
   * - probeB
     - top
     - df6ecba (layers by resistance), engine views from placement
     - global route
     - -22.2
     - -0.24
     - -66.5 ps
     - 0
     - n/a
     - 48,591
     - 9,411
   * - twelfth main
     - engine
     - 187185a (engine inputs unchanged since), empty build folder
     - finish, sign-off timing, clocks and electrical (PASS)
     - +6.1 (sign-off)
     - 0
     - +2.4 ps FF (sign-off)
     - 0
     - 0
     - 53,474
     - -
   * - twelfth main
     - top
     - df6ecba, empty build folder
     - finish, sign-off timing, clocks and electrical (FAIL)
     - -5.1 (sign-off)
     - -0.010
     - -14.7 ps FF (sign-off)
     - 0
     - 0
     - 48,591
     - 8,238
   * - thirteenth eco
     - top
     - ee7fadb, empty build folder
     - ECO round eco, sign-off timing, clocks and electrical (FAIL: 2 slew pins, 2 clock pins)
     - +11.5 (sign-off)
     - 0
     - +0.7 ps FF (sign-off)
     - 0
     - 0
     - 48,591
     - 8,405
   * - fourteenth main
     - top
     - a91b92b, empty build folder, 14 threads
     - finish, sign-off timing, clocks and electrical (FAIL)
     - -5.1 (sign-off)
     - -0.010
     - -14.7 ps FF (sign-off)
     - 0
     - 0
     - 48,591
     - 8,238
   * - fourteenth eco
     - top
     - a91b92b, ECO with long nets split (dd52a25)
     - ECO round eco, whole sign-off (SIGNOFF PASS, 29 checks)
     - +3.4 (sign-off)
     - 0
     - +0.9 ps FF (sign-off)
     - 0
     - 0
     - 48,591
     - 8,438

The records:

- ``engine_timing.rst``: the engine from -354 ps to -45 ps at placement.
- ``top_first_place.rst``: the top's first placement and the FIFO read
  register.
- ``first_synthesis.rst``: cell counts of the first synthesis against the
  plan.
- ``verification.rst``: coverage and mutants at both levels.
- ``engine_route.rst``: the first routed engine, its sign-off, the SRAM
  clock fault and run fix.
- ``top_clock_tree.rst``: the top's trunk against the stock tree builder,
  and the hold misses behind its delay-buffer chains; the own spine, taps
  and balance of the second pass.
- ``second_pass.rst``: the engine with registers kept apart, its ECO, and
  the top on its own clock tree.
- ``third_pass.rst``: the engine with ``-nordff``, the top's clock gates
  moved to their registers, the bump map, and the top's ECO.
- ``fourth_pass.rst``: the engine's antenna table as logic and its
  sign-off (PASS), the top's scan chain ends, the repair on global-route
  parasitics, top runs tp and t1 and the top's sign-off.
- ``engine_clock_tree.rst``: the engine's tree rebalanced after the stock
  builder, judged at the tree stage.
- ``top_rtl_check.rst``: the four causes of the top's ``rtl`` miss.
- ``fifth_pass.rst``: reset distribution, front end in the north strip,
  the M8 grid, the top's hold margin and tree trials t2 to t5, top run t4
  and its sign-off.
- ``sixth_pass.rst``: the RTL in Icarus 12, clock gates sized by their
  registers, engine run e3 and its sign-off, top run t6 and its ECO.
- ``seventh_pass.rst``: top run t6f and the ECO's reroute of neighbours'
  nets, the reset synchronizers before the tree, and ``make signoff`` from
  a clean checkout (runs clean main and clean eco, in a build folder of
  their own).
- ``eighth_pass.rst``: the clean checkout's top ECO rounds (every net
  rerouted, then incremental), its first whole sign-off since t4, the
  engine's release run, and the views against flat timing at FF.
- ``ninth_pass.rst``: why the engine views read the engine's port paths
  better than flat timing, their correction, and the views-against-flat
  step of ``make views``.
- ``tenth_pass.rst``: the release 1.0.1 chain (runs rel main and after,
  in a build folder of their own).
- ``eleventh_pass.rst``: the chain's top rounds eco2 to eco6, the nets
  across the engine row and their promotion to M6/M7, and the engine's
  release run.
- ``twelfth_pass.rst``: the top's new layout after the router and tone
  FIFO changes, and its global route with layers by resistance (runs
  probe, probeB and twelfth main).
- ``thirteenth_pass.rst``: the top's new layout built again from an empty
  build folder, the layers of its slew nets, and its ECO rounds.
- ``fourteenth_pass.rst``: the top's new layout with long nets split in
  its ECO, at 14 threads; its first round signs off.
