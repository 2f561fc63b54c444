# srf_top: synthesis, floorplan, power grid, placement, clock tree, routing and GDS of the top over the eight slices

# The top's runs have a name of their own, so that naming one never starts a run of the slice's flow.
TOP_RUN ?= $(RUN)
TOP := build/srf_top/$(TOP_RUN)
TOP_FLOW := flow/srf_top
TOP_THREADS := 6
TOP_RTL := $(filter-out $(srf_slice_FILES),$(wildcard rtl/*.v)) rtl/srf_slice.v rtl/srf_clock_gate.v
TOP_SDC := constraints/srf_top_func.sdc
TOP_SHIFT_SDC := constraints/srf_top_shift.sdc
TOP_NETLIST := build/srf_top/synth/srf_top.v
TOP_FINAL := build/srf_top/final

# Slice views, the slice's own where they exist, else an estimate from its port list
# The top takes the slice's views as they stand and never builds them, so that a top run cannot start the
# slice's flow. A stamp of their contents restarts the top from synthesis when they change.
TOP_SLICE_VIEWS := build/srf_slice/views
ifneq ($(wildcard $(TOP_SLICE_VIEWS)/srf_slice.lef),)
TOP_SLICE_LEF := $(TOP_SLICE_VIEWS)/srf_slice.lef
TOP_SLICE_LIB := $(TOP_SLICE_VIEWS)/srf_slice_SS.lib
TOP_SLICE_LIB_FF := $(TOP_SLICE_VIEWS)/srf_slice_FF.lib
TOP_SLICE_MADE :=
else
TOP_SLICE_LEF := build/srf_top/slice_estimate/srf_slice.lef
TOP_SLICE_LIB := build/srf_top/slice_estimate/srf_slice.lib
TOP_SLICE_LIB_FF :=
TOP_SLICE_MADE := $(TOP_SLICE_LEF) $(TOP_SLICE_LIB)
endif
TOP_SLICE_WIDTH := 125.064
TOP_SLICE_HEIGHT := 85.59
TOP_SLICE_GDS := build/srf_slice/final/srf_slice.gds
TOP_SLICE_STAMP := build/srf_top/slice_views.md5
TOP_SLICE_GDS_STAMP := build/srf_top/slice_gds.md5

build/srf_top/slice_estimate/srf_slice.lef build/srf_top/slice_estimate/srf_slice.lib &: rtl/srf_slice.v $(TOP_FLOW)/slice_estimate.tcl
	tclsh $(TOP_FLOW)/slice_estimate.tcl rtl/srf_slice.v $(TOP_SLICE_WIDTH) $(TOP_SLICE_HEIGHT) $(@D)

$(TOP_SLICE_STAMP): $(TOP_SLICE_MADE) FORCE
	@mkdir -p $(@D)
	@md5sum $(TOP_SLICE_LEF) $(TOP_SLICE_LIB) $(TOP_SLICE_LIB_FF) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(TOP_SLICE_GDS_STAMP): FORCE
	@mkdir -p $(@D)
	@md5sum $(wildcard $(TOP_SLICE_GDS)) /dev/null > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Synthesis, with the slices as black boxes behind their timing view
$(eval $(call content_stamp,build/srf_top/synth/inputs.md5,$(TOP_RTL) $(TOP_SDC) $(TOP_SLICE_STAMP) $(SS_LIBS) tools/synth.tcl))

$(TOP_NETLIST): build/srf_top/synth/inputs.md5
	mkdir -p $(@D)
	SYNTH_TOP=srf_top \
	SYNTH_FILES="$(TOP_RTL)" \
	SYNTH_BLACKBOXES=srf_slice \
	SYNTH_LIBS="$(SS_LIBS) $(TOP_SLICE_LIB)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_SDC=$(TOP_SDC) \
	SYNTH_REPORTS=$(@D) \
	SYNTH_NETLIST=$@ \
	SYNTH_THREADS=$(TOP_THREADS) \
	$(synthesize) 2>&1 | tee $(@D)/synth.log

# Layout stages, each a session of its own that writes STAGE.odb and STAGE.def
# Placement times the functional mode at the slow corner. From the clock tree on, every stage times both
# modes at the slow and the fast corner, with the tree built.
TOP_ENV = TOP_FLOW=$(CURDIR)/$(TOP_FLOW) TOP_OUT=$(CURDIR)/$(TOP) TOP_PLATFORM=$(PLATFORM_DIR) \
    TOP_LIBS="$(abspath $(SS_LIBS))" TOP_SDC=$(CURDIR)/$(TOP_SDC) \
    TOP_SLICE_LEF=$(abspath $(TOP_SLICE_LEF)) TOP_SLICE_LIB=$(abspath $(TOP_SLICE_LIB)) \
    TOP_TOOLS=$(CURDIR)/tools/top_layout.tcl
TOP_SCENE_ENV = TOP_CORNERS="SS FF" TOP_LIBS_FF="$(abspath $(FF_LIBS))" \
    TOP_SLICE_LIB_FF=$(abspath $(TOP_SLICE_LIB_FF)) TOP_SHIFT_SDC=$(CURDIR)/$(TOP_SHIFT_SDC)
TOP_COMMON := $(TOP_FLOW)/setup.tcl $(TOP_SDC) $(TOP_SLICE_STAMP) tools/top_layout.tcl
TOP_SCENE_COMMON := $(TOP_COMMON) $(TOP_SHIFT_SDC) $(FF_LIBS)

$(TOP)/%.odb: THREADS := $(TOP_THREADS)

# $(call top_stage,STAGE,INPUT,SCRIPT,ENVIRONMENT)
# A stage starts again when the contents of its inputs change, never on their dates alone.
define top_stage
$(eval $(call content_stamp,$(TOP)/$(1).md5,$(2) $(3)))

$(TOP)/$(1).odb: $(TOP)/$(1).md5
	mkdir -p $(TOP)
	env $(TOP_ENV) $(4) $$(call pnr_session,$(TOP)/$(1).log,$(3)) > /dev/null \
	    || { tail -n 20 $(TOP)/$(1).log; exit 1; }
	@tail -n 3 $(TOP)/$(1).log

$(TOP)/$(1).def: $(TOP)/$(1).odb ;
endef

$(eval $(call top_stage,2_1_floorplan,$(TOP_NETLIST) $(TOP_FLOW)/scan_replace.tcl $(TOP_COMMON),$(TOP_FLOW)/floorplan.tcl,TOP_NETLIST=$(CURDIR)/$(TOP_NETLIST)))
$(eval $(call top_stage,2_3_pdn,$(TOP)/2_1_floorplan.odb $(TOP_COMMON),$(TOP_FLOW)/pdn.tcl,TOP_DB=$(CURDIR)/$(TOP)/2_1_floorplan.odb))
$(eval $(call top_stage,3_4_placed,$(TOP)/2_3_pdn.odb $(TOP_FLOW)/scan_stitch.tcl $(TOP_COMMON),$(TOP_FLOW)/place.tcl,TOP_DB=$(CURDIR)/$(TOP)/2_3_pdn.odb))
$(eval $(call top_stage,3_5_groute,$(TOP)/3_4_placed.odb $(TOP_FLOW)/spine_crossings.tcl $(TOP_COMMON),$(TOP_FLOW)/route_check.tcl,TOP_DB=$(CURDIR)/$(TOP)/3_4_placed.odb))
$(eval $(call top_stage,4_1_cts,$(TOP)/3_4_placed.odb $(TOP_FLOW)/early_clock.tcl $(TOP_FLOW)/early_trim.tcl flow/lib/scan_reorder.tcl $(TOP_FLOW)/reports.tcl $(TOP_SCENE_COMMON),$(TOP_FLOW)/cts.tcl,TOP_DB=$(CURDIR)/$(TOP)/3_4_placed.odb $(TOP_SCENE_ENV)))
$(eval $(call top_stage,5_1_grt,$(TOP)/4_1_cts.odb $(TOP_FLOW)/early_trim.tcl $(TOP_FLOW)/spine_crossings.tcl $(TOP_FLOW)/reports.tcl $(TOP_SCENE_COMMON),$(TOP_FLOW)/route.tcl,TOP_DB=$(CURDIR)/$(TOP)/4_1_cts.odb $(TOP_SCENE_ENV) TOP_TREE=1 TOP_ROUTE_STEP=global))
$(eval $(call top_stage,5_2_route,$(TOP)/5_1_grt.odb $(TOP_FLOW)/reports.tcl $(TOP_SCENE_COMMON),$(TOP_FLOW)/route.tcl,TOP_DB=$(CURDIR)/$(TOP)/5_1_grt.odb $(TOP_SCENE_ENV) TOP_TREE=1 TOP_ROUTE_STEP=detail))
$(eval $(call top_stage,5_3_fill,$(TOP)/5_2_route.odb $(TOP_FLOW)/reports.tcl $(TOP_SCENE_COMMON),$(TOP_FLOW)/fill.tcl,TOP_DB=$(CURDIR)/$(TOP)/5_2_route.odb $(TOP_SCENE_ENV) TOP_TREE=1))

# Repair round on the routed top, on sign-off's own extraction of it
# The sign-off command extracts the routed top from a layout folder of its own (eco_input), so that the
# repairs see the wires that sign-off times. Hold is repaired to a margin of 5 ps, which covers the
# difference of 2 to 3 ps seen between this flow's extraction and sign-off's, and the hold that the flat
# timing loses against the slices' views. TOP_ECO_SPEF= (empty) repairs on this flow's extraction instead.
TOP_ECO_INPUT := $(TOP)/eco_input
TOP_ECO_SIGNOFF := build/signoff/srf_top_eco_input
TOP_ECO_SPEF ?= $(TOP_ECO_SIGNOFF)/parasitics
TOP_HOLD_MARGIN ?= 5

$(TOP_ECO_INPUT)/srf_top.def: $(TOP)/5_3_fill.odb
	mkdir -p $(@D)
	cp $(TOP)/5_3_fill.def $@
	cp $(TOP)/5_3_fill.v $(@D)/srf_top.v

$(TOP_ECO_SIGNOFF)/parasitics/SS.spef $(TOP_ECO_SIGNOFF)/parasitics/FF.spef &: $(TOP_ECO_INPUT)/srf_top.def
	signoff run signoff/srf_top.toml --only parasitics -D layout=$(TOP_RUN)/eco_input -j 4 --out $(TOP_ECO_SIGNOFF)

$(eval $(call top_stage,6_1_eco,$(TOP)/5_3_fill.odb $(TOP_FLOW)/early_trim.tcl $(if $(TOP_ECO_SPEF),$(TOP_ECO_SPEF)/SS.spef $(TOP_ECO_SPEF)/FF.spef) $(TOP_FLOW)/reports.tcl $(TOP_SCENE_COMMON),$(TOP_FLOW)/eco.tcl,TOP_DB=$(CURDIR)/$(TOP)/5_3_fill.odb $(TOP_SCENE_ENV) TOP_TREE=1 TOP_ECO_SPEF=$(if $(TOP_ECO_SPEF),$(abspath $(TOP_ECO_SPEF))) TOP_HOLD_MARGIN=$(TOP_HOLD_MARGIN)))

# Last hold repair, on sign-off's own view of the repaired top
# Sign-off's slack check on the repaired top (hold_input) leaves the constraints that it timed each mode
# with at FF, the port budgets' reference register named in them, and its SPEF. The check fails where
# hold misses, which is what this round mends, so its verdict is not read, only its files.
TOP_HOLD_INPUT := $(TOP)/hold_input
TOP_HOLD_SIGNOFF := build/signoff/srf_top_hold_input
TOP_HOLD_VIEW_FILES := $(foreach mode,func shift,$(TOP_HOLD_SIGNOFF)/timing/$(mode)/FF/effective.sdc) \
    $(TOP_HOLD_SIGNOFF)/parasitics/FF.spef
TOP_LAST_HOLD_MARGIN ?= 5

$(TOP_HOLD_INPUT)/srf_top.def: $(TOP)/6_1_eco.odb
	mkdir -p $(@D)
	cp $(TOP)/6_1_eco.def $@
	cp $(TOP)/6_1_eco.v $(@D)/srf_top.v

$(TOP_HOLD_VIEW_FILES) &: $(TOP_HOLD_INPUT)/srf_top.def
	signoff run signoff/srf_top.toml --only slack -D layout=$(TOP_RUN)/hold_input -j 12 --out $(TOP_HOLD_SIGNOFF) || true
	for file in $(TOP_HOLD_VIEW_FILES); do test -s $$file || { echo "sign-off left no $$file"; exit 1; }; done

$(eval $(call top_stage,6_2_hold,$(TOP)/6_1_eco.odb $(TOP_HOLD_VIEW_FILES) $(TOP_SLICE_STAMP) tools/top_layout.tcl $(FF_LIBS),$(TOP_FLOW)/hold_eco.tcl,TOP_DB=$(CURDIR)/$(TOP)/6_1_eco.odb TOP_LIBS_FF="$(abspath $(FF_LIBS))" TOP_SLICE_LIB_FF=$(abspath $(TOP_SLICE_LIB_FF)) TOP_HOLD_VIEW=$(CURDIR)/$(TOP_HOLD_SIGNOFF) TOP_LAST_HOLD_MARGIN=$(TOP_LAST_HOLD_MARGIN)))

# Budget ECO: each slice input pin that arrives under its group's minimum input delay gets a buffer
# Flat timing of the last hold repair, at FF in both modes, lists every slice input pin's earliest arrival
# against the mean clock arrival at its slice's registers. It reads the slice's own extraction of its
# views, since the slice's sign-off run comes after the layouts. TOP_BUDGET_MARGIN (ps) covers the
# difference between that extraction and sign-off's, and the arrivals that rerouting moves; flat timing
# of the result checks every minimum again.
TOP_BUDGET_FLAT := build/flat/$(TOP_RUN)_6_2_hold
TOP_BUDGET_SLICE_SPEF := $(TOP)/budget_slice_spef
TOP_BUDGET_TABLES := $(foreach mode,func shift,$(TOP_BUDGET_FLAT)/$(mode)_FF/slice_inputs_by_pin.tsv)
TOP_BUDGET_MARGIN ?= 2
TOP_BUDGET_CELL ?= BUFx2_ASAP7_75t_R
TOP_BUDGET_ROUNDS ?= 6
# Buffer that the same stage puts back at an input port whose buffer a repair has merged into a gate; the
# cell that the placement's port buffering chose at most ports
TOP_PORT_CELL ?= BUFx2_ASAP7_75t_R

$(TOP_BUDGET_SLICE_SPEF)/FF.spef: $(TOP_SLICE_LIB_FF)
	mkdir -p $(@D)
	cp $(SLICE)/views_FF.spef $@

$(TOP_BUDGET_TABLES) &: $(TOP)/6_2_hold.odb $(TOP_BUDGET_SLICE_SPEF)/FF.spef flow/flat_timing.tcl $(srf_slice_SDC) \
    constraints/srf_slice_shift.sdc
	$(MAKE) $(TOP_BUDGET_FLAT)/func_FF/status $(TOP_BUDGET_FLAT)/shift_FF/status FLAT_TOP_STAGE=6_2_hold \
	    FLAT_OUT=$(TOP_BUDGET_FLAT) FLAT_SLICE_PARASITICS=$(TOP_BUDGET_SLICE_SPEF)
	for table in $(TOP_BUDGET_TABLES); do test -s $$table || { echo "flat timing left no $$table"; exit 1; }; done

$(eval $(call top_stage,6_3_budget,$(TOP)/6_2_hold.odb $(TOP_BUDGET_TABLES) $(TOP_SCENE_COMMON),$(TOP_FLOW)/budget_eco.tcl,TOP_DB=$(CURDIR)/$(TOP)/6_2_hold.odb $(TOP_SCENE_ENV) TOP_TREE=1 TOP_BUDGET_MARGIN=$(TOP_BUDGET_MARGIN) TOP_BUDGET_CELL=$(TOP_BUDGET_CELL) TOP_BUDGET_ROUNDS=$(TOP_BUDGET_ROUNDS) TOP_PORT_CELL=$(TOP_PORT_CELL) TOP_BUDGET_SLICE_SDC=$(CURDIR)/$(srf_slice_SDC) TOP_BUDGET_TABLES="$(abspath $(TOP_BUDGET_TABLES))"))

# Final views for sign-off: DEF, netlist and GDS, from the budget ECO on the routed top, or from another
# stage named by TOP_LAST
# The GDS holds the slices as they stand in the slice's GDS, and as empty cells until that exists.
TOP_LAST ?= 6_3_budget

$(TOP_FINAL)/srf_top.def $(TOP_FINAL)/srf_top.v &: $(TOP)/$(TOP_LAST).odb
	mkdir -p $(TOP_FINAL)
	cp $(TOP)/$(TOP_LAST).def $(TOP_FINAL)/srf_top.def
	cp $(TOP)/$(TOP_LAST).v $(TOP_FINAL)/srf_top.v

TOP_CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
TOP_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(TOP_SLICE_LEF)

$(eval $(call content_stamp,$(TOP_FINAL)/gds.md5,$(TOP_FINAL)/srf_top.def $(TOP_FLOW)/gds.py $(TOP_SLICE_GDS_STAMP)))

$(TOP_FINAL)/srf_top.gds: $(TOP_FINAL)/gds.md5
	python3 $(TOP_FLOW)/gds.py --def $(TOP_FINAL)/srf_top.def --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --lef $(abspath $(TOP_LEFS)) --gds $(TOP_CELL_GDS) $(wildcard $(TOP_SLICE_GDS)) \
	    --out $@ 2>&1 | tee $(TOP_FINAL)/gds.log

# Pictures, drawn by OpenROAD's viewer without a display
# $(call top_picture,PNG,DEF,HEAT_MAP)
define top_picture
$(eval $(call content_stamp,$(TOP)/$(notdir $(1)).md5,$(2) $(TOP_FLOW)/picture.tcl))

$(1): $(TOP)/$(notdir $(1)).md5
	mkdir -p $$(@D)
	QT_QPA_PLATFORM=offscreen TOP_PLATFORM=$(PLATFORM_DIR) TOP_SLICE_LEF=$(abspath $(TOP_SLICE_LEF)) \
	    TOP_PICTURE_DEF=$(CURDIR)/$(2) TOP_PICTURE_PNG=$(CURDIR)/$$@ TOP_PICTURE_HEAT="$(3)" \
	    openroad -no_splash -exit -no_init -log $(TOP)/picture.log $(TOP_FLOW)/picture.tcl > /dev/null
endef
$(eval $(call top_picture,doc/figures/srf_top_placed.png,$(TOP)/3_4_placed.def,Placement Density))
$(eval $(call top_picture,doc/figures/srf_top_routed.png,$(TOP)/$(TOP_LAST).def,))

.PHONY: top-synth top-floorplan top-place top-route-check top-cts top-groute top-route top-eco top-hold top-budget \
    top-final top-picture
top-synth: $(TOP_NETLIST)
top-floorplan: $(TOP)/2_3_pdn.odb
top-place: $(TOP)/3_4_placed.odb
top-route-check: $(TOP)/3_5_groute.odb
top-cts: $(TOP)/4_1_cts.odb
top-groute: $(TOP)/5_1_grt.odb
top-route: $(TOP)/5_3_fill.odb
top-eco: $(TOP)/6_1_eco.odb
top-hold: $(TOP)/6_2_hold.odb
top-budget: $(TOP)/6_3_budget.odb
top-final: $(TOP_FINAL)/srf_top.def $(TOP_FINAL)/srf_top.gds
top-picture: doc/figures/srf_top_placed.png doc/figures/srf_top_routed.png
