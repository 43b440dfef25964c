# stand-in abstract of the partition, a LEF and a Liberty view per corner, for
# the top's floorplan until the partition flow writes its own

lassign $argv out_dir width height
if {$out_dir eq "" || $width eq "" || $height eq ""} {
  puts stderr "usage: band_placeholder.tcl OUT_DIR WIDTH HEIGHT"
  exit 1
}
file mkdir $out_dir

# ports of band
set south_pins {
  {clk_b 1 input clock} {cv_rst_n 1 input clk_b}
  {cv_i 12 input clk_b} {cv_q 12 input clk_b}
}
set north_pins {
  {rst_n 1 input clk_smp} {rd_index 3 input clk_smp} {band_en 1 input clk_smp}
  {swap 1 input clk_smp} {load 1 input clk_smp} {load_data 84 input clk_smp}
  {test_mode 1 input static} {scan_en 1 input static} {scan_in 2 input clk_smp}
  {lane_i 12 output clk_smp} {lane_q 12 output clk_smp}
  {edge_lo_i 12 output clk_smp} {edge_lo_q 12 output clk_smp}
  {edge_hi_i 12 output clk_smp} {edge_hi_q 12 output clk_smp}
  {edge_valid 1 output clk_smp} {wr_ptr_sync 3 output clk_smp}
  {cv_run 1 output clk_smp} {scan_out 2 output clk_smp}
}

proc bits {ports} {
  set names {}
  foreach port $ports {
    lassign $port name width
    if {$width == 1} {
      lappend names $name
    } else {
      for {set bit 0} {$bit < $width} {incr bit} {
        lappend names "$name\[$bit\]"
      }
    }
  }
  return $names
}

