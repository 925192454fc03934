// Simulation stand-in for the library's clock gate, for the project's own runs only.
// The enable is taken at the falling edge, which equals the cell's low-transparent latch
// for enables that settle within the high phase, and avoids a race at the rising edge.
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latched;

  initial enable_latched = 1'b0;

  always @(negedge CLK) begin
    enable_latched <= ENA | SE;
  end

  assign GCLK = CLK & enable_latched;

endmodule
