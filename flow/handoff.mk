# Hand-off views of both levels: GDS, abstract, timing models, netlist, parasitics and constraints

HANDOFF := build/handoff
HANDOFF_LEVELS := srf_slice srf_top
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_THREADS := 4
HANDOFF_TOP_VIEWS := $(TOP)/views
HANDOFF_TOP_DB := $(TOP)/$(TOP_LAST).odb

handoff_files = $(addprefix $(HANDOFF)/$(1)/,$(1).gds $(1).lef $(1).v \
    $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib $(1)_$(corner).spef) \
    $(foreach mode,$(HANDOFF_MODES),$(1)_$(mode).sdc))

# Layouts as they stand
# The final GDS and netlists and the top's last database are taken through a stamp of their contents,
# never through their own rules. The top's stages go by file times, and in a new checkout every source is
# newer than the layouts, so those rules would start the top's flow again. A missing file stops the
# hand-off.
# $(call handoff_stamp,STAMP,FILES)
define handoff_stamp
$(1): FORCE
	@mkdir -p $$(@D)
	@md5sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call handoff_stamp,$(HANDOFF)/srf_slice.layout.md5,$(SLICE_FINAL)/srf_slice.gds $(SLICE_FINAL)/srf_slice.v))
$(eval $(call handoff_stamp,$(HANDOFF)/srf_top.layout.md5,$(TOP_FINAL)/srf_top.gds $(TOP_FINAL)/srf_top.v))
$(eval $(call handoff_stamp,$(HANDOFF_TOP_VIEWS)/database.md5,$(HANDOFF_TOP_DB)))

# Copies into the hand-off folder: $(call handoff_copy,FILE,SOURCE,PREREQUISITES)
define handoff_copy
$(1): $(3)
	@mkdir -p $$(@D)
	cp $(2) $$@
endef

# Top views, one layout session a corner
# Each session loads one corner alone. With several loaded, the fast model takes the slow corner's
# clock-to-output and hides hold at the chip. setup.tcl reads that corner's libraries from TOP_LIBS and
# TOP_SLICE_LIB, and the constraints lack the ports' driving cells, which would add the clock port's driver
# to every arc. The slow session also writes the abstract.
$(HANDOFF_TOP_VIEWS)/srf_top_views.sdc: $(TOP_SDC)
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(HANDOFF_TOP_VIEWS)/srf_top_%.lib: $(HANDOFF_TOP_VIEWS)/database.md5 $(HANDOFF_TOP_VIEWS)/srf_top_views.sdc \
    $(TOP_FLOW)/views.tcl $(TOP_FLOW)/setup.tcl tools/top_layout.tcl $(SLICE_VIEWS)/srf_slice_%.lib \
    $(SLICE_VIEWS)/srf_slice.lef $(SS_LIBS) $(TT_LIBS) $(FF_LIBS)
	env $(TOP_ENV) TOP_DB=$(abspath $(HANDOFF_TOP_DB)) TOP_TREE=1 TOP_LIBS="$(abspath $($*_LIBS))" \
	    TOP_SLICE_LEF=$(abspath $(SLICE_VIEWS)/srf_slice.lef) TOP_SLICE_LIB=$(abspath $(SLICE_VIEWS)/srf_slice_$*.lib) \
	    TOP_SDC=$(abspath $(HANDOFF_TOP_VIEWS)/srf_top_views.sdc) TOP_VIEWS=$(abspath $(HANDOFF_TOP_VIEWS)) \
	    TOP_VIEW_CORNER=$* $(call pnr_session,$(HANDOFF_TOP_VIEWS)/views_$*.log,$(TOP_FLOW)/views.tcl) > /dev/null \
	    || { tail -n 20 $(HANDOFF_TOP_VIEWS)/views_$*.log; exit 1; }
	@tail -n 1 $(HANDOFF_TOP_VIEWS)/views_$*.log

$(HANDOFF_TOP_VIEWS)/srf_top_%.spef: $(HANDOFF_TOP_VIEWS)/srf_top_%.lib ;
$(HANDOFF_TOP_VIEWS)/srf_top.lef: $(HANDOFF_TOP_VIEWS)/srf_top_SS.lib ;
$(SLICE)/views_%.spef: $(SLICE_VIEWS)/srf_slice_%.lib ;

# Slice: its own views and parasitics, written by the rules of its flow, and its final layout
$(eval $(call handoff_copy,$(HANDOFF)/srf_slice/srf_slice.lef,$(SLICE_VIEWS)/srf_slice.lef,$(SLICE_VIEWS)/srf_slice.lef))
$(foreach corner,$(HANDOFF_CORNERS),\
    $(eval $(call handoff_copy,$(HANDOFF)/srf_slice/srf_slice_$(corner).lib,$(SLICE_VIEWS)/srf_slice_$(corner).lib,$(SLICE_VIEWS)/srf_slice_$(corner).lib))\
    $(eval $(call handoff_copy,$(HANDOFF)/srf_slice/srf_slice_$(corner).spef,$(SLICE)/views_$(corner).spef,$(SLICE)/views_$(corner).spef)))

