# Simulator options of the clock mux runs with the layout's delays

# The SDF holds min and max delays and no typical ones: the slow corner runs on the max, the fast one on
# the min. Pulse widths are measured below the picosecond.
SIM_SDF_FLAGS := --threads 1 --timescale 1ns/1fs
SIM_SDF_slow := -sdf_mtm max
SIM_SDF_fast := -sdf_mtm min

# $(1): file list, $(2): bench, $(3): include folder, $(4): corner
SIM_SDF_RUN = $(call SIM_RUN,$(1),$(2)) -I $(3) $(SIM_SDF_FLAGS) $(SIM_SDF_$(4))
