set cts_setup_margin 90
set cts_hold_margin 10
