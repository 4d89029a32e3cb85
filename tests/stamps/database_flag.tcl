# Database flag for the stamp check

read_db $::env(DATABASE)
set block [ord::get_db_block]

# Mark the first standard cell dont_touch, when asked
if {$::env(CHANGE) eq "dont_touch"} {
  foreach inst [$block getInsts] {
    if {![$inst isDoNotTouch] && [[$inst getMaster] getType] eq "CORE"} { break }
  }
  $inst setDoNotTouch true
  puts "stamps-broken: dont_touch set on [$inst getName]"
}

# Write the database and its DEF as a stage does
write_db $::env(DATABASE)
write_def [file rootname $::env(DATABASE)].def
