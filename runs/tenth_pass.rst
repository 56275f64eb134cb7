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
same picture as then, which detailed routing and extraction cleared. Detailed routing was under way at the end of
this working session; the rounds, the whole sign-off, the own checks and
the views follow in the next.
