SHELL := /bin/bash
.DELETE_ON_ERROR:
.SUFFIXES:
.DEFAULT_GOAL := all

include flow/settings.mk

LEVEL        ?= cvo_slice
DOT_CHANNELS ?=
BUILD_NAME   := $(LEVEL)$(if $(DOT_CHANNELS),_dot$(DOT_CHANNELS))

# Only the slice takes the channel count as a parameter. The top reads it from
# cvo_pkg, where a -G override would be ignored without a message.
ifneq ($(and $(DOT_CHANNELS),$(filter-out cvo_slice,$(LEVEL))),)
$(error DOT_CHANNELS applies to LEVEL=cvo_slice only)
endif

BUILD_DIR    := build/$(BUILD_NAME)
REPORT_DIR   := $(BUILD_DIR)/reports
LOG_DIR      := $(BUILD_DIR)/logs

export LEVEL BUILD_DIR REPORT_DIR LOG_DIR
export PLATFORM_DIR TECH_LEF CELL_LEFS SET_RC_TCL SRAM_MASTER SRAM_LEF SRAM_LIB
export SLOW_LIBS TYPICAL_LIBS FAST_LIBS
export SCAN_PLAIN_FLOP SCAN_FLOP SCAN_ENABLE

THREADS  := 4
OPENROAD := openroad -no_init -exit -threads $(THREADS)
PYTHON   := python3

# Yosys's ABC can hang under a long TMPDIR
TOOL_ENV := TMPDIR=/tmp/cvo-flow

