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

**Status: both levels are signed off at this commit.** After release 1.0
(doc/release_notes.rst) the top's RTL changed: the router lost every
subframe whose PRB 0 is in both sets, and the tone FIFO's output register
loaded entries that the write pointer did not yet show
(runs/verification.rst, PRB 0 in both sets). The engine's RTL is
unchanged. The new top layout was built by `make signoff NUM_CORES=8
NUM_CORES_epd_top=14` from an empty build folder (runs/fourteenth_pass.rst):
the engine passed its whole `signoff run` (SIGNOFF PASS, 28 checks, no ECO
round), the top's routed run missed sign-off by 5.1 ps of setup at SS,
14.7 ps of hold at FF and 7 pins over the slew limit, and its first ECO
round passed the whole `signoff run` (SIGNOFF PASS, 29 checks; setup
+3.4 ps at SS, hold +0.9 ps at FF). The project's own checks pass on
that run (`make own-checks`: X check, scan shift, flat timing and clock
tree at SS and FF, cell-list report, floorplan check); the engine views
against flat timing miss their bound on two paths, as in release 1.0
(Open, below). The figures and the picture below are of that run.

![Routed top, ECO round eco: four engines in a row, the north strip, the east end and its three SRAMs](runs/epd_top_fourteenth_eco.png)

## Targets and results

Figures name their run; `runs/README.rst` lists the runs and `runs/*.rst`
hold their records. The fourteenth pass (runs/fourteenth_pass.rst) is one
`make signoff NUM_CORES=8 NUM_CORES_epd_top=14` from an empty build folder
at a91b92b, with the flow fix of 5d47d0a and the whole sign-offs run again
after it: engine round eco2 (a link to its routed run, main) and top round
eco6 (a link to round eco; synthesis of the committed RTL, 48,584 cells).

