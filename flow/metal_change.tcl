# CONNECTIONS OF A METAL-ONLY CHANGE
# The change table (eco/metal_change.txt) names each spare pin and what it connects to. Nets are found in the
# database that is open, so the same table serves the released placed netlist and its routed layout, whose
# repair cells differ.

proc read_change_table {file} {
  set rows {}
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    set line [string trim [regsub {#.*$} $line {}]]
    if {$line eq ""} continue
    if {[llength $line] != 4} {
      error "$file: cannot read '$line'"
    }
    lappend rows $line
  }
  close $handle
  return $rows
}

# Spares with the inputs that leave the ties, as eco/spares_used.txt lists them
proc read_used_spares {file} {
  set used {}
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    set line [string trim [regsub {#.*$} $line {}]]
    if {$line eq ""} continue
    dict set used [lindex $line 0] [list [lindex $line 1] [lsort [lrange $line 2 end]]]
  }
  close $handle
  return $used
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc master_of {iterm} {
  [[$iterm getInst] getMaster] getName
}

# Whether a net comes from the core reset register through buffers and inverters alone
proc from_core_reset {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {[$inst getName] eq {core_rst$_DFF_P_}} {
      return 1
    }
    if {![string match {BUF*} [master_of $driver]] && ![string match {INV*} [master_of $driver]]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
  return 0
}

# CLOCK GATES OF A COUNTER
# Each register of u_core_regs.COUNTER is followed up its clock net, through the tree's buffers, to its gate
proc counter_gates {counter} {
  set block [ord::get_db_block]
  set gates {}
  set registers 0
  foreach inst [$block getInsts] {
    # Database names keep the netlist's escapes (error_count\[0\])
    if {[string first "u_core_regs.${counter}\[" [string map {\\ {}} [$inst getName]]] != 0} continue
    incr registers
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
      set driver [driver_of $net]
      if {$driver eq "NULL"} {
        error "[$inst getName]: no clock gate above it"
      }
      if {[string match {ICG*} [master_of $driver]]} {
        dict set gates [[$driver getInst] getName] [$driver getInst]
        break
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
  }
  if {$registers != 16} {
    error "$counter: $registers registers found, 16 expected"
  }
  return [dict values $gates]
}

# ERROR TERM OF A COUNTER
# The gates' enable is the error pulse ORed with the core reset. Going back from the enable through buffers
# and inverters, the first gate with two inputs joins the two: the input that does not come from the reset
# carries the pulse, and the change goes there alone, so that a reset still loads 0 into a full counter.
proc error_term {counter} {
  set enables {}
  foreach gate [counter_gates $counter] {
    dict set enables [[[$gate findITerm ENA] getNet] getName] 1
  }
  if {[dict size $enables] != 1} {
    error "$counter: its clock gates have [dict size $enables] enable nets, one expected"
  }
  set net [[ord::get_db_block] findNet [lindex [dict keys $enables] 0]]
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver [driver_of $net]
    set inst [$driver getInst]
    set inputs {}
    set terms {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      lappend inputs $iterm
      if {![from_core_reset [$iterm getNet]]} {
        lappend terms $iterm
      }
    }
    if {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
      continue
    }
    if {[llength $inputs] != 2 || [llength $terms] != 1} {
      error "$counter: [$inst getName] ([master_of $driver]) does not join the error pulse with the reset"
    }
    return [lindex $terms 0]
  }
  error "$counter: no gate joins the error pulse with the reset"
}

# APPLY THE TABLE
# Returns a dict: nets whose pins change (touched), the new nets, and one line per changed pin (pins)
proc apply_change {table used_file} {
  set block [ord::get_db_block]
  set used [read_used_spares $used_file]

  # Every name is resolved before anything is connected
  set terms {}
  set lifted {}
  foreach row $table {
    lassign $row counter spare pin signal
    if {![dict exists $used $spare]} {
      error "$spare is not in $used_file"
    }
    set inst [$block findInst $spare]
    if {$inst eq "NULL"} {
      error "$spare is not in the layout"
    }
    if {[[$inst getMaster] getName] ne [lindex [dict get $used $spare] 0]} {
      error "$spare is a [[$inst getMaster] getName], $used_file has [lindex [dict get $used $spare] 0]"
    }
    if {![dict exists $terms $counter]} {
      set term [error_term $counter]
      dict set terms $counter [list $term [$term getNet]]
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "$spare has no pin $pin"
    }
    if {[$iterm isInputSignal]} {
      dict lappend lifted $spare $pin
      set tie [$iterm getNet]
      if {$tie eq "NULL" || ![string match "spare_*_tie*_net" [$tie getName]]} {
        error "$spare/$pin is not on a tie net"
      }
    }
  }
  dict for {spare entry} $used {
    set listed [lindex $entry 1]
    set connected [expr {[dict exists $lifted $spare] ? [lsort [dict get $lifted $spare]] : {}}]
    if {$listed ne $connected} {
      error "$spare: $used_file lists inputs {$listed}, the change table connects {$connected}"
    }
  }

  # Spares and their tie nets are dont_touch in the database, to keep repair steps off them. The change
  # lifts that for its own connections and sets it again.
  set kept {}
  foreach spare [dict keys $used] {
    set inst [$block findInst $spare]
    lappend kept $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] isDoNotTouch]} {
        lappend kept [$iterm getNet]
      }
    }
  }
  set kept [lsort -unique $kept]
  foreach object $kept {
    $object setDoNotTouch 0
  }

  set touched {}
  set new_nets {}
  set pins {}
  foreach row $table {
    lassign $row counter spare pin signal
    set inst [$block findInst $spare]
    set iterm [$inst findITerm $pin]
    lassign [dict get $terms $counter] term term_net

    if {[$iterm isOutputSignal]} {
      if {$signal ne "sink"} {
        error "$spare/$pin is an output, and its signal must be sink"
      }
      set net [spare_output $spare $pin]
      dict set new_nets [$net getName] 1
      set old [$term getNet]
      $term disconnect
      $term connect $net
      dict set touched [$old getName] 1
      dict set touched [$net getName] 1
      lappend pins [list [[$term getInst] getName] [[$term getMTerm] getName] [$old getName] [$net getName]]
      continue
    }

    if {$signal eq "term"} {
      set net $term_net
    } elseif {[regexp {^(spare_\S+)/(\S+)$} $signal -> source source_pin]} {
      set net [spare_output $source $source_pin]
      dict set new_nets [$net getName] 1
    } else {
      set net [$block findNet $signal]
      if {$net eq "NULL"} {
        error "$signal, wanted at $spare/$pin, is not in the layout"
      }
    }
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    dict set touched [$old getName] 1
    dict set touched [$net getName] 1
    lappend pins [list $spare $pin [$old getName] [$net getName]]
  }
  foreach object $kept {
    $object setDoNotTouch 1
  }
  return [dict create touched [dict keys $touched] new_nets [dict keys $new_nets] pins $pins]
}

# The net on a spare's output, made on first use
proc spare_output {spare pin} {
  set block [ord::get_db_block]
  set name eco_${spare}_[string tolower $pin]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    set iterm [[$block findInst $spare] findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
      error "$spare/$pin is already connected"
    }
    $iterm connect $net
  }
  return $net
}
