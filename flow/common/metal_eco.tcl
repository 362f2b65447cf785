# Metal-only change

# A change of this kind rewires spare cells and ties that the base layers
# already hold. It adds, removes, resizes and moves no cell, so that only
# the wires and vias of the changed nets differ from the base.
set eco_block [ord::get_db_block]
set eco_dbu [$eco_block getDbUnitsPerMicron]
set eco_nets {}
set eco_used {}

proc eco_inst {name} {
  set inst [$::eco_block findInst $name]
  if {$inst eq "NULL"} {
    error "ECO: no instance $name"
  }
  return $inst
}

proc eco_net {name} {
  set net [$::eco_block findNet $name]
  if {$net eq "NULL"} {
    error "ECO: no net $name"
  }
  return $net
}

# The one register that a pattern names, and the net on one of its pins
proc register_net {pattern pin} {
  set found {}
  foreach inst [$::eco_block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "ECO: [llength $found] registers match $pattern, not 1"
  }
  set net [[[lindex $found 0] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "ECO: $pattern has nothing on $pin"
  }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Take the unused spare of a kind nearest to a point, given in microns
proc take_spare {kind x y} {
  set x [expr {$x * $::eco_dbu}]
  set y [expr {$y * $::eco_dbu}]
  set best ""
  set best_distance 0
  foreach inst [$::eco_block getInsts] {
    set name [$inst getName]
    if {![regexp "^spare_\[0-9\]+_${kind}\$" $name] || $name in $::eco_used} {
      continue
    }
    set output [lindex [lmap iterm [$inst getITerms] {
      expr {[[$iterm getMTerm] getIoType] eq "OUTPUT" ? $iterm : [continue]}
    }] 0]
    if {[$output getNet] ne "NULL"} {
      continue
    }
    lassign [centre $inst] cx cy
    set distance [expr {hypot($cx - $x, $cy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "ECO: no unused spare of kind $kind"
  }
  lappend ::eco_used [$best getName]
  $best setDoNotTouch 0
  puts [format "ECO: %s, %.1f um from the point" [$best getName] [expr {$best_distance / $::eco_dbu}]]
  return $best
}

# Run a body with the dont_touch of cells and nets lifted, since the
# database refuses to change a kept object's pins
proc with_free {objects body} {
  set kept {}
  foreach object $objects {
    if {$object ne "NULL"} {
      lappend kept $object [$object isDoNotTouch]
      $object setDoNotTouch 0
    }
  }
  uplevel 1 $body
  foreach {object flag} $kept {
    $object setDoNotTouch $flag
  }
}

# Move a pin to a net, and note both nets for rerouting
proc join_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "ECO: [$inst getName] has no pin $pin"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {[$old getName] ni $::eco_nets} {
      lappend ::eco_nets [$old getName]
    }
    with_free [list $inst $old] {$iterm disconnect}
  }
  with_free [list $inst $net] {$iterm connect $net}
  if {[$net getName] ni $::eco_nets} {
    lappend ::eco_nets [$net getName]
  }
  puts "ECO: [$inst getName]/$pin from [expr {$old eq "NULL" ? "none" : [$old getName]}] to [$net getName]"
}

# Open a pin
proc open_pin {inst pin} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {[$old getName] ni $::eco_nets} {
      lappend ::eco_nets [$old getName]
    }
    with_free [list $inst $old] {$iterm disconnect}
  }
  puts "ECO: [$inst getName]/$pin opened"
}

proc new_net {name} {
  set net [odb::dbNet_create $::eco_block $name]
  $net setSigType SIGNAL
  return $net
}

# Take the wires off every changed net, so that the router routes them anew.
# A net that the change left with no pin goes.
proc unroute_changed {} {
  foreach name $::eco_nets {
    set net [$::eco_block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      puts "ECO: removing $name, which the change left with no pin"
      $net setDoNotTouch 0
      odb::dbNet_destroy $net
      set ::eco_nets [lsearch -all -inline -not -exact $::eco_nets $name]
    }
  }
  foreach name $::eco_nets {
    set net [$::eco_block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    $net setDoNotTouch 0
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "ECO: [llength $::eco_nets] nets to route: [join $::eco_nets {, }]"
}
