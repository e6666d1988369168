# Top outline check

source $::env(SCRIPTS_DIR)/load.tcl
load_design 1_synth.odb 1_synth.sdc

# Check the stated outline against the lanes and SRAMs, and report its utilization
source $::env(PROJECT_ROOT)/flow/bbfb_core/floorplan.tcl
