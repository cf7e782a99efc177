// Cine loop cases

  // settings of the cine cases, 1 if the case is one of them
  function automatic bit configure_cine_case();
    return 1'b0;
  endfunction

  task automatic run_cine_case(output bit handled);
    handled = 1'b0;
  endtask
