lassign $argv out
set modes [lrange $argv 1 end]
set failures [expr {[llength $modes] ? {} : {{no mode was checked}}}]

proc lines {file} {
  set channel [open $file]
  set text [string trim [read $channel]]
  close $channel
  if {$text eq ""} {
    return {}
  }
  split $text \n
}

# an endpoint fails only if no mode times it, while a port without a delay
# or a query that finds nothing fails in its own mode
set open {}
foreach mode $modes {
  set done [file join $out $mode.timing]
  if {![file exists $done]} {
    lappend failures "$mode: the constraint check did not finish"
    continue
  }
  foreach query [lines [file join $out $mode.unmatched]] {
    lappend failures "$mode: $query matches nothing"
  }
  foreach port [lines [file join $out $mode.no_delay]] {
    lappend failures "$mode: $port port has no delay"
  }
  foreach line [lines [file join $out $mode.unread]] {
    lappend failures "$mode: report line not understood: $line"
  }
  set found [lines [file join $out $mode.unconstrained]]
  set open [expr {$mode eq [lindex $modes 0] ? $found : [lmap name $open {
    expr {$name in $found ? $name : [continue]}
  }]}]
}
foreach name $open {
  lappend failures "unconstrained endpoint in every mode: $name"
}

foreach failure $failures {
  puts "constraint check failed: $failure"
}
puts "constraint checks: [join $modes {, }], [llength $failures] failures"
exit [expr {[llength $failures] > 0}]
