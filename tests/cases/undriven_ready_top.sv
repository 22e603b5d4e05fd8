// Top with an undriven request ready

module andijan_lsu (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [2:0]   req_op,
  input  logic [31:0]  req_addr,
  input  logic [15:0]  req_wstrb,
  input  logic [127:0] req_wdata,
  input  logic [55:0]  req_index,
  input  logic [5:0]   req_tag,
  output logic         resp_valid,
  output logic [5:0]   resp_tag,
  output logic [127:0] resp_data,
  output logic         resp_error,
  output logic         l2_req_valid,
  input  logic         l2_req_ready,
  output logic         l2_req_write,
  output logic [27:0]  l2_req_addr,
  output logic [127:0] l2_req_data,
  input  logic         l2_rsp_valid,
  output logic         l2_rsp_ready,
  input  logic [127:0] l2_rsp_data,
  input  logic         l2_rsp_error,
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,
  input  logic         scan_en,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  // Every output is tied off except req_ready, which stays unknown
  assign resp_valid = 1'b0;
  assign resp_tag = '0;
  assign resp_data = '0;
  assign resp_error = 1'b0;
  assign l2_req_valid = 1'b0;
  assign l2_req_write = 1'b0;
  assign l2_req_addr = '0;
  assign l2_req_data = '0;
  assign l2_rsp_ready = 1'b1;
  assign ahb_hreadyout = 1'b1;
  assign ahb_hrdata = '0;
  assign ahb_hresp = 1'b0;
  assign scan_out = '0;

endmodule
