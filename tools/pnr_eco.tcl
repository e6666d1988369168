# Router settings for the top ECO's setup repair (flow/bbfb_core/eco.tcl)
#
# laypnr's repair_timing weighs cell area against period and stops where a
# further step gains less than it costs (RSZ-9933). By default 1% of the
# period is worth 1.2% of area far from the target. On the routed top the
# core keeps about 32% of its cell area free, and the ECO repairs only the
# paths within its margin, so area counts for little there: on the density
# 0.70 neighbour of release 1.4 the second round stopped at -0.091 ns after
# ten resizes, with "further steps gained less than they cost"
# (runs/grades.rst). The repair's own message names 10 to 30 for such a
# core; 20 is taken.
set_opt_config -area_per_period 20
puts "eco: router setting for the repair: area_per_period 20"
