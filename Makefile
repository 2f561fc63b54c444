# Speculative-read front end: synthesis and layout of the slice partition and the top

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

include tools/tools.mk
include tools/checks.mk
include tools/line_map.mk
include tools/dft.mk
include tools/slice_layout.mk

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR := build/kit/lib
RUN ?= base

export PLATFORM_DIR KIT_LIB_DIR THREADS

# The top reads the slice's views where they exist when make starts, so the slice is built by a make of
# its own first. In a new checkout one make would otherwise build the top on the estimated views.
.PHONY: all
all:
	$(MAKE) slice-checks slice-final
	$(MAKE) top-final top-picture

# Kit libraries
# Cell views by Vt and corner. The kit ships most of them gzipped, and every tool reads the plain copies
# under build/, so the order and the set of views are the same in synthesis and layout.
LIB_VTS := RVT LVT SLVT
LIB_GROUPS := AO INVBUF OA SIMPLE SEQ
kit_lib = $(KIT_LIB_DIR)/$(notdir $(basename $(basename $(firstword \
    $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(1)_$(2)_$(3)_nldm_*.lib*))))).lib
corner_libs = $(foreach vt,$(LIB_VTS),$(foreach group,$(LIB_GROUPS),$(call kit_lib,$(group),$(vt),$(1))))
SS_LIBS := $(call corner_libs,SS)
FF_LIBS := $(call corner_libs,FF)
TT_LIBS := $(call corner_libs,TT)

$(KIT_LIB_DIR)/%.lib: | $(KIT_LIB_DIR)
	if [ -f $(PLATFORM_DIR)/lib/NLDM/$*.lib.gz ]; then \
	    gunzip -c $(PLATFORM_DIR)/lib/NLDM/$*.lib.gz > $@; \
	else \
	    cp $(PLATFORM_DIR)/lib/NLDM/$*.lib $@; \
	fi

$(KIT_LIB_DIR):
	mkdir -p $@

.PHONY: kit-libs
kit-libs: $(SS_LIBS) $(FF_LIBS) $(TT_LIBS)

# Content stamps
# A stage depends on the sums of its inputs, so a file that is written again unchanged starts nothing.
# $(call content_stamp,STAMP,INPUTS)
define content_stamp
$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@md5sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

.PHONY: FORCE
FORCE:

# Cells that neither synthesis nor layout may use
# The x1p and xp sizes crowd the pins, and DFFHQx4 has no scan twin. Scan flops come in only at the scan
# swap, and clock gates only where the RTL instantiates them.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*
SYNTH_DONT_USE := $(DONT_USE) SDF* ICG*
export DONT_USE

# Settings that live in make, kept as a file, so that a change to them restarts what reads them
MAKE_SETTINGS := build/srf_slice/make_settings.txt

$(MAKE_SETTINGS): FORCE
	@mkdir -p $(@D)
	@printf '%s\n' "DONT_USE=$(DONT_USE)" "SYNTH_DONT_USE=$(SYNTH_DONT_USE)" "LIB_VTS=$(LIB_VTS)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Levels
LEVELS := srf_slice

srf_slice_FILES := rtl/srf_clock_gate.v rtl/srf_sram.v $(sort $(wildcard rtl/srf_slice*.v))
srf_slice_BLACKBOXES :=
srf_slice_MACRO_LIBS := $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib
srf_slice_SDC := constraints/srf_slice_func.sdc
srf_slice_PARAMETERS :=

-include flow/srf_top/top.mk
include tools/flat.mk

# Synthesis of a level: build/LEVEL/synth/LEVEL.v
define synthesis_rules
$(eval $(call content_stamp,build/$(1)/synth/inputs.md5,$($(1)_FILES) $($(1)_SDC) tools/synth.tcl $(MAKE_SETTINGS) $(SS_LIBS) $($(1)_MACRO_LIBS)))

build/$(1)/synth/$(1).v: build/$(1)/synth/inputs.md5
	SYNTH_TOP=$(1) \
	SYNTH_FILES="$($(1)_FILES)" \
	SYNTH_BLACKBOXES="$($(1)_BLACKBOXES)" \
	SYNTH_PARAMETERS="$($(1)_PARAMETERS)" \
	SYNTH_LIBS="$(SS_LIBS) $($(1)_MACRO_LIBS)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_SDC=$($(1)_SDC) \
	SYNTH_REPORTS=build/$(1)/synth \
	SYNTH_NETLIST=$$@ \
	SYNTH_THREADS=$(THREADS) \
	$(synthesize) 2>&1 | tee build/$(1)/synth/synth.log

