# Fitted on run 16's base/6_final.odb against its sign-off extraction (rc_factors.tsv of scripts/rc_correlation.py).
# Layer resistance keeps the platform's values: the fitted 1.238 matched the total but put long nets' Elmore
# delay 35% above the extraction's, while the platform's value left it 13% below.
set ::rc_factors {
  slow {
    C {Metal2 0.871 Metal3 1.091 Metal4 1.120 Metal5 2.533 signal 1.373 clock 1.385}
    R {layers 1.0 signal 1.314 clock 1.047}
  }
  fast {
    C {Metal2 0.739 Metal3 0.878 Metal4 0.905 Metal5 2.004 signal 1.079 clock 1.088}
    R {layers 1.0 signal 1.314 clock 1.047}
  }
}
# The typical corner, loaded only by the repair round: sign-off's typical extraction is the nominal one, and
# its slow corner takes the capacitance 1.12 times, so the typical factors are the slow ones over 1.12.
set typ_c {}
foreach {name value} [dict get $::rc_factors slow C] {
  lappend typ_c $name [format %.3f [expr { $value / 1.12 }]]
}
dict set ::rc_factors typ [list C $typ_c R [dict get $::rc_factors slow R]]

# platform values, read without applying them
set ::platform_rc {}
proc collect_rc {command args} {
  lappend ::platform_rc [list $command {*}$args]
}
set reader [interp create -safe]
$reader alias set_layer_rc collect_rc set_layer_rc
$reader alias set_wire_rc collect_rc set_wire_rc
set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
$reader eval [read $rc_file]
close $rc_file
interp delete $reader
if {[llength $::platform_rc] == 0} {
  utl::error FLW 960 "no wire RC read from the platform's setRC.tcl"
}

proc rc_factor {corner quantity name} {
  set table [dict get $::rc_factors $corner $quantity]
  if {[dict exists $table $name]} {
    return [dict get $table $name]
  }
  if {$name ni {signal clock} && [dict exists $table layers]} {
    return [dict get $table layers]
  }
  return 1.0
}

# Scaled copy for each corner, after the slow corner's values without a corner: the tree builder reads
# only those, and saw zero wire resistance and capacitance with the per-corner values alone (CTS-0104).
# Only the corners of the session are set (the flow's CORNERS; slow and fast where that is not set).
set rc_corners {}
foreach corner [dict keys $::rc_factors] {
  if { [info exists ::env(CORNERS)] ? $corner in $::env(CORNERS) : $corner in {slow fast} } {
    lappend rc_corners $corner
  }
}
foreach corner [concat slow $rc_corners] scope [concat default $rc_corners] {
  foreach entry $::platform_rc {
    set command [lindex $entry 0]
    set words [lrange $entry 1 end]
    set options [dict create {*}[lsearch -all -inline -not -regexp $words {^-(signal|clock)$}]]
    if {$command eq "set_wire_rc"} {
      set name [expr {"-clock" in $words ? "clock" : "signal"}]
      set flags -$name
    } elseif {[dict exists $options -via]} {
      set name [dict get $options -via]
      set flags [list -via [dict get $options -via]]
    } else {
      set name [dict get $options -layer]
      set flags [list -layer $name]
    }
    set values {}
    if {[dict exists $options -resistance]} {
      lappend values -resistance [expr {[dict get $options -resistance] * [rc_factor $corner R $name]}]
    }
    if {[dict exists $options -capacitance]} {
      lappend values -capacitance [expr {[dict get $options -capacitance] * [rc_factor $corner C $name]}]
    }
    if {$scope eq "default"} {
      $command {*}$flags {*}$values
    } else {
      $command {*}$flags {*}$values -corner $corner
    }
  }
}
