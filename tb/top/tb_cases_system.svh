// Safety, reset and capture cases

  // settings of these cases, 1 if the case is one of them
  function automatic bit configure_system_case();
    return 1'b0;
  endfunction

  task automatic run_system_case(output bit handled);
    handled = 1'b0;
  endtask
