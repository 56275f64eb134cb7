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
through routing, and its ECO round gave SIGNOFF PASS, and again under
`signoff run --release` (runs/eighth_pass.rst). The same chain's top, after
two ECO rounds, failed its whole `signoff run` on slack alone: setup
-33.9 ps at SS on one endpoint, every other check passed (drc, lvs, ir,
power, clocks, levels, mutants among them). A third round was routing at
the end of this pass. No release has been made.

![Routed top: four engines in a row, the east end and its three SRAMs](runs/epd_top_route.png)

## Targets and results

Figures name their run; `runs/README.rst` lists the runs and `runs/*.rst`
hold their records. The clean-checkout chain (a clone at the commits named,
an empty build folder, `make signoff NUM_CORES=8`) built engine round eco
and top rounds eco and eco2 (its synthesis of the committed RTL, 49,366
cells); the picture is top round eco2.

| target | limit | measured | run |
|---|---|---|---|
| engine, full `signoff run` | SIGNOFF PASS | SIGNOFF PASS, 29 checks, also with `--release` | clean chain, engine round eco (release run at 17a3aca) |
| clk_core setup / hold, engine | 0 | +14.0 ps at SS / +14.3 ps at FF | clean chain, engine round eco |
| engine clock | latest sink 280 ps, spread 40 ps (both levels' budget) | 231.6 to 269.3 ps at SS, mean 250.6 ps | engine run e3's views (the clean engine's netlist and route equal e3's) |
| engine scan chains | shift through every chain | 4 chains, 5,772 flops, pass | clean chain, engine round eco's sign-off netlist |
| top, full `signoff run` | SIGNOFF PASS | SIGNOFF FAIL: slack only; 28 checks passed | clean chain, top round eco2 (5da9a13) |
| clk_core setup, top | 0 at SS | -33.9 ps on 1 of 19,974 endpoints (round eco: -13.5 ps on 1) | clean chain, top round eco2 |
| hold, top | 0 at every corner | +5.9 ps at FF, +11.6 ps at TT, +15.1 ps at SS | clean chain, top round eco2 |
| top slew, capacitance, fanout | 320 ps | met (round eco: 2 pins over at SS) | clean chain, top round eco2 |
| register clock-pin slew | 60 ps at TT | 48.8 ps (clean main: 60.3 ps on 4 `clk_fe` pins) | clean chain, top round eco2 |
| clk_core insertion, both levels | 595 ps | 579.4 ps at SS, 402.6 ps at FF | `make clock-tree-SS`, `-FF`, clean chain, top round eco2 |
| clk_core skew, both levels | 100 ps | 75.0 ps at SS, 74.1 ps at FF | as above |
| flat timing, both levels | 0 | SS: setup -33.9 ps (as sign-off), hold +15.1 ps; FF: hold -0.4 ps on 2 paths out of the engines | `make flat-timing-func-SS`, `-FF`, clean chain, top round eco2 |
| top IR drop | 2.0% | VSS 1.385%, VDD 1.343% | clean chain, top round eco2 |
| top power at TT | (no limit) | 161.8 mW, macros 147.0 mW | clean chain, top round eco2 |
| top `rtl` | every register matched | pass | clean chain, top round eco2 |
| top scan chains | shift through every chain | 20 chains, 32,568 flops, pass | clean chain, top round eco2's sign-off netlist with engine round eco's |
| candidate reporting latency | 40 us | 26.7 us | top bench, clean chain, top round eco2 |
| engine slot, two pairs | 1,846 cycles (N_RB = 6) | 1,548 cycles | engine bench |
| factorization | 48 cycles | 34 cycles, asserted on every factorization | engine bench |
| unapproved cells, SLVT share | 0, 28% per level | 0; SLVT 3.5% in the routed engine, 0.4% in the routed top | `make cells-report`, clean chain (`runs/cell_list_clean_eco2.txt`) |
| top die area | 212,700 to 213,100 um2 | 212,900.7 um2 | clean chain, top round eco2 |
| engine die area | 24,890 to 24,940 um2 | 24,914 um2 | clean chain, engine round eco |

## Closed and open

Closed in this pass (`runs/eighth_pass.rst`):

- The four `clk_fe` register clock pins over 60 ps: their leaf buffer stood
  74 um from its registers, hidden from the ECO's leaf check by a dummy
  load; the ECO now moves such a driver to its registers (clocks passes,
  worst pin 48.8 ps).
- The top's ECO no longer stops on DRT-1231: its first round reroutes every
  net on its kept guides (0 violations), and a level whose incremental
  reroute stops starts again that way.
- `make signoff` runs a list of ECO rounds per level (`ECO_ROUNDS_<level>`).
- The engine passed `signoff run --release` (29 checks).
- The top's first whole sign-off since t4: drc, lvs, ir (VSS 1.385%), power,
  clocks, electrical, levels, mutants, gatesim and `rtl` pass.

Open:

- Top sign-off: round eco2's setup miss of -33.9 ps at SS on one endpoint
  (`u_collector.job_buffer` to `u_decoder.gather.dematch.column_q[0]`, listed
  in `signoff/pending`); its incremental reroute slowed the edge into one
  OA211 on that path, which the repair had judged on the old wiring. Round
  eco3 (10 ps setup, 11 ps hold margin) was in its detailed route at the end
  of the pass; its sign-off, the own checks and views on it are to come.
- Flat hold at FF: -0.4 ps on two paths out of the engines into the
  collector's capture registers. The engine views time those paths 9.1 ps
  (median) to 10.3 ps better than flat timing, a gap whose cause inside the
  views is not found; round eco3's 11 ps hold margin is meant to cover it,
  not yet measured.
- No release exists: it waits for the top's SIGNOFF PASS; the hand-off
  views have not been collected from a signed-off top.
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
