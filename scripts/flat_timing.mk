# FLAT TIMING
# The top's netlist with all eight slices in it, each level with its own
# SPEF, in one OpenSTA session for each corner and mode. The placed netlists
# (FLAT_STAGE=4_place) have no SPEF, and FLAT_WITHOUT_SPEF=1 lets them run
# for development. Sign-off figures need the default.
# CLOCK_STAGE=5_cts or 6_1_groute times the flow's estimate of that stage
# instead, from the level folders of scripts/clock_stages.mk.
FLAT_STAGE         ?= 6_final
# $(call flat_file,LEVEL,EXTENSION,KIND)
flat_file           = $(if $(filter 6_final,$(CLOCK_STAGE_$(1))),$(CLOCK_STAGES_$(1))/$(FLAT_STAGE).$(2),$(CLOCK_$(1)_$(3)))
FLAT_TOP_NETLIST   ?= $(call flat_file,TOP,v,NETLIST)
FLAT_SLICE_NETLIST ?= $(call flat_file,SLICE,v,NETLIST)
FLAT_TOP_SPEF      ?= $(call flat_file,TOP,spef,SPEF)
FLAT_SLICE_SPEF    ?= $(call flat_file,SLICE,spef,SPEF)
FLAT_ESTIMATES      = $(filter $(ESTIMATE_DIR)/%,$(FLAT_TOP_NETLIST) $(FLAT_SLICE_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_SLICE_SPEF))
FLAT_WITHOUT_SPEF  ?= 0
FLAT_DIR           ?= build/flat_timing

FLAT_THREADS := 2
FLAT_TIMEOUT := 2h
FLAT_PATHS   := 10
FLAT_STA      = timeout $(FLAT_TIMEOUT) sta -no_init -no_splash -threads $(FLAT_THREADS) -exit

FLAT_LIBS_slow    = $(SLOW_LIBS)
FLAT_LIBS_fast    = $(FAST_LIBS)
FLAT_LIBS_typical = $(TYPICAL_LIBS)

CLOCK_INSERTION_LIMIT_PS := 600
CLOCK_SKEW_LIMIT_PS      := 100

# One session: $(call flat_session,CORNER,MODE,CHECKS,SIDES,FOLDER,SLICE_SPEF)
# Sets status=1 in the calling shell when the session fails.
define flat_session
mkdir -p $(5); rm -f $(5)/summary.txt; \
FLAT_CORNER=$(1) FLAT_MODE=$(2) FLAT_CHECKS='$(3)' FLAT_SIDES='$(4)' FLAT_REPORT_DIR=$(5) \
FLAT_SDC=$${flat_sdc:-constraints/cvo_top.$(2).sdc} FLAT_LIBS='$(FLAT_LIBS_$(1))' \
SRAM_LIB='$(SRAM_LIB)' SRAM_MASTER='$(SRAM_MASTER)' \
FLAT_TOP_NETLIST='$(FLAT_TOP_NETLIST)' FLAT_SLICE_NETLIST='$(FLAT_SLICE_NETLIST)' \
FLAT_TOP_SPEF='$(FLAT_TOP_SPEF)' FLAT_SLICE_SPEF="$(6)" FLAT_WITHOUT_SPEF='$(FLAT_WITHOUT_SPEF)' \
FLAT_PATHS=$(FLAT_PATHS) CLOCK_INSERTION_LIMIT_PS=$(CLOCK_INSERTION_LIMIT_PS) \
CLOCK_SKEW_LIMIT_PS=$(CLOCK_SKEW_LIMIT_PS) \
  $(FLAT_STA) scripts/flat_timing.tcl > $(5)/session.log 2>&1; \
code=$$?; \
cat $(5)/summary.txt 2>/dev/null; \
if ! grep -q '^flat timing $(1) $(2): ' $(5)/summary.txt 2>/dev/null; then tail -20 $(5)/session.log; fi; \
if [ $$code -ne 0 ]; then echo "flat timing $(1) $(2): exit status $$code, see $(5)/session.log"; status=1; fi
endef

# Setup at the slow corner, hold at the slow and the fast corner
.PHONY: flat_timing
flat_timing: $(FLAT_ESTIMATES)
	@status=0; \
	$(call flat_session,slow,func,timing,max min,$(FLAT_DIR)/slow_func,$(FLAT_SLICE_SPEF)); \
	$(call flat_session,slow,shift,timing,max min,$(FLAT_DIR)/slow_shift,$(FLAT_SLICE_SPEF)); \
	$(call flat_session,fast,func,timing,min,$(FLAT_DIR)/fast_func,$(FLAT_SLICE_SPEF)); \
	$(call flat_session,fast,shift,timing,min,$(FLAT_DIR)/fast_shift,$(FLAT_SLICE_SPEF)); \
	exit $$status