proc direction {ports name} {
  regsub {\[.*} $name {} base
  foreach port $ports {
    if {[lindex $port 0] eq $base} {
      return [lindex $port 2]
    }
  }
  return input
}

# pins on Metal2, on a 0.96 um grid
set pin_width 0.2
set pin_depth 0.8
set grid 0.96

set south [bits $south_pins]
set north_all [bits $north_pins]
set half [expr {[llength $north_all] / 2}]
set north_left [lrange $north_all 0 [expr {$half - 1}]]
set north_right [lrange $north_all $half end]

# clk_smp at the middle of the north edge, every other pin three grid steps
# from the next
set middle [expr {round($width / 2.0 / $grid) * $grid}]
set spread [expr {$grid * 3}]
set north_x {}
set x [expr {$middle - $spread * [llength $north_left]}]
foreach name $north_left {
  lappend north_x [list $name $x]
  set x [expr {$x + $spread}]
}
lappend north_x [list clk_smp $middle]
set x [expr {$middle + $spread}]
foreach name $north_right {
  lappend north_x [list $name $x]
  set x [expr {$x + $spread}]
}

set south_x {}
set x [expr {$middle - $spread * [llength $south] / 2}]
set x [expr {round($x / $grid) * $grid}]
foreach name $south {
  lappend south_x [list $name $x]
  set x [expr {$x + $spread}]
}

set all_ports [concat $south_pins $north_pins {{clk_smp 1 input clock}}]

# lef
set lef [open [file join $out_dir band.lef] w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $lef "MACRO band\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  FOREIGN band 0 0 ;"
puts $lef "  SIZE $width BY $height ;\n  SYMMETRY X Y ;"

proc lef_pin {fh name dir x y0 y1 w} {
  set use SIGNAL
  if {$name eq "clk_smp" || $name eq "clk_b"} {
    set use CLOCK
  }
  puts $fh "  PIN $name\n    DIRECTION [string toupper $dir] ;\n    USE $use ;"
  puts $fh "    PORT\n      LAYER Metal2 ;"
  puts $fh [format "        RECT %.3f %.3f %.3f %.3f ;" [expr {$x - $w / 2}] $y0 [expr {$x + $w / 2}] $y1]
  puts $fh "    END\n  END $name"
}

foreach entry $north_x {
  lassign $entry name x
  lef_pin $lef $name [direction $all_ports $name] $x [expr {$height - $pin_depth}] $height $pin_width
}
foreach entry $south_x {
  lassign $entry name x
  lef_pin $lef $name [direction $all_ports $name] $x 0 $pin_depth $pin_width
}

# supply straps on Metal4, as the partition grid leaves them
set strap_width 2.2
set strap_pitch 48.0
foreach {net use offset} {VDD POWER 12.0 VSS GROUND 36.0} {
  puts $lef "  PIN $net\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER Metal4 ;"
  for {set x $offset} {$x + $strap_width < $width} {set x [expr {$x + $strap_pitch}]} {
    puts $lef [format "        RECT %.3f %.3f %.3f %.3f ;" $x 1.0 [expr {$x + $strap_width}] [expr {$height - 1.0}]]
  }
  puts $lef "    END\n  END $net"
}

# the partition owns Metal1 to Metal4 inside its outline
puts $lef "  OBS"
foreach layer {Metal1 Metal2 Metal3 Metal4} {
  puts $lef "    LAYER $layer ;"
  puts $lef [format "      RECT 0 %.3f %.3f %.3f ;" 1.0 $width [expr {$height - 1.0}]]
}
puts $lef "  END\nEND band\n\nEND LIBRARY"
close $lef

# liberty views
proc write_liberty {path corner scale voltage} {
  global all_ports
  set fh [open $path w]
  puts $fh "library (band_$corner) \{"
  puts $fh "  delay_model : table_lookup ;\n  time_unit : \"1ns\" ;\n  voltage_unit : \"1V\" ;"
  puts $fh "  current_unit : \"1uA\" ;\n  capacitive_load_unit (1, pf) ;\n  leakage_power_unit : \"1nW\" ;"
  puts $fh "  pulling_resistance_unit : \"1kohm\" ;\n  nom_voltage : $voltage ;"
  foreach item {input_threshold_pct_rise input_threshold_pct_fall output_threshold_pct_rise output_threshold_pct_fall} {
    puts $fh "  $item : 50 ;"
  }
  foreach item {slew_lower_threshold_pct_rise slew_lower_threshold_pct_fall} {
    puts $fh "  $item : 30 ;"
  }
  foreach item {slew_upper_threshold_pct_rise slew_upper_threshold_pct_fall} {
    puts $fh "  $item : 70 ;"
  }
  set widths {}
  foreach port $all_ports {
    set width [lindex $port 1]
    if {$width > 1 && [lsearch $widths $width] < 0} {
      lappend widths $width
      puts $fh "  type (bus$width) \{\n    base_type : array ;\n    data_type : bit ;\n    bit_width : $width ;"
      puts $fh "    bit_from : [expr {$width - 1}] ;\n    bit_to : 0 ;\n    downto : true ;\n  \}"
    }
  }
  puts $fh "  cell (band) \{\n    area : 0 ;\n    is_macro_cell : true ;\n    dont_touch : true ;\n    dont_use : true ;"
  # the partition's own tree of about 1.3 ns on clk_smp and 0.7 ns on clk_b
  # sits inside these arcs, behind the top's latency to the clock pins
  set clock_q [expr {(1.3 + 0.6) * $scale}]
  set setup_smp [expr {(0.3 - 1.3) * $scale}]
  set setup_b [expr {(0.3 - 0.7) * $scale}]
  foreach port $all_ports {
    lassign $port name width dir domain
    set group pin
    if {$width > 1} {
      set group bus
    }
    puts $fh "    $group ($name) \{"
    if {$width > 1} {
      puts $fh "      bus_type : bus$width ;"
    }
    puts $fh "      direction : $dir ;"
    if {$domain eq "clock"} {
      puts $fh "      clock : true ;\n      capacitance : 0.010 ;\n    \}"
      continue
    }
    if {$dir eq "input"} {
      puts $fh "      capacitance : 0.005 ;"
      if {$domain ne "static"} {
        set setup [expr {$domain eq "clk_b" ? $setup_b : $setup_smp}]
        puts $fh "      timing () \{\n        related_pin : \"$domain\" ;\n        timing_type : setup_rising ;"
        puts $fh "        rise_constraint (scalar) \{ values (\"$setup\") ; \}"
        puts $fh "        fall_constraint (scalar) \{ values (\"$setup\") ; \}\n      \}"
        # hold is left at zero, since the stand-in only serves the floorplan
        # and placed setup timing
        puts $fh "      timing () \{\n        related_pin : \"$domain\" ;\n        timing_type : hold_rising ;"
        puts $fh "        rise_constraint (scalar) \{ values (\"0.0\") ; \}"
        puts $fh "        fall_constraint (scalar) \{ values (\"0.0\") ; \}\n      \}"
      }
    } else {
      puts $fh "      max_capacitance : 0.2 ;"
      puts $fh "      timing () \{\n        related_pin : \"$domain\" ;\n        timing_type : rising_edge ;"
      foreach table {cell_rise cell_fall} {
        puts $fh "        $table (scalar) \{ values (\"$clock_q\") ; \}"
      }
      foreach table {rise_transition fall_transition} {
        puts $fh "        $table (scalar) \{ values (\"0.2\") ; \}"
      }
      puts $fh "      \}"
    }
    puts $fh "    \}"
  }
  puts $fh "  \}\n\}"
  close $fh
}

write_liberty [file join $out_dir band_slow.lib] slow 1.0 1.08
write_liberty [file join $out_dir band_fast.lib] fast 0.5 1.32
write_liberty [file join $out_dir band_typ.lib] typ 0.7 1.20
