# Top outline

source $::env(SCRIPTS_DIR)/load.tcl
load_design 1_synth.odb 1_synth.sdc

# Size the strip and the band from the netlist
source $::env(PROJECT_ROOT)/flow/bbfb_core/floorplan.tcl

# Write the areas for the flow
set file [open $::env(BLOCK_BUILD)/outline.mk w]
puts $file "export DIE_AREA = $::env(DIE_AREA)"
puts $file "export CORE_AREA = $::env(CORE_AREA)"
close $file
