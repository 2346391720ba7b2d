// Latch-based clock gate, standing in for the kit cell in formal runs
module acq_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  logic open_q;

  always_latch begin
    if (!clk) open_q = enable || test_enable;
  end

  assign gated_clk = clk && open_q;

endmodule