| target | limit | measured | run |
|---|---|---|---|
| engine, full `signoff run` | SIGNOFF PASS | SIGNOFF PASS, 28 checks | fourteenth pass, engine round eco2 |
| clk_core setup / hold, engine | 0 | +6.1 ps at SS / +2.4 ps at FF | fourteenth pass, engine round eco2 |
| engine clock | latest sink 280 ps, spread 40 ps (both levels' budget) | 231.6 to 269.3 ps at SS, mean 250.6 ps | fourteenth pass, engine round eco2's views |
| engine scan chains | shift through every chain | 4 chains, 5,772 flops, pass | `make scan-shift`, fourteenth pass, engine round eco2's sign-off netlist |
| top, full `signoff run` | SIGNOFF PASS | SIGNOFF PASS, 29 checks; `--release`: 30 | fourteenth pass, top round eco6 (= eco) |
| clk_core setup, top | 0 at SS | +3.4 ps (routed run main: -5.1 ps on 3 endpoints) | fourteenth pass, top round eco |
| hold, top | 0 at every corner | +0.9 ps at FF, +5.7 ps at TT, +12.8 ps at SS | fourteenth pass, top round eco |
| top slew, capacitance, fanout | 320 ps | met; worst slew 315.3 ps (`u_router.tone_data[47]`, SS) | fourteenth pass, top round eco |
| register clock-pin slew | 60 ps at TT | 39.7 ps (main: 71.2 ps on 2 pins) | fourteenth pass, top round eco |
| clk_core insertion, both levels | 595 ps | 586.3 ps at SS, 365.2 ps at FF | `make clock-tree-SS`, `-FF`, fourteenth pass |
| clk_core skew, both levels | 100 ps | 88.5 ps at SS, 43.1 ps at FF | as above |
| flat timing, both levels | 0 | SS: setup +3.4 ps (as sign-off), hold +19.5 ps; FF: hold +0.9 ps (as sign-off); shift mode passes at both | `make flat-timing`, fourteenth pass |
| top IR drop | 2.0% | VSS 1.385%, VDD 1.343% (estimate: typical SRAM Liberty) | fourteenth pass, top round eco |
| top power at TT | (no limit) | 161.4 mW, macros 147.0 mW (estimate, as above) | fourteenth pass, top round eco |
| top `rtl` | every register matched | pass | fourteenth pass, top round eco |
| top scan chains | shift through every chain | 20 chains, 32,568 flops, pass | `make scan-shift`, fourteenth pass, top round eco's sign-off netlist with engine round eco2's |
| candidate reporting latency | 40 us | 26.7 us | top bench, fourteenth pass sign-off |
| engine slot, two pairs | 1,846 cycles (N_RB = 6) | 1,548 cycles | engine bench |
| factorization | 48 cycles | 34 cycles, asserted on every factorization | engine bench |
| unapproved cells, SLVT share | 0, 28% per level | 0 on 26 netlists (a linked round counts under each name); SLVT 3.5% in the routed engine, 0.4% in the top's round eco | `make cells-report`, fourteenth pass (`runs/cell_list_report.txt`) |
| top die area | 212,700 to 213,100 um2 | 212,900.7 um2 | fourteenth pass, top round eco |
| engine die area | 24,890 to 24,940 um2 | 24,914 um2 | fourteenth pass, engine round eco2 |

## Closed and open

Closed in release 1.0 (`runs/eighth_pass.rst`):

- Both levels signed off from a clean checkout: `make signoff` in an empty
  build folder, SIGNOFF PASS at the engine (29 checks, also under
  `--release`) and at the top (29 checks, setup +1.4 ps at SS, hold +9.2 ps
  at FF).
- The four `clk_fe` register clock pins over 60 ps: their leaf buffer stood
  74 um from its registers, hidden from the ECO's leaf check by a dummy
  load; the ECO now moves such a driver to its registers (worst pin
  49.1 ps).
- The top's ECO no longer stops on DRT-1231: its first round reroutes every
  net on its kept guides, and a level whose incremental reroute stops
  starts again that way. `make signoff` runs a list of ECO rounds per level
  (`ECO_ROUNDS_<level>`); a pin-swapped cell counts as changed.
- Flat hold at FF out of the engines: the engine views time those paths
  about 9 ps better than flat timing; the top's third round repaired hold
  with 11 ps of margin, and flat timing at FF passes (+1.8 ps).
- Own checks of the signed-off run pass at SS and FF (X check, scan shift,
  flat timing, clock tree, cell list, floorplan check); hand-off views
  collected (23 files, manifest PASS), and the top timed with the engine's
  views equals its sign-off (+1.4 ps setup, +9.2 ps hold).

Open:

- Thin margins at the top: setup +3.4 ps at SS and hold +0.9 ps at FF
  after round eco (sign-off read 11 ps less hold than the ECO's 12 ps
  margin), and the worst slew pin at 315.3 ps against 320 ps:
  `u_router.tone_data[47]`, a one-load net with 125.5 um on M2 along the
  engine row's top edge, like the two that the ECO split. The global route
  assigns layers by resistance only to the critical tenth of the nets, and
  these are not among them (runs/thirteenth_pass.rst,
  runs/fourteenth_pass.rst).
- The ECO's slew repair reads sign-off's parasitics for the nets it has,
  and none for the nets it creates, so its buffering is blind on long
  nets (EST-0027). The ECO now splits a long net of up to three loads that
  is still over the limit (runs/fourteenth_pass.rst); a longer net of more
  loads, or one that a port drives, is left to the promotion round
  (`flow/eco_promote.tcl`), which last ran whole as round eco4 of the
  eleventh pass (0ff0b82, on the top's earlier RTL). In the fourteenth pass
  rounds eco2 to eco6 are links to eco, so neither the promotion nor the
  incremental rounds ran.
- The tree stage sizes the clock gates it splits off by register count
  only; the ECO's rule (an ICGx4 for a gate whose registers span over
  20 um) mended the one case seen (`_84414__clone_1`, 41.7 um).
- Engine views against flat timing fail their 2 ps bound on two of 952
  engine port paths (`make views`, fourteenth pass; a listed miss): hold at
  FF into `u_engine0/rst_core_n` and `u_engine1/rst_core_n` reads 3.4 ps
  better on the views (146.0 and 134.1 ps of slack) than flat (142.6 and
  130.7 ps). Release 1.0's top showed the same on `u_engine1/rst_core_n`
  (3.1 ps); the cause is not found (runs/ninth_pass.rst). Every other port
  path is within the bound (setup at SS at most 0.9 ps better on the
  views), and the hand-off views' manifest passes (23 files).
- The top's own hand-off views are still the tool's model without the
  engine views' corrections (doc/integration.rst).

Closed since release 1.0 (runs/fourteenth_pass.rst):

- The top's new layout signs off: SIGNOFF PASS, 29 checks, on round eco
  of `make signoff` from an empty build folder.
- The two tone-register nets that the ECO's slew repair left at 362 ps
  are split at the middle, and the two register clock pins at 72.6 ps are
  driven by an ICGx4 (worst 39.7 ps).
- `make signoff` no longer writes the engine's GDS again after the
  engine's sign-off: a round linked to its source is taken as it stands
  by the engine views and the floorplan check.

Closed since release 1.0 (runs/verification.rst):

- A subframe whose PRB 0 is in both sets decodes: the router uses up a
  subframe start only with the token it takes (new case `shared_first` in
  `two_sets`, which fails on the earlier router). The tone FIFO's output
  register loads only an entry that the synchronized write pointer shows,
  as the qualified crossing in the sign-off configuration states.
- Documents: packets in the reset window, pair code 3, the conditions of
  the 40 us bound, tone packets outside a subframe, what times `scan_en`,
  and the clock insertion of the floorplan.
- The top bench catches the tone FIFO mutant that always loads the FIFO's
  output register (`two_sets` also plays the new case `shared_edge` with
  `clk_core` at 2.2 ns), and its capture model takes a last beat on the
  first `clk_fe` edge after `rst_fe_n` falls, as the interface document
  says (new case `reset_edge` in `reset_fe_phases`).
- The engine's six surviving mutants are argued equivalent at its ports,
  and the redundant logic they show is listed as weaknesses.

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
(`ECO_ROUNDS_epd_engine`: `eco`, `eco2`; `ECO_ROUNDS_epd_top`: `eco` to
`eco6`), each by `make eco-LEVEL` (`flow/eco.tcl`, or the script a round
names: the top's second round, `flow/eco_promote.tcl`, reroutes nets on
M6/M7) from the round before, on the parasitics of a `signoff run --only
parasitics,slack,clocks,electrical` of its source (in
`build/signoff/LEVEL-SOURCE/`). A round whose source passes those checks,
or the check that the round repairs (`ECO_ONLY_FOR_<level>_<round>`), is a
link to its source. The last round of each level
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
engine run that the top takes. `NUM_CORES_<level>` sets the threads of a
level's flow runs (`NUM_CORES` by default); a run repeats exactly only at
the same count, and the signed-off run took `NUM_CORES=8
NUM_CORES_epd_top=14`. The model's cases are rebuilt with
`python3 tests/gen_cases.py`.
