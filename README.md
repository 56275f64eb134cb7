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

**Status: not signed off.** The engine is routed, repaired by a scripted
ECO (run eco2), and its full `signoff run` is OPEN on one listed item
(`rtl`). The top is routed on its own clock tree with a GDS (run ct2) and
repaired by the same ECO script; its misses are listed: timing, clock-pin
slew, IR, slew, `rtl` and the engine's level (see Open items). The RTL is
frozen at 4c248b5, with one assertion-only change since.

![Routed top: four engines in a row, the east end and its three SRAMs](runs/epd_top_route.png)

![Routed engine: tone SRAMs in the north corners, covariance SRAM on the west edge, channel SRAM in the southeast corner](runs/epd_engine_route.png)

## Targets and results

Figures name the run that gave them; runs are recorded in `runs/` and
listed in `runs/README.rst`. Engine figures come from run eco2 (engine run
main of flow 03a8079, then `make eco-epd_engine FLOW_VARIANT=eco2
ECO_FROM=main` with the approved cell list held) and its `signoff run`. The
top's come from run ct2 (the placement of its run main, the clock tree of
7b55559, engine views of run eco) and its `signoff run`
(`runs/third_pass.rst`).

| target | limit | measured | run |
|---|---|---|---|
| engine, full `signoff run` | SIGNOFF PASS | SIGNOFF OPEN: 26 checks pass (RTL of 8bc679c), `rtl` open (546 of 5,778 registers unmatched, `signoff/pending`) | engine run eco2 |
| clk_core setup, engine | 0 at SS, 1.1111 ns | +7.3 ps (signoff, extracted; -14.7 ps before the ECO) | engine runs eco2, main |
| hold, engine | 0 at every corner | +14.1 ps (signoff) | engine run eco2 |
| unapproved cells after the ECO | 0 | 0 (run eco, the ECO without the cell list, had 204) | `scripts/cell_list.py report`, engine run eco2 |
| engine DRC, LVS, routing | clean | pass (deck on 52 of 260 windows; LVS by metal trace, no ASAP7 deck) | engine run eco2 |
| engine power | estimate | 33.3 mW at TT on the engine workload (estimate, typical-only Liberty) | engine run eco2 |
| engine IR drop | 0.5% | 0.147% over its M6 supply pins | engine run eco2 |
| engine clock | skew and insertion within both levels' budget | 80 ps skew, 302 ps latency at SS, 53 ps clock slew | engine run eco2 |
| engine placed timing | about 5% of the period | -52.7 ps (4.7%), TNS -3.84 ns | engine run main |
| engine gate simulation | all runs | 24 of 24 | engine run eco2 |
| engine scan chains | shift through every chain | 4 chains of 1,441 flops, 5,764 of 5,764 flops, pass | `make scan-shift-epd_engine`, engine run eco2 |
| top, full `signoff run` | SIGNOFF PASS | SIGNOFF FAIL, 22 checks pass (drc, lvs, routing, equiv, bench, mutants, coverage, crossings, power, sdc among them); gatesim failed on an engine assertion fixed since (24 of 24 in a `--only gatesim` run), ir passed under a stale pending row, levels failed (the engine inside is run eco, see Open items); rtl, slack, clocks, electrical open as listed in `signoff/pending` | top run ct2, engine run eco |
| top placed timing | about 5% of the period | -56.7 ps (5.1%), TNS -0.37 ns | top run main |
| clk_core setup, top | 0 at SS | -410 ps, 709 endpoints (signoff, extracted; run main -487 ps, 2,141 endpoints) | top run ct2 |
| hold, top | 0 at every corner | -58 ps at FF over 40 endpoints, -28 ps at TT (signoff), after 9,816 hold buffers; flat timing across both levels: +14.4 ps at SS, -58.0 ps at FF (engines of run eco2) | top run ct2, `make flat-timing` |
| DCI port registers from the mean clock arrival | 5% of the period | pass (run main: 97 ps) | top run ct2 |
| clk_core insertion, both levels | 595 ps | 687.7 ps at SS, 490.8 ps at FF: not met at SS (run main 921.7 ps) | `make clock-tree`, top run ct2 |
| clk_core skew, both levels | 100 ps | 129.8 ps at SS, 131.0 ps at FF over 31,908 registers: not met (run main 266.5 ps) | `make clock-tree`, top run ct2 |
| top IR drop | 2.0% | pass in the full `signoff run` on the workload's activity; `--only ir` without it read VSS 2.20% at engine 3 (run main: VSS 2.72% at the east SRAM) | top run ct2 |
| top scan chains | shift through every chain | 20 of 20 chains, 32,561 of 32,561 scan flops, pass | `scripts/scan_shift.py`, top run ct2 |
| candidate reporting latency | 40 us | 26.7 us (worst search space, N_RB = 100) | `signoff --only bench`, workload |
| engine slot, two pairs | 1,846 cycles (N_RB = 6) | 1,548 cycles | engine bench |
| factorization | 48 cycles | 34 cycles, asserted on every factorization | engine bench |
| coverage | 90% lines and branches | engine 100% / 100%, top 99.96% / 99.45% | CI, runs/verification.rst |
| mutants | 85% all, 70% control | engine 26/30, 18/20; top 26/30, 19/20 | CI, runs/verification.rst |
| unapproved cells | 0 | 0 in both synthesized netlists and in the routed netlists of engine run eco2 and top run ct2 | `scripts/cell_list.py report` |
| SLVT share | 28% per level | 0% after synthesis; 7.5% in the routed engine of run fix | `scripts/cell_list.py report` |
| engine starting utilization | 54% | 54% at the floorplan | `make check-floorplan` |
| top starting utilization | 52% | 52.5% | `make check-floorplan` |
| channels between engines | at most 12 um, plain | 12.0 um, rows removed | `make check-floorplan` |
| engine size | 56,000 cells (limit) | 54,672 synthesized cells | engine run eco |
| top own logic | 16,000 cells planned | 49,315 synthesized instances with the engines as boxes (R10) | top run main |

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

