# WIRE PARASITIC CORRELATION
# The flow's estimates against the extracted SPEF of each routed level. The
# global-route run writes its estimates first, the routed run reads them.
RC_DIR      ?= build/rc_correlation
RC_LEVELS   ?= cvo_slice cvo_top
RC_SET_RC   ?= $(SET_RC_TCL)
RC_THREADS  ?= 2
RC_OPENROAD  = timeout 1h openroad -no_init -exit -threads $(RC_THREADS)

# Pins of the slice's slew misses at sign-off, and the top's own clock tree
RC_FOCUS_PINS_cvo_slice := place6672/A place6680/A place6663/A _39089_/C _39228_/C place8061/A _37083_/A
RC_FOCUS_NETS_cvo_top   := clk_core_local* clk_leaf* clkbuf*

RC_ENV = SLOW_LIBS='$(SLOW_LIBS)' SRAM_LIB='$(SRAM_LIB)' SLICE_DIR='$(SLICE_BUILD_DIR)' SET_RC_TCL='$(RC_SET_RC)'

# $(call rc_level,LEVEL)
define rc_level
mkdir -p $(RC_DIR)/$(1); \
$(RC_ENV) SDC_FILE=constraints/$(1).func.sdc RC_STAGE=groute RC_ODB=build/$(1)/6_1_groute.odb \
  RC_OUT=$(RC_DIR)/$(1) $(RC_OPENROAD) scripts/rc_correlation.tcl > $(RC_DIR)/$(1)/groute.log 2>&1 \
  || { tail -20 $(RC_DIR)/$(1)/groute.log; exit 1; }; \
$(RC_ENV) SDC_FILE=constraints/$(1).func.sdc RC_STAGE=routed RC_ODB=build/$(1)/6_final.odb \
  RC_SPEF=$(or $(RC_SPEF),build/$(1)/6_final.spef) RC_GROUTE_TSV=$(RC_DIR)/$(1)/groute_nets.tsv \
  RC_FOCUS_PINS='$(RC_FOCUS_PINS_$(1))' RC_FOCUS_NETS='$(RC_FOCUS_NETS_$(1))' \
  RC_OUT=$(RC_DIR)/$(1) $(RC_OPENROAD) scripts/rc_correlation.tcl > $(RC_DIR)/$(1)/routed.log 2>&1 \
  || { tail -20 $(RC_DIR)/$(1)/routed.log; exit 1; }; \
echo "rc_correlation $(1): $(RC_DIR)/$(1)/$(1)_table.txt"
endef

.PHONY: rc_correlation
rc_correlation:
	@$(foreach level,$(RC_LEVELS),$(call rc_level,$(level));)

# BAD INPUTS
# A missing SPEF, and the top's SPEF on the slice, must each stop the run.
.PHONY: rc_correlation_faults
rc_correlation_faults:
	@mkdir -p $(RC_DIR)/faults
	@for spef in $(RC_DIR)/faults/missing.spef build/cvo_top/6_final.spef; do \
	  $(RC_ENV) SDC_FILE=constraints/cvo_slice.func.sdc RC_STAGE=routed RC_ODB=build/cvo_slice/6_final.odb \
	    RC_SPEF=$$spef RC_OUT=$(RC_DIR)/faults $(RC_OPENROAD) scripts/rc_correlation.tcl \
	    > $(RC_DIR)/faults/$$(basename $$spef).log 2>&1; \
	  status=$$?; \
	  line=$$(grep -m1 '^rc_correlation: \(cannot read\|SPEF\)' $(RC_DIR)/faults/$$(basename $$spef).log); \
	  if [ $$status -eq 0 ] || [ -z "$$line" ]; then echo "fault $$spef: not stopped (status $$status)"; exit 1; fi; \
	  echo "fault $$spef: stopped, status $$status: $$line"; \
	done
