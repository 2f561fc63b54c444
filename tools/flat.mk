# Flat timing of the top with its routed slices, one layout session for each mode and corner

# Inputs: a routed run of the top, the routed slice, and the slice's extraction from its sign-off run
FLAT_TOP_RUN ?= $(TOP_RUN)
FLAT_TOP_STAGE ?= $(TOP_LAST)
FLAT_TOP_NETLIST ?= build/srf_top/$(FLAT_TOP_RUN)/$(FLAT_TOP_STAGE).v
FLAT_TOP_SPEF ?= build/srf_top/$(FLAT_TOP_RUN)/$(FLAT_TOP_STAGE).spef
FLAT_SLICE_NETLIST ?= build/srf_slice/final/srf_slice.v
FLAT_SLICE_PARASITICS ?= build/signoff/srf_slice/parasitics
FLAT_OUT ?= build/flat/$(FLAT_TOP_RUN)

FLAT_MODES := func shift
FLAT_CORNERS := SS FF
FLAT_SDC_func := $(TOP_SDC)
FLAT_SDC_shift := $(TOP_SHIFT_SDC)
FLAT_SLICE_SDC_func := constraints/srf_slice_func.sdc
FLAT_SLICE_SDC_shift := constraints/srf_slice_shift.sdc
FLAT_LIBS_SS := $(SS_LIBS) $(srf_slice_MACRO_LIBS)
FLAT_LIBS_FF := $(FF_LIBS) $(srf_slice_MACRO_LIBS)
FLAT_THREADS := 4
FLAT_TIMEOUT ?= 900

# Environment of one run: $(call flat_env,MODE,CORNER,OUT)
flat_env = FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_OUT=$(3) FLAT_SDC=$(FLAT_SDC_$(1)) FLAT_SLICE_SDC=$(FLAT_SLICE_SDC_$(1)) \
    FLAT_LIBS="$(FLAT_LIBS_$(2))" FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
    FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) FLAT_SLICE_SPEF=$(FLAT_SLICE_PARASITICS)/$(2).spef \
    FLAT_SLICE_COUNT=8

# One session: $(call flat_session,OUT,ENVIRONMENT) is a shell command that gives the session's status
flat_session = env $(2) timeout $(FLAT_TIMEOUT) $(call pnr_session,$(1)/flat.log,flow/flat_timing.tcl) > /dev/null

# Each run keeps its status, so that a failing run leaves the other three to run and the summary fails.
# $(call flat_run,MODE,CORNER)
define flat_run
$(FLAT_OUT)/$(1)_$(2)/status: flow/flat_timing.tcl $(FLAT_SDC_$(1)) $(FLAT_SLICE_SDC_$(1)) $(FLAT_LIBS_$(2)) $(FLAT_TOP_NETLIST) \
    $(FLAT_TOP_SPEF) $(FLAT_SLICE_NETLIST) $(FLAT_SLICE_PARASITICS)/$(2).spef
	@rm -rf $$(@D) && mkdir -p $$(@D)
	@echo "flat timing, $(1) mode at $(2): $$(@D)/flat.log"
	@status=0; $$(call flat_session,$$(@D),$$(call flat_env,$(1),$(2),$$(@D))) || status=$$$$?; \
	    echo $$$$status > $$@
	@grep -E '^FLAT (PASS|FAIL)|took' $$(@D)/flat.log || tail -n 5 $$(@D)/flat.log
endef
$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_run,$(mode),$(corner)))))

FLAT_STATUS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_OUT)/$(mode)_$(corner)/status))

# Table of the four runs; fails on any run that failed or left no result
.PHONY: flat-timing
.NOTPARALLEL: flat-timing
flat-timing: $(FLAT_STATUS)
	@{ printf '%-6s %-6s %10s %10s %10s %10s %12s %10s %8s\n' mode corner 'setup WNS' 'setup TNS' \
	      'hold WNS' 'hold TNS' unannotated unclocked 'time s'; \
	  for status in $(FLAT_STATUS); do \
	      run=$$(dirname $$status); \
	      if [ -s $$run/summary.tsv ]; then \
	          awk -F'\t' '{ printf "%-6s %-6s %10s %10s %10s %10s %12s %10s %8s\n", $$1, $$2, $$3, $$4, $$5, $$6, $$7, $$8, $$9 }' \
	              $$run/summary.tsv; \
	      else \
	          echo "$$(basename $$run): no result"; \
	      fi; \
	  done; \
	  echo; echo "Drivers without parasitics (driver, net, loads, verdict)"; \
	  for status in $(FLAT_STATUS); do \
	      run=$$(dirname $$status); \
	      [ -f $$run/unannotated.tsv ] && sed "s|^|$$(basename $$run)\t|" $$run/unannotated.tsv; \
	  done; } | tee $(FLAT_OUT)/summary.txt
	@failed=0; for status in $(FLAT_STATUS); do \
	    if [ "$$(cat $$status)" != 0 ]; then \
	        failed=1; grep -h '^FLAT FAIL' $$(dirname $$status)/flat.log \
	            || echo "FLAT FAIL: $$(dirname $$status) ended with status $$(cat $$status)"; \
	    fi; \
	done; \
	for mode in $(FLAT_MODES); do \
	    python3 scripts/check_budgets.py --sdc constraints/srf_slice_$$mode.sdc \
	        --arrivals $(foreach corner,$(FLAT_CORNERS),$(FLAT_OUT)/$$mode\_$(corner)/slice_inputs_by_instance.tsv) \
	        | tee $(FLAT_OUT)/budgets_$$mode.txt || failed=1; \
	done; [ $$failed = 0 ]

