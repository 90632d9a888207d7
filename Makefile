# Altair-EQ implementation flow: one level per call (LEVEL=eq_channel), every level for ci

LEVELS := eq_channel eq_top
LEVEL ?= eq_channel

# Thread count is pinned so that runs repeat exactly.
export NUM_CORES := 8

include tools/tools.mk

# Level settings. Each level's config.mk sets what it needs, and these defaults keep a
# block's make, started from its parent level, from taking the parent's settings.
VTS := LVT RVT SLVT
BLOCKS :=
ABSTRACT := 0
# A level that has been routed once is taken through detailed routing in CI, and its
# routed netlist is the one proved equal to the RTL.
ROUTE_IN_CI := 0
EXTRA_LEFS :=
EXTRA_SLOW_LIBS :=
EXTRA_FAST_LIBS :=
EXTRA_TYPICAL_LIBS :=
EXTRA_GDS :=
export GDS_EMPTY_CELLS :=
export GDS_LAYERS := M1 M2 M3 M4 M5 M6 V1 V2 V3 V4 V5
export SYNTH_KEEP_MODULES :=
export M6_BANDS := 0
export M6_BAND_SHARE := 0
export PINS_SOUTH :=
export PINS_NORTH :=
export PINS_EAST :=
export PINS_WEST :=
export PINS_EAST_SPAN := 0 1
export CENTRED_PINS :=
export MACROS :=
export SCAN_CHAINS := 0
export SCAN_FIRST_CHAIN := 0
export REPAIR_AFTER_PLACEMENT := 0
export EQUIV_CLOCKS :=
export CTS_BUFFERS := BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_ROOT_BUFFER := BUFx12f_ASAP7_75t_L
export CTS_MAX_SKEW := 40
export CTS_CLUSTER_SIZE := 24
export CTS_LEVEL_ARGS :=
export PARTITION_RX_INSERTION_PS := 0
export CORE_SIZE :=
export TX_ROOT_AHEAD_PS := 0
export CTS_TRUNK_LAYERS := M5-M6
export HOLD_SLACK_MARGIN := 10
export SETUP_SLACK_MARGIN := 0
export SHIFT_HOLD_SLACK_MARGIN := 10
export SYNC_HOLD_MARGIN := 30
export SHIFT_HOLD_PORTS :=
export SHIFT_HOLD_PORT_MARGIN := 0
export SHIFT_HOLD_OUTPUTS :=
export SHIFT_HOLD_OUTPUT_MARGIN := 10
export HOLD_SETUP_MARGIN := 0
export SLEW_MARGIN := 10
export ROUTING_LAYER_ADJUSTMENT := 0.25
README_PICTURE_RESOLUTION := 0.3

LEVEL_DIR := flow/$(LEVEL)
LEVEL_CONFIG := $(LEVEL_DIR)/config.mk
include $(LEVEL_CONFIG)

export LEVEL_DIR
export FLOW_COMMON := flow/common
# Every level builds under one root, which a trial run can move (BUILD_ROOT=build/trial).
export BUILD_ROOT ?= build
export BUILD_DIR := $(BUILD_ROOT)/$(LEVEL)
export DESIGN_JSON := designs/$(LEVEL).json

# Platform
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
VT_TAG_LVT := L
VT_TAG_RVT := R
VT_TAG_SLVT := SL
export TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEF := $(foreach vt,$(VTS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(VT_TAG_$(vt))_1x_220121a.lef) $(EXTRA_LEFS)
export SLOW_LIB_FILES := $(foreach vt,$(VTS),$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz) $(EXTRA_SLOW_LIBS)
export FAST_LIB_FILES := $(foreach vt,$(VTS),$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_FF_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_FF_nldm_211120.lib.gz $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_FF_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_FF_nldm_211120.lib.gz $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_FF_nldm_211120.lib.gz) $(EXTRA_FAST_LIBS)
export TYPICAL_LIB_FILES := $(foreach vt,$(VTS),$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_TT_nldm_211120.lib.gz $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_TT_nldm_211120.lib.gz $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_TT_nldm_211120.lib.gz) $(EXTRA_TYPICAL_LIBS)
export PLACE_SITE := asap7sc7p5t
export TAP_CELL_NAME := TAPCELL_ASAP7_75t_R
export TAP_DISTANCE := 40

# The specification's limit on SLVT cells, as a share of all cells
export SLVT_MAX_PCT := 35

# Flops come from LVT alone, and only those with a scan twin. Scan flops are swapped in
# after the floorplan, so synthesis may not use them.
OTHER_VT_TAGS := $(filter-out L,$(foreach vt,$(VTS),$(VT_TAG_$(vt))))
LAYOUT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* SDFL* DHL* DLL* \
  $(foreach tag,$(OTHER_VT_TAGS),DFFHQN*_$(tag) SDFH*_$(tag))
export SYNTH_DONT_USE := $(LAYOUT_DONT_USE) SDF*
export DONT_USE_CELLS := $(LAYOUT_DONT_USE)

# Sources and constraints
SDC_FUNC := constraints/$(LEVEL)/func.sdc
SDC_SHIFT := constraints/$(LEVEL)/shift.sdc
RTL_LIST := $(BUILD_DIR)/rtl.f
export RTL_LIST
export SYNTH_DIR := $(BUILD_DIR)/synth
export SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN_NAME).v
export SDC_FILE := $(SDC_FUNC)
export SYNTH_BLACKBOXES := $(BLOCKS)

