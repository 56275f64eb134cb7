Integration notes
=================

Tourcoing-EPD is delivered as one hard macro, ``epd_top``, of 794.88 x
267.84 um in ASAP7, with its four engines (``epd_engine``, 129.6 x 192.24 um)
already placed inside. It takes the demodulator's tone stream in the
``clk_fe`` domain (245.76 MHz) and hands decoded DCIs and status records to
the modem in the ``clk_core`` domain (900 MHz). The macro routes its signals
on M1 to M7 and its power mesh on M8 and M9, whose straps are its supply
pins.

Both levels pass sign-off from an empty build folder (run records,
fourteenth pass): the engine as its routed run (round eco2, a link to
it), the top as its ECO round eco (round eco6, a link to it). Every figure
below names the run that made it.

Pins
----

Signal pins sit on routing tracks at the die edge, spread evenly over the
span given. Coordinates are in um from the macro's lower left
corner.

.. list-table:: ``epd_top`` signal pins
   :header-rows: 1

   * - pins
     - edge
     - layer
     - span
   * - ``clk_core``, ``rst_core_n``
     - south
     - M5
     - x = 2.16 to 6.16 (southwest corner)
   * - ``clk_fe``, ``rst_fe_n``, ``s_tone_tdata[127:0]``, ``s_tone_tlast``,
       ``s_tone_tuser[1:0]``, ``s_tone_tvalid``
     - west
     - M4
     - y = 228.96 to 265.68, beside the north strip
   * - ``m_dci_data[127:0]``, ``m_dci_ready``, ``m_dci_valid``
     - east
     - M4
     - y = 171.36 to 265.68, above the SRAM column
   * - ``scan_in``, ``scan_out`` of chains 4 + 4k to 7 + 4k (engine k)
     - south
     - M5
     - x = 10.16 + 141.6 k to 42.16 + 141.6 k, under engine k
   * - ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - south
     - M5
     - x = 568.56 to 608.56, under the east end

The tone stream, ``clk_fe`` and ``rst_fe_n`` stand beside the north strip
from top run t4 on. The earlier routed runs t1 and t1e had them beside the
south strip (y = 2.16 to 36.72 um).

The engine's own pins matter only to a tool that reads its views. Its data
pins (``tone_*``, ``cfg_*``, ``llr_*``) are on the north edge on M5, and
``clk_core`` (at the middle), ``rst_core_n``, ``scan_en``, ``scan_in`` and
``scan_out`` on the south edge on M5.

Clocks
------

``clk_core`` enters at the southwest corner, where the top's trunk starts.
The trunk runs east along the south strip and feeds the four engine clock
pins and the east end's tree. ``clk_fe`` enters on the west edge with the
tone stream. The two clocks are asynchronous, and both must run whenever
either reset is low.

Every port budget of the macro counts from the mean clock arrival at its
registers (the timing-constraints document, section Port budgets). The
modem's flops that face the macro should therefore see their clock at about
the same time as the macro's registers, and the modem's clock controller
balances its tree against the insertion delay below. The specification (section Floorplan and clocking)
sets the goal at 595 ps at SS at most for every ``clk_core`` register of
both levels, within a 100 ps window.

.. list-table:: ``clk_core`` insertion delay
   :header-rows: 1

   * - measured from the ``clk_core`` port to
     - SS
     - FF
     - run
   * - every register and SRAM clock pin of both levels (31,915),
       earliest to latest
     - 497.8 to 586.3 ps
     - 322.0 to 365.2 ps
     - project clock-tree check, fourteenth pass, top round eco on engine
       round eco2

The window of 100 ps holds at both corners (88.5 ps at SS, 43.1 ps at FF)
and the latest register stands 8.7 ps inside the 595 ps goal at SS.

.. list-table:: Port budgets (the timing-constraints document, section Port budgets)
   :header-rows: 1

   * - port
     - clock
     - budget outside the macro
   * - ``s_tone_*``
     - ``clk_fe``
     - data valid at most 1,800 ps after the clock edge, hold 0
   * - ``m_dci_ready``
     - ``clk_core``
     - valid at most 450 ps after the clock edge, hold 0
   * - ``m_dci_data``, ``m_dci_valid``
     - ``clk_core``
     - the receiver may take up to 500 ps before the next edge, hold 0
   * - ``rst_core_n``, ``rst_fe_n``
     - asynchronous
     - none. Both feed synchronizers only.

Resets
------

Both resets are asynchronous and active low. Each is synchronized in its own
domain and then used as a synchronous reset, so both clocks must run while a
reset is low. At power-up both are asserted, each for at least 50 ns.
The front-end document (section Minimum reset length) derives that figure.