.PHONY: flat_timing_typical
flat_timing_typical: $(FLAT_ESTIMATES)
	@status=0; \
	$(call flat_session,typical,func,timing,max min,$(FLAT_DIR)/typical_func,$(FLAT_SLICE_SPEF)); \
	$(call flat_session,typical,shift,timing,max min,$(FLAT_DIR)/typical_shift,$(FLAT_SLICE_SPEF)); \
	exit $$status

.PHONY: clock_skew
clock_skew: $(FLAT_ESTIMATES)
	@status=0; \
	$(call flat_session,slow,func,clock_skew,,$(FLAT_DIR)/clock_skew,$(FLAT_SLICE_SPEF)); \
	exit $$status

# The same figures at the fast corner, for the integrator's balance, judged
# against the same limits. The sign-off checks run the slow corner's
# (clock_skew) and not this one.
.PHONY: clock_skew_fast
clock_skew_fast: $(FLAT_ESTIMATES)
	@status=0; \
	$(call flat_session,fast,func,clock_skew,,$(FLAT_DIR)/clock_skew_fast,$(FLAT_SLICE_SPEF)); \
	exit $$status

# FAULTS
# Each script writes a spoiled copy of the slice SPEF, or of the top's
# functional SDC where its name starts with flat_timing_sdc. The slow
# functional session on that copy must then exit with status 1 and print the
# line that the .expect file names.
FLAT_FAULT_DIR := $(FLAT_DIR)/faults
FLAT_FAULTS    := $(basename $(notdir $(wildcard tests/faults/flat_timing*.py)))

.PHONY: flat_timing_faults
flat_timing_faults:
	@test -n "$(FLAT_FAULTS)" || { echo "flat_timing_faults: no fault scripts in tests/faults"; exit 1; }
	@test -s $(FLAT_SLICE_SPEF) || { echo "flat_timing_faults: no slice SPEF $(FLAT_SLICE_SPEF)"; exit 1; }
	@mkdir -p $(FLAT_FAULT_DIR)
	@for fault in $(FLAT_FAULTS); do \
	  read -r check expect < tests/faults/$$fault.expect || exit 1; \
	  case $$fault in \
	    flat_timing_sdc*) flat_sdc=$(FLAT_FAULT_DIR)/$$fault.sdc; slice_spef=$(FLAT_SLICE_SPEF); \
	      $(PYTHON) tests/faults/$$fault.py constraints/cvo_top.func.sdc $$flat_sdc;; \
	    *) flat_sdc=; slice_spef=$(FLAT_FAULT_DIR)/$$fault.spef; \
	      $(PYTHON) tests/faults/$$fault.py $(FLAT_SLICE_SPEF) $$slice_spef;; \
	  esac || { echo "fault $$fault: could not be made"; exit 1; }; \
	  status=0; \
	  { $(call flat_session,slow,func,timing clock_skew,max min,$(FLAT_FAULT_DIR)/$$fault,$$slice_spef); } \
	    > $(FLAT_FAULT_DIR)/$$fault.check.log; \
	  if [ $$status -ne 1 ] || ! grep -q 'exit status 1,' $(FLAT_FAULT_DIR)/$$fault.check.log; then \
	    echo "fault $$fault: $$check did not exit with status 1"; exit 1; \
	  fi; \
	  if ! grep -Eq "$$expect" $(FLAT_FAULT_DIR)/$$fault.check.log; then \
	    echo "fault $$fault: $$check failed without '$$expect'"; exit 1; \
	  fi; \
	  echo "fault $$fault: $$check failed as expected: $$(grep -E "$$expect" $(FLAT_FAULT_DIR)/$$fault.check.log | head -1 | sed 's/^ *//')"; \
	done

# The top's registers by group root and clock gate, from the last clock_skew
.PHONY: clock_groups
clock_groups:
	@CLOCK_GROUPS_DB=build/cvo_top/$(FLAT_STAGE).odb CLOCK_GROUPS_SINKS=$(FLAT_DIR)/clock_skew/clock_sinks.txt \
	  openroad -no_init -no_splash -exit -threads 1 scripts/clock_groups.tcl 2>&1 | sed -n '/^clock groups/,$$p' \
	  | tee $(FLAT_DIR)/clock_skew/clock_groups.txt
	@grep -q "top flops below the group roots" $(FLAT_DIR)/clock_skew/clock_groups.txt
