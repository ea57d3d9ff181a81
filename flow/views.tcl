set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set out $::env(FLOW_OUT)
set views $::env(FLOW_VIEWS)
set process $::env(VIEW_PROCESS)
set_thread_count $::env(FLOW_THREADS)
file mkdir $views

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

# CONSTRAINTS FOR THE VIEWS
# The port driver would be counted into every arc of the timing model, so the views are written from the
# functional constraints without set_driving_cell
set source [open $::env(FLOW_SDC)]
set view_sdc [open $views/cortes_mc_views.sdc w]
foreach line [split [read $source] "\n"] {
  if {![string match {set_driving_cell*} [string trim $line]]} {
    puts $view_sdc $line
  }
}
close $source
close $view_sdc
read_sdc $views/cortes_mc_views.sdc

# PARASITICS
# The kit has one set of extraction rules, so one SPEF serves every corner
if {![file exists $views/cortes_mc.spef]} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $views/cortes_mc.spef
}
read_spef $views/cortes_mc.spef

# TIMING MODEL AND ABSTRACT
write_timing_model -library_name cortes_mc_$process $views/cortes_mc_$process.lib
if {$process eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/cortes_mc.lef
  write_verilog -remove_cells {TAPCELL_ASAP7_75t_L FILLER* DECAP*} $views/cortes_mc.v
}
