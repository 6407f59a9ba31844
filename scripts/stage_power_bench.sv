`timescale 1ns/1ps

// The bench runs unchanged inside this module, which only opens the
// activity file: the bench itself must not write files.
module stage_power_bench;

  dmac_tb bench ();

  initial begin
    string activity_file;
    if (!$value$plusargs("activity=%s", activity_file))
      activity_file = "activity.saif";
    $dumpfile(activity_file);
    $dumpvars;
  end

endmodule
