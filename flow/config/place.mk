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

# Spare cells for metal-only changes, one cluster in the middle of each tile of a grid over the core
export SPARE_COLUMNS := 8
export SPARE_ROWS := 5
# Lines of one cluster, bottom up (kind:master), the ties at the start of the first
export SPARE_LINES := nand2:NAND2x1_ASAP7_75t_L,nor2:NOR2x1_ASAP7_75t_L,inv1:INVx1_ASAP7_75t_L,inv4:INVx4_ASAP7_75t_L,buf2:BUFx2_ASAP7_75t_L,buf4:BUFx4_ASAP7_75t_L,aoi21:AOI21x1_ASAP7_75t_L,oai21:OAI21x1_ASAP7_75t_L \
                      xor2:XOR2x1_ASAP7_75t_L,xnor2:XNOR2x1_ASAP7_75t_L,flop:DFFHQNx1_ASAP7_75t_L \
                      scan_flop:SDFHx1_ASAP7_75t_L,reset_flop:DFFASRHQNx1_ASAP7_75t_L
export SPARE_TIE_LOW := TIELOx1_ASAP7_75t_L
export SPARE_TIE_HIGH := TIEHIx1_ASAP7_75t_L
# Inputs tied high: the set of a flop that also has a reset
export SPARE_HIGH_PINS := SETN
# Room left between a cluster and a macro's halo, in um
export SPARE_CLEARANCE := 1.0
