# CLOCK STAGES
# clk_core arrival at every stage of the tree, on the slice alone, on the top
# with the slice's timing view and on the flat netlist, at the slow corner.
# The routed stage (6_final) is timed on extracted parasitics. The clock tree
# and global route stages (CLOCK_STAGE=5_cts or 6_1_groute) are timed on the
# flow's own wire estimate for that stage, written out below. Either level
# can be set apart with CLOCK_STAGE_SLICE or CLOCK_STAGE_TOP.
CLOCK_STAGES_DIR     ?= build/clock_stages
CLOCK_STAGES_SLICE   ?= build/cvo_slice
CLOCK_STAGES_TOP     ?= build/cvo_top
CLOCK_STAGES_VIEWS   ?= slice top flat
CLOCK_STAGES_TIMEOUT := 1h

CLOCK_STAGE       ?= 6_final
CLOCK_STAGE_SLICE ?= $(CLOCK_STAGE)
CLOCK_STAGE_TOP   ?= $(CLOCK_STAGE)
ESTIMATE_DIR      ?= build/estimated
ESTIMATE_STAGES   := 5_cts 6_1_groute

ifneq ($(filter-out 6_final $(ESTIMATE_STAGES),$(CLOCK_STAGE_SLICE) $(CLOCK_STAGE_TOP)),)
$(error CLOCK_STAGE takes 6_final, 5_cts or 6_1_groute)
endif
ifneq ($(filter-out slice top flat,$(CLOCK_STAGES_VIEWS)),)
$(error CLOCK_STAGES_VIEWS takes slice, top and flat)
endif

# $(call stage_file,LEVEL,BUILD,STAGE,EXTENSION): the routed level's own
# netlist or SPEF, or the estimate of an earlier stage
stage_file = $(if $(filter 6_final,$(3)),$(2)/6_final.$(4),$(ESTIMATE_DIR)/$(1)/$(3).$(4))

CLOCK_SLICE_SPEF    = $(call stage_file,cvo_slice,$(CLOCK_STAGES_SLICE),$(CLOCK_STAGE_SLICE),spef)
CLOCK_SLICE_NETLIST = $(call stage_file,cvo_slice,$(CLOCK_STAGES_SLICE),$(CLOCK_STAGE_SLICE),v)
CLOCK_TOP_SPEF      = $(call stage_file,cvo_top,$(CLOCK_STAGES_TOP),$(CLOCK_STAGE_TOP),spef)
CLOCK_TOP_NETLIST   = $(call stage_file,cvo_top,$(CLOCK_STAGES_TOP),$(CLOCK_STAGE_TOP),v)

CLOCK_STAGES_ENV = SRAM_MASTER='$(SRAM_MASTER)' SRAM_LIB='$(SRAM_LIB)' CLOCK_LIBS='$(SLOW_LIBS)' \
  TRUNK_BUFFER='$(TRUNK_BUFFER)' \
  CLOCK_SLICE_STAGE=$(CLOCK_STAGE_SLICE) CLOCK_TOP_STAGE=$(CLOCK_STAGE_TOP) \
  CLOCK_SLICE_DB=$(CLOCK_STAGES_SLICE)/$(CLOCK_STAGE_SLICE).odb CLOCK_SLICE_SPEF=$(CLOCK_SLICE_SPEF) \
  CLOCK_SLICE_NETLIST=$(CLOCK_SLICE_NETLIST) CLOCK_SLICE_LIB=$(CLOCK_STAGES_SLICE)/cvo_slice_slow.lib \
  CLOCK_TOP_DB=$(CLOCK_STAGES_TOP)/$(CLOCK_STAGE_TOP).odb CLOCK_TOP_SPEF=$(CLOCK_TOP_SPEF) \
  CLOCK_TOP_NETLIST=$(CLOCK_TOP_NETLIST)

# Estimates that the chosen views read
CLOCK_STAGES_ESTIMATES = $(filter $(ESTIMATE_DIR)/%, \
  $(if $(filter slice flat,$(CLOCK_STAGES_VIEWS)),$(CLOCK_SLICE_SPEF)) \
  $(if $(filter top flat,$(CLOCK_STAGES_VIEWS)),$(CLOCK_TOP_SPEF)))

