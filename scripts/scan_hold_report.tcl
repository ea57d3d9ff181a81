set start [clock milliseconds]
set root [file dirname [file dirname [file normalize [info script]]]]
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set sram_masters {fakeram_256x128 fakeram7_64x256 fakeram_256x64}
set layout $::env(SCAN_HOLD_LAYOUT)
set out $::env(SCAN_HOLD_OUT)
set sdc $root/constraints/cortes_mc_shift.sdc
if {[info exists ::env(SCAN_HOLD_SDC)]} {
  set sdc $::env(SCAN_HOLD_SDC)
}
foreach file [list $layout/final.def $layout/final.spef $sdc] {
  if {![file readable $file]} {
    error "cannot read $file"
  }
}
file mkdir $out

# FAST CORNER
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_FF_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_FF_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_FF_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_FF_nldm_211120.lib.gz
}
foreach master $sram_masters {
  read_liberty $lib_dir/$master.lib
}

# LAYOUT
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach master $sram_masters {
  read_lef $platform/lef/$master.lef
}
read_def $layout/final.def
set block [ord::get_db_block]

# SHIFT MODE
# The constraints pick the port budgets' reference register by timing, so the parasitics are read before
# them and again after their loads
read_spef $layout/final.spef
set ::clock_tree_built 1
read_sdc $sdc
read_spef $layout/final.spef

# The timer passes no rising clock edge through the kit's clock gate while its SE pin is held at 1, so the
# scan inputs behind a gate would go untimed. The case is moved from the port to the flops' SE pins, as
# sign-off does, and the gates pass the clock.
set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDFH*"]
unset_case_analysis [get_ports scan_en]
set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]
set_false_path -from [get_ports scan_en]
if {![llength [all_clocks]]} {
  error "$sdc defines no clock"
}
set worst_hold [worst_slack -min]

# TIMING LOOKUPS
proc arrival {pin side edge} {
  set value [get_property [get_pins $pin] arrival_${side}_$edge]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    error "no $side $edge arrival at $pin"
  }
  return $value
}

# Midway between early and late, as the skew check takes it
proc clock_arrival {pin} {
  expr {([arrival $pin min rise] + [arrival $pin max rise]) / 2.0}
}

proc data_arrival {pin} {
  expr {min([arrival $pin min rise], [arrival $pin min fall])}
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc input_iterms {inst} {
  lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}
}

# CLOCK BRANCHES
# The leaf drives the flop's clock pin and may be the gate itself. The top is the first gate above, else the
# port. The feed is the tree buffer above the gate (the leaf where ungated), down to which two flops under
# one feed share their clock path.
set gate_delay {}
proc clock_branch {inst} {
  global gate_delay
  set net [[$inst findITerm CLK] getNet]
  set leaf ""
  set top ""
  set feed ""
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {$leaf eq ""} {
      set leaf [$cell getName]
    }
    if {[string match ICG* $master]} {
      if {$top eq ""} {
        set top [$cell getName]
      }
      set net [[$cell findITerm CLK] getNet]
    } elseif {[string match BUF* $master]} {
      if {$top ne "" && $feed eq ""} {
        set feed [$cell getName]
      }
      set net [[$cell findITerm A] getNet]
    } else {
      error "clock of [$inst getName] passes $master [$cell getName]"
    }
  }
  set clock [[lindex [$net getBTerms] 0] getName]
  if {$top eq ""} {
    set top [expr {$clock eq "core_clk" ? "ungated" : $clock}]
  } elseif {![dict exists $gate_delay $top]} {
    set gate_clock [clock_arrival $top/CLK]
    dict set gate_delay $top [list $clock $gate_clock [expr {[clock_arrival $top/GCLK] - $gate_clock}]]
  }
  if {$leaf eq ""} {
    set leaf $top
  }
  if {$feed eq ""} {
    set feed [expr {$top in {ungated ring_clk} ? $leaf : $clock}]
  }
  list $leaf $top $clock $feed
}

