# Skew schedule: the intentional clock offsets that the plan proposes

# Each offset names its clock pins (instance pattern and pin), the path
# that it serves, its planned arrival against the tree's mean at the slow
# and fast corners, and whether it is built. An offset is built only where
# timing with the tree shows that its path needs it. Neither is built:
# runs/skew_schedule.rst gives the slack of both paths without them.
set ::skew_schedule {
    {es_banks {^es_bank[0-3][./]macro$} B_CLK
        "store read, bank DOUT to the V3 capture registers" -0.30 -0.15 0}
    {v1_capture {^u_out_calendar[./]capture_(read_pointer|phase|running|freq|write_pointer|events)} CLK
        "NCO update, V1 capture registers to the V2 registers and the nco_state write" -0.25 -0.12 0}
}
