Seventh pass: the ECO's reroute, the clean-checkout chain
=========================================================

Runs of this pass answer the open items of the sixth: top run t6f, which
had not ended, the reset synchronizer that the ECO moved after the tree,
and ``make signoff`` from a clean checkout, which had never run.

Engine run e3's sign-off folder
-------------------------------

A dry run of the new sign-off chain (``make -n signoff-epd_engine``) ran
its ``signoff run`` line for real, since the recipe calls ``$(MAKE)``, on
the old engine run ``main``, and emptied ``build/signoff/epd_engine``,
which held run e3's sign-off. It was stopped and e3 signed off again
(``signoff run signoff/epd_engine.toml -D variant=e3 -j 4``): SIGNOFF PASS,
29 checks passed (record among them: its figures lie within 2% of those
that the sixth pass recorded), setup +6.1 ps, hold +2.4 ps, 33.33 mW.

Run t6f: second ECO round, stopped
----------------------------------

Started again at the start of this pass with the same command (15 ps of
setup margin, 10 ps of hold margin, on t6e's sign-off parasitics). The
first try was lost to an edit of ``flow/eco.tcl`` while it ran: OpenROAD
reads its script as it goes, and stopped on a misplaced brace. The
second try repeated the sixth pass's repair exactly (13 gates sized up,
3 slew buffers, 1,414 hold buffers, 3,690 nets rerouted) and stopped in
the same place: DRT-1231 on ``u_collector.g_engine[3].queue[2][60]``
(``SI``) and ``u_collector.g_engine[1].queue[3][28]`` (``D``) in the third
pass of the detailed route, after 2,756 and 402 violations at the end of the
first two. The ECO of the sixth pass then rerouted the two nets and routed
again in the same session, on the half-routed database: 14,565 violations
after the first pass (against 2,756) and 20,779 ten percent into the
second. It was stopped as not converging, and since it held 28 GB beside
the clean-checkout chain's engine route, which waited for it.

The ECO changed in two ways (``flow/eco.tcl``):

* Besides the nets of each new, resized or moved cell, it reroutes those
  of every unchanged cell that abuts one in its row, clock nets aside. On
  engine run e3 (repair only, stopped before the route) this took the
  rerouted nets from 899 to 1,857 for 255 hold buffers.
* A DRT-1231 stop writes the pins to a retry list and ends the session;
  ``make eco-LEVEL`` then starts the ECO again from its source, which
  repeats the same edits, and reroutes those pins' nets too (up to four
  tries). The list's reading and its failures were tried by hand: a pin
  that names no net stops the ECO (FLW-985), and a second stop on the same
  pins too (FLW-984).

Run t6f, third start: the new ECO
---------------------------------

