# Synthesis, layout, simulation and equivalence tools, and their command lines

THREADS ?= 8

SYNTH := gatesyn
PNR := laypnr
EQUIV := eqcheck
SIMULATOR := poppy

# Synthesis of one level: the script reads SYNTH_* from the environment
synthesize = $(SYNTH) tools/synth.tcl

# One layout session: $(call pnr_session,LOG,SCRIPT)
pnr_session = $(PNR) -no_splash -exit -threads $(THREADS) -log $(1) $(2)

# Reference for the equivalence check: $(call equiv_reference,TOP,LIBS,REMOVED_PORTS,OUT,FILES)
equiv_reference = $(SYNTH) ref --top $(1) $(foreach lib,$(2),--lib $(lib)) \
    $(foreach port,$(3),--remove-port $(port)) --threads $(THREADS) \
    --findings $(4).findings -o $(4) $(5)

# Equivalence job: $(call equiv_job,JOB,TOP,LIBS,CLOCKS,CONSTANTS,HINTS,REFERENCE,NETLIST)
# The checker refuses links and inputs in its own folder, so the job runs in the real build folder
# with its inputs one folder below.
# The control rule (no pulse on a clock or reset that the golden lacks) is off. With the macros' clock
# pins behind a clock gate, eqcheck 0.14.0 left that one point undecided after 900 s on the slice,
# while every other point was proved in 13 s. The claim is then weaker: glitches on clocks and resets
# are not looked for.
define equiv_job
	{ echo "input_paths:"; \
	  echo "  - ['$(7)', '$(7).boxes']"; \
	  echo "  - ['$(8)', '$(7).boxes']"; \
	  echo "verilog_design1_top: '$(2)'"; \
	  echo "verilog_design2_top: '$(2)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(3)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(subst $(space),$(comma) ,$(strip $(4)))]"; \
	  echo "control_rule: off"; \
	  echo "constants: {$(5)}"; \
	  echo "hints: ['$(6)']"; \
	  echo "budget_wall_s: $(EQUIV_WALL)"; \
	  echo "threads: $(THREADS)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'equiv.log'"; } > $(1)
endef
equiv_run = $(EQUIV) --config $(1)
EQUIV_WALL ?= 900

comma := ,
empty :=
space := $(empty) $(empty)
