// Shared state of the lockstep bench's gate models
package lockstep_gates;

  int count = 0;
  int open_gates = 0;
  int record_handle = 0;

  function automatic int register();
    count++;
    return count - 1;
  endfunction

endpackage
