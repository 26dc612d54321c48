# Input registers free for legalization

# Let detailed placement and repair move the input registers again, now that
# global placement has built the rest around them
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "FIRM" } {
    $inst setPlacementStatus PLACED
    incr released
  }
}
puts "Released $released input registers for legalization"
