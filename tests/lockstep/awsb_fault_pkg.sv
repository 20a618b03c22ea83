package awsb_fault_pkg;

  // FLIP OF ONE READ BIT
  // The variables match tb/macros/awsb_fault_pkg.sv, which this package replaces in the lockstep runs. Both
  // copies read the armed word in the same time step and both must see the flip, so a second read in that step
  // takes it as well. A read of the word at any other time is left alone, because the current RTL skips some
  // reads whose data is never used, and a flip held over would land on a later read of one copy only.
  bit          flip_armed   = 1'b0;
  string       flip_path    = "";
  int unsigned flip_address = 0;
  int unsigned flip_bit     = 0;
  int unsigned flip_done    = 0;

  realtime     taken_time   = -1.0;
  int unsigned taken_reads  = 0;

  function automatic bit path_matches(string instance_path);
    int offset;
    if (flip_path.len() == 0 || flip_path.len() > instance_path.len()) begin
      return 1'b0;
    end
    offset = instance_path.len() - flip_path.len();
    return instance_path.substr(offset, instance_path.len() - 1) == flip_path;
  endfunction

  function automatic bit take_flip(string instance_path, int unsigned address);
    if (address != flip_address || !path_matches(instance_path)) begin
      return 1'b0;
    end
    if (flip_armed) begin
      flip_armed  = 1'b0;
      flip_done   = flip_done + 1;
      taken_time  = $realtime;
      taken_reads = 1;
      return 1'b1;
    end
    if (taken_reads == 1 && $realtime == taken_time) begin
      taken_reads = 2;
      return 1'b1;
    end
    return 1'b0;
  endfunction

endpackage
