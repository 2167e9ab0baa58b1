# the node has no macros
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    error "macro [$inst getName] has no place in the node's floorplan"
  }
}
puts "macros: none"
