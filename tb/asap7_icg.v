// read_liberty leaves out clock-gating cells, so this one is modelled here: the enable latch is open while CLK is low
module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA;
  input SE;
  input CLK;

  reg enable;

  always @*
    if (!CLK) enable = ENA | SE;

  assign GCLK = CLK & enable;
endmodule