# Bad inputs
FLAT_TEST_OUT := build/tests/flat

# The top with the clock pin of u_slice_3 left open must fail the flat run.
.PHONY: test-flat-open-clock test-flat-missing-spef test-flat-unannotated
test-flat-open-clock: flow/flat_timing.tcl tests/cases/flat_open_slice_clock.sed $(FLAT_TOP_NETLIST)
	rm -rf $(FLAT_TEST_OUT)/open_clock && mkdir -p $(FLAT_TEST_OUT)/open_clock
	sed -f tests/cases/flat_open_slice_clock.sed $(FLAT_TOP_NETLIST) > $(FLAT_TEST_OUT)/open_clock/srf_top.v
	if $(call flat_session,$(FLAT_TEST_OUT)/open_clock,$(call flat_env,func,SS,$(FLAT_TEST_OUT)/open_clock) \
	    FLAT_TOP_NETLIST=$(FLAT_TEST_OUT)/open_clock/srf_top.v); then \
	    echo "FAIL: the open slice clock passed"; exit 1; fi
	grep -q '^FLAT FAIL: func SS: no clock at u_slice_3/clk' $(FLAT_TEST_OUT)/open_clock/flat.log
	grep -q '^FLAT FAIL: func SS: [0-9]* register clock pins without a clock' $(FLAT_TEST_OUT)/open_clock/flat.log
	@echo "PASS: the open slice clock failed the flat run"

# A folder without the slice's SPEF must stop the run before it reads anything.
test-flat-missing-spef: flow/flat_timing.tcl
	rm -rf $(FLAT_TEST_OUT)/missing_spef && mkdir -p $(FLAT_TEST_OUT)/missing_spef/parasitics
	if $(call flat_session,$(FLAT_TEST_OUT)/missing_spef,$(call flat_env,func,FF,$(FLAT_TEST_OUT)/missing_spef) \
	    FLAT_SLICE_SPEF=$(FLAT_TEST_OUT)/missing_spef/parasitics/FF.spef); then \
	    echo "FAIL: the run without the slice's SPEF passed"; exit 1; fi
	grep -q '^FLAT FAIL: missing input .*/FF.spef' $(FLAT_TEST_OUT)/missing_spef/flat.log
	@echo "PASS: the missing SPEF stopped the flat run"

# The top's SPEF without the parasitics of one net that has loads must fail the flat run.
test-flat-unannotated: flow/flat_timing.tcl tests/cases/flat_drop_net.awk $(FLAT_TOP_SPEF)
	rm -rf $(FLAT_TEST_OUT)/unannotated && mkdir -p $(FLAT_TEST_OUT)/unannotated
	awk -f tests/cases/flat_drop_net.awk $(FLAT_TOP_SPEF) > $(FLAT_TEST_OUT)/unannotated/srf_top.spef \
	    2> $(FLAT_TEST_OUT)/unannotated/dropped.txt
	grep -q '^dropped ' $(FLAT_TEST_OUT)/unannotated/dropped.txt
	if $(call flat_session,$(FLAT_TEST_OUT)/unannotated,$(call flat_env,func,SS,$(FLAT_TEST_OUT)/unannotated) \
	    FLAT_TOP_SPEF=$(FLAT_TEST_OUT)/unannotated/srf_top.spef); then \
	    echo "FAIL: the SPEF without one loaded net passed"; exit 1; fi
	grep -q '^FLAT FAIL: func SS: driver .* has [0-9]* loads and no parasitics' $(FLAT_TEST_OUT)/unannotated/flat.log
	@echo "PASS: the net without parasitics failed the flat run"

$(FLAT_OUT)/%/status test-flat-open-clock test-flat-missing-spef test-flat-unannotated: THREADS := $(FLAT_THREADS)
