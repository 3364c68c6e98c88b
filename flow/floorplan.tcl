# scan flops first, so that the fences hold the final instances
source [file dirname [info script]]/scan.tcl
source [file dirname [info script]]/bus_band.tcl
source [file dirname [info script]]/macros.tcl
