# Skew schedule

# Planned clock arrivals in ns at the slow and fast corners, one row per endpoint group.
# An offset counts from the mean arrival of the level's registers, an insertion delay from the level's clock port.
# Each achieved value must land within the tolerance of its plan.
set skew_schedule_tolerance 0.15

set skew_schedule {
    history_ram    bbfb_lane {u_hist*.u_macro/A_CLK u_hist*.u_macro/B_CLK}  offset    {-0.60 -0.25}
    table_ram      bbfb_core {u_table.u_ram*.u_macro/A_CLK}                  offset    {-0.60 -0.25}
    port_registers bbfb_core {u_scheduler.sample_q*/CLK u_counter.group_valid*/CLK u_counter.group_rev_q*/CLK u_reorder.kick_data*/CLK u_reorder.kick_valid*/CLK} insertion {2.50 1.10}
}
