# Hand-off views of the final layout, one kind a session: VIEW=lef, lib (at the corner that CORNERS
# names) or sdc (of the mode whose constraints SDC_FILE gives), written to VIEW_FILE
set ::clock_tree_built 1
source $::env(FLOW_DIR)/setup.tcl
set view_file $::env(VIEW_FILE)

switch $::env(VIEW) {
    lef {
        write_abstract_lef -bloat_occupied_layers $view_file
    }
    lib {
        # The constraints come without set_driving_cell, since a model counts the driver of the clock
        # port into every arc, and the corner's libraries alone are loaded, so that no other corner's
        # delays leak into this one's arcs.
        read_spef $::env(SPEF_FILE)
        write_timing_model -library_name $::env(DESIGN_NAME)_$::env(CORNERS) -cell_name $::env(DESIGN_NAME) $view_file
    }
    sdc {
        write_sdc -map_hpins $view_file
    }
    default {
        error "no view named $::env(VIEW)"
    }
}
