# ============================================================================
# port_buffers.tcl  Buffers beside the top's ports and partition outputs
# ============================================================================

# Sourced after global placement (flow/top/post_global_place.tcl), where the
# buffers are made, and by the post-route stage (flow/top/eco_timing.tcl),
# which applies the same rules to what routing leaves. Each procedure
# returns the number of buffers that it placed or moved.

proc port_to_um {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# A point in database units moved 2 um inside the core area, so that a
# buffer for a pin on the die's edge lands on a row.
proc inside_core {x y} {
  set core [[ord::get_db_block] getCoreArea]
  list [expr {min(max($x, [$core xMin] + 2000), [$core xMax] - 2000)}] \
       [expr {min(max($y, [$core yMin] + 2000), [$core yMax] - 2000)}]
}

# A buffer placed at (x, y) in database units, driven from the net
# from_net, drives a new net of the given name; the pins and ports in moved
# leave from_net for the new net.
proc buffer_at_pin {master name x y from_net net_name moved} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} { utl::error FLW 112 "cannot make buffer $name" }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  $inst setSourceType NETLIST
  set new_net [odb::dbNet_create $block $net_name]
  foreach term $moved {
    $term disconnect
    $term connect $new_net
  }
  [$inst findITerm A] connect $from_net
  [$inst findITerm X] connect $new_net
  return $inst
}

# Every output that switches leaves through a buffer of its own. Scan
# stitching ends some chains on a register whose output net also feeds
# logic, so the port shares that net (scan_out[16], [17] and [23] in run
# R13). Such a port gets a buffer beside its pin, on a net of the port's
# name. Buffers are named PREFIX_N.
proc buffer_output_ports {prefix} {
  set block [ord::get_db_block]
  set buffered 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set driver NULL
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
        incr loads
      }
    }
    if {$driver eq "NULL" || [llength [$net getBTerms]] != 1} continue
    set master [[$driver getInst] getMaster]
    if {$loads == 0 && [string match {sg13g2_buf_*} [$master getName]]} continue
    if {[string match {sg13g2_tie*} [$master getName]]} continue
    set name [$bterm getName]
    # The net that keeps the register's loads gives up the port's name.
    if {[$net getName] eq $name} { $net rename ${prefix}_${buffered}_in }
    set net_name $name
    if {[$block findNet $net_name] ne "NULL"} { set net_name ${prefix}_${buffered}_out }
    lassign [$bterm getFirstPinLocation] found x y
    if {!$found} { utl::error FLW 71 "output $name has no pin shape" }
    lassign [inside_core $x $y] x y
    buffer_at_pin sg13g2_buf_1 ${prefix}_$buffered $x $y $net $net_name [list $bterm]
    utl::info FLW 72 "output $name: buffer ${prefix}_$buffered on [$net getName]"
    incr buffered
  }
  global_connect
  return $buffered
}

# An input port's wire has no driver inside the block, so only diodes
# protect the gates on it while it is etched, and the input buffer that
# the flow adds is placed among its loads, up to 1 mm from the pin. Each
# input but the clocks whose nearest load lies more than reach (um) from
# its pin is given a buffer beside the pin. With move set, an input whose
# only load is the flow's port buffer (input*) has that buffer moved to
# the pin instead; otherwise a new buffer named PREFIX_N drives all of the
# input's loads.
proc buffer_input_ports {prefix reach move} {
  set block [ord::get_db_block]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_property $source full_name] }
  }
  set count 0
  set made 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} continue
    set name [$bterm getName]
    set net  [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || $name in $clock_ports} continue
    lassign [$bterm getFirstPinLocation] found px py
    if {!$found} { utl::error FLW 77 "input $name has no pin shape" }
    set nearest ""
    set loads {}
    foreach iterm [$net getITerms] {
      lappend loads $iterm
      lassign [$iterm getAvgXY] found x y
      set distance [expr {abs($x - $px) + abs($y - $py)}]
      if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
    }
    if {$nearest eq "" || [port_to_um $nearest] <= $reach} continue
    lassign [inside_core $px $py] x y
    set only [lindex $loads 0]
    if {$move && [llength $loads] == 1 && [string match input* [[$only getInst] getName]]} {
      set inst [$only getInst]
      $inst setLocation $x $y
      utl::info FLW 113 [format "input %s: port buffer %s moved %.0f um to its pin" \
                          $name [$inst getName] [port_to_um $nearest]]
    } else {
      buffer_at_pin sg13g2_buf_4 ${prefix}_$made $x $y $net ${prefix}_${made}_net $loads
      utl::info FLW 78 [format "input %s: nearest load %.0f um away, buffer %s_%d" \
                          $name [port_to_um $nearest] $prefix $made]
      incr made
    }
    incr count
  }
  global_connect
  return $count
}

# Each partition output that drives loads, as {pin net loads} in the
# timer's objects: the nets that sizing their driver cannot repair.
proc partition_output_loads {} {
  set found {}
  foreach pin [get_pins u_part*/*] {
    if {[get_property $pin direction] ne "output"} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {![llength $loads]} continue
    lappend found [list $pin $net $loads]
  }
  return $found
}
