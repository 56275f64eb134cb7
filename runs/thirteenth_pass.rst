Thirteenth pass: the new top layout's ECO rounds
================================================

The twelfth pass routed the top on the new RTL (run twelfth main) and
left its first ECO round in detailed route. Its build folder was lost
with the machine, so this pass runs ``make signoff NUM_CORES=8`` again
from an empty build folder (``build`` a link to a folder of its own) at
ee7fadb, whose build inputs are those of df6ecba.

Engine
------

``make signoff-epd_engine NUM_CORES=8`` took the engine from synthesis to
its whole sign-off in two hours. The routed run came out as in the
twelfth pass (setup +6.1 ps at SS, hold +2.4 ps at FF on sign-off's
timing, clocks and electrical checks), so both ECO rounds are links to
it, and the whole run (``--record``) passed::

   SIGNOFF PASS epd_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It wrote the same figures into ``runs/signoff.csv`` as the twelfth pass
(the file did not change).

Top, routed run
---------------

The top's routed run repeats twelfth main at the same thread count: its
global route read, after the stage's repair, 0 slew and 0 capacitance
violations, ``worst slack max -10.63`` and ``worst slack min -11.47``, as
before.
Detailed route, the final report and sign-off's timing, clocks and
electrical checks (``build/signoff/epd_top-main``) also repeated twelfth
main figure for figure: setup -5.1 ps at SS on 3 endpoints, hold -14.7 ps
at FF on 25 endpoints (``s_tone_tuser[0]`` to ``u_capture``), 7 pins over
the slew limit at SS (worst 361 ps, ``u_router.tone_data[43]``) and 2
register clock pins over 60 ps at TT.

The layers of the slew nets, read from ``6_final.odb`` with a scratch
script that sums each net's wire segments per layer:

.. list-table::
   :header-rows: 1

   * - load pin
     - driver
     - loads
     - wire (um)
   * - ``u_router.tone_data[43]/D``
     - BUFx5 at (162.5, 232.5)
     - 1
     - M2 132.4, M3 6.0
   * - ``u_router.tone_data[32]/D``
     - BUFx5 at (156.5, 232.2)
     - 1
     - M2 135.1, M3 5.4
   * - ``u_router.tone_data[50]/D``
     - BUFx5 at (179.6, 232.2)
     - 2
     - M2 147.5, M3 2.9
   * - ``u_router.cfg_loading[60]/D``
     - BUFx3 at (349.9, 235.2)
     - 2
     - M4 139.5, M2 21.6, M3 11.2, M5 0.9

The tone registers' nets run 130 to 150 um along the engine row's top
edge on M2, the platform's most resistive routing layer (46 ohm/um),
about 6 kohm each. The layer assignment by resistance covers the tenth of
the nets with the least slack, and these nets are not among them.

Round eco
---------

Round eco repaired twelfth main on its sign-off parasitics with 15 ps of
setup and 10 ps of hold margin and rerouted every net (``6_0_eco.log``)::

   worst slack max -5.0882
   worst slack min -15.9608
   eco: clknet_4_11_0_clk_fe_regs driver moved 80 um to its 7 registers at 152.3 238.2
   eco: 1 clock leaf drivers moved, 0 clock leaves split
   eco: engine latency 250.6 ps at the tree, 250.6 ps in these views: 0 stages an engine pin
   [INFO RSZ-0034] Found 34 slew violations.
   [INFO RSZ-0038] Inserted 31 buffers in 34 nets.
   [INFO RSZ-0051] Resized 5 instances: 5 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0046] Found 2172 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2232 hold buffers.
   eco: 2263 instances added, 0 removed; 54942 nets rerouted (8895 on changed cells, 10089 more on their neighbours, 0 pins from earlier tries)

