source blocks/hlt/macros.tcl
