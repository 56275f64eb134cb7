# Tourcoing-EPD build: cell list, flow of both levels, engine views and checks

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
# Threads of each level's flow runs. A run repeats exactly only at the same count; the records give the
# count of each run (the engine's at 8 threads, the top's from the fourteenth pass on at 14).
NUM_CORES_epd_engine ?= $(NUM_CORES)
NUM_CORES_epd_top ?= $(NUM_CORES)
FLOW_VARIANT ?= main
# The engine run whose views the top takes
ENGINE_VARIANT ?= $(FLOW_VARIANT)
LEVELS = epd_engine epd_top

SHELL = /bin/bash
.SHELLFLAGS = -eo pipefail -c
.DELETE_ON_ERROR:

.DEFAULT_GOAL := place

include flow/checks.mk

# Approved cells
# Yosys maps every flop to DFFHQx4, which has no scan twin, so it is barred here too.
CELL_LIST = build/cells/dont_use.txt
DONT_USE = $(shell cat $(CELL_LIST)) DFFHQx4_ASAP7_75t_*

$(CELL_LIST): scripts/cell_list.py
	python3 scripts/cell_list.py list --out $@

.PHONY: cells cells-report-epd_engine cells-report-epd_top
cells: $(CELL_LIST)

# Synthesized netlists held to the approved list and the SLVT share
cells-report-epd_engine: synth-epd_engine
	python3 scripts/cell_list.py report $(call results,epd_engine)/1_2_yosys.v

cells-report-epd_top: synth-epd_top
	python3 scripts/cell_list.py report $(call results,epd_top)/1_2_yosys.v --macro epd_engine

# Every netlist of both levels: synthesized, scan-inserted (placed), routed and after the ECO, then
# signoff's own. CELLS_RUNS_<level> names the routed run and its ECO, by default those of the sign-off.
.PHONY: cells-report cells-selftest
CELLS_REPORT ?= runs/cell_list_report.txt
CELLS_RUNS_epd_engine ?= $(ROUTED_VARIANT) $(ECO_ROUNDS_epd_engine)
CELLS_RUNS_epd_top ?= $(ROUTED_VARIANT) $(ECO_ROUNDS_epd_top)
cells_run = build/$(1)/results/asap7/$(1)/$(2)
cells_placed = $(foreach level,$(LEVELS),$(foreach run,$(CELLS_RUNS_$(level)),\
	$(wildcard $(call cells_run,$(level),$(run))/3_place.odb)))
cells_netlists = $(foreach level,$(LEVELS),$(foreach run,$(CELLS_RUNS_$(level)),\
	$(wildcard $(call cells_run,$(level),$(run))/1_2_yosys.v) \
	$(if $(wildcard $(call cells_run,$(level),$(run))/3_place.odb),build/cells/$(level)/$(run)/3_place.v) \
	$(wildcard $(call cells_run,$(level),$(run))/6_final.v)) \
	$(wildcard build/signoff/$(level)/layout/final.v))

cells-report: $(CELL_LIST)
	test -n "$(strip $(cells_netlists))"
	# ORFS writes no netlist between synthesis and routing, so the scan-inserted one comes from the placed database.
	for odb in $(cells_placed); do \
		folder=build/cells/$$(basename $$(dirname $$(dirname $$odb)))/$$(basename $$(dirname $$odb)); \
		mkdir -p $$folder; \
		printf 'read_db %s\nwrite_verilog %s\n' $$odb $$folder/3_place.v \
			| openroad -no_splash -exit -threads 1 /dev/stdin > $$folder/3_place.log; \
		test -s $$folder/3_place.v; \
	done
	python3 scripts/cell_list.py report --macro epd_engine --out $(CELLS_REPORT) $(cells_netlists)

