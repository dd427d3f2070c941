# CLOCK STAGES
# clk_core arrival at every stage of the tree, on the routed slice alone, on
# the top with the slice's timing view and on the flat netlist, at the slow
# corner with extracted parasitics.
CLOCK_STAGES_DIR     ?= build/clock_stages
CLOCK_STAGES_SLICE   ?= build/cvo_slice
CLOCK_STAGES_TOP     ?= build/cvo_top
CLOCK_STAGES_TIMEOUT := 1h

CLOCK_STAGES_ENV = SRAM_MASTER='$(SRAM_MASTER)' SRAM_LIB='$(SRAM_LIB)' CLOCK_LIBS='$(SLOW_LIBS)' \
  TRUNK_BUFFER='$(TRUNK_BUFFER)' \
  CLOCK_SLICE_DB=$(CLOCK_STAGES_SLICE)/6_final.odb CLOCK_SLICE_SPEF=$(CLOCK_STAGES_SLICE)/6_final.spef \
  CLOCK_SLICE_NETLIST=$(CLOCK_STAGES_SLICE)/6_final.v CLOCK_SLICE_LIB=$(CLOCK_STAGES_SLICE)/cvo_slice_slow.lib \
  CLOCK_TOP_DB=$(CLOCK_STAGES_TOP)/6_final.odb CLOCK_TOP_SPEF=$(CLOCK_STAGES_TOP)/6_final.spef \
  CLOCK_TOP_NETLIST=$(CLOCK_STAGES_TOP)/6_final.v

# The two database views take a thread each and run side by side.
.PHONY: clock_stages
clock_stages:
	@mkdir -p $(CLOCK_STAGES_DIR)/slice $(CLOCK_STAGES_DIR)/top $(CLOCK_STAGES_DIR)/flat
	@status=0; \
	for view in slice top; do \
	  $(CLOCK_STAGES_ENV) CLOCK_VIEW=$$view CLOCK_REPORT_DIR=$(CLOCK_STAGES_DIR)/$$view \
	    timeout $(CLOCK_STAGES_TIMEOUT) openroad -no_init -no_splash -exit -threads 1 scripts/clock_stages.tcl \
	    > $(CLOCK_STAGES_DIR)/$$view/session.log 2>&1 & \
	done; \
	for job in $$(jobs -p); do wait $$job || status=1; done; \
	$(CLOCK_STAGES_ENV) CLOCK_VIEW=flat CLOCK_REPORT_DIR=$(CLOCK_STAGES_DIR)/flat \
	  timeout $(CLOCK_STAGES_TIMEOUT) sta -no_init -no_splash -threads 2 -exit scripts/clock_stages.tcl \
	  > $(CLOCK_STAGES_DIR)/flat/session.log 2>&1 || status=1; \
	for view in slice top flat; do \
	  grep -q "^clock stages $$view: done" $(CLOCK_STAGES_DIR)/$$view/stages.txt 2>/dev/null || { \
	    echo "clock stages $$view: failed, see $(CLOCK_STAGES_DIR)/$$view/session.log"; \
	    tail -5 $(CLOCK_STAGES_DIR)/$$view/session.log; status=1; }; \
	done; \
	exit $$status
