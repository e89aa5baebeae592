# Shared by flow/eco_metal.tcl and flow/eco_metal_route.tcl (release 1.2's metal-only ECO; they run at commit
# c8a3a0d, outside the build and CI from release 1.3).

# Free spares by master. A gate is free while its output is open, a diode while its pin is on a tie net.
proc free_spares { } {
  set ::spares [dict create]
  set ::used {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if { ![string match spare_* $name] || [string match spare_*_tie* $name] } {
      continue
    }
    set master [[$inst getMaster] getName]
    set output {}
    foreach it [$inst getITerms] {
      if { [$it isOutputSignal] } {
        set output $it
      }
    }
    if { $output ne {} && [$output getNet] ne "NULL" } {
      continue
    }
    if { $output eq {} } {
      set net [[$inst findITerm A] getNet]
      if { $net eq "NULL" || ![string match spare_* [$net getName]] } {
        continue
      }
    }
    dict lappend ::spares $master $inst
  }
  dict for {master list} $::spares {
    puts "eco_metal: [llength $list] free $master"
  }
}

proc location { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 }] [expr { ([$box yMin] + [$box yMax]) / 2.0 }]]
}

proc centre { insts } {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    lassign [location $inst] ix iy
    set x [expr { $x + $ix }]
    set y [expr { $y + $iy }]
  }
  return [list [expr { $x / [llength $insts] }] [expr { $y / [llength $insts] }]]
}

# The free spare of a master nearest a list of points (the sum of its Manhattan distances to them), or {}
# with the distance if none is free.
proc nearest_spare { master points } {
  set best {}
  set best_distance {}
  if { [dict exists $::spares $master] } {
    foreach inst [dict get $::spares $master] {
      lassign [location $inst] x y
      set distance 0.0
      foreach point $points {
        lassign $point px py
        set distance [expr { $distance + abs($x - $px) + abs($y - $py) }]
      }
      if { $best eq {} || $distance < $best_distance } {
        set best $inst
        set best_distance $distance
      }
    }
  }
  return [list $best $best_distance]
}

# Takes the nearest free spare of a master to a list of points from the free list.
proc take_spare { master points } {
  lassign [nearest_spare $master $points] best best_distance
  if { $best eq {} } {
    error "eco_metal: no free $master left"
  }
  set list [dict get $::spares $master]
  set index [lsearch -exact $list $best]
  dict set ::spares $master [lreplace $list $index $index]
  lappend ::used $best
  $best setDoNotTouch 0
  puts [format "eco_metal: %s (%s) at %.1f um from its target" [$best getName] $master \
    [expr { $best_distance / double($::dbu) }]]
  return $best
}

# Moves a pin to a net. A spare's input leaves its tie net, whose wire then has to be routed again too.
proc connect { inst pin net } {
  set it [$inst findITerm $pin]
  if { $it eq "NULL" } {
    error "eco_metal: [$inst getName] has no pin $pin"
  }
  set old [$it getNet]
  if { $old ne "NULL" } {
    set touch [$old isDoNotTouch]
    $old setDoNotTouch 0
    $it disconnect
    $old setDoNotTouch $touch
    dict set ::changed [$old getName] 1
  }
  $it connect $net
  dict set ::changed [$net getName] 1
}

