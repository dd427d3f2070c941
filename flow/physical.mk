# PHYSICAL STAGES
# The top reads the abstract and timing views of the slice built with the same
# DOT_CHANNELS.
SLICE_BUILD_DIR := build/cvo_slice$(if $(DOT_CHANNELS),_dot$(DOT_CHANNELS))
LIMITS_FILE      = signoff/$(LEVEL).limits.toml

# FLOORPLAN
# The slice is sized for 52% on the routed slice (cells, taps and macros over
# the core). Cell area grows from the scan netlist by the tree, hold buffers
# and repair. The keep-out is in um, the x value on the SRAMs' pin edge.
SLICE_UTILIZATION     := 52
UTILIZATION_TOLERANCE := 5
CELL_AREA_GROWTH      := 1.2
MACRO_HALO_X          := 3.0
MACRO_HALO_Y          := 1.08
TAP_CELL              := TAPCELL_ASAP7_75t_R
SCAN_SWAP_TCL         := flow/scan_swap.tcl
MIN_ROUTING_LAYER     := M2
MAX_ROUTING_LAYER      = $(if $(filter cvo_top,$(LEVEL)),M7,M6)

# POWER GRID
# The top's M7 lines, which feed the slices' M6 pins from the M8 straps, pair
# up every this many reserved-track periods.
TOP_M7_PERIODS := 16

# PLACEMENT
# The top's trial clock trunk uses SLVT repeaters, which gave the shortest
# insertion at this spacing. The top's cells fill a twentieth of its
# channels, but packed at the slice's density they formed one block where
# the west strip meets the central channel, and detailed routing left most of
# its violations there. The top spreads them and places for routability.
PLACE_DENSITY      = $(if $(filter cvo_top,$(LEVEL)),0.35,0.60)
TRUNK_BUFFER      := BUFx12f_ASAP7_75t_SL
TRUNK_REPEATER_UM := 130
SUPPLY_VOLTAGE    := 0.7
SDC_FILE           = constraints/$(LEVEL).func.sdc
IMAGE_WIDTH        = $(if $(filter cvo_top,$(LEVEL)),3400,1600)

# CLOCK TREE
# SLVT clock buffers keep the slice's share of the insertion budget. Hold is
# repaired with the margin that flat timing loses against the slice alone.
# The top lost 21 ps of hold from global route to the routed database in the
# fifth pass, on estimates without the wire capacitance that they now carry,
# so it repairs with twice the slice's margin.
CLOCK_ROOT_BUFFER := BUFx16f_ASAP7_75t_SL
CLOCK_BUFFERS     := BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
CLOCK_DELAY_BUFFER := BUFx2_ASAP7_75t_SL
SRAM_CLOCK_BUFFER  := BUFx12f_ASAP7_75t_SL
# Leaf cells within a load each, and the slice's branch buffers within a load
# each (flow/clock_leaves.tcl, flow/slice_clock_tree.tcl). The top copies its
# clock gates to leaves too. BUFx8_SL at a leaf's load is within a picosecond
# of ICGx4_SL in the SS Liberty.
CLOCK_LEAF_GATE     := ICGx4_ASAP7_75t_SL
CLOCK_LEAF_BUFFER   := BUFx8_ASAP7_75t_SL
CLOCK_BRANCH_BUFFER := BUFx16f_ASAP7_75t_SL
CLOCK_LEAF_CAP_FF   := 12
CLOCK_BRANCH_CAP_FF := 40
SETUP_MARGIN_PS   := 10
HOLD_MARGIN_PS     = $(if $(filter cvo_top,$(LEVEL)),20,10)
# The top's inputs get their hold delay from flow/port_hold.tcl: RVT buffers
# of about 14 ps at FF and 30 ps at SS each, to the hold margin plus a guard
# for the strip's later clock on global-route wires, and never below 50 ps of
# setup slack beyond the setup margin. scan_in[16] lost 77 ps or more of hold
# from the tree stage to global route, so the guard is 100 ps.
PORT_HOLD_CELL             := BUFx2_ASAP7_75t_R
PORT_HOLD_GUARD_PS         := 100
PORT_HOLD_SETUP_RESERVE_PS := 50
PORT_HOLD_STAGE_FAST_PS    := 14
PORT_HOLD_STAGE_SLOW_PS    := 30
# Top clock gates of at most this many registers share one group root for
# each position (flow/top_clock_nets.tcl).
TOP_SHARED_GATE_REGISTERS  := 20
# Port groups are delayed to within this of the port registers' mean
# (flow/top_clock_balance.tcl).
TOP_PORT_GROUP_GUARD_PS    := 15
PORT_HOLD_SETTINGS = port_hold=$(PORT_HOLD_CELL),$(PORT_HOLD_GUARD_PS),$(PORT_HOLD_SETUP_RESERVE_PS),$(PORT_HOLD_STAGE_FAST_PS),$(PORT_HOLD_STAGE_SLOW_PS)

