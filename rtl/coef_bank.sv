module coef_bank #(
  parameter int BANK = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        wr_en,
  input  logic [2:0]  wr_bank,
  input  logic [7:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  output logic [31:0] rd_data
);

  logic write;

  assign write = wr_en && wr_bank == 3'(BANK);

  sram_bank u_sram (
    .clk(clk),
    // the wrapper's gates stand open in shift and while the reset is asserted
    .scan_en(scan_en || !rst_n),
    .wr_en(write),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .rd_en(rd_en),
    .rd_addr(rd_addr),
    .rd_data(rd_data)
  );

endmodule
