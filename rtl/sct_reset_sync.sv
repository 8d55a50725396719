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
  // The copies assert with the port as well, so that every unit is in reset
  // before its first clock edge, whatever state it starts from.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rst <= {COPIES{1'b1}};
    end else begin
      rst <= {COPIES{held}};
    end
  end

endmodule
