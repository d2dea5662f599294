# OVERLAP layer for the abstract acb.lef, written by 'make handoff' with flow/handoff_abstract.tcl.
VERSION 5.8 ;
LAYER OVERLAP
  TYPE OVERLAP ;
END OVERLAP

END LIBRARY
