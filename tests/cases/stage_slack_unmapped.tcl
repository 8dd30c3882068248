# Writes a copy of a database (env INPUT, OUTPUT) in which the triangle
# tester's stage 0 registers carry names that no stage of the stage slack
# report matches, which that report must reject.

read_db $::env(INPUT)
set renamed 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if { [regexp {^u_tri_test\.(slot|origin)_0\[(\d+)\]} $name -> field bit] } {
    $inst rename u_tri_test.unstaged_${field}_$bit
    incr renamed
  }
}
puts "renamed $renamed registers"
write_db $::env(OUTPUT)
