# Names of every instance of a database but fill, taps and decap, one a
# line, for the ECO's picture.
read_db $::env(NAMES_DB)
set file [open $::env(NAMES_OUT) w]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^(FILLER|TAP|DECAP)} [[$inst getMaster] getName]]} {
    continue
  }
  puts $file [$inst getName]
  incr count
}
close $file
puts "cell names: $count instances written to $::env(NAMES_OUT)"
