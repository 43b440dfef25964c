set level $::env(TRUNK_LEVEL)
set corner $::env(CORNER)
source [file join [file dirname [info script]] read_layout.tcl]

# late rising arrival of each clock pin
# a pin that the clock never reaches has no number, and stops the report
proc arrivals {pins} {
  set times {}
  foreach pin $pins {
    set time [get_property $pin arrival_max_rise]
    if {![string is double -strict $time] || abs($time) > 1e6} {
      error "no clock arrival at [get_full_name $pin] ($time)"
    }
    lappend times $time
  }
  return $times
}

proc spread {times} {
  list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]
}

# regional clock gates: clock, arrival at CLK and the setup slack of the
# enable at GATE, which the timer checks against that arrival
proc gate_timing {gate} {
  set name [get_full_name $gate]
  set enable [get_pins -of_objects $gate -filter "lib_pin_name == GATE"]
  set slack [get_property $enable slack_max]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    error "no gating check at $name ($slack)"
  }
  set pin [get_pins -of_objects $gate -filter "lib_pin_name == CLK"]
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    error "[llength $clocks] clocks at $name"
  }
  list $name [get_name $clocks] [lindex [arrivals $pin] 0] $slack
}

proc gate_table {} {
  lmap gate [get_cells -quiet -hierarchical -filter "ref_name == sg13g2_slgcp_1"] {gate_timing $gate}
}

read_layout "$level $corner"
set ::clock_tree_built 1
source $::env(SDC_FILE)

# clock pins by region
proc registers {clock} {
  set pins {}
  foreach pin [all_registers -clock_pins -edge_triggered -rise_clock $clock] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {$master eq "sg13g2_slgcp_1" || $master eq "band" || [string match RM_IHPSG13_* $master]} {
      continue
    }
    lappend pins $pin
  }
  return $pins
}

set rows {}
proc row {region pins} {
  global rows
  set times [arrivals $pins]
  if {![llength $times]} {
    error "no clock pins in region '$region'"
  }
  lassign [spread $times] first last
  lappend rows [list $region [llength $times] $first $last [expr {$last - $first}]]
  list $first $last
}

