# ------------------------------------------------------------------
# floorplan_qcab_port.lef   Partition outline for the floorplan cases
# ------------------------------------------------------------------

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO qcab_port
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 109.944 BY 129.06 ;
END qcab_port

END LIBRARY
