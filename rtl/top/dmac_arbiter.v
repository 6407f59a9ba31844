// Bank arbiter between the heads of lists A and B.
module dmac_arbiter (
  input  wire       clk,
  input  wire       core_reset,
  input  wire       head_a_valid,
  input  wire [1:0] head_a_bank,
  input  wire       head_b_valid,
  input  wire [1:0] head_b_bank,
  output wire       grant_a,
  output wire       grant_b
);

  reg  priority_b; // list B wins the next conflict
  wire conflict;

  // Both heads on one bank
  assign conflict = head_a_valid & head_b_valid & (head_a_bank == head_b_bank);

  assign grant_a = head_a_valid & ~(conflict & priority_b);
  assign grant_b = head_b_valid & ~(conflict & ~priority_b);

  // ROUND ROBIN
  always @(posedge clk) begin
    if (core_reset)
      priority_b <= 1'b0;
    else if (conflict)
      priority_b <= ~priority_b;
  end

endmodule