export PYTHON ?= python3
STAGE := $(PYTHON) scripts/stage.py
FLOW_VARS := NUM_CORES TECH_LEF SC_LEF SLOW_LIB_FILES DONT_USE_CELLS PLACE_SITE TAP_CELL_NAME TAP_DISTANCE SDC_FILE
# A block's views are inputs of every stage that reads them, so a rebuilt block reruns them.
MACRO_VIEWS = $(EXTRA_LEFS) $(sort $(EXTRA_SLOW_LIBS) $(EXTRA_FAST_LIBS) $(EXTRA_TYPICAL_LIBS))
STAGE_SCRIPTS = $(FLOW_COMMON)/setup.tcl $(FLOW_COMMON)/procs.tcl $(LEVEL_CONFIG) $(SDC_FUNC) $(MACRO_VIEWS)

.PHONY: check-tools all blocks synth floorplan scan gpl resize place report abstract picture equiv fpcheck check-def early design ci ci-level ci-layout ci-checks runs-row clean-level versions ports bumps handoff

all: report

$(BUILD_DIR)/rtl.f: $(DESIGN_JSON)
	@mkdir -p $(BUILD_DIR)
	$(PYTHON) scripts/design_files.py $< > $@

# Hardened blocks of this level are placed first, for their abstracts.
blocks:
	for block in $(BLOCKS); do $(MAKE) --no-print-directory LEVEL=$$block abstract || exit 1; done

synth: $(RTL_LIST) blocks
	@mkdir -p $(SYNTH_DIR) $(BUILD_DIR)/reports
	$(STAGE) synth --dir $(BUILD_DIR) \
	  --inputs $(RTL_LIST) $$(cat $(RTL_LIST)) $(SYNTH_SCRIPT) $(LEVEL_CONFIG) $(SDC_FUNC) $(MACRO_VIEWS) \
	  --vars NUM_CORES SLOW_LIB_FILES SYNTH_DONT_USE SYNTH_KEEP_MODULES SYNTH_BLACKBOXES SDC_FILE \
	  --outputs $(SYNTH_NETLIST) -- $(SYNTH) $(SYNTH_SCRIPT)
	$(PYTHON) scripts/cell_counts.py $(SYNTH_DIR)/cell_usage.txt > $(BUILD_DIR)/reports/synth_cells.txt
	@cat $(BUILD_DIR)/reports/synth_cells.txt

