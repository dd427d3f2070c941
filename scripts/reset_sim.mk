# RESET AND LATENCY SIMULATION
# Four-state simulations of the gate-level netlists in Icarus Verilog, which
# runs as one process. The routed netlists are the default, and
# RESET_SIM_STAGE=4_place picks the placed ones.
RESET_SIM_STAGE        ?= $(or $(CHECK_STAGE),6_final)
RESET_SIM_SLICE_NETLIST ?= build/cvo_slice$(if $(DOT_CHANNELS),_dot$(DOT_CHANNELS))/$(RESET_SIM_STAGE).v
RESET_SIM_TOP_NETLIST   ?= build/cvo_top/$(RESET_SIM_STAGE).v
RESET_SIM_DIR          ?= build/reset_sim
RESET_SIM_BENCH         = $(if $(filter cvo_top,$(LEVEL)),top,slice)

IVERILOG          := iverilog -g2012
VVP               := vvp -n
RESET_SIM_TIMEOUT := timeout 2h

# CELL MODELS
# The kit models RVT only, so the LVT and SLVT models are copies with the
# suffix changed. The models have no delay. A flop behind more clock buffers
# than the flop that drives it would take the new value at the same edge, so
# every flop and latch output in the copies gets 20 ps.
CELL_MODEL_DIR   := $(PLATFORM_DIR)/verilog/stdcell
CELL_MODEL_FILES := $(addprefix $(CELL_MODEL_DIR)/,asap7sc7p5t_AO_RVT_TT_201020.v \
                      asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v \
                      asap7sc7p5t_SIMPLE_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v empty.v)
RESET_SIM_CELLS  := build/reset_sim/asap7_cells.v

$(RESET_SIM_CELLS): $(CELL_MODEL_FILES) scripts/reset_sim.mk
	@mkdir -p $(@D)
	@for vt in R L SL; do \
	  sed -E -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" \
	         -e 's/^(\s*)buf \((QN?), (int_fwire_IQN?)\);/\1buf #0.02 (\2, \3);/' $(CELL_MODEL_FILES) || exit 1; \
	done > $@.new
	@test $$(grep -c 'buf #0.02' $@.new) -eq 69 || { echo "reset_sim: flop outputs not found in the cell models"; exit 1; }
	@mv -f $@.new $@

RESET_SIM_SOURCES = sim/$(SRAM_MASTER).sv $(RESET_SIM_CELLS)

# Compile one bench with its netlists
#   $(call reset_sim_build,NAME,BENCH MODULE,BENCH FILES,NETLISTS)
define reset_sim_build
	@for netlist in $(4); do \
	  test -f $$netlist || { echo "$(1): netlist $$netlist not found"; exit 1; }; \
	done
	@mkdir -p $(dir $(RESET_SIM_DIR)/$(1))
	@echo "iverilog $(2): $(strip $(4))"
	@$(IVERILOG) -I $(RESET_SIM_DIR) -s $(2) -o $(RESET_SIM_DIR)/$(1).vvp $(3) $(RESET_SIM_SOURCES) $(4) \
	  > $(RESET_SIM_DIR)/$(1).compile.log 2>&1 \
	  || { grep -v 'sorry: ifnone' $(RESET_SIM_DIR)/$(1).compile.log | tail -20; exit 1; }
endef

# Run it. It passes only on exit status 0 with its PASS line.
#   $(call reset_sim_pass,NAME,PLUSARGS)
define reset_sim_pass
	@$(RESET_SIM_TIMEOUT) $(VVP) $(RESET_SIM_DIR)/$(1).vvp $(2) > $(RESET_SIM_DIR)/$(1).log 2>&1; \
	  status=$$?; \
	  grep -E '^(four_state|latency):|^FATAL' $(RESET_SIM_DIR)/$(1).log | head -30; \
	  if [ $$status -ne 0 ] || ! grep -q ': PASS' $(RESET_SIM_DIR)/$(1).log; then \
	    echo "$(1): failed, exit status $$status, log $(RESET_SIM_DIR)/$(1).log"; exit 1; \
	  fi
endef

# FOUR-STATE RESET CHECK
# The slice alone, or with LEVEL=cvo_top the top and eight slices
FOUR_STATE_BENCH    = four_state_$(RESET_SIM_BENCH)_tb
FOUR_STATE_NETLISTS = $(if $(filter cvo_top,$(LEVEL)),$(RESET_SIM_TOP_NETLIST)) $(RESET_SIM_SLICE_NETLIST)

.PHONY: four_state
four_state: $(RESET_SIM_CELLS)
	$(call reset_sim_build,four_state_$(LEVEL),$(FOUR_STATE_BENCH),tb/$(FOUR_STATE_BENCH).sv,$(FOUR_STATE_NETLISTS))
	$(call reset_sim_pass,four_state_$(LEVEL))

# The fault cuts the reset terms of one control-output register of the
# level, and the check must then fail on that port. The top bench holds
# res_ready low, so res_valid keeps its unknown value.
FOUR_STATE_FAULT          = faults/four_state_reset_cut_$(LEVEL)
FOUR_STATE_FAULT_PORT     = $(if $(filter cvo_top,$(LEVEL)),res_valid,sum_error)
FOUR_STATE_FAULT_RESETS   = $(if $(filter cvo_top,$(LEVEL)),rst_core_n rst_fabric_n,rst_core_n)
FOUR_STATE_FAULT_INPUT    = $(if $(filter cvo_top,$(LEVEL)),$(RESET_SIM_TOP_NETLIST),$(RESET_SIM_SLICE_NETLIST))
FOUR_STATE_FAULT_NETLIST  = $(RESET_SIM_DIR)/$(FOUR_STATE_FAULT).v
FOUR_STATE_FAULT_NETLISTS = $(if $(filter cvo_top,$(LEVEL)),$(FOUR_STATE_FAULT_NETLIST) $(RESET_SIM_SLICE_NETLIST),\
                              $(FOUR_STATE_FAULT_NETLIST))

