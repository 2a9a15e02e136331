# Settings that break the floorplan targets: signals routed up to M9
export MIN_ROUTING_LAYER := M2
export MAX_ROUTING_LAYER := M9
export MACRO_ROWS_HALO_X := 2.16
export MACRO_ROWS_HALO_Y := 2.16
export SCAN_EXCLUDE := */stage1_q*
