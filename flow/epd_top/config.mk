# Top level: own logic, three SRAMs and four engines

export DESIGN_NAME = epd_top
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export VERILOG_FILES = $(wildcard $(PROJECT_DIR)/rtl/common/*.sv) $(wildcard $(PROJECT_DIR)/rtl/top/*.sv)
export SDC_FILE = $(PROJECT_DIR)/constraints/epd_top_func.sdc
export SRAM_MACROS = fakeram_256x64

# Engine views
# Synthesis takes the engine as its slow Liberty cell, not as RTL, so that the
# engine stays one black box with its own ports.
ENGINE_VARIANT ?= $(FLOW_VARIANT)
ENGINE_RESULTS = $(PROJECT_DIR)/build/epd_engine/results/asap7/epd_engine/$(ENGINE_VARIANT)
export ADDITIONAL_LEFS += $(ENGINE_RESULTS)/epd_engine.lef
export ADDITIONAL_LIBS += $(ENGINE_RESULTS)/epd_engine_slow.lib
export SLOW_LIB_FILES += $(ENGINE_RESULTS)/epd_engine_slow.lib
export FAST_LIB_FILES += $(ENGINE_RESULTS)/epd_engine_fast.lib
export TYPICAL_LIB_FILES += $(ENGINE_RESULTS)/epd_engine_typical.lib
# The top's GDS takes each engine's layout from the engine run it is built on
export ADDITIONAL_GDS += $(ENGINE_RESULTS)/6_final.gds
# The engine's insertion delay, written with its views, times the top's engine trunk
export EPD_ENGINE_RESULTS = $(ENGINE_RESULTS)

# Synthesis
# State machines keep the RTL's encoding. Yosys's fsm pass recodes them one-hot
# under the same register names (the parser's token kind, the gather's and the
# candidate walk's states, the CRC check's), and sign-off's rtl check found no
# partner for them. The engine's two machines are left to the pass.
export SYNTH_ARGS = -nofsm

# Floorplan
export DIE_AREA = 0 0 794.88 267.84
export CORE_AREA = 2.16 2.16 792.72 265.68
export MAX_ROUTING_LAYER = M7
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# Placement
export PLACE_DENSITY = 0.60

# Clock tree
# The tree builder clocks the top's own registers; the engines hang on a trunk of our own.
# A scan link inside one leaf cluster has only the SDFH's clock-to-QN against
# a negative SI hold time, less 8 ps of uncertainty, which sits under the
# blocks' 15 ps margin: 9,111 of run t1's 10,314 hold buffers fed scan inputs.
# The top is not read inside another level, so it keeps 5 ps, and the ECO
# repairs what sign-off's parasitics still show.
export HOLD_SLACK_MARGIN = 5
export PRE_CTS_TCL = $(LEVEL_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(LEVEL_DIR)/cts_post.tcl

# Routing
# Layers by resistance for the critical tenth of the nets. Nets across the engine row cannot be split,
# since the engines block M1 to M6 and the row has no cell rows, and the router had put them on M3
# (36 ohm/um, 192 um across). On a probe of this RTL to global route (engine views from placement),
# 8 of the 10 crossings went to M7, the slew misses on signal nets after the repair below fell from 7
# to 0 and the worst setup slack on global-route parasitics from -215 to -22 ps (run records, twelfth pass).
export ENABLE_RESISTANCE_AWARE = 1
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -critical_nets_percentage 10
# Global route skips its repair. After the tree only the reset input and the
# hold paths that the buffer cap leaves miss at the top, and a second hold
# pass would stop at the same cap.
export SKIP_INCREMENTAL_REPAIR = 1
# Slew, capacitance and wire length are repaired on the global routes instead,
# where the detours round the engines show (grt_post.tcl).
export POST_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/grt_post.tcl

# ECO
# Level edits ahead of the ECO's repair (flow/eco.tcl)
export ECO_PRE_TCL = $(LEVEL_DIR)/eco_pre.tcl
# Buffers that the slew repairs of the global route stage and of the ECO leave
# out: a BUFx2 ahead of a net across an engine channel made run ct2f worse.
export ECO_REPAIR_HOLD_BACK = */BUFx2_ASAP7_75t_* */BUFx3_ASAP7_75t_*
# Margins of the ECO's repair. At 10 ps of setup and 5 of hold (run t6e) sign-off still read
# -1.7 ps of setup and -0.2 ps of hold at FF, and flat timing -5.4 ps of hold out of an engine:
# sign-off's paths came out 12 ps and 5 ps worse than the ECO's own estimate.
# At 15 and 10 (round eco of the thirteenth pass), sign-off read +11.5 ps of setup and +0.7 ps of hold:
# the reroute of every net took up to 9.3 ps from the repaired hold paths, so hold keeps 12.
export ECO_SETUP_MARGIN ?= 15
export ECO_HOLD_MARGIN ?= 12
# Long nets that the ECO's slew repair leaves over the limit get a buffer at the middle (flow/eco.tcl):
# nets of up to three loads whose farthest load is 40 um or more from the driver. The tone-register nets
# that round eco of the thirteenth pass left were one-load nets of 132 and 135 um on M2 driven by a BUFx5.
export ECO_SPLIT_BUFFER = BUFx4_ASAP7_75t_L
export ECO_SPLIT_MIN_LENGTH = 40
export ECO_SPLIT_MAX_LOADS = 3