# CONTENT STAMPS
# Each stage output has a .md5 beside it, taken over the content of its input
# files and the text of its settings. The stamp is rewritten only when that
# changes, so a fresh checkout with new file dates reruns nothing.
#   $(call write_stamp,FILES,SETTINGS)
# The scratch file is named by the shell's process, so that a top run, which
# brings the slice's views up to date, and a slice run can check one stamp at
# the same time.
define write_stamp
	@mkdir -p $(@D)
	@new=$@.$$$$.new; { md5sum $(1); printf '%s\n' '$(subst ','"'"',$(2))'; } | md5sum > $$new; \
	  if cmp -s $$new $@; then rm -f $$new; else mv -f $$new $@; echo "$(@F): inputs changed"; fi
endef

.PHONY: FORCE
FORCE:

.PHONY: all
all:
	$(MAKE) place LEVEL=cvo_slice
	$(MAKE) place LEVEL=cvo_top

# SYNTHESIS
SYNTH_RTL        = $($(LEVEL)_RTL)
SYNTH_BLACKBOXES = $($(LEVEL)_BLACKBOXES)
SYNTH_PARAMS     = $(if $(DOT_CHANNELS),DOT_CHANNELS $(DOT_CHANNELS))
STAT_LIBS        = $(lastword $(call asap7_libs,RVT,SS)) $(if $(filter $(SRAM_MASTER),$(SYNTH_BLACKBOXES)),,$(SRAM_LIB))
SYNTH_INPUTS     = $(SYNTH_RTL) flow/synth.tcl $(SYNTH_EXTRA_MAP)

SYNTH_SETTINGS = top=$(LEVEL) params=$(SYNTH_PARAMS) blackboxes=$(SYNTH_BLACKBOXES) \
                 libs=$(notdir $(SYNTH_LIBS) $(STAT_LIBS)) abc_delay=$(ABC_DELAY_PS) \
                 dont_use=$(DONT_USE_CELLS) driver=$(ABC_DRIVER_CELL) load=$(ABC_LOAD_FF) \
                 tie=$(TIEHI_CELL) $(TIELO_CELL) yosys=$(shell yosys -V)

SYNTH_ENV = $(TOOL_ENV) \
            SYNTH_TOP='$(LEVEL)' \
            BUILD_DIR='$(BUILD_DIR)' \
            SYNTH_RTL='$(SYNTH_RTL)' \
            SYNTH_PARAMS='$(SYNTH_PARAMS)' \
            SYNTH_BLACKBOXES='$(SYNTH_BLACKBOXES)' \
            SYNTH_LIBS='$(SYNTH_LIBS)' \
            SYNTH_SEQ_LIB='$(SYNTH_SEQ_LIB)' \
            STAT_LIBS='$(STAT_LIBS)' \
            ABC_DELAY_PS='$(ABC_DELAY_PS)' \
            SYNTH_EXTRA_MAP='$(SYNTH_EXTRA_MAP)' \
            DONT_USE_CELLS='$(DONT_USE_CELLS)' \
            ABC_DRIVER_CELL='$(ABC_DRIVER_CELL)' \
            ABC_LOAD_FF='$(ABC_LOAD_FF)' \
            TIEHI_CELL='$(TIEHI_CELL)' \
            TIELO_CELL='$(TIELO_CELL)'

$(BUILD_DIR)/1_synth.md5: $(SYNTH_INPUTS) FORCE
	$(call write_stamp,$(SYNTH_INPUTS),$(SYNTH_SETTINGS))

$(BUILD_DIR)/1_synth.v: $(BUILD_DIR)/1_synth.md5
	@mkdir -p $(LOG_DIR) /tmp/cvo-flow
	@echo "yosys -c flow/synth.tcl: $(BUILD_NAME)"
	@$(SYNTH_ENV) yosys -q -l $(LOG_DIR)/1_synth.log -c flow/synth.tcl
	@grep -E ' cells$$|Chip area' $(REPORT_DIR)/synth_stat.txt

.PHONY: synth
synth: $(BUILD_DIR)/1_synth.v

# CHECKS
# The SLVT share is judged on the latest checkpoint of the level
VT_SHARE_FILE ?= $(lastword $(wildcard $(addprefix $(BUILD_DIR)/,1_synth.v 2_floorplan.odb 3_pdn.odb 4_place.odb 5_cts.odb 6_final.odb)))

.PHONY: vt_share
vt_share:
	@mkdir -p $(LOG_DIR)
	DESIGN_FILE='$(VT_SHARE_FILE)' SLVT_MAX_PERCENT=$(SLVT_MAX_PERCENT) \
	  $(OPENROAD) -log $(LOG_DIR)/vt_share.log scripts/vt_share.tcl

# Placed cells by kind, on the final database
.PHONY: cell_classes
cell_classes:
	@DESIGN_FILE='$(BUILD_DIR)/6_final.odb' $(OPENROAD) -no_splash scripts/cell_classes.tcl 2>&1 | sed -n '/^cell classes/,$$p'

# LINT
# Verilator needs a model of the clock-gate cell, so a small one is written
# into the build folder.
LINT_DIR   := build/lint

# The slice's latency assertion looks back twelve cycles on purpose, which
# Verilator reports as a cost (TICKCOUNT). The package also holds the top's
# parameters, which the slice alone leaves unused.
LINT_WAIVERS := -Wno-TICKCOUNT
LINT_FILES  = $(cvo_top_RTL) sim/$(SRAM_MASTER).sv $(LINT_DIR)/ICGx1_ASAP7_75t_R.sv

$(LINT_DIR)/ICGx1_ASAP7_75t_R.sv: Makefile
	@mkdir -p $(@D)
	@printf '%s\n' \
	  'module ICGx1_ASAP7_75t_R (' \
	  '  input  logic CLK,' \
	  '  input  logic ENA,' \
	  '  input  logic SE,' \
	  '  output logic GCLK' \
	  ');' \
	  '  logic enable_latch;' \
	  '  always_latch if (!CLK) enable_latch = ENA | SE;' \
	  '  assign GCLK = CLK & enable_latch;' \
	  'endmodule' > $@

.PHONY: lint
lint: $(LINT_DIR)/ICGx1_ASAP7_75t_R.sv
	@mkdir -p /tmp/cvo-flow
	verilator --lint-only -Wall $(LINT_WAIVERS) --top-module cvo_top $(LINT_FILES)
	verilator --lint-only -Wall $(LINT_WAIVERS) -Wno-UNUSEDPARAM --top-module cvo_slice $(LINT_FILES)
	$(TOOL_ENV) yosys -q -p '$(LINT_SLANG)'

LINT_SLANG = read_liberty -lib $(SRAM_LIB) $(lastword $(call asap7_libs,RVT,SS)); \
             read_slang --threads $(THREADS) --top cvo_top $(cvo_top_RTL)

# TEST CASES
.PHONY: cases
cases:
	$(PYTHON) model/gen_cases.py

.PHONY: clean
clean:
	rm -rf $(BUILD_DIR)

include flow/physical.mk
include scripts/rc_correlation.mk
include scripts/clock_stages.mk
include scripts/trunk_trial.mk
include scripts/handoff.mk

# PROJECT CHECKS
# Checks that signoff does not make: flat timing and clock of the whole
# block, scan shift, four-state reset and result latency.
include scripts/flat_timing.mk
include scripts/scan_shift.mk
include scripts/reset_sim.mk

# CONTINUOUS INTEGRATION
# Each signoff run gets its own folder, because a run empties its folder first.
# The RTL checks of both levels and the flow run side by side, at 4 threads
# each, and each job's output is printed whole when it ends.
SIGNOFF_CI := signoff run -j 4

.PHONY: ci ci_function ci_function_slice ci_function_top ci_flow
ci:
	$(MAKE) --no-print-directory -j 3 -O ci_function_slice ci_function_top ci_flow

ci_function: ci_function_slice ci_function_top

ci_function_slice:
	$(SIGNOFF_CI) signoff/cvo_slice.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_slice

ci_function_top:
	$(SIGNOFF_CI) signoff/cvo_top.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_top

ci_flow:
	$(PYTHON) model/gen_cases.py --check
	$(MAKE) place LEVEL=cvo_slice
	$(MAKE) check_floorplan
	$(MAKE) compliance LEVEL=cvo_slice
	$(MAKE) faults
	$(MAKE) vt_share LEVEL=cvo_slice
	$(SIGNOFF_CI) signoff/cvo_slice.toml --early build/cvo_slice/4_place.odb --out build/signoff/ci_slice_early
	$(MAKE) abstract LEVEL=cvo_slice ABSTRACT_SOURCE=4_place
	$(MAKE) synth LEVEL=cvo_top
	$(SIGNOFF_CI) signoff/cvo_top.toml --early build/cvo_top/1_synth.v --out build/signoff/ci_top_early

# SIGN-OFF
# Both levels to GDS, the slice's views from its routed database, then signoff
# of the slice and after it the top's, at 8 jobs each, beside the project's
# own checks, which run one after another at one or two threads each. The
# top's run waits for the slice's: its check levels looks, when the run
# starts, for a passing run of the slice on the slice's GDS, and in the
# eighth pass the two side by side failed it for want of one. Every step
# runs, and the target fails at the end if any of them failed.
SIGNOFF_JOBS_cvo_slice := 8
SIGNOFF_JOBS_cvo_top   := 8
# For example SIGNOFF_FLAGS=--record, which writes runs/signoff.csv
SIGNOFF_FLAGS ?=
OWN_CHECKS  := check_floorplan \
               compliance@cvo_slice compliance@cvo_top \
               vt_share@cvo_slice vt_share@cvo_top \
               scan_shift@cvo_slice scan_shift@cvo_top \
               four_state@cvo_slice four_state@cvo_top \
               latency flat_timing clock_skew

.PHONY: signoff signoff_build signoff_levels signoff_checks signoff_own_checks signoff@cvo_slice signoff@cvo_top
# The checks' sub-makes bring each level up to date first, so they take the
# build's abstract source. With the default, the first run rewrote the
# slice's views from its clock-tree database and began the top again.
signoff: signoff_build
	$(MAKE) --no-print-directory -k -j 2 -O signoff_levels signoff_own_checks

signoff_levels:
	@status=0; \
	$(MAKE) --no-print-directory signoff@cvo_slice || status=1; \
	$(MAKE) --no-print-directory signoff@cvo_top || status=1; \
	exit $$status

signoff@cvo_slice signoff@cvo_top:
	signoff run -j $(SIGNOFF_JOBS_$(lastword $(subst @, ,$@))) $(SIGNOFF_FLAGS) signoff/$(lastword $(subst @, ,$@)).toml \
	  --out build/signoff/$(lastword $(subst @, ,$@))

signoff_own_checks:
	$(MAKE) --no-print-directory -k signoff_checks CHECK_STAGE=6_final ABSTRACT_SOURCE=6_final

# Each level's thread count is pinned, so that the run repeats exactly (the
# slice's late stages are pinned at 4 in flow/physical.mk). The top runs
# alone but for the slice's checks, so it takes 12.
SIGNOFF_THREADS_cvo_slice := 8
SIGNOFF_THREADS_cvo_top   := 12
signoff_build:
	$(MAKE) gds LEVEL=cvo_slice THREADS=$(SIGNOFF_THREADS_cvo_slice)
	$(MAKE) abstract LEVEL=cvo_slice ABSTRACT_SOURCE=6_final THREADS=$(SIGNOFF_THREADS_cvo_slice)
	$(MAKE) gds LEVEL=cvo_top ABSTRACT_SOURCE=6_final THREADS=$(SIGNOFF_THREADS_cvo_top)

signoff_checks: $(OWN_CHECKS)

# CHECK@LEVEL runs a check at one level. The rules are written out, since make
# takes no pattern rule for a phony target and skipped these without a word.
define level_check
.PHONY: $(1)
$(1):
	$$(MAKE) --no-print-directory $(firstword $(subst @, ,$(1))) LEVEL=$(lastword $(subst @, ,$(1)))
endef
$(foreach check,$(filter %@cvo_slice %@cvo_top,$(OWN_CHECKS)),$(eval $(call level_check,$(check))))

# FAULTS OF THE PROJECT'S CHECKS
# Each project check is run once on a planted fault and must fail there.
.PHONY: check_faults
check_faults:
	$(MAKE) faults
	$(MAKE) scan_shift_fault LEVEL=cvo_slice
	$(MAKE) four_state_fault LEVEL=cvo_slice
	$(MAKE) four_state_fault LEVEL=cvo_top
	$(MAKE) latency_fault
	$(MAKE) flat_timing_faults

# PICTURES
# The layout pictures committed with the README and the run records.
include scripts/pictures.mk