# The report must fail each bad case with its own message and pass the good one.
CELLS_CASES = tests/cases/cell_list
cells-selftest: $(CELL_LIST)
	mkdir -p build/cells/selftest
	grep -v '^#' $(CELLS_CASES)/expected.txt | while IFS='|' read -r name status message; do \
		python3 scripts/cell_list.py report $(CELLS_CASES)/$$name.v > build/cells/selftest/$$name.txt 2>&1 \
			&& code=0 || code=$$?; \
		if [ "$$code" != "$$status" ] || ! grep -qF -- "$$message" build/cells/selftest/$$name.txt; then \
			echo "cells-selftest: $$name exited $$code, expected $$status with \"$$message\""; exit 1; fi; \
		echo "cells-selftest: $$name exited $$code: $$message"; \
	done

# ORFS for one level: $(call orfs,LEVEL) TARGET...
# The platform sets its own DONT_USE_CELLS, so the approved list goes on the
# command line. Recipes calling ORFS are silent to keep that list out of the log.
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(CURDIR)/build/$(1) \
	FLOW_VARIANT=$(FLOW_VARIANT) \
	ENGINE_VARIANT=$(ENGINE_VARIANT) \
	NUM_CORES=$(NUM_CORES_$(1)) \
	DONT_USE_CELLS="$(DONT_USE)"

results = $(CURDIR)/build/$(1)/results/asap7/$(1)/$(FLOW_VARIANT)

# Stages
# Each runs ORFS up to its own database, and ORFS restarts from the first stage
# whose inputs changed. Later stages join STAGES with the ORFS target that
# builds them. The names are targets, not files; they stay off .PHONY so that
# the pattern rules apply.
STAGES = floorplan place cts grt route finish
orfs_target_floorplan = floorplan
orfs_target_place = place
orfs_target_cts = cts
orfs_target_grt = grt
orfs_target_route = route
orfs_target_finish = finish

synth-%: $(CELL_LIST)
	@$(call orfs,$*) $(call results,$*)/1_2_yosys.v

define stage_rule
$(1)-%: $$(CELL_LIST)
	@$$(call orfs,$$*) $$(orfs_target_$(1))
endef
$(foreach stage,$(STAGES),$(eval $(call stage_rule,$(stage))))

$(addsuffix -epd_top,synth $(STAGES)): abstract-epd_engine

.PHONY: synth $(STAGES)
synth: $(addprefix synth-,$(LEVELS))
$(foreach stage,$(STAGES),$(eval $(stage): $(addprefix $(stage)-,$(LEVELS))))

# ORFS does not see changes to a level's settings, so after an outline change
# the level starts again from its floorplan.
restart-floorplan-%: $(CELL_LIST)
	@$(call orfs,$*) clean_floorplan clean_place

# Engine abstract
# One session per corner (flow/engine_views.tcl), from an SDC without set_driving_cell: write_timing_model
# counts the port driver into every arc, and with several corners loaded every view gets the slow
# clock-to-output. The model then takes the corrections of that session (scripts/view_corrections.py):
# derated check arcs as tables over the data slew, an early clock-to-output arc beside the late one, late
# arcs timed at each load, and the cells' slew limit on the inputs.
# ABSTRACT_STAGE is the engine database the views come from: 6_final for the
# hand-off, 3_place for CI, which places the engine but does not route it.
ifneq ($(filter ci,$(MAKECMDGOALS)),)
ABSTRACT_STAGE ?= 3_place
endif
ABSTRACT_STAGE ?= 6_final
abstract_needs_3_place = place
abstract_needs_6_final = finish
ABSTRACT_CORNERS = slow typical fast
ENGINE_RESULTS = $(CURDIR)/build/epd_engine/results/asap7/epd_engine/$(ENGINE_VARIANT)
ENGINE_VIEWS = $(ENGINE_RESULTS)/epd_engine.lef $(foreach corner,$(ABSTRACT_CORNERS),$(ENGINE_RESULTS)/epd_engine_$(corner).lib) \
	$(ENGINE_RESULTS)/epd_engine_clock_latency.txt

