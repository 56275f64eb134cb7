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

**Status: the top is not signed off at this commit.** Release 1.0
(doc/release_notes.rst) signed off both levels from a clean checkout
(runs/eighth_pass.rst): `make signoff` in an empty build folder rebuilt
the engine and the top, `signoff run` gave SIGNOFF PASS at both (engine 29
checks, top 29; under `--release` 29 and 30), and the project's own checks
passed on that run. Since then the top's RTL has changed: the router lost
every subframe whose PRB 0 is in both sets, and the tone FIFO's output
register loaded entries that the write pointer did not yet show
(runs/verification.rst, PRB 0 in both sets). The engine's RTL is
unchanged. The top's new layout is built by a new `make signoff` run
(runs/twelfth_pass.rst, runs/thirteenth_pass.rst). Its routed top missed
sign-off by 5.1 ps of setup at SS, 14.7 ps of hold at FF and 7 pins over
the slew limit (worst 361 ps) (picture: runs/epd_top_twelfth_main.png).
Its first ECO round passed setup and hold at every corner and left 2 pins
over the slew limit and 2 register clock pins over 60 ps at TT; its
second round, which reroutes those two nets on M6/M7, was routing when
this commit landed. The figures and the picture
below are release 1.0's, on the top's earlier RTL.

![Routed top: four engines in a row, the east end and its three SRAMs](runs/epd_top_route.png)

## Targets and results

Figures name their run; `runs/README.rst` lists the runs and `runs/*.rst`
hold their records. The clean-checkout chain (a clone at the commits named,
an empty build folder, `make signoff NUM_CORES=8`) built engine round eco
and top rounds eco, eco2 and eco3 (its synthesis of the committed RTL,
49,366 cells); the flow files of the signed-off run are those of 56e2445.
The picture is top round eco3.