# SCAN HOPS
proc scan_hop {inst} {
  set net [[$inst findITerm SI] getNet]
  set cells {}
  while 1 {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set ports [$net getBTerms]
      if {[llength $ports] != 1} {
        error "scan input of [$inst getName] has no driver"
      }
      return [list [[lindex $ports 0] getName] $cells]
    }
    set cell [$driver getInst]
    if {[string match SDFH* [[$cell getMaster] getName]]} {
      return [list [$cell getName] $cells]
    }
    set inputs [input_iterms $cell]
    if {[llength $inputs] != 1} {
      error "scan input of [$inst getName] is driven by [[$cell getMaster] getName] [$cell getName]"
    }
    set cells [linsert $cells 0 $cell]
    set net [[lindex $inputs 0] getNet]
  }
}

# Hold repair names its cells hold<N>. Other buffers and inverters on a hop come from the slew and
# timing repair of the launching flop's net.
proc cell_kind {cell} {
  if {[regexp {^hold\d+$} [$cell getName]]} {
    return hold
  }
  expr {[string match INV* [[$cell getMaster] getName]] ? "inverter" : "buffer"}
}

proc cause {launch_branch capture_branch} {
  lassign $launch_branch launch_leaf launch_top
  lassign $capture_branch capture_leaf capture_top
  set launch_gated [expr {$launch_top ni {ungated ring_clk}}]
  set capture_gated [expr {$capture_top ni {ungated ring_clk}}]
  if {$launch_leaf eq $capture_leaf} {
    return "same leaf"
  }
  if {$launch_gated && $capture_gated} {
    return [expr {$launch_top eq $capture_top ? "same gate, other leaf" : "other gate"}]
  }
  if {$launch_gated || $capture_gated} {
    return "gated next to ungated"
  }
  return "ungated, other leaf"
}

# The timer reports no reconvergence credit, so it is read from the required time less the constraints'
# hold uncertainty
set hold_uncertainty 8.0
set hops {}
set next {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set capture [$inst getName]
  lassign [scan_hop $inst] launch cells
  set capture_branch [clock_branch $inst]
  set capture_clock [clock_arrival $capture/CLK]

  # Cells on the hop
  set kinds {hold {} buffer {} inverter {}}
  set hold_delay 0.0
  set path {}
  foreach cell $cells {
    set kind [cell_kind $cell]
    lappend path "[$cell getName]([[$cell getMaster] getName])"
    dict lappend kinds $kind [lindex $path end]
    if {$kind eq "hold"} {
      set input [pin_name [lindex [input_iterms $cell] 0]]
      set output [pin_name [$cell findITerm Y]]
      set hold_delay [expr {$hold_delay + [data_arrival $output] - [data_arrival $input]}]
    }
  }

  # Hold check at the scan input
  set ends [find_timing_paths -to [get_pins $capture/SI] -path_delay min]
  if {[llength $ends] != 1} {
    error "no hold check at $capture/SI"
  }
  set end [lindex $ends 0]
  set slack [sta::time_sta_ui [$end slack]]
  set capture_late [sta::time_sta_ui [$end target_clk_delay]]
  set crpr [expr {$capture_late + $hold_uncertainty + [sta::time_sta_ui [$end margin]] \
    - [sta::time_sta_ui [$end data_required_time]]}]

  if {[$block findInst $launch] eq "NULL"} {
    set launch_branch [list port port $launch port]
    lassign {- - -} launch_clock skew check_skew
    set hop_cause "from or to a port"
  } else {
    set launch_branch [clock_branch [$block findInst $launch]]
    set launch_clock [format %.1f [clock_arrival $launch/CLK]]
    set skew [format %.1f [expr {$capture_clock - $launch_clock}]]
    set check_skew [format %.1f [expr {$capture_late - [arrival $launch/CLK min rise] - $crpr}]]
    set hop_cause [cause $launch_branch $capture_branch]
  }
  if {[dict exists $next $launch]} {
    error "$launch feeds two scan inputs"
  }
  dict set next $launch $capture
  dict set hops $capture [dict create launch $launch capture $capture launch_branch $launch_branch \
    capture_branch $capture_branch cause $hop_cause launch_clock $launch_clock \
    capture_clock [format %.1f $capture_clock] skew $skew crpr [format %.1f $crpr] check_skew $check_skew \
    slack [format %.1f $slack] hold_delay [format %.1f $hold_delay] \
    without [format %.1f [expr {$slack - $hold_delay}]] \
    path $path hold [dict get $kinds hold] buffer [dict get $kinds buffer] inverter [dict get $kinds inverter]]
}