# ROUTING
# Repair at global route keeps slew and capacitance this many percent under
# their limits, for the routed wires' excess over the estimate.
SLEW_MARGIN_PCT := 20
# M2 carries most cell pins, so it keeps more of its capacity free. The top's
# channels are narrow and full, so its global route keeps less in reserve and
# may end with overflow for detailed routing to settle.
ROUTE_ADJUSTMENT    = $(if $(filter cvo_top,$(LEVEL)),0.10,0.25)
ROUTE_ADJUSTMENT_M2 = $(if $(filter cvo_top,$(LEVEL)),0.25,0.40)
ROUTE_ALLOW_CONGESTION      = $(if $(filter cvo_top,$(LEVEL)),1,0)
ROUTE_CONGESTION_ITERATIONS = $(if $(filter cvo_top,$(LEVEL)),10,50)
# The first four detailed-route passes cover the whole core, 11 to 18
# minutes each on the slice at 7 threads. The later ones take a minute or
# two, and the sixth still left 25 violations, so the slice takes ten
# passes. The top's first two passes took 13 and 14 minutes at 8 threads
# and left 5,080 violations, so it takes five.
DROUTE_END_ITER = $(if $(filter cvo_top,$(LEVEL)),4,9)
# The route fix's passes. Its later passes work only where markers remain,
# at two or three minutes each on the top; five passes left the top's
# crowded window at 216 markers.
ROUTE_FIX_END_ITER = $(if $(filter cvo_top,$(LEVEL)),40,9)
FILL_CELLS          := $(foreach vt,R L SL,$(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10,$(cell)_ASAP7_75t_$(vt)))

# FINAL
RCX_RULES    := $(PLATFORM_DIR)/rcx_patterns.rules
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS     := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# ABSTRACT
# The top starts from the slice's views after its clock tree.
ABSTRACT_SOURCE := 5_cts
VIEW_CORNERS    := slow typical fast

