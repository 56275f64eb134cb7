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