``EPD_TREE_ENGINE_LATENCY_PS=250.6 make eco-epd_top FLOW_VARIANT=t6f
ECO_FROM=t6e ENGINE_VARIANT=e3 NUM_CORES=8`` (the margins now from the
top's configuration), once the clean chain's engine ECO had ended:

.. list-table::
   :header-rows: 1

   * - try
     - nets rerouted
     - detailed route
   * - 1
     - 6,773 (3,690 on changed cells, 3,083 on their neighbours)
     - 7,556 and 593 violations after the first two passes, then DRT-1231
       on ``u_collector.g_engine[3].queue[2][60]`` (``SI``)
   * - 2
     - 6,774 (that pin's net too)
     - 7,556 and 594, then DRT-1231 on ``u_tone_fifo.entries[3][70]``
       (``D``)
   * - 3
     - 6,775
     - stopped by hand at its start

The neighbours' nets did not keep the router from stopping: each try met a
new pin on a kept net in its third pass, about 35 minutes in. The ECO's
placement, repeated and saved (repair only, as run t6p), shows why: both
flops have hold buffers abutting them in the row above or below
(``hold18423`` right above ``queue[2][60]``, ``hold19946`` right below
``entries[3][70]``), which the rule of the same row did not reach, while the
sixth pass's second pin, ``queue[3][28]``, with ``hold20330`` beside it in
its row, did not stop these tries. The neighbours now include the rows just
above and below; on the saved placement both flops are then among their
buffers' neighbours. This rule has not yet been through a detailed route. Try 3 was
stopped because the guard that keeps two detailed routes from running
together had held the clean chain's top route for 32 minutes; t6f has no
result.

Reset synchronizers before the tree
-----------------------------------

The 0.1 ps over the insertion limit of run t6e sat at the core reset's
first synchronizer stage, which the ECO had moved beside its pin after the
tree. The tree stage now makes that move before the tree is built
(``flow/epd_top/reset_sync.tcl``, from ``cts_pre.tcl``), and the ECO moves
only a stage more than 10 um from its place. On run t6's placed database:
both stages and their input buffers moved (``rst_core_n`` at 5.2, 4.2 um;
``rst_fe_n`` at 4.2, 229.4 um), legalized with at most 2 um of
displacement; a second call found both in place.

Sign-off chain
--------------

``make signoff`` now resumes: a stamp under ``build/stamps`` holds the
checksum of the database that each sign-off run read, and a step is
skipped only while that database is unchanged. The routed variant is timed
only (``--only parasitics,slack,clocks,electrical``, in
``build/signoff/LEVEL-main``), which gives the ECO its parasitics in a
fraction of a whole run; the ECO variant's whole run writes its figures
with ``--record``. The top's ECO takes 15 ps of setup and 10 ps of hold
margin (``ECO_SETUP_MARGIN``, ``ECO_HOLD_MARGIN`` in its configuration).

Views
-----

``make views FLOW_VARIANT=t6e ENGINE_VARIANT=e3`` built every view of both
levels (23 files, the top's three Liberty models one session a corner) and
its manifest then failed, as it should: ``build/signoff/epd_top/report.json
is missing``, since t6e's sign-off was stopped before it wrote one. The
three SPEF files of a level are one extraction: the kit has one set of
extraction rules, and sign-off takes it for every corner.

Cell-list report
----------------

``make cells-report CELLS_RUNS_epd_engine=e3 CELLS_RUNS_epd_top="t6 t6e"``
(``runs/cell_list_e3_t6e.txt``): ten netlists, from synthesis to sign-off's
export, all pass; no unapproved instance; SLVT 3.5% in the routed engine and
0.3% in the routed top.

``make signoff`` from a clean checkout
--------------------------------------

A clone of the repository in a folder of its own, with an empty build
folder, ``make signoff NUM_CORES=8``. The chain was started at 6f33827 and
restarted three times as the sign-off chain was corrected: at 54a1900 (the
routed variant timed only), and at 324774a (the stamp test; a missing stamp
had skipped the routed run's timing, so the ECO found no parasitics and
stopped). Between 6f33827 and 324774a only the Makefile's sign-off and ECO
targets, ``flow/eco.tcl``, the top's flow scripts and documents changed; the
engine's stages up to its final report read none of them, each restart
resumed from the stage that had ended, and the engine's ECO and everything
after ran at 324774a.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - engine ``main``, synthesis to final report
     - netlist and placed database equal to engine run e3's byte for byte;
       tree stage 4,224 hold buffers; detailed route 0 violations, 329,568 um
       and 599,794 vias, as e3 (70 minutes, 21.4 GB; 14 of them paused
       while top run t6f routed)
   * - ``signoff run --only parasitics,slack,clocks,electrical`` of ``main``
     - SIGNOFF PARTIAL, 4 passed: setup +6.1 ps, hold +2.4 ps, as e3
   * - engine ECO ``eco`` (15 ps setup and hold margin, the flow's)
     - 255 hold buffers, 1,856 nets rerouted (899 on changed cells, 957 on
       their neighbours); detailed route 0 violations
   * - ``signoff run`` of ``eco`` with ``--record``
     - SIGNOFF PASS, 27 checks passed; setup +14.0 ps, hold +14.3 ps, power
       33.35 mW, cell area 7,858.4 um2. ``lock`` was not applicable: the
       clone had no copy of the locked limits beside it (it has since, for
       the top)
   * - top ``main``, synthesis to final report
     - new netlist of the committed RTL; both reset synchronizers moved
       beside their pins before the tree; tree stage: 660 padding stages
       (68 taken back), 2,945 hold buffers (t6: 3,257), setup +25.0 ps on
       estimates after repair; global route: setup -208.3 ps on its
       estimates (t6: -204.6); detailed route 0 violations (88.6 minutes of
       which about 36 paused beside t6f, 28.8 GB); final report setup
       -52.8 ps (TNS -1.10 ns), hold -27.2 ps
   * - ``signoff run --only parasitics,slack,clocks,electrical`` of top
       ``main``
     - setup -52.8 ps at SS (80 endpoints, 1.10 ns in all; worst
       ``u_collector.state[0]`` to ``u_collector.sram_wdata[4]``), hold
       -25.0 ps at FF (210 endpoints; collector SRAM write data into the LLR
       buffer) and -13.8 ps at TT (18, tone inputs into ``u_capture``);
       4 pins over the slew limit at SS (worst 362.5 ps); 4 register clock
       pins at 60.3 ps at TT against 60 (``clk_fe``, at
       ``u_tone_fifo.write_gray[1]``); port skew and the tree pass
   * - top ECO ``eco``
     - started at the end of this pass, with the neighbours of the rows
       above and below: one clock leaf split (64 um), 17 slew buffers, 84
       gates resized for setup (repair's worst +15.9 ps), 2,352 hold
       buffers, 15,097 nets rerouted (6,117 on changed cells, 8,980 on
       their neighbours); in detailed route at landing, no result here

CI
--

``.ci/run`` in a fresh clone of 7748168's successor (the README and run
table commit), with Icarus 12 first on ``PATH``, an empty ``HOME`` and
``NUM_CORES=4``: exit 0 in about 35 minutes (lock not applicable in a
clone without the locked limits beside it).
