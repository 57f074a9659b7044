read_db $::env(CASE_SOURCE)
set block [ord::get_db_block]

proc flop_on {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return [$iterm getInst]
    }
  }
  return {}
}

# flops of segment k in chain order, from the buffer behind scan_in[k]
proc segment_flops {block segment} {
  set net [[$block findBTerm "scan_in\[$segment\]"] getNet]
  if {[flop_on $net] eq {}} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set net [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  set flops {}
  for {set flop [flop_on $net]} {$flop ne {}} {set flop [flop_on $net]} {
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
  }
  return $flops
}

switch -- $::env(CASE_FAULT) {
  skip {
    # the middle flop of segment 3 drops out of its chain
    set flops [segment_flops $block 3]
    set middle [expr {[llength $flops] / 2}]
    set dropped [lindex $flops $middle]
    set feed [[$dropped findITerm SI] getNet]
    set next [[lindex $flops [expr {$middle + 1}]] findITerm SI]
    $next disconnect
    $next connect $feed
    puts "case skip: [$dropped getName] bypassed in segment 3 of [llength $flops] flops"
  }
  cross {
    # the middle flop of segment 5 takes its scan input from segment 6
    set flops [segment_flops $block 5]
    set victim [lindex $flops [expr {[llength $flops] / 2}]]
    set other [segment_flops $block 6]
    set feed [[[lindex $other [expr {[llength $other] / 2}]] findITerm SI] getNet]
    set input [$victim findITerm SI]
    $input disconnect
    $input connect $feed
    puts "case cross: [$victim getName] in segment 5 fed from [$feed getName] of segment 6"
  }
  default {
    error "unknown CASE_FAULT $::env(CASE_FAULT)"
  }
}

write_verilog $::env(CASE_NETLIST)