| target | limit | measured | run |
|---|---|---|---|
| engine, full `signoff run` | SIGNOFF PASS | SIGNOFF PASS, 29 checks, also with `--release` | clean chain, engine round eco (release run at 17a3aca) |
| clk_core setup / hold, engine | 0 | +14.0 ps at SS / +14.3 ps at FF | clean chain, engine round eco |
| engine clock | latest sink 280 ps, spread 40 ps (both levels' budget) | 231.6 to 269.3 ps at SS, mean 250.6 ps | engine run e3's views (the clean engine's netlist and route equal e3's) |
| engine scan chains | shift through every chain | 4 chains, 5,772 flops, pass | clean chain, engine round eco's sign-off netlist |
| top, full `signoff run` | SIGNOFF PASS | SIGNOFF PASS, 29 checks; `--release`: 30 | clean chain, top round eco3 (56e2445) |
| clk_core setup, top | 0 at SS | +1.4 ps (round eco2: -33.9 ps on 1 endpoint) | clean chain, top round eco3 |
| hold, top | 0 at every corner | +9.2 ps at FF, +12.9 ps at TT, +16.1 ps at SS | clean chain, top round eco3 |
| top slew, capacitance, fanout | 320 ps | met | clean chain, top round eco3 |
| register clock-pin slew | 60 ps at TT | 49.1 ps (clean main: 60.3 ps on 4 `clk_fe` pins) | clean chain, top round eco3 |
| clk_core insertion, both levels | 595 ps | 579.4 ps at SS, 402.7 ps at FF | `make clock-tree-SS`, `-FF`, clean chain, top round eco3 |
| clk_core skew, both levels | 100 ps | 75.0 ps at SS, 74.2 ps at FF | as above |
| flat timing, both levels | 0 | SS: setup +1.4 ps (as sign-off), hold +16.1 ps; FF: hold +1.8 ps; shift mode passes at both | `make flat-timing`, clean chain, top round eco3 |
| top IR drop | 2.0% | VSS 1.385%, VDD 1.343% | clean chain, top round eco3 |
| top power at TT | (no limit) | 161.9 mW, macros 147.0 mW | clean chain, top round eco3 |
| top `rtl` | every register matched | pass | clean chain, top round eco3 |
| top scan chains | shift through every chain | 20 chains, 32,568 flops, pass | clean chain, top round eco3's sign-off netlist with engine round eco's |
| candidate reporting latency | 40 us | 26.7 us | top bench, clean chain, top round eco3 |
| engine slot, two pairs | 1,846 cycles (N_RB = 6) | 1,548 cycles | engine bench |
| factorization | 48 cycles | 34 cycles, asserted on every factorization | engine bench |
| unapproved cells, SLVT share | 0, 28% per level | 0 on 16 netlists; SLVT 3.5% in the routed engine, 0.4% in the routed top | `make cells-report`, clean chain (`runs/cell_list_report.txt`) |
| top die area | 212,700 to 213,100 um2 | 212,900.7 um2 | clean chain, top round eco3 |
| engine die area | 24,890 to 24,940 um2 | 24,914 um2 | clean chain, engine round eco |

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

- The top's new layout (runs/twelfth_pass.rst, built again in
  runs/thirteenth_pass.rst) is not finished, so the top
  at this commit is not signed off and the table above is release 1.0's.
  The engine of that run came out as before and passed its whole sign-off
  (SIGNOFF PASS, 28 checks, setup +6.1 ps at SS, hold +2.4 ps at FF, no
  ECO round). The top's routed run missed setup by 5.1 ps at SS on 3
  endpoints and hold by 14.7 ps at FF on 25, with 7 pins over the slew
  limit on the router's tone registers and 2 register clock pins at
  71.2 ps (60 ps at TT). Its first ECO round passed setup (+11.5 ps at
  SS) and hold (+0.7 ps at FF) and left 2 slew pins (362 ps) on two-pin
  nets of 130 um on M2, which the ECO's slew repair leaves as they are,
  and 2 clock pins (72.6 ps at TT) behind an ICGx1 whose registers stand
  41.7 um apart (runs/thirteenth_pass.rst). The later rounds, whole
  sign-off, own checks and views are still to run.
- The last chain on the earlier RTL (runs/tenth_pass.rst,
  runs/eleventh_pass.rst) did not reach SIGNOFF PASS at the top: its
  rounds left pins over the slew limit (up to 888 ps) on nets routed
  200 um across the engine row on M3, where no buffer can stand; a
  promotion round (`flow/eco_promote.tcl`) rerouted them on M6/M7, after
  which setup missed by 6.9 ps at SS on 2 endpoints. Its databases were
  not kept.
- The top's global route now assigns the critical tenth of the nets to
  layers by resistance. In the new routed run nine of the ten nets across
  the engine row are on M5 or M7, and none of them drives a pin over the
  slew limit; the router's tone registers still do: their nets run 130 to
  150 um on M2 along the engine row's top edge (runs/thirteenth_pass.rst).
- The ECO's slew repair reads sign-off's parasitics for the nets it has,
  and none for the nets it creates, so its buffering is blind on long
  nets (EST-0027); its setup repair estimate and sign-off differed by
  17 ps after a full reroute (round eco5).
- Release 1.0's engine views read the engine's port paths up to 10 ps
  (hold at FF) and 86 ps (setup at SS) better than flat timing, and flat
  timing of release 1.0 with the new slew check fails at SS on six pins
  inside `u_engine3` (up to 371 ps against 320) that the views hid
  (runs/ninth_pass.rst). The corrected views are within 2 ps on 951 of 952
  port paths of release 1.0's top; hold into `u_engine1/rst_core_n` reads
  3.1 ps better than flat (143.5 ps of slack), cause not found.
- The top's own hand-off views are still the tool's model without these
  corrections (doc/integration.rst).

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
engine run that the top takes. The model's cases are rebuilt with
`python3 tests/gen_cases.py`.
