# Tourcoing-EPD

Tourcoing-EPD is the EPDCCH blind decoder of one LTE-Advanced downlink
carrier, with interference-rejection combining. It takes the tones of four
receive antennas on a 128-bit AXI4-Stream, estimates the DMRS channels of
ports 107 to 110, whitens tones and channels with the Cholesky factor of
each PRB pair's residual covariance, combines them into QPSK LLRs, and
blind-decodes every candidate of the search space with a 64-state
tail-biting Viterbi decoder and an RNTI-masked CRC. Decoded DCIs and one
status record per subframe leave on a 128-bit valid/ready port. It is built
in ASAP7 on an approved cell list for 900 MHz at SS, as a top (`epd_top`)
with four copies of a hardened engine (`epd_engine`) and 19 SRAMs.

**Status: the engine is signed off; the top is not.** The engine (run eco
of the fourth pass: rebuilt from synthesis, routed, repaired by the
scripted ECO) passes its whole `signoff run`: SIGNOFF PASS, 27 checks. The
top (run t1) is placed, given its own clock tree, routed on the views of
engine run main and finished with the layout and views of engine run eco;
its whole `signoff run` is listed below, with its misses in
`signoff/pending`: setup, hold, slew, clock-pin slew, IR drop and `rtl`.
The RTL is frozen at 4c248b5, with two assertion-only changes and one
change of form (the engine's antenna table) since.

![Routed top: four engines in a row, the east end and its three SRAMs](runs/epd_top_route.png)

![Routed engine: tone SRAMs in the north corners, covariance SRAM on the west edge, channel SRAM in the southeast corner](runs/epd_engine_route.png)

## Targets and results

Figures name the run that gave them; runs are recorded in `runs/` and
listed in `runs/README.rst`. Engine figures come from run eco of the
fourth pass (engine run main of RTL 7306283, then `make eco-epd_engine
FLOW_VARIANT=eco ECO_FROM=main`) and its `signoff run`. The top's come from
run t1 (placement, clock tree and routing on the views of engine run main,
final stage and GDS on those of engine run eco) and its `signoff run`
(`runs/fourth_pass.rst`).

| target | limit | measured | run |
|---|---|---|---|
| engine, full `signoff run` | SIGNOFF PASS | SIGNOFF PASS, 27 checks (`rtl` now matches every register) | engine run eco |
| clk_core setup, engine | 0 at SS, 1.1111 ns | +11.6 ps (signoff, extracted; -5.7 ps before the ECO) | engine runs eco, main |
| hold, engine | 0 at every corner | +8.5 ps at FF (signoff) | engine run eco |
| unapproved cells after the ECO | 0 | 0 of 65,901 instances, SLVT 9.1% | `scripts/cell_list.py report`, engine run eco |
| engine DRC, LVS, routing | clean | pass (deck on 52 of 260 windows; LVS by metal trace, no ASAP7 deck) | engine run eco |
| engine power | estimate | 33.3 mW at TT on the engine workload (estimate, typical-only SRAM Liberty) | engine run eco |
| engine IR drop | 0.5% | 0.147% over its M6 supply pins (estimate, SRAM power as stated) | engine run eco |
| engine clock | skew and insertion within both levels' budget | 79.8 ps skew, 291.4 ps latency at SS, 54.6 ps clock slew | engine run eco |
| engine placed timing | about 5% of the period | -44.3 ps (4.0%), TNS -3.53 ns | engine run main |
| engine gate simulation | all runs | 24 of 24 | engine run eco |
| engine scan chains | shift through every chain | 4 chains, 5,772 of 5,772 flops, pass | `make scan-shift-epd_engine`, engine run eco |
| top, full `signoff run` | SIGNOFF PASS | SIGNOFF FAIL, 23 checks pass (drc, lvs, routing, equiv, gatesim, bench, mutants, coverage, crossings, power, sdc, constrained among them); ir failed (VSS 2.199%) and levels failed only on its stale pending row (removed since); rtl, slack, clocks, electrical open as listed in `signoff/pending` | top run t1, engine run eco |
| top placed timing | about 5% of the period | -17.1 ps (1.5%), TNS -37 ps; `clk_fe` met | top run t1 |
| clk_core setup, top | 0 at SS | -284.6 ps, 639 endpoints, 87.1 ns (run ct2: -410 ps, 709 endpoints) | top run t1 |
| hold, top | 0 at every corner | -23.1 ps at FF over 95 endpoints, -2.8 ps at SS on one (run ct2: -58 ps at FF) | top run t1 |
| top slew | 320 ps | 127 pins over at SS, worst 1.014 ns (run ct2: 233, 1.21 ns) | top run t1 |
| register clock-pin slew | 60 ps at TT | 80 pins over, worst 152.5 ps (run ct2: 38) | top run t1 |
| clk_core insertion, both levels | 595 ps | 693.1 ps at SS: not met (run ct2 687.7 ps); FF not run | `make clock-tree-SS`, top run t1 |
| clk_core skew, both levels | 100 ps | 108.5 ps at SS: not met (run ct2 129.8 ps) | `make clock-tree-SS`, top run t1 |
| top IR drop | 2.0% | VSS 2.199% at engine 3, VDD passes: not met | top run t1 |
| top scan chains | shift through every chain | run ct2: 20 of 20 chains, 32,561 flops, pass; run t1 (new chain ends): stopped by a 30-minute time-out before it reported, unchecked | `scripts/scan_shift.py` |
| candidate reporting latency | 40 us | 26.7 us (worst search space, N_RB = 100) | top bench, top run t1's sign-off |
| engine slot, two pairs | 1,846 cycles (N_RB = 6) | 1,548 cycles | engine bench |
| factorization | 48 cycles | 34 cycles, asserted on every factorization | engine bench |
| coverage | 90% lines and branches | engine 100% / 100%, top 99.96% / 99.45% | CI, runs/verification.rst |
| mutants | 85% all, 70% control | engine 86.7% / 90.0% (run eco); top passes | signoff runs of engine eco and top t1 |
| unapproved cells | 0 | 0 in both synthesized netlists and in the routed engine of run eco | `scripts/cell_list.py report` |
| SLVT share | 28% per level | 0% after synthesis; 9.1% in the routed engine of run eco | `scripts/cell_list.py report` |
| engine starting utilization | 54% | 54% at the floorplan | `make check-floorplan` |
| top starting utilization | 52% | 53% after placement (run t1) | flow report |
| channels between engines | at most 12 um, plain | 12.0 um, rows removed | `make check-floorplan` |
| engine size | 56,000 cells (limit) | 53,467 synthesized cells | engine run eco |
| top own logic | 16,000 cells planned | 49,308 synthesized instances with the engines as boxes (R10) | top run t1 |

## RTL freeze

The RTL is frozen at 4c248b5. The changes of the first pass each answered a report
line: the lane operand select and the borrowed-operand mux (placed engine,
-277 ps on `lanes.gen_lane[0].lane.b_from_g` into the multiplier, b30b12e)
and the tone FIFO's abort marker (bench run `reset_fe_phases`, 12 of 28
phases lost a cut packet, 4c248b5). A later change needs a report line, a
review finding or a failing test; the known candidates are the registers
that synthesis merges (`signoff/pending`) and the L word that the engine
writes and never reads.

