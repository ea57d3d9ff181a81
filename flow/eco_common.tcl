proc step_time {name script} {
  set start [clock milliseconds]
  uplevel 1 $script
  puts [format "step %s %.1f s" $name [expr {([clock milliseconds] - $start) / 1000.0}]]
}

# Each threshold flavour has its own implant, so its gaps take fillers of the same flavour
set ::eco_fillers {}
foreach flavor {L R SL} {
  lappend ::eco_fillers FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}

proc is_filler {inst} {
  [$inst getMaster] isFiller
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

proc inst_box {inst} {
  set box [$inst getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Fillers as name, master, x, y and orientation
proc read_fillers {file} {
  set fillers {}
  if {[file exists $file]} {
    set handle [open $file]
    foreach line [split [string trim [read $handle]] \n] {
      if {$line ne "" && ![string match {#*} $line]} {
        lappend fillers $line
      }
    }
    close $handle
  }
  return $fillers
}

proc write_fillers {file fillers} {
  set handle [open $file w]
  foreach filler $fillers {
    puts $handle $filler
  }
  close $handle
}

# LEGALISATION AMONG LOCKED CELLS
# Legalises the given cells while every other cell stays locked. The placer needs free sites, so every
# filler is taken out first and put back afterwards with its own name and place, unless a cell now covers
# it. Fillers that an earlier step took out (originals) go back the same way, where a cell has left their
# spot. Only fillers in the way are thus lost, and the gaps beside the new cells are filled once the wires
# are in. A cell whose pins or obstructions short other nets' wires is placed again with a blockage over
# the spot it left, and so is one on a spot in ::eco_blocked_spots. Fillers that the caller has just taken
# out go back like those of the snapshot. Returns the fillers left out, which ::eco_left_out collects.
set ::eco_blocked_spots {}
set ::eco_left_out {}

proc filler_snapshot {} {
  set fillers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_filler $inst]} {
      lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  return $fillers
}

proc place_among_locked {cells report {originals {}} {taken {}}} {
  set block [ord::get_db_block]
  set moving {}
  foreach inst $cells {
    dict set moving [$inst getName] $inst
  }

  set fillers [concat $taken [filler_snapshot]]
  remove_fillers

  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moving [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set blockages {}
  foreach spot $::eco_blocked_spots {
    lappend blockages [odb::dbBlockage_create $block {*}$spot]
  }
  for {set round 1} {[llength $cells]} {incr round} {
    detailed_placement
    set shorted [shorted_cells $moving $report]
    if {[llength $shorted] == 0} break
    if {$round == 10} {
      error "cells still short other nets' wires after $round placements: [lmap inst $shorted {$inst getName}]"
    }
    foreach inst $shorted {
      lappend ::eco_blocked_spots [inst_box $inst]
      lappend blockages [odb::dbBlockage_create $block {*}[inst_box $inst]]
    }
    puts "ECO: [llength $shorted] cells placed again, away from other nets' wires"
  }
  foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Fillers of the snapshot can only be in the way of the cells that moved. Originals are tested against
  # every cell and filler of their row.
  set left_out [restore_fillers $fillers [rows_covered $cells]]
  if {[llength $originals]} {
    set left_out [concat $left_out [restore_fillers $originals [rows_covered [$block getInsts]]]]
  }
  global_connect
  lappend ::eco_left_out {*}$left_out
  return $left_out
}

# Every filler that this stage or an earlier one took out goes back where no cell stands now, as where a
# new cell was placed again or a repair took its own buffer out. Writes the fillers still out to the file.
proc restore_left_out {file} {
  set block [ord::get_db_block]
  set ::eco_left_out [restore_fillers [lsort -unique $::eco_left_out] [rows_covered [$block getInsts]]]
  global_connect
  write_fillers $file $::eco_left_out
}

# Boxes of the given cells by row
proc rows_covered {insts} {
  set covered {}
  foreach inst $insts {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set box [inst_box $inst]
    for {set y [lindex $box 1]} {$y < [lindex $box 3]} {incr y [$master getHeight]} {
      dict lappend covered $y $box
    }
  }
  return $covered
}

# Puts back the fillers that no covered box overlaps and returns the others
proc restore_fillers {fillers covered} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set masters {}
  set left_out {}
  foreach filler $fillers {
    lassign $filler name master x y orient
    if {[$block findInst $name] ne "NULL"} continue
    if {![dict exists $masters $master]} {
      dict set masters $master [$db findMaster $master]
    }
    set filler_master [dict get $masters $master]
    set box [list $x $y [expr {$x + [$filler_master getWidth]}] [expr {$y + [$filler_master getHeight]}]]
    set in_way 0
    if {[dict exists $covered $y]} {
      foreach cell_box [dict get $covered $y] {
        if {[overlaps $box $cell_box]} {
          set in_way 1
          break
        }
      }
    }
    if {$in_way} {
      lappend left_out $filler
      continue
    }
    set inst [odb::dbInst_create $block $filler_master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    $inst setSourceType DIST
  }
  return $left_out
}

# Cells among those given that the rule check finds in a short or spacing fault with any other object
proc shorted_cells {moving report} {
  set found {}
  foreach marker [rule_markers $report] {
    foreach source [dict get $marker sources] {
      if {[regexp {^inst:(.+)$} $source -> name] && [dict exists $moving $name]} {
        dict set found [dict get $moving $name] 1
      }
    }
  }
  dict keys $found
}

# Checks the whole layout and returns its markers, each with its kind, sources and box in database units
proc rule_markers {report} {
  drt::check_drc -output_file $report
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set markers {}
  set marker {}
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {[regexp {^violation type: (.*)$} $line -> kind]} {
      set marker [dict create kind $kind sources {}]
    } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      dict set marker sources [regexp -all -inline {\S+} $sources]
    } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line \
        -> x0 y0 x1 y1 layer]} {
      dict set marker box [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
      dict set marker layer $layer
      lappend markers $marker
    }
  }
  close $file
  return $markers
}

# WIRE PRINTS
# The full wire data of each signal net, to tell whether the router changed a net's wires at all
proc wire_prints {} {
  set prints {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    set print {}
    if {$wire ne "NULL"} {
      set entries [$wire length]
      for {set index 0} {$index < $entries} {incr index} {
        append print [$wire getOpcode $index] , [$wire getData $index] " "
      }
    }
    dict set prints [$net getName] $print
  }
  return $prints
}

# Nets, other than those given, whose wires differ between two sets of prints
proc changed_wires {before after expected} {
  set changed {}
  dict for {name print} $after {
    if {[dict exists $expected $name]} continue
    if {![dict exists $before $name] || [dict get $before $name] ne $print} {
      lappend changed $name
    }
  }
  return $changed
}

# HELD WIRES
# The detailed router pushes the wires of neighbouring nets aside to make way, dont_touch or not, and it
# does not see the wires of a net that is only marked special. Every other net's wires are therefore
# copied into special wires, which the router keeps clear of, and its own wires are set aside until the
# route is done.
proc hold_wires {routing} {
  set shape [odb::new_dbShape]
  set shapes [odb::new_dbWireShapeItr]
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [dict exists $routing [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set special [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $special $via {*}[$shape getViaXY] NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
    $wire detach
    $net setSpecial
    lappend held [list $net $wire $special]
  }
  return $held
}

proc release_wires {held} {
  foreach entry $held {
    lassign $entry net wire special
    odb::dbSWire_destroy $special
    $net clearSpecial
    $wire attach $net
  }
}

# ROUTES OF TOUCHED NETS
# Routes the nets given, which have no wires, with all others held. Where a rule marker of a routed net
# lies on one of the movable cells, or the router finds no way into its pin, the held wires leave no room
# there: the cell is placed again elsewhere, its nets lose their wires and the route is repeated. Returns
# the markers left.
proc route_touched {routing movable report originals} {
  global out
  set block [ord::get_db_block]
  set reach [expr {[$block getDbUnitsPerMicron] / 2}]
  for {set round 1} {1} {incr round} {
    # The router stops at once (DRT-0073) where held wires shut a pin in completely
    set held [hold_wires $routing]
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $report -verbose 1} message]
    set log [utl::teeStringEnd]
    release_wires $held
    set blocked {}
    if {$failed} {
      set names [regexp -all -inline {No access point for (\S+)/\S+ } $log]
      if {[llength $names] == 0 || $round == 8} {
        error $message
      }
      foreach {match name} $names {
        set inst [$block findInst $name]
        if {[lsearch -exact $movable $inst] < 0} {
          error "$message: [$inst getName] is shut in, and it may not move"
        }
        dict set blocked $inst 1
      }
      set markers {}
    } else {
      set markers [rule_markers $report]
      if {[llength $markers] == 0 || $round == 8} {
        return $markers
      }
    }

    foreach marker $markers {
      set routed 0
      foreach source [dict get $marker sources] {
        if {[regexp {^net:(.+)$} $source -> name] && [dict exists $routing $name]} {
          set routed 1
        }
      }
      if {!$routed} continue
      lassign [dict get $marker box] x0 y0 x1 y1
      set area [list [expr {$x0 - $reach}] [expr {$y0 - $reach}] [expr {$x1 + $reach}] [expr {$y1 + $reach}]]
      foreach inst $movable {
        if {[overlaps [inst_box $inst] $area]} {
          dict set blocked $inst 1
        }
      }
    }
    if {[dict size $blocked] == 0} {
      return $markers
    }
    foreach inst [dict keys $blocked] {
      lappend ::eco_blocked_spots [inst_box $inst]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
          odb::dbWire_destroy $wire
        }
        dict set routing [$net getName] $net
      }
    }
    puts "ECO: [dict size $blocked] cells with no way into a pin placed again (round $round)"
    set originals [concat $originals [place_among_locked [dict keys $blocked] $out/eco_place_drc.rpt $originals]]
  }
}

# Signal nets with two or more pins and no wires
proc unwired_nets {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
      lappend found [$net getName]
    }
  }
  return $found
}