PHYSICAL_ENV = LEVEL='$(LEVEL)' \
               BUILD_DIR='$(BUILD_DIR)' \
               SLICE_DIR='$(SLICE_BUILD_DIR)' \
               PLATFORM_DIR='$(PLATFORM_DIR)' \
               TECH_LEF='$(TECH_LEF)' \
               CELL_LEFS='$(CELL_LEFS)' \
               SRAM_MASTER='$(SRAM_MASTER)' \
               SRAM_LEF='$(SRAM_LEF)' \
               SRAM_LIB='$(SRAM_LIB)' \
               SET_RC_TCL='$(SET_RC_TCL)' \
               SLOW_LIBS='$(SLOW_LIBS)' \
               TYPICAL_LIBS='$(TYPICAL_LIBS)' \
               FAST_LIBS='$(FAST_LIBS)' \
               DONT_USE_CELLS='$(DONT_USE_CELLS)' \
               SCAN_SWAP_TCL='$(SCAN_SWAP_TCL)' \
               SCAN_PLAIN_FLOP='$(SCAN_PLAIN_FLOP)' \
               SCAN_FLOP='$(SCAN_FLOP)' \
               SCAN_ENABLE='$(SCAN_ENABLE)' \
               SLICE_UTILIZATION='$(SLICE_UTILIZATION)' \
               UTILIZATION_TOLERANCE='$(UTILIZATION_TOLERANCE)' \
               CELL_AREA_GROWTH='$(CELL_AREA_GROWTH)' \
               MACRO_HALO_X='$(MACRO_HALO_X)' \
               MACRO_HALO_Y='$(MACRO_HALO_Y)' \
               TAP_CELL='$(TAP_CELL)' \
               MIN_ROUTING_LAYER='$(MIN_ROUTING_LAYER)' \
               MAX_ROUTING_LAYER='$(MAX_ROUTING_LAYER)' \
               PLACE_DENSITY='$(PLACE_DENSITY)' \
               TIEHI_CELL='$(TIEHI_CELL)' \
               TIELO_CELL='$(TIELO_CELL)' \
               TRUNK_BUFFER='$(TRUNK_BUFFER)' \
               TRUNK_REPEATER_UM='$(TRUNK_REPEATER_UM)' \
               SUPPLY_VOLTAGE='$(SUPPLY_VOLTAGE)' \
               TOP_M7_PERIODS='$(TOP_M7_PERIODS)' \
               SDC_FILE='$(SDC_FILE)' \
               LIMITS_FILE='$(LIMITS_FILE)' \
               IMAGE_WIDTH='$(IMAGE_WIDTH)' \
               CLOCK_ROOT_BUFFER='$(CLOCK_ROOT_BUFFER)' \
               CLOCK_BUFFERS='$(CLOCK_BUFFERS)' \
               CLOCK_DELAY_BUFFER='$(CLOCK_DELAY_BUFFER)' \
               SRAM_CLOCK_BUFFER='$(SRAM_CLOCK_BUFFER)' \
               CLOCK_LEAF_GATE='$(CLOCK_LEAF_GATE)' \
               CLOCK_LEAF_BUFFER='$(CLOCK_LEAF_BUFFER)' \
               CLOCK_BRANCH_BUFFER='$(CLOCK_BRANCH_BUFFER)' \
               CLOCK_LEAF_CAP_FF='$(CLOCK_LEAF_CAP_FF)' \
               CLOCK_BRANCH_CAP_FF='$(CLOCK_BRANCH_CAP_FF)' \
               SETUP_MARGIN_PS='$(SETUP_MARGIN_PS)' \
               HOLD_MARGIN_PS='$(HOLD_MARGIN_PS)' \
               TOP_SHARED_GATE_REGISTERS='$(TOP_SHARED_GATE_REGISTERS)' \
               TOP_PORT_GROUP_GUARD_PS='$(TOP_PORT_GROUP_GUARD_PS)' \
               PORT_HOLD_CELL='$(PORT_HOLD_CELL)' \
               PORT_HOLD_GUARD_PS='$(PORT_HOLD_GUARD_PS)' \
               PORT_HOLD_SETUP_RESERVE_PS='$(PORT_HOLD_SETUP_RESERVE_PS)' \
               PORT_HOLD_STAGE_FAST_PS='$(PORT_HOLD_STAGE_FAST_PS)' \
               PORT_HOLD_STAGE_SLOW_PS='$(PORT_HOLD_STAGE_SLOW_PS)' \
               ROUTE_ADJUSTMENT='$(ROUTE_ADJUSTMENT)' \
               ROUTE_ADJUSTMENT_M2='$(ROUTE_ADJUSTMENT_M2)' \
               ROUTE_ALLOW_CONGESTION='$(ROUTE_ALLOW_CONGESTION)' \
               ROUTE_CONGESTION_ITERATIONS='$(ROUTE_CONGESTION_ITERATIONS)' \
               DROUTE_END_ITER='$(DROUTE_END_ITER)' \
               ROUTE_FIX_END_ITER='$(ROUTE_FIX_END_ITER)' \
               SLEW_MARGIN_PCT='$(SLEW_MARGIN_PCT)' \
               FILL_CELLS='$(FILL_CELLS)' \
               RCX_RULES='$(RCX_RULES)' \
               ECO_SETUP_MARGIN_PS='$(ECO_SETUP_MARGIN_PS)' \
               ECO_SLICE_INPUT_MARGIN_PS='$(ECO_SLICE_INPUT_MARGIN_PS)' \
               ECO_PORT_SKEW_GUARD_PS='$(ECO_PORT_SKEW_GUARD_PS)' \
               ECO_WINDOW_GUARD_PS='$(ECO_WINDOW_GUARD_PS)' \
               ABSTRACT_SOURCE='$(ABSTRACT_SOURCE)'

# The slice's route fix, ECO, final stage and views run at 4 threads whatever
# THREADS says: its signed-off database of the sixth pass was made so, and its
# ECO gives another database at 8 threads. Each count is fixed, so a run
# repeats exactly.
LATE_THREADS  = $(if $(filter cvo_slice,$(LEVEL)),4,$(THREADS))
LATE_OPENROAD = openroad -no_init -exit -threads $(LATE_THREADS)

# A failed stage shows the end of its log.
define run_stage
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	@echo "openroad $(1): $(BUILD_NAME)"
	@$(PHYSICAL_ENV) $(3) $(or $(4),$(OPENROAD)) $(2) > $(LOG_DIR)/$(1).log 2>&1 \
	  || { tail -30 $(LOG_DIR)/$(1).log; exit 1; }
endef

# SLICE VIEWS FOR THE TOP
ifeq ($(LEVEL),cvo_top)
SLICE_VIEWS := $(SLICE_BUILD_DIR)/cvo_slice.lef $(SLICE_BUILD_DIR)/cvo_slice_slow.lib $(SLICE_BUILD_DIR)/clock_window.txt

# One grouped target, so the slice is brought up to date once a run.
# SLICE_VIEWS_AS_BUILT=1 takes the views as they stand, so that the top can
# run while the slice is rebuilt beside it.
ifeq ($(SLICE_VIEWS_AS_BUILT),)
$(SLICE_VIEWS) &: FORCE
	$(MAKE) abstract LEVEL=cvo_slice DOT_CHANNELS=$(DOT_CHANNELS)