Since the freeze one change went in, at 8bc679c, for a report line of the
top's `signoff run` (gatesim: "Assertion failed in ...lane.lent_while_launching"
at 1000 ps in every gate simulation): the engine's two assertions now start
after the first flush, since the engines run as RTL from random start states
there. The flag they use feeds nothing else, so the netlists of the routed
runs are unchanged by it. A second change of the same kind followed for
the report line "epd_engine_chol.sv:553: Assertion failed in
epd_top_tb.dut.u_u_engine3.chol" (top run ct2, gate simulation of the final
netlist from seed 3, at 2,000 ps): the factorization-time assertion also
waits for the first flush. With it the engine's design, bench and gate
simulation pass (`--only`, engine run eco2) and the top's gate simulation
passes 24 of 24 (`--only gatesim`, top run ct2).

One functional-form change followed, for the report line of the engine's
`rtl` check ("546 of 5778 registers' next states differ from the RTL", 23
RTL registers without a partner): the covariance unit's `antennas()` table
is written as logic instead of a case table (7306283). Yosys had made the
table a ROM and taken the antenna-pick registers into its read ports. The
function is the same; the engine's design, bench, coverage and mutants pass
on it, and engine run eco of the fourth pass, built on it, matches every
register and signs off (`runs/fourth_pass.rst`).

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, engine, front end, gather, decoder, constraints, floorplan, checks, design review |
| `rtl/` | SystemVerilog of both levels; `rtl/sim/` holds our own models of the SRAM macros |
| `model/` | bit-exact Python model of the whole chain |
| `tests/` | `gen_cases.py` and the generated cases, model tests, X check |
| `tb/` | engine and top testbenches |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS configurations, floorplan, power grid and scan scripts |
| `scripts/` | cell list, floorplan check, scan shift, flat timing, clock tree |
| `signoff/` | sign-off configurations and locked limits |
| `runs/` | run table, run records and layout pictures |

