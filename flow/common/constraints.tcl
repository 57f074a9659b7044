# Read an SDC and stop on any name in it that matches nothing.
proc read_constraints {path} {
  utl::teeStringBegin
  read_sdc $path
  set messages [utl::teeStringEnd]
  set missing [regexp -all -inline -line {^.*(?:not found|no valid objects).*$} $messages]
  if {$missing ne {}} {
    error "$path names what is not in the design:\n[join $missing \n]"
  }
}

proc check_constraints {} {
  if {![check_setup -verbose]} {
    error "check_setup found unconstrained or unclocked paths"
  }
}