# Top: the views above, and its final layout
# The top's final GDS already holds the whole layout of every slice, since its stream takes the cell
# srf_slice from the slice's GDS. It is copied as it is.
$(eval $(call handoff_copy,$(HANDOFF)/srf_top/srf_top.lef,$(HANDOFF_TOP_VIEWS)/srf_top.lef,$(HANDOFF_TOP_VIEWS)/srf_top.lef))
$(foreach corner,$(HANDOFF_CORNERS),\
    $(eval $(call handoff_copy,$(HANDOFF)/srf_top/srf_top_$(corner).lib,$(HANDOFF_TOP_VIEWS)/srf_top_$(corner).lib,$(HANDOFF_TOP_VIEWS)/srf_top_$(corner).lib))\
    $(eval $(call handoff_copy,$(HANDOFF)/srf_top/srf_top_$(corner).spef,$(HANDOFF_TOP_VIEWS)/srf_top_$(corner).spef,$(HANDOFF_TOP_VIEWS)/srf_top_$(corner).spef)))

# Both levels: layout, netlist and the signed-off constraints
$(foreach level,$(HANDOFF_LEVELS),\
    $(eval $(call handoff_copy,$(HANDOFF)/$(level)/$(level).gds,build/$(level)/final/$(level).gds,$(HANDOFF)/$(level).layout.md5))\
    $(eval $(call handoff_copy,$(HANDOFF)/$(level)/$(level).v,build/$(level)/final/$(level).v,$(HANDOFF)/$(level).layout.md5))\
    $(foreach mode,$(HANDOFF_MODES),\
        $(eval $(call handoff_copy,$(HANDOFF)/$(level)/$(level)_$(mode).sdc,constraints/$(level)_$(mode).sdc,constraints/$(level)_$(mode).sdc))))

.PHONY: handoff
handoff: $(foreach level,$(HANDOFF_LEVELS),$(call handoff_files,$(level)))

# Read-back of the views against the routed DEF and the final netlist
# $(call handoff_check,LEVEL,VIEWS,LEFS) is one shell command that fails with the check
HANDOFF_CELL_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
HANDOFF_KIT_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(corner)=$(call kit_lib,INVBUF,RVT,$(corner)))
handoff_check = $(KLAYOUT_PYTHON) scripts/check_views.py --level $(1) --views $(2) --def build/$(1)/final/$(1).def \
    --lef $(HANDOFF_CELL_LEFS) $(3) --kit-lib $(HANDOFF_KIT_LIBS) \
    --sdc $(foreach mode,$(HANDOFF_MODES),$(mode)=constraints/$(1)_$(mode).sdc) --black-box fakeram7_128x64

.PHONY: handoff-check
handoff-check: handoff scripts/check_views.py
	@status=0; \
	$(call handoff_check,srf_slice,$(HANDOFF)/srf_slice,) | tee $(HANDOFF)/srf_slice.check.log || status=1; \
	$(call handoff_check,srf_top,$(HANDOFF)/srf_top,$(SLICE_VIEWS)/srf_slice.lef) | tee $(HANDOFF)/srf_top.check.log \
	    || status=1; \
	exit $$status

# A copy of the slice's hand-off whose LEF has pin bq_ack moved from the north edge to the south, and which
# lacks the typical SPEF, must fail the check on both views.
HANDOFF_FAULT := build/tests/handoff

.PHONY: handoff-check-fault
handoff-check-fault: $(call handoff_files,srf_slice) scripts/check_views.py tests/cases/handoff_pin_side.sed
	rm -rf $(HANDOFF_FAULT) && mkdir -p $(HANDOFF_FAULT)/srf_slice
	for file in $(filter-out %.lef %_TT.spef,$(call handoff_files,srf_slice)); do \
	    ln -s $(CURDIR)/$$file $(HANDOFF_FAULT)/srf_slice/; done
	sed -f tests/cases/handoff_pin_side.sed $(HANDOFF)/srf_slice/srf_slice.lef > $(HANDOFF_FAULT)/srf_slice/srf_slice.lef
	if $(call handoff_check,srf_slice,$(HANDOFF_FAULT)/srf_slice,) > $(HANDOFF_FAULT)/check.log; then \
	    cat $(HANDOFF_FAULT)/check.log; echo "FAIL: the broken hand-off passed"; exit 1; fi
	grep '^FAIL srf_slice.lef: pin bq_ack on the south edge, the DEF has it on the north edge' $(HANDOFF_FAULT)/check.log
	grep '^FAIL srf_slice_TT.spef: missing' $(HANDOFF_FAULT)/check.log
	grep '^VIEWS FAIL srf_slice: 2 of 11 views' $(HANDOFF_FAULT)/check.log
	@echo "PASS: the moved pin and the missing SPEF failed the check"

handoff handoff-check handoff-check-fault $(HANDOFF_TOP_VIEWS)/%.lib: THREADS := $(HANDOFF_THREADS)

# The withdrawn-shape target reads the hand-off netlists too
target-check target-check-fault: $(HANDOFF)/srf_slice/srf_slice.v $(HANDOFF)/srf_top/srf_top.v