endif
endif

# FLOORPLAN
FLOORPLAN_INPUTS = $(BUILD_DIR)/1_synth.v flow/floorplan.tcl flow/rules.tcl \
                   $(wildcard $(SCAN_SWAP_TCL)) $(filter %.lef,$(SLICE_VIEWS))
FLOORPLAN_SETTINGS = util=$(SLICE_UTILIZATION) growth=$(CELL_AREA_GROWTH) \
                     halo=$(MACRO_HALO_X),$(MACRO_HALO_Y) tap=$(TAP_CELL) \
                     layers=$(MIN_ROUTING_LAYER)-$(MAX_ROUTING_LAYER) \
                     scan=$(SCAN_PLAIN_FLOP),$(SCAN_FLOP),$(SCAN_ENABLE) openroad=$(shell openroad -version)

$(BUILD_DIR)/2_floorplan.md5: $(FLOORPLAN_INPUTS) FORCE
	$(call write_stamp,$(FLOORPLAN_INPUTS),$(FLOORPLAN_SETTINGS))

$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/2_floorplan.md5
	$(call run_stage,2_floorplan,flow/floorplan.tcl)
	@cat $(REPORT_DIR)/floorplan_size.txt

.PHONY: floorplan
floorplan: $(BUILD_DIR)/2_floorplan.odb

# POWER GRID
PDN_INPUTS = $(BUILD_DIR)/2_floorplan.odb flow/pdn.tcl flow/rules.tcl

$(BUILD_DIR)/3_pdn.md5: $(PDN_INPUTS) FORCE
	$(call write_stamp,$(PDN_INPUTS),supply=$(SUPPLY_VOLTAGE)$(if $(filter cvo_top,$(LEVEL)), m7_periods=$(TOP_M7_PERIODS)))

$(BUILD_DIR)/3_pdn.odb: $(BUILD_DIR)/3_pdn.md5
	$(call run_stage,3_pdn,flow/pdn.tcl)

.PHONY: pdn
pdn: $(BUILD_DIR)/3_pdn.odb

# PLACEMENT
PLACE_INPUTS = $(BUILD_DIR)/3_pdn.odb flow/place.tcl flow/rules.tcl $(SET_RC_TCL) flow/scan_stitch.tcl flow/power_drop.tcl $(SDC_FILE) \
               $(filter %.lib,$(SLICE_VIEWS))
PLACE_SETTINGS = density=$(PLACE_DENSITY) tie=$(TIEHI_CELL),$(TIELO_CELL) trunk=$(TRUNK_BUFFER),$(TRUNK_REPEATER_UM) dont_use=$(DONT_USE_CELLS) supply=$(SUPPLY_VOLTAGE)

$(BUILD_DIR)/4_place.md5: $(PLACE_INPUTS) FORCE
	$(call write_stamp,$(PLACE_INPUTS),$(PLACE_SETTINGS))

$(BUILD_DIR)/4_place.odb: $(BUILD_DIR)/4_place.md5
	$(call run_stage,4_place,flow/place.tcl)
	$(call run_stage,4_place_picture,scripts/picture_units.tcl,\
	  DESIGN_FILE=$@ IMAGE_FILE=$(REPORT_DIR)/4_place.png)
	@cat $(REPORT_DIR)/place_summary.txt

.PHONY: place
place: $(BUILD_DIR)/4_place.odb

# CLOCK TREE
CTS_INPUTS = $(BUILD_DIR)/4_place.odb flow/cts.tcl flow/corners.tcl flow/modes.tcl flow/rules.tcl $(SET_RC_TCL) $(SDC_FILE) \
             flow/clock_leaves.tcl $(if $(filter cvo_top,$(LEVEL)),flow/top_clock_nets.tcl flow/top_clock_leaves.tcl flow/top_clock_balance.tcl flow/top_clock_window.tcl flow/clock_tree.tcl flow/port_hold.tcl flow/chains.tcl,flow/slice_clock_tree.tcl) \
             $(filter %.lib %.txt,$(SLICE_VIEWS))
CTS_SETTINGS = root=$(CLOCK_ROOT_BUFFER) buffers=$(CLOCK_BUFFERS) delay=$(CLOCK_DELAY_BUFFER) sram=$(SRAM_CLOCK_BUFFER) margins=$(SETUP_MARGIN_PS),$(HOLD_MARGIN_PS) dont_use=$(DONT_USE_CELLS) \
               leaf=$(CLOCK_LEAF_GATE),$(CLOCK_LEAF_BUFFER),$(CLOCK_LEAF_CAP_FF) branch=$(CLOCK_BRANCH_BUFFER),$(CLOCK_BRANCH_CAP_FF)$(if $(filter cvo_top,$(LEVEL)), $(PORT_HOLD_SETTINGS) shared_gate=$(TOP_SHARED_GATE_REGISTERS) port_group_guard=$(TOP_PORT_GROUP_GUARD_PS))

