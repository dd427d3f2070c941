# PLATFORM
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
TECH_LEF     := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS    := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
# The flow's wire estimates take the kit's values scaled to the extraction
# (run record "Wire parasitics: flow estimates against extraction").
SET_RC_TCL   := flow/wire_rc.tcl

SRAM_MASTER := fakeram7_64x256
SRAM_LEF    := $(PLATFORM_DIR)/lef/$(SRAM_MASTER).lef
SRAM_LIB    := $(LIB_DIR)/$(SRAM_MASTER).lib

# Liberty of one threshold voltage (LVT, RVT, SLVT) at one corner (SS, TT, FF)
asap7_libs = $(LIB_DIR)/asap7sc7p5t_AO_$(1)_$(2)_nldm_211120.lib.gz \
             $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_$(2)_nldm_220122.lib.gz \
             $(LIB_DIR)/asap7sc7p5t_OA_$(1)_$(2)_nldm_211120.lib.gz \
             $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_$(2)_nldm_211120.lib.gz \
             $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_$(2)_nldm_220123.lib

VT_LIST       := LVT RVT SLVT
SLOW_LIBS     := $(foreach vt,$(VT_LIST),$(call asap7_libs,$(vt),SS))
TYPICAL_LIBS  := $(foreach vt,$(VT_LIST),$(call asap7_libs,$(vt),TT))
FAST_LIBS     := $(foreach vt,$(VT_LIST),$(call asap7_libs,$(vt),FF))

# SOURCES
RTL_PACKAGE := rtl/cvo_pkg.sv
RTL_COMMON  := rtl/cvo_clock_gate.sv \
               rtl/cvo_sync.sv \
               rtl/cvo_reset_sync.sv
SLICE_RTL   := rtl/cvo_sram_64x256.sv \
               rtl/cvo_ingress.sv \
               rtl/cvo_line_buffer.sv \
               rtl/cvo_window_seq.sv \
               rtl/cvo_dot_array.sv \
               rtl/cvo_tracker.sv \
               rtl/cvo_second_best.sv \
               rtl/cvo_slice.sv
TOP_RTL     := rtl/cvo_input_buffer.sv \
               rtl/cvo_distributor.sv \
               rtl/cvo_frame_tracker.sv \
               rtl/cvo_slice_channel.sv \
               rtl/cvo_result_merge.sv \
               rtl/cvo_decision.sv \
               rtl/cvo_output_queue.sv \
               rtl/cvo_config_core.sv \
               rtl/cvo_fabric_handshake.sv \
               rtl/cvo_ahb_regs.sv \
               rtl/cvo_top.sv

cvo_slice_RTL        := $(RTL_PACKAGE) $(RTL_COMMON) $(SLICE_RTL)
cvo_slice_BLACKBOXES :=
cvo_top_RTL          := $(RTL_PACKAGE) $(RTL_COMMON) $(SLICE_RTL) $(TOP_RTL)
cvo_top_BLACKBOXES   := cvo_slice

# SYNTHESIS
# Flops and clock buffers come from the first threshold voltage, and repair
# adds RVT and SLVT later.
SYNTH_VT     := LVT
SYNTH_LIBS   := $(call asap7_libs,$(SYNTH_VT),SS)
SYNTH_SEQ_LIB = $(lastword $(SYNTH_LIBS))

# ABC maps every register-to-register cone for 800 ps of the 1000 ps clock.
# The rest goes to the flop, setup uncertainty, 5% derate and the wires, which
# ABC does not see.
ABC_DELAY_PS   := 800

TIEHI_CELL := TIEHIx1_ASAP7_75t_L H
TIELO_CELL := TIELOx1_ASAP7_75t_L L

# ABC drives every input by a BUFx2 and loads every output by four of its inputs
ABC_DRIVER_CELL := BUFx2_ASAP7_75t_L
ABC_LOAD_FF     := 3.898

# Kogge-Stone carry lookahead in place of the default adder structure
SYNTH_EXTRA_MAP := $(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

# The platform bars the small and fractional drives. DFFHQx4 has no scan twin,
# and the other flops are barred so that every register maps to DFFHQNx1, which
# the scan swap turns into SDFHx1. Clock gates come only from the RTL.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* \
                  SDF* ICG* \
                  DFFHQx4* DFFHQNx2* DFFHQNx3* DFFLQ* DFFASRHQN* \
                  DHL* DLL*

# SCAN
SCAN_PLAIN_FLOP := DFFHQN*
SCAN_FLOP       := SDFHx1
SCAN_ENABLE     := scan_en

# VT SHARE
SLVT_MAX_PERCENT := 25
