lassign $argv out_dir sdc
set rtl_files [lrange $argv 2 end]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# LVT first, since the first library gives the units; the SRAM views come last
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
foreach macro {fakeram_256x128 fakeram7_64x256 fakeram_256x64} {
  read_liberty $lib_dir/$macro.lib
}

# CELL CHOICE
# The platform's weak cells crowd pin access; DFFHQx4 has no scan twin, and scan cells come in with the scan swap
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DHLx* DLLx* SDF*}

# DESIGN RULES
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# CLOCK GATING
# Registers that share an enable get a clock gate in place of a hold multiplexer each. The flops behind the
# ready and valid outputs stay on the ungated clock, as the specification requires
set_clock_gating -cells ICGx1_ASAP7_75t_L -min_bits 4 -except {u_cmd_intake.cmd_ready u_window_buffer.ref_tready u_packer.pred_tvalid}

read_rtl -top cortes_mc {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out_dir/stages
write_hints $out_dir/stages
report_results
report_design_area > $out_dir/area.rpt
report_cell_usage > $out_dir/cells.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
write_register_record $out_dir/registers.tsv
write_netlist $out_dir/cortes_mc.v
