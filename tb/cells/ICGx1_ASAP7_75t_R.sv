// Clock gate cell model

// Behavioural stand-in for the kit's integrated clock gate, for the
// project's own lint and simulations. The sign-off command brings its own
// cell models and does not read this file.
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latch;

  // Open the latch while the clock is low
  always_latch begin
    if (!CLK) enable_latch = ENA | SE;
  end

  assign GCLK = CLK & enable_latch;

endmodule
