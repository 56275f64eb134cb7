# Project checks beside signoff: X check, scan shift, flat timing, clock tree
# The layout checks read signoff's final netlists and parasitics of each level, so they follow a whole signoff run.

CHECKS_DIR = build/checks
ENGINE_SIGNOFF ?= build/signoff/epd_engine
TOP_SIGNOFF ?= build/signoff/epd_top
CHECK_THREADS ?= 4

# Four-state reset check on the RTL
.PHONY: xcheck
xcheck:
	python3 tests/xcheck/xcheck.py --build $(CHECKS_DIR)/xcheck

# Scan shift through every chain
.PHONY: scan-shift
scan-shift: scan-shift-epd_engine scan-shift-epd_top

scan-shift-epd_engine:
	python3 scripts/scan_shift.py --top epd_engine \
		--netlist $(ENGINE_SIGNOFF)/layout/final.v \
		--build $(CHECKS_DIR)/scan_shift/epd_engine

scan-shift-epd_top:
	python3 scripts/scan_shift.py --top epd_top \
		--netlist $(TOP_SIGNOFF)/layout/final.v \
		--block $(ENGINE_SIGNOFF)/layout/final.v \
		--build $(CHECKS_DIR)/scan_shift/epd_top

# Flat timing, one session for each mode and corner
FLAT_MODES = func shift
FLAT_CORNERS = SS FF

.PHONY: flat-timing
flat-timing: $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),flat-timing-$(mode)-$(corner)))

flat-timing-%:
	mkdir -p $(CHECKS_DIR)/flat_timing
	MODE=$(word 1,$(subst -, ,$*)) CORNER=$(word 2,$(subst -, ,$*)) \
	FLAT_TOP_DIR=$(TOP_SIGNOFF) FLAT_ENGINE_DIR=$(ENGINE_SIGNOFF) \
	sta -no_splash -exit -threads $(CHECK_THREADS) scripts/flat_timing.tcl \
		> $(CHECKS_DIR)/flat_timing/$*.log 2>&1 \
		|| { grep -E '^(FLAT|flat_timing|Error)' $(CHECKS_DIR)/flat_timing/$*.log; exit 1; }
	grep -E '^FLAT' $(CHECKS_DIR)/flat_timing/$*.log

# clk_core insertion and skew over both levels
.PHONY: clock-tree
clock-tree: $(foreach corner,$(FLAT_CORNERS),clock-tree-$(corner))

clock-tree-%:
	mkdir -p $(CHECKS_DIR)/clock_tree
	CORNER=$* FLAT_TOP_DIR=$(TOP_SIGNOFF) FLAT_ENGINE_DIR=$(ENGINE_SIGNOFF) \
	sta -no_splash -exit -threads $(CHECK_THREADS) scripts/clock_tree.tcl \
		> $(CHECKS_DIR)/clock_tree/$*.log 2>&1 \
		|| { grep -E '^(CLOCK|clock_tree|FLAT|flat_timing|Error)' $(CHECKS_DIR)/clock_tree/$*.log; exit 1; }
	grep -E '^(CLOCK|clock_tree)' $(CHECKS_DIR)/clock_tree/$*.log

# Engine views against flat timing, on every engine port path of the top
VIEWS_VS_FLAT_DIR = $(CHECKS_DIR)/views_vs_flat
.PHONY: views-vs-flat
views-vs-flat:
	mkdir -p $(VIEWS_VS_FLAT_DIR)
	rm -f $(VIEWS_VS_FLAT_DIR)/*.txt
	for side in views flat; do for corner in SS FF; do \
		SIDE=$$side CORNER=$$corner OUT=$(VIEWS_VS_FLAT_DIR)/$${side}_$$corner.txt ENGINE_VIEWS_DIR=$(ENGINE_RESULTS) \
		FLAT_TOP_DIR=$(TOP_SIGNOFF) FLAT_ENGINE_DIR=$(ENGINE_SIGNOFF) \
		sta -no_splash -exit -threads $(CHECK_THREADS) scripts/views_vs_flat.tcl \
			> $(VIEWS_VS_FLAT_DIR)/$${side}_$$corner.log 2>&1 & \
	done; done; wait
	python3 scripts/views_vs_flat.py --dir $(VIEWS_VS_FLAT_DIR) | tee $(VIEWS_VS_FLAT_DIR)/report.txt; \
		exit $${PIPESTATUS[0]}
