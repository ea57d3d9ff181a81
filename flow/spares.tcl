# SPARE CLUSTERS
# Spare cells for metal-only changes, in clusters at the sites found on the floorplan. Each cluster has its own
# tie cells, which drive every spare input, since the router wires no signal pin to a supply net.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set reach 22.0

set mix {}
set handle [open [file join [file dirname [info script]] spare_mix.txt]]
foreach line [split [read $handle] \n] {
  if {[regexp {^\s*(#|$)} $line]} continue
  lassign $line type kind cell count
  dict lappend mix $type [list $kind $cell $count]
}
close $handle

set sites {}
set handle [open $out/spare_sites.txt]
foreach line [split [read $handle] \n] {
  if {[lindex $line 0] eq "site"} {
    lappend sites [lrange $line 1 end]
  }
}
close $handle
if {[llength $sites] == 0} {
  error "no spare sites in $out/spare_sites.txt"
}

# REGISTERS AROUND EACH SITE
# A cluster takes the unit of most registers within reach, and its flops the clocks of the nearest registers
set core_clock [[$block findBTerm core_clk] getNet]
set ring_clock [[$block findBTerm ring_clk] getNet]
set registers {}
foreach inst [$block getInsts] {
  if {![string match {SDFH*} [[$inst getMaster] getName]]} continue
  set clock [[$inst findITerm CLK] getNet]
  set domain other
  if {$clock eq $core_clock} {
    set domain core
  } elseif {$clock eq $ring_clock} {
    set domain ring
  } else {
    set driver [$clock getFirstOutput]
    if {$driver ne "NULL" && [string match {ICG*} [[[$driver getInst] getMaster] getName]] \
        && [[[$driver getInst] findITerm CLK] getNet] eq $core_clock} {
      set domain gated
    }
  }
  lassign [$inst getLocation] x y
  lappend registers [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
    [lindex [split [$inst getName] .] 0] $clock $domain]
}

proc nearest {registers x y domains} {
  set best {}
  set best_distance {}
  foreach register $registers {
    if {[lindex $register 4] ni $domains} continue
    set distance [expr {hypot([lindex $register 0] - $x, [lindex $register 1] - $y)}]
    if {$best_distance eq {} || $distance < $best_distance} {
      set best_distance $distance
      set best $register
    }
  }
  return $best
}

set ring_x 0.0
set ring_y 0.0
set ring_count 0
foreach register $registers {
  if {[lindex $register 4] eq "ring"} {
    set ring_x [expr {$ring_x + [lindex $register 0]}]
    set ring_y [expr {$ring_y + [lindex $register 1]}]
    incr ring_count
  }
}
set ring_x [expr {$ring_x / $ring_count}]
set ring_y [expr {$ring_y / $ring_count}]
set ring_site {}
set ring_distance {}
foreach site $sites {
  lassign $site id x y channel
  set distance [expr {hypot($x - $ring_x, $y - $ring_y)}]
  if {$channel eq "open" && ($ring_distance eq {} || $distance < $ring_distance)} {
    set ring_distance $distance
    set ring_site $id
  }
}

# CLUSTERS
# The lanes and the weighting end close to the period at the faster grade, so their clusters get the larger
# drives in the fast flavour; a metal-only change can neither resize nor swap a threshold afterwards
set scan_enable [[$block findBTerm scan_en] getNet]
set record [open $out/spares.txt w]
set spares {}
foreach site $sites {
  lassign $site id x y channel
  set units {}
  foreach register $registers {
    if {hypot([lindex $register 0] - $x, [lindex $register 1] - $y) <= $reach} {
      dict incr units [lindex $register 2]
    }
  }
  set unit none
  if {[dict size $units]} {
    set unit [lindex [lsort -stride 2 -index 1 -integer -decreasing $units] 0]
  }
  if {$channel ne "open"} {
    set type small
  } elseif {$unit in {u_hside u_vside u_weight}} {
    set type strong
  } else {
    set type full
  }
  set kinds [dict get $mix $type]
  if {$id eq $ring_site} {
    lappend kinds {*}[dict get $mix ring]
  }
  puts $record [format "cluster %s %.3f %.3f %s %s %s" $id $x $y $type $channel $unit]

  set tie_nets [list [odb::dbNet_create $block spare_${id}_tielo_net] [odb::dbNet_create $block spare_${id}_tiehi_net]]
  set inputs 0
  set serial {}
  foreach entry $kinds {
    lassign $entry kind cell count
    set master [$db findMaster $cell]
    if {$master eq "NULL"} {
      error "the kit has no cell $cell"
    }
    for {set copy 0} {$copy < $count} {incr copy} {
      set index [expr {[dict exists $serial $kind] ? [dict get $serial $kind] : 0}]
      dict set serial $kind [expr {$index + 1}]
      set inst [odb::dbInst_create $block $master spare_${id}_${kind}_$index]
      $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      $inst setPlacementStatus PLACED
      lappend spares $inst
      switch -glob $kind {
        tielo {
          [$inst findITerm L] connect [lindex $tie_nets 0]
        }
        tiehi {
          [$inst findITerm H] connect [lindex $tie_nets 1]
        }
        flop_* {
          switch $kind {
            flop_core {set clock $core_clock}
            flop_ring {set clock $ring_clock}
            flop_gated {set clock [lindex [nearest $registers $x $y gated] 3]}
            flop_near {set clock [lindex [nearest $registers $x $y {core gated}] 3]}
          }
          [$inst findITerm CLK] connect $clock
          [$inst findITerm D] connect [lindex $tie_nets 0]
          [$inst findITerm SE] connect $scan_enable
        }
        default {
          foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
              $iterm connect [lindex $tie_nets [expr {$inputs % 2}]]
              incr inputs
            }
          }
        }
      }
    }
  }
}
global_connect

# PLACES
# The spares are legalised around their sites and then fixed, so that no later placement or repair moves them
detailed_placement
foreach inst $spares {
  $inst setPlacementStatus FIRM
  lassign [$inst getLocation] x y
  regexp {^spare_(c[0-9]+)_(.*)_[0-9]+$} [$inst getName] -> id kind
  puts $record [format "spare %s %s %.3f %.3f %s %s" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $id $kind]
}
close $record
puts "spares: [llength $spares] cells in [llength $sites] clusters"
