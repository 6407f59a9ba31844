// Workload bench that writes the activity file for the power of a layout stage.
`timescale 1ns/1ps

module stage_power_bench;

  // The bench itself may not write files, so it runs unchanged in here.
  dmac_tb bench ();

  initial begin
    string activity_file;
    if (!$value$plusargs("activity=%s", activity_file))
      activity_file = "activity.saif";
    $dumpfile(activity_file);
    $dumpvars;
  end

endmodule
