# Fill, final database and GDS

# Fillers of every threshold voltage, largest first; no decap, which could come too close to routed wires
export FILL_CELLS := $(foreach tag,$(VT_TAGS),FILLER_ASAP7_75t_$(tag) FILLERxp5_ASAP7_75t_$(tag))

# Layouts of the cells; the SRAMs have none and stay black boxes
export CELL_GDS := $(foreach tag,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
export GDS_ALLOW_EMPTY := fakeram.*
export KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
