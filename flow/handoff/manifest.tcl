lassign $argv handoff_dir
set views [lrange $argv 1 end]

proc csv_field {text} {
  if {[regexp {[",]} $text]} {
    return "\"[string map {\" \"\"} $text]\""
  }
  return $text
}

set lines {}
set problems {}
foreach path $views {
  set record $handoff_dir/records/[file tail $path]
  if {![file readable $path]} {
    lappend problems "$path is missing"
    continue
  }
  if {![file readable $record]} {
    lappend problems "$path has no record of its run"
    continue
  }
  set file [open $record]
  lassign [split [string trimright [read $file] \n] \t] recorded view source commit tree
  close $file
  if {$recorded ne $path} {
    lappend problems "$record is the record of $recorded, not of $path"
    continue
  }
  if {[file mtime $record] < [file mtime $path]} {
    lappend problems "$path is newer than its record"
    continue
  }
  set level [file tail [file dirname $path]]
  set sha256 [lindex [exec sha256sum $path] 0]
  lappend lines [join [lmap field [list $level $view [file tail $path] [file size $path] $sha256 $source $commit $tree] {csv_field $field}] ,]
}

# Files that no rule of this run made have no place in the hand-off.
foreach level {jet_tile jet_array} {
  foreach path [glob -nocomplain -directory $handoff_dir/$level *] {
    if {$path ni $views} {
      lappend problems "$path is no view of this hand-off"
    }
  }
}

if {$problems ne {}} {
  puts stderr "manifest: [join $problems "\nmanifest: "]"
  exit 1
}
puts "level,view,file,bytes,sha256,source,commit,tree"
puts [join $lines \n]
