Floorplan
=========

Both levels are built with OpenROAD-flow-scripts on ASAP7. Each level has its
own settings in ``flow/<level>/config.mk`` on top of ``flow/common.mk``, a
floorplan script (``flow/<level>/floorplan.tcl``) that places the macros, the
pin-face keep-outs and the pins, and a power grid script
(``flow/<level>/pdn.tcl``). The scripts find the macros by master name and the
pins by name pattern, so they follow the RTL without edits.
``scripts/check_floorplan.py`` holds every placed level to the numbers below
(``make check-floorplan``).

All coordinates are in microns from the die's lower left corner. Every core
edge and macro corner sits on a 2.16 um step, the common multiple of the row
height (0.27 um) and the M4 and M5 track pitch (0.048 um). That keeps the
SRAM pins on M4 tracks and the engines' pins on the top's M5 tracks.

Engine
------

The engine is placed four times by the top, so its outline is fixed by its
own area. Starting utilization counts standard cells, taps and macros over
the core, measured on the floorplan database after the scan flops are in.

.. list-table:: Engine outline
   :header-rows: 1

   * - item
     - area (um2)
   * - standard cells, synthesis with scan flops
     - 6,987
   * - taps
     - 91
   * - three fakeram_256x128 (16.72 x 84)
     - 4,213
   * - one fakeram7_64x256 (33.25 x 46.8)
     - 1,556
   * - total
     - 12,847

At 54% this needs 23,790 um2. A 1.5:1 core of that area is 125.9 x 188.9 um,
which we round to the 2.16 um step as 125.28 x 187.92 um (23,543 um2,
exactly 1.5:1). The placed run measured 54.6% at the floorplan and 57.4%
after placement repair. A 2.16 um margin on every side gives the die,
129.6 x 192.24 um, which is the engine's outline at the top. The outline
follows the synthesized area until RTL freeze, so these figures move with the
RTL. The check fails once the floorplan drifts more than two points from 54%.

The four SRAMs stand unrotated and flush with the core edges, so that no
short rows are left between a macro and an edge. All their pins sit on one M4
face. Two 84 um SRAMs do not fit on one 188 um edge together with the
covariance SRAM, so the plan splits them over three edges.

.. list-table:: Engine SRAMs
   :header-rows: 1

   * - SRAM
     - orientation
     - lower left
     - pins face
     - channel in front of the pins
   * - tone SRAM 0
     - MY
     - 2.16, 106.08 (northwest corner)
     - east
     - 91.8 um, to tone SRAM 1
   * - covariance SRAM
     - MY
     - 2.16, 57.12 (below tone SRAM 0)
     - east
     - 75.3 um, to the channel SRAM
   * - tone SRAM 1
     - R0
     - 110.72, 106.08 (northeast corner)
     - west
     - 91.8 um, to tone SRAM 0
   * - channel SRAM
     - R0
     - 110.72, 2.16 (southeast corner)
     - west
     - 75.3 um, to the covariance SRAM

The covariance SRAM stands 2.16 um below tone SRAM 0. The gap keeps the
supply pins of the two macros apart and holds no rows, since the 2 um row
halo of each macro covers it. In the first plan the channel SRAM stood in the
middle of the south edge, 21 um in front of the covariance SRAM's 512 data
pins. Global routing then had to take nets around both macros, at four to
five times their length, and the engine that had met setup after its clock
tree missed by 543 ps at global route (runs/engine_timing.rst). With the
channel SRAM in the southeast corner every pin face looks into the open
middle of the engine.

Every SRAM has a soft placement blockage 4.32 um deep along its pin face.
Global placement keeps logic out of it, while buffers and hold cells placed
later by repair can still stand next to the pins. The check requires at least
4 um of keep-out and at least 10 um of free channel in front of every pin
face.

Pins are on M5 and spread evenly on tracks. The 238 data pins (``tone_``,
``cfg_``, ``llr_``) take the whole north edge in that order, facing the
top's north strip. ``clk_core`` enters at the middle of the south edge, which
shortens the engine's clock trunk, and ``rst_core_n`` and the 9 scan pins take
the south edge west of it, facing the top's south strip.

Top
---

The engines form a row from the west core edge with 12 um channels between
them, all in R0. The row is as tall as an engine, 192.24 um, and an engine
owns M1 to M6 over its outline. Horizontal top-level wiring therefore runs in
the strips of rows north and south of the row, and the channels carry only
vertical wiring and the power grid. The rows in the channels are cut before
the taps go in, so the channels hold no cell.

