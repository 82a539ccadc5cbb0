// Clock gate model of the reset check

module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latched;

  // Latch the enable while the clock is low
  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  // Hold the gated clock low while the latched enable is unknown. Icarus takes a change from 0 to x
  // as a rising edge, which would clock the register behind the gate and hide a missing reset.
  assign GCLK = CLK & (enable_latched === 1'b1);

endmodule
