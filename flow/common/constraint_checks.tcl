# design, placed or as a netlist
foreach library $::env(SLOW_LIB) {
  read_liberty $library
}
if {[info exists ::env(DATABASE)]} {
  read_db $::env(DATABASE)
} else {
  foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) [expr {[info exists ::env(EXTRA_LEFS)] ? $::env(EXTRA_LEFS) : ""}]] {
    read_lef $lef
  }
  read_verilog $::env(NETLIST)
  link_design $::env(DESIGN_NAME)
}
set mode $::env(MODE)
set out $::env(CHECK_DIR)
file mkdir $out

# queries that find nothing
# every name or pattern of a query is looked up on its own, so one bad
# pattern in a list is not hidden by the others
set ::unmatched {}
proc checked_query {query args} {
  set found [::sta::plain_$query {*}$args]
  if {"-quiet" in $args} {
    return $found
  }
  set patterns [lindex $args end]
  set options [lrange $args 0 end-1]
  if {![llength $args] || [string match -* $patterns] || [lindex $options end] in {-filter -of_objects}} {
    if {![llength $found]} {
      lappend ::unmatched "[file tail [info script]]: $query $args"
    }
    return $found
  }
  foreach pattern $patterns {
    if {![llength [::sta::plain_$query {*}$options -quiet $pattern]]} {
      lappend ::unmatched "[file tail [info script]]: $query $pattern"
    }
  }
  return $found
}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::sta::$query ::sta::plain_$query
  catch {rename ::$query {}}
  interp alias {} ::$query {} checked_query $query
  interp alias {} ::sta::$query {} checked_query $query
}

foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(DATABASE)]} {
  estimate_parasitics -placement
}

# ports without a delay and endpoints without a constraint in this mode
# a line of the report that is not understood fails the check, so that a
# changed report can not pass unread
check_setup -verbose -no_input_delay -no_output_delay -unconstrained_endpoints > $out/$mode.check_setup
set found {endpoints {} ports {} unread {}}
set report [open $out/$mode.check_setup]
foreach line [split [read $report] \n] {
  if {[regexp {missing set_(input|output)_delay} $line -> way]} {
    set kind ports
  } elseif {[regexp {unconstrained endpoints} $line]} {
    set kind endpoints
  } elseif {[regexp {^\s+(\S+)$} $line -> name] && [info exists kind]} {
    dict lappend found $kind [expr {$kind eq "ports" ? "$way $name" : $name}]
  } elseif {[string trim $line] ne ""} {
    dict lappend found unread $line
  }
}
close $report
foreach {kind suffix} {endpoints unconstrained ports no_delay unread unread} {
  set list [open $out/$mode.$suffix w]
  puts -nonewline $list [join [dict get $found $kind] \n]
  close $list
}

set names [open $out/$mode.unmatched w]
puts -nonewline $names [join $::unmatched \n]
close $names

# timing at the slow corner
report_worst_slack -max -digits 3 > $out/$mode.timing
report_tns -max -digits 3 >> $out/$mode.timing
report_worst_slack -min -digits 3 >> $out/$mode.timing
report_tns -min -digits 3 >> $out/$mode.timing
report_checks -path_delay max -group_path_count 3 -digits 3 > $out/$mode.paths
report_checks -path_delay min -group_path_count 3 -digits 3 >> $out/$mode.paths
puts "constraint checks: $mode done"
