// Configuration flash deselected until the flash controller exists
module zt_flash_stub (
  output logic flash_cs_n,
  output logic flash_mosi,
  input  logic flash_miso
);

  assign flash_cs_n = 1'b1;
  assign flash_mosi = 1'b0;

  // MCLK driven low
  USRMCLK u_mclk (.USRMCLKI(1'b0), .USRMCLKTS(1'b0));

  logic unused;
  assign unused = flash_miso;

endmodule
