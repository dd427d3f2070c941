# TRUNK BRANCH TRIAL
# make trunk_trial LEVEL=cvo_top rebuilds the top's clk_core trunk with one
# buffer for each wire branch (scripts/trunk_trial.tcl) on the placed database
# in TRUNK_TRIAL_FROM, and reports the trunk's arrivals before and after.
# make trunk_trial_cts then runs the flow's clock-tree stage on the result.
# Both write to TRUNK_TRIAL_DIR only; the trial is not part of the flow.
TRUNK_TRIAL_FROM ?= $(BUILD_DIR)
TRUNK_TRIAL_DIR  ?= build/trunk_trial
TRUNK_COLUMN_BUFFER ?= $(TRUNK_BUFFER)

.PHONY: trunk_trial trunk_trial_cts
trunk_trial:
	@test "$(LEVEL)" = cvo_top || { echo "trunk_trial: LEVEL=cvo_top only"; exit 1; }
	@mkdir -p $(TRUNK_TRIAL_DIR)/logs
	$(PHYSICAL_ENV) BUILD_DIR='$(TRUNK_TRIAL_DIR)' TRUNK_TRIAL_FROM='$(TRUNK_TRIAL_FROM)' TRUNK_COLUMN_BUFFER='$(TRUNK_COLUMN_BUFFER)' \
	  $(OPENROAD) scripts/trunk_trial.tcl > $(TRUNK_TRIAL_DIR)/logs/4_place_trial.log 2>&1 \
	  || { tail -30 $(TRUNK_TRIAL_DIR)/logs/4_place_trial.log; exit 1; }
	@grep -q "^trunk trial: done" $(TRUNK_TRIAL_DIR)/logs/4_place_trial.log
	@cat $(TRUNK_TRIAL_DIR)/reports/trunk_trial.txt | tail -1

trunk_trial_cts:
	@test "$(LEVEL)" = cvo_top || { echo "trunk_trial_cts: LEVEL=cvo_top only"; exit 1; }
	$(PHYSICAL_ENV) BUILD_DIR='$(TRUNK_TRIAL_DIR)' \
	  $(OPENROAD) flow/cts.tcl > $(TRUNK_TRIAL_DIR)/logs/5_cts.log 2>&1 \
	  || { tail -30 $(TRUNK_TRIAL_DIR)/logs/5_cts.log; exit 1; }
	@cat $(TRUNK_TRIAL_DIR)/reports/cts_summary.txt

# The trial's clock nets in the central channel after the clock-tree stage
.PHONY: trunk_trial_picture
trunk_trial_picture:
	$(call layout_picture,$(TRUNK_TRIAL_DIR)/5_cts.odb,$(RUN_IMAGES)/trunk_trial_cts_channel.png,1600,clock,$(TOP_CHANNEL))

# WIDE WIRE EXTRACTION
# What sign-off's extraction credits a trunk wire drawn wider than the minimum
WIDE_WIRE_DIR ?= build/wide_wire_rc

.PHONY: wide_wire_rc
wide_wire_rc:
	@mkdir -p $(WIDE_WIRE_DIR)
	WIDE_WIRE_DIR='$(WIDE_WIRE_DIR)' TECH_LEF='$(TECH_LEF)' CELL_LEFS='$(CELL_LEFS)' RCX_RULES='$(RCX_RULES)' \
	  openroad -no_init -exit -threads 2 scripts/wide_wire_rc.tcl > $(WIDE_WIRE_DIR)/session.log 2>&1 \
	  || { tail -20 $(WIDE_WIRE_DIR)/session.log; exit 1; }
	$(PYTHON) scripts/wide_wire_rc.py $(WIDE_WIRE_DIR)/wide_wire.spef | tee $(WIDE_WIRE_DIR)/wide_wire_rc.txt

# TRUNK SPACING
# What sign-off's extraction gives a minimum-width trunk wire with neighbours
# at one, two and three times the minimum spacing (drawn by
# scripts/wide_wire_rc.tcl), and how much of the routed top trunk's
# capacitance is coupling.
TRUNK_SPACING_DIR  ?= build/trunk_spacing
TRUNK_COUPLING_DIR ?= build/trunk_coupling

