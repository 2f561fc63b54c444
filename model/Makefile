# Murphi models of the slice entry protocol, checked with Rumur

BUILD ?= /var/cache/srf/murphi
THREADS ?= 4
RUMUR ?= rumur
CC ?= cc
CFLAGS ?= -std=c11 -O2 -mcx16
LDLIBS ?= -lpthread

MODELS := srf_messages srf_pipeline
MESSAGE_SWITCHES := REQUEUE_DEMANDED PIN_HOLDS_ENTRY INV_BOTH_PORTS ACK_BEFORE_RETURN
PIPELINE_SWITCHES := REQUEUE_DEMANDED SAME_CYCLE_MATCH PIN_HOLDS_ENTRY INV_BOTH_PORTS

.PHONY: all deps broken clean $(MODELS)

all: $(MODELS)

deps:
	command -v $(RUMUR) >/dev/null || apt-get install -y rumur
	test -x /usr/bin/time || apt-get install -y time

# Correct models

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) --threads $(THREADS) --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< $(LDLIBS)

$(MODELS): %: $(BUILD)/%.bin
	/usr/bin/time -f '$* took %e s' $< > $(BUILD)/$*.log 2>&1 || \
	  { tail -n 40 $(BUILD)/$*.log; exit 1; }
	grep -q 'No error found' $(BUILD)/$*.log
	grep -E 'states, .* rules fired|took' $(BUILD)/$*.log

$(BUILD):
	mkdir -p $@

# Broken variants, each with one switch set false. Each must fail, and its
# trimmed trace is kept in counterexamples/. They run on one thread so that
# the search is breadth first and the trace is a shortest one.

define variant
broken: counterexamples/$(1)_$(2).txt

counterexamples/$(1)_$(2).txt: $(1).m trim_trace.awk | $(BUILD)
	sed 's/^  $(2): true;/  $(2): false;/' $(1).m > $(BUILD)/$(1)_$(2).m
	grep -q '^  $(2): false;' $(BUILD)/$(1)_$(2).m
	$(RUMUR) --threads 1 --output $(BUILD)/$(1)_$(2).c $(BUILD)/$(1)_$(2).m
	$(CC) $(CFLAGS) -o $(BUILD)/$(1)_$(2).bin $(BUILD)/$(1)_$(2).c $(LDLIBS)
	if $(BUILD)/$(1)_$(2).bin > $(BUILD)/$(1)_$(2).log 2>&1; then \
	  echo "$(1) with $(2) false passed, expected a failure"; exit 1; fi
	{ echo "$(1).m with $(2): false"; echo; \
	  awk -f trim_trace.awk $(BUILD)/$(1)_$(2).log; } > $$@
	head -n 3 $$@
endef

$(foreach s,$(MESSAGE_SWITCHES),$(eval $(call variant,srf_messages,$(s))))
$(foreach s,$(PIPELINE_SWITCHES),$(eval $(call variant,srf_pipeline,$(s))))

clean:
	rm -f $(BUILD)/srf_*
