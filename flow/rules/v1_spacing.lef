# Via rules of the kit's layout deck that the technology LEF leaves out, read by the router and its
# checker on top of that LEF (flow/setup.tcl).
#
# V1: the deck asks 30 nm corner to corner between two V1 cuts that have no 5 nm M2 end cap (V1.S.3),
# and 27 nm where one of them has one (V1.S.4); the LEF gives 18 nm in every direction. A router via
# has no end cap, so cuts of different nets are kept 30 nm apart in every direction here. This is
# stricter than the deck for cuts in line with each other (18 nm there), which the routed blocks met
# without new violations. Cuts of one net keep the LEF's 18 nm.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS

LAYER V1
  TYPE CUT ;
  SPACING 0.030 ;
  SPACING 0.018 SAMENET ;
  WIDTH 0.018 ;
END V1

END LIBRARY
