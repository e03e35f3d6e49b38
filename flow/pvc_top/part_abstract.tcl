# usage: tclsh part_abstract.tcl RTL WIDTH HEIGHT OUT.lef
# Stands in for the partition's own abstract until its flow has written one.

lassign $argv rtl width height out

# ports in declaration order, one entry per bit
set text [read [open $rtl]]
set bits {}
foreach {match direction msb lsb name} [regexp -all -inline \
    {(input|output)\s+logic\s*(?:\[(\d+):(\d+)\])?\s*(\w+)} $text] {
  if {$msb eq ""} {
    lappend bits [list $name $direction $name]
  } else {
    for {set i $lsb} {$i <= $msb} {incr i} {
      lappend bits [list "$name\[$i\]" $direction $name $i]
    }
  }
}

# lane of a read-return bit: bit i of a field of width w per lane
proc lane_of {bit} {
  lassign $bit full direction name index
  set per_lane [dict get {rd_valid 1 rd_ready 1 rd_last 1 rd_ref 1 rd_data 32 rd_slot 3 rd_page 2} $name]
  expr {$index / $per_lane}
}

set south {{} {}}
set north {}
foreach bit $bits {
  if {[string match rd_* [lindex $bit 0]]} {
    set lane [lane_of $bit]
    lset south $lane [concat [lindex $south $lane] [list $bit]]
  } else {
    lappend north $bit
  }
}

# pins on M5 at the track pitch, spread evenly over a stretch of an edge
set pitch 0.048
set offset 0.012
set depth 0.3
proc pin_shapes {bits from to y0 y1} {
  global pitch offset
  set count [llength $bits]
  set step [expr {($to - $from) / ($count + 1)}]
  set shapes {}
  set i 1
  foreach bit $bits {
    set track [expr {round(($from + $i * $step - $offset) / $pitch)}]
    set x [expr {$offset + $track * $pitch}]
    lappend shapes [list $bit [format "%.3f %.3f %.3f %.3f" [expr {$x - 0.012}] $y0 [expr {$x + 0.012}] $y1]]
    incr i
  }
  return $shapes
}

set half [expr {$width / 2.0}]
set shapes [concat \
  [pin_shapes [lindex $south 0] 0.0 $half 0.0 $depth] \
  [pin_shapes [lindex $south 1] $half $width 0.0 $depth] \
  [pin_shapes $north 0.0 $width [expr {$height - $depth}] $height]]

set lef [open $out w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $lef "MACRO pvc_part\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  FOREIGN pvc_part 0 0 ;"
puts $lef "  SIZE $width BY $height ;\n  SYMMETRY X Y ;"
foreach shape $shapes {
  lassign $shape bit rect
  set direction [string toupper [lindex $bit 1]]
  puts $lef "  PIN [lindex $bit 0]\n    DIRECTION $direction ;\n    USE SIGNAL ;"
  puts $lef "    PORT\n      LAYER M5 ;\n        RECT $rect ;\n    END\n  END [lindex $bit 0]"
}

# supply pins: M6 straps across the block, as the partition grid leaves them
foreach {net use start} {VDD POWER 1.504 VSS GROUND 1.888} {
  puts $lef "  PIN $net\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M6 ;"
  for {set y $start} {$y + 0.288 < $height} {set y [expr {$y + 4.32}]} {
    puts $lef [format "        RECT 0.000 %.3f %.3f %.3f ;" $y $width [expr {$y + 0.288}]]
  }
  puts $lef "    END\n  END $net"
}

puts $lef "  OBS"
foreach layer {M1 M2 M3 M4} {
  puts $lef "    LAYER $layer ;\n      RECT 0.000 0.000 $width $height ;"
}
foreach layer {M5 M6} {
  puts $lef [format "    LAYER %s ;\n      RECT 0.000 %.3f %.3f %.3f ;" $layer 0.4 $width [expr {$height - 0.4}]]
}
puts $lef "  END\nEND pvc_part\n\nEND LIBRARY"
close $lef