## Tools

The project needs OpenROAD-flow-scripts with its ASAP7 platform
(`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus
Verilog, Python 3 with NumPy, and the machine's `signoff` command, which is
the project's sign-off. Only `SIGNOFF PASS` from it counts as signed off.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` at both
levels, the X check, the cell-list reports, the engine flow through
placement with the floorplan check, and `signoff run --early` at both
levels. CI takes the engine's views from its placed database; the hand-off
takes them from the routed one.

`make signoff` rebuilds both levels from a clean checkout to GDS. Each
level is routed as `ROUTED_VARIANT` (`main`), signed off once for the
extracted parasitics that its ECO reads, repaired by `make eco-LEVEL`
(`flow/eco.tcl`: slew, setup and hold on those parasitics, the level's own
edits in `ECO_PRE_TCL`, incremental routing) as `ECO_VARIANT` (`eco`) and
signed off again; the top is built on the engine's ECO variant. It then
runs the project's own checks (`make own-checks`: X check, scan shift, flat
timing and clock tree across both levels at SS and FF, cell-list reports,
floorplan check on the routed databases). It takes hours and stays out of
CI. `make views` collects the hand-off views of both levels (GDS, LEF,
Liberty per corner, netlist, SPEF, SDC) in `build/views/`. `FLOW_VARIANT`
names the build folder of a run and `ENGINE_VARIANT` the engine run that
the top takes. The model's cases are
rebuilt with `python3 tests/gen_cases.py`.

## Open items

- The top's `signoff run` on run t1 is open on listed misses
  (`signoff/pending`, runs/fourth_pass.rst). Setup -284.6 ps at SS over 639
  endpoints: the worst paths leave the `rst_core_n` synchronizer in the
  south strip and reach the north strip's registers over one net across
  the engine row (162 ps of wire, 489 ps of slew) that no buffer can
  split. The synchronous reset needs a registered distribution near its
  loads (an RTL change, not made). Hold -23.1 ps at FF over 95 endpoints;
  127 pins over the slew limit (233 in run ct2) after the new repair on
  global-route parasitics; 80 register clock pins over 60 ps; VSS drop
  2.199% at engine 3 against 2%; `rtl` unmatched as listed.
- The top's ECO on run t1 (run t1e, `make eco-epd_top FLOW_VARIANT=t1e
  ECO_FROM=t1 ENGINE_VARIANT=eco`) routed clean; the flow's report reads
  WNS -271.1 ps, 0 hold and 137 slew violations; `signoff run --only
  slack,electrical,clocks` on it: setup -271.1 ps over 676 endpoints at SS,
  every hold and TT item passes, 137 slew pins, 50 clock pins over 60 ps.
  It has no whole `signoff run`; see runs/fourth_pass.rst.
- The top's clock tree: the latest groups at the tree stage are the record
  queue's clock gates in the northeast corner at 706 ps against the
  specification's 595 ps; the south spine alone takes 324 ps to the east
  end, and the builder puts four levels under a gate of 128 registers. The
  `rst_core_n` input, whose budget counts from the mean clock arrival,
  misses its one-period bound by about 116 ps (flow's report).
- The top was placed and routed on the views of engine run main and
  finished on engine run eco's; the ECO changes no pin, outline or
  blockage of the engine, and sign-off's `levels` check passed the engine
  inside once its stale pending row was removed. `make signoff` builds the
  top on the engine's ECO variant from the start; it was not run from a
  clean checkout in this pass.
- Own checks on top run t1: clock tree and flat timing at SS only (FF not
  run); the scan shift of the top's new chains was stopped by a 30-minute
  time-out before it reported, so the new chain order is not yet shifted.
- The top's own logic synthesizes to 49,308 instances against the planned
  16,000 (R10); the `size` check at the top passes on it.
- The engine writes its L factor to the covariance SRAM and never reads it
  back, which costs a write for no output and leaves one mutant that no
  port-level test can catch.
- The top bench leaves one FIFO mutant alive (the output register's hold
  when the parser stalls), and its model of the capture ignores a beat on
  the first `clk_fe` edge after `rst_fe_n` falls (runs/verification.rst).