.PHONY: abstract abstract-epd_engine
abstract: abstract-epd_engine
abstract-epd_engine:
	# An ECO variant holds only its final database, which the ECO wrote: ORFS would rebuild it from synthesis.
	# A round that is a link to its source (make signoff) has no logs of its own: ORFS would run the final
	# report again under the round's name and write a new GDS, whose bytes no engine sign-off has read (the
	# top's levels check failed so in the fourteenth pass).
	if [ ! -L $(ENGINE_RESULTS) ] && [ ! -f $(ENGINE_RESULTS)/eco_from ]; then \
		$(MAKE) --no-print-directory $(abstract_needs_$(ABSTRACT_STAGE))-epd_engine FLOW_VARIANT=$(ENGINE_VARIANT) ABSTRACT_STAGE=$(ABSTRACT_STAGE); fi
	$(MAKE) --no-print-directory FLOW_VARIANT=$(ENGINE_VARIANT) ABSTRACT_STAGE=$(ABSTRACT_STAGE) $(ENGINE_VIEWS)

$(ENGINE_VIEWS) &: $(ENGINE_RESULTS)/$(ABSTRACT_STAGE).odb $(ENGINE_RESULTS)/$(ABSTRACT_STAGE).sdc
	ln -sf $(ABSTRACT_STAGE).odb $(ENGINE_RESULTS)/$(ABSTRACT_STAGE)_views.odb
	# The abstract and the latency read the extracted parasitics under the views' stem when the stage has them.
	if [ -f $(ENGINE_RESULTS)/$(ABSTRACT_STAGE).spef ]; then \
		ln -sf $(ABSTRACT_STAGE).spef $(ENGINE_RESULTS)/$(ABSTRACT_STAGE)_views.spef; fi
	awk '/^set_driving_cell/ { skip = 1 } !skip { print } skip && !/\\$$/ { skip = 0 }' \
		$(ENGINE_RESULTS)/$(ABSTRACT_STAGE).sdc > $(ENGINE_RESULTS)/$(ABSTRACT_STAGE)_views.sdc
	! grep -q set_driving_cell $(ENGINE_RESULTS)/$(ABSTRACT_STAGE)_views.sdc
	@for corner in $(ABSTRACT_CORNERS); do \
		$(call orfs,epd_engine) run RUN_SCRIPT=$(CURDIR)/flow/engine_views.tcl RUN_LOG_NAME_STEM=engine_views_$$corner \
			CORNERS=$$corner ABSTRACT_SOURCE=$(ABSTRACT_STAGE)_views || exit 1; \
		python3 scripts/view_corrections.py --model $(ENGINE_RESULTS)/epd_engine_$${corner}_model.lib \
			--corrections $(ENGINE_RESULTS)/epd_engine_$${corner}_corrections.txt \
			--out $(ENGINE_RESULTS)/epd_engine_$$corner.lib || exit 1; \
	done
	@$(call orfs,epd_engine) run RUN_SCRIPT=$(CURDIR)/flow/engine_latency.tcl RUN_LOG_NAME_STEM=engine_latency \
		CORNERS=slow ABSTRACT_SOURCE=$(ABSTRACT_STAGE)_views
	grep -q '^mean_ps ' $(ENGINE_RESULTS)/epd_engine_clock_latency.txt

