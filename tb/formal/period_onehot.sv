// The period counter value stays one-hot after reset
module period_onehot_check
  import acq_taps_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input logic scan_en,
  input logic symbol_valid,
  input logic sign_i,
  input logic sign_q,
  input logic restart
);

  logic newest_i;
  logic newest_q;
  logic [NUM_RATES-1:0][1:0][1:0] older_parity;
  logic [11:0] period;
  logic [acq_pkg::NUM_DWELLS-1:0] dwell;
  logic history_valid;
  logic history_window_end;
  logic history_restart;

  acq_bank_history u_history (.*);

  // reset in the first cycle, and scan held off
  logic started = 1'b0;

  always_ff @(posedge clk) started <= 1'b1;

  always_comb begin
    if (!started) assume (!rst_n);
    assume (!scan_en);
    assert (end_on_q(0) == 12'hFFF);
    if (started) assert (period != 0 && (period & (period - 1)) == 0);
  end

endmodule
