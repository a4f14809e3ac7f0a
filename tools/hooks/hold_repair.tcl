# Only ends under the margin are padded (-hold_missed_only). Without it the repair also pads every end
# that it judges too narrow for coupling (RSZ-9495): 2,268 buffers on the A0 layout, where sign-off's
# own extraction showed no hold miss, which spends most of the ECO's budget of changed cells.
repair_timing -hold -hold_margin $::env(B0_HOLD_MARGIN) -hold_missed_only \
  -setup_margin $::env(B0_SETUP_MARGIN) -verbose