# Timing ECO on a routed level
# make eco-LEVEL FLOW_VARIANT=eco ECO_FROM=main: repairs the routed run ECO_FROM on sign-off's extracted
# parasitics of that run (so it follows a signoff run of ECO_FROM), reroutes the touched nets
# (flow/eco.tcl) and writes this variant's final database, report and GDS.
ECO_FROM ?= main
# ECO_REROUTE_ALL_<level> = 1: the ECO reroutes every net on its guides, not only those near its changes.
# The top's incremental reroutes stopped on DRT-1231 in every try of runs t6f and clean eco.
ECO_REROUTE_ALL_epd_engine ?= 0
ECO_REROUTE_ALL_epd_top ?= 1
# ECO_SIGNOFF: the signoff run whose parasitics the ECO reads
ECO_SIGNOFF ?= build/signoff/$*
# ECO_SCRIPT: the round's script, flow/eco.tcl unless the round list names another (flow/eco_promote.tcl)
ECO_SCRIPT ?= flow/eco.tcl
# ECO_INCREMENTAL_TRIES: tries of an incremental reroute before one that reroutes every net (see below)
ECO_INCREMENTAL_TRIES ?= 1
eco-%: $(CELL_LIST)
	test "$(FLOW_VARIANT)" != "$(ECO_FROM)"
	test -f $(ECO_SIGNOFF)/parasitics/SS.spef
	mkdir -p $(call results,$*)
	# Sign-off's synthesized netlist of this variant is the run's own: an ECO changes no function.
	cp $(CURDIR)/build/$*/results/asap7/$*/$(ECO_FROM)/1_2_yosys.v $(call results,$*)/1_2_yosys.v
	for stem in 5_route 6_1_fill 6_final; do \
		cp $(CURDIR)/build/$*/results/asap7/$*/$(ECO_FROM)/6_final.sdc $(call results,$*)/$$stem.sdc; done
	# A try that the router stops on pins without access point (DRT-1231) adds them to the retry list and
	# fails. The next try starts again from the source: up to ECO_INCREMENTAL_TRIES tries in all reroute
	# the touched nets and those of the listed pins, and then one reroutes every net on its guides
	# (ECO_REROUTE_ALL, flow/eco.tcl), which ECO_REROUTE_ALL_<level> asks for from the first try. A stop
	# in that mode ends the ECO.
	rm -f $(call results,$*)/6_0_eco_retry_pins.txt
	@reroute=$(ECO_REROUTE_ALL_$*); for try in $$(seq 1 $$(($(ECO_INCREMENTAL_TRIES) + 1))); do \
		if $(call orfs,$*) run RUN_SCRIPT=$(CURDIR)/$(ECO_SCRIPT) RUN_LOG_NAME_STEM=6_0_eco \
			ECO_SOURCE=$(CURDIR)/build/$*/results/asap7/$*/$(ECO_FROM)/6_final.odb \
			ECO_SDC=$(CURDIR)/build/$*/results/asap7/$*/$(ECO_FROM)/6_final.sdc \
			ECO_SPEF_DIR=$(CURDIR)/$(ECO_SIGNOFF)/parasitics \
			ECO_REROUTE_ALL=$$reroute \
			ECO_RETRY_PINS=$(call results,$*)/6_0_eco_retry_pins.txt; then break; fi; \
		count=$$(cat $(call results,$*)/6_0_eco_retry_pins.txt 2>/dev/null | wc -l); \
		if [ "$$count" = 0 ] || [ "$$reroute" = 1 ]; then echo "eco-$*: try $$try failed"; exit 1; fi; \
		cp $(CURDIR)/build/$*/logs/asap7/$*/$(FLOW_VARIANT)/6_0_eco.log $(CURDIR)/build/$*/logs/asap7/$*/$(FLOW_VARIANT)/6_0_eco_try$$try.log; \
		if [ $$try -ge $(ECO_INCREMENTAL_TRIES) ]; then reroute=1; \
			echo "eco-$*: try $$try stopped on DRT-1231 ($$count pins); starting again with every net rerouted"; \
		else echo "eco-$*: try $$try stopped on DRT-1231 ($$count pins); starting again with their nets rerouted too"; fi; \
	done
	@$(call orfs,$*) do-6_report do-gds
	echo $(ECO_FROM) > $(call results,$*)/eco_from

# Floorplan and scan check of a placed level
# CHECK_STAGE picks the database, 3_place by default; 2_floorplan works before placement.
CHECK_STAGE ?= 3_place