.PHONY: trunk_spacing_rc trunk_coupling
trunk_spacing_rc: wide_wire_rc
	@mkdir -p $(TRUNK_SPACING_DIR)
	$(PYTHON) scripts/trunk_spacing_rc.py $(WIDE_WIRE_DIR)/wide_wire.spef $(WIDE_WIRE_DIR)/groups.txt \
	  | tee $(TRUNK_SPACING_DIR)/spacing_rc.txt
	$(PYTHON) scripts/rcx_fringe.py $(RCX_RULES) > $(TRUNK_SPACING_DIR)/rcx_fringe.txt

# The routed top's trunk nets, then flat clock arrival with their coupling
# scaled to two and three times the spacing, with and without the rise of
# fringe to ground on each side that loses its neighbour (0.0157 and 0.0213
# fF/um, M6 between populated M5 and M7 in rcx_fringe.txt). Each clock_skew
# run fails while the insertion misses its limit, so only a missing summary
# stops this target.
TRUNK_COUPLING_CASES := 2x:2: 3x:3: 2x_fringe:2:0.0157 3x_fringe:3:0.0213
trunk_coupling: trunk_spacing_rc
	@mkdir -p $(TRUNK_COUPLING_DIR)
	TRUNK_DB=build/cvo_top/6_final.odb TRUNK_LAYOUT_REPORT=$(TRUNK_COUPLING_DIR)/trunk_layout.txt \
	  openroad -python -no_init -exit -threads 2 scripts/trunk_layout.py > $(TRUNK_COUPLING_DIR)/trunk_layout.log 2>&1 \
	  || { tail -20 $(TRUNK_COUPLING_DIR)/trunk_layout.log; exit 1; }
	$(PYTHON) scripts/trunk_parasitics.py build/cvo_top/6_final.spef | tee $(TRUNK_COUPLING_DIR)/trunk_parasitics.txt
	@for case in $(TRUNK_COUPLING_CASES); do \
	  name=$${case%%:*}; rest=$${case#*:}; multiple=$${rest%%:*}; rise=$${rest#*:}; \
	  $(PYTHON) scripts/trunk_coupling_scale.py build/cvo_top/6_final.spef $(TRUNK_COUPLING_DIR)/trunk_$$name.spef \
	    $(TRUNK_SPACING_DIR)/spacing_rc.txt $(TRUNK_COUPLING_DIR)/trunk_layout.txt $$multiple $$rise \
	    > $(TRUNK_COUPLING_DIR)/trunk_$$name.txt || exit 1; \
	  $(MAKE) --no-print-directory clock_skew FLAT_TOP_SPEF=$(TRUNK_COUPLING_DIR)/trunk_$$name.spef \
	    FLAT_DIR=$(TRUNK_COUPLING_DIR)/$$name > $(TRUNK_COUPLING_DIR)/$$name.log 2>&1; \
	  grep -q "clk_core insertion" $(TRUNK_COUPLING_DIR)/$$name/clock_skew/summary.txt || { tail -20 $(TRUNK_COUPLING_DIR)/$$name.log; exit 1; }; \
	  echo "trunk coupling $$name:"; grep -E "insertion|skew," $(TRUNK_COUPLING_DIR)/$$name/clock_skew/summary.txt; \
	done

# CLOCK ARRIVAL ON A ROUTED TOP
# make routed_clock_skew ROUTED_DB=path/6_2_route.odb extracts a routed top
# database of any stage and runs make clock_skew on it with the slice's final
# files, so that trials can be judged before their ECO and final stages.
ROUTED_DB  ?= build/cvo_top/6_2_route.odb
ROUTED_DIR ?= build/routed_clock_skew

.PHONY: routed_clock_skew
routed_clock_skew:
	@mkdir -p $(ROUTED_DIR)
	ROUTED_DB='$(ROUTED_DB)' ROUTED_OUT='$(ROUTED_DIR)/top' RCX_RULES='$(RCX_RULES)' \
	  openroad -no_init -exit -threads 2 scripts/routed_extract.tcl > $(ROUTED_DIR)/extract.log 2>&1 \
	  || { tail -20 $(ROUTED_DIR)/extract.log; exit 1; }
	-$(MAKE) --no-print-directory clock_skew FLAT_TOP_NETLIST=$(ROUTED_DIR)/top.v \
	  FLAT_TOP_SPEF=$(ROUTED_DIR)/top.spef FLAT_DIR=$(ROUTED_DIR)
	@grep -q "clk_core insertion" $(ROUTED_DIR)/clock_skew/summary.txt