$(BUILD_DIR)/5_cts.md5: $(CTS_INPUTS) FORCE
	$(call write_stamp,$(CTS_INPUTS),$(CTS_SETTINGS))

$(BUILD_DIR)/5_cts.odb: $(BUILD_DIR)/5_cts.md5
	$(call run_stage,5_cts,flow/cts.tcl)

.PHONY: cts
cts: $(BUILD_DIR)/5_cts.odb

# ROUTING
# Global route with timing repair, then antennas, fill and detailed route.
GROUTE_INPUTS = $(BUILD_DIR)/5_cts.odb flow/groute.tcl flow/corners.tcl flow/modes.tcl flow/rules.tcl $(SET_RC_TCL) $(SDC_FILE) \
                $(filter %.lib,$(SLICE_VIEWS))$(if $(filter cvo_top,$(LEVEL)), flow/hold_chains.tcl flow/chains.tcl)
GROUTE_SETTINGS = slew_margin=$(SLEW_MARGIN_PCT) adjust=$(ROUTE_ADJUSTMENT),$(ROUTE_ADJUSTMENT_M2) congestion=$(ROUTE_ALLOW_CONGESTION),$(ROUTE_CONGESTION_ITERATIONS) margins=$(SETUP_MARGIN_PS),$(HOLD_MARGIN_PS) dont_use=$(DONT_USE_CELLS)$(if $(filter cvo_top,$(LEVEL)), $(PORT_HOLD_SETTINGS))

$(BUILD_DIR)/6_1_groute.md5: $(GROUTE_INPUTS) FORCE
	$(call write_stamp,$(GROUTE_INPUTS),$(GROUTE_SETTINGS))

$(BUILD_DIR)/6_1_groute.odb: $(BUILD_DIR)/6_1_groute.md5
	$(call run_stage,6_1_groute,flow/groute.tcl)

ROUTE_INPUTS = $(BUILD_DIR)/6_1_groute.odb flow/route.tcl flow/rules.tcl

$(BUILD_DIR)/6_2_route.md5: $(ROUTE_INPUTS) FORCE
	$(call write_stamp,$(ROUTE_INPUTS),fill=$(FILL_CELLS) layers=$(MIN_ROUTING_LAYER)-$(MAX_ROUTING_LAYER) iterations=$(DROUTE_END_ITER))

$(BUILD_DIR)/6_2_route.odb: $(BUILD_DIR)/6_2_route.md5
	$(call run_stage,6_2_route,flow/route.tcl)

# ROUTE FIX
# The nets in the router's last violations are routed again.
ROUTE_FIX_INPUTS = $(BUILD_DIR)/6_2_route.odb flow/route_fix.tcl

$(BUILD_DIR)/6_2_fix.md5: $(ROUTE_FIX_INPUTS) FORCE
	$(call write_stamp,$(ROUTE_FIX_INPUTS),layers=$(MIN_ROUTING_LAYER)-$(MAX_ROUTING_LAYER) iterations=$(ROUTE_FIX_END_ITER))

# A router stage in up to five attempts, each adding the net of the pin that
# stopped the last: $(call access_attempts,STAGE,SCRIPT,ACCESS_FILE,LABEL,ENV)
define access_attempts
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	@rm -f $(REPORT_DIR)/$(3)
	@echo "openroad $(1): $(BUILD_NAME)"
	@for attempt in 1 2 3 4 5; do \
	  log=$(LOG_DIR)/$(1).log; \
	  $(PHYSICAL_ENV) $(5) $(LATE_OPENROAD) flow/$(2) > $$log 2>&1 && exit 0; \
	  cp $$log $(LOG_DIR)/$(1)_attempt$$attempt.log; \
	  pin=$$(sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $$log | head -1); \
	  if [ -z "$$pin" ]; then tail -30 $$log; exit 1; fi; \
	  echo "$(4): $$pin has no access point, its net is routed again"; \
	  echo "$$pin" >> $(REPORT_DIR)/$(3); \
	done; \
	echo "$(4): five attempts stopped on pins without access points"; exit 1
endef

$(BUILD_DIR)/6_2_fix.odb: $(BUILD_DIR)/6_2_fix.md5
	$(call access_attempts,6_2_fix,route_fix.tcl,route_fix_access.txt,route fix)

