// Status LEDs: clock and link state until the control unit drives them
module zt_led_stub (
  input  logic       pll_a_locked,
  input  logic       pll_b_locked,
  input  logic       core_aligned,
  input  logic       links_locked,
  output logic [3:0] led
);

  assign led = {links_locked, core_aligned, pll_b_locked, pll_a_locked};

endmodule
