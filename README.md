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

**Status: not signed off.** The engine signs off from a clean checkout:
`make signoff` in an empty build folder rebuilt it equal to engine run e3
through routing, and its ECO variant gave SIGNOFF PASS (runs/seventh_pass.rst).
That chain's top was routed and in its ECO at the end of this pass, and
the top has not yet passed a whole `signoff run`: its latest measured run is
t6e (runs/sixth_pass.rst), with the open items below and in
`signoff/pending`. No release has been made.

![Routed top: four engines in a row, the east end and its three SRAMs](runs/epd_top_route.png)

## Targets and results

Figures name their run; `runs/README.rst` lists the runs and `runs/*.rst`
hold their records. Top run t6 (placement of RTL eea18af's synthesis, tree
of 93d7646) and its ECO t6e are the latest routed top; engine run
e3 is the signed-off engine.

| target | limit | measured | run |
|---|---|---|---|
| engine, full `signoff run` | SIGNOFF PASS | SIGNOFF PASS, 27 checks (lock not applicable in the clone); e3: 28 | clean-checkout chain, engine variant eco (324774a); engine run e3 |
| clk_core setup / hold, engine ECO | 0 | +14.0 ps / +14.3 ps | clean-checkout chain, engine variant eco |
| clk_core setup, engine | 0 at SS, 1.1111 ns | +6.1 ps | engine run e3 |
| hold, engine | 0 at every corner | +2.4 ps | engine run e3 |
| engine clock | latest sink 280 ps, spread 40 ps (both levels' budget) | 231.6 to 269.3 ps at SS, mean 250.6 ps | engine run e3's views |
| engine scan chains | shift through every chain | 4 chains, 5,772 flops, pass | engine run e3's sign-off netlist |
| top, full `signoff run` | SIGNOFF PASS | not run to the end: run t6e's was stopped after its timing groups to start a second ECO round (every check that had ended passed but slack) | top run t6e |
| clk_core setup, top | 0 at SS | t6e: -1.7 ps on 2 endpoints (t4: -17.1 ps on 3) | top run t6e |
| hold, top | 0 at every corner | t6e: -0.2 ps at FF on 2 endpoints (t4: -30.9 ps on 261) | top run t6e |
| top slew, capacitance, fanout | 320 ps | met everywhere (t4: 6 pins over at SS) | top run t6e |
| register clock-pin slew | 60 ps at TT | met (t4: 213 pins over, worst 168.6 ps) | top runs t6, t6e |
| clk_core insertion, both levels | 595 ps | 595.1 ps at SS: not met by 0.1 ps (t4: 607.9 ps); 405.6 ps at FF | `make clock-tree-SS`, `-FF`, top run t6e |
| clk_core skew, both levels | 100 ps | 86.6 ps at SS (t4: 104.2 ps); 68.1 ps at FF | `make clock-tree-SS`, `-FF`, top run t6e |
| flat timing, both levels | 0 | SS: setup -1.7 ps (as sign-off), hold met; FF: hold -5.4 ps on 3 paths out of engine 3 | `make flat-timing`, top run t6e |
| top IR drop | 2.0% | pass (run t1 regridded: VSS 1.38%, VDD 1.34%) | top run t4; run irt |
| top `rtl` | every register matched | matched (7 of 29,550 points rest on random cycles) | top run t4 |
| top scan chains | shift through every chain | 20 chains, 32,568 flops, pass | top run t6e's sign-off netlist with engine run e3's |
| candidate reporting latency | 40 us | 26.7 us | top bench |
| engine slot, two pairs | 1,846 cycles (N_RB = 6) | 1,548 cycles | engine bench |
| factorization | 48 cycles | 34 cycles, asserted on every factorization | engine bench |
| unapproved cells, SLVT share | 0, 28% per level | 0; SLVT 3.5% in the routed engine, 0.3% in the routed top | `make cells-report` on engine run e3 and top runs t6, t6e (`runs/cell_list_e3_t6e.txt`) |
| top die area | 212,700 to 213,100 um2 | 212,901 um2 | top run t4 |
| engine die area | 24,890 to 24,940 um2 | 24,914 um2 | engine run e3 |

## Closed and open

Closed in this pass (`runs/seventh_pass.rst`):

- `make signoff` resumes across sessions (stamps hold the checksum of each
  database signed off) and times the routed variant only, for its
  parasitics; the engine's half of it ran from a clean checkout to SIGNOFF
  PASS (setup +14.0 ps, hold +14.3 ps).
- The reset synchronizers' first stages stand beside their pins before the
  clock tree is built, the cause of t6e's 0.1 ps over the insertion limit.
- The top's ECO margins are 15 ps of setup and 10 ps of hold, from t6e's
  sign-off, which read 12 ps and 5 ps worse than the ECO.

Open:

- Top sign-off: run t6e's setup (-1.7 ps, 2 endpoints) and hold (-0.2 ps,
  2 endpoints) misses. The second ECO round t6f stopped in its detailed
  route on DRT-1231 three times, each on a flop whose wiring it had kept
  beside or above new hold buffers; the ECO now reroutes the nets of cells
  abutting changed ones in their row and the rows above and below, and
  starts again from its source after such a stop, which has not yet been
  through a detailed route on the top. No whole `signoff run` of the top
  has ended on a t6 layout, so drc, lvs, ir, power, gatesim, mutants and
  levels are last measured on run t4 (all but levels passed there).
