# The project's own checks that run the simulator

STDCELL_SEQ = $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
XCHECK_DIR := build/checks/xcheck

# Four-state reset check on the RTL, with the kit's clock-gate model
# $(call xcheck_run,RTL_DIR,OUT_DIR) is one shell command that fails with the check
xcheck_run = mkdir -p $(2) && \
    { ls $(1)/*.v; echo tb/models/fakeram7_128x64.v; echo "-v $(STDCELL_SEQ)"; echo tb/srf_xcheck_tb.sv; } > $(2)/files.f && \
    { $(SIMULATOR) sim -f $(2)/files.f --top srf_xcheck_tb -nospecify --threads 2 > $(2)/xcheck.log 2>&1; \
      status=$$?; tail -2 $(2)/xcheck.log; [ $$status -eq 0 ] && grep -q '^XCHECK PASS' $(2)/xcheck.log; }

.PHONY: xcheck xcheck-fault
xcheck:
	$(call xcheck_run,rtl,$(XCHECK_DIR))

# The same check on a copy of the RTL with the divider's reset removed must fail
xcheck-fault:
	rm -rf $(XCHECK_DIR)-fault && mkdir -p $(XCHECK_DIR)-fault/copy
	cp -r rtl $(XCHECK_DIR)-fault/copy/
	patch -s -d $(XCHECK_DIR)-fault/copy -p1 < tests/cases/xcheck_divider_no_reset.patch
	if $(call xcheck_run,$(XCHECK_DIR)-fault/copy/rtl,$(XCHECK_DIR)-fault); then \
	    echo "xcheck passed on the broken divider"; exit 1; fi
	grep -q '^XCHECK FAIL' $(XCHECK_DIR)-fault/xcheck.log