check-floorplan-%: $(CELL_LIST)
	@# ORFS would run a linked round's final report again under its name (see abstract-epd_engine).
	@if [ -L $(call results,$*) ] || [ -f $(call results,$*)/eco_from ]; then $(call orfs,$*) vars; \
	else $(call orfs,$*) $(call results,$*)/$(CHECK_STAGE).odb vars; fi
	# An ECO variant holds no floorplan database: the check takes that of the routed run its rounds began from.
	variant=$(FLOW_VARIANT); while [ -f build/$*/results/asap7/$*/$$variant/eco_from ]; do \
		variant=$$(cat build/$*/results/asap7/$*/$$variant/eco_from); done; \
	openroad -python -exit -no_splash -threads $(NUM_CORES_$*) scripts/check_floorplan.py \
		--level $* \
		--odb $(call results,$*)/$(CHECK_STAGE).odb \
		--floorplan build/$*/results/asap7/$*/$$variant/2_floorplan.odb \
		--settings build/$*/objects/asap7/$*/$(FLOW_VARIANT)/vars.sh

.PHONY: check-floorplan
check-floorplan: $(addprefix check-floorplan-,$(LEVELS))

# Picture of a placed level for the run records
# IMAGE_STAGE picks the database, 3_place by default.
IMAGE_STAGE ?= 3_place
image-%:
	mkdir -p runs
	printf 'source flow/lib.tcl\nread_db %s\nsave_layout_image %s\n' $(call results,$*)/$(IMAGE_STAGE).odb runs/$*_$(IMAGE_STAGE).png \
		| QT_QPA_PLATFORM=offscreen openroad -no_splash -gui -exit /dev/stdin > build/$*/image.log
	test -s runs/$*_$(IMAGE_STAGE).png
	# Committed pictures are 1,600 pixels wide in 64 colours (ImageMagick).
	convert runs/$*_$(IMAGE_STAGE).png -resize '1600x>' -colors 64 runs/$*_$(IMAGE_STAGE).png

# Constraints and taps before routing
# The engine is judged on its placed database, the top (not placed in CI) on its netlist.
early_input_epd_engine = $(call results,epd_engine)/3_place.odb
early_input_epd_top = $(call results,epd_top)/1_2_yosys.v

early-epd_engine: place-epd_engine
early-epd_top: synth-epd_top

early-%:
	signoff run signoff/$*.toml --early $(early_input_$*)

.PHONY: early
early: $(addprefix early-,$(LEVELS))

# Continuous integration
# Both benches pass, so coverage and mutants run on every landing too. CI places the engine,
# the main partition, and synthesizes the top against the engine's views.
.PHONY: ci
ci-signoff-%:
	signoff run signoff/$*.toml --only lock,design,bench,coverage,mutants

ci: $(addprefix ci-signoff-,$(LEVELS)) xcheck cells-selftest cells-report-epd_engine cells-report-epd_top check-floorplan-epd_engine early