floorplan: synth
	$(STAGE) 2_1_floorplan --dir $(BUILD_DIR) \
	  --inputs $(SYNTH_NETLIST) $(STAGE_SCRIPTS) $(FLOW_COMMON)/floorplan.tcl $(FLOW_COMMON)/scan.tcl \
	    $(wildcard $(LEVEL_DIR)/*.tcl) \
	  --vars $(FLOW_VARS) --outputs $(BUILD_DIR)/2_1_floorplan.odb \
	  -- $(PNR) $(FLOW_COMMON)/floorplan.tcl

scan: floorplan
	STAGE_IN=$(BUILD_DIR)/2_1_floorplan.odb $(STAGE) 2_2_scan --dir $(BUILD_DIR) \
	  --inputs $(BUILD_DIR)/2_1_floorplan.odb $(STAGE_SCRIPTS) $(FLOW_COMMON)/scan_swap.tcl $(FLOW_COMMON)/scan.tcl \
	  --vars $(FLOW_VARS) STAGE_IN --outputs $(BUILD_DIR)/2_2_scan.odb \
	  -- $(PNR) $(FLOW_COMMON)/scan_swap.tcl

gpl: scan
	STAGE_IN=$(BUILD_DIR)/2_2_scan.odb $(STAGE) 3_1_gpl --dir $(BUILD_DIR) \
	  --inputs $(BUILD_DIR)/2_2_scan.odb $(STAGE_SCRIPTS) $(FLOW_COMMON)/global_place.tcl $(FLOW_COMMON)/scan_stitch.tcl \
	    $(wildcard $(LEVEL_DIR)/place.tcl $(LEVEL_DIR)/clock.tcl) \
	  --vars $(FLOW_VARS) STAGE_IN PLACE_DENSITY SCAN_CHAINS SCAN_FIRST_CHAIN --outputs $(BUILD_DIR)/3_1_gpl.odb \
	  -- $(PNR) $(FLOW_COMMON)/global_place.tcl

resize: gpl
	STAGE_IN=$(BUILD_DIR)/3_1_gpl.odb $(STAGE) 3_2_resize --dir $(BUILD_DIR) \
	  --inputs $(BUILD_DIR)/3_1_gpl.odb $(STAGE_SCRIPTS) $(FLOW_COMMON)/resize.tcl \
	  --vars $(FLOW_VARS) STAGE_IN --outputs $(BUILD_DIR)/3_2_resize.odb \
	  -- $(PNR) $(FLOW_COMMON)/resize.tcl

place: resize
	STAGE_IN=$(BUILD_DIR)/3_2_resize.odb $(STAGE) 3_3_dpl --dir $(BUILD_DIR) \
	  --inputs $(BUILD_DIR)/3_2_resize.odb $(STAGE_SCRIPTS) $(FLOW_COMMON)/detail_place.tcl \
	  --vars $(FLOW_VARS) STAGE_IN REPAIR_AFTER_PLACEMENT --outputs $(BUILD_DIR)/3_3_dpl.odb $(BUILD_DIR)/3_3_dpl.def $(BUILD_DIR)/3_3_dpl.v \
	  -- $(PNR) $(FLOW_COMMON)/detail_place.tcl

report: place
	@mkdir -p $(BUILD_DIR)/reports
	for mode in func shift; do \
	  STAGE_IN=$(BUILD_DIR)/3_3_dpl.odb SDC_FILE=constraints/$(LEVEL)/$$mode.sdc REPORT_MODE=$$mode \
	  $(STAGE) report_$$mode --dir $(BUILD_DIR) \
	    --inputs $(BUILD_DIR)/3_3_dpl.odb $(FLOW_COMMON)/setup.tcl $(FLOW_COMMON)/report.tcl constraints/$(LEVEL)/$$mode.sdc $(MACRO_VIEWS) \
	    --vars $(FLOW_VARS) STAGE_IN REPORT_MODE --outputs $(BUILD_DIR)/reports/3_3_dpl_$$mode.json \
	    -- $(PNR) $(FLOW_COMMON)/report.tcl || exit 1; \
	done
	$(PYTHON) scripts/check_report.py $(LEVEL) \
	  --reports $(BUILD_DIR)/reports/3_3_dpl_func.json $(BUILD_DIR)/reports/3_3_dpl_shift.json \
	  --logs $(BUILD_DIR)/logs/report_func.log $(BUILD_DIR)/logs/report_shift.log

# Views for the level above, from the routed block with its extracted parasitics: the LEF
# with the slow model, then the typical and fast models, each in a session of its own,
# since with several corners loaded every model gets the slow clock-to-output. Each
# corner has a model of each mode, and the shift session joins them into the view that
# the level above reads.
VIEW_INPUTS = $(BUILD_DIR)/$(FINAL).odb $(BUILD_DIR)/$(FINAL).spef $(STAGE_SCRIPTS) $(SDC_SHIFT) \
  $(FLOW_COMMON)/abstract.tcl $(FLOW_COMMON)/abstract_pins.py $(FLOW_COMMON)/merge_views.py
VIEW_VARS := $(FLOW_VARS) STAGE_IN VIEW_CORNER VIEW_MODE VIEW_LIB_FILES VIEW_SPEF VIEW_SHIFT_PINS
export VIEW_SHIFT_PINS := scan_clk scan_in* scan_out* rst_*
VIEW_LIBS_slow = $(SLOW_LIB_FILES)
VIEW_LIBS_typical = $(TYPICAL_LIB_FILES)
VIEW_LIBS_fast = $(FAST_LIB_FILES)
VIEW_OUT = $(BUILD_DIR)/abstract/$(DESIGN_NAME)
VIEW_ENV = VIEW_CORNER=$(1) VIEW_LIB_FILES="$(VIEW_LIBS_$(1))" STAGE_IN=$(BUILD_DIR)/$(FINAL).odb VIEW_SPEF=$(BUILD_DIR)/$(FINAL).spef
define view_stages
VIEW_MODE=func SDC_FILE=$(SDC_FUNC) $(call VIEW_ENV,$(1)) $(STAGE) abstract_$(1)_func --dir $(BUILD_DIR) \
  --inputs $(VIEW_INPUTS) --vars $(VIEW_VARS) --outputs $(VIEW_OUT)_$(1)_func.lib $(if $(filter slow,$(1)),$(VIEW_OUT).lef) \
  -- $(PNR) $(FLOW_COMMON)/abstract.tcl
VIEW_MODE=shift SDC_FILE=$(SDC_SHIFT) $(call VIEW_ENV,$(1)) $(STAGE) abstract_$(1)_shift --dir $(BUILD_DIR) \
  --inputs $(VIEW_INPUTS) $(VIEW_OUT)_$(1)_func.lib --vars $(VIEW_VARS) --outputs $(VIEW_OUT)_$(1)_shift.lib $(VIEW_OUT)_$(1).lib \
  -- $(PNR) $(FLOW_COMMON)/abstract.tcl
endef
abstract: gds
	$(call view_stages,slow)
	$(call view_stages,typical)
	$(call view_stages,fast)
	cmp -s $(BUILD_DIR)/6_final.gds $(VIEW_OUT).gds || cp $(BUILD_DIR)/6_final.gds $(VIEW_OUT).gds
	$(PYTHON) scripts/check_abstract.py $(VIEW_OUT).lef $(BUILD_DIR)/6_final.gds

# CI builds every layout before it checks any. With CHECK_ONLY=1 a check reads the stages
# that were built and never runs one, so a stage that failed fails its checks as well.
CHECK_ONLY ?= 0
ifeq ($(CHECK_ONLY),1)
PLACED = $(BUILD_DIR)/stamps/3_3_dpl.sha256
ROUTED = $(BUILD_DIR)/stamps/$(FINAL)_report_func.sha256 $(BUILD_DIR)/stamps/$(FINAL)_report_shift.sha256
else
PLACED = place
ROUTED = routed
endif

equiv: $(PLACED)
	$(EQUIV) --level $(LEVEL) --top $(DESIGN_NAME) --rtl-list $(RTL_LIST) \
	  --netlist $(BUILD_DIR)/3_3_dpl.v --stages $(SYNTH_DIR)/stages --out $(BUILD_DIR)/equiv

fpcheck: $(PLACED)
	$(MAKE) --no-print-directory check-def CHECK_DEF=$(BUILD_DIR)/2_2_scan.def CHECK_STAGE=floorplan
	$(MAKE) --no-print-directory check-def CHECK_DEF=$(BUILD_DIR)/3_3_dpl.def CHECK_STAGE=placed

check-def:
	CHECK_DEF=$(CHECK_DEF) CHECK_STAGE=$(CHECK_STAGE) openroad -exit -no_splash -no_init scripts/check_floorplan.tcl

picture: place
	PICTURE_DEF=$(BUILD_DIR)/3_3_dpl.def PICTURE_PNG=$(abspath $(BUILD_DIR))/reports/3_3_dpl.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash -no_init scripts/picture.tcl

# Port-register paths at one corner (CORNER=slow or fast), for a level with port_paths.tcl
CORNER ?= slow
ports: place
	CORNER=$(CORNER) STAGE_IN=$(BUILD_DIR)/3_3_dpl.odb $(STAGE) ports_$(CORNER) --dir $(BUILD_DIR) \
	  --inputs $(BUILD_DIR)/3_3_dpl.odb $(SDC_FUNC) $(LEVEL_DIR)/port_paths.tcl \
	  --vars $(FLOW_VARS) FAST_LIB_FILES STAGE_IN CORNER --outputs $(BUILD_DIR)/reports/3_3_dpl_ports_$(CORNER).txt \
	  -- $(PNR) $(LEVEL_DIR)/port_paths.tcl

# Bump feed points for sign-off's drop analysis, from the floorplan's grid
bumps: floorplan
	STAGE_IN=$(BUILD_DIR)/2_1_floorplan.odb BUMPS_OUT=signoff/$(LEVEL)_bumps.toml $(STAGE) bumps --dir $(BUILD_DIR) \
	  --inputs $(BUILD_DIR)/2_1_floorplan.odb $(LEVEL_DIR)/bumps.tcl \
	  --vars TECH_LEF SC_LEF STAGE_IN BUMPS_OUT --outputs signoff/$(LEVEL)_bumps.toml \
	  -- $(PNR) $(LEVEL_DIR)/bumps.tcl

# Hand-off views of a routed level: the GDS, the LEF abstract and a Liberty model per
# corner and mode, the routed netlist, the SPEF of each corner and the constraints of each
# mode as the timer read them on the routed layout. The SPEF are sign-off's own extraction
# of the same layout, so the level's sign-off run must come first. The kit has one set of
# extraction rules, so the three corners' SPEF hold the same values.
HANDOFF_DIR := $(BUILD_ROOT)/handoff/$(LEVEL)
HANDOFF_RUN ?=
SIGNOFF_OUT ?= $(BUILD_ROOT)/signoff/$(LEVEL)
handoff: abstract
	@for corner in SS TT FF; do \
	  test -s $(SIGNOFF_OUT)/parasitics/$$corner.spef || { echo "handoff: no $$corner SPEF from sign-off in $(SIGNOFF_OUT)"; exit 1; }; \
	  test $(SIGNOFF_OUT)/parasitics/$$corner.spef -nt $(BUILD_DIR)/6_final.gds || { echo "handoff: the $$corner SPEF is older than the GDS"; exit 1; }; \
	done
	@mkdir -p $(HANDOFF_DIR)
	for mode in func shift; do \
	  STAGE_IN=$(BUILD_DIR)/$(FINAL).odb SDC_FILE=constraints/$(LEVEL)/$$mode.sdc SDC_OUT=$(HANDOFF_DIR)/$(DESIGN_NAME)_$$mode.sdc \
	  $(STAGE) handoff_$$mode --dir $(BUILD_DIR) \
	    --inputs $(BUILD_DIR)/$(FINAL).odb $(STAGE_SCRIPTS) $(FLOW_COMMON)/handoff_sdc.tcl constraints/$(LEVEL)/$$mode.sdc \
	    --vars $(FLOW_VARS) STAGE_IN SDC_OUT --outputs $(HANDOFF_DIR)/$(DESIGN_NAME)_$$mode.sdc \
	    -- $(PNR) $(FLOW_COMMON)/handoff_sdc.tcl || exit 1; \
	done
	cp $(BUILD_DIR)/6_final.gds $(HANDOFF_DIR)/$(DESIGN_NAME).gds
	cp $(BUILD_DIR)/$(FINAL).v $(HANDOFF_DIR)/$(DESIGN_NAME).v
	for corner in SS TT FF; do cp $(SIGNOFF_OUT)/parasitics/$$corner.spef $(HANDOFF_DIR)/$(DESIGN_NAME)_$$corner.spef; done
	cp $(BUILD_DIR)/abstract/$(DESIGN_NAME).lef $(BUILD_DIR)/abstract/$(DESIGN_NAME)_*.lib $(HANDOFF_DIR)/
	$(PYTHON) scripts/manifest.py --dir $(HANDOFF_DIR) --level $(LEVEL) --run "$(HANDOFF_RUN)"
	@ls $(HANDOFF_DIR)

early: $(PLACED)
	signoff run -j $(NUM_CORES) signoff/$(LEVEL).toml --early $(BUILD_DIR)/3_3_dpl.def

design:
	signoff run -j $(NUM_CORES) signoff/$(LEVEL).toml --only lock,design,bench,coverage,mutants

# A level that a parent level holds as a hardened block also makes its views.
ci-layout: report $(if $(filter 1,$(ROUTE_IN_CI)),routed) $(if $(filter 1,$(ABSTRACT)),abstract)
ci-checks: fpcheck $(if $(filter 1,$(ROUTE_IN_CI)),route-check route-equiv scan-sim,equiv)
ci-level: design ci-layout early ci-checks

check-tools:
	@for tool in $(TOOL_COMMANDS) openroad signoff; do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
	@test -d $(PLATFORM_DIR) || { echo "missing platform: $(PLATFORM_DIR)"; exit 1; }

# Every level runs, and every check of a level runs as far as its own inputs allow. The
# parts run in two streams of half NUM_CORES threads each, so that no more than NUM_CORES
# threads run at once.
ci: check-tools
	$(PYTHON) scripts/ci.py --make "$(MAKE)" --levels $(LEVELS) --threads $(NUM_CORES) --out $(BUILD_ROOT)/ci \
	  --scripts bench-taps8

# The channel testbench at TAPS 8, whose cases the sign-off bench can't run because it
# keeps the RTL's parameters
.PHONY: bench-taps8
bench-taps8:
	sh tools/bench_taps8.sh $(BUILD_ROOT)/bench_taps8

runs-row: report
	$(PYTHON) scripts/runs_row.py $(LEVEL) $(BUILD_DIR) --run $(RUN) >> runs/runs.csv

versions:
	@$(TOOL_VERSIONS)

clean-level:
	rm -rf $(BUILD_DIR)/stamps $(BUILD_DIR)/logs $(BUILD_DIR)/*.odb $(BUILD_DIR)/*.def $(BUILD_DIR)/*.v $(SYNTH_DIR)

# Clock tree, routing and GDS
# A block runs on from its placement (make gds LEVEL=eq_channel), timed at SS and FF
# together from the clock tree on.

.PHONY: cts shift-hold route routed gds route-equiv clock-report route-picture unit-picture doc-unit-picture route-signoff

export FILL_CELLS ?= $(foreach vt,$(VTS),FILLERxp5_ASAP7_75t_$(VT_TAG_$(vt)) FILLER_ASAP7_75t_$(VT_TAG_$(vt)))
export RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
export KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
export GDS_FILES := $(foreach vt,$(VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(VT_TAG_$(vt))_220121a.gds) $(EXTRA_GDS)

# The routed layout that every view and check of a routed level reads
FINAL = 5_route
FINAL_DRC = 5_2_route_drc.rpt 5_3_filled_drc.rpt

ROUTE_VARS := $(FLOW_VARS) FAST_LIB_FILES STAGE_IN MIN_ROUTING_LAYER MAX_ROUTING_LAYER CTS_TRUNK_LAYERS HOLD_SLACK_MARGIN SETUP_SLACK_MARGIN SLEW_MARGIN HOLD_SETUP_MARGIN
ROUTE_SCRIPTS = $(FLOW_COMMON)/setup_corners.tcl $(FLOW_COMMON)/procs.tcl $(LEVEL_CONFIG) $(SDC_FUNC) $(MACRO_VIEWS)

cts: place
	STAGE_IN=$(BUILD_DIR)/3_3_dpl.odb $(STAGE) 4_cts --dir $(BUILD_DIR) \
	  --inputs $(BUILD_DIR)/3_3_dpl.odb $(ROUTE_SCRIPTS) $(FLOW_COMMON)/cts.tcl $(wildcard $(LEVEL_DIR)/cts*.tcl) \
	  --vars $(ROUTE_VARS) CTS_BUFFERS CTS_ROOT_BUFFER CTS_MAX_SKEW CTS_CLUSTER_SIZE CTS_LEVEL_ARGS PARTITION_RX_INSERTION_PS TX_ROOT_AHEAD_PS \
	  --outputs $(BUILD_DIR)/4_cts.odb $(BUILD_DIR)/4_cts.def \
	  -- $(PNR) $(FLOW_COMMON)/cts.tcl

# The functional constraints hold scan_en and scan_mode, so shift paths get their hold
# repair in a session of their own.
shift-hold: cts
	STAGE_IN=$(BUILD_DIR)/4_cts.odb SDC_FILE=$(SDC_SHIFT) $(STAGE) 4_2_shift --dir $(BUILD_DIR) \
	  --inputs $(BUILD_DIR)/4_cts.odb $(ROUTE_SCRIPTS) $(SDC_SHIFT) $(FLOW_COMMON)/shift_hold.tcl $(FLOW_COMMON)/scan_clock.tcl \
	    $(wildcard $(LEVEL_DIR)/shift_clock.tcl) \
	  --vars $(ROUTE_VARS) CTS_BUFFERS CTS_ROOT_BUFFER CTS_MAX_SKEW ROUTING_LAYER_ADJUSTMENT SHIFT_HOLD_SLACK_MARGIN SYNC_HOLD_MARGIN SHIFT_HOLD_PORTS SHIFT_HOLD_PORT_MARGIN \
	    SHIFT_HOLD_OUTPUTS SHIFT_HOLD_OUTPUT_MARGIN \
	  --outputs $(BUILD_DIR)/4_2_shift.odb $(BUILD_DIR)/4_2_shift.def \
	  -- $(PNR) $(FLOW_COMMON)/shift_hold.tcl

route: shift-hold
	STAGE_IN=$(BUILD_DIR)/4_2_shift.odb $(STAGE) 5_route --dir $(BUILD_DIR) \
	  --inputs $(BUILD_DIR)/4_2_shift.odb $(ROUTE_SCRIPTS) $(FLOW_COMMON)/route.tcl $(FLOW_COMMON)/v1_spacing.lef \
	  --vars $(ROUTE_VARS) ROUTING_LAYER_ADJUSTMENT FILL_CELLS RCX_RULES \
	  --outputs $(BUILD_DIR)/5_route.odb $(BUILD_DIR)/5_route.def $(BUILD_DIR)/5_route.v $(BUILD_DIR)/5_route.spef \
	  -- $(PNR) $(FLOW_COMMON)/route.tcl

# The routed level's timing in each mode on its extracted parasitics
routed: route
	for mode in func shift; do \
	  STAGE_IN=$(BUILD_DIR)/$(FINAL).odb STAGE_SPEF=$(BUILD_DIR)/$(FINAL).spef SDC_FILE=constraints/$(LEVEL)/$$mode.sdc \
	  REPORT_STAGE=$(FINAL) REPORT_MODE=$$mode $(STAGE) $(FINAL)_report_$$mode --dir $(BUILD_DIR) \
	    --inputs $(BUILD_DIR)/$(FINAL).odb $(BUILD_DIR)/$(FINAL).spef $(ROUTE_SCRIPTS) constraints/$(LEVEL)/$$mode.sdc $(FLOW_COMMON)/routed_report.tcl \
	    --vars $(ROUTE_VARS) STAGE_SPEF REPORT_STAGE REPORT_MODE --outputs $(BUILD_DIR)/reports/$(FINAL)_$${mode}_timing.json \
	    -- $(PNR) $(FLOW_COMMON)/routed_report.tcl || exit 1; \
	done

gds: routed
	ROUTED_DEF=$(BUILD_DIR)/$(FINAL).def GDS_OUT=$(BUILD_DIR)/6_final.gds $(STAGE) 6_gds --dir $(BUILD_DIR) \
	  --inputs $(BUILD_DIR)/$(FINAL).def $(FLOW_COMMON)/gds.py $(GDS_FILES) \
	  --vars TECH_LEF SC_LEF GDS_FILES GDS_EMPTY_CELLS GDS_LAYERS KLAYOUT_TECH ROUTED_DEF GDS_OUT --outputs $(BUILD_DIR)/6_final.gds \
	  -- $(PYTHON) $(FLOW_COMMON)/gds.py

route-check: $(ROUTED)
	$(PYTHON) scripts/check_route.py $(LEVEL) \
	  --timing $(BUILD_DIR)/reports/$(FINAL)_func_timing.json $(BUILD_DIR)/reports/$(FINAL)_shift_timing.json \
	  --drc $(addprefix $(BUILD_DIR)/reports/,$(FINAL_DRC))

route-equiv: $(ROUTED)
	$(EQUIV) --level $(LEVEL) --top $(DESIGN_NAME) --rtl-list $(RTL_LIST) \
	  --netlist $(BUILD_DIR)/$(FINAL).v --stages $(SYNTH_DIR)/stages --out $(BUILD_DIR)/equiv_route

# Clock figures of a stage (CLOCK_STAGE, with its SPEF where there is one) at SS, TT and
# FF, in the functional mode and in scan shift, each in a session of its own. Besides the
# text report it writes an RST document for the hand-off, naming the run (CLOCK_RUN, and
# CLOCK_BLOCK_RUN for the partition) that made the layout.
CLOCK_STAGE ?= $(FINAL)
CLOCK_DIR ?= $(BUILD_DIR)/reports
CLOCK_RUN ?=
CLOCK_BLOCK_RUN ?=
CLOCK_MODES := func shift
CLOCK_CORNERS := slow typical fast
CLOCK_JSONS = $(foreach mode,$(CLOCK_MODES),$(foreach corner,$(CLOCK_CORNERS),$(CLOCK_DIR)/$(CLOCK_STAGE)_clock_$(mode)_$(corner).json))
CLOCK_BLOCK_JSONS_ALL = $(foreach block,$(BLOCKS),$(foreach mode,$(CLOCK_MODES),$(foreach corner,$(CLOCK_CORNERS),\
  $(BUILD_ROOT)/$(block)/reports/5_route_clock_$(mode)_$(corner).json)))
clock-report:
	@mkdir -p $(CLOCK_DIR) $(BUILD_DIR)/logs
	for block in $(BLOCKS); do \
	  $(MAKE) --no-print-directory LEVEL=$$block CLOCK_STAGE=5_route CLOCK_DIR=$(BUILD_ROOT)/$$block/reports \
	    CLOCK_RUN=$(CLOCK_BLOCK_RUN) clock-report || exit 1; \
	done
	for mode in $(CLOCK_MODES); do \
	  for corner in $(CLOCK_CORNERS); do \
	    CLOCK_MODE=$$mode CLOCK_CORNER=$$corner SDC_FILE=constraints/$(LEVEL)/$$mode.sdc \
	    CLOCK_DB=$(BUILD_DIR)/$(CLOCK_STAGE).odb CLOCK_SPEF=$(wildcard $(BUILD_DIR)/$(CLOCK_STAGE).spef) \
	    CLOCK_BLOCK_JSONS="$(foreach block,$(BLOCKS),$(BUILD_ROOT)/$(block)/reports/5_route_clock_$${mode}_$${corner}.json)" \
	    CLOCK_JSON=$(CLOCK_DIR)/$(CLOCK_STAGE)_clock_$${mode}_$${corner}.json \
	    $(PNR) scripts/clock_report.tcl > $(BUILD_DIR)/logs/clock_report_$${mode}_$${corner}.log || exit 1; \
	  done; \
	done
	$(PYTHON) scripts/clock_report.py --out $(CLOCK_DIR)/$(CLOCK_STAGE)_clock.txt \
	  --rst $(CLOCK_DIR)/$(CLOCK_STAGE)_clock.rst --run "$(CLOCK_RUN)" --block-run "$(CLOCK_BLOCK_RUN)" \
	  $(if $(BLOCKS),--block-reports $(CLOCK_BLOCK_JSONS_ALL)) -- $(CLOCK_JSONS)

route-picture: routed
	PICTURE_DEF=$(BUILD_DIR)/$(FINAL).def PICTURE_PNG=$(abspath $(BUILD_DIR))/reports/$(FINAL).png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash -no_init scripts/picture.tcl

# The README's picture of a routed level (README_PICTURE_RESOLUTION, um a pixel)
readme-picture: routed
	PICTURE_DEF=$(BUILD_DIR)/$(FINAL).def PICTURE_PNG=$(abspath doc/images)/$(LEVEL)_route.png PICTURE_RESOLUTION=$(README_PICTURE_RESOLUTION) \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -no_init scripts/picture.tcl

# The placed cells of a stage's DEF (PICTURE_STAGE) in a colour for each unit, with the
# run that made it (PICTURE_RUN) in its title. doc-unit-picture also copies it into doc/images.
PICTURE_STAGE ?= $(FINAL)
PICTURE_RUN ?=
UNIT_PICTURE = $(BUILD_DIR)/reports/$(PICTURE_STAGE)_units.png
unit-picture:
	@mkdir -p $(BUILD_DIR)/reports
	PICTURE_DEF=$(BUILD_DIR)/$(PICTURE_STAGE).def PICTURE_PNG=$(UNIT_PICTURE) PICTURE_RUN=$(PICTURE_RUN) \
	  klayout -b -r scripts/unit_picture.py

doc-unit-picture: unit-picture
	$(if $(PICTURE_RUN),,$(error doc-unit-picture needs the run that made the layout, PICTURE_RUN=...))
	cp $(UNIT_PICTURE) doc/images/$(LEVEL)_units.png

# Sign-off groups that judge a routed layout, each with its own output folder
ROUTE_CHECKS ?= slack electrical clocks routing
route-signoff: routed
	@failed=0; \
	for check in $(ROUTE_CHECKS); do \
	  signoff run signoff/$(LEVEL).toml -D layout=$(BUILD_DIR)/$(FINAL) -D synth=$(SYNTH_NETLIST) \
	    --only $$check --out $(BUILD_DIR)/signoff_$$check || failed=$$((failed + 1)); \
	done; \
	test $$failed -eq 0

# Scan shift simulation through every chain of the level, routed or placed; blocks and
# SRAMs are stubs
.PHONY: scan-sim scan-sim-placed
SCAN_SIM = $(PYTHON) tools/scan_sim.py --chains $(BUILD_DIR)/reports/scan_chains.txt --out $(BUILD_DIR)/scan_sim \
  --libs $(filter-out $(EXTRA_TYPICAL_LIBS),$(TYPICAL_LIB_FILES)) --stub-libs $(EXTRA_TYPICAL_LIBS)
scan-sim: $(ROUTED)
	$(SCAN_SIM) --netlist $(BUILD_DIR)/$(FINAL).v
scan-sim-placed: place
	$(SCAN_SIM) --netlist $(BUILD_DIR)/3_3_dpl.v

# A script of one's own on a stage's database, with the level's settings
# (make LEVEL=eq_top run-tcl TCL=my.tcl STAGE_IN=build/eq_top/3_3_dpl.odb)
.PHONY: run-tcl
run-tcl:
	$(PNR) $(TCL)

# Flat timing of the whole die from both levels' routed netlists and parasitics, one
# session for each mode and corner (LEVEL=eq_top)
FLAT_DIR := $(BUILD_ROOT)/flat
FLAT_PARTITION_DIR ?= $(BUILD_ROOT)/$(BLOCKS)
FLAT_ARGS = --pnr "$(PNR)" --top $(DESIGN_NAME) --partition $(BLOCKS) \
  --partition-netlist $(FLAT_PARTITION_DIR)/5_route.v --partition-spef $(FLAT_PARTITION_DIR)/5_route.spef \
  --timer-setup $(FLAT_TIMER_SETUP) \
  --slow-libs $(filter-out $(EXTRA_SLOW_LIBS),$(SLOW_LIB_FILES)) \
  --fast-libs $(filter-out $(EXTRA_FAST_LIBS),$(FAST_LIB_FILES)) --macro-libs $(SRAM_LIB)

.PHONY: flat-timing flat-timing-estimate slvt-share
flat-timing: routed
	$(if $(BLOCKS),,$(error flat-timing runs at a level that holds a partition, such as LEVEL=eq_top))
	$(PYTHON) scripts/flat_timing.py $(FLAT_ARGS) --out $(FLAT_DIR) \
	  --top-netlist $(BUILD_DIR)/$(FINAL).v --top-spef $(BUILD_DIR)/$(FINAL).spef

# The placed top with its wires estimated and its clocks ideal: for development, never a pass
flat-timing-estimate: place
	$(if $(BLOCKS),,$(error flat-timing-estimate runs at a level that holds a partition, such as LEVEL=eq_top))
	$(PYTHON) scripts/flat_timing.py $(FLAT_ARGS) --out $(FLAT_DIR)_estimate \
	  --top-netlist $(BUILD_DIR)/3_3_dpl.v --top-estimate $(BUILD_DIR)/3_3_dpl.odb

# SLVT share of each level and of the die, from each level's DEF of one stage
SLVT_STAGE ?= $(FINAL)
slvt-share:
	$(PYTHON) scripts/slvt_share.py --top $(DESIGN_NAME)=$(BUILD_DIR)/$(SLVT_STAGE).def \
	  $(foreach block,$(BLOCKS),--block $(block)=$(BUILD_ROOT)/$(block)/5_route.def) \
	  --lef $(SC_LEF) --limit $(SLVT_MAX_PCT)

# The whole sign-off from a clean checkout: every level to GDS, the sign-off command at
# each level (the partition first, since the top's levels check reads its run), and the
# project's own scripts: the floorplan and scan check, the route check, the scan shift
# simulation and the clock report of each level, then the flat timing of the die in both
# modes, the SLVT share, the four-state reset check and the channel testbench at TAPS 8. Every step runs, and the target
# fails if any of them failed. SIGNOFF_FLAGS go to every level's run, SIGNOFF_FLAGS_LEVEL
# to that level's alone: --record makes a run write its figures to runs/signoff.csv, for
# layouts that are to become the recorded ones, and --release applies the release bars,
# which compare the figures with that record (the two can't go together).
SIGNOFF_FLAGS ?=
.PHONY: signoff
signoff: check-tools
	@failed=0; \
	$(foreach level,$(LEVELS), \
	  $(MAKE) --no-print-directory LEVEL=$(level) gds || failed=1; \
	  signoff run $(SIGNOFF_FLAGS) $(SIGNOFF_FLAGS_$(level)) signoff/$(level).toml || failed=1; \
	  $(MAKE) --no-print-directory -k LEVEL=$(level) fpcheck route-check scan-sim clock-report || failed=1;) \
	$(MAKE) --no-print-directory -k LEVEL=eq_top flat-timing slvt-share || failed=1; \
	sh tools/reset_sim.sh || failed=1; \
	$(MAKE) --no-print-directory bench-taps8 || failed=1; \
	test $$failed -eq 0
