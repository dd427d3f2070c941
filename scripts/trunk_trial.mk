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
