module hia_apb_bridge (
    input  pclk,
    input  prst,
    input  apb_psel,
    input  apb_penable,
    input  apb_pwrite,
    input  [11:0] apb_paddr,
    input  [31:0] apb_pwdata,
    input  [3:0] apb_pstrb,
    output [31:0] apb_prdata,
    output apb_pready,
    output apb_pslverr,
    input  clk,
    input  rst,
    output reg_req_valid,
    output reg_req_write,
    output [11:0] reg_req_addr,
    output [31:0] reg_req_wdata,
    output [3:0] reg_req_strb,
    input  reg_rsp_valid,
    input  [31:0] reg_rsp_rdata,
    input  reg_rsp_err
);

    assign apb_prdata = 0;
    assign apb_pready = 0;
    assign apb_pslverr = 0;
    assign reg_req_valid = 0;
    assign reg_req_write = 0;
    assign reg_req_addr = 0;
    assign reg_req_wdata = 0;
    assign reg_req_strb = 0;

endmodule
