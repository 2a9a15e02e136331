# Platform and libraries, shared by every stage

export DESIGN_NAME := rajang_pcon
export PLATFORM := asap7
export FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR := $(FLOW_HOME)/platforms/$(PLATFORM)

# Slow corner only until the clock tree: SS, 0.63 V, 100 C
export CORNER := WC

# LVT is the base threshold voltage and SLVT serves only where a path needs it. RVT is read but barred
# below: the port drivers of the constraints are RVT buffers.
export ASAP7_USE_VT := LVT SLVT RVT
VT_TAGS := L SL R

export TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
# Rules of the kit's layout deck that the technology LEF lacks, for the router and its checker
export RULE_LEF := flow/rules/v1_spacing.lef
export SC_LEF := $(foreach tag,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)

export MACROS := fakeram7_128x64 fakeram7_256x32 fakeram_256x128
export ADDITIONAL_LEFS := $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

# Kit cells in ps and fF first, so that they set the units; the macros' typical-only Liberty last
LIB_GROUPS := AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz OA_%_SS_nldm_211120.lib.gz \
              SIMPLE_%_SS_nldm_211120.lib.gz SEQ_%_SS_nldm_220123.lib
export WC_LIB_FILES := $(foreach vt,$(ASAP7_USE_VT),\
                         $(foreach group,$(LIB_GROUPS),$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(subst %,$(vt),$(group)))) \
                       $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export LIB_FILES := $(WC_LIB_FILES)

# FF, 0.77 V, 25 C for hold once the clock tree is built, and TT, 0.7 V, 0 C for the typical timing view;
# the macros' typical Liberty serves every corner
export BC_LIB_FILES := $(foreach vt,$(ASAP7_USE_VT),\
                         $(foreach group,$(subst _SS_,_FF_,$(LIB_GROUPS)),$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(subst %,$(vt),$(group)))) \
                       $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export TC_LIB_FILES := $(foreach vt,$(ASAP7_USE_VT),\
                         $(foreach group,$(subst _SS_,_TT_,$(LIB_GROUPS)),$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(subst %,$(vt),$(group)))) \
                       $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# Corners of the stages from the clock tree on (slow, fast), named by their Liberty lists: slow
# WC_LIB_FILES, typical TC_LIB_FILES, fast BC_LIB_FILES
TREE_CORNERS := slow fast

# Modes timed and repaired from the clock tree on, each with its constraints in CONSTRAINTS_DIR
TREE_MODES := full half shift
export CONSTRAINTS_DIR := constraints

export SET_RC_TCL := $(PLATFORM_DIR)/setRC.tcl
# Extraction rules, from the routed stages on
export RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
export TAP_CELL_NAME := TAPCELL_ASAP7_75t_L

# Small cells are barred to ease routing, as on the platform. Scan flops come in after the floorplan,
# clock gates only where the RTL places them, and DFFHQx4 has no scan twin.
export DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R

# Functional constraints at full rate, which time the stages before the clock tree at the slow corner
export SDC_FILE := constraints/full.sdc
export SDC_HELPER_DIR := /opt/signoff

# Signals on M1 to M7
export MIN_ROUTING_LAYER := M2
export MAX_ROUTING_LAYER := M7

# Pins: horizontal layer on the west and east edges, vertical on the north edge
export IO_PLACER_H := M4
export IO_PLACER_V := M5