.. list-table:: Reset behaviour (the interface document, section Resets)
   :header-rows: 1

   * -
     - ``rst_core_n``
     - ``rst_fe_n``
   * - minimum low time
     - 50 ns
     - 50 ns
   * - synchronizer
     - 3 ``clk_core`` stages and a distribution stage, 2 ``clk_fe`` stages
       into the front end
     - 2 ``clk_fe`` stages
   * - takes effect
     - ``m_dci_valid`` is low from the sixth ``clk_core`` edge after the fall
     - the last beat taken is the one on the first ``clk_fe`` edge after the
       fall (the second if the synchronizer resolves late)
   * - ends
     - the core domain runs by the sixth ``clk_core`` edge after the rise
     - the front end takes beats from the fourth ``clk_fe`` edge after the
       rise (the fifth if late)
   * - clears
     - core domain, engines, tone FIFO and every count. Subframes in flight
       are lost without a record.
     - the front end only. Configuration and counts are kept, and the cut
       packet is dropped (configuration) or aborts its subframe (tones).

The demodulator must keep ``s_tone_tvalid`` low for four ``clk_fe`` cycles
after either reset rises. A beat sent in the first three of them is ignored,
and so is the rest of its packet up to its last beat or the first cycle with
``s_tone_tvalid`` low. Beats after such a cycle start a new packet.

Tone stream
-----------

The port is AXI4-Stream without TREADY: the macro takes every beat on which
``s_tone_tvalid`` is high and never stalls the source. The demodulator must
keep to the following (the interface document, section Tone stream, and the
specification, section Rates and budgets):

- One tone packet per OFDM symbol (normal cyclic prefix), every subcarrier in
  ascending order, 12 x N_RB beats, ending with ``s_tone_tlast``. A subframe
  is 14 packets, and ``s_tone_tuser[1]`` is 1 on every beat of symbol 0 only.
- ``s_tone_tuser[0]`` marks a configuration packet and holds over the whole
  packet. ``s_tone_tvalid`` may drop between and inside packets.
- Successive subframes start at least 40 us apart (1 ms in service). A
  subframe that finds both LLR buffers busy is dropped whole and counted in
  ``dropped``, without a status record.
- The subframe configuration (type 1, eight beats) for subframe n + 1 can be
  sent at any time during subframe n. It takes effect at the next first
  symbol, and the last complete one before it wins.
- A start-symbol update (type 2, one beat) applies to the subframe whose
  tones are arriving, and must come before the first beat of its symbol 13.
- A subframe before any configuration is received but not decoded, and
  reports ``bad_config``, so a subframe configuration must be sent before the
  first subframe after a reset.

A packet of the wrong length or a missing symbol aborts the subframe, which
then reports only its status record with ``aborted``.

DCI port
--------

``m_dci_data`` (128 bits) carries one record per transfer, and a record is
transferred in each cycle in which ``m_dci_valid`` and ``m_dci_ready`` are
both high. While ``m_dci_valid`` is high and ``m_dci_ready`` is low,
``m_dci_data`` holds. A subframe's DCI records come in candidate order and
its status record comes last, and subframes report in the order they
started. The record formats are in the interface document (section DCI
port).

With ``m_dci_ready`` low the output queue fills and decoding then stops, so
no record is lost. For subframes that start at least 40 us apart, while
``m_dci_ready`` is high in at least three of every four cycles, every
candidate is due within 40 us of the subframe's last tone. The top bench's
workload run measured 26.7 us (sign-off, top run t1).

Power and bumps
---------------

The macro has one supply, VDD and VSS. Its M9 straps are 1.6 um wide and
run over the whole core height (y = 2.16 to 265.68 um), VSS at
x = 13.86 + 25 n and VDD at x = 26.36 + 25 n. The modem's bumps must sit on
these straps, at most 50 um apart on each rail. The drop analysis assumes the
map below (the floorplan document, section Bump map), with a 16 um pad on
each bump.

.. list-table:: Assumed bumps
   :header-rows: 1

   * - rail
     - x (um)
     - y (um)
     - bumps
   * - VDD
     - 26.36 + 50 i, i = 0 to 15
     - 24.2 + 50 j, j = 0 to 4
     - 80
   * - VSS
     - 13.86 + 50 i, i = 0 to 15
     - 49.2 + 50 j, j = 0 to 4
     - 80

The specification (section Power and IR drop) allows a static drop of 2.5%
per rail, 0.5% inside the engine and 2.0% from the bumps to the engine's M6
pins. The figures below are estimates: the SRAM Liberty is typical only, and
at the top each engine is loaded with the total power of its own sign-off
run.

