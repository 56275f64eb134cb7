Release notes
=============

Version 1.0.1
-------------

Prepared, not released. It replaces version 1.0, which stays tagged as
``v1.0``.

What changes
~~~~~~~~~~~~

- Engine timing views (run records, ninth pass). Release 1.0's views read
  the engine's port paths up to 10 ps (hold at FF) and 86 ps (setup at SS)
  better than flat timing of both levels: the tool's model keeps only the
  late clock-to-output arrival, its check arcs carry no derate, and it times
  each input from an ideal edge. The views are now corrected for all three,
  carry the cells' slew limit on their inputs, and ``make views`` fails when
  a view reads any engine port path of the top more than 2 ps better than
  flat timing.
- Flat timing also checks slew and capacitance limits across the engines'
  edges. On release 1.0 it fails at SS on six pins inside ``u_engine3``
  (up to 371 ps against 320 ps), which the views had hidden.
- ECO rounds: a round whose source passes sign-off's timing and electrical
  checks is not built again (its folder links to the source), the engine
  has a second round, and the margins of the top's incremental rounds are
  10 ps for setup and 6 ps for hold (the reasons are in the Makefile).
- Benches: see the run records (verification) for the mutants and the
  capture model.
- ECO rounds of the top: a round may run another script
  (``ECO_SCRIPT``); the layer promotion round (``flow/eco_promote.tcl``)
  reroutes each net behind a pin over the slew limit on M6 and M7 and moves
  no cell; an incremental round may retry incrementally before it reroutes
  every net (``ECO_INCREMENTAL_TRIES``).
- Top RTL (run records, verification, PRB 0 in both sets). A subframe
  whose PRB 0 belongs to both sets was aborted twice and dropped, because
  the router used up the subframe start on the held first copy of that
  beat. The tone FIFO's output register now loads only an entry that the
  synchronized write pointer shows. The bench's run ``two_sets`` plays a
  new case with PRB 0 in both sets.
- The top's global route assigns the critical tenth of the nets to layers
  by their resistance (run records, twelfth pass), so the nets across the
  engine row go to M7, and the promotion round stands only when sign-off's
  electrical check fails.
- The top's promotion round is the second round, right after the first
  (run records, thirteenth pass): the first round's slew repair left the
  nets of two pins over the limit as they were, and the incremental rounds
  run the same repair. The promotion finds a register's pin under the
  escaped name that the database keeps.
- The top's ECO makes an ICGx4 of a smaller clock gate whose registers span
  more than 20 um (Floorplan, Clock trees).
- ``make signoff`` no longer writes a linked engine round's GDS again after
  its sign-off (the engine views and the floorplan check take such a round
  as it stands), and each level's flow runs take their own thread count
  (``NUM_CORES_<level>``).
- The top's ECO puts a buffer halfway along each net of up to three loads
  and 40 um or more that is still over the slew limit after its slew
  repair, and its first round keeps 12 ps of hold margin (Floorplan, Timing
  ECO).

How it is built
~~~~~~~~~~~~~~~

The top's RTL changed at da6fe8f, so the chain of the tenth and eleventh
passes below, which was built on the RTL before it, does not give the
release, and its databases were not kept. The release is built by ``make
signoff NUM_CORES=8 NUM_CORES_epd_top=14`` from an empty build folder
(run records, fourteenth pass, started 2026-12-27 at dd52a25 with the
engine alone at 8 threads, then at a91b92b): the engine's routed run
passed its whole sign-off (SIGNOFF PASS, 28 checks), and the top's first
ECO round passed its whole sign-off (SIGNOFF PASS, 29 checks; under
``--release`` 30), with the engine's whole sign-off run again after
5d47d0a on the GDS that the top contains. Rounds eco2 to eco6 of the top
and both engine rounds are links to their sources.

The chain of the tenth and eleventh passes was one ``make signoff
NUM_CORES=8`` in a fresh clone with an empty build folder, started
2026-12-25 23:11 UTC at 8478c08 and resumed by its stamps
on the same clone and build folder (run records, tenth and eleventh
passes). The engine's routed run passed sign-off's timing and electrical
checks, so no engine ECO round was built; its whole run gave SIGNOFF PASS
(27 checks, setup +6.1 ps at SS, hold +2.4 ps at FF), and its
``--release`` run SIGNOFF PASS (29 checks).

The top's rounds missed where the ECO could not reach: nets routed 200 um
across the engine row on M3, with no room for a buffer, kept pins up to
888 ps over the slew limit. The round list was changed twice, each time by
adding rounds after those built, whose recipe stays as it was: bbc1b0d adds
a round that reroutes such nets on M6/M7 (``flow/eco_promote.tcl``) and an
incremental round after it, 0ff0b82 has the promotion round carry the
engine latency file that the next round reads, 58d3bbd adds a round
whose reroute stays incremental for up to four tries, and 8cb462c leaves
buffer moves out of that round's setup repair.

