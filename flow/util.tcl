# ===========================================================================
# util.tcl    database queries shared by the layout hooks
# ===========================================================================

proc um_to_dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu_to_um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc snap_near {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

# A macro is found by its master and its wrapper's instance path. Synthesis
# may flatten the path with either separator.
proc find_macro {master path} {
  set pattern "^[string map {/ {[./]}} $path]\[./\]u_mem\$"
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] instances of $master match $path"
  }
  return [lindex $found 0]
}

proc macro_width {inst} {
  return [dbu_to_um [[$inst getMaster] getWidth]]
}

proc macro_height {inst} {
  return [dbu_to_um [[$inst getMaster] getHeight]]
}

# Ports of one bus or signal, sorted by bit
proc bus_ports {name} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set port [$bterm getName]
    if {$port eq $name} {
      lappend bits [list 0 $port]
    } elseif {[regexp [format {^%s\[([0-9]+)\]$} $name] $port -> bit]} {
      lappend bits [list $bit $port]
    }
  }
  if {[llength $bits] == 0} {
    error "no port named $name"
  }
  set ports {}
  foreach entry [lsort -integer -index 0 $bits] {
    lappend ports [lindex $entry 1]
  }
  return $ports
}
