# Speed grades
#
# The block is signed off at two speed grades of CLK_S, on one layout
# (specification, "Speed grades"). The constraints read the grade's CLK_S
# period in ns from CLK_S_PERIOD; each grade's sign-off configuration sets it
# for its functional mode, and this file sets it for the flow and the
# project's own scripts.
GRADES := 120 130
GRADE_PERIOD_120 := 8.333
GRADE_PERIOD_130 := 7.692

# The grade that each block's flow is driven at
# The top is driven at 130 MHz, so that its one layout meets both grades. The
# lane keeps release 1.3's layout, made at 120 MHz, which signs off at both
# grades (runs/grades.rst).
FLOW_GRADE_bbfb_lane := 120
FLOW_GRADE_bbfb_core := 130
flow_period = $(GRADE_PERIOD_$(FLOW_GRADE_$(1)))

# The grade of the project's own timing scripts, 130 MHz unless GRADE is given
GRADE ?= 130
ifeq ($(GRADE_PERIOD_$(GRADE)),)
$(error GRADE=$(GRADE) is no speed grade; the grades are $(GRADES))
endif
export CLK_S_PERIOD := $(GRADE_PERIOD_$(GRADE))
