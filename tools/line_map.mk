# Line map check on the RTL, which reads the staged lines from the macro models

LINE_MAP_DIR := build/checks/line_map
LINE_MAP_TIMEOUT := 300

# $(call line_map_run,BENCH,OUT_DIR) is one shell command that fails with the check. A time-out, a crash
# or a log without a result is reported as LINE MAP FAIL.
line_map_run = mkdir -p $(2) && \
    { ls rtl/*.v; echo tb/models/fakeram7_128x64.v; echo tb/models/ICGx1_ASAP7_75t_R.v; \
      echo tb/srf_tb_pkg.sv; echo tb/srf_backend.sv; echo $(1); } > $(2)/files.f && \
    { map_status=0; timeout $(LINE_MAP_TIMEOUT) $(SIMULATOR) sim -f $(2)/files.f --top srf_line_map_tb \
      -nospecify --threads 2 > $(2)/line_map.log 2>&1 || map_status=$$?; \
      { grep -E '^(ERROR|  )' $(2)/line_map.log | head -n 9 || true; }; grep -E '^(NOTE|LINE MAP)' $(2)/line_map.log || true; \
      if [ $$map_status -eq 0 ] && grep -q '^LINE MAP PASS' $(2)/line_map.log \
          && ! grep -q '^LINE MAP FAIL' $(2)/line_map.log; then true; \
      else grep -q '^LINE MAP FAIL' $(2)/line_map.log \
          || echo "LINE MAP FAIL: the simulator ended with status $$map_status and no result"; false; fi; }

.PHONY: line-map line-map-fault
line-map:
	@$(call line_map_run,tb/srf_line_map_tb.sv,$(LINE_MAP_DIR))

# The same bench with macros 1 and 2 swapped in its expected map must fail on the map itself
line-map-fault:
	rm -rf $(LINE_MAP_DIR)-fault && mkdir -p $(LINE_MAP_DIR)-fault/copy/tb
	cp tb/srf_line_map_tb.sv $(LINE_MAP_DIR)-fault/copy/tb/
	patch -s -d $(LINE_MAP_DIR)-fault/copy -p1 < tests/cases/line_map_swapped_macros.patch
	@if $(call line_map_run,$(LINE_MAP_DIR)-fault/copy/tb/srf_line_map_tb.sv,$(LINE_MAP_DIR)-fault); then \
	    echo "the line map check passed with macros 1 and 2 swapped"; exit 1; fi
	grep -q '^LINE MAP FAIL' $(LINE_MAP_DIR)-fault/line_map.log
	grep -q 'beat 0 found in 0 entries' $(LINE_MAP_DIR)-fault/line_map.log
	@echo "PASS: the swapped macros failed the line map check"
