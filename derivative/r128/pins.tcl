source blocks/hlt/pins.tcl