- The top's `signoff run` on run ct2 is open on listed misses
  (runs/third_pass.rst, `signoff/pending`): setup -410 ps over 709
  endpoints, most of them on long nets that the flow never repaired on
  extracted parasitics (233 pins over the slew limit, worst 1.21 ns); hold
  -58 ps at FF; 38 register clock pins over 60 ps of slew on leaves that
  span up to 120 um; its `rtl` check loses
  1,852 RTL registers. The ECO of run ct2 (run ct2f: slew repair, reset
  synchronizers beside their pins, split clock leaves, setup and hold) came
  out worse (flow's report -707 ps against -410 ps): its slew repair put a
  BUFx2 ahead of a net that crosses a channel between the engines. Run ct2
  stays the top's best database. A first ECO (ct2e) ran without the cell
  list and put 1,216 barred hold buffers into the top; it is not used.
- The top of run ct2 holds the engine of run eco, whose ECO ran without the
  cell list (204 unapproved instances); the engine signed off alone is run
  eco2, the same ECO with the list held. The top has not been rebuilt on it.
- The top's clock tree reaches 687.7 ps at SS against the specification's
  595 ps and spreads the registers of both levels over 130 ps against 100
  ps. The engine's own tree spreads its registers over 84 ps and its
  earliest registers are the earliest of the whole tree; the north strip is
  fed through a 200 um riser in a channel without cells. The `rst_core_n`
  input, whose budget counts from the mean clock arrival, misses its
  one-period bound by 80.5 ps in run ct2 (487 ps in run main).
- The engine's `rtl` check: Yosys makes a ROM of the covariance unit's
  antenna table and takes the antenna-pick registers into it, so 546 of
  5,778 registers cannot be matched (`signoff/pending`). Synthesis without
  that merge (`-nordff`, engine run r3) placed the engine at -147 ps, so the
  flow keeps the merge until the despreading path gets a pipeline stage.
- `make signoff` now routes each level, signs it off, runs its ECO and signs
  that off, with the top on the engine's ECO variant. It was not run from a
  clean checkout in this pass; the variants judged here (engine main and
  eco2, top ct2 and its ECO) were run by their own targets.
- The top placed at -56.7 ps against the -55 ps line of about 5% (run main);
  the top was not placed again in this pass.
- The top's own logic synthesizes to 49,315 instances against the planned
  16,000 (R10); the `size` check at the top passes on it.
- The engine writes its L factor to the covariance SRAM and never reads it
  back, which costs a write for no output and leaves one mutant that no
  port-level test can catch.
- The top bench leaves one FIFO mutant alive (the output register's hold
  when the parser stalls), and its model of the capture ignores a beat on
  the first `clk_fe` edge after `rst_fe_n` falls (runs/verification.rst).
- The engine's IR drop is judged over its own M6 supply pins; the top's
  drop with the bump map of the floorplan (`signoff/epd_top.bumps.toml`)
  and each engine's power (S6) waits for the routed top.
