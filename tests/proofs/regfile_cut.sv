// ----------------------------------------------------------------------------
// regfile_cut.sv: register file whose read data are free values
// ----------------------------------------------------------------------------

module fakeregfile_32x46 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic        wen_in,
  input  logic [4:0]  raddr_in,
  input  logic [4:0]  waddr_in,
  input  logic [45:0] wdata_in,
  input  logic [45:0] wmask_in,
  output logic [45:0] rdata_out
);
endmodule
