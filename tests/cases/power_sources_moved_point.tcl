set source $::env(CASE_SOURCE)
set target $::env(CASE_TABLE)
set expected $::env(CASE_EXPECTED)
set net $::env(CASE_NET)
set point $::env(CASE_POINT)
set shift $::env(CASE_SHIFT)

set file [open $source]
set lines [split [read $file] \n]
close $file

# the point's row, counted from the first row of the net's sources
set start [lsearch -regexp $lines "^sources\\.$net\\s*=\\s*\\\[\\s*\$"]
if {$start < 0} {
  error "case: $source has no sources of $net"
}
set index [expr {$start + 1 + $point}]
set row [lindex $lines $index]
if {![regexp {^(\s*\[\s*"\w+",\s*)([-\d.]+)(,.*)$} $row -> head x tail]} {
  error "case: line [expr {$index + 1}] of $source is no point of $net: $row"
}
set moved "$head[format %.3f [expr {$x + $shift}]]$tail"
lset lines $index $moved

set file [open $target w]
puts -nonewline $file [join $lines \n]
close $file

# the two rows that the comparison must report, in its own layout
set file [open $expected w]
puts $file "-  [string trim $row { ,}]"
puts $file "+  [string trim $moved { ,}]"
close $file
puts "case: $net point $point moved from [string trim $row { ,}] to [string trim $moved { ,}]"
