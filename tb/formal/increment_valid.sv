// No increment is registered without increment_valid
module increment_valid_check
  import acq_taps_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input logic newest_i,
  input logic newest_q,
  input logic [NUM_RATES-1:0][1:0][1:0] older_parity,
  input logic [11:0] period,
  input logic [acq_pkg::NUM_DWELLS-1:0] dwell,
  input logic history_valid,
  input logic history_window_end,
  input logic history_restart,
  input logic [NUM_RATES-1:0] rate_mask
);

  logic [acq_pkg::HYP_SLOTS-1:0] increment;
  logic [acq_pkg::NUM_DWELLS-1:0] increment_dwell;
  logic increment_valid;
  logic increment_window_end;
  logic increment_restart;

  acq_bank_syndrome u_syndrome (.*);

  // reset in the first cycle
  logic started = 1'b0;

  always_ff @(posedge clk) started <= 1'b1;

  always_comb begin
    if (!started) assume (!rst_n);
  end

  always_comb begin
    if (rst_n) assert (increment_valid || increment == '0);
  end

endmodule
