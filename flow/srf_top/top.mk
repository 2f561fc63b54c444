# srf_top: synthesis, floorplan, power grid and placement of the top over the eight slices

TOP := build/srf_top/$(RUN)
TOP_FLOW := flow/srf_top
TOP_THREADS := 4
TOP_RTL := $(filter-out $(srf_slice_FILES),$(wildcard rtl/*.v)) rtl/srf_slice.v rtl/srf_clock_gate.v
TOP_SDC := constraints/srf_top_func.sdc
TOP_NETLIST := build/srf_top/synth/srf_top.v

# Slice views, the slice's own where they exist, else an estimate from its port list
TOP_SLICE_VIEWS := build/srf_slice/views
ifneq ($(wildcard $(TOP_SLICE_VIEWS)/srf_slice.lef),)
TOP_SLICE_LEF := $(TOP_SLICE_VIEWS)/srf_slice.lef
TOP_SLICE_LIB := $(TOP_SLICE_VIEWS)/srf_slice_SS.lib
else
TOP_SLICE_LEF := build/srf_top/slice_estimate/srf_slice.lef
TOP_SLICE_LIB := build/srf_top/slice_estimate/srf_slice.lib
endif
TOP_SLICE_WIDTH := 125.064
TOP_SLICE_HEIGHT := 85.59

build/srf_top/slice_estimate/srf_slice.lef build/srf_top/slice_estimate/srf_slice.lib &: rtl/srf_slice.v $(TOP_FLOW)/slice_estimate.tcl
	tclsh $(TOP_FLOW)/slice_estimate.tcl rtl/srf_slice.v $(TOP_SLICE_WIDTH) $(TOP_SLICE_HEIGHT) $(@D)

# Synthesis, with the slices as black boxes behind their timing view
$(TOP_NETLIST): $(TOP_RTL) $(TOP_SDC) $(TOP_SLICE_LIB) $(SS_LIBS) tools/synth.tcl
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
TOP_ENV = TOP_FLOW=$(CURDIR)/$(TOP_FLOW) TOP_OUT=$(CURDIR)/$(TOP) TOP_PLATFORM=$(PLATFORM_DIR) \
    TOP_LIBS="$(abspath $(SS_LIBS))" TOP_SDC=$(CURDIR)/$(TOP_SDC) \
    TOP_SLICE_LEF=$(abspath $(TOP_SLICE_LEF)) TOP_SLICE_LIB=$(abspath $(TOP_SLICE_LIB))
TOP_COMMON := $(TOP_FLOW)/setup.tcl $(TOP_SDC) $(TOP_SLICE_LEF) $(TOP_SLICE_LIB)

# $(call top_stage,STAGE,INPUT,SCRIPT,ENVIRONMENT)
define top_stage
$(TOP)/$(1).odb: $(2) $(3) $(TOP_COMMON)
	mkdir -p $(TOP)
	env $(TOP_ENV) $(4) $(PNR) -no_splash -exit -threads $(TOP_THREADS) -log $(TOP)/$(1).log $(3) > /dev/null \
	    || { tail -n 20 $(TOP)/$(1).log; exit 1; }
	@tail -n 3 $(TOP)/$(1).log
endef

$(eval $(call top_stage,2_1_floorplan,$(TOP_NETLIST) $(TOP_FLOW)/scan_replace.tcl,$(TOP_FLOW)/floorplan.tcl,TOP_NETLIST=$(CURDIR)/$(TOP_NETLIST)))
$(eval $(call top_stage,2_3_pdn,$(TOP)/2_1_floorplan.odb,$(TOP_FLOW)/pdn.tcl,TOP_DB=$(CURDIR)/$(TOP)/2_1_floorplan.odb))
$(eval $(call top_stage,3_4_placed,$(TOP)/2_3_pdn.odb $(TOP_FLOW)/scan_stitch.tcl,$(TOP_FLOW)/place.tcl,TOP_DB=$(CURDIR)/$(TOP)/2_3_pdn.odb))
$(eval $(call top_stage,3_5_groute,$(TOP)/3_4_placed.odb,$(TOP_FLOW)/route_check.tcl,TOP_DB=$(CURDIR)/$(TOP)/3_4_placed.odb))

# Picture of the placed top, drawn by OpenROAD's viewer without a display
doc/figures/srf_top_placed.png: $(TOP)/3_4_placed.odb $(TOP_FLOW)/picture.tcl
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen TOP_PLATFORM=$(PLATFORM_DIR) TOP_SLICE_LEF=$(abspath $(TOP_SLICE_LEF)) \
	    TOP_PICTURE_DEF=$(CURDIR)/$(TOP)/3_4_placed.def TOP_PICTURE_PNG=$(CURDIR)/$@ \
	    openroad -no_splash -exit -no_init -log $(TOP)/picture.log $(TOP_FLOW)/picture.tcl > /dev/null

.PHONY: top-synth top-floorplan top-place top-route-check top-picture
top-synth: $(TOP_NETLIST)
top-floorplan: $(TOP)/2_3_pdn.odb
top-place: $(TOP)/3_4_placed.odb
top-route-check: $(TOP)/3_5_groute.odb
top-picture: doc/figures/srf_top_placed.png