.PHONY: four_state_fault
four_state_fault: $(RESET_SIM_CELLS)
	@mkdir -p $(RESET_SIM_DIR)/faults
	@$(PYTHON) tests/faults/four_state_reset_cut.py $(FOUR_STATE_FAULT_INPUT) $(FOUR_STATE_FAULT_NETLIST) \
	  --port $(FOUR_STATE_FAULT_PORT) $(addprefix --reset ,$(FOUR_STATE_FAULT_RESETS)) \
	  --low test_mode --low scan_en $(addprefix --lib ,$(call asap7_libs,RVT,SS))
	$(call reset_sim_build,$(FOUR_STATE_FAULT),$(FOUR_STATE_BENCH),tb/$(FOUR_STATE_BENCH).sv,$(FOUR_STATE_FAULT_NETLISTS))
	@log=$(RESET_SIM_DIR)/$(FOUR_STATE_FAULT).log; \
	  $(RESET_SIM_TIMEOUT) $(VVP) $(RESET_SIM_DIR)/$(FOUR_STATE_FAULT).vvp > $$log 2>&1; \
	  status=$$?; \
	  line=$$(grep -m1 "^four_state: $(LEVEL) $(FOUR_STATE_FAULT_PORT) is [xz]" $$log); \
	  if [ $$status -ne 1 ] || [ -z "$$line" ]; then \
	    echo "fault four_state_reset_cut: four_state exited $$status without naming $(FOUR_STATE_FAULT_PORT), log $$log"; \
	    exit 1; \
	  fi; \
	  echo "fault four_state_reset_cut: four_state failed as expected: $$line"

# RESULT LATENCY
# Always the top with eight slices, on every frame-0 row of each case's
# stripes. The 8 x 8 frames are one stripe each. The wide case sends stripe 1
# of a 70 x 9 frame alone, whose right edge lies 12 columns into the stripe,
# because stripe 0 would take some 50,000 cycles at the gate level. The
# cases run side by side, one process each.
LATENCY_CASES  ?= tests/cases/latency.hex tests/cases/latency_wide.hex
LATENCY_LIMIT  ?= 18
LATENCY_PROBES  = $(RESET_SIM_DIR)/latency_probes.svh

.PHONY: latency
latency: $(RESET_SIM_CELLS)
	@mkdir -p $(RESET_SIM_DIR)
	@$(PYTHON) scripts/latency_probes.py $(RESET_SIM_TOP_NETLIST) $(RESET_SIM_SLICE_NETLIST) $(LATENCY_PROBES)
	$(call reset_sim_build,latency,latency_tb,tb/cvo_tb_pkg.sv tb/latency_tb.sv,\
	  $(RESET_SIM_TOP_NETLIST) $(RESET_SIM_SLICE_NETLIST))
	@for case in $(LATENCY_CASES); do \
	  log=$(RESET_SIM_DIR)/latency_$$(basename $$case .hex).log; \
	  rm -f $$log.status; \
	  ( $(RESET_SIM_TIMEOUT) $(VVP) $(RESET_SIM_DIR)/latency.vvp +case=$$case +limit=$(LATENCY_LIMIT) > $$log 2>&1; \
	    echo $$? > $$log.status ) & \
	done; \
	wait; \
	failed=0; \
	for case in $(LATENCY_CASES); do \
	  log=$(RESET_SIM_DIR)/latency_$$(basename $$case .hex).log; \
	  status=$$(cat $$log.status 2>/dev/null || echo none); \
	  grep -E '^latency:|^FATAL' $$log | head -30; \
	  if [ "$$status" != 0 ] || ! grep -q '^latency: PASS' $$log; then \
	    echo "latency: $$case failed, exit status $$status, log $$log"; failed=1; \
	  fi; \
	done; \
	exit $$failed

# The first case, with the limit one cycle below the figure it measured,
# must fail on that limit.
LATENCY_FAULT_CASE = $(firstword $(LATENCY_CASES))
LATENCY_FAULT_FROM = $(RESET_SIM_DIR)/latency_$(basename $(notdir $(LATENCY_FAULT_CASE))).log

.PHONY: latency_fault
latency_fault: latency
	@mkdir -p $(RESET_SIM_DIR)/faults
	@figure=$$(sed -n 's/^latency: PASS .* largest \([0-9]*\) cycles .*/\1/p' $(LATENCY_FAULT_FROM) 2>/dev/null); \
	  if [ -z "$$figure" ] || [ ! -f $(RESET_SIM_DIR)/latency.vvp ]; then \
	    echo "fault latency_limit: no figure from the latency run in $(LATENCY_FAULT_FROM)"; exit 1; \
	  fi; \
	  limit=$$((figure - 1)); \
	  log=$(RESET_SIM_DIR)/faults/latency_limit.log; \
	  $(RESET_SIM_TIMEOUT) $(VVP) $(RESET_SIM_DIR)/latency.vvp +case=$(LATENCY_FAULT_CASE) +limit=$$limit > $$log 2>&1; \
	  status=$$?; \
	  line=$$(grep -m1 "cycles after the pixel's last SRAM read" $$log); \
	  if [ $$status -ne 1 ] || [ -z "$$line" ]; then \
	    echo "fault latency_limit: latency exited $$status with limit $$limit, expected a failure on the limit"; exit 1; \
	  fi; \
	  echo "fault latency_limit: latency failed as expected with limit $$limit: $$line"
