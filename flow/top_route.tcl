# Top routing
source flow/top_vias.tcl
source flow/route.tcl
