# Raichur-EGS implementation flow
#
# Each stage has two stamps. NAME.src holds the hash of the stage's own
# scripts, sources, constraints and settings, and is written while make
# reads this file, touched only when that hash changes. NAME.sha holds the
# hash of NAME.src and of the results the stage reads, and is touched only
# when their content changes, when it also removes the stage's result. A
# stage result depends on its NAME.sha, so make redoes a stage when the
# content of an input changes, not its date. A stage whose inputs changed
# and changed back is listed by make -n, and make then only rehashes it.

include flow/config.mk

THREADS ?= 8
export THREADS
SIGNOFF_JOBS ?= 6

BUILD := build
PART := $(BUILD)/egs_part
TOP := $(BUILD)/egs_top
HASH := python3 scripts/stage_hash.py
OPENROAD := openroad -no_init -no_splash -exit
LAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
COMMON_TCL := flow/kit.tcl flow/common.tcl

# $(call settings,NAMES): the named settings as hash arguments
settings = $(foreach name,$(1),--setting '$(name)=$($(name))')

# $(call sources,STAMP,FILES AND SETTINGS): write a stage's source stamp now
sources = $(shell $(HASH) $(1) $(2) 1>&2 || echo 'stage_hash failed for $(1)')

PART_RTL := $(shell python3 scripts/rtl_files.py egs_part 2>/dev/null)
TOP_RTL := $(shell python3 scripts/rtl_files.py egs_top 2>/dev/null)
PART_SDC := flow/sdc/egs_part_func.sdc
PART_SHIFT_SDC := flow/sdc/egs_part_shift.sdc
TOP_SDC := flow/sdc/egs_top_func.sdc
TOP_SHIFT_SDC := flow/sdc/egs_top_shift.sdc
BACKEND_TCL := flow/backend.tcl flow/reports.tcl $(COMMON_TCL)
TOP_COMMON_TCL := $(COMMON_TCL) flow/rc_egs_top.tcl
TOP_BACKEND_TCL := $(BACKEND_TCL) flow/rc_egs_top.tcl

# The top reads the routed partition's views. TOP_VIEWS names the placed
# partition's instead, for a top placed before the partition is routed.
TOP_VIEWS ?= $(PART)/views
PART_VIEWS := $(TOP_VIEWS)/egs_part.lef $(foreach corner,ff tt ss,$(TOP_VIEWS)/egs_part_$(corner).lib \
	$(TOP_VIEWS)/egs_part_$(corner)_early.lib $(TOP_VIEWS)/egs_part_$(corner)_budget.lib \
	$(TOP_VIEWS)/egs_part_$(corner)_budget_early.lib)
