Tenth pass: the release 1.0.1 chain
===================================

Release 1.0.1 is built by one ``make signoff NUM_CORES=8`` in a fresh clone
of 8478c08 with an empty build folder (runs rel main, rel eco and so on,
in a build folder of their own). The chain started at 23:11 UTC on
2026-12-25 and resumes across working sessions on the same commit by its
stamps.

Engine
------

The engine's routed run (rel main) came out as release 1.0's clean main,
as the flow is deterministic at a fixed thread count: setup +6.1 ps at SS
and hold +2.4 ps at FF by sign-off's timing, 53,474 cells. Sign-off's
timing and electrical checks passed on it, so neither of the engine's ECO
rounds was built (``epd_engine: main passes parasitics,slack,clocks,electrical,
so round eco is main``, and eco2 is eco). The whole run on it::

   SIGNOFF PASS epd_engine: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Release 1.0 had repaired this database anyway (round eco, hold +14.3 ps),
which left more room for flat timing. Alone, the engine's worst hold
endpoints at FF are SRAM data pins (``chan_sram.macro/wd_in[116]`` at
+2.4 ps, three more under 7 ps), whose paths flat timing of release 1.0 read
exactly as the engine alone (+14.34 ps on ``gen_tone_sram[0]`` in both), and
its worst register endpoint is at +8.5 ps. Whether flat timing reads the
engine's register paths worse than the engine alone was not measured; the
own checks at the end of the chain will show it.

The views of this run were written by ``flow/engine_views.tcl`` at the three
corners (767 arcs corrected over 248 pins at each); the engine's clock
latency is unchanged (mean 250.6 ps, 231.6 to 269.3 ps at SS).

Top
---

The top (rel main) was synthesized and placed on these views. Its global
route read setup -213.6 ps and hold -79.9 ps on placement-style
parasitics, against -208.3 ps and -71.4 ps in release 1.0's clean main, the
same picture as then. Detailed routing ended with 0 violations. Sign-off's
timing, clock and electrical checks on rel main (the source of round eco,
``build/signoff/epd_top-main``):

.. list-table::
   :header-rows: 1

   * - figure
     - rel main
     - release 1.0 clean main
   * - setup at SS
     - -50.6 ps, 537 endpoints
     - -52.8 ps
   * - hold at FF
     - -24.9 ps, 215 endpoints
     - -25.0 ps
   * - slew at SS
     - 11 pins over, worst ``wire15307/A`` 424 ps
     - not recorded here
   * - clocks
     - pass
     - 4 ``clk_fe`` pins over 60 ps at TT

Round eco (every net rerouted) then moved two ``clk_fe`` leaf drivers to
their registers (38 and 62 um), inserted 28 slew buffers and 2,397 hold
buffers, and rerouted 56,251 nets. Sign-off's checks on it
(``build/signoff/epd_top-eco``): hold and clocks pass at every corner;
setup -87.0 ps at SS on 2 endpoints (the flow's final report: -90.8 ps),
both from ``scan_in[2]`` to the start of a chain in ``u_router``; slew over
the limit on 2 pins, ``wire15360/A`` (634 ps at SS) and ``wire15307/A``.
The first is on that same path: a BUFx4f repeater drives 42 fF of wire
into ``wire15360``, whose delay is then 338 ps. Round eco2 (10 ps setup and
6 ps hold margin) inserted 18 slew buffers and 2 hold buffers; its
incremental reroute stopped on one pin without access point (DRT-1231),
and its retry rerouted every net. That route ended with 0 violations; the
round's report and GDS were being written at the end of this working
session.

The views' comparison (``make views-vs-flat``) was also run on rel main,
against sign-off's netlists and parasitics of both levels, ahead of the
chain's own step. Setup at SS is within 0.9 ps on all 952 engine port
paths, and hold at FF within the bound on 951; ``u_engine1/rst_core_n``
reads 3.2 ps better on the views (135.3 ps against 132.1 ps flat), as on
release 1.0's databases (ninth pass). The chain's own step on the
signed-off round is therefore expected to fail on that port.

The rounds after eco, the whole sign-off, the own checks and the views
follow in the next working session.