.PHONY: $(1)-synth
$(1)-synth: build/$(1)/synth/$(1).v
endef
$(foreach level,$(LEVELS),$(eval $(call synthesis_rules,$(level))))

# Slice layout
SLICE := build/srf_slice/$(RUN)
SLICE_FLOW := flow/srf_slice
SLICE_COMMON := $(SLICE_FLOW)/setup.tcl $(SLICE_FLOW)/settings.tcl $(wildcard flow/lib/*.tcl) $(srf_slice_SDC) \
    tools/slice_layout.tcl
SLICE_VIEWS := build/srf_slice/views
SLICE_THREADS := 4

export SLICE_SDC := $(srf_slice_SDC)
export SLICE_MACRO_LIBS := $(srf_slice_MACRO_LIBS)
export SLICE_TOOLS := $(CURDIR)/tools/slice_layout.tcl

# One layout stage: $(call slice_stage,STAGE,PREVIOUS,SCRIPT,ENVIRONMENT)
# Every stage writes STAGE.odb for the next one, and STAGE.def and STAGE.v for other tools.
define slice_stage
$(eval $(call content_stamp,$(SLICE)/$(1).md5,$(2) $(3) $(SLICE_COMMON) $(MAKE_SETTINGS) $(SS_LIBS)))

$(SLICE)/$(1).odb: $(SLICE)/$(1).md5
	cd $(SLICE) && env STAGE=$(1) $(4) \
	    $(call pnr_session,$(1).log,$(CURDIR)/$(3)) > /dev/null
	@tail -n 4 $(SLICE)/$(1).log
endef

$(SLICE)/%.odb: THREADS := $(SLICE_THREADS)

$(SLICE)/.dir:
	mkdir -p $(@D) && touch $@

SLICE_ENV = REPO=$(CURDIR) KIT_LIB_DIR=$(CURDIR)/$(KIT_LIB_DIR) CORNER=SS STAGE_DIR=$(CURDIR)/$(SLICE)

$(eval $(call slice_stage,1_floorplan,build/srf_slice/synth/srf_slice.v,$(SLICE_FLOW)/floorplan.tcl,$(SLICE_ENV) NETLIST=$(CURDIR)/build/srf_slice/synth/srf_slice.v))
$(eval $(call slice_stage,2_pdn,$(SLICE)/1_floorplan.def,$(SLICE_FLOW)/pdn.tcl,$(SLICE_ENV) PREVIOUS=1_floorplan))
$(eval $(call slice_stage,3_scan,$(SLICE)/2_pdn.def,$(SLICE_FLOW)/scan_swap.tcl,$(SLICE_ENV) PREVIOUS=2_pdn))
$(eval $(call slice_stage,4_1_stitch,$(SLICE)/3_scan.def,$(SLICE_FLOW)/scan_stitch.tcl,$(SLICE_ENV) PREVIOUS=3_scan))
$(eval $(call slice_stage,4_2_global,$(SLICE)/4_1_stitch.def,$(SLICE_FLOW)/place.tcl,$(SLICE_ENV) PREVIOUS=4_1_stitch PLACE_STEP=global))
$(eval $(call slice_stage,4_3_repair,$(SLICE)/4_2_global.def,$(SLICE_FLOW)/place.tcl,$(SLICE_ENV) PREVIOUS=4_2_global PLACE_STEP=repair))
$(eval $(call slice_stage,4_4_placed,$(SLICE)/4_3_repair.def,$(SLICE_FLOW)/place.tcl,$(SLICE_ENV) PREVIOUS=4_3_repair PLACE_STEP=detail))

# Clock tree and routing
# Behind the tree every stage reads the constraints with the tree built, and the repairs time both
# corners in both modes.
SLICE_SHIFT_SDC := constraints/srf_slice_shift.sdc
SLICE_TREE_ENV = $(SLICE_ENV) CLOCK_TREE_BUILT=1
SLICE_REPAIR_ENV = $(SLICE_TREE_ENV) CORNERS="SS FF" SLICE_SHIFT_SDC=$(SLICE_SHIFT_SDC)
SLICE_REPAIR_INPUTS := $(SLICE_SHIFT_SDC) $(SLICE_FLOW)/report.tcl $(FF_LIBS)

$(eval $(call slice_stage,5_1_cts,$(SLICE)/4_4_placed.def $(SLICE_FLOW)/report.tcl tools/slice_layout.mk,$(SLICE_FLOW)/cts.tcl,$(SLICE_ENV) PREVIOUS=4_4_placed CTS_STEP=tree CTS_OPTIONS="$(SLICE_CTS_OPTIONS)"))
$(eval $(call slice_stage,5_2_repair,$(SLICE)/5_1_cts.def $(SLICE_REPAIR_INPUTS),$(SLICE_FLOW)/cts.tcl,$(SLICE_REPAIR_ENV) PREVIOUS=5_1_cts CTS_STEP=repair))
$(eval $(call slice_stage,6_1_groute,$(SLICE)/5_2_repair.def $(SLICE_REPAIR_INPUTS),$(SLICE_FLOW)/route.tcl,$(SLICE_REPAIR_ENV) PREVIOUS=5_2_repair ROUTE_STEP=global))
$(eval $(call slice_stage,6_2_route,$(SLICE)/6_1_groute.def $(SLICE_FLOW)/report.tcl,$(SLICE_FLOW)/route.tcl,$(SLICE_TREE_ENV) PREVIOUS=6_1_groute ROUTE_STEP=detail))
$(eval $(call slice_stage,6_3_finish,$(SLICE)/6_2_route.def,$(SLICE_FLOW)/finish.tcl,$(SLICE_TREE_ENV) PREVIOUS=6_2_route))

$(SLICE)/%.def: $(SLICE)/%.odb ;

$(SLICE)/1_floorplan.md5: | $(SLICE)/.dir

.PHONY: slice-floorplan slice-global slice-place slice-cts slice-route
slice-floorplan: $(SLICE)/2_pdn.odb
slice-global: $(SLICE)/4_2_global.odb
slice-place: $(SLICE)/4_4_placed.odb
slice-cts: $(SLICE)/5_2_repair.odb
slice-route: $(SLICE)/6_3_finish.odb

# Final layout: DEF, netlist and GDS
# The GDS takes every cell's layout from the kit. The macro ships no layout, so it stays an empty cell,
# which sign-off takes as a black box.
SLICE_FINAL := build/srf_slice/final
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
KIT_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KIT_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(PLATFORM_DIR)/lef/fakeram7_128x64.lef

$(SLICE_FINAL)/srf_slice.def: $(SLICE)/6_3_finish.odb
	mkdir -p $(@D)
	cp $(SLICE)/6_3_finish.def $@
	cp $(SLICE)/6_3_finish.v $(SLICE_FINAL)/srf_slice.v

$(SLICE_FINAL)/srf_slice.v: $(SLICE_FINAL)/srf_slice.def ;

$(eval $(call content_stamp,$(SLICE_FINAL)/gds.md5,$(SLICE_FINAL)/srf_slice.def $(SLICE_FLOW)/gds.py))

$(SLICE_FINAL)/srf_slice.gds: $(SLICE_FINAL)/gds.md5
	$(KLAYOUT_PYTHON) $(SLICE_FLOW)/gds.py --def $(SLICE_FINAL)/srf_slice.def --top srf_slice \
	    --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(KIT_LEF) --gds $(KIT_GDS) \
	    --empty fakeram7_128x64 --out $@ > $(SLICE)/gds.log
	@tail -n 2 $(SLICE)/gds.log

.PHONY: slice-gds slice-final
slice-gds: $(SLICE_FINAL)/srf_slice.gds
slice-final: $(SLICE_FINAL)/srf_slice.def $(SLICE_FINAL)/srf_slice.gds slice-views doc/figures/srf_slice_routed.png

# Checks on a placed or globally placed slice: constraints, macros, supplies, then the floorplan targets
$(SLICE)/%.checked: $(SLICE)/%.odb $(SLICE_FLOW)/checks.tcl $(SLICE_COMMON) scripts/check_floorplan.tcl
	cd $(SLICE) && env $(SLICE_ENV) PREVIOUS=$* \
	    $(call pnr_session,$*_checks.log,$(CURDIR)/$(SLICE_FLOW)/checks.tcl) > /dev/null
	@tail -n 6 $(SLICE)/$*_checks.log
	LAYOUT=$(SLICE)/$*.def SETTINGS=$(SLICE_FLOW)/settings.tcl LEGAL=$(if $(filter %placed,$*),1,0) \
	    openroad -no_splash -exit -no_init \
	    -log $(SLICE)/$*_floorplan_check.log scripts/check_floorplan.tcl > /dev/null \
	    || { tail -n 20 $(SLICE)/$*_floorplan_check.log; exit 1; }
	@tail -n 3 $(SLICE)/$*_floorplan_check.log
	touch $@

.PHONY: slice-checks
slice-checks: $(SLICE)/4_4_placed.checked

# Views for the top: one abstract, and one timing model a corner, each corner in its own session. They are
# written from the routed slice with its tree and extracted wires, and from constraints without the ports'
# driving cells, which would add the clock port's driver to every arc of the model.
$(SLICE_VIEWS)/srf_slice_views.sdc: $(srf_slice_SDC) FORCE
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(eval $(call content_stamp,$(SLICE_VIEWS)/inputs.md5,$(SLICE)/6_3_finish.def $(SLICE_VIEWS)/srf_slice_views.sdc $(SLICE_FLOW)/views.tcl $(SLICE_COMMON) $(SS_LIBS) $(FF_LIBS) $(TT_LIBS)))

$(SLICE_VIEWS)/srf_slice_%.lib: $(SLICE_VIEWS)/inputs.md5
	cd $(SLICE) && env $(SLICE_TREE_ENV) CORNER=$* PREVIOUS=6_3_finish VIEWS=$(CURDIR)/$(SLICE_VIEWS) \
	    SLICE_SDC=$(SLICE_VIEWS)/srf_slice_views.sdc \
	    $(call pnr_session,views_$*.log,$(CURDIR)/$(SLICE_FLOW)/views.tcl) > /dev/null
	@tail -n 3 $(SLICE)/views_$*.log

$(SLICE_VIEWS)/srf_slice.lef: $(SLICE_VIEWS)/srf_slice_SS.lib

.PHONY: slice-views
slice-views: $(SLICE_VIEWS)/srf_slice_SS.lib $(SLICE_VIEWS)/srf_slice_FF.lib $(SLICE_VIEWS)/srf_slice_TT.lib $(SLICE_VIEWS)/srf_slice.lef

# Hold of each group of slice inputs at FF on the routed slice and the flow's extraction, one mode a
# session: the worst slack at the group's minimum input delay, and the figure at which the slice would pad
# none of its bits (doc/flow.rst, minimum input delays).
.PHONY: slice-input-hold
slice-input-hold: $(SLICE_VIEWS)/srf_slice_FF.lib
	for mode in func shift; do \
	    (cd $(SLICE) && env $(SLICE_TREE_ENV) CORNER=FF PREVIOUS=6_3_finish SLICE_SPEF=$(CURDIR)/$(SLICE)/views_FF.spef \
	        SLICE_SDC=constraints/srf_slice_$$mode.sdc INPUT_HOLD_OUT=$(CURDIR)/$(SLICE)/input_hold_$$mode.tsv \
	        $(call pnr_session,input_hold_$$mode.log,$(CURDIR)/$(SLICE_FLOW)/input_hold.tcl) > /dev/null) || exit 1; \
	    echo "$$mode:"; column -t $(SLICE)/input_hold_$$mode.tsv; \
	done

# One return-data hold path at FF, stage by stage, on the database of HOLD_PATH_STAGE with HOLD_PATH_WIRES
# (placement, global, or a SPEF file) in a session of HOLD_PATH_CORNERS (FF alone, or the repairs' SS FF
# with both modes), written to $(SLICE)/hold_path/NAME.log.
HOLD_PATH_STAGE ?= 6_3_finish
HOLD_PATH_WIRES ?= $(CURDIR)/$(SLICE)/views_FF.spef
HOLD_PATH_CORNERS ?= FF
HOLD_PATH_BIT ?= 438
HOLD_PATH_NAME ?= $(HOLD_PATH_STAGE)_$(notdir $(basename $(HOLD_PATH_WIRES)))_$(subst $(space),_,$(HOLD_PATH_CORNERS))

.PHONY: slice-hold-path
slice-hold-path:
	mkdir -p $(SLICE)/hold_path
	cd $(SLICE) && env $(SLICE_TREE_ENV) PREVIOUS=$(HOLD_PATH_STAGE) CORNER=FF \
	    $(if $(word 2,$(HOLD_PATH_CORNERS)),CORNERS="$(HOLD_PATH_CORNERS)" SLICE_SHIFT_SDC=$(SLICE_SHIFT_SDC)) \
	    HOLD_PATH_WIRES=$(HOLD_PATH_WIRES) HOLD_PATH_BIT=$(HOLD_PATH_BIT) HOLD_PATH_TSV=$(CURDIR)/$(SLICE)/hold_path/$(HOLD_PATH_NAME).tsv \
	    $(call pnr_session,hold_path/$(HOLD_PATH_NAME).log,$(CURDIR)/$(SLICE_FLOW)/hold_path.tcl) > /dev/null
	grep '^hold path:' $(SLICE)/hold_path/$(HOLD_PATH_NAME).log

# Macro paths of the routed slice, one corner a session: slack into and out of the macros, the macro
# gate's enable, and the macros' clock arrival against the registers' mean. MACRO_PATHS_STAGE names
# another routed stage folder to compare with.
MACRO_PATHS_STAGE ?= $(CURDIR)/$(SLICE)
MACRO_PATHS_OUT ?= $(SLICE)/macro_paths

.PHONY: slice-macro-paths
slice-macro-paths: $(SLICE_VIEWS)/srf_slice_SS.lib $(SLICE_VIEWS)/srf_slice_FF.lib
	mkdir -p $(MACRO_PATHS_OUT)
	for corner in SS FF; do \
	    env $(SLICE_TREE_ENV) STAGE_DIR=$(MACRO_PATHS_STAGE) CORNER=$$corner PREVIOUS=6_3_finish \
	        MACRO_PATHS_OUT=$(abspath $(MACRO_PATHS_OUT)) \
	        $(call pnr_session,$(MACRO_PATHS_OUT)/$$corner.log,$(SLICE_FLOW)/macro_paths.tcl) > /dev/null \
	        || { tail -n 20 $(MACRO_PATHS_OUT)/$$corner.log; exit 1; }; \
	done
	cat $(MACRO_PATHS_OUT)/SS.tsv $(MACRO_PATHS_OUT)/FF.tsv

# Pictures of the placed and the routed slice, drawn by OpenROAD's viewer without a display
$(eval $(call content_stamp,$(SLICE)/picture_placed.md5,$(SLICE)/4_4_placed.def $(SLICE_FLOW)/picture.tcl))
$(eval $(call content_stamp,$(SLICE)/picture_routed.md5,$(SLICE_FINAL)/srf_slice.def $(SLICE_FLOW)/picture.tcl))

doc/figures/srf_slice_placed.png: $(SLICE)/picture_placed.md5
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(SLICE)/4_4_placed.def PICTURE=$@ PICTURE_LAYERS=M6 PICTURE_WIDTH=640 PICTURE_SUPPLIES=1 \
	    openroad -no_splash -exit -no_init -log $(SLICE)/picture.log $(SLICE_FLOW)/picture.tcl > /dev/null

doc/figures/srf_slice_routed.png: $(SLICE)/picture_routed.md5
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(SLICE_FINAL)/srf_slice.def PICTURE=$@ PICTURE_LAYERS="M2 M3 M4 M5 M6" \
	    PICTURE_WIDTH=480 PICTURE_SUPPLIES=0 \
	    openroad -no_splash -exit -no_init -log $(SLICE)/picture_routed.log $(SLICE_FLOW)/picture.tcl > /dev/null

.PHONY: slice-picture
slice-picture: doc/figures/srf_slice_placed.png doc/figures/srf_slice_routed.png

# Equivalence of the last netlist of a run with the RTL
SLICE_EQUIV = $(realpath build)/srf_slice/$(RUN)/equiv
SLICE_EQUIV_CLOCKS := clk
SLICE_EQUIV_CONSTANTS := scan_en: 0

$(SLICE)/equiv/job.yaml: $(SLICE)/4_2_global.odb build/srf_slice/synth/srf_slice.v $(srf_slice_FILES) tools/tools.mk
	rm -rf $(@D) && mkdir -p $(@D)/in
	cp $(SLICE)/4_2_global_equiv.v $(@D)/in/netlist.v
	rm -rf $(@D)/in/stages && cp -r build/srf_slice/synth/stages $(@D)/in/stages
	$(call equiv_reference,srf_slice,$(SS_LIBS) $(srf_slice_MACRO_LIBS),scan_out,$(@D)/in/reference.v,$(srf_slice_FILES))
	$(call equiv_job,$@,srf_slice,$(foreach lib,$(SS_LIBS) $(srf_slice_MACRO_LIBS),'$(realpath $(lib))'),$(SLICE_EQUIV_CLOCKS),$(SLICE_EQUIV_CONSTANTS),in/stages,in/reference.v,in/netlist.v)

.PHONY: slice-equiv
slice-equiv: $(SLICE)/equiv/job.yaml
	cd $(SLICE_EQUIV) && $(call equiv_run,job.yaml)

# Continuous integration: the slice through global placement, its checks, and the equivalence proof
.PHONY: ci-flow
ci-flow:
	$(MAKE) RUN=ci build/srf_slice/ci/4_2_global.checked
	$(MAKE) RUN=ci slice-equiv
	$(MAKE) RUN=ci tests

# Tests that a bad input fails
TEST_OUT := build/tests

.PHONY: test-withdrawn test-check-floorplan tests
tests: test-withdrawn test-check-floorplan

# A netlist that instantiates the withdrawn 64x256 shape must stop the floorplan.
test-withdrawn: $(SLICE_COMMON) $(SLICE_FLOW)/floorplan.tcl
	rm -rf $(TEST_OUT)/withdrawn && mkdir -p $(TEST_OUT)/withdrawn
	if cd $(TEST_OUT)/withdrawn && env $(SLICE_ENV) NETLIST=$(CURDIR)/tests/cases/withdrawn_macro.v \
	    $(call pnr_session,floorplan.log,$(CURDIR)/$(SLICE_FLOW)/floorplan.tcl) > /dev/null; then \
	    echo "FAIL: the withdrawn shape passed"; exit 1; fi
	grep -q 'withdrawn macro fakeram7_64x256' $(TEST_OUT)/withdrawn/floorplan.log
	@echo "PASS: the withdrawn shape stopped the floorplan"

# The floorplan check must reject the globally placed slice with one macro turned by 90 degrees.
test-check-floorplan: $(SLICE)/4_2_global.def
	rm -rf $(TEST_OUT)/rotated && mkdir -p $(TEST_OUT)/rotated
	tclsh tests/cases/rotate_macro.tcl $< $(TEST_OUT)/rotated/rotated.def
	if LAYOUT=$(TEST_OUT)/rotated/rotated.def SETTINGS=$(SLICE_FLOW)/settings.tcl openroad -no_splash -exit \
	    -no_init -log $(TEST_OUT)/rotated/check.log scripts/check_floorplan.tcl > /dev/null; then \
	    echo "FAIL: the turned macro passed"; exit 1; fi
	grep -q 'orientation' $(TEST_OUT)/rotated/check.log
	@echo "PASS: the turned macro failed the floorplan check"

# Hold buffers of the routed top by group, read from its DEF: the west ports and the early group's edge
# together may hold at most HOLD_LIMIT. At the slice, the paths from its inputs may hold at most
# SLICE_HOLD_LIMIT. The fault case holds four of each, and fails at a limit of 3 at both levels.
HOLD_LIMIT ?= 300
SLICE_HOLD_LIMIT ?= 100
HOLD_DEF ?= $(TOP)/$(TOP_LAST).def
HOLD_CELL_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
HOLD_DIR := build/checks/hold

# The slice budgets on a table where cfg_* reaches u_slice_4 under its minimum must fail.
.PHONY: budget-check-fault
budget-check-fault: scripts/check_budgets.py tests/cases/slice_inputs_cfg_early.tsv
	mkdir -p build/tests/flat
	if python3 scripts/check_budgets.py --sdc constraints/srf_slice_func.sdc \
	    --arrivals tests/cases/slice_inputs_cfg_early.tsv > build/tests/flat/budgets_fault.log; then \
	    echo "FAIL: the budget check passed cfg_* under its minimum"; exit 1; fi
	grep -q '^BUDGET FAIL: cfg: 1 instance runs below .* in u_slice_4$$' build/tests/flat/budgets_fault.log
	test $$(grep -c '^BUDGET FAIL' build/tests/flat/budgets_fault.log) = 1
	@echo "PASS: cfg_* under its minimum failed the budget check"


.PHONY: hold-check slice-hold-check hold-check-fault
hold-check:
	mkdir -p $(HOLD_DIR)
	python3 scripts/hold_buffers.py --def $(HOLD_DEF) --lef $(HOLD_CELL_LEFS) $(TOP_SLICE_LEF) \
	    --limit $(HOLD_LIMIT) --classes 12 | tee $(HOLD_DIR)/$(TOP_RUN).log

slice-hold-check:
	mkdir -p $(HOLD_DIR)
	python3 scripts/hold_buffers.py --level slice --def $(SLICE_FINAL)/srf_slice.def \
	    --lef $(HOLD_CELL_LEFS) $(PLATFORM_DIR)/lef/fakeram7_128x64.lef --limit $(SLICE_HOLD_LIMIT) --classes 12 \
	    | tee $(HOLD_DIR)/srf_slice.log

hold-check-fault:
	mkdir -p $(HOLD_DIR)
	if python3 scripts/hold_buffers.py --level slice --def tests/cases/hold_buffers.def --lef $(HOLD_CELL_LEFS) \
	    --limit 3 > $(HOLD_DIR)/slice_fault.log; then echo "FAIL: the slice check passed four hold buffers at a limit of 3"; exit 1; fi
	grep -q '^HOLD FAIL input paths: 4 buffers, at most 3$$' $(HOLD_DIR)/slice_fault.log
	for group in "input paths  *4" "scan  *1" "elsewhere  *2"; do \
	    grep -Eq "^$$group buffers" $(HOLD_DIR)/slice_fault.log || { echo "FAIL: no line '$$group'"; exit 1; }; \
	done
	if python3 scripts/hold_buffers.py --def tests/cases/hold_buffers.def --lef $(HOLD_CELL_LEFS) --limit 3 \
	    > $(HOLD_DIR)/fault.log; then echo "FAIL: the check passed four hold buffers at a limit of 3"; exit 1; fi
	grep -q '^HOLD FAIL west ports and early edge: 4 buffers, at most 3$$' $(HOLD_DIR)/fault.log
	for group in "west ports  *3" "early edge  *1" "scan  *2" "elsewhere  *1"; do \
	    grep -Eq "^$$group buffers" $(HOLD_DIR)/fault.log || { echo "FAIL: no line '$$group'"; exit 1; }; \
	done
	@echo "PASS: the fault case failed the hold check, each buffer in its group"

.PHONY: clean-slice
clean-slice:
	rm -rf $(SLICE)

include flow/handoff.mk

# Protocol models, run outside CI
.PHONY: model
model:
	$(MAKE) -C model all

# Sign-off of both levels from a clean checkout: the layouts, the sign-off command on the slice and then
# the top, the hand-off views and the project's own checks. Every part runs even when an earlier one
# fails, and the target fails if any of them did. SIGNOFF_OPTIONS=--release applies the release bars.
SIGNOFF_OPTIONS ?= --record
SIGNOFF_JOBS ?= 12

.PHONY: signoff
signoff: all
	status=0; \
	signoff run signoff/srf_slice.toml $(SIGNOFF_OPTIONS) -j $(SIGNOFF_JOBS) || status=1; \
	signoff run signoff/srf_top.toml $(SIGNOFF_OPTIONS) -j $(SIGNOFF_JOBS) || status=1; \
	$(MAKE) -k handoff handoff-check handoff-check-fault own-checks own-checks-fault flat-timing \
	    xcheck xcheck-fault line-map line-map-fault tests || status=1; \
	exit $$status
