# Simulator options of the scan shift and four-state reset runs

# Two threads a run, and a time unit for files that set none (the netlists, one package). The
# shift through 14,700 flops took from 8 to 95 s at one, two and four threads alike.
SIM_DFT_FLAGS := --threads 2 --timescale 1ns/1ps

# Netlists run on the kit's cell models without their specify blocks
SIM_NETLIST_FLAGS := $(SIM_DFT_FLAGS) -nospecify
