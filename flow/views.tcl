set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set out $::env(FLOW_OUT)
set views $::env(FLOW_VIEWS)
set process $::env(VIEW_PROCESS)
set mode $::env(VIEW_MODE)
set_thread_count $::env(FLOW_THREADS)
file mkdir $views/work

# LIBERTY OF ONE CORNER
# One corner a session, since a session with several corners writes the slow clock-to-output into every view
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
}
foreach master {fakeram_256x128 fakeram7_64x256 fakeram_256x64} {
  read_liberty $lib_dir/$master.lib
}
read_db $out/final.odb

# CONSTRAINTS OF THE MODE
# The port driver would be counted into every arc of the timing model, the clock's too, so the views are
# written from the mode's constraints without set_driving_cell
set mode_sdc [open $::env(VIEW_SDC)]
set mode_lines [split [read $mode_sdc] "\n"]
close $mode_sdc
set bare_sdc_file $views/work/cortes_mc_${mode}_without_drivers.sdc
set bare_sdc [open $bare_sdc_file w]
foreach line $mode_lines {
  if {![string match {set_driving_cell*} [string trim $line]]} {
    puts $bare_sdc $line
  }
}
close $bare_sdc

# The SDC picks the port budgets' reference register by timing, so the parasitics are read before it and
# again after its loads. The models are written at the grade that make exports, and serve every grade,
# since no arc of a model depends on the clock period.
read_spef $out/final.spef
set ::clock_tree_built 1
read_sdc $bare_sdc_file
read_spef $out/final.spef

# TIMING MODEL
write_timing_model -library_name cortes_mc_${mode}_$process $views/cortes_mc_${mode}_$process.lib

# CLOCK ARRIVAL AT THE REGISTERS
# The mean over each clock's registers, and the early and late arrival at the register that the port budgets
# count from, all from the clock pin
set arrival [open $views/work/arrival_${mode}_$process.txt w]
foreach clock {core_clk ring_clk} {
  set reference [lindex [at_mean_arrival $clock] 3]
  with_output_to_variable text [list report_arrival -digits 3 $reference]
  if {![regexp "\\($clock \\^\\) r (\[0-9.\]+):(\[0-9.\]+)" $text -> early late]} {
    puts "no rising arrival of $clock at [get_full_name $reference]"
    exit 1
  }
  puts $arrival [format "%s %s %.1f %.1f %.1f" $clock [get_full_name $reference] [mean_clock_arrival $clock] $early $late]
}
close $arrival

