// Reset synchronizer and fan-out

module sct_reset_sync #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              rst_n,
  output logic [COPIES-1:0] rst
);

  logic meta;
  logic held;

  // Assert at once, release on the second edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta <= 1'b1;
      held <= 1'b1;
    end else begin
      meta <= 1'b0;
      held <= meta;
    end
  end

  // Fan out one registered copy per unit
  always_ff @(posedge clk) begin
    rst <= {COPIES{held}};
  end

endmodule
