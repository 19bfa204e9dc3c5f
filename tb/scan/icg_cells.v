// The enable is latched while the clock is low, so a change of ENA or SE in
// the high phase never cuts a pulse short.
`define PAE_ICG(name) \
module name ( \
  input  CLK, \
  input  ENA, \
  input  SE, \
  output GCLK \
); \
  reg enable; \
  always @(CLK or ENA or SE) \
    if (!CLK) \
      enable = ENA | SE; \
  assign GCLK = CLK & enable; \
endmodule

`PAE_ICG(ICGx1_ASAP7_75t_L)
`PAE_ICG(ICGx1_ASAP7_75t_SL)
`PAE_ICG(ICGx1_ASAP7_75t_R)

`undef PAE_ICG