CELL_GDS := $(foreach tag,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
KIT_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	$(foreach tag,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
	$(foreach master,fakeram_256x128 fakeram7_256x32,$(FLOW_HOME)/platforms/asap7/lef/$(master).lef)

PART_CHAINS := $(shell python3 scripts/scan_chains.py egs_part)
TOP_CHAINS := $(shell python3 scripts/scan_chains.py egs_top)

# Settings each stage reads, by level
SYNTH_SETTINGS := VT_FLAVOURS SYNTH_VT_FLAVOURS SYNTH_PERIOD_PS
PART_FLOORPLAN_SETTINGS := VT_FLAVOURS PART_UTILISATION PART_CELL_MARGIN PART_ASPECT PART_EXTRA_ROW_PAIRS
PART_GLOBAL_SETTINGS := VT_FLAVOURS PART_PLACE_DENSITY PART_PORT_BUFFERS_AT_PORTS PART_REPAIR_OUTPUT_LOAD_FF PART_REPAIR_INPUT_SLEW_CLOSURE
TOP_GLOBAL_SETTINGS := VT_FLAVOURS TOP_BLOCK_VIEW_KIND TOP_PLACE_DENSITY TOP_PORT_BUFFERS_AT_PORTS
PART_CTS_SETTINGS := VT_FLAVOURS PART_REPAIR_OUTPUT_LOAD_FF PART_REPAIR_INPUT_SLEW_CLOSURE CLOCK_WIRE_LAYER CLOCK_BUFFERS PART_CLOCK_DUMMY_LOADS PART_INSERTION_TARGET_PS CLOCK_PIN_SLEW_PS SETUP_MARGIN_PS \
	PART_HOLD_MARGIN_PS PART_HOLD_DELAY_CELLS
TOP_CTS_SETTINGS := VT_FLAVOURS TOP_BLOCK_VIEW_KIND CLOCK_WIRE_LAYER CLOCK_BUFFERS SETUP_MARGIN_PS TOP_HOLD_MARGIN_PS
PART_GROUTE_SETTINGS := VT_FLAVOURS PART_REPAIR_OUTPUT_LOAD_FF PART_REPAIR_INPUT_SLEW_CLOSURE CLOCK_WIRE_LAYER PART_ROUTE_TOP ROUTE_ADJUSTMENT PART_SLEW_MARGIN_PCT \
	SETUP_MARGIN_PS PART_HOLD_MARGIN_PS PART_HOLD_DELAY_CELLS
TOP_GROUTE_SETTINGS := VT_FLAVOURS TOP_BLOCK_VIEW_KIND CLOCK_WIRE_LAYER TOP_ROUTE_TOP ROUTE_ADJUSTMENT TOP_SLEW_MARGIN_PCT \
	SETUP_MARGIN_PS TOP_HOLD_MARGIN_PS TOP_MAX_FANOUT TOP_MAX_DISPLACEMENT
PART_ROUTE_SETTINGS := VT_FLAVOURS PART_REPAIR_OUTPUT_LOAD_FF PART_REPAIR_INPUT_SLEW_CLOSURE PART_ROUTE_TOP DETAILED_ROUTE_ITERATIONS
TOP_ROUTE_SETTINGS := VT_FLAVOURS TOP_BLOCK_VIEW_KIND TOP_ROUTE_TOP DETAILED_ROUTE_ITERATIONS
PART_ECO_SETTINGS := VT_FLAVOURS PART_REPAIR_OUTPUT_LOAD_FF PART_REPAIR_INPUT_SLEW_CLOSURE ECO_GUARD_PS PART_ECO_HOLD_TARGET_PS ECO_SETUP_TARGET_PS
TOP_ECO_SETTINGS := VT_FLAVOURS TOP_BLOCK_VIEW_KIND ECO_GUARD_PS TOP_ECO_HOLD_TARGET_PS ECO_SETUP_TARGET_PS
PART_RESIZE_SETTINGS := VT_FLAVOURS PART_REPAIR_OUTPUT_LOAD_FF PART_REPAIR_INPUT_SLEW_CLOSURE CLOCK_WIRE_LAYER PART_ROUTE_TOP ECO_SLEW_MARGIN_PCT DETAILED_ROUTE_ITERATIONS \
	ECO_GUARD_PS PART_ECO_HOLD_TARGET_PS ECO_SETUP_TARGET_PS PART_HOLD_DELAY_CELLS
TOP_RESIZE_SETTINGS := VT_FLAVOURS TOP_BLOCK_VIEW_KIND CLOCK_WIRE_LAYER TOP_ROUTE_TOP TOP_ECO_SLEW_MARGIN_PCT DETAILED_ROUTE_ITERATIONS \
	TOP_MAX_DISPLACEMENT ECO_GUARD_PS TOP_ECO_HOLD_TARGET_PS ECO_SETUP_TARGET_PS
PART_FINAL_SETTINGS := VT_FLAVOURS PART_ROUTE_TOP
TOP_FINAL_SETTINGS := VT_FLAVOURS TOP_BLOCK_VIEW_KIND TOP_ROUTE_TOP

# Stage environments: each level's settings under the names the scripts read
PART_ENV := env DESIGN=egs_part RESULT_DIR=$(PART) SDC=$(PART_SDC) SCAN_CHAINS="$(PART_CHAINS)"
PART_REPAIR_ENV := REPAIR_OUTPUT_LOAD_FF=$(PART_REPAIR_OUTPUT_LOAD_FF) REPAIR_INPUT_SLEW_CLOSURE=$(PART_REPAIR_INPUT_SLEW_CLOSURE)
PART_ROUTE_ENV := $(PART_ENV) $(PART_REPAIR_ENV) ROUTE_TOP=$(PART_ROUTE_TOP) HOLD_MARGIN_PS=$(PART_HOLD_MARGIN_PS) \
	PART_CLOCK_DUMMY_LOADS=$(PART_CLOCK_DUMMY_LOADS) \
	SLEW_MARGIN_PCT=$(PART_SLEW_MARGIN_PCT) ECO_HOLD_TARGET_PS=$(PART_ECO_HOLD_TARGET_PS) \
	HOLD_DELAY_CELLS="$(PART_HOLD_DELAY_CELLS)"
TOP_ENV := env DESIGN=egs_top RESULT_DIR=$(TOP) SDC=$(TOP_SDC) BLOCK_VIEWS=$(TOP_VIEWS) BLOCK_VIEW_KIND=$(TOP_BLOCK_VIEW_KIND) \
	SCAN_CHAINS="$(TOP_CHAINS)" SCAN_KEEP_OFF_END="*_sync.stage_first*"
TOP_ROUTE_ENV := $(TOP_ENV) ROUTE_TOP=$(TOP_ROUTE_TOP) HOLD_MARGIN_PS=$(TOP_HOLD_MARGIN_PS) \
	SLEW_MARGIN_PCT=$(TOP_SLEW_MARGIN_PCT) ECO_HOLD_TARGET_PS=$(TOP_ECO_HOLD_TARGET_PS) \
	MAX_FANOUT=$(TOP_MAX_FANOUT) MAX_DISPLACEMENT="$(TOP_MAX_DISPLACEMENT)"

# Source stamps of every stage, by level
PART_SOURCES := \
	$(call sources,$(PART)/synth.src,$(PART_RTL) flow/synth.tcl flow/abc.script flow/kit.tcl $(call settings,$(SYNTH_SETTINGS))) \
	$(call sources,$(PART)/floorplan.src,flow/floorplan_part.tcl flow/floorplan_checks.tcl flow/scan.tcl flow/spares.tcl $(COMMON_TCL) \
		$(PART_SDC) $(call settings,$(PART_FLOORPLAN_SETTINGS))) \
	$(call sources,$(PART)/pdn.src,flow/pdn_part.tcl $(COMMON_TCL) $(call settings,VT_FLAVOURS)) \
	$(call sources,$(PART)/global.src,flow/global_place.tcl flow/port_buffers.tcl flow/scan.tcl flow/spares.tcl flow/spare_cells.txt \
		$(COMMON_TCL) $(PART_SDC) \
		$(call settings,$(PART_GLOBAL_SETTINGS)) --setting 'SCAN_CHAINS=$(PART_CHAINS)') \
	$(call sources,$(PART)/shift.src,flow/check_mode.tcl $(COMMON_TCL) $(PART_SHIFT_SDC) $(call settings,VT_FLAVOURS)) \
	$(call sources,$(PART)/place.src,flow/place.tcl flow/reports.tcl $(COMMON_TCL) $(PART_SDC) \
		$(call settings,VT_FLAVOURS PART_REPAIR_OUTPUT_LOAD_FF PART_REPAIR_INPUT_SLEW_CLOSURE)) \
	$(call sources,$(PART)/views_placed.src,flow/views.tcl scripts/view_limits.py scripts/view_early.py scripts/view_budget.py scripts/budget_table.py $(COMMON_TCL) $(PART_SDC) $(call settings,VT_FLAVOURS VIEW_INPUT_MAX_TRANSITION_PS)) \
	$(call sources,$(PART)/cts.src,flow/cts_part.tcl flow/clock.tcl flow/scan_leaf.tcl flow/scan.tcl flow/spares.tcl $(BACKEND_TCL) $(PART_SDC) \
		$(call settings,$(PART_CTS_SETTINGS))) \
	$(call sources,$(PART)/groute.src,flow/groute.tcl $(BACKEND_TCL) $(PART_SDC) $(call settings,$(PART_GROUTE_SETTINGS))) \
	$(call sources,$(PART)/route.src,flow/route.tcl $(BACKEND_TCL) $(PART_SDC) $(call settings,$(PART_ROUTE_SETTINGS))) \
	$(call sources,$(PART)/eco.src,flow/eco.tcl flow/swaps.tcl flow/extract.tcl $(BACKEND_TCL) $(PART_SDC) \
		$(call settings,$(PART_ECO_SETTINGS))) \
	$(call sources,$(PART)/resize.src,flow/eco_resize.tcl flow/resize_reroute.tcl flow/resize_common.tcl flow/resize_tail.tcl flow/resize_swaps.tcl flow/swaps.tcl flow/extract.tcl $(BACKEND_TCL) $(PART_SDC) \
		$(call settings,$(PART_RESIZE_SETTINGS))) \
	$(call sources,$(PART)/final.src,flow/final.tcl scripts/stream_gds.py scripts/gds_image.py $(BACKEND_TCL) \
		$(PART_SDC) $(call settings,$(PART_FINAL_SETTINGS))) \
	$(call sources,$(PART)/views.src,flow/views.tcl scripts/view_limits.py scripts/view_early.py scripts/view_budget.py scripts/budget_table.py $(COMMON_TCL) $(PART_SDC) $(call settings,VT_FLAVOURS VIEW_INPUT_MAX_TRANSITION_PS))

TOP_SOURCES := \
	$(call sources,$(TOP)/synth.src,$(TOP_RTL) flow/synth.tcl flow/abc.script flow/kit.tcl $(call settings,$(SYNTH_SETTINGS))) \
	$(call sources,$(TOP)/floorplan.src,flow/floorplan_top.tcl flow/floorplan_checks.tcl flow/scan.tcl flow/spares.tcl $(TOP_COMMON_TCL) \
		$(TOP_SDC) $(call settings,VT_FLAVOURS)) \
	$(call sources,$(TOP)/pdn.src,flow/pdn_top.tcl $(TOP_COMMON_TCL) $(call settings,VT_FLAVOURS)) \
	$(call sources,$(TOP)/global.src,flow/global_place.tcl flow/port_buffers.tcl flow/scan.tcl flow/spares.tcl flow/spare_cells.txt \
		$(TOP_COMMON_TCL) $(TOP_SDC) \
		$(call settings,$(TOP_GLOBAL_SETTINGS)) --setting 'SCAN_CHAINS=$(TOP_CHAINS)') \
	$(call sources,$(TOP)/shift.src,flow/check_mode.tcl $(TOP_COMMON_TCL) $(TOP_SHIFT_SDC) $(call settings,VT_FLAVOURS TOP_BLOCK_VIEW_KIND)) \
	$(call sources,$(TOP)/place.src,flow/place.tcl flow/reports.tcl $(TOP_COMMON_TCL) $(TOP_SDC) $(call settings,VT_FLAVOURS TOP_BLOCK_VIEW_KIND)) \
	$(call sources,$(TOP)/cts.src,flow/cts_top.tcl flow/clock.tcl flow/blocks.tcl $(TOP_BACKEND_TCL) $(TOP_SDC) \
		$(call settings,$(TOP_CTS_SETTINGS))) \
	$(call sources,$(TOP)/groute.src,flow/groute.tcl $(TOP_BACKEND_TCL) $(TOP_SDC) $(call settings,$(TOP_GROUTE_SETTINGS))) \
	$(call sources,$(TOP)/route.src,flow/route.tcl $(TOP_BACKEND_TCL) $(TOP_SDC) $(call settings,$(TOP_ROUTE_SETTINGS))) \
	$(call sources,$(TOP)/eco.src,flow/eco.tcl flow/swaps.tcl flow/extract.tcl $(TOP_BACKEND_TCL) $(TOP_SDC) $(call settings,$(TOP_ECO_SETTINGS))) \
	$(call sources,$(TOP)/resize.src,flow/eco_resize.tcl flow/resize_reroute.tcl flow/resize_common.tcl flow/resize_tail.tcl flow/resize_swaps.tcl flow/swaps.tcl flow/extract.tcl $(TOP_BACKEND_TCL) $(TOP_SDC) \
		$(call settings,$(TOP_RESIZE_SETTINGS))) \
	$(call sources,$(TOP)/final.src,flow/final.tcl scripts/stream_gds.py scripts/gds_image.py $(TOP_BACKEND_TCL) \
		$(TOP_SDC) $(call settings,$(TOP_FINAL_SETTINGS)))

ifneq ($(strip $(PART_SOURCES) $(TOP_SOURCES)),)
$(error $(PART_SOURCES) $(TOP_SOURCES))
endif

.PHONY: place final synth-part floorplan-part pdn-part global-part place-part views-placed-part \
	cts-part groute-part route-part eco-part resize-part final-part views-part \
	synth-top floorplan-top pdn-top global-top place-top cts-top groute-top route-top eco-top resize-top final-top \
	ci-flow clean-part clean-top

# Both levels through placement, the top on the placed partition's views
place: place-part views-placed-part
	$(MAKE) place-top TOP_VIEWS=$(PART)/views_placed

# Both levels to GDS, the partition first, with its views from the routed database
final: final-part views-part final-top

synth-part: $(PART)/1_synth.v
floorplan-part: $(PART)/2_floorplan.odb
pdn-part: $(PART)/3_pdn.odb
global-part: $(PART)/4_1_global.odb
place-part: $(PART)/4_place.odb
views-placed-part: $(PART)/views_placed/egs_part.lef
cts-part: $(PART)/4_cts.odb
groute-part: $(PART)/5_1_groute.odb
route-part: $(PART)/5_route.odb
eco-part: $(PART)/5_eco.odb
resize-part: $(PART)/5_resize.odb
final-part: $(PART)/6_final.odb
views-part: $(PART)/views/egs_part.lef

synth-top: $(TOP)/1_synth.v
floorplan-top: $(TOP)/2_floorplan.odb
pdn-top: $(TOP)/3_pdn.odb
global-top: $(TOP)/4_1_global.odb
place-top: $(TOP)/4_place.odb $(TOP)/shift_check.done
cts-top: $(TOP)/4_cts.odb
groute-top: $(TOP)/5_1_groute.odb
route-top: $(TOP)/5_route.odb
eco-top: $(TOP)/5_eco.odb
resize-top: $(TOP)/5_resize.odb
final-top: $(TOP)/6_final.odb

# The partition through global placement, failing on an unconstrained
# endpoint, a constraint that matches nothing, an illegal macro or an
# unconnected supply, in both modes
ci-flow: $(PART)/4_1_global.odb $(PART)/shift_check.done

# A stage: $(call run,FOLDER,NAME,COMMAND). Its log is FOLDER/logs/NAME.log,
# and a failed stage leaves no result behind.
define run
	@mkdir -p $(1)/logs $(1)/reports
	@echo "== $(2) $(notdir $(1))"
	@start=$$(date +%s); \
	if $(3) > $(1)/logs/$(2).log 2>&1; then \
	  echo "$(2) $$(( $$(date +%s) - start )) s" >> $(1)/logs/times.txt; \
	else \
	  grep -E "ERROR|Error" $(1)/logs/$(2).log | head -20; tail -5 $(1)/logs/$(2).log; \
	  rm -f $@; exit 1; \
	fi
endef

# A stage's stamp over its source stamp and the results it reads
%.sha: %.src
	@$(HASH) $@ $^ $(foreach result,$(STAGE_RESULT),--result $(result))

# The result of each stage, which its stamp removes when it changes
$(foreach stage,synth:1_synth.v floorplan:2_floorplan.odb pdn:3_pdn.odb global:4_1_global.odb \
	shift:shift_check.done place:4_place.odb cts:4_cts.odb groute:5_1_groute.odb route:5_route.odb eco:5_eco.odb \
	resize:5_resize.odb final:6_final.odb,$(foreach level,$(PART) $(TOP),\
	$(eval $(level)/$(word 1,$(subst :, ,$(stage))).sha: private STAGE_RESULT = $(level)/$(word 2,$(subst :, ,$(stage))))))
$(PART)/views_placed.sha: private STAGE_RESULT = $(PART)/views_placed/egs_part.lef
$(PART)/views.sha: private STAGE_RESULT = $(PART)/views/egs_part.lef

# Partition
$(PART)/1_synth.v: $(PART)/synth.sha
	$(call run,$(PART),synth,env DESIGN=egs_part RESULT_DIR=$(PART) BLACKBOXES= RTL_FILES="$(PART_RTL)" yosys -c flow/synth.tcl)

$(PART)/floorplan.sha: $(PART)/1_synth.v

$(PART)/2_floorplan.odb: $(PART)/floorplan.sha
	$(call run,$(PART),floorplan,$(PART_ENV) $(OPENROAD) flow/floorplan_part.tcl)

$(PART)/pdn.sha: $(PART)/2_floorplan.odb

$(PART)/3_pdn.odb: $(PART)/pdn.sha
	$(call run,$(PART),pdn,$(PART_ENV) $(OPENROAD) flow/pdn_part.tcl)

$(PART)/global.sha: $(PART)/3_pdn.odb

$(PART)/4_1_global.odb: $(PART)/global.sha
	$(call run,$(PART),global_place,$(PART_ENV) $(PART_REPAIR_ENV) PLACE_DENSITY=$(PART_PLACE_DENSITY) \
		PORT_BUFFERS_AT_PORTS=$(PART_PORT_BUFFERS_AT_PORTS) $(OPENROAD) flow/global_place.tcl)

$(PART)/shift.sha: $(PART)/4_1_global.odb

$(PART)/shift_check.done: $(PART)/shift.sha
	$(call run,$(PART),shift_check,$(PART_ENV) SDC=$(PART_SHIFT_SDC) STAGE_DB=$(PART)/4_1_global.odb $(OPENROAD) flow/check_mode.tcl)
	@touch $@

$(PART)/place.sha: $(PART)/4_1_global.odb

$(PART)/4_place.odb: $(PART)/place.sha
	$(call run,$(PART),place,$(PART_ENV) $(PART_REPAIR_ENV) $(OPENROAD) flow/place.tcl)
	$(call run,$(PART),image,$(LAYOUT_PYTHON) scripts/layout_image.py $(PART)/reports/place_boxes.txt $(PART)/reports/place.png)

# Views of the placed partition, one session a corner, so that the top can
# be placed before the partition is routed
$(PART)/views_placed.sha: $(PART)/4_place.odb

PLACED_VIEWS_ENV := STAGE_DB=$(PART)/4_place.odb VIEW_DIR=$(PART)/views_placed

$(PART)/views_placed/egs_part.lef: $(PART)/views_placed.sha
	$(call run,$(PART),views_placed_ff,$(PART_ENV) CORNER=ff $(PLACED_VIEWS_ENV) $(OPENROAD) flow/views.tcl)
	$(call run,$(PART),views_placed_tt,$(PART_ENV) CORNER=tt $(PLACED_VIEWS_ENV) $(OPENROAD) flow/views.tcl)
	$(call run,$(PART),views_placed_ss,$(PART_ENV) CORNER=ss $(PLACED_VIEWS_ENV) $(OPENROAD) flow/views.tcl)

# Clock tree
$(PART)/cts.sha: $(PART)/4_place.odb

$(PART)/4_cts.odb: $(PART)/cts.sha
	$(call run,$(PART),cts,$(PART_ROUTE_ENV) $(OPENROAD) flow/cts_part.tcl)

# Global route, judged before detailed routing starts
$(PART)/groute.sha: $(PART)/4_cts.odb

$(PART)/5_1_groute.odb: $(PART)/groute.sha
	$(call run,$(PART),groute,$(PART_ROUTE_ENV) $(OPENROAD) flow/groute.tcl)

$(PART)/route.sha: $(PART)/5_1_groute.odb

$(PART)/5_route.odb: $(PART)/route.sha
	$(call run,$(PART),route,$(PART_ROUTE_ENV) $(OPENROAD) flow/route.tcl)

# ECO on the routed database, timed with its own extraction: threshold
# swaps, then a resizing round with incremental routing
$(PART)/eco.sha: $(PART)/5_route.odb

$(PART)/5_eco.odb: $(PART)/eco.sha
	$(call run,$(PART),eco_extract,$(PART_ROUTE_ENV) STAGE_DB=$(PART)/5_route.odb \
		SPEF_PREFIX=$(PART)/eco/5_route $(OPENROAD) flow/extract.tcl)
	$(call run,$(PART),eco,$(PART_ROUTE_ENV) $(OPENROAD) flow/eco.tcl)

$(PART)/resize.sha: $(PART)/5_eco.odb

$(PART)/5_resize.odb: $(PART)/resize.sha
	$(call run,$(PART),resize,$(PART_ROUTE_ENV) ECO_SLEW_MARGIN_PCT=$(ECO_SLEW_MARGIN_PCT) $(OPENROAD) flow/eco_resize.tcl)
	$(call run,$(PART),resize_reroute,$(PART_ROUTE_ENV) $(OPENROAD) flow/resize_reroute.tcl)
	$(call run,$(PART),resize_swaps,RESULT_DIR=$(PART) $(OPENROAD) flow/resize_swaps.tcl)

# Final database, netlist, SPEF and GDS
$(PART)/final.sha: $(PART)/5_resize.odb

$(PART)/6_final.odb: $(PART)/final.sha
	$(call run,$(PART),final,$(PART_ROUTE_ENV) $(OPENROAD) flow/final.tcl)
	$(call run,$(PART),gds,$(LAYOUT_PYTHON) scripts/stream_gds.py $(PART)/6_final.def $(PART)/6_final.gds \
		--top egs_part $(foreach lef,$(KIT_LEFS),--lef $(lef)) $(foreach gds,$(CELL_GDS),--cells $(gds)) --empty 'fakeram')
	$(call run,$(PART),final_image,$(LAYOUT_PYTHON) scripts/gds_image.py $(PART)/6_final.gds $(PART)/reports/final.png \
		--top-metal $(PART_ROUTE_TOP))

# Views of the routed partition for the top, one session a corner
$(PART)/views.sha: $(PART)/6_final.odb

ROUTED_VIEWS_ENV := STAGE_DB=$(PART)/6_final.odb SPEF_PREFIX=$(PART)/6_final VIEW_DIR=$(PART)/views

$(PART)/views/egs_part.lef: $(PART)/views.sha
	$(call run,$(PART),views_ff,$(PART_ENV) CORNER=ff $(ROUTED_VIEWS_ENV) $(OPENROAD) flow/views.tcl)
	$(call run,$(PART),views_tt,$(PART_ENV) CORNER=tt $(ROUTED_VIEWS_ENV) $(OPENROAD) flow/views.tcl)
	$(call run,$(PART),views_ss,$(PART_ENV) CORNER=ss $(ROUTED_VIEWS_ENV) $(OPENROAD) flow/views.tcl)

# Top
$(TOP)/1_synth.v: $(TOP)/synth.sha
	$(call run,$(TOP),synth,env DESIGN=egs_top RESULT_DIR=$(TOP) BLACKBOXES=egs_part RTL_FILES="$(TOP_RTL)" yosys -c flow/synth.tcl)

$(TOP)/floorplan.sha: $(TOP)/1_synth.v $(PART_VIEWS)

$(TOP)/2_floorplan.odb: $(TOP)/floorplan.sha
	$(call run,$(TOP),floorplan,$(TOP_ENV) $(OPENROAD) flow/floorplan_top.tcl)

$(TOP)/pdn.sha: $(TOP)/2_floorplan.odb

$(TOP)/3_pdn.odb: $(TOP)/pdn.sha
	$(call run,$(TOP),pdn,$(TOP_ENV) $(OPENROAD) flow/pdn_top.tcl)

$(TOP)/global.sha: $(TOP)/3_pdn.odb $(PART_VIEWS)

$(TOP)/4_1_global.odb: $(TOP)/global.sha
	$(call run,$(TOP),global_place,$(TOP_ENV) PLACE_DENSITY=$(TOP_PLACE_DENSITY) \
		PORT_BUFFERS_AT_PORTS=$(TOP_PORT_BUFFERS_AT_PORTS) $(OPENROAD) flow/global_place.tcl)

$(TOP)/shift.sha: $(TOP)/4_1_global.odb $(PART_VIEWS)

$(TOP)/shift_check.done: $(TOP)/shift.sha
	$(call run,$(TOP),shift_check,$(TOP_ENV) SDC=$(TOP_SHIFT_SDC) STAGE_DB=$(TOP)/4_1_global.odb $(OPENROAD) flow/check_mode.tcl)
	@touch $@

$(TOP)/place.sha: $(TOP)/4_1_global.odb $(PART_VIEWS)

$(TOP)/4_place.odb: $(TOP)/place.sha
	$(call run,$(TOP),place,$(TOP_ENV) $(OPENROAD) flow/place.tcl)
	$(call run,$(TOP),image,$(LAYOUT_PYTHON) scripts/layout_image.py $(TOP)/reports/place_boxes.txt $(TOP)/reports/place.png)

# Clock tree
$(TOP)/cts.sha: $(TOP)/4_place.odb $(PART_VIEWS)

$(TOP)/4_cts.odb: $(TOP)/cts.sha
	$(call run,$(TOP),cts,$(TOP_ROUTE_ENV) $(OPENROAD) flow/cts_top.tcl)

# Global route, judged before detailed routing starts
$(TOP)/groute.sha: $(TOP)/4_cts.odb $(PART_VIEWS)

$(TOP)/5_1_groute.odb: $(TOP)/groute.sha
	$(call run,$(TOP),groute,$(TOP_ROUTE_ENV) $(OPENROAD) flow/groute.tcl)

$(TOP)/route.sha: $(TOP)/5_1_groute.odb $(PART_VIEWS)

$(TOP)/5_route.odb: $(TOP)/route.sha
	$(call run,$(TOP),route,$(TOP_ROUTE_ENV) $(OPENROAD) flow/route.tcl)

# ECO on the routed database, timed with its own extraction: threshold
# swaps, then a resizing round with incremental routing
$(TOP)/eco.sha: $(TOP)/5_route.odb $(PART_VIEWS)

$(TOP)/5_eco.odb: $(TOP)/eco.sha
	$(call run,$(TOP),eco_extract,$(TOP_ROUTE_ENV) STAGE_DB=$(TOP)/5_route.odb \
		SPEF_PREFIX=$(TOP)/eco/5_route $(OPENROAD) flow/extract.tcl)
	$(call run,$(TOP),eco,$(TOP_ROUTE_ENV) $(OPENROAD) flow/eco.tcl)

$(TOP)/resize.sha: $(TOP)/5_eco.odb $(PART_VIEWS)

$(TOP)/5_resize.odb: $(TOP)/resize.sha
	$(call run,$(TOP),resize,$(TOP_ROUTE_ENV) ECO_SLEW_MARGIN_PCT=$(TOP_ECO_SLEW_MARGIN_PCT) $(OPENROAD) flow/eco_resize.tcl)
	$(call run,$(TOP),resize_reroute,$(TOP_ROUTE_ENV) $(OPENROAD) flow/resize_reroute.tcl)
	$(call run,$(TOP),resize_swaps,RESULT_DIR=$(TOP) $(OPENROAD) flow/resize_swaps.tcl)

# Final database, netlist, SPEF and GDS, with the routed partition's own GDS
$(TOP)/final.sha: $(TOP)/5_resize.odb $(PART_VIEWS) $(PART)/6_final.gds

$(TOP)/6_final.odb: $(TOP)/final.sha
	$(call run,$(TOP),final,$(TOP_ROUTE_ENV) $(OPENROAD) flow/final.tcl)
	$(call run,$(TOP),gds,$(LAYOUT_PYTHON) scripts/stream_gds.py $(TOP)/6_final.def $(TOP)/6_final.gds \
		--top egs_top $(foreach lef,$(KIT_LEFS) $(TOP_VIEWS)/egs_part.lef,--lef $(lef)) \
		$(foreach gds,$(CELL_GDS),--cells $(gds)) --block egs_part=$(PART)/6_final.gds --empty 'fakeram')
	$(call run,$(TOP),final_image,$(LAYOUT_PYTHON) scripts/gds_image.py $(TOP)/6_final.gds $(TOP)/reports/final.png \
		--top-metal $(TOP_ROUTE_TOP))

clean-part:
	rm -rf $(PART)

clean-top:
	rm -rf $(TOP)

FORCE:

# Continuous integration: the README's test command
FLOORPLAN_TARGETS := UTILISATION=0.56 UTILISATION_TOLERANCE=2 MAX_CHAIN=1000 \
	PART_CHAINS=$(shell sed -n 's/.*localparam int PART_CHAINS = \([0-9]*\);.*/\1/p' rtl/egs_pkg.sv) \
	TOP_LAYER=M6 SLVT_SHARE=35 MAX_CHANNEL=10 FLOW_TOP_LAYER=$(PART_ROUTE_TOP)
CI := $(BUILD)/ci

.PHONY: ci ci-bench ci-model ci-early ci-bumps check-floorplan check-floorplan-fault

ci: ci-model ci-bench counter-test ci-flow check-floorplan check-floorplan-fault ci-early ci-bumps
	@echo "ci: all checks passed"

# Lock, bench, coverage and mutants on both levels
ci-bench:
	signoff run signoff/egs_part.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(CI)/egs_part
	signoff run signoff/egs_top.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(CI)/egs_top

# The committed bump file against the top's grid, floorplanned on the placed
# partition's views so that CI routes nothing
ci-bumps:
	$(MAKE) --no-print-directory bumps-check TOP_VIEWS=$(PART)/views_placed

# The saturating counter on its own (tests/counter/egs_sat_counter_test.cpp):
# preset below every carry and below saturation, on the RTL and on two
# faulty copies, the saturation constant with bit 27 inverted and the
# increment with bit 26 stuck at 0, which must both fail. counter-full counts
# the RTL through all 2^32 values (a few minutes), and the second copy, which
# must fail at 2^26.
COUNTER := $(BUILD)/counter
COUNTER_FAULT_sat27 := s/32'hFFFF_FFFF/32'hF7FF_FFFF/
COUNTER_FAULT_inc26 := s/count <= count + 32'd1;/count <= (count + 32'd1) \& ~32'h0400_0000;/

.PHONY: counter-test counter-full
$(COUNTER)/%/counter_test: rtl/egs_sat_counter.sv tests/counter/egs_sat_counter_test.cpp
	@rm -rf $(@D) && mkdir -p $(@D)
	@if [ $* = rtl ]; then cp rtl/egs_sat_counter.sv $(@D)/; else \
	  sed "$(COUNTER_FAULT_$*)" rtl/egs_sat_counter.sv > $(@D)/egs_sat_counter.sv; \
	  if cmp -s rtl/egs_sat_counter.sv $(@D)/egs_sat_counter.sv; then echo "counter: fault $* changed nothing"; exit 1; fi; fi
	@verilator --cc --exe --build -O3 --public-flat-rw --Mdir $(@D)/obj $(@D)/egs_sat_counter.sv \
	  tests/counter/egs_sat_counter_test.cpp -o counter_test > $(@D)/build.log 2>&1 \
	  || { tail -20 $(@D)/build.log; exit 1; }
	@cp $(@D)/obj/counter_test $@

counter-test: $(COUNTER)/rtl/counter_test $(COUNTER)/sat27/counter_test $(COUNTER)/inc26/counter_test
	$(COUNTER)/rtl/counter_test preset | tee $(COUNTER)/rtl/preset.log; grep -q "^COUNTER PASS" $(COUNTER)/rtl/preset.log
	$(call expect_fail,counter-test,$(COUNTER)/sat27/preset.log,$(COUNTER)/sat27/counter_test preset,"COUNTER FAIL")
	$(call expect_fail,counter-test,$(COUNTER)/inc26/preset.log,$(COUNTER)/inc26/counter_test preset,"COUNTER FAIL")

counter-full: $(COUNTER)/rtl/counter_test $(COUNTER)/inc26/counter_test
	$(COUNTER)/rtl/counter_test full | tee $(COUNTER)/rtl/full.log; grep -q "^COUNTER PASS" $(COUNTER)/rtl/full.log
	$(call expect_fail,counter-full,$(COUNTER)/inc26/full.log,$(COUNTER)/inc26/counter_test full,"COUNTER FAIL")

# Reference model and the pool arbiter search
ci-model:
	python3 -m pytest -q model
	python3 model/check_pool_arbiter.py

# Constraints and taps before routing: the placed partition, the synthesised top
ci-early: $(PART)/4_place.odb $(PART)/views_placed/egs_part.lef $(TOP)/1_synth.v
	signoff run signoff/egs_part.toml --early $(PART)/4_place.odb -j $(SIGNOFF_JOBS) --out $(CI)/early_part
	signoff run signoff/egs_top.toml --early $(TOP)/1_synth.v -D part_views=views_placed -j $(SIGNOFF_JOBS) --out $(CI)/early_top

# Placed partition against the floorplan and scan targets
check-floorplan: $(PART)/4_place.odb
	env ODB=$(PART)/4_place.odb $(FLOORPLAN_TARGETS) $(OPENROAD) scripts/check_floorplan.tcl

# The same check must fail on a damaged copy, and on one with damaged spare cells
check-floorplan-fault: $(PART)/4_place.odb
	@mkdir -p $(CI)
	env ODB=$(PART)/4_place.odb BAD_ODB=$(CI)/damaged.odb $(OPENROAD) tests/cases/damage_floorplan.tcl > $(CI)/damage.log 2>&1
	@if env ODB=$(CI)/damaged.odb $(FLOORPLAN_TARGETS) $(OPENROAD) scripts/check_floorplan.tcl > $(CI)/damaged_check.log 2>&1; then \
	  echo "check-floorplan-fault: the check passed a damaged floorplan"; exit 1; fi
	@for miss in "pins face east, planned west\|pins face west, planned east" "off the M" "within 1 um of" \
	  "on no traced chain"; do \
	  grep -q "$$miss" $(CI)/damaged_check.log || { echo "check-floorplan-fault: missed '$$miss'"; cat $(CI)/damaged_check.log; exit 1; }; done
	@echo "check-floorplan-fault: the check fails on the damaged floorplan, as it must"
	env ODB=$(PART)/4_place.odb BAD_ODB=$(CI)/spares.odb $(OPENROAD) tests/cases/damage_spares.tcl > $(CI)/damage_spares.log 2>&1 \
	  || { tail -5 $(CI)/damage_spares.log; exit 1; }
	$(call expect_fail,check-floorplan-fault,$(CI)/spares_check.log,\
	  env ODB=$(CI)/spares.odb $(FLOORPLAN_TARGETS) $(OPENROAD) scripts/check_floorplan.tcl,\
	  "spare spare_lane_0_inv_0 is at" "spare spare_lane_0_inv_1 is INVx2_ASAP7_75t_R" "spare spare_lane_0_xor_0 .* is missing")

# Own checks: what sign-off does not measure, on the final databases of both
# levels, and each check's own test on a damaged copy. OWN_STAGE=4_place runs
# them on the placed databases, with ideal clocks and without parasitics.
OWN := $(BUILD)/own_checks
OWN_STAGE ?= 6_final
OWN_TREE := $(if $(filter 2_floorplan 3_pdn 4_1_global 4_place,$(OWN_STAGE)),0,1)
OWN_SPEF := $(if $(filter 6_final,$(OWN_STAGE)),1,)
OWN_ENV := env THREADS=4
SRAM_MODELS := tb/models/fakeram_256x128.v tb/models/fakeram7_256x32.v
CLOCK_FAULT_DB ?= $(PART)/$(if $(filter 1,$(OWN_TREE)),$(OWN_STAGE),4_cts).odb

# A level's netlist: the flow's own where it wrote one, else one from the database
own_netlist = $(if $(wildcard $(BUILD)/$(1)/$(OWN_STAGE).v),$(BUILD)/$(1)/$(OWN_STAGE).v,$(OWN)/$(1)/$(OWN_STAGE).v)
PART_NETLIST_OWN = $(call own_netlist,egs_part)
TOP_NETLIST_OWN = $(call own_netlist,egs_top)

$(OWN)/%/$(OWN_STAGE).v: FORCE
	@test -f $(BUILD)/$*/$(OWN_STAGE).odb || { echo "own checks: $(BUILD)/$*/$(OWN_STAGE).odb does not exist"; exit 1; }
	@mkdir -p $(@D)
	@if [ ! $@ -nt $(BUILD)/$*/$(OWN_STAGE).odb ]; then \
	  env ODB=$(BUILD)/$*/$(OWN_STAGE).odb NETLIST=$@ $(OPENROAD) scripts/write_netlist.tcl > $(@D)/write_netlist.log 2>&1 \
	    || { tail -5 $(@D)/write_netlist.log; rm -f $@; exit 1; }; fi

# $(call expect_fail,NAME,LOG,COMMAND,MISSES): the command must fail and its log show every miss
define expect_fail
	@if $(3) > $(2) 2>&1; then echo "$(1): the check passed a damaged input"; tail -20 $(2); exit 1; fi
	@for miss in $(4); do grep -q -- "$$miss" $(2) || { echo "$(1): missed '$$miss'"; tail -20 $(2); exit 1; }; done
	@echo "$(1): the check fails on the damaged input, as it must"
endef

.PHONY: own-checks scan-shift four-state clock-report flat-timing check-channels scan-in-loads scan-in-loads-fault \
	scan-shift-fault four-state-fault clock-report-fault flat-timing-fault check-channels-fault check-review-fault

OWN_CHECKS := scan-shift scan-in-loads four-state clock-report flat-timing budget-check check-channels
OWN_FAULTS := scan-shift-fault scan-in-loads-fault four-state-fault clock-report-fault flat-timing-fault \
	budget-table-fault check-channels-fault check-review-fault

# Every check and every fault test, each run whatever the others gave
own-checks:
	@failed=""; for target in $(OWN_CHECKS) $(OWN_FAULTS); do \
	  echo "== $$target"; $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; done; \
	if [ -n "$$failed" ]; then echo "own-checks: failed:$$failed"; exit 1; fi; \
	echo "own-checks: all passed"

# Scan shift through every chain of both levels
scan-shift: $(PART_NETLIST_OWN) $(TOP_NETLIST_OWN)
	@status=0; \
	python3 scripts/scan_shift.py $(PART_NETLIST_OWN) --models $(SRAM_MODELS) --work $(OWN)/egs_part/scan_shift || status=1; \
	python3 scripts/scan_shift.py $(TOP_NETLIST_OWN) --block $(PART_NETLIST_OWN) --models $(SRAM_MODELS) \
	  --work $(OWN)/egs_top/scan_shift || status=1; \
	exit $$status

scan-shift-fault: $(PART_NETLIST_OWN)
	@mkdir -p $(OWN)/fault
	python3 tests/cases/damage_scan.py $(PART_NETLIST_OWN) $(OWN)/fault/scan_part.v
	$(call expect_fail,scan-shift-fault,$(OWN)/fault/scan_shift.log,\
	  python3 scripts/scan_shift.py $(OWN)/fault/scan_part.v --models $(SRAM_MODELS) --work $(OWN)/fault/scan_shift,\
	  "is on 0 chains" "wrong bits at the end")
	python3 tests/cases/damage_scan_sram.py $(PART_NETLIST_OWN) $(OWN)/fault/scan_sram_part.v $(OWN)/fault/scan_bare_part.v
	$(call expect_fail,scan-shift-fault,$(OWN)/fault/scan_sram.log,\
	  python3 scripts/scan_shift.py $(OWN)/fault/scan_sram_part.v --models $(SRAM_MODELS) --work $(OWN)/fault/scan_sram,\
	  "u_check.u_macro (fakeram7_256x32) has ce_in at")
	$(call expect_fail,scan-shift-fault,$(OWN)/fault/scan_bare.log,\
	  python3 scripts/scan_shift.py $(OWN)/fault/scan_bare_part.v --models $(SRAM_MODELS) --work $(OWN)/fault/scan_bare,\
	  "no instance of fakeram7_256x32")

# Each scan input reaches one scan input pin through buffers alone, which
# proves the top's cut of the scan_in setup paths at the core period
scan-in-loads:
	@status=0; for level in egs_part egs_top; do \
	  env ODB=$(BUILD)/$$level/$(OWN_STAGE).odb $(OPENROAD) scripts/scan_in_loads.tcl || status=1; done; \
	exit $$status

scan-in-loads-fault:
	@mkdir -p $(OWN)/fault
	env ODB=$(PART)/$(OWN_STAGE).odb BAD_ODB=$(OWN)/fault/scan_in.odb $(OPENROAD) tests/cases/damage_scan_in.tcl \
	  > $(OWN)/fault/damage_scan_in.log 2>&1 || { tail -5 $(OWN)/fault/damage_scan_in.log; exit 1; }
	$(call expect_fail,scan-in-loads-fault,$(OWN)/fault/scan_in_loads.log,\
	  env ODB=$(OWN)/fault/scan_in.odb $(OPENROAD) scripts/scan_in_loads.tcl,\
	  "which is no scan input")

# Four-state simulation from an unknown start: the RTL and the synthesised netlists
four-state:
	@status=0; \
	for level in egs_part egs_top; do \
	  python3 scripts/four_state.py $$level --rtl rtl --work $(OWN)/$$level/four_state_rtl || status=1; done; \
	python3 scripts/four_state.py egs_part --netlist $(PART)/1_synth.v --work $(OWN)/egs_part/four_state_synth || status=1; \
	python3 scripts/four_state.py egs_top --netlist $(TOP)/1_synth.v --netlist $(PART)/1_synth.v \
	  --work $(OWN)/egs_top/four_state_synth || status=1; \
	exit $$status

four-state-fault:
	@mkdir -p $(OWN)/fault
	python3 tests/cases/damage_reset.py $(PART)/1_synth.v $(OWN)/fault/reset_part.v 'u_lane.pool_filled$$'
	python3 tests/cases/damage_reset.py $(TOP)/1_synth.v $(OWN)/fault/reset_top.v 'u_pool_output.out_valid$$'
	$(call expect_fail,four-state-fault,$(OWN)/fault/four_state_part.log,\
	  python3 scripts/four_state.py egs_part --netlist $(OWN)/fault/reset_part.v --work $(OWN)/fault/four_state_part,\
	  "pool_filled is unknown")
	$(call expect_fail,four-state-fault,$(OWN)/fault/four_state_top.log,\
	  python3 scripts/four_state.py egs_top --netlist $(OWN)/fault/reset_top.v --netlist $(PART)/1_synth.v \
	  --work $(OWN)/fault/four_state_top,"out_valid is unknown")
	python3 tests/cases/damage_reset_rtl.py rtl $(OWN)/fault/reset_rtl
	$(call expect_fail,four-state-fault,$(OWN)/fault/four_state_rtl.log,\
	  python3 scripts/four_state.py egs_top --rtl $(OWN)/fault/reset_rtl --work $(OWN)/fault/four_state_rtl,\
	  "out_valid is unknown")

# Clock insertion and skew at the port registers, each level, mode and corner
clock-report:
	@status=0; \
	for level in egs_part egs_top; do for mode in func shift; do for corner in ss tt ff; do \
	  views=$$([ $$level = egs_top ] && echo $(TOP_VIEWS)); \
	  spef=$$([ -n "$(OWN_SPEF)" ] && echo $(BUILD)/$$level/$(OWN_STAGE)_$$corner.spef); \
	  log=$(OWN)/$$level/clock_$${mode}_$$corner.log; mkdir -p $(OWN)/$$level; \
	  $(OWN_ENV) DESIGN=$$level RESULT_DIR=$(OWN)/$$level/clock BLOCK_VIEWS=$$views SPEF=$$spef \
	    ODB=$(BUILD)/$$level/$(OWN_STAGE).odb SDC=flow/sdc/$${level}_$$mode.sdc MODE=$$mode CORNER=$$corner \
	    $(OPENROAD) scripts/clock_report.tcl > $$log 2>&1 || status=1; \
	  grep -E "^(egs_|PASS|FAIL|      )" $$log || tail -5 $$log; \
	done; done; done; exit $$status

clock-report-fault:
	@mkdir -p $(OWN)/fault
	env ODB=$(CLOCK_FAULT_DB) BAD_ODB=$(OWN)/fault/late_clock.odb $(OPENROAD) tests/cases/damage_clock.tcl \
	  > $(OWN)/fault/damage_clock.log 2>&1 || { tail -5 $(OWN)/fault/damage_clock.log; exit 1; }
	$(call expect_fail,clock-report-fault,$(OWN)/fault/clock_report.log,\
	  $(OWN_ENV) DESIGN=egs_part RESULT_DIR=$(OWN)/fault/clock ODB=$(OWN)/fault/late_clock.odb CLOCK_TREE=1 \
	  SDC=$(PART_SDC) MODE=func CORNER=ff $(OPENROAD) scripts/clock_report.tcl,\
	  "valid_e3.* ps off")
	env ODB=$(CLOCK_FAULT_DB) BAD_ODB=$(OWN)/fault/tied_clock.odb SPARE_ODB=$(OWN)/fault/spare_clock.odb \
	  $(OPENROAD) tests/cases/damage_clock_tie.tcl > $(OWN)/fault/damage_clock_tie.log 2>&1 \
	  || { tail -5 $(OWN)/fault/damage_clock_tie.log; exit 1; }
	$(call expect_fail,clock-report-fault,$(OWN)/fault/clock_tied.log,\
	  $(OWN_ENV) DESIGN=egs_part RESULT_DIR=$(OWN)/fault/clock ODB=$(OWN)/fault/tied_clock.odb CLOCK_TREE=1 \
	  SDC=$(PART_SDC) MODE=func CORNER=ff $(OPENROAD) scripts/clock_report.tcl,\
	  "valid_e3.*/CLK is clocked by 0 clocks")
	$(call expect_fail,clock-report-fault,$(OWN)/fault/clock_spare.log,\
	  $(OWN_ENV) DESIGN=egs_part RESULT_DIR=$(OWN)/fault/clock ODB=$(OWN)/fault/spare_clock.odb CLOCK_TREE=1 \
	  SDC=$(PART_SDC) MODE=func CORNER=ff $(OPENROAD) scripts/clock_report.tcl,\
	  "spare_.*_flop/CLK is clocked by 0 clocks")

# Flat timing across both levels by stream and bank pair, in both modes
FLAT_ENV = TOP_NETLIST=$(TOP_NETLIST_OWN) PART_NETLIST=$(PART_NETLIST_OWN) CLOCK_TREE=$(OWN_TREE) FLAT_WORK=$(OWN)/egs_top/flat \
	$(if $(OWN_SPEF),TOP_SPEF=$(TOP)/$(OWN_STAGE) PART_SPEF=$(PART)/$(OWN_STAGE))

flat-timing: $(PART_NETLIST_OWN) $(TOP_NETLIST_OWN)
	@status=0; for mode in func shift; do \
	  log=$(OWN)/egs_top/flat_$$mode.log; \
	  env $(FLAT_ENV) MODE=$$mode sta -no_init -no_splash -exit scripts/flat_timing.tcl > $$log 2>&1 || status=1; \
	  grep -E "^(Flat|port|parasitics|stream|[0-3] |far|whole|slew|FAIL|flat)" $$log || tail -5 $$log; \
	done; exit $$status

flat-timing-fault: $(PART_NETLIST_OWN) $(TOP_NETLIST_OWN)
	@mkdir -p $(OWN)/fault
	python3 tests/cases/damage_flat.py $(TOP_NETLIST_OWN) $(OWN)/fault/slow_top.v
	$(call expect_fail,flat-timing-fault,$(OWN)/fault/flat_timing.log,\
	  env $(FLAT_ENV) TOP_NETLIST=$(OWN)/fault/slow_top.v MODE=func sta -no_init -no_splash -exit scripts/flat_timing.tcl,\
	  "stream 0 bank 3 setup ss" "stream 3 bank 3 setup ss" "parasitics missing")

# Partition port budgets beside the flat slack through each copy's port
# groups, both modes, with the slack that each side of the copy's edge keeps
# of its share. budget-table writes doc/budget_table.rst, and RUN names the
# build's run. budget-check, one of the own checks, writes the table into the
# build. Both fail where either side of a budget is short.
.PHONY: budget-table budget-check budget-table-fault
BUDGET := $(OWN)/egs_top/budget

define budget_csvs
	@mkdir -p $(BUDGET)
	@for mode in func shift; do \
	  env $(FLAT_ENV) FLAT_WORK=$(BUDGET)/flat MODE=$$mode OUT=$(BUDGET)/budget_$$mode.csv PART_VIEWS=$(TOP_VIEWS) \
	    sta -threads 4 -no_init -no_splash -exit scripts/budget_table.tcl > $(BUDGET)/budget_$$mode.log 2>&1 \
	    || { grep "^FAIL" $(BUDGET)/budget_$$mode.log || tail -5 $(BUDGET)/budget_$$mode.log; exit 1; }; done
endef

budget-table: $(PART_NETLIST_OWN) $(TOP_NETLIST_OWN)
	@test -n "$(RUN)" || { echo "budget-table: name the build's run, e.g. make budget-table RUN=top-7"; exit 1; }
	$(budget_csvs)
	python3 scripts/budget_table.py --func $(BUDGET)/budget_func.csv --shift $(BUDGET)/budget_shift.csv --run $(RUN)

budget-check: $(PART_NETLIST_OWN) $(TOP_NETLIST_OWN)
	$(budget_csvs)
	python3 scripts/budget_table.py --func $(BUDGET)/budget_func.csv --shift $(BUDGET)/budget_shift.csv \
	  --run "in $(BUILD)" --out $(BUDGET)/budget_table.rst

budget-table-fault:
	@test -f $(BUDGET)/budget_func.csv -a -f $(BUDGET)/budget_shift.csv \
	  || { echo "budget-table-fault: no slack CSVs, run make budget-check first"; exit 1; }
	@mkdir -p $(OWN)/fault
	python3 tests/cases/damage_budget_csv.py $(BUDGET)/budget_func.csv $(OWN)/fault/budget_func.csv pool_grant req_row
	$(call expect_fail,budget-table-fault,$(OWN)/fault/budget_table.log,\
	  python3 scripts/budget_table.py --func $(OWN)/fault/budget_func.csv --shift $(BUDGET)/budget_shift.csv \
	  --run fault --out $(OWN)/fault/budget_table.rst,\
	  "budget of pool_grant has no slack row" "setup slack 'INF' is not a number" \
	  "without the arrival at the copy's edge")
	python3 tests/cases/short_budget_csv.py $(BUDGET)/budget_shift.csv $(OWN)/fault/budget_shift.csv csr_wdata u_part2
	$(call expect_fail,budget-table-fault,$(OWN)/fault/budget_short.log,\
	  python3 scripts/budget_table.py --func $(BUDGET)/budget_func.csv --shift $(OWN)/fault/budget_shift.csv \
	  --run fault --out $(OWN)/fault/budget_short.rst,\
	  "short side  csr_wdata u_part2 shift setup" "sides short of their share")

# Cell area of both levels by stage and origin into doc/area_table.rst, or
# into AREA_OUT, from one OpenROAD session a stage. RUN names the build's run.
.PHONY: area-table area-table-fault
AREA := $(BUILD)/area_table
AREA_STAGES := 1_synth.v 2_floorplan.odb 4_1_global.odb 4_place.odb 4_cts.odb 5_1_groute.odb 5_route.odb \
	5_eco.odb 5_resize.odb 6_final.odb
AREA_DUMP = env DESIGN=$(1) STAGE_FILE=$(2) BLOCK_LEFS=$(TOP_VIEWS)/egs_part.lef OUT=$(3) \
	$(OPENROAD) -threads 1 scripts/area_table.tcl

area-table:
	@test -n "$(RUN)" || { echo "area-table: name the build's run, e.g. make area-table RUN=clean-8"; exit 1; }
	@for level in egs_part egs_top; do mkdir -p $(AREA)/$$level; for stage in $(AREA_STAGES); do \
	  dump=$(AREA)/$$level/$${stage%.*}; \
	  $(call AREA_DUMP,$$level,$(BUILD)/$$level/$$stage,$$dump.tsv) > $$dump.log 2>&1 \
	    || { grep "^FAIL" $$dump.log || tail -5 $$dump.log; exit 1; }; done; done
	python3 scripts/area_table.py --work $(AREA) --build $(BUILD) --run $(RUN) $(if $(AREA_OUT),--out $(AREA_OUT))

# The table must refuse a missing stage database or dump, a cell that no rule
# covers, and a total that differs from the flow's own Design area line
AREA_FAULT := $(AREA)/fault
AREA_FAULT_TABLE = python3 scripts/area_table.py --work $(AREA_FAULT) --build $(1) --run fault --levels egs_part \
	--out $(AREA_FAULT)/area_table.rst

area-table-fault:
	@test -f $(AREA)/egs_part/6_final.tsv || { echo "area-table-fault: no stage dumps, run make area-table first"; exit 1; }
	@rm -rf $(AREA_FAULT) && mkdir -p $(AREA_FAULT)/egs_part $(AREA_FAULT)/build/egs_part
	$(call expect_fail,area-table-fault,$(AREA_FAULT)/missing.log,\
	  $(call AREA_DUMP,egs_part,$(PART)/5_missing.odb,$(AREA_FAULT)/missing.tsv),"stage file .*5_missing.odb does not exist")
	cp $(AREA)/egs_part/*.tsv $(AREA_FAULT)/egs_part/
	mv $(AREA_FAULT)/egs_part/5_eco.tsv $(AREA_FAULT)/5_eco.tsv
	$(call expect_fail,area-table-fault,$(AREA_FAULT)/no_stage.log,$(call AREA_FAULT_TABLE,$(BUILD)),"the dump of stage 5_eco")
	mv $(AREA_FAULT)/5_eco.tsv $(AREA_FAULT)/egs_part/5_eco.tsv
	env ODB=$(PART)/4_cts.odb BAD_ODB=$(AREA_FAULT)/unplanned.odb $(OPENROAD) tests/cases/damage_area.tcl \
	  > $(AREA_FAULT)/damage_area.log 2>&1 || { tail -5 $(AREA_FAULT)/damage_area.log; exit 1; }
	$(call AREA_DUMP,egs_part,$(AREA_FAULT)/unplanned.odb,$(AREA_FAULT)/egs_part/4_cts.tsv) > $(AREA_FAULT)/unplanned_dump.log 2>&1
	$(call expect_fail,area-table-fault,$(AREA_FAULT)/unplanned.log,$(call AREA_FAULT_TABLE,$(BUILD)),\
	  "4_cts: no rule covers 1 of the new cells" "for example unplanned_0")
	cp $(AREA)/egs_part/4_cts.tsv $(AREA_FAULT)/egs_part/
	cp -r $(PART)/logs $(PART)/reports $(AREA_FAULT)/build/egs_part/
	sed -i -E 's/^Design area ([0-9]+)/Design area 1\1/' $(AREA_FAULT)/build/egs_part/reports/cts_cells.txt
	$(call expect_fail,area-table-fault,$(AREA_FAULT)/flow_line.log,$(call AREA_FAULT_TABLE,$(AREA_FAULT)/build),\
	  "4_cts: .* um2. the flow's Design area reads 1[0-9]* um2")

# Layout picture of each level's final database with its spare cells (and
# their ties) drawn red, into <level>/reports/spares.png
.PHONY: spare-image
spare-image:
	@for level in egs_part egs_top; do \
	  env ODB=$(BUILD)/$$level/6_final.odb OUT=$(BUILD)/$$level/reports/spare_boxes.txt \
	    $(OPENROAD) -threads 1 scripts/spare_boxes.tcl || exit 1; \
	  $(LAYOUT_PYTHON) scripts/layout_image.py $(BUILD)/$$level/reports/spare_boxes.txt \
	    $(BUILD)/$$level/reports/spares.png --width 500 || exit 1; done

# Channels, the spine, E2 against the crossbar band and top M6 straps
check-channels:
	env ODB=$(TOP)/$(OWN_STAGE).odb $(FLOORPLAN_TARGETS) $(OPENROAD) scripts/check_floorplan.tcl

check-channels-fault:
	@mkdir -p $(OWN)/fault
	env ODB=$(TOP)/$(OWN_STAGE).odb BAD_ODB=$(OWN)/fault/channel.odb $(OPENROAD) tests/cases/damage_channel.tcl \
	  > $(OWN)/fault/damage_channel.log 2>&1 || { tail -5 $(OWN)/fault/damage_channel.log; exit 1; }
	$(call expect_fail,check-channels-fault,$(OWN)/fault/channel_check.log,\
	  env ODB=$(OWN)/fault/channel.odb $(FLOORPLAN_TARGETS) $(OPENROAD) scripts/check_floorplan.tcl,\
	  "west channel between the pairs .* limit" "east channel between the pairs .* limit")

# E2 against the crossbar band, top M6 straps against the partition pins, grid straps by rail, and
# the spare cells
check-review-fault:
	@mkdir -p $(OWN)/fault
	env ODB=$(TOP)/$(OWN_STAGE).odb BAD_ODB=$(OWN)/fault/e2.odb $(OPENROAD) tests/cases/damage_e2.tcl \
	  > $(OWN)/fault/damage_e2.log 2>&1 || { tail -5 $(OWN)/fault/damage_e2.log; exit 1; }
	$(call expect_fail,check-review-fault,$(OWN)/fault/e2_check.log,\
	  env ODB=$(OWN)/fault/e2.odb $(FLOORPLAN_TARGETS) $(OPENROAD) scripts/check_floorplan.tcl,\
	  "E2 register .* north of the crossbar band")
	env ODB=$(TOP)/$(OWN_STAGE).odb BAD_ODB=$(OWN)/fault/m6_strap.odb $(OPENROAD) tests/cases/damage_m6_strap.tcl \
	  > $(OWN)/fault/damage_m6_strap.log 2>&1 || { tail -5 $(OWN)/fault/damage_m6_strap.log; exit 1; }
	$(call expect_fail,check-review-fault,$(OWN)/fault/m6_strap_check.log,\
	  env ODB=$(OWN)/fault/m6_strap.odb $(FLOORPLAN_TARGETS) $(OPENROAD) scripts/check_floorplan.tcl,\
	  "top M6 strap of VDD .* from u_part0/")
	env ODB=$(TOP)/$(OWN_STAGE).odb BAD_ODB=$(OWN)/fault/grid.odb $(OPENROAD) tests/cases/damage_grid.tcl \
	  > $(OWN)/fault/damage_grid.log 2>&1 || { tail -5 $(OWN)/fault/damage_grid.log; exit 1; }
	$(call expect_fail,check-review-fault,$(OWN)/fault/grid_check.log,\
	  env ODB=$(OWN)/fault/grid.odb $(FLOORPLAN_TARGETS) $(OPENROAD) scripts/check_floorplan.tcl,\
	  "M5 straps in the spine: VDD [0-9]*" "M6 straps in the west channel: VDD 1")
	env ODB=$(TOP)/$(OWN_STAGE).odb BAD_ODB=$(OWN)/fault/grid_end.odb $(OPENROAD) tests/cases/damage_grid_end.tcl \
	  > $(OWN)/fault/damage_grid_end.log 2>&1 || { tail -5 $(OWN)/fault/damage_grid_end.log; exit 1; }
	$(call expect_fail,check-review-fault,$(OWN)/fault/grid_end_check.log,\
	  env ODB=$(OWN)/fault/grid_end.odb $(FLOORPLAN_TARGETS) $(OPENROAD) scripts/check_floorplan.tcl,\
	  "M6 straps in the spine")
	env ODB=$(TOP)/$(OWN_STAGE).odb BAD_ODB=$(OWN)/fault/spares.odb $(OPENROAD) tests/cases/damage_spares.tcl \
	  > $(OWN)/fault/damage_spares.log 2>&1 || { tail -5 $(OWN)/fault/damage_spares.log; exit 1; }
	$(call expect_fail,check-review-fault,$(OWN)/fault/spares_check.log,\
	  env ODB=$(OWN)/fault/spares.odb $(FLOORPLAN_TARGETS) $(OPENROAD) scripts/check_floorplan.tcl,\
	  "spare spare_crossbar_0_inv_0 is at" "spare spare_crossbar_0_inv_1 is INVx2_ASAP7_75t_R" \
	  "spare spare_crossbar_0_xor_0 .* is missing")

# Floorplan note: its tables from the final databases of both levels
.PHONY: floorplan-note floorplan-note-fault

floorplan-note:
	env PART_ODB=$(PART)/6_final.odb TOP_ODB=$(TOP)/6_final.odb OUT=doc/floorplan_tables.rst \
	  $(OPENROAD) scripts/floorplan_note.tcl

# The note must refuse a partition without its 12 macros, and a missing top
floorplan-note-fault:
	@mkdir -p $(OWN)/fault
	env ODB=$(PART)/6_final.odb BAD_ODB=$(OWN)/fault/no_sram.odb $(OPENROAD) tests/cases/damage_note.tcl \
	  > $(OWN)/fault/damage_note.log 2>&1 || { tail -5 $(OWN)/fault/damage_note.log; exit 1; }
	$(call expect_fail,floorplan-note-fault,$(OWN)/fault/note_no_sram.log,\
	  env PART_ODB=$(OWN)/fault/no_sram.odb TOP_ODB=$(TOP)/6_final.odb OUT=$(OWN)/fault/floorplan_tables.rst \
	  $(OPENROAD) scripts/floorplan_note.tcl,"holds 11 fakeram macros")
	$(call expect_fail,floorplan-note-fault,$(OWN)/fault/note_missing.log,\
	  env PART_ODB=$(PART)/6_final.odb TOP_ODB=$(OWN)/fault/missing.odb OUT=$(OWN)/fault/floorplan_tables.rst \
	  $(OPENROAD) scripts/floorplan_note.tcl,"TOP_ODB .* does not exist")

# Worst IR path of the top's sign-off run, by layer, run by make signoff once
# the top's sign-off has written its IR files
.PHONY: ir-split ir-split-fault

ir-split:
	python3 scripts/ir_split.py $(SIGNOFF)/egs_top/ir VDD
	python3 scripts/ir_split.py $(SIGNOFF)/egs_top/ir VSS

# The damaged copy keeps only the first five fields of the cut's last row. In
# run clean-4 the cut at 20,000,000 bytes ended inside the last number, and
# the row still read as whole.
ir-split-fault:
	@mkdir -p $(OWN)/fault/ir
	cp $(SIGNOFF)/egs_top/ir/VDD.tcl $(SIGNOFF)/egs_top/ir/VDD.voltage.csv $(OWN)/fault/ir/
	head -c 20000000 $(SIGNOFF)/egs_top/ir/VDD.current.csv | sed '$$ s/,[^,]*,[^,]*$$//' > $(OWN)/fault/ir/VDD.current.csv
	$(call expect_fail,ir-split-fault,$(OWN)/fault/ir_split.log,\
	  python3 scripts/ir_split.py $(OWN)/fault/ir VDD,"is not a resistor row")

# Sign-off: both levels to GDS with the partition's views, the command on each
# level, then the own checks and the floorplan check on the final databases.
# The partition's sign-off runs beside the top's build, and the top's beside
# the own checks. Every step runs whatever the others gave. SIGNOFF OPEN exits
# 0, so a level whose misses are all pending passes here, and its verdict is
# printed. SIGNOFF_FLAGS goes to both signoff runs (--record, --release).
SIGNOFF := $(BUILD)/signoff
SIGNOFF_FLAGS ?=

.PHONY: signoff signoff-part signoff-top check-floorplan-final handoff handoff-record-fault bumps bumps-check

# $(call step,NAME,TARGETS): run make on TARGETS and note NAME if it fails
step = { echo "== $(1)"; $(MAKE) --no-print-directory $(2) OWN_STAGE=6_final || failed="$$failed $(1)"; }

# Build record
# make signoff notes the commit and the state of the tree before it builds,
# and the sums of the final databases once both levels are built. A stage is
# redone whenever the content of its inputs changes, so every result then
# matches that commit. make handoff names the commit from this record, and
# refuses a build whose record is missing or whose databases changed since.
BUILD_RECORD := $(BUILD)/build_record.txt
FINAL_DATABASES := $(foreach level,$(PART) $(TOP),$(level)/6_final.odb $(level)/6_final.def)

signoff:
	@mkdir -p $(SIGNOFF); failed=""; \
	commit=$$(git rev-parse HEAD) || { echo "signoff: no git commit to record"; exit 1; }; \
	{ echo "commit $$commit"; git status --porcelain | grep -q . && echo "tree dirty" || echo "tree clean"; \
	  git status --porcelain | sed 's/^/changed /'; } > $(BUILD_RECORD); \
	$(call step,partition,final-part views-part); \
	{ $(call step,signoff-part,signoff-part) > $(SIGNOFF)/signoff-part.out 2>&1; echo "$$failed" > $(SIGNOFF)/signoff-part.failed; } & \
	$(call step,top,final-top place-top); \
	wait; failed="$$failed $$(cat $(SIGNOFF)/signoff-part.failed)"; cat $(SIGNOFF)/signoff-part.out; \
	sha256sum $$(ls $(FINAL_DATABASES) 2>/dev/null) >> $(BUILD_RECORD); \
	{ $(call step,signoff-top,signoff-top) > $(SIGNOFF)/signoff-top.out 2>&1; echo "$$failed" > $(SIGNOFF)/signoff-top.failed; } & \
	$(call step,own-checks,own-checks); \
	$(call step,check-floorplan-final,check-floorplan-final); \
	wait; failed="$$failed $$(cat $(SIGNOFF)/signoff-top.failed)"; cat $(SIGNOFF)/signoff-top.out; \
	$(call step,ir-split,ir-split ir-split-fault); \
	for level in egs_part egs_top; do \
	  grep -h "^SIGNOFF " $(SIGNOFF)/$$level.log 2>/dev/null || echo "$$level: no verdict"; done; \
	failed=$$(echo $$failed | tr ' ' '\n' | sort -u | tr '\n' ' '); \
	if [ -n "$${failed% }" ]; then echo "signoff: failed: $$failed"; exit 1; fi; \
	echo "signoff: no step failed"

signoff-part signoff-top: signoff-%:
	@mkdir -p $(SIGNOFF)
	@{ signoff run signoff/egs_$*.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF)/egs_$* 2>&1; \
	  echo $$? > $(SIGNOFF)/egs_$*.status; } | tee $(SIGNOFF)/egs_$*.log
	@exit $$(cat $(SIGNOFF)/egs_$*.status)

check-floorplan-final:
	@status=0; for level in egs_part egs_top; do \
	  env ODB=$(BUILD)/$$level/6_final.odb $(FLOORPLAN_TARGETS) $(OPENROAD) scripts/check_floorplan.tcl || status=1; done; \
	exit $$status

# Hand-off views, copied from the build under their delivered names, with the
# flat netlist of the slice and a manifest. The build is not remade here.
HANDOFF := $(BUILD)/handoff
HANDOFF_FILES := $(TOP)/6_final.gds:egs_top.gds $(PART)/6_final.gds:egs_part.gds \
	$(PART)/views/egs_part.lef:egs_part.lef \
	$(foreach corner,ss tt ff,$(PART)/views/egs_part_$(corner).lib:egs_part_$(corner).lib \
	  $(PART)/views/egs_part_$(corner)_early.lib:egs_part_$(corner)_early.lib) \
	$(TOP)/6_final.v:egs_top.v $(PART)/6_final.v:egs_part.v \
	$(foreach level,egs_top egs_part,$(foreach corner,ss tt ff,$(BUILD)/$(level)/6_final_$(corner).spef:$(level)_$(corner).spef))

# Delivered SDCs
# The flow's SDCs take their port reference from the sign-off command's
# at_mean_arrival, which the chip's tools do not have. Each level, mode and
# corner gets a session on the final netlist and parasitics that records the
# register the procedure picks, and scripts/handoff_sdc.py writes the SDC
# with that pin: one a level and mode, or one a corner where corners differ.
HANDOFF_SDC_WORK := $(BUILD)/handoff_sdc

# $(call level_session,LEVEL,CORNER,NETLIST,SPEF,PART_LIB): env of one level's
# session at one corner, the top with the partition's timing view
LEVEL_TIMING := sta -threads 2 -no_init -no_splash -exit scripts/level_timing.tcl
level_session = env LEVEL=$(1) CORNER=$(2) NETLIST=$(3) SPEF=$(4) $$(test $(1) = egs_part || echo PART_LIB=$(strip $(5)))

handoff:
	@missing=""; for pair in $(HANDOFF_FILES) $(TOP)/6_final.odb:; do \
	  test -f $${pair%%:*} || missing="$$missing $${pair%%:*}"; done; \
	if [ -n "$$missing" ]; then echo "handoff: missing, run make signoff first:"; \
	  for file in $$missing; do echo "  $$file"; done; exit 1; fi
	@grep -q "^commit [0-9a-f]\{40\}$$" $(BUILD_RECORD) && grep -q "^tree " $(BUILD_RECORD) \
	  && test $$(grep -c -E "^[0-9a-f]{64}  .*/6_final.odb$$" $(BUILD_RECORD)) = 2 \
	  || { echo "handoff: no complete build record in $(BUILD_RECORD), so the build commit is unknown; run make signoff"; exit 1; }
	@grep -E "^[0-9a-f]{64}  " $(BUILD_RECORD) | sha256sum -c --quiet --strict - \
	  || { echo "handoff: the final databases differ from those that make signoff built"; exit 1; }
	@commit=$$(git rev-parse HEAD) || { echo "handoff: no git commit to record"; exit 1; }; \
	tree=$$(test -z "$$(git status --porcelain)" && echo clean || echo dirty); \
	rm -rf $(HANDOFF) $(HANDOFF_SDC_WORK) && mkdir -p $(HANDOFF) $(HANDOFF_SDC_WORK) && \
	for pair in $(HANDOFF_FILES); do cp $${pair%%:*} $(HANDOFF)/$${pair#*:} || exit 1; done && \
	env TOP_NETLIST=$(HANDOFF)/egs_top.v PART_NETLIST=$(HANDOFF)/egs_part.v OUT=$(HANDOFF)/egs_top_flat.v \
	  yosys -q -c scripts/flat_netlist.tcl > $(BUILD)/handoff_flat.log 2>&1 \
	  || { echo "handoff: flat netlist failed"; tail -5 $(BUILD)/handoff_flat.log; rm -rf $(HANDOFF); exit 1; }; \
	env ODB=$(TOP)/6_final.odb OUT=$(HANDOFF)/egs_top.lef $(OPENROAD) scripts/write_lef.tcl > $(BUILD)/handoff_lef.log 2>&1 \
	  && grep -q "^MACRO egs_top" $(HANDOFF)/egs_top.lef \
	  || { echo "handoff: abstract of egs_top failed"; tail -5 $(BUILD)/handoff_lef.log; rm -rf $(HANDOFF); exit 1; }; \
	for corner in ss tt ff; do for level in egs_part egs_top; do for mode in func shift; do \
	    $(call level_session,$$level,$$corner,$(BUILD)/$$level/6_final.v,$(BUILD)/$$level/6_final_$$corner.spef,\
	      $(PART)/views/egs_part_$$corner.lib) SDC=flow/sdc/$${level}_$$mode.sdc \
	      WORK=$(HANDOFF_SDC_WORK) PINS=$(HANDOFF_SDC_WORK)/$${level}_$${mode}_$$corner.pins \
	      $(LEVEL_TIMING) > $(HANDOFF_SDC_WORK)/$${level}_$${mode}_$$corner.log 2>&1 & \
	  done; wait; done; done; \
	for level in egs_part egs_top; do for mode in func shift; do \
	  python3 scripts/handoff_sdc.py --sdc flow/sdc/$${level}_$$mode.sdc --pins $(HANDOFF_SDC_WORK)/$${level}_$${mode}_CORNER.pins \
	    --out $(HANDOFF) --commit $$(git rev-parse --short $$commit) --tree $$tree \
	    || { echo "handoff: SDC of $$level $$mode failed"; grep -h -E "^(FAIL|Error)" $(HANDOFF_SDC_WORK)/*.log; rm -rf $(HANDOFF); exit 1; }; \
	done; done; \
	built=$$(sed -n 's/^commit //p' $(BUILD_RECORD)); \
	sdc_state=$$(git diff --quiet $$built -- flow/sdc 2>/dev/null && echo "as built" || echo "changed since the build"); \
	{ echo "# Raichur-EGS hand-off views and their SHA-256"; \
	  echo "# built from commit $$built, tree $$(sed -n 's/^tree //p' $(BUILD_RECORD))"; \
	  sed -n 's/^changed /#   changed at build: /p' $(BUILD_RECORD); \
	  echo "# recorded at commit $$commit, tree $$tree, flow SDCs $$sdc_state"; \
	  echo "# final databases of the build, not delivered (paths under the build folder):"; \
	  grep -E "^[0-9a-f]{64}  " $(BUILD_RECORD) | sed 's|  $(BUILD)/|  |; s/^/#   /'; } > $(HANDOFF)/MANIFEST.txt && \
	cd $(HANDOFF) && sha256sum $$(ls | grep -vx MANIFEST.txt) >> MANIFEST.txt && \
	echo "handoff: $$(ls | wc -l) files in $(HANDOFF), built from $$built, recorded at $$commit, tree $$tree"

# make handoff must refuse a build without its record, and one whose final
# database changed after the record was written
RECORD_FAULT := $(BUILD)/record_fault
RECORD_FAULT_MAKE := $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) handoff \
	HANDOFF=$(RECORD_FAULT)/handoff HANDOFF_SDC_WORK=$(RECORD_FAULT)/handoff_sdc

handoff-record-fault:
	@rm -rf $(RECORD_FAULT) && mkdir -p $(RECORD_FAULT)
	$(call expect_fail,handoff-record-fault,$(RECORD_FAULT)/missing.log,\
	  $(RECORD_FAULT_MAKE) BUILD_RECORD=$(RECORD_FAULT)/no_record.txt,"build commit is unknown")
	awk '!done && /^[0-9a-f]{64}  /{$$0 = (/^0/ ? "1" : "0") substr($$0, 2); done = 1} {print}' \
	  $(BUILD_RECORD) > $(RECORD_FAULT)/changed.txt
	! cmp -s $(BUILD_RECORD) $(RECORD_FAULT)/changed.txt
	$(call expect_fail,handoff-record-fault,$(RECORD_FAULT)/changed.log,\
	  $(RECORD_FAULT_MAKE) BUILD_RECORD=$(RECORD_FAULT)/changed.txt,"differ from those that make signoff built")

# Flat timing on the hand-off files themselves, both modes, after a check of
# their sums against the manifest, and the GDS held to the frozen outline.
# Each delivered SDC must give every endpoint of its level the slack that the
# flow's SDC gives on the same netlist and parasitics, at every corner.
.PHONY: handoff-timing handoff-timing-fault
HANDOFF_TIMING := $(BUILD)/handoff_timing
FROZEN_OUTLINE := 368.928 428.220
HANDOFF_FLAT_ENV = TOP_NETLIST=$(HANDOFF)/egs_top.v PART_NETLIST=$(HANDOFF)/egs_part.v CLOCK_TREE=1 \
	TOP_SPEF=$(HANDOFF)/egs_top PART_SPEF=$(HANDOFF)/egs_part SDC_DIR=$(HANDOFF)
LEVELS_WORK := $(HANDOFF_TIMING)/levels

# $(call delivered_sdc,LEVEL,MODE,CORNER): the corner's own SDC, else the level and mode's
delivered_sdc = $$(test -f $(HANDOFF)/$(1)_$(2)_$(3).sdc && echo $(HANDOFF)/$(1)_$(2)_$(3).sdc || echo $(HANDOFF)/$(1)_$(2).sdc)

handoff-timing:
	@test -f $(HANDOFF)/MANIFEST.txt || { echo "handoff-timing: no hand-off, run make handoff first"; exit 1; }
	@mkdir -p $(HANDOFF_TIMING) $(LEVELS_WORK)
	cd $(HANDOFF) && grep -v "^#" MANIFEST.txt | sha256sum -c --quiet --strict -
	$(LAYOUT_PYTHON) scripts/gds_outline.py $(HANDOFF)/egs_top.gds --limits signoff/egs_top.limits.toml \
	  --outline $(FROZEN_OUTLINE)
	@status=0; for level in egs_part egs_top; do for mode in func shift; do for corner in ss tt ff; do \
	  item=$${level}_$${mode}_$$corner; rm -f $(LEVELS_WORK)/$$item.*; \
	  $(call level_session,$$level,$$corner,$(HANDOFF)/$$level.v,$(HANDOFF)/$${level}_$$corner.spef,$(HANDOFF)/egs_part_$$corner.lib) SDC=flow/sdc/$${level}_$$mode.sdc \
	    WORK=$(LEVELS_WORK) SLACK=$(LEVELS_WORK)/$$item.flow \
	    $(LEVEL_TIMING) > $(LEVELS_WORK)/$$item.flow.log 2>&1 & \
	  $(call level_session,$$level,$$corner,$(HANDOFF)/$$level.v,$(HANDOFF)/$${level}_$$corner.spef,$(HANDOFF)/egs_part_$$corner.lib) SDC=$(call delivered_sdc,$${level},$${mode},$${corner}) \
	    DELIVERED=1 WORK=$(LEVELS_WORK) SLACK=$(LEVELS_WORK)/$$item.delivered \
	    $(LEVEL_TIMING) > $(LEVELS_WORK)/$$item.delivered.log 2>&1; \
	  wait; grep -h -E "^(FAIL|Error)" $(LEVELS_WORK)/$$item.*.log; \
	  python3 scripts/slack_compare.py $(LEVELS_WORK)/$$item.flow $(LEVELS_WORK)/$$item.delivered \
	    --label "$$level $$mode $$corner, $$(basename $(call delivered_sdc,$${level},$${mode},$${corner}))" || status=1; \
	done; done; done; exit $$status
	@status=0; for mode in func shift; do \
	  if [ -f $(HANDOFF)/egs_top_$$mode.sdc ]; then corners=both; else corners="ss ff"; fi; \
	  for corner in $$corners; do \
	    log=$(HANDOFF_TIMING)/flat_$${mode}_$$corner.log; \
	    env $(HANDOFF_FLAT_ENV) FLAT_WORK=$(HANDOFF_TIMING)/flat_$$corner MODE=$$mode $$(test $$corner = both || echo CORNER=$$corner) \
	      sta -no_init -no_splash -exit scripts/flat_timing.tcl > $$log 2>&1 || status=1; \
	    grep -E "^(Flat|port|parasitics|stream|[0-3] |far|whole|slew|FAIL|flat)" $$log || tail -5 $$log; \
	  done; \
	done; \
	cd $(HANDOFF) && grep -E "egs_top.v|egs_part.v|_(ss|ff).spef|egs_(top|part)_(func|shift)(_(ss|tt|ff))?.sdc|egs_top.gds" MANIFEST.txt; \
	exit $$status

# The outline check must refuse a GDS outline larger than the frozen one. The
# comparison must refuse a delivered SDC whose core_clk ports count from
# another register of the output stream's capture bank, and one that names a
# pin that does not exist.
HANDOFF_FAULT := $(HANDOFF_TIMING)/fault
FAULT_SDC := $(call delivered_sdc,egs_top,func,ss)
FAULT_ENV = $(call level_session,egs_top,ss,$(HANDOFF)/egs_top.v,$(HANDOFF)/egs_top_ss.spef,$(HANDOFF)/egs_part_ss.lib) \
	WORK=$(HANDOFF_FAULT)

handoff-timing-fault:
	$(call expect_fail,handoff-timing-fault,$(HANDOFF_TIMING)/outline_fault.log,\
	  $(LAYOUT_PYTHON) scripts/gds_outline.py $(HANDOFF)/egs_top.gds --limits signoff/egs_top.limits.toml \
	  --outline 368.928 400.0,"exceeds the frozen")
	@rm -rf $(HANDOFF_FAULT) && mkdir -p $(HANDOFF_FAULT)
	$(FAULT_ENV) SDC=flow/sdc/egs_top_func.sdc SLACK=$(HANDOFF_FAULT)/flow $(LEVEL_TIMING) > $(HANDOFF_FAULT)/flow.log 2>&1
	sed 's|^set core_outside \[get_pins {.*}\]|set core_outside [get_pins {u_pool_output.capture_data[0]$$_DFF_P_/CLK}]|' \
	  $(FAULT_SDC) > $(HANDOFF_FAULT)/moved.sdc
	! cmp -s $(FAULT_SDC) $(HANDOFF_FAULT)/moved.sdc
	$(call expect_fail,handoff-timing-fault,$(HANDOFF_FAULT)/moved.log,\
	  { $(FAULT_ENV) SDC=$(HANDOFF_FAULT)/moved.sdc DELIVERED=1 SLACK=$(HANDOFF_FAULT)/moved $(LEVEL_TIMING); \
	  python3 scripts/slack_compare.py $(HANDOFF_FAULT)/flow $(HANDOFF_FAULT)/moved; },"items differ")
	sed 's|^set core_outside \[get_pins {.*}\]|set core_outside [get_pins {u_pool_output.no_such_register/CLK}]|' \
	  $(FAULT_SDC) > $(HANDOFF_FAULT)/unknown.sdc
	$(call expect_fail,handoff-timing-fault,$(HANDOFF_FAULT)/unknown.log,\
	  { $(FAULT_ENV) SDC=$(HANDOFF_FAULT)/unknown.sdc DELIVERED=1 SLACK=$(HANDOFF_FAULT)/unknown $(LEVEL_TIMING); \
	  python3 scripts/slack_compare.py $(HANDOFF_FAULT)/flow $(HANDOFF_FAULT)/unknown; },\
	  "FAIL  reading" "No such file")

# Bump feed points of the top's IR analysis, from its power grid
BUMPS := signoff/egs_top_bumps.toml

bumps: $(TOP)/3_pdn.odb
	env ODB=$< OUT=$(BUMPS) $(OPENROAD) scripts/bump_sources.tcl

bumps-check: $(TOP)/3_pdn.odb
	@mkdir -p $(CI)
	env ODB=$< OUT=$(CI)/egs_top_bumps.toml $(OPENROAD) scripts/bump_sources.tcl
	@diff $(BUMPS) $(CI)/egs_top_bumps.toml > $(CI)/bumps.diff \
	  || { head -10 $(CI)/bumps.diff; echo "bumps-check: $(BUMPS) differs from the grid's bumps, run make bumps"; exit 1; }
	@echo "bumps-check: $(BUMPS) matches the grid"