.. list-table:: Top outline
   :header-rows: 1

   * - item
     - area (um2)
   * - four engines at their full outline (129.6 x 192.24)
     - 99,657
   * - three fakeram_256x64 (16.72 x 42)
     - 2,107
   * - standard cells, synthesis with scan flops
     - 7,409
   * - taps
     - 259
   * - total
     - 109,432

At 52% this needs 210,450 um2. A 3:1 core of that area is 792.6 x 264.2 um,
rounded to 790.56 x 263.52 um (52.5% measured at the floorplan). The row takes
4 x 129.6 + 3 x 12 = 554.4 um of the width, which leaves 236 um for the east
end. The height beside the row is split on the 2.16 um step into a 34.56 um
south strip and a 36.72 um north strip, more than the 28 um first planned,
because the 3:1 outline and the 52% target fix the height. With a 2.16 um
margin the die is 794.88 x 267.84 um.

.. list-table:: Top macros
   :header-rows: 1

   * - macro
     - orientation
     - lower left
   * - ``u_engine0`` to ``u_engine3``
     - R0
     - x = 2.16 + 141.6 k, y = 36.72
   * - traceback store
     - R0
     - 776.0, 36.72
   * - LLR buffer 0
     - R0
     - 776.0, 80.88
   * - LLR buffer 1
     - R0
     - 776.0, 125.04

The three SRAMs stand against the east core edge above the south strip,
2.16 um apart, with their pins on the west face toward the gather and Viterbi
logic. Each has the same 4.32 um soft keep-out as in the engine. In the first
placed run the router settled in the north strip above engines 1 to 3, next
to the engines' tone pins, and the decoder beside the SRAM column.

.. list-table:: Top pins
   :header-rows: 1

   * - ports
     - edge
     - layer
     - stretch
   * - ``clk_fe``, ``rst_fe_n``, ``s_tone_*``
     - west
     - M4
     - beside the north strip, y = 228.96 to 265.68
   * - ``clk_core``, ``rst_core_n``
     - south
     - M5
     - southwest corner, x = 2.16 to 6.16
   * - ``scan_in`` and ``scan_out`` 4 + 4k to 7 + 4k
     - south
     - M5
     - under engine k, 8 to 40 um from its west edge
   * - ``scan_en``, ``scan_in`` and ``scan_out`` 0 to 3
     - south
     - M5
     - east end, 40 um from the last channel
   * - ``m_dci_*``
     - east
     - M4
     - above the SRAM column, y = 171.36 to 265.68

Power grid
----------

Both levels use VDD and VSS only. Standard-cell rows get M1 and M2 rails on
every row (0.018 um wide, 0.54 um pitch), dropped to M5 straps (0.12 um wide,
2.7 um pitch per pair) and M6 straps (0.288 um wide, 5.4 um pitch). Over an
SRAM the M5 straps drop onto the macro's own M4 supply pins.

In the engine the M6 straps are the block's supply pins, so the top feeds the
engine over its whole area. A static analysis of the first placed engine
(28.3 mW at an activity of 0.2, fed at the M6 pins) gave a worst drop of
0.24%, against the engine's share of 0.5%. That figure is an estimate, since
the SRAM views are typical only and the activity is not yet the workload's.

The top adds three layers. M7 straps (0.544 um wide, 10.8 um pitch) run over
the whole core, engines included, and connect to the engines' M6 pins and to
the top's own M6 straps. M8 and M9 form the mesh (1.6 um wide, one VDD and
one VSS strap every 25 um). The M9 straps are the top's supply pins.
``add_pdn_connect`` uses a cut pitch of 0.078 um between M6 and M7 and
0.114 um between M8 and M9, because pdngen's default via arrays break the
deck's V6 and V8 spacing.

Bump map
--------

The modem's bumps sit on the M9 straps, at most 50 um apart on each rail.
VSS straps have their centres at x = 13.86 + 25 n and VDD straps at
x = 26.36 + 25 n, and run over the whole core height (y = 2.16 to 265.68).
We assume a bump on every other strap of each rail, with the two rails
staggered by 25 um in y, and a 16 um pad on each bump. The nearest pads of
opposite rails are then 28 um apart.

.. list-table:: Assumed bumps
   :header-rows: 1

   * - rail
     - x (um)
     - y (um)
     - count
   * - VDD
     - 26.36 + 50 i, i = 0 to 15
     - 24.2 + 50 j, j = 0 to 4
     - 80
   * - VSS
     - 13.86 + 50 i, i = 0 to 15
     - 49.2 + 50 j, j = 0 to 4
     - 80

For the drop analysis each bump is modelled as points along its M9 strap
across the 16 um pad (y +- 8 um), because a single point per bump reads about
twice the drop.

