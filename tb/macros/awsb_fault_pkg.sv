// Fault injection controls shared by the simulation models of the memory macros.
package awsb_fault_pkg;

  // FLIP OF ONE READ BIT
  // A testbench sets flip_path, flip_address and flip_bit, then flip_armed.
  // The next read of word flip_address in a macro instance whose path ends
  // with flip_path returns that word with bit flip_bit inverted. The stored
  // word is unchanged. The model then clears flip_armed and counts flip_done.
  // Example path: "u_banks.u_data_2_1.u_macro" (bank 2, slice 1).
  bit          flip_armed   = 1'b0;
  string       flip_path    = "";
  int unsigned flip_address = 0;
  int unsigned flip_bit     = 0;
  int unsigned flip_done    = 0;

  function automatic bit path_matches(string instance_path);
    int offset;
    if (flip_path.len() == 0 || flip_path.len() > instance_path.len()) begin
      return 1'b0;
    end
    offset = instance_path.len() - flip_path.len();
    return instance_path.substr(offset, instance_path.len() - 1) == flip_path;
  endfunction

  // Called by a model on every read. Returns 1 once for the armed read.
  function automatic bit take_flip(string instance_path, int unsigned address);
    if (!flip_armed || address != flip_address || !path_matches(instance_path)) begin
      return 1'b0;
    end
    flip_armed = 1'b0;
    flip_done  = flip_done + 1;
    return 1'b1;
  endfunction

endpackage
