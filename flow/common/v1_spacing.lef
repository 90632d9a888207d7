# V1 spacing of the ASAP7 DRM (V1.S.1, V1.S.2) that the technology LEF leaves out
#
# The technology LEF allows 18 nm between any two V1 cuts, and the DRM only between fully
# aligned ones, asking 23 nm corner to corner otherwise. FAx1 holds its own V1 off the M1
# track, so a router via on the same pin one M2 track away lands 18 nm from it, half aligned.

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

PROPERTYDEFINITIONS
  LAYER LEF58_CUTCLASS STRING ;
  LAYER LEF58_SPACINGTABLE STRING ;
END PROPERTYDEFINITIONS

# The first value holds for a parallel run of up to 17 nm, the second for full alignment.
LAYER V1
  TYPE CUT ;
  PROPERTY LEF58_CUTCLASS "CUTCLASS V1 WIDTH 0.018 ;" ;
  PROPERTY LEF58_SPACINGTABLE "
    SPACINGTABLE DEFAULT 0.018 PRL 0.017
    CUTCLASS V1
    V1 0.023 0.018 ;
  " ;
END V1

END LIBRARY