.. list-table:: Power and static IR drop at TT (0.7 V)
   :header-rows: 1

   * - figure
     - value
     - run
   * - total power on the workload test
     - 161.4 mW, about 231 mA per rail
     - sign-off, fourteenth pass, top round eco
   * - of which macros (engines and SRAMs)
     - 147.0 mW
     - as above
   * - one engine
     - 33.3 mW
     - sign-off, fourteenth pass, engine round eco2
   * - drop inside the engine, VDD and VSS
     - 0.179% (budget 0.5%)
     - as above
   * - drop at the top, VDD
     - 1.343% (budget 2.0%), at ``u_engine3``
     - sign-off, fourteenth pass, top round eco
   * - drop at the top, VSS
     - 1.385% (budget 2.0%), at ``u_engine3``
     - as above

Views
-----

``make views`` collects the hand-off views of both levels in
``build/views/<level>/`` and writes ``build/views/manifest.txt``, which gives
each file's kind, size and SHA-256, the flow runs and the git commit, and
fails when a view is missing or when sign-off's last run of a level was not
of the runs named. The views of the fourteenth pass come from engine
round eco2 and top round eco6 (a link to eco), both signed off: 23 files,
manifest PASS (run records, fourteenth pass). Read as integration would
read them (OpenSTA: the top's netlist, SPEF and functional SDC and the
engine's Liberty model, all from the views, with the kit's cell and SRAM
Liberty), release 1.0's views gave the figures of that top's sign-off
(setup +1.4 ps at SS, hold +9.2 ps at FF); that read-back was not run on
the fourteenth pass's views. The kit has one
set of extraction rules, which sign-off takes for every corner, so a
level's three SPEF files are the same extraction.

.. list-table:: Hand-off views of each level
   :header-rows: 1

   * - view
     - file
     - corners or modes
   * - layout
     - ``<level>.gds``
     -
   * - abstract
     - ``<level>.lef``
     -
   * - timing model
     - ``<level>_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - SS (0.63 V, 100 C), TT (0.7 V, 25 C), FF (0.77 V, 0 C)
   * - netlist
     - ``<level>.v``, the signed-off final netlist
     -
   * - parasitics
     - ``<level>_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - SS, TT, FF
   * - constraints
     - ``<level>_func.sdc``, ``<level>_shift.sdc``
     - functional, scan shift (``scan_en`` = 1, both clocks at 10 ns)
   * - engine clock latency
     - ``epd_engine_clock_latency.txt``
     - SS

Each Liberty model is written from the routed database and its parasitics in
a session of its own corner, from an SDC without the port driving cell. Its
SRAM paths rest on the typical-only SRAM Liberty, with the 10% SRAM derate of
the constraints, so the SS and FF models are estimates on those paths.

The engine's models are corrected in that session for what the tool's model
leaves out (run records, ninth pass), so that a top timed on them reads no
port path more than 2 ps better than flat timing of both levels:

- Setup and hold arcs are tables over the data pin's transition (5 to
  320 ps), and they include the constraints' 5% derates on the engine's own
  clock and data paths. The top's derates reach only the clock-to-output
  arcs, as for any cell.
- Each output has a late clock-to-output arc, timed at each load, and an
  early one (``min_delay_flag``, ``sdf_cond : "early"``) for hold. Both are
  without derates, which the top applies.
- Each input carries the cells' slew limit of 320 ps and a capacitance range
  whose low end is the engine's pin loads alone.

``make views`` ends with that comparison (``make views-vs-flat``), for setup
at SS and hold at FF over every engine port path of the top, and fails on a
view more than 2 ps better than flat. On the fourteenth pass it fails on
two of 952 paths: hold at FF into ``u_engine0/rst_core_n`` and
``u_engine1/rst_core_n`` reads 3.4 ps better on the views than flat, with
over 130 ps of slack (run records, fourteenth pass; cause not found). The
top's own models are still the
tool's model alone: their clock-to-output arcs carry the late arrival only
and their check arcs no derate, so they read hold on the block's outputs
and both checks on its inputs better than the block's own timing. A modem
should time the block from its netlist and parasitics until they are
corrected the same way.

Known limits
------------

- Only distributed EPDCCH sets, in normal subframes with the normal cyclic
  prefix, are decoded. Localized sets are outside the block.
- The enabled sets may hold at most eight PRB pairs together. A configuration
  with more, such as the standard's two-set case of 4 and 8 pairs, is
  rejected, and its subframes report the status flag ``too_many_pairs``
  without decoding.
- At most 32 candidates in all, four RNTIs and two payload sizes per
  subframe. The rule that doubles the aggregation levels when few resource
  elements are available is applied by the host.
- The sets must not cover the PBCH and synchronization signals of subframes
  0 and 5, which the block does not exclude.
