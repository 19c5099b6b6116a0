// Reset synchronizer of plain flops, so both edges of the reset act on the clock
module l1d_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_out
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk) begin
    first_stage <= ~rst_n_in;
    second_stage <= first_stage;
  end

  assign rst_out = second_stage;

endmodule