# CONSTRAINTS FOR THE INTEGRATOR
# Written once every corner of the mode has its arrival figures. The block's budgets count from the mean
# arrival at its registers, which its own constraints find by timing the tree. Around the timing model they
# count from the clock pin, so each budget takes the arrival of the reference register at the corner, late
# for a maximum delay and early for a minimum, as the timer reads a reference pin. The clock crossings lie
# inside the block, so their exceptions stay out.
# A variable that the mode's constraints take from a table of CORE_GRADE gives one file for each grade of
# the table (cortes_mc_func_1g1.sdc for 1.1 GHz), with that grade's value written in, so that the integrator
# needs no environment.
proc write_integrator_sdc {path grade grade_tables arrival_lines mode_lines} {
  set sdc [open $path w]
  puts $sdc "# CORNER"
  puts $sdc "# Clock arrival at the block's reference port register, early and late, in ps after the clock pin."
  puts $sdc "# Set cortes_mc_corner to SS, TT or FF before reading this file; the default is SS."
  puts $sdc "if {!\[info exists cortes_mc_corner\]} {"
  puts $sdc "  set cortes_mc_corner SS"
  puts $sdc "}"
  puts $sdc "set cortes_mc_arrival {"
  foreach line $arrival_lines {
    puts $sdc $line
  }
  puts $sdc "}"
  puts $sdc "proc cortes_mc_arrival {clock side} {"
  puts $sdc "  set times \[dict get \$::cortes_mc_arrival \$::cortes_mc_corner \$clock\]"
  puts $sdc "  lindex \$times \[expr {\$side eq \"late\"}\]"
  puts $sdc "}"

  set budget_clock {}
  set section ""
  foreach line $mode_lines {
    set trimmed [string trim $line]
    if {[regexp {^set (\w+) \[dict get } $trimmed -> name] && [dict exists $grade_tables $name]} {
      continue
    }
    if {[string match {#*CORE_GRADE*} $trimmed]} {
      set line "# Speed grade $grade GHz"
    }
    dict for {name table} $grade_tables {
      regsub -all "\\\$$name\\M" $line [dict get $table $grade] line
    }
    set trimmed [string trim $line]

    if {[regexp {^# ([A-Z ]+)$} $trimmed -> section]} {
      if {$section eq "CLOCK CROSSINGS"} {
        continue
      }
      puts $sdc ""
    }
    if {$section eq "CLOCK CROSSINGS" || $trimmed eq ""} {
      continue
    }
    if {[regexp {^set (\w+) \[at_mean_arrival (\w+)\]} $trimmed -> name clock]} {
      dict set budget_clock $name $clock
      continue
    }
    if {$trimmed eq "source /opt/signoff/sdc.tcl"} {
      continue
    }
    if {[string match {*get_lib_cells*fakeram*} $trimmed] || [string match {*SRAM macros*} $trimmed]} {
      continue
    }

    if {[regexp {^create_clock -name (\w+) } $trimmed -> clock]} {
      puts $sdc $line
      puts $sdc "set_propagated_clock \[get_clocks $clock\]"
      continue
    }

    # Clocks arrive at the block's pins from the integrator's own tree
    if {[string match {set_driving_cell*\[all_inputs\]} $trimmed]} {
      puts $sdc [string map {{[all_inputs]} {[all_inputs -no_clocks]}} $line]
      continue
    }

    if {[regexp {^(set_(?:input|output)_delay) \{\*\}\$(\w+) -(max|min) ([0-9.]+) (.*)$} $trimmed \
      -> command name side value ports]} {
      set clock [dict get $budget_clock $name]
      set arrival [expr {$side eq "max" ? "late" : "early"}]
      set operator [expr {$command eq "set_input_delay" ? "+" : "-"}]
      puts $sdc "$command -clock $clock -$side \[expr {$value $operator \[cortes_mc_arrival $clock $arrival\]}\] $ports"
      continue
    }

    # The model folds the synchronizer's clock latency into each reset's check, which a bound that ignores
    # latency then leaves out, so the bound is shortened by the early arrival of that clock
    if {[regexp {^set_max_delay -ignore_clock_latency ([0-9.]+) -from \[get_ports \{([^\}]+)\}\]$} $trimmed \
      -> value names]} {
      foreach name $names {
        with_output_to_variable text [list report_checks -from [get_ports $name] -path_delay max]
        if {![regexp {Endpoint: .*?clock (\w+)\)} $text -> clock]} {
          puts "no clocked endpoint behind $name"
          exit 1
        }
        puts $sdc "set_max_delay -ignore_clock_latency \[expr {$value - \[cortes_mc_arrival $clock early\]}\] -from \[get_ports $name\]"
      }
      continue
    }

    if {[string match {*\$*_outside*} $trimmed] || [string match {*::env(*} $trimmed]} {
      puts "no rule for the constraint line: $trimmed"
      exit 1
    }
    puts $sdc $line
  }
  close $sdc
}

set corners {SS TT FF}
set complete 1
foreach corner $corners {
  if {![file exists $views/work/arrival_${mode}_$corner.txt]} {
    set complete 0
  }
}
if {$complete} {
  set arrival_lines {}
  foreach corner $corners {
    set figures [open $views/work/arrival_${mode}_$corner.txt]
    set entries {}
    foreach line [split [string trim [read $figures]] "\n"] {
      lassign $line clock reference mean early late
      lappend entries "$clock {$early $late}"
    }
    close $figures
    lappend arrival_lines "  $corner {[join $entries { }]}"
  }

  set grade_tables {}
  foreach line $mode_lines {
    if {[regexp {^set (\w+) \[dict get \{([^\}]*)\} \$::env\(CORE_GRADE\)\]$} [string trim $line] -> name table]} {
      dict set grade_tables $name $table
    }
  }
  if {[dict size $grade_tables]} {
    # Only the grades that the layout is offered at (its settings' grades)
    source $::env(FLOW_SETTINGS)
    foreach grade [dict keys [lindex [dict values $grade_tables] 0]] {
      if {$grade ni $grades} continue
      set path $views/cortes_mc_${mode}_[string map {. g} $grade].sdc
      write_integrator_sdc $path $grade $grade_tables $arrival_lines $mode_lines
    }
  } else {
    write_integrator_sdc $views/cortes_mc_$mode.sdc "" {} $arrival_lines $mode_lines
  }
}

# ABSTRACT AND NETLIST
# The abstract blocks each metal layer that the block uses over the whole die, but no cut layer. Each via
# layer under the top used metal is blocked as well, so that no router can place a cut into the block where
# its metals would have no room.
if {$process eq "SS" && $mode eq "func"} {
  write_abstract_lef -bloat_occupied_layers $views/work/cortes_mc_abstract.lef
  write_verilog -remove_cells {TAPCELL_ASAP7_75t_L FILLER* DECAP*} $views/cortes_mc.v

  set abstract [open $views/work/cortes_mc_abstract.lef]
  set lef_lines [split [read $abstract] "\n"]
  close $abstract
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set outline [format "%g %g %g %g" [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
    [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
  set blocked {}
  foreach line $lef_lines {
    if {[regexp {^\s+LAYER (M\d) ;} $line -> layer]} {
      lappend blocked $layer
    }
  }
  set top_metal [lindex [lsort -dictionary $blocked] end]
  set lef [open $views/cortes_mc.lef w]
  set in_obstruction 0
  foreach line $lef_lines {
    if {[string trim $line] eq "OBS"} {
      set in_obstruction 1
    }
    if {$in_obstruction && [string trim $line] eq "END"} {
      for {set level 1} {$level < [string range $top_metal 1 end]} {incr level} {
        puts $lef "    LAYER V$level ;"
        puts $lef "     RECT  $outline ;"
      }
      set in_obstruction 0
    }
    puts $lef $line
  }
  close $lef
}