The VSS columns start at the first VSS strap, 13.86 um from the west edge,
so that both rails have sixteen columns. An earlier map started them at
38.86 um: its last column stood 56 um from the east edge, and top run main
read 2.72% of VSS drop at the LLR buffer SRAM on the east edge (784, 102),
45 um from the nearest VSS bump (runs: second pass).

Clock trees
-----------

The engine's tree is the stock builder's, with BUFx12 buffers and clock
wires estimated on M5 (``set_wire_rc -clock -layer M5``). Its four SRAM clock
pins leave the net before the tree and join the nearest leaf of the register
tree afterwards, on a leaf that buffers alone connect to ``clk_core``, so
that no SRAM waits on a clock gate.

The top builds ``clk_core`` in three parts (``flow/epd_top/clock_tree.tcl``).

* Before the tree, the engine and SRAM clock pins leave the net. A spine of
  BUFx16f starts at the southwest pin and runs east along the south strip,
  150 um a stage, 14 um above the core edge. A riser climbs the middle channel
  (between the second and third engines, a single unbuffered wire, since the
  channels hold no rows) to a spine along the north strip that runs both ways,
  and two risers climb the east end, one 45 um and one 160 um east of the
  last channel.
* The clock pins left on the net are sorted into taps: the registers of each
  50 um of a strip or each 37.5 x 33 um tile of the east end share a tap at
  their centroid, and each clock gate gets a tap beside it. A gate is sized
  by the registers it clocks: more than 8 an ICGx4, 5 to 8 an ICGx2, fewer
  keep the ICGx1 of synthesis. On run t4's routed layout, fifteen ICGx1 gates
  of 9 to 16 registers (sized only above 16 then) gave 207 register clock
  pins 65 to 169 ps of slew at TT against the 60 ps limit. The top's ECO
  (``flow/epd_top/eco_pre.tcl``) makes an ICGx4 of any smaller gate whose
  registers span more than 20 um (half perimeter with the gate): a gate
  split off with 2 registers 41.7 um apart stayed an ICGx1 and gave their
  clock pins 72.6 ps at TT (run records, thirteenth pass). Each tap hangs on
  the nearest spine stage, and each engine pin on a tap 4 um below it. The
  tree builder then clocks each register tap and ``clk_fe``
  (``CTS_ARGS`` with ``-clk_nets``, written by the hook). Gated nets are not
  given to the builder, which put three or four H-tree levels under a gate
  of 128 registers in run t1 (706 ps, the latest group). After the tree each
  gated net with more than 16 loads gets one level of BUFx12 leaves, one for
  each cluster of at most 16 registers. A ``clk_fe`` leaf of the builder
  whose registers spread over more than 50 um (half perimeter) is cut along
  x into groups of at most 25 um, each behind a BUFx4 of its own: two such
  leaves of run t4 (BUFx12s with 5 and 7 registers over 90 and 120 um) gave
  6 clock pins 69 to 74 ps at TT.
* Before the tree, the first stage of each port's reset synchronizer
  (``u_reset_core``, ``u_reset_fe``) and the port's input buffer move beside
  the port (``flow/epd_top/reset_sync.tcl``), so that the path that
  ``set_max_delay -ignore_clock_latency`` bounds is short and the tree clocks
  the register where it stands. Up to run t6 the ECO made that move after the
  tree, and the moved register came 0.1 ps over the insertion limit at SS
  (run t6e); the ECO now moves only a first stage more than 10 um from its
  place.
* After the tree, every group of registers (a register tap, a clock
  gate, or an engine, counted as its pin's arrival plus the engine's own
  insertion delay from ``epd_engine_clock_latency.txt`` beside its views) is
  timed at SS, and each group earlier than the latest by more than 12 ps is
  padded with BUFx4 stages at its input until it reaches it. Each group's
  padding is one chain shared by all its registers, so neighbours in a group
  see the same padding.

