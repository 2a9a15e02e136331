# Floorplan

# Outline frozen for release 1.1: a die of 1.6:1, long side east-west, around a core of 4,088 sites by
# 505 rows, which holds cells, taps and macros at 54% after the clock tree and hold repair of the
# clock-gated RTL (16,238 um2; scripts/derive_outline.py). Later RTL, synthesis and ECO changes leave
# it where it is. In um.
export DIE_AREA := 0 0 225.072 140.67
export CORE_AREA := 2.16 2.16 222.912 138.51

# Macro keep-out: rows are cut this far around every macro, and the placer keeps out of it
export MACRO_ROWS_HALO_X := 2.16
export MACRO_ROWS_HALO_Y := 2.16

# South row of macros, west to east: FRL receive keeps the first stretch, then the codeword buffers,
# the RS decoder's channel, the 256x32, the deframer's channel and the two bank pairs with a channel
# inside each pair. Widths in um.
export MACRO_WEST_SPACE := 16.2
export RS_CHANNEL := 18.36
export DEFRAMER_CHANNEL := 18.36
export BANK_CHANNEL := 18.36
export MACRO_EAST_SPACE_MIN := 16.2

# Macros that stand back to back (the two codeword buffers, banks 1 and 2) keep ten M4 tracks apart, so
# that the router can reach the pins beside the joint; a whole number of tracks keeps the upper one's M4
# pins on the tracks
export MACRO_PAIR_GAP := 0.48

# Taps every 25 um, as on the platform
export TAPCELL_DISTANCE := 25

# Flops left out of scan: synchronizer first stages (the glitch-free mux and reset synchronizer flops
# have an asynchronous set or reset and no scan twin)
export SCAN_EXCLUDE := */stage1_q*

# Both tie cells of each metal revision bit, which the tie repair leaves in place
export REVISION_TIES := u_regs/gen_metal_revision*/u_tie_*
export REVISION_BITS := 8
