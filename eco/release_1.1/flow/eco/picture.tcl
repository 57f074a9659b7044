# Picture of the ECO's routed top as an SVG: tiles and SRAMs as boxes, the
# top's cells in grey (fill, taps and decap left out), and every instance
# that the start database lacks in red, drawn last and at least 2 pixels
# wide. The GUI's own picture does not draw highlights in batch mode.
read_db $::env(PICTURE_DB)
set start [open $::env(PICTURE_START_NAMES)]
set known [dict create]
while {[gets $start name] >= 0} {
  dict set known $name 1
}
close $start
if {[dict size $known] == 0} {
  puts "eco picture: no start names read"
  exit 1
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scale [expr {double($::env(PICTURE_PIXELS_PER_UM)) / $dbu}]
set die [$block getDieArea]
set width [expr {round([$die xMax] * $scale)}]
set height [expr {round([$die yMax] * $scale)}]
# a box, at least MINIMUM pixels a side, INSET pixels inside its outline
proc rect {file box scale height fill {minimum 0} {inset 0}} {
  set x [expr {[$box xMin] * $scale + $inset}]
  set y [expr {$height - [$box yMax] * $scale + $inset}]
  set w [expr {max(([$box xMax] - [$box xMin]) * $scale - 2 * $inset, $minimum)}]
  set h [expr {max(([$box yMax] - [$box yMin]) * $scale - 2 * $inset, $minimum)}]
  puts $file [format {<rect x="%.2f" y="%.2f" width="%.2f" height="%.2f" fill="%s"/>} $x $y $w $h $fill]
}
set file [open $::env(PICTURE_OUT) w]
puts $file "<svg xmlns=\"http://www.w3.org/2000/svg\" width=\"$width\" height=\"$height\">"
puts $file "<rect x=\"0\" y=\"0\" width=\"$width\" height=\"$height\" fill=\"#ffffff\"/>"
set added {}
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    rect $file $box $scale $height [expr {[$master getName] eq "jet_tile" ? "#b8d4ea" : "#a8d08d"}] 0 1.0
    incr macros
  } elseif {[regexp {^(FILLER|TAP|DECAP)} [$master getName]]} {
    continue
  } elseif {[dict exists $known [$inst getName]]} {
    rect $file $box $scale $height "#8c8c8c"
  } else {
    lappend added $inst
  }
}
foreach inst $added {
  rect $file [$inst getBBox] $scale $height "#e00000" 2.0
}
puts $file "</svg>"
close $file
if {[llength $added] == 0 || $macros != 22} {
  puts "eco picture: [llength $added] added instances and $macros macros, 22 expected"
  exit 1
}
puts "eco picture: [llength $added] added instances in red, $macros macros, $width x $height pixels"