# TRUNK STUBS (top)
# A trunk piece below the trunk layers longer than the allowed stub is blocked
# on its track and the free tracks beside it, and the trunk net routed again
# without the trunk rule (flow/trunk_fix.tcl), one round a session, since the
# router reads blockages only when it first starts in a session. The rounds
# after the one that finds no stub, or after the last, do nothing. The slice's
# ECO reads the route fix's database.
TRUNK_FIX_INPUTS = $(BUILD_DIR)/6_2_fix.odb flow/trunk_fix.tcl flow/wire_shapes.tcl flow/rules.tcl

$(BUILD_DIR)/6_2_trunk.md5: $(TRUNK_FIX_INPUTS) FORCE
	$(call write_stamp,$(TRUNK_FIX_INPUTS),layers=$(MIN_ROUTING_LAYER)-$(MAX_ROUTING_LAYER) iterations=$(ROUTE_FIX_END_ITER))

TRUNK_FIX_FILES = trunk_fix_done.txt trunk_fix_blockages.txt trunk_fix_rounds.txt trunk_fix_nets.txt

$(BUILD_DIR)/6_2_trunk.odb: $(BUILD_DIR)/6_2_trunk.md5
	@mkdir -p $(REPORT_DIR)
	@rm -f $(addprefix $(REPORT_DIR)/,$(TRUNK_FIX_FILES)) $(REPORT_DIR)/trunk_fix_drc_*.rpt $(BUILD_DIR)/6_2_trunk_round.odb $@
	$(call access_attempts,6_2_trunk_0,trunk_fix.tcl,trunk_fix_access.txt,trunk fix round 0,TRUNK_ROUND=0)
	$(call access_attempts,6_2_trunk_1,trunk_fix.tcl,trunk_fix_access.txt,trunk fix round 1,TRUNK_ROUND=1)
	$(call access_attempts,6_2_trunk_2,trunk_fix.tcl,trunk_fix_access.txt,trunk fix round 2,TRUNK_ROUND=2)
	$(call access_attempts,6_2_trunk_3,trunk_fix.tcl,trunk_fix_access.txt,trunk fix round 3,TRUNK_ROUND=3)
	@test -f $@ || { echo "trunk fix: no database after the last round"; exit 1; }

ECO_SOURCE = $(if $(filter cvo_top,$(LEVEL)),6_2_trunk,6_2_fix)

# ECO
# Threshold-voltage swaps on extracted parasitics of the routed database, up
# to this setup margin.
# The top's sixth pass met its margin of 5 ps on the flow's extraction and
# missed setup by 7.3 ps at sign-off's slow corner, so the top's margin is 25.
ECO_SETUP_MARGIN_PS = $(if $(filter cvo_top,$(LEVEL)),25,5)
# Paths into slice pins, at the top only: the slice's view read the top's
# worst flat miss (-4.4 ps) at +45.9 ps, so those paths keep 75 ps.
ECO_SLICE_INPUT_MARGIN_PS = $(if $(filter cvo_top,$(LEVEL)),75,)
# Port registers' clock arrival: guard against sign-off's 50 ps window about
# the mean, at the top only; the slice met the window by a wide margin.
ECO_PORT_SKEW_GUARD_PS = $(if $(filter cvo_top,$(LEVEL)),44,)
# Top registers inside the slice flops' clock window, at the top only, this far
# within its ends.
ECO_WINDOW_GUARD_PS = 3
ECO_INPUTS = $(BUILD_DIR)/$(ECO_SOURCE).odb flow/eco.tcl flow/clock_tree.tcl flow/extracted_timing.tcl flow/corners.tcl flow/modes.tcl $(SDC_FILE) \
             $(filter %.lib %.txt,$(SLICE_VIEWS))

$(BUILD_DIR)/6_3_eco.md5: $(ECO_INPUTS) FORCE
	$(call write_stamp,$(ECO_INPUTS),source=$(ECO_SOURCE) margin=$(ECO_SETUP_MARGIN_PS)$(if $(ECO_SLICE_INPUT_MARGIN_PS), slice_margin=$(ECO_SLICE_INPUT_MARGIN_PS)) rcx=$(RCX_RULES)$(if $(ECO_PORT_SKEW_GUARD_PS), port_guard=$(ECO_PORT_SKEW_GUARD_PS))$(if $(filter cvo_top,$(LEVEL)), window_guard=$(ECO_WINDOW_GUARD_PS)))

$(BUILD_DIR)/6_3_eco.odb: $(BUILD_DIR)/6_3_eco.md5
	$(call run_stage,6_3_eco,flow/eco.tcl,ECO_SOURCE=$(ECO_SOURCE),$(LATE_OPENROAD))

.PHONY: groute route route_fix trunk_fix eco
groute: $(BUILD_DIR)/6_1_groute.odb
route: $(BUILD_DIR)/6_2_route.odb
route_fix: $(BUILD_DIR)/6_2_fix.odb
trunk_fix: $(BUILD_DIR)/6_2_trunk.odb
eco: $(BUILD_DIR)/6_3_eco.odb

