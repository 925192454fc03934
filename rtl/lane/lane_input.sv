// Sample capture on the falling edge of clk, retimed to the rising edge
module lane_input (
  input  logic         clk,
  input  logic         rst_n_clk,
  input  logic [191:0] rx_data,
  input  logic         rx_valid,
  output logic [191:0] sample_data,
  output logic         sample_valid
);

  logic [191:0] capture_data;
  logic         capture_valid;

  // The macro launches 355 ps after its rising edge against a deep clock tree, so we
  // capture on the falling edge, where hold is met without delay cells.
  always_ff @(negedge clk) begin
    capture_data <= rx_data;
    capture_valid <= rx_valid;
  end

  always_ff @(posedge clk) begin
    sample_data <= capture_data;
    if (!rst_n_clk) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= capture_valid;
    end
  end

endmodule
