# Tool settings

# Synthesis
SYNTH_EXE := gatesyn
SYNTH_THREADS := 4
SYNTH_SCRIPT := $(ROOT)/tools/synth.tcl
SYNTH_SDC_DIRS := /opt/signoff

# Run synthesis: $(call synth_run,top,output folder,sdc,libs,lefs,rtl,black boxes,dont-use cells)
# The cells of KIT_FREE are instantiated by wrappers and freed from synthesis's own bar.
synth_run = $(SYNTH_EXE) $(SYNTH_SCRIPT) -top $(1) -out $(2) -sdc $(3) -threads $(SYNTH_THREADS) \
  $(foreach f,$(4),-lib $(f)) $(foreach f,$(5),-lef $(f)) $(foreach f,$(6),-rtl $(f)) \
  $(foreach f,$(7),-blackbox $(f)) $(foreach f,$(8),-dont_use $(f)) $(foreach f,$(KIT_FREE),-free $(f)) \
  $(foreach f,$(SYNTH_SDC_DIRS),-sdc_dir $(f))

# Place and route
# The stock flow runs its OpenROAD scripts on the router named by OPENROAD_EXE.
PNR_EXE := /usr/local/bin/laypnr
FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile OPENROAD_EXE=$(PNR_EXE)

# Run one OpenROAD script on the router: $(call pnr_run,script)
pnr_run = $(PNR_EXE) -exit -no_splash $(1)

# The router's own settings for the top ECO's setup repair, sourced by
# flow/bbfb_core/eco.tcl before it repairs
PNR_ECO_TCL := $(ROOT)/tools/pnr_eco.tcl

# Time the flat block with OpenROAD's timer
# The router's timer has no switch for the arcs through registers' clear pins,
# which the flat timing turns on, so OpenROAD stands in for this step alone.
TIMER_EXE := openroad
timer_run = $(TIMER_EXE) -exit -no_splash $(1)

# Draw pictures with OpenROAD, which reads DEF
VIEW_EXE := openroad
view_run = QT_QPA_PLATFORM=offscreen $(VIEW_EXE) -exit -no_splash $(1)

# Equivalence
EQUIV_EXE := eqcheck
equiv_run = $(EQUIV_EXE) --config $(1)

# Versions for the record
TOOL_VERSIONS = $(SYNTH_EXE) --version; $(PNR_EXE) -version; $(VIEW_EXE) -version; $(EQUIV_EXE) --version
