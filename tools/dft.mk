# The project's own checks of the final netlists and layouts: scan shift, targets, hit latency

CHECKS_DIR := build/checks
SCAN_DIR := $(CHECKS_DIR)/scan
SCAN_MODELS := $(SCAN_DIR)/asap7_cells.v
SCAN_LIMIT := 400
SCAN_THREADS := 4
SLICE_SCAN_CHAINS := 20
TOP_SCAN_CHAINS := 194
SLICE_FINAL_NETLIST = $(SLICE_FINAL)/srf_slice.v
TOP_FINAL_NETLIST = $(TOP_FINAL)/srf_top.v

# Cell models of all three Vts, written from the kit's RVT models
$(SCAN_MODELS): scripts/cell_models.tcl
	mkdir -p $(@D)
	tclsh scripts/cell_models.tcl $(PLATFORM_DIR)/verilog/stdcell $@

# Shift simulation: $(call scan_shift,DIR,TOP,CHAINS,NETLISTS,TABLE) is one shell command that fails with it
scan_shift = { echo "-v $(SCAN_MODELS)"; echo tb/models/fakeram7_128x64.v; \
      for netlist in $(4); do echo $$netlist; done; echo tb/srf_scan_tb.sv; } > $(1)/files.f && \
    { shift_status=0; $(SIMULATOR) sim -f $(1)/files.f --top srf_scan_tb -DSCAN_DUT=$(2) -G CHAINS=$(3) \
      -G LIMIT=$(SCAN_LIMIT) -nospecify --threads $(SCAN_THREADS) +chains=$(5) > $(1)/shift.log 2>&1 \
      || shift_status=$$?; grep '^SCAN' $(1)/shift.log | tail -n 3; [ $$shift_status -eq 0 ] && grep -q '^SCAN PASS' $(1)/shift.log; }

# Chain trace: $(call scan_trace,DIR,NETLIST,CHAINS,OPTIONS), against the flow's record of the chains
scan_trace = { trace_status=0; tclsh scripts/scan_chains.tcl -netlist $(2) -chains 0-$$(($(3) - 1)) \
      -limit $(SCAN_LIMIT) -out $(1) $(4) > $(1)/trace.log || trace_status=$$?; \
      tail -n 2 $(1)/trace.log; [ $$trace_status -eq 0 ]; }

SLICE_SCAN_RECORD := -runs build/srf_slice -stages 6_3_finish -reference "scan_report.txt 5_1_cts.log"
TOP_SCAN_RECORD := -runs build/srf_top -stages "6_3_budget 6_2_hold 6_1_eco 5_3_fill" -reference "3_4_placed.log 4_1_cts.log" \
    -block srf_slice=$(SCAN_DIR)/srf_slice/chains.txt -block_width $(SLICE_SCAN_CHAINS)

.PHONY: scan-check scan-check-slice scan-check-top scan-check-fault
scan-check: scan-check-slice scan-check-top

# The slice's 20 chains on its final netlist
scan-check-slice: $(SCAN_MODELS)
	rm -rf $(SCAN_DIR)/srf_slice && mkdir -p $(SCAN_DIR)/srf_slice
	status=0; \
	$(call scan_trace,$(SCAN_DIR)/srf_slice,$(SLICE_FINAL_NETLIST),$(SLICE_SCAN_CHAINS),$(SLICE_SCAN_RECORD)) || status=1; \
	$(call scan_shift,$(SCAN_DIR)/srf_slice,srf_slice,$(SLICE_SCAN_CHAINS),$(SLICE_FINAL_NETLIST),$(SCAN_DIR)/srf_slice/chains.memh) || status=1; \
	exit $$status

# Every chain of the chip on the top's final netlist, with the slices' final netlists inside it: the top's
# own 34 and the slices' 160 through the top's ports
scan-check-top: scan-check-slice
	rm -rf $(SCAN_DIR)/srf_top && mkdir -p $(SCAN_DIR)/srf_top
	status=0; \
	$(call scan_trace,$(SCAN_DIR)/srf_top,$(TOP_FINAL_NETLIST),$(TOP_SCAN_CHAINS),$(TOP_SCAN_RECORD)) || status=1; \
	$(call scan_shift,$(SCAN_DIR)/srf_top,srf_top,$(TOP_SCAN_CHAINS),$(SLICE_FINAL_NETLIST) $(TOP_FINAL_NETLIST),$(SCAN_DIR)/srf_top/chains.memh) || status=1; \
	exit $$status

# Copies of the slice's final netlist with the 100th and 200th flops of chain 7 swapped, and with chain 7 cut
# at its 100th flop, must fail the trace and the simulation against the good netlist's table. The report's
# chain listing starts with a title line, so its lines 101 and 201 are those flops.
SCAN_FAULT_DIR := $(CHECKS_DIR)/scan-fault

