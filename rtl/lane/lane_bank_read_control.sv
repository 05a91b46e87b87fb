// Bank read enable and stall

module lane_bank_read_control (
  input  logic       output_ready,
  input  logic       replay_wait,
  input  logic       read_valid,
  input  logic       write_valid,
  output logic       advance_lookup,
  output logic       advance_source,
  output logic       read_issue,
  output logic [1:0][7:0] read_enable
);

  logic read_stall;

  // Every installed fill beat holds the reads of all sixteen banks, because a
  // read and a write of different words of one macro in a cycle is not
  // confirmed safe. L7 and L8 hold with the reads.
  assign read_stall = write_valid;

  // advance L7 and L8, and L5 and L6 with the queue while no sample waits
  assign advance_lookup = output_ready & ~read_stall;
  assign advance_source = advance_lookup & ~replay_wait;

  // read every bank for the sample in L8
  assign read_issue = advance_lookup & read_valid;
  assign read_enable = {16{read_issue}};

endmodule
