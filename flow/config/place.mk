# Placement

export PLACE_DENSITY := 0.66
export PLACE_SEED := 1

# Buffer of the ports that buffer_ports leaves out
export PORT_BUFFER_CELL := BUFx3_ASAP7_75t_L

# Eight scan chains, stitched by location after the first global placement
export SCAN_CHAINS := 8

# Setup repair aims this far past zero slack, in ps, for the wires and tree still to come
export SETUP_SLACK_MARGIN := 20

# Paths listed in the placed-timing report
export REPORT_PATHS := 20

# Gate of each macro's clock, in place of the one-drive gate of the RTL wrapper
export MACRO_CLOCK_GATE := ICGx4_ASAP7_75t_L

# Largest gap between the two ties of a metal revision bit after legalization, in um
export REVISION_TIE_GAP := 0.54