Open
~~~~

- The new chain has not finished (run records, twelfth pass). The last
  chain on the earlier RTL stopped with round eco5 failing setup at SS by
  6.9 ps on two endpoints, and round eco6 in its fourth incremental
  reroute.
- Hold into ``u_engine1/rst_core_n`` read 3.1 ps better on the corrected
  views than flat timing on release 1.0's databases (bound 2 ps).
- The top's own hand-off views are still the tool's model alone.

Version 1.0
-----------

Released 2026-12-25 as the git tag ``v1.0``. The tagged commit holds the
records and documents of the release run. Its build inputs are those that
the release run was built from: the RTL as of 93d7646, the constraints as
of 2e0a10a and the flow as of 56e2445. The commits after 56e2445
change run records, documents, ``signoff/pending`` (emptied) and the
floorplan check's handling of ECO variants only.

How it was built
~~~~~~~~~~~~~~~~

``make signoff NUM_CORES=8`` in a clone with an empty build folder, resumed
across working sessions by its stamps (run records, seventh and eighth
passes). The engine was routed (run ``main``) and repaired by one ECO round
(``eco``); the top, built on that engine, was routed and repaired by three
ECO rounds (``eco``, ``eco2``, ``eco3``), each on sign-off's parasitics of
the round before.

Sign-off
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - level
     - run
     - verdict
   * - ``epd_engine``
     - engine round eco, ``signoff run`` with ``--record``, then with
       ``--release``
     - SIGNOFF PASS, 29 checks, both runs
   * - ``epd_top``
     - top round eco3 on engine round eco, ``signoff run`` with
       ``--record``, then with ``--release``
     - ``--record`` run: SIGNOFF PASS, 29 checks. ``--release`` run:
       SIGNOFF PASS, 30 checks (record 16 of 16)

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - engine (round eco)
     - top (round eco3)
   * - setup slack at SS, 1.1111 ns
     - 0
     - +14.0 ps
     - +1.4 ps
   * - hold slack, worst corner
     - 0
     - +14.3 ps (FF)
     - +9.2 ps (FF)
   * - register clock-pin slew at TT
     - 60 ps
     - 24.1 ps
     - 49.1 ps
   * - static IR drop, worst rail
     - 0.5% engine, 2.0% top
     - 0.179%
     - 1.385% (VSS)
   * - power on the workload test at TT
     -
     - 33.3 mW
     - 161.9 mW (engines and SRAMs 147.0 mW)
   * - die
     - frozen outlines
     - 129.6 x 192.24 um
     - 794.88 x 267.84 um
   * - synthesized cells
     -
     - 53,474
     - 49,366 (plus 4 engines)
   * - drc, lvs
     - clean
     - pass
     - pass

Project checks
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - check
     - result on the release run
   * - X check (``make xcheck``)
     - pass at both levels
   * - scan shift (``make scan-shift``)
     - engine: 4 chains, 5,772 flops; top: 20 chains, 32,568 flops with the
       engines' netlists: every chain passes
   * - flat timing of both levels (``make flat-timing``)
     - pass: SS setup +1.4 ps, hold +16.1 ps; FF hold +1.8 ps
   * - ``clk_core`` over both levels (``make clock-tree``)
     - pass: insertion 579.4 ps at SS, 402.7 ps at FF (goal 595 ps); skew
       75.0 ps at SS, 74.2 ps at FF (goal 100 ps)
   * - cell list (``make cells-report``)
     - pass on 16 netlists: 0 unapproved instances; SLVT 3.5% (engine) and
       0.4% (top) against 28%
   * - floorplan and scan plan (``make check-floorplan-LEVEL``, final
       databases)
     - engine: 18,372 items, 0 missed; top: 29,799 items, 0 missed

Hand-off views
~~~~~~~~~~~~~~

``make views`` collected 23 files for both levels (GDS, LEF abstract,
Liberty at SS, TT and FF, final netlist, SPEF per corner, SDC per mode, the
engine's clock latency) with a manifest of their checksums, the flow runs
and the commit. The top timed with the engine's views as integration would
read them gives setup +1.4 ps at SS and hold +9.2 ps at FF, the figures of
its sign-off. The views and the run's records are listed in the run
records (eighth pass) and described in the integration notes (section
Views).

Open items
~~~~~~~~~~

- The engines' FF views time hold on the engines' output words about 9 ps
  (10.3 ps at most) better than flat timing of both levels; the cause inside
  the views is not found. The top's last ECO round repaired hold with 11 ps
  of margin to cover it.
- The top bench leaves one FIFO mutant alive and the engine bench six, all
  within the bar; one engine mutant (the slot bit of the covariance SRAM
  address) cannot be seen at the ports.
- Known limits of the block are those of the integration notes (section
  Known limits): distributed EPDCCH only, at most eight PRB pairs.
