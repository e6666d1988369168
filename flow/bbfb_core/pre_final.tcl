# Top final report start hook

# Extract with the technology LEF's via resistance
source $::env(PROJECT_ROOT)/flow/bbfb_core/rc_vias.tcl
core_vias_extraction