# The two database views take a thread each and run side by side.
.PHONY: clock_stages
clock_stages: $(CLOCK_STAGES_ESTIMATES)
	@mkdir -p $(addprefix $(CLOCK_STAGES_DIR)/,$(CLOCK_STAGES_VIEWS))
	@rm -f $(addsuffix /stages.txt,$(addprefix $(CLOCK_STAGES_DIR)/,$(CLOCK_STAGES_VIEWS)))
	@status=0; \
	for view in $(filter slice top,$(CLOCK_STAGES_VIEWS)); do \
	  $(CLOCK_STAGES_ENV) CLOCK_VIEW=$$view CLOCK_REPORT_DIR=$(CLOCK_STAGES_DIR)/$$view \
	    timeout $(CLOCK_STAGES_TIMEOUT) openroad -no_init -no_splash -exit -threads 1 scripts/clock_stages.tcl \
	    > $(CLOCK_STAGES_DIR)/$$view/session.log 2>&1 & \
	done; \
	for job in $$(jobs -p); do wait $$job || status=1; done; \
	$(if $(filter flat,$(CLOCK_STAGES_VIEWS)),$(CLOCK_STAGES_ENV) CLOCK_VIEW=flat CLOCK_REPORT_DIR=$(CLOCK_STAGES_DIR)/flat \
	  timeout $(CLOCK_STAGES_TIMEOUT) sta -no_init -no_splash -threads 2 -exit scripts/clock_stages.tcl \
	  > $(CLOCK_STAGES_DIR)/flat/session.log 2>&1 || status=1;) \
	for view in $(CLOCK_STAGES_VIEWS); do \
	  grep -q "^clock stages $$view: done" $(CLOCK_STAGES_DIR)/$$view/stages.txt 2>/dev/null || { \
	    echo "clock stages $$view: failed, see $(CLOCK_STAGES_DIR)/$$view/session.log"; \
	    tail -5 $(CLOCK_STAGES_DIR)/$$view/session.log; status=1; }; \
	done; \
	exit $$status

# ESTIMATED PARASITICS
# A level's clock tree or global route database with the flow's wire
# estimate for that stage, as a SPEF and a netlist side by side. Each is
# rewritten when its database, its settings or its source folder change.
ESTIMATE_TIMEOUT := 1h

# $(call estimate_rule,LEVEL,STAGE,BUILD)
define estimate_rule
$(ESTIMATE_DIR)/$(1)/$(2).md5: FORCE
	@test -s $(3)/$(2).odb || { echo "estimate $(1) $(2): no database $(3)/$(2).odb"; exit 1; }
	$$(call write_stamp,$(3)/$(2).odb scripts/estimated_spef.tcl flow/rules.tcl $(SET_RC_TCL) constraints/$(1).func.sdc \
	  $(if $(filter cvo_top,$(1)),$$(CLOCK_STAGES_SLICE)/cvo_slice_slow.lib),source=$$(abspath $(3)/$(2).odb))

$(ESTIMATE_DIR)/$(1)/$(2).spef $(ESTIMATE_DIR)/$(1)/$(2).v &: $(ESTIMATE_DIR)/$(1)/$(2).md5
	@echo "estimate $(1) $(2): $(3)/$(2).odb"
	@ESTIMATE_STAGE=$(2) ESTIMATE_DB=$(3)/$(2).odb ESTIMATE_OUT=$(ESTIMATE_DIR)/$(1) \
	  ESTIMATE_LIBS='$(SLOW_LIBS)' SRAM_LIB='$(SRAM_LIB)' SET_RC_TCL='$(SET_RC_TCL)' \
	  ESTIMATE_SLICE_LIB=$$(CLOCK_STAGES_SLICE)/cvo_slice_slow.lib \
	  timeout $(ESTIMATE_TIMEOUT) openroad -no_init -no_splash -exit -threads 1 scripts/estimated_spef.tcl \
	  > $(ESTIMATE_DIR)/$(1)/$(2).log 2>&1 || { tail -20 $(ESTIMATE_DIR)/$(1)/$(2).log; exit 1; }
	@test -s $(ESTIMATE_DIR)/$(1)/$(2).spef && test -s $(ESTIMATE_DIR)/$(1)/$(2).v \
	  || { echo "estimate $(1) $(2): SPEF or netlist missing or empty"; exit 1; }
	@grep '^estimated parasitics' $(ESTIMATE_DIR)/$(1)/$(2).log
