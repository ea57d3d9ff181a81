package cmc_sync_jitter;

  // Half of the changes at a synchronizer's input are taken one edge late
  function automatic bit take_late();
    return $urandom_range(1) == 1;
  endfunction

endpackage
