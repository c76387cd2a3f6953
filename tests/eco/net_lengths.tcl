#==============================================================================
# net_lengths.tcl : routed length of every signal net
#==============================================================================

# Sum of the segments between successive points of each path, in um.
proc wire_length {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set length 0
  set last {}
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$last ne ""} {
        incr length [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
      }
      set last $point
    } elseif {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set last {}
    } elseif {$op == $odb::dbWireDecoder_JUNCTION} {
      set last {}
    }
  }
  return $length
}

read_db $::env(NET_LENGTHS_ODB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set out [open $::env(NET_LENGTHS_OUT) w]
set count 0

foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    set length 0
  } else {
    set length [format %.2f [expr {double([wire_length $wire]) / $dbu}]]
  }
  puts $out "[$net getName]\t$length"
  incr count
}

close $out
puts "net-lengths: $count nets"
