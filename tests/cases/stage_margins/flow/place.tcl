repair_timing -setup
write_stage place
