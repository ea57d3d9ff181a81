set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set sram_masters {fakeram_256x128 fakeram7_64x256 fakeram_256x64}
set_thread_count $::env(FLOW_THREADS)

# SLOW AND FAST CORNERS
# The SRAMs have a typical view only, so both corners read it and the constraints derate it
define_corners slow fast
foreach {corner process} {slow SS fast FF} {
  foreach vt {LVT RVT SLVT} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
  }
  foreach master $sram_masters {
    read_liberty -corner $corner $lib_dir/$master.lib
  }
}

# FLOW DERATES
# The router's extraction puts about 8% more capacitance on the routed wires than sign-off's, and its
# estimates can give a long wire over twice its routed delay, so short paths read slower in the flow than in
# sign-off. Hold is therefore timed with early data cells at 0.90 in place of the constraints' 0.95, and on
# estimated wires with early data wires at half their delay. Call this after every read_sdc, which puts the
# constraints' derates back.
proc flow_derates {wires} {
  set_timing_derate -early -data -cell_delay 0.90
  if {$wires eq "estimated"} {
    set_timing_derate -early -data -net_delay 0.50
  }
}
