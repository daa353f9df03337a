// AXI4-Lite bus of the testbench

interface psr_axi_if (input logic clk);

  logic        rst_n = 1'b0;
  logic        awvalid = 1'b0;
  logic        awready;
  logic [11:0] awaddr = '0;
  logic [2:0]  awprot = '0;
  logic        wvalid = 1'b0;
  logic        wready;
  logic [31:0] wdata = '0;
  logic [3:0]  wstrb = '0;
  logic        bvalid;
  logic        bready = 1'b0;
  logic [1:0]  bresp;
  logic        arvalid = 1'b0;
  logic        arready;
  logic [11:0] araddr = '0;
  logic [2:0]  arprot = '0;
  logic        rvalid;
  logic        rready = 1'b0;
  logic [31:0] rdata;
  logic [1:0]  rresp;
  int          reset_epoch = 0;

  // count reset assertions so that a transfer can tell it was dropped
  always @(negedge rst_n) reset_epoch++;

endinterface