# FINAL DATABASE, NETLIST, PARASITICS AND GDS
# The SRAM's kit GDS is empty, so its cell stays empty in the merged GDS.
FINAL_INPUTS = $(BUILD_DIR)/6_3_eco.odb flow/final.tcl flow/extracted_timing.tcl flow/corners.tcl flow/power_drop.tcl $(SDC_FILE) $(filter %.lib,$(SLICE_VIEWS))
SLICE_GDS    = $(if $(filter cvo_top,$(LEVEL)),$(SLICE_BUILD_DIR)/6_final.gds)
SLICE_LEF    = $(if $(filter cvo_top,$(LEVEL)),$(SLICE_BUILD_DIR)/cvo_slice.lef)

$(BUILD_DIR)/6_final.md5: $(FINAL_INPUTS) FORCE
	$(call write_stamp,$(FINAL_INPUTS),rcx=$(RCX_RULES))

$(BUILD_DIR)/6_final.odb: $(BUILD_DIR)/6_final.md5
	$(call run_stage,6_final,flow/final.tcl,,$(LATE_OPENROAD))
	@$(PHYSICAL_ENV) DESIGN_FILE=$@ IMAGE_FILE=$(REPORT_DIR)/6_final.png IMAGE_VIEW=route QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_init -exit -threads 1 scripts/layout_picture.tcl > $(LOG_DIR)/6_final_picture.log 2>&1 \
	  || { tail -30 $(LOG_DIR)/6_final_picture.log; exit 1; }

$(BUILD_DIR)/6_final.gds: $(BUILD_DIR)/6_final.odb $(SLICE_GDS)
	@echo "klayout gds: $(BUILD_NAME)"
	@$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(KLAYOUT_TECH) --output $(BUILD_DIR)/klayout.lyt \
	  --lef-files $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF) $(SLICE_LEF) \
	  --reference-dir $(BUILD_DIR) > $(LOG_DIR)/6_gds.log 2>&1
	@GDS_ALLOW_EMPTY='$(SRAM_MASTER)' klayout -zz -rd design_name=$(LEVEL) -rd in_def=$(BUILD_DIR)/6_final.def \
	  -rd in_files="$(CELL_GDS) $(SLICE_GDS)" -rd seal_file="" \
	  -rd out_file=$@ -rd tech_file=$(BUILD_DIR)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py >> $(LOG_DIR)/6_gds.log 2>&1 \
	  || { tail -20 $(LOG_DIR)/6_gds.log; rm -f $@; exit 1; }

.PHONY: final gds
final: $(BUILD_DIR)/6_final.odb
gds: $(BUILD_DIR)/6_final.gds

# ABSTRACT
# The LEF and each corner's timing view come from sessions of their own.
ABSTRACT_INPUTS = $(BUILD_DIR)/$(ABSTRACT_SOURCE).odb flow/abstract.tcl flow/rules.tcl $(SET_RC_TCL) $(SDC_FILE)

$(BUILD_DIR)/abstract.md5: $(ABSTRACT_INPUTS) FORCE
	$(call write_stamp,$(ABSTRACT_INPUTS),source=$(ABSTRACT_SOURCE))

$(BUILD_DIR)/cvo_slice.lef: $(BUILD_DIR)/abstract.md5
	$(call run_stage,5_abstract_lef,flow/abstract.tcl,VIEW_CORNER=lef,$(LATE_OPENROAD))

$(BUILD_DIR)/cvo_slice_%.lib: $(BUILD_DIR)/abstract.md5
	$(call run_stage,5_abstract_$*,flow/abstract.tcl,VIEW_CORNER=$*,$(LATE_OPENROAD))

# CLOCK WINDOW
# The slice flops' insertion from the clock pin, which the top's ECO adds to
# the arrival at each slice pin.
CLOCK_WINDOW_INPUTS = $(BUILD_DIR)/$(ABSTRACT_SOURCE).odb flow/clock_window.tcl flow/rules.tcl $(SET_RC_TCL) $(SDC_FILE)

$(BUILD_DIR)/clock_window.md5: $(CLOCK_WINDOW_INPUTS) FORCE
	$(call write_stamp,$(CLOCK_WINDOW_INPUTS),source=$(ABSTRACT_SOURCE) driver=$(TRUNK_BUFFER))

$(BUILD_DIR)/clock_window.txt: $(BUILD_DIR)/clock_window.md5
	$(call run_stage,5_clock_window,flow/clock_window.tcl,,$(LATE_OPENROAD))

.PHONY: abstract
abstract: $(BUILD_DIR)/cvo_slice.lef $(foreach corner,$(VIEW_CORNERS),$(BUILD_DIR)/cvo_slice_$(corner).lib) \
          $(BUILD_DIR)/clock_window.txt

