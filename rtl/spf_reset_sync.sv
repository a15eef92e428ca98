module spf_reset_sync #(
  parameter bit CLOCKED_ASSERTION = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_out
);

  logic released;

  // with a clocked assertion the pin is sampled, so the output falls at a
  // clk edge as well as rising at one
  spf_sync #(.WIDTH(1)) u_sync (
    .clk   (clk),
    .rst_n (CLOCKED_ASSERTION ? 1'b1 : rst_n),
    .d     (CLOCKED_ASSERTION ? rst_n : 1'b1),
    .q     (released)
  );

  // test mode hands the pin straight to every flop for scan
  assign rst_n_out = test_mode ? rst_n : released;

endmodule