# Sign-off of both levels
# Rebuilds each level to GDS from a clean checkout, runs the command at both
# levels and then the project's own checks on signoff's netlists and
# parasitics. It takes hours and stays out of CI.
# Each level is routed as ROUTED_VARIANT and then repaired by its ECO rounds (ECO_ROUNDS_<level>), each
# from the one before. Ahead of each round its source is timed by sign-off for the extracted parasitics
# that the round reads (ROUTED_CHECKS, in build/signoff/LEVEL-SOURCE). A source that passes those checks
# is not repaired again: the round's results folder is then a link to it. Otherwise that verdict is partial
# and does not stop the chain. The last round's whole run is the level's verdict.
# The top is built on the engine's last round.
# The chain outlasts a session, so it resumes: a stamp under build/stamps holds
# the checksum of the database that a sign-off read (for the last round, one
# that passed), and a step is skipped only while that database is unchanged.
ROUTED_VARIANT ?= main
ECO_VARIANT ?= eco
# Margins of the rounds (ps, over the source's sign-off parasitics):
# - Hold 6 ps in the top's incremental rounds: the views' stated accuracy (2 ps, make views) and what the
#   reroute after the repair took from the repaired paths in release 1.0's third round (11 ps of margin,
#   7.7 ps in the flow's final report).
# - Setup 10 ps in the incremental rounds: that round kept 1.4 ps of its 10; with 5 ps, the second round's
#   reroute slowed one repaired path by 39 ps.
# - The top's first round reroutes every net (its incremental reroute stops on DRT-1231) with 15 and 12 ps
#   (flow/epd_top/config.mk); in release 1.0 it left one endpoint 13.5 ps short, for the next round.
# - The engine's rounds keep its flow's margins (10 ps setup, 15 ps hold, flow/common.mk), which also cover
#   the 4 to 6 ps by which hold inside a block reads worse in flat timing than alone.
ECO_ROUNDS_epd_engine ?= $(ECO_VARIANT) $(ECO_VARIANT)2
# - The top's second round moves no cell: it reroutes each net that drives a pin over the slew limit in
#   sign-off's SS report of the round before on M6 and M7 (flow/eco_promote.tcl, where the reason stands).
#   It is a link to its source when that source passes sign-off's electrical check, since it then has no
#   pin to promote. It follows the first round directly because that round's slew repair leaves such nets
#   as they were: in the thirteenth pass, round eco kept the two tone-register nets of 130 um on M2 (362 ps
#   at SS) with their driver and wiring unchanged, and the incremental rounds run the same repair. The
#   top's ECO now also buffers such nets at the middle (ECO_SPLIT_BUFFER, flow/epd_top/config.mk), so this
#   round serves the nets that the split leaves: those that a port drives, or of more than three loads.
#   The rounds after it are incremental rounds for what the promotion's reroute leaves.
ECO_ROUNDS_epd_top ?= $(ECO_VARIANT) $(ECO_VARIANT)2 $(ECO_VARIANT)3 $(ECO_VARIANT)4 $(ECO_VARIANT)5 $(ECO_VARIANT)6
ECO_ONLY_FOR_epd_top_$(ECO_VARIANT)2 ?= electrical
ECO_ARGS_epd_top_$(ECO_VARIANT)2 ?= ECO_SCRIPT=flow/eco_promote.tcl ECO_PROMOTE_HORIZONTAL=M6 ECO_PROMOTE_VERTICAL=M7 \
	ECO_SLEW_REPORT=$(CURDIR)/build/signoff/epd_top-$$prev/timing/func/SS/max_slew.rpt ECO_REROUTE_ALL_epd_top=1
ECO_ARGS_epd_top_$(ECO_VARIANT)3 ?= ECO_SETUP_MARGIN=10 ECO_HOLD_MARGIN=6 ECO_REROUTE_ALL_epd_top=0
ECO_ARGS_epd_top_$(ECO_VARIANT)4 ?= ECO_SETUP_MARGIN=10 ECO_HOLD_MARGIN=6 ECO_REROUTE_ALL_epd_top=0
ECO_ARGS_epd_top_$(ECO_VARIANT)5 ?= ECO_SETUP_MARGIN=10 ECO_HOLD_MARGIN=6 ECO_REROUTE_ALL_epd_top=0
# - The sixth round is incremental and stays so for up to four tries. In the chain on the earlier RTL,
#   whose fourth round was the promotion, round eco5's repair read every endpoint at +10.4 ps or more,
#   and after its retry had rerouted every net sign-off read the path from u_collector.job_buffer to
#   u_decoder.gather.dematch.column_q[0] at -6.9 ps; an incremental try reroutes only the nets that
#   changed (run records, eleventh pass).
#   Its setup repair leaves buffering out: the first try stopped on RSZ-0074 when the buffer move asked the
#   global route for the tree of u_collector.job_buffer's net (1 of 17 loads reached), and round eco5 had
#   reached +10.4 ps on these paths with sizing, threshold-voltage swaps and pin swaps alone.
ECO_ARGS_epd_top_$(ECO_VARIANT)6 ?= ECO_SETUP_MARGIN=10 ECO_HOLD_MARGIN=6 ECO_REROUTE_ALL_epd_top=0 ECO_INCREMENTAL_TRIES=4 \
	ECO_SETUP_SEQUENCE=unbuffer,sizeup,swap
