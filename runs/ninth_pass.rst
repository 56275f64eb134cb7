Ninth pass: engine views against flat timing
============================================

Release 1.0's engine views timed hold on the engines' output words about
9 ps better than flat timing. This pass measured why, corrected the views at
the cause, and made the comparison a step of ``make views``. Every figure
below was read on release 1.0's signed-off databases (engine round eco, top
round eco3 of the clean checkout, sign-off's netlists and parasitics), with
OpenSTA 3.1.0 for the top and flat sessions and OpenROAD 26Q2 for the engine.

What the views carried
----------------------

We first followed the lead on derates. At the top, the early cell derate
does apply to the engine's arcs. The same path to
``u_collector.g_engine[3].capture_word[45]`` at FF, with the constraints'
derates and then with ``unset_timing_derate``::

   with derates:    206.96  385.29 v u_engine3/llr_data[45] (epd_engine)
   without:         217.85  405.56 v u_engine3/llr_data[45] (epd_engine)

So the top takes 5% off the view's arc, as flat timing does inside the
engine. The views themselves carry no derate: in one engine session,
``write_timing_model`` wrote the same Liberty file with the SDC's derates
and after ``unset_timing_derate`` (the tool sets derates aside while it
writes a model). The gap is elsewhere.

It is in which arrival the model keeps. ``write_timing_model`` gives a
clock-to-output arc the late arrival only. At FF the engine alone reached
``llr_data[45]`` at::

   report_arrival: (clk_core ^) r 207.74:240.70 f 207.43:240.35   (with derates)
   early minus late arrival without derates: rise -10.55 ps, fall -10.56 ps

The early and late arrivals differ by 10.5 ps even without derates, because
OpenSTA's early analysis takes the low end of each pin's capacitance range
(``rise_capacitance_range (1.10659, 1.39171)`` on a BUFx12 input at FF) and
the faster slews that follow. The top's hold check therefore started from an
arrival about 10 ps late, and the 5% early derate on it left the 9 to 10 ps
seen in the eighth pass.

The same comparison on every engine port (``scripts/views_vs_flat.tcl``, see
below) found two more gaps on the engine's inputs:

- The check arcs are constants measured without derates, and the top's cell
  derates do not touch check arcs. The derates move the engine's own clock
  and data paths behind each input by 10 ps at FF and 17 ps at SS.
- The model times each input from an ideal edge, since the views' SDC has no
  driving cell. The top drives some engine inputs over long wires: on
  ``u_engine3/tone_data[10]`` the top's INVx2 left a 370 ps edge at the
  engine's first cell at SS, whose delay then grew by about 70 ps.

That last pin also broke the cells' 320 ps slew limit inside the engine,
which sign-off's top run could not see because the view's input pins had no
limit. Flat timing with a slew check (``scripts/flat_timing.tcl``, now part
of its verdict) on release 1.0::

   u_engine3/hold21795/A                 320.00  370.83  -50.83 (VIOLATED)
   ... 6 pins, all behind u_engine3/tone_data inputs
   FLAT func SS  max slew violations 6  max capacitance violations 0
   FLAT TIMING FAIL func SS

Correction
----------

``flow/engine_views.tcl`` writes the model and, in the same session of one
corner, measures what the model leaves out. ``scripts/view_corrections.py``
then rewrites the model:

- Each setup and hold arc becomes a table over the data pin's transition
  (5 to 320 ps), moved at each slew by the plain slack from an ideal edge
  minus the derated slack at that slew.
- Each clock-to-output arc gets an early twin (``min_delay_flag``, and a
  ``sdf_cond`` so that OpenSTA keeps both arcs instead of dropping one as a
  duplicate). The early arc is the model's table moved by the early minus
  the late arrival. Without the distinct ``sdf_cond`` the second arc was
  dropped and hold did not move.
- The late arc is timed at each load point (1.44 to 92.16 fF) instead of
  being derived from the output driver's table, since the engine's own wire
  to the port then kept the delay of the SDC's 10 fF; its slew is the
  driver's. Timing the early arc the same way read hold up to 10.5 ps
  better than flat on long output nets (a lumped load slows the driver more than
  the top's resistive wire does), so the early arc keeps the model's form.
- Each input gets the cells' slew limit (``max_transition : 320``) and a
  capacitance range whose low end is the engine's pin loads without its wire.

Views against flat timing
-------------------------

``make views`` ends with ``make views-vs-flat``: the top timed on the
engines' views and flat (``scripts/views_vs_flat.tcl``, SS and FF, four
sessions), and ``scripts/views_vs_flat.py``, which fails when a view reads
setup at SS or hold at FF more than 2 ps better than flat on any engine port
path. The slack of a port is the worst over the top's leaf pins next to it
(an output's loads; an input's own pin on the views, its loads inside the
engine when flat). Paths from and to the top's ports are cut in both
sessions, because their budgets count from the mean register arrival, which
the flat session takes over the engines' registers too (5 ps on ``scan_in``
paths).

.. list-table:: Views minus flat slack, ps, over 952 engine port paths (release 1.0 databases)
   :header-rows: 1

   * - views
     - setup SS median
     - setup SS worst
     - hold FF median
     - hold FF worst
     - ports over 2 ps
   * - release 1.0
     - 25.3
     - 86.4 (``u_engine3/tone_data[10]``)
     - 7.3
     - 11.8 (``u_engine1/rst_core_n``)
     - 839 setup, 846 hold
   * - corrected
     - -0.9
     - 1.0 (``u_engine2/llr_addr[4]``)
     - -0.6
     - 3.1 (``u_engine1/rst_core_n``)
     - 0 setup, 1 hold

The step fails on release 1.0's views, as it should. On the corrected views
one port is still over the bound: hold into ``u_engine1/rst_core_n`` reads
3.1 ps better than flat (falling input: 146.7 ps on the views, 143.5 ps
flat). The data reaches the pin within 1 ps of flat timing, so the gap is in
the capture clock. The views time the engine's clock tree from an ideal edge
at its pin, while flat timing drives the engine's first clock buffer from
the top's tap through the engine's own wire: that buffer's delay with its
wire reads 48.3 ps flat against about 40 ps from an ideal edge, and the
view's lumped clock pin makes up only part of it (the tap's output is
2.4 ps later and its wire 2.7 ps). The capture clock inside the engine is
thus a few ps later in flat timing, which costs hold on inputs and helps
hold on outputs. The other three engines' reset inputs are within the
bound.

We also tried tables over the clock pin's transition (5 to 80 ps), since the
views time the engine's clock tree from an ideal edge and flat timing from
the top's tap. It made the views worse: setup at SS read 4.5 ps better than
flat at the median (661 ports over the bound) and hold at FF 2.4 ps at
worst. At the top, the view's clock pin is one lumped capacitance, and the
tap's edge there (15.8 ps at FF) is about twice the edge that flat timing
gives the engine's first clock buffer (8.1 ps), so the tables were read at
too slow a clock edge. The views keep the ideal clock edge.

Not run in this pass: the corrected views on a rebuilt top (the whole chain
of release 1.0.1 rebuilds it), and the same corrections for the top's own
views, which are still the tool's model alone.

The project's checks of this pass were each seen to fail:
``views_vs_flat.py`` on release 1.0's views (above), ``flat_timing.tcl`` on
release 1.0 at SS (the six slew pins), and ``view_corrections.py`` on a
corrections file with a malformed output line (``unparsed line``) and on one
with an output missing (``clock-to-output arc without measured arrivals``).
A session that stops leaves its output file missing or empty, which
``views_vs_flat.py`` reports as a failure.
