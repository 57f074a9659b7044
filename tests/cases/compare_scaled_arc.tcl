set source $::env(CASE_SOURCE)
set target $::env(CASE_LIB)
set pin $::env(CASE_PIN)
set scale $::env(CASE_SCALE)

set file [open $source]
set text [read $file]
close $file

# the pin's setup arc, which scaled down makes the view kinder at that pin
set start [string first "pin(\"$pin\") \{" $text]
if {$start < 0} {
  error "case: $source has no pin $pin"
}
set next [string first "pin(" $text [expr {$start + 1}]]
set setup [string first "timing_type : setup_rising;" $text $start]
if {$setup < 0 || ($next >= 0 && $setup > $next)} {
  error "case: pin $pin of $source has no setup arc"
}

# The arc's rise and fall constraints are the next two tables, of one
# row or several.
set position $setup
foreach edge {rise fall} {
  if {![regexp -indices -start $position {values\(("[^)]*")\)} $text -> values]} {
    error "case: the setup arc of $pin has no $edge values"
  }
  lassign $values first last
  set old [string range $text $first $last]
  set new [join [lmap row [regexp -all -inline {"[^"]*"} $old] {
    string cat \" [join [lmap value [split [string trim $row \"] ,] {format %.5f [expr {[string trim $value] * $scale}]}] {, }] \"
  }] {, }]
  set text [string replace $text $first $last $new]
  puts "case: setup $edge of $pin scaled by $scale, $old to $new"
  set position [expr {$first + [string length $new]}]
}

set file [open $target w]
puts -nonewline $file $text
close $file