final_variant = $(lastword $(ECO_ROUNDS_$(1)))
signoff_vars_epd_engine = -D variant=$(1)
signoff_vars_epd_top = -D variant=$(1) -D engine_variant=$(call final_variant,epd_engine)
STAMPS = build/stamps
ROUTED_CHECKS ?= parasitics,slack,clocks,electrical
# The last round's run writes its figures into runs/signoff.csv, which is then committed with the
# run's records ('record' compares later runs with them). SIGNOFF_RECORD= leaves the file alone.
SIGNOFF_RECORD ?= --record
stamp_current = { test -f $(1) -a -f $(2) && test "$$(md5sum < $(2))" = "$$(cat $(1))"; }
# $(call checks_passed,REPORT): true when every check that a sign-off report ran passed
checks_passed = python3 -c 'import json, sys; checks = json.load(open(sys.argv[1]))["checks"]; \
	statuses = [check["status"] for check in checks.values()]; \
	sys.exit(0 if "pass" in statuses and set(statuses) <= {"pass", "n/a"} else 1)' $(1)
# $(call check_passed,REPORT,CHECK): true when the sign-off report ran CHECK and it passed
check_passed = python3 -c 'import json, sys; checks = json.load(open(sys.argv[1]))["checks"]; \
	sys.exit(0 if checks.get(sys.argv[2], {}).get("status") == "pass" else 1)' $(1) $(2)
# ECO_ONLY_FOR_<level>_<round> names the check that a round repairs. When its source passes that check,
# the round has nothing to do and is a link to its source, as a source that passes every check is.
# $(call eco_round,LEVEL,ROUND): shell lines that build ROUND from the variant named by $$prev unless
# ROUND stands (its eco_from, or a link to a source that passed), and then set prev to ROUND
round_dir = build/$(1)/results/asap7/$(1)/$(2)
eco_round = if [ ! -L $(call round_dir,$(1),$(2)) ] && [ ! -f $(call round_dir,$(1),$(2))/eco_from ]; then \
		if [ $$prev = $(ROUTED_VARIANT) ]; then \
			$(MAKE) --no-print-directory finish-$(1) FLOW_VARIANT=$(ROUTED_VARIANT) \
				ENGINE_VARIANT=$(call final_variant,epd_engine); fi; \
		source=$(call round_dir,$(1),$$prev)/6_final.odb; \
		if [ ! -L $(call round_dir,$(1),$$prev) ] && ! $(call stamp_current,$(STAMPS)/$(1).$$prev.done,$$source); then \
			signoff run signoff/$(1).toml $(call signoff_vars_$(1),$$prev) \
				--only $(ROUTED_CHECKS) --out build/signoff/$(1)-$$prev || true; \
			md5sum < $$source > $(STAMPS)/$(1).$$prev.done; fi; \
		if [ -L $(call round_dir,$(1),$$prev) ] || $(call checks_passed,build/signoff/$(1)-$$prev/report.json); then \
			echo "$(1): $$prev passes $(ROUTED_CHECKS), so round $(2) is $$prev"; \
			rm -rf $(call round_dir,$(1),$(2)); ln -s $$prev $(call round_dir,$(1),$(2)); \
		elif [ -n "$(ECO_ONLY_FOR_$(1)_$(2))" ] && \
			$(call check_passed,build/signoff/$(1)-$$prev/report.json,$(ECO_ONLY_FOR_$(1)_$(2))); then \
			echo "$(1): $$prev passes $(ECO_ONLY_FOR_$(1)_$(2)), which round $(2) repairs, so round $(2) is $$prev"; \
			rm -rf $(call round_dir,$(1),$(2)); ln -s $$prev $(call round_dir,$(1),$(2)); \
		else \
			$(MAKE) --no-print-directory eco-$(1) FLOW_VARIANT=$(2) ENGINE_VARIANT=$(call final_variant,epd_engine) \
				ECO_FROM=$$prev ECO_SIGNOFF=build/signoff/$(1)-$$prev $(ECO_ARGS_$(1)_$(2)); fi; \
	fi; \
	prev=$(2);

.PHONY: signoff own-checks views
signoff-epd_top: signoff-epd_engine