- The clean-checkout chain's top (`make signoff`, new netlist of the
  committed RTL) routed with 0 violations; timed by sign-off before its ECO:
  setup -52.8 ps at SS (80 endpoints), hold -25.0 ps at FF (210), 4 slew
  pins at SS, 4 `clk_fe` register clock pins at 60.3 ps at TT against 60.
  Its ECO was started at the end of the pass; its sign-off, own checks and
  views are to come.
- Flat hold at FF out of engine 3 (-5.4 ps on t6e): the views read these
  paths 5 ps better than flat timing; the 10 ps ECO hold margin is meant for
  them, not yet measured.
- No release exists; hand-off views (tried on t6e: all 23 files built, the
  manifest failed on t6e's unfinished sign-off, as it should), the
  cell-list report of the release and the integration notes' final figures
  wait for the clean chain.
- The top bench leaves one FIFO mutant alive and the engine bench six, all
  within the bar; one engine mutant (the slot bit of the covariance SRAM
  address) cannot be seen at the ports (runs/verification.rst).

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, engine, front end, gather, decoder, constraints, floorplan, checks, integration notes, design review |
| `rtl/` | SystemVerilog of both levels; `rtl/sim/` holds our own models of the SRAM macros |
| `model/` | bit-exact Python model of the whole chain |
| `tests/` | `gen_cases.py` and the generated cases, model tests, X check, cell-list cases |
| `tb/` | engine and top testbenches |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS configurations, floorplan, power grid, clock tree and scan scripts |
| `scripts/` | cell list, views manifest, floorplan check, scan shift, flat timing, clock tree |
| `signoff/` | sign-off configurations and locked limits |
| `runs/` | run table, run records and layout pictures |

## Tools

The project needs OpenROAD-flow-scripts with its ASAP7 platform
(`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus
Verilog 12 or 13, Python 3 with NumPy, ImageMagick (`convert`, for the committed
pictures) and the machine's `signoff` command, which is the project's
sign-off. Only `SIGNOFF PASS` from it counts as signed off.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` at both
levels, the X check, the cell-list self-test and reports, the engine flow
through placement with the floorplan check, and `signoff run --early` at
both levels.

`make signoff` rebuilds both levels from a clean checkout to GDS. Each
level is routed as `ROUTED_VARIANT` (`main`) and repaired by its ECO rounds
(`ECO_ROUNDS_epd_engine`: `eco`; `ECO_ROUNDS_epd_top`: `eco`, `eco2`), each
by `make eco-LEVEL` (`flow/eco.tcl`) from the round before, on the
parasitics of a `signoff run --only parasitics,slack,clocks,electrical` of
its source (in `build/signoff/LEVEL-SOURCE/`). The last round of each level
is signed off whole; the top is built on the engine's last round. It then
runs `make own-checks` (X check, scan shift, flat timing and clock tree
across both levels at SS and FF, cell-list report, floorplan check) and
`make views` (hand-off views and their manifest in `build/views/`). It takes
hours and stays out of CI.
The chain takes longer than a working session, so it resumes where it
stopped: `build/stamps/` holds the checksum of each database that a
sign-off run read, and a step is skipped only while its database is
unchanged. The last round's sign-off runs with `--record`, so its figures
are the ones that `runs/signoff.csv` holds afterwards.
`FLOW_VARIANT` names the build folder of a run and `ENGINE_VARIANT` the
engine run that the top takes. The model's cases are rebuilt with
`python3 tests/gen_cases.py`.