if {$level eq "band"} {
  set pins [registers clk_smp]
  lassign [row "partition registers from clk_smp" $pins] first last
  verdict [expr {$last - $first <= 0.5}] [format "band partition registers skew %.3f ns <= 0.5%s" [expr {$last - $first}] $label]
  set smp [list $first $last [llength $pins]]

  set pins [registers clk_b]
  lassign [row "clk_b capture registers from clk_b" $pins] first last
  verdict [expr {$last - $first <= 0.5}] [format "band clk_b capture registers skew %.3f ns <= 0.5%s" [expr {$last - $first}] $label]
  set converter [list $first $last [llength $pins]]

  set gate_rows [gate_table]

  # figures for the top, which adds them to its own pin arrivals
  if {[info exists ::env(TRUNK_FIGURES)]} {
    set out [open $::env(TRUNK_FIGURES) w]
    puts $out "clk_smp $smp"
    puts $out "clk_b $converter"
    puts $out "parasitics $parasitics"
    foreach entry $gate_rows {
      puts $out "gate $entry"
    }
    close $out
  }
} else {
  # partition figures from its own report
  set in [open $::env(TRUNK_FIGURES)]
  set partition_gates {}
  while {[gets $in line] >= 0} {
    if {[lindex $line 0] eq "gate"} {
      lappend partition_gates [lrange $line 1 end]
    } else {
      set partition([lindex $line 0]) [lrange $line 1 end]
    }
  }
  close $in
  foreach key {clk_smp clk_b parasitics} {
    if {![info exists partition($key)]} {
      error "partition figures lack '$key'"
    }
  }
  set band_label [expr {[string match estimated* [join $partition(parasitics)]] ? " (pre-route estimate)" : $label}]

  # recombiner port registers, as the constraints find them
  set outputs [get_ports {rc_data* rc_valid rc_side*}]
  set inputs [get_ports {rc_pkt*}]
  set recombiner_cells [concat \
    [get_fanin -to $outputs -startpoints_only -only_cells] \
    [get_fanout -from $inputs -endpoints_only -only_cells]]
  # spare flops named under the recombiner output belong to its region
  set recombiner_cells [concat $recombiner_cells [get_cells -quiet u_rc_out.spare_*sdfrbpq*]]
  set recombiner {}
  foreach cell $recombiner_cells {
    set name [get_full_name $cell]
    foreach pin [get_pins -of_objects $cell -filter "is_clock"] {
      lappend recombiner $pin
      set port_register($name) 1
    }
  }
  lassign [row "recombiner port registers" $recombiner] first last
  verdict [expr {$last <= 1.2}] [format "recombiner port registers insertion %.3f ns <= 1.2%s" $last $label]
  verdict [expr {$last - $first <= 0.5}] [format "recombiner port registers skew %.3f ns <= 0.5%s" [expr {$last - $first}] $label]

  # top registers and memories
  set top {}
  foreach pin [registers clk_smp] {
    if {![info exists port_register([get_full_name [get_cells -of_objects $pin]])]} {
      lappend top $pin
    }
  }
  # the BIST clock pin is tied off and carries no clock
  set memories [get_pins -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] -filter "lib_pin_name == A_CLK"]
  row "top registers" $top
  row "SRAM clock pins" $memories
  lassign [row "top registers and SRAM clock pins" [concat $top $memories]] first last
  verdict [expr {$last <= 3.0}] [format "top registers and SRAM clock pins insertion %.3f ns <= 3.0%s" $last $label]
  verdict [expr {$last - $first <= 0.5}] [format "top registers and SRAM clock pins skew %.3f ns <= 0.5%s" [expr {$last - $first}] $label]

  # partitions
  # the partition's figures count from its port through the driving cell of
  # its own constraints, so each sum is pessimistic by that cell's delay
  set pins {}
  foreach index {0 1 2 3} {
    lassign [row "u_band$index clk_smp pin" [get_pins u_band$index/clk_smp]] at
    lappend pins $at
    lassign $partition(clk_smp) first last count
    set low [expr {$at + $first}]
    set high [expr {$at + $last}]
    lappend rows [list "u_band$index registers" $count $low $high [expr {$high - $low}]]
    verdict [expr {$high <= 4.6}] [format "u_band%d registers insertion %.3f ns <= 4.6%s" $index $high $band_label]
    verdict [expr {$high - $low <= 0.5}] [format "u_band%d registers skew %.3f ns <= 0.5%s" $index [expr {$high - $low}] $band_label]

    lassign [row "u_band$index clk_b pin from clk_b$index" [get_pins u_band$index/clk_b]] at
    lassign $partition(clk_b) first last count
    set low [expr {$at + $first}]
    set high [expr {$at + $last}]
    lappend rows [list "u_band$index clk_b registers" $count $low $high [expr {$high - $low}]]
    verdict [expr {$high <= 1.0}] [format "u_band%d clk_b%d capture registers insertion %.3f ns <= 1.0%s" $index $index $high $band_label]
    verdict [expr {$high - $low <= 0.5}] [format "u_band%d clk_b%d capture registers skew %.3f ns <= 0.5%s" $index $index [expr {$high - $low}] $band_label]
  }
  lassign [spread $pins] first last
  verdict [expr {$last - $first <= 0.3}] [format "partition clk_smp pins spread %.3f ns <= 0.3%s" [expr {$last - $first}] $label]

  # gates of the top, then each partition's own at its pin arrival
  # a partition's enable slack is that of its own session, against the
  # port budgets of its constraints
  set gate_rows [gate_table]
  foreach index {0 1 2 3} {
    foreach entry $partition_gates {
      lassign $entry name clock at slack
      set pin [get_pins -quiet u_band$index/$clock]
      if {![llength $pin]} {
        error "no partition pin u_band$index/$clock for the gate $name"
      }
      set pin_at [lindex [arrivals $pin] 0]
      set top_clock [get_name [get_property $pin clocks]]
      lappend gate_rows [list "u_band$index.$name" $top_clock [expr {$pin_at + $at}] $slack]
    }
  }
}

# table
puts "trunk report: $level, $corner, func, propagated clocks, late arrivals, parasitics $parasitics"
puts [format "table: %-40s %6s %8s %8s %8s" region pins first last skew]
foreach entry $rows {
  puts [format "table: %-40s %6d %8.3f %8.3f %8.3f" {*}$entry]
}
puts [format "table: %-40s %8s %8s %12s" "clock gate" clock arrival "enable setup"]
foreach entry $gate_rows {
  puts [format "table: %-40s %8s %8.3f %12.3f" {*}$entry]
}
puts "trunk report done: $passed passed, $failed failed"