# CHECKS
# The checks read the placed database unless CHECK_STAGE names a later one.
CHECK_STAGE ?= 4_place
CHECK_ENV = $(PHYSICAL_ENV) DESIGN_FILE=$(BUILD_DIR)/$(CHECK_STAGE).odb

.PHONY: compliance
compliance: $(BUILD_DIR)/$(CHECK_STAGE).odb
	@$(CHECK_ENV) $(OPENROAD) scripts/compliance.tcl 2>&1 | grep -v '^OpenROAD\|^Features\|license' ; exit $${PIPESTATUS[0]}

# Hold buffers of a level by the class of the loads behind them
.PHONY: hold_buffers
hold_buffers: $(BUILD_DIR)/$(CHECK_STAGE).odb
	@$(CHECK_ENV) $(OPENROAD) scripts/hold_buffers.tcl 2>&1 | grep -v '^OpenROAD\|^Features\|license' ; exit $${PIPESTATUS[0]}

.PHONY: check_floorplan
check_floorplan:
	@$(MAKE) --no-print-directory $(SLICE_BUILD_DIR)/$(CHECK_STAGE).odb LEVEL=cvo_slice DOT_CHANNELS=$(DOT_CHANNELS)
	@$(PHYSICAL_ENV) LEVEL=cvo_slice MAX_ROUTING_LAYER=M6 LIMITS_FILE=signoff/cvo_slice.limits.toml \
	  DESIGN_FILE=$(SLICE_BUILD_DIR)/$(CHECK_STAGE).odb \
	  $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | grep -v '^OpenROAD\|^Features\|license' ; exit $${PIPESTATUS[0]}

# FAULTS
# Each fault script spoils a copy of the placed slice, and its check must
# then fail with exit status 1 and name the fault in its summary.
FAULT_DIR := $(SLICE_BUILD_DIR)/faults
FAULTS    := $(basename $(notdir $(wildcard tests/faults/*.tcl)))

.PHONY: faults
faults:
	@$(MAKE) --no-print-directory $(SLICE_BUILD_DIR)/4_place.odb LEVEL=cvo_slice DOT_CHANNELS=$(DOT_CHANNELS)
	@mkdir -p $(FAULT_DIR)
	@test -n "$(FAULTS)" || { echo "faults: no fault scripts in tests/faults"; exit 1; }
	@for fault in $(FAULTS); do \
	  read -r check expect < tests/faults/$$fault.expect || exit 1; \
	  $(PHYSICAL_ENV) LEVEL=cvo_slice MAX_ROUTING_LAYER=M6 LIMITS_FILE=signoff/cvo_slice.limits.toml \
	    DESIGN_FILE=$(SLICE_BUILD_DIR)/4_place.odb FAULT_FILE=$(FAULT_DIR)/$$fault.odb \
	    $(OPENROAD) tests/faults/$$fault.tcl > $(FAULT_DIR)/$$fault.make.log 2>&1 \
	    || { echo "fault $$fault: could not be made"; tail -5 $(FAULT_DIR)/$$fault.make.log; exit 1; }; \
	  $(PHYSICAL_ENV) LEVEL=cvo_slice MAX_ROUTING_LAYER=M6 LIMITS_FILE=signoff/cvo_slice.limits.toml \
	    DESIGN_FILE=$(FAULT_DIR)/$$fault.odb \
	    $(OPENROAD) scripts/$$check.tcl > $(FAULT_DIR)/$$fault.check.log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 1 ]; then \
	    echo "fault $$fault: $$check exited $$status, expected 1"; exit 1; \
	  fi; \
	  if ! grep -Eq "$$expect" $(FAULT_DIR)/$$fault.check.log; then \
	    echo "fault $$fault: $$check failed without '$$expect'"; exit 1; \
	  fi; \
	  echo "fault $$fault: $$check failed as expected: $$(grep -E "$$expect" $(FAULT_DIR)/$$fault.check.log | head -1 | sed 's/^ *//')"; \
	done

# POWER SOURCES
# The top's bump feed points follow its grid, so signoff's drop analysis reads
# them from a file written here and committed with the configuration.
TOP_POWER_TOML := signoff/cvo_top.power.toml

.PHONY: power_sources
power_sources:
	@$(MAKE) --no-print-directory build/cvo_top/3_pdn.odb LEVEL=cvo_top
	@{ echo "# Generated by flow/pdn.tcl through 'make power_sources': the bump feed points of the top's grid"; \
	  echo "[power]"; tail -n +2 build/cvo_top/power_sources.toml; } > $(TOP_POWER_TOML)
	@echo "power_sources: $(TOP_POWER_TOML) written"