The latest group sets the insertion delay. The root is the ``clk_core`` pin
at the southwest corner, and the trunk runs east from it along the south
strip. The engines' taps and the east end's two risers hang on this south
spine, and the north strip takes the clock from the riser in the middle
channel. The tree stage estimates the top's clock wires on M7, because the
router takes the spine and the taps' long nets to M6 and M7. From the
``clk_core`` port to every register and SRAM clock pin of both levels the
insertion is 579.4 ps at SS and 402.7 ps at FF, against the 595 ps of the
specification, and the skew is 75.0 ps at SS and 74.2 ps at FF (project
clock-tree check, ``make clock-tree-SS`` and ``-FF``, on the clean
checkout's top round eco3 on its engine round eco).

Timing ECO
----------

``make eco-LEVEL FLOW_VARIANT=new ECO_FROM=routed`` (``flow/eco.tcl``)
repairs a routed run on sign-off's extracted parasitics: slew and
capacitance first, then setup with a margin of ``ECO_SETUP_MARGIN`` and hold
with ``ECO_HOLD_MARGIN`` (the top's first round takes 15 ps and 12 ps: at
10 ps and 5 ps run t6e's sign-off still read -1.7 ps of setup and -0.2 ps
of hold, and at 15 ps and 10 ps the thirteenth pass's round eco read
+0.7 ps of hold), re-places only the new and changed cells, and reroutes
incrementally. The slew repair reads sign-off's parasitics to find a miss
but times its own buffering on estimated wires, on which a long net on one
resistive layer passes (EST-0027). So a net that is still over the limit
after it, with at most ``ECO_SPLIT_MAX_LOADS`` loads and its farthest load
``ECO_SPLIT_MIN_LENGTH`` um or more from the driver, gets a buffer
(``ECO_SPLIT_BUFFER``) halfway between the driver and that load; the top
sets three loads, 40 um and a BUFx4, and the engine sets none. The
nets rerouted are those of every new, resized or moved cell and, besides,
those of each unchanged cell that abuts one in its row or in the rows just
above and below (within 0.3 um, clock nets aside): the router stopped with
DRT-1231, a pin without access point, on flops of run t6f whose wiring it
had kept, with hold buffers beside them in the row and then right above or
below them. Should
it stop so all the same, the pins go to a retry list and the ECO starts
again from its source in a new session, now rerouting every signal and
clock net on its kept global-route guides (``ECO_REROUTE_ALL``). A second
route in the same session, on the half-routed database, diverged in run
t6f (14,565 violations after its first pass, against 2,756). The top's
incremental reroute stopped on a new pin in each try (three in t6f, two in
the clean checkout's first round), so the top's first round reroutes every
net from the start (``ECO_REROUTE_ALL_epd_top = 1``): 56,115 nets, 0
violations in about 50 minutes, after which the flow's final setup figure
equalled sign-off's.

A level may take several rounds (``ECO_ROUNDS_<level>`` in the Makefile),
each on sign-off's parasitics of the one before. The top's second round
(``eco2``, ``flow/eco_promote.tcl``) moves no cell: it reroutes each
two-pin net behind a pin that sign-off's electrical check reads over the
slew limit on M6 and M7, and every other net on its kept guides; it is a
link to its source when that check passes. The rounds after it
(``eco3`` to ``eco6``) repair what is left with 10 ps of setup margin and
6 ps of hold margin, the latter for the paths out of the engines that flat
timing reads about 5 ps worse than the engine views, and reroute only the
nets near their few changes.

Clock leaves are also mended ahead of the repair (``flow/epd_top/eco_pre.tcl``):
a leaf driver more than 30 um from its nearest register moves to its
registers' centre, and a leaf spanning more than 60 um splits its farther
half onto a second buffer of the same kind; a dummy load that the tree
builder hung on a leaf does not count as a register or a tree level.

Engine views and runs
---------------------

The top places each engine as a block described by an abstract LEF (M1 to M6
blocked over the outline, pins and M6 supply pins) and one Liberty view per
corner (``epd_engine_slow.lib``, ``_typical.lib``, ``_fast.lib``). Each
view is written in a session of its own, from the engine's SDC with every
``set_driving_cell`` removed, because ``write_timing_model`` would otherwise
add the port driver's delay to every arc. ``ABSTRACT_STAGE`` picks the
engine database the views come from: the routed one (``6_final``) for the
hand-off, the placed one in CI. The top's
synthesis also takes the engine as its slow Liberty cell.

.. list-table:: Make targets
   :header-rows: 1

   * - target
     - result
   * - ``cells``
     - ``build/cells/dont_use.txt``
   * - ``synth-LEVEL``, ``floorplan-LEVEL``, ``place-LEVEL``, ``cts-LEVEL``,
       ``grt-LEVEL``, ``route-LEVEL``, ``finish-LEVEL``
     - the ORFS stage of one level, restarted from the first stage whose
       inputs changed
   * - ``restart-floorplan-LEVEL``
     - clears the floorplan and placement, needed after an outline change
   * - ``abstract-epd_engine``
     - the engine's LEF and Liberty views
   * - ``check-floorplan-LEVEL``
     - ``scripts/check_floorplan.py`` on the placed level
   * - ``early-LEVEL``
     - ``signoff run --early`` on the placed engine or the top's netlist
   * - ``image-LEVEL``
     - ``runs/LEVEL_place.png``
   * - ``ci``
     - the checks run on every landing