signoff-%:
	mkdir -p $(STAMPS)
	if $(call stamp_current,$(STAMPS)/$*.$(call final_variant,$*).pass,build/$*/results/asap7/$*/$(call final_variant,$*)/6_final.odb); then \
		echo "signoff-$*: $(call final_variant,$*) passed on its current database"; exit 0; fi; \
	prev=$(ROUTED_VARIANT); \
	$(foreach round,$(ECO_ROUNDS_$*),$(call eco_round,$*,$(round))) \
	signoff run signoff/$*.toml $(call signoff_vars_$*,$(call final_variant,$*)) $(SIGNOFF_RECORD); \
	md5sum < build/$*/results/asap7/$*/$(call final_variant,$*)/6_final.odb > $(STAMPS)/$*.$(call final_variant,$*).pass

own-checks: xcheck scan-shift flat-timing clock-tree cells-report
	$(MAKE) --no-print-directory check-floorplan-epd_engine CHECK_STAGE=6_final FLOW_VARIANT=$(ENGINE_VARIANT)
	$(MAKE) --no-print-directory check-floorplan-epd_top CHECK_STAGE=6_final

signoff: signoff-epd_engine signoff-epd_top
	$(MAKE) --no-print-directory own-checks views FLOW_VARIANT=$(call final_variant,epd_top) \
		ENGINE_VARIANT=$(call final_variant,epd_engine)

# Hand-off views
# GDS, netlist, SPEF and SDC of each level as signed off, the engine's LEF and
# Liberty, written as above, and the top's, written by generate_abstract. The manifest
# fails on a missing view or on signoff runs of other variants, and the engine views are
# then compared with flat timing on every engine port path of the top (views-vs-flat).
VIEWS_DIR = build/views

views: abstract-epd_engine
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_DIR)/epd_engine $(VIEWS_DIR)/epd_top
	cp $(ENGINE_VIEWS) $(VIEWS_DIR)/epd_engine/
	cp $(ENGINE_RESULTS)/6_final.gds $(VIEWS_DIR)/epd_engine/epd_engine.gds
	cp build/signoff/epd_engine/layout/final.v $(VIEWS_DIR)/epd_engine/epd_engine.v
	for spef in build/signoff/epd_engine/parasitics/*.spef; do cp $$spef $(VIEWS_DIR)/epd_engine/epd_engine_$$(basename $$spef); done
	cp constraints/epd_engine_*.sdc $(VIEWS_DIR)/epd_engine/
	cp $(call results,epd_top)/6_final.gds $(VIEWS_DIR)/epd_top/epd_top.gds
	cp build/signoff/epd_top/layout/final.v $(VIEWS_DIR)/epd_top/epd_top.v
	for spef in build/signoff/epd_top/parasitics/*.spef; do cp $$spef $(VIEWS_DIR)/epd_top/epd_top_$$(basename $$spef); done
	cp constraints/epd_top_*.sdc $(VIEWS_DIR)/epd_top/
	ln -sf 6_final.odb $(call results,epd_top)/6_final_views.odb
	ln -sf 6_final.spef $(call results,epd_top)/6_final_views.spef
	awk '/^set_driving_cell/ { skip = 1 } !skip { print } skip && !/\\$$/ { skip = 0 }' \
		$(call results,epd_top)/6_final.sdc > $(call results,epd_top)/6_final_views.sdc
	@for corner in $(ABSTRACT_CORNERS); do \
		$(call orfs,epd_top) do-generate_abstract CORNERS=$$corner ABSTRACT_SOURCE=6_final_views; \
	done
	# generate_abstract names its views after DESIGN_NAME, one Liberty file per corner.
	cp $(call results,epd_top)/epd_top.lef $(foreach corner,$(ABSTRACT_CORNERS),$(call results,epd_top)/epd_top_$(corner).lib) \
		$(VIEWS_DIR)/epd_top/
	python3 scripts/views_manifest.py --views $(VIEWS_DIR) --flow-variant $(FLOW_VARIANT) \
		--engine-variant $(ENGINE_VARIANT) --signoff build/signoff
	$(MAKE) --no-print-directory views-vs-flat ENGINE_VARIANT=$(ENGINE_VARIANT)