Detailed route of the round ended with 0 violations. Sign-off's timing,
clocks and electrical checks on it (``build/signoff/epd_top-eco``)::

   FAIL  electrical   7 of 13 items passed
         fail slew/func/SS: 2 pins over; worst u_router.tone_data[43]$_DFFE_PP_/D 0.3623 ns (at most 0.32), u_router.tone_data[32]$_DFFE_PP_/D 0.3441 ns (at most 0.32)
   PASS  parasitics   3 of 3 items passed
   PASS  slack        36 of 36 items passed
   FAIL  clocks       14 of 16 items passed
         fail slew/func/TT: 72.634 ps (at most 60), u_router.cfg_loading[4]$_DFFE_PP_/CLK; 2 of 9480 pins over
   figures: period_ns=1.1111 setup_slack_ns=0.011549 hold_slack_ns=0.000709

Setup and hold now pass at every corner (+11.5 ps and +0.7 ps at worst).
Five of the seven slew pins are repaired. The two left are
``u_router.tone_data[43]`` and ``[32]``: read from the round's
``6_final.odb`` their nets have the same driver and the same wiring as in
the routed run (M2 132.4 and 135.1 um), so the slew repair, which found 34
nets over the limit and buffered 31, left them alone. It reads sign-off's
parasitics to find a miss but times its own buffering on estimated wires
(EST-0027), on which these nets pass. The incremental rounds run the same
repair, so they would leave these nets too.

The two clock pins are both loads of one clock gate,
``_84414__clone_1``: an ICGx1 that the tree stage split off from an ICGx4
of 14 registers, with 2 registers 20 um on either side of it (41.7 um
half perimeter, the net 40.5 um on M6). The tree stage sizes a gate by the
number of its registers only. Over all 110 gates of the round (a scratch
script on its ``6_final.odb``), the other seven ICGx1 span under 3 um,
the ten ICGx2 up to 18.8 um and the ICGx4 up to 66.7 um, and none of
their pins is over the limit. The ECO's clock step
(``flow/epd_top/eco_pre.tcl``) moves leaf buffers and splits wide leaves,
but does not look at gates.

Changes for the rounds after eco
--------------------------------

- The promotion round (``flow/eco_promote.tcl``) is now the second round
  of the top, right after eco, and rounds eco3 to eco6 are incremental
  (the Makefile gives the reasons). It stays a link to its source when
  that passes the electrical check.
- The promotion looked the report's pins up by the names as sign-off
  writes them (``u_router.tone_data[43]$_DFFE_PP_/D``), which the database
  keeps with escaped brackets; its first start on round eco stopped on
  FLW-0974 (no net on that pin). It now tries the escaped spelling too,
  and on round eco's database finds both nets (``net13456``,
  ``net13433``; a scratch copy of the lookup).
- The ECO's clock step makes an ICGx4 of a smaller gate whose registers
  span more than 20 um. On round eco's database, a scratch copy of the
  step upsized exactly one gate::

     eco: clock gate _84414__clone_1 (ICGx1_ASAP7_75t_L, 2 registers over 41.7 um) becomes ICGx4_ASAP7_75t_L

  The promotion round moves no cell, so the first round to run it is
  eco3.

The chain was stopped at the start of round eco2 (built with the old list
as an incremental round) and started again with these changes; round
eco2 (promotion) then promoted the two nets::

   eco promote: net13456, place13457 (162.9, 232.6) to u_router.tone_data\[43\]$_DFFE_PP_ (30.6, 232.6), on M6 and M7
   eco promote: net13433, place13434 (156.9, 232.3) to u_router.tone_data\[32\]$_DFFE_PP_ (21.6, 232.1), on M6 and M7
   eco promote: 2 nets from 2 pins over the slew limit
   eco promote: 54936 more nets rerouted on their guides (ECO_REROUTE_ALL)

Its detailed route was in its second iteration (19,949 violations after
the first, as round eco had at that point) when these records landed;
its sign-off and the rounds after it are still to run.

CI (``.ci/run`` in a fresh clone of 5cf23f3 with an empty HOME,
``NUM_CORES=4``, beside the chain) passed (``CI_RC=0``).