scan-check-fault: scan-check-slice
	rm -rf $(SCAN_FAULT_DIR) && mkdir -p $(SCAN_FAULT_DIR)/swap $(SCAN_FAULT_DIR)/cut
	sed -n 's/^record: \(.*\), [0-9]* chains$$/\1/p' $(SCAN_DIR)/srf_slice/trace.log > $(SCAN_FAULT_DIR)/record.txt
	sed -n '/^chain 7,/,/^$$/p' $$(cat $(SCAN_FAULT_DIR)/record.txt) | sed -n '101p;201p' | tr -d ' \\' \
	    > $(SCAN_FAULT_DIR)/flops.txt
	tclsh tests/cases/scan_fault.tcl $(SLICE_FINAL_NETLIST) $(SCAN_FAULT_DIR)/swap/srf_slice.v swap \
	    $$(cat $(SCAN_FAULT_DIR)/flops.txt)
	tclsh tests/cases/scan_fault.tcl $(SLICE_FINAL_NETLIST) $(SCAN_FAULT_DIR)/cut/srf_slice.v cut \
	    $$(head -n 1 $(SCAN_FAULT_DIR)/flops.txt)
	for fault in swap cut; do \
	    dir=$(SCAN_FAULT_DIR)/$$fault; \
	    if $(call scan_trace,$$dir,$$dir/srf_slice.v,$(SLICE_SCAN_CHAINS),-reference $$(cat $(SCAN_FAULT_DIR)/record.txt)); then \
	        echo "FAIL: the trace passed the $$fault netlist"; exit 1; fi; \
	    if $(call scan_shift,$$dir,srf_slice,$(SLICE_SCAN_CHAINS),$$dir/srf_slice.v,$(SCAN_DIR)/srf_slice/chains.memh); then \
	        echo "FAIL: the shift simulation passed the $$fault netlist"; exit 1; fi; \
	    grep -q '^SCAN FAIL' $$dir/shift.log; \
	done
	@echo "PASS: the swapped and the cut chain failed the trace and the shift simulation"

# Targets that sign-off does not measure
.PHONY: target-check target-check-fault
target-check:
	mkdir -p $(CHECKS_DIR)
	tclsh scripts/check_targets.tcl -platform $(PLATFORM_DIR) | tee $(CHECKS_DIR)/targets.log

# A top DEF with slice 1 moved 10 um east (a 20 um channel), the slice's netlist with most cells made SLVT,
# and a netlist with the withdrawn macro must each fail their target.
TARGET_FAULT_DIR := $(CHECKS_DIR)/targets-fault

target-check-fault:
	rm -rf $(TARGET_FAULT_DIR) && mkdir -p $(TARGET_FAULT_DIR)
	awk '/^COMPONENTS/ { print "COMPONENTS 8 ;"; inside = 1; next } \
	    /^END COMPONENTS/ { print; print "END DESIGN"; exit } \
	    inside && $$3 == "srf_slice" { if ($$2 == "u_slice_1") { $$7 += 10000; $$0 = "    " $$0 } print; next } \
	    !inside && !/^(ROW|TRACKS|GCELLGRID) / { print }' $(TOP_FINAL)/srf_top.def \
	    > $(TARGET_FAULT_DIR)/channel.def
	sed -E 's/^( (A|B|I|N|O|X)[A-Za-z0-9]*)_ASAP7_75t_[RL] /\1_ASAP7_75t_SL /' $(SLICE_FINAL_NETLIST) \
	    > $(TARGET_FAULT_DIR)/slvt.v
	for fault in "channels -top_def $(TARGET_FAULT_DIR)/channel.def" \
	        "slvt -slice_netlist $(TARGET_FAULT_DIR)/slvt.v" \
	        "withdrawn -slice_synth tests/cases/withdrawn_macro.v"; do \
	    set -- $$fault; target=$$1; shift; \
	    if tclsh scripts/check_targets.tcl -platform $(PLATFORM_DIR) -targets $$target "$$@" \
	        > $(TARGET_FAULT_DIR)/$$target.log; then \
	        echo "FAIL: $$target passed its bad input"; exit 1; fi; \
	    grep "^$$target .*FAIL$$" $(TARGET_FAULT_DIR)/$$target.log; \
	done
	@echo "PASS: the 20 um channel, the SLVT netlist and the withdrawn macro failed their targets"

# Hit latency from the sign-off command's gate-level runs of the testbench
.PHONY: latency-check latency-check-fault
latency-check:
	mkdir -p $(CHECKS_DIR)
	tclsh scripts/check_latency.tcl | tee $(CHECKS_DIR)/latency.log

# Runs of a slice whose hits take 12 cycles must fail.
LATENCY_FAULT_DIR := $(CHECKS_DIR)/latency-fault

latency-check-fault:
	rm -rf $(LATENCY_FAULT_DIR)
	mkdir -p $(LATENCY_FAULT_DIR)/build/srf_slice/final $(LATENCY_FAULT_DIR)/signoff/srf_slice/gatesim/final
	touch -d '1 hour ago' $(LATENCY_FAULT_DIR)/build/srf_slice/final/srf_slice.v
	printf '%s\n' "NOTE worst hit latency 12 cycles over 66 staged hits" "BENCH PASS" \
	    > '$(LATENCY_FAULT_DIR)/signoff/srf_slice/gatesim/final/run.test=hits.seed1.log'
	printf '%s\n' "FIGURE hit_latency_cycles 12.000" "BENCH PASS" \
	    > '$(LATENCY_FAULT_DIR)/signoff/srf_slice/gatesim/final/run.test=workload.seed1.log'
	if tclsh scripts/check_latency.tcl -signoff $(LATENCY_FAULT_DIR)/signoff -build $(LATENCY_FAULT_DIR)/build \
	    -levels srf_slice > $(LATENCY_FAULT_DIR)/latency.log; then \
	    echo "FAIL: hits of 12 cycles passed"; exit 1; fi
	grep -E '^hit latency srf_slice (hits|workload) +worst 12(\.000)? cycles.*FAIL$$' $(LATENCY_FAULT_DIR)/latency.log
	@echo "PASS: hits of 12 cycles failed the latency check"

# All three, and their bad inputs
.PHONY: own-checks own-checks-fault
own-checks: scan-check target-check latency-check
own-checks-fault: scan-check-fault target-check-fault latency-check-fault