# CHAIN ORDER
set ordered {}
foreach port [lsort -dictionary [dict keys $next scan_in*]] {
  regexp {\[(\d+)\]} $port -> chain
  set position 0
  set flop $port
  while {[dict exists $next $flop]} {
    set flop [dict get $next $flop]
    dict set hops $flop chain $chain
    dict set hops $flop position [incr position]
    lappend ordered $flop
  }
}
set unchained [expr {[dict size $hops] - [llength $ordered]}]
if {$unchained} {
  error "$unchained scan flops are on no chain from a scan_in port"
}

# HOP TABLE
set table [open $out/scan_hops.tsv w]
puts $table [join {chain position clock launch capture launch_leaf launch_top launch_feed capture_leaf
  capture_top capture_feed cause launch_clock_ps capture_clock_ps skew_ps crpr_ps check_skew_ps hold_slack_ps
  hold_cells hold_delay_ps slack_without_ps other_buffers inverters cells} \t]
foreach capture $ordered {
  set hop [dict get $hops $capture]
  dict with hop {
    puts $table [join [list $chain $position [lindex $capture_branch 2] $launch $capture \
      {*}[lmap index {0 1 3} {lindex $launch_branch $index}] {*}[lmap index {0 1 3} {lindex $capture_branch $index}] \
      $cause $launch_clock $capture_clock $skew $crpr $check_skew $slack [llength $hold] $hold_delay $without \
      [llength $buffer] [llength $inverter] [join $path " "]] \t]
  }
}
close $table