endef
$(foreach stage,$(ESTIMATE_STAGES),$(eval $(call estimate_rule,cvo_slice,$(stage),$$(CLOCK_STAGES_SLICE))))
$(foreach stage,$(ESTIMATE_STAGES),$(eval $(call estimate_rule,cvo_top,$(stage),$$(CLOCK_STAGES_TOP))))

# Both levels' estimates at CLOCK_STAGE, for example
#   make estimated_spef CLOCK_STAGE=5_cts
ESTIMATES = $(filter $(ESTIMATE_DIR)/%,$(CLOCK_SLICE_SPEF) $(CLOCK_TOP_SPEF))

.PHONY: estimated_spef
estimated_spef: $(ESTIMATES)
	@test -n "$(ESTIMATES)" || { echo "estimated_spef: CLOCK_STAGE=$(CLOCK_STAGE) is routed and has no estimate"; exit 1; }

# BAD INPUTS
# Each run is given one bad input, at the caller's CLOCK_STAGE and level
# folders, and must fail with the line named.
CLOCK_FAULT_DIR = $(CLOCK_STAGES_DIR)/faults

# $(call clock_fault,NAME,EXPECTED LINE,MAKE ARGUMENTS)
define clock_fault
$(MAKE) --no-print-directory $(3) > $(CLOCK_FAULT_DIR)/$(1).log 2>&1; \
status=$$?; \
line=$$(grep -Em1 '$(2)' $(CLOCK_FAULT_DIR)/$(1).log | sed 's/^ *//'); \
if [ $$status -eq 0 ] || [ -z "$$line" ]; then \
  echo "fault $(1): not stopped as expected (status $$status), see $(CLOCK_FAULT_DIR)/$(1).log"; exit 1; \
fi; \
echo "fault $(1): stopped, $$line"
endef

.PHONY: clock_stage_faults
clock_stage_faults:
	@rm -rf $(CLOCK_FAULT_DIR)
	@mkdir -p $(CLOCK_FAULT_DIR)/no_build $(CLOCK_FAULT_DIR)/empty_build
	@touch $(CLOCK_FAULT_DIR)/empty_build/5_cts.odb $(CLOCK_FAULT_DIR)/empty.v
	@$(call clock_fault,unknown_stage,CLOCK_STAGE takes,clock_skew CLOCK_STAGE=6_2_route)
	@$(call clock_fault,no_database,no database,estimated_spef CLOCK_STAGE=5_cts CLOCK_STAGE_TOP=6_final \
	  CLOCK_STAGES_SLICE=$(CLOCK_FAULT_DIR)/no_build ESTIMATE_DIR=$(CLOCK_FAULT_DIR)/estimated)
	@$(call clock_fault,empty_database,no database,estimated_spef CLOCK_STAGE=5_cts CLOCK_STAGE_TOP=6_final \
	  CLOCK_STAGES_SLICE=$(CLOCK_FAULT_DIR)/empty_build ESTIMATE_DIR=$(CLOCK_FAULT_DIR)/estimated)
	@$(call clock_fault,missing_spef,ERROR input .* missing or empty,clock_stages CLOCK_STAGES_VIEWS=slice \
	  CLOCK_SLICE_SPEF=$(CLOCK_FAULT_DIR)/missing.spef CLOCK_STAGES_DIR=$(CLOCK_FAULT_DIR)/stages)
	@$(call clock_fault,empty_netlist,input .*empty\.v +missing or empty +FAIL,clock_skew \
	  FLAT_SLICE_NETLIST=$(CLOCK_FAULT_DIR)/empty.v FLAT_DIR=$(CLOCK_FAULT_DIR)/flat)
