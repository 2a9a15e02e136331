# Metal revision 1: bit 0 of the metal revision moves from its low tie to its high tie. The bit's net
# stays on the layers that its base wiring uses, so that the masks above M3 are kept.
set_revision_bit 0 1
route_on_layers M2 M3