# SUMMARY
proc mean_max {values} {
  if {![llength $values]} {
    return [list - -]
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  list [format %.1f $mean] [format %.1f [tcl::mathfunc::max {*}$values]]
}

# A hop needs its hold cells where its slack less their own delay falls below zero, or below the 10 ps that
# the repair keeps at the tree and routing stages. The estimate keeps their wire and the launching pin's load.
set repair_margin 10.0
set causes {"same leaf" "same gate, other leaf" "other gate" "gated next to ungated" "ungated, other leaf"
  "from or to a port"}
set figures {}
foreach capture $ordered {
  set hop [dict get $hops $capture]
  set held [expr {[llength [dict get $hop hold]] > 0}]
  set state [expr {$held ? "held" : "clear"}]
  set feeds [expr {[lindex [dict get $hop launch_branch] 3] eq [lindex [dict get $hop capture_branch] 3] ? \
    "same feed" : "other feed"}]
  if {[dict get $hop cause] eq "from or to a port"} {
    set feeds port
  }
  foreach name [list [dict get $hop cause] $feeds total] {
    dict incr figures "$name hops"
    dict incr figures "$name held" $held
    dict incr figures "$name cells" [llength [dict get $hop hold]]
    dict incr figures "$name needed" [expr {$held && [dict get $hop without] < 0}]
    dict incr figures "$name margin" [expr {$held && [dict get $hop without] < $repair_margin}]
    dict incr figures "$name buffers" [llength [dict get $hop buffer]]
    dict incr figures "$name inverters" [llength [dict get $hop inverter]]
    dict incr figures "$name odd" [expr {[llength [dict get $hop inverter]] % 2}]
    if {[dict get $hop skew] ne "-"} {
      dict lappend figures "$name skew $state" [dict get $hop skew]
      dict lappend figures "$name check $state" [dict get $hop check_skew]
      dict lappend figures "$name crpr" [dict get $hop crpr]
    }
  }
}
proc figure {name key {none 0}} {
  expr {[dict exists $::figures "$name $key"] ? [dict get $::figures "$name $key"] : $none}
}

set summary [open $out/scan_hold_summary.txt w]
puts $summary "Scan shift hold by cause, FF corner, [file normalize $layout]"
puts $summary [format "worst hold slack %.1f ps" $worst_hold]
puts $summary ""
puts $summary [join {cause hops held hold_cells needed needed_10ps other_buffers inverters odd_inverters} \t]
foreach name [concat $causes total] {
  puts $summary [join [concat [list $name] [lmap key {hops held cells needed margin buffers inverters odd} \
    {figure $name $key}]] \t]
}
puts $summary ""
puts $summary "By the tree buffer that feeds the launching and the capturing gate (the leaf where ungated)"
puts $summary [join {feed hops held hold_cells check_held_mean check_held_max check_clear_mean check_clear_max} \t]
foreach name {"same feed" "other feed"} {
  puts $summary [join [list $name {*}[lmap key {hops held cells} {figure $name $key}] \
    {*}[mean_max [figure $name "check held" {}]] {*}[mean_max [figure $name "check clear" {}]]] \t]
}
foreach {label index} {"gate or ungated leaf" 1 "feed" 3} {
  set groups {}
  foreach capture $ordered {
    set branch [dict get $hops $capture capture_branch]
    set group [lindex $branch $index]
    if {$group in {ungated ring_clk}} {
      set group [lindex $branch 0]
    }
    dict set groups [list [dict get $hops $capture chain] $group] 1
  }
  puts $summary "groups of one chain under one $label: [dict size $groups]"
}

puts $summary ""
puts $summary "Clock skew capture minus launch, ps: nominal (midway arrivals) and as the hold check sees it"
puts $summary [join {cause skew_held_mean skew_held_max skew_clear_mean skew_clear_max check_held_mean
  check_held_max check_clear_mean check_clear_max crpr_mean} \t]
foreach name [concat $causes total] {
  set row [list $name]
  foreach key {"skew held" "skew clear" "check held" "check clear"} {
    lappend row {*}[mean_max [figure $name $key {}]]
  }
  lappend row [lindex [mean_max [figure $name crpr {}]] 0]
  puts $summary [join $row \t]
}

# CLOCK FIGURES
set arrivals {}
foreach capture $ordered {
  set hop [dict get $hops $capture]
  lassign [dict get $hop capture_branch] leaf top clock
  dict lappend arrivals "[expr {$top in {ungated ring_clk} ? "ungated" : "gated"}] $clock flops" \
    [dict get $hop capture_clock]
  dict lappend under $top [dict get $hop capture_clock]
}
dict for {gate figures} $gate_delay {
  lassign $figures clock gate_clock delay
  dict lappend arrivals "$clock gate clock pins" $gate_clock
  dict lappend arrivals "$clock gate delay CLK to GCLK" $delay
}
set spreads [lmap {top times} $under {
  expr {$top in {ungated ring_clk} ? [continue] : [tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}
}]
proc range_line {label values} {
  lassign [mean_max $values] mean max
  format "%-40s %6d %8.1f %8s %8s" $label [llength $values] [tcl::mathfunc::min {*}$values] $mean $max
}
puts $summary ""
puts $summary [format "%-40s %6s %8s %8s %8s" "clock figure, ps" count min mean max]
foreach kind [lsort [dict keys $arrivals]] {
  puts $summary [range_line $kind [dict get $arrivals $kind]]
}
puts $summary [range_line "flop arrival spread under one gate" $spreads]

# WORST HELD HOPS
puts $summary ""
puts $summary "Held hops with the most hold delay"
set held_hops {}
foreach capture $ordered {
  if {[llength [dict get $hops $capture hold]]} {
    lappend held_hops [list [dict get $hops $capture hold_delay] $capture]
  }
}
foreach entry [lrange [lsort -real -decreasing -index 0 $held_hops] 0 9] {
  set hop [dict get $hops [lindex $entry 1]]
  dict with hop {
    puts $summary "$launch ([join [lrange $launch_branch 0 1] { under }]) -> $capture\
      ([join [lrange $capture_branch 0 1] { under }]):\
      skew $skew ps, check skew $check_skew ps, hold slack $slack ps, hold delay $hold_delay ps,\
      cells [join $path { }]"
  }
}
puts $summary ""
puts $summary [format "run time %.0f s" [expr {([clock milliseconds] - $start) / 1000.0}]]
close $summary
puts "scan hold report: [llength $ordered] hops in $out"
