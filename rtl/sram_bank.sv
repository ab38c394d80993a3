module sram_bank (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        wr_en,
  input  logic [7:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  output logic [31:0] rd_data
);

  logic [31:0] dout1;
  logic        capture;
  logic        gclk;

  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0(clk),
    .csb0(~wr_en),
    .web0(1'b0),
    .wmask0(4'hf),
    .addr0(wr_addr),
    .din0(wr_data),
    .dout0(),
    .clk1(clk),
    .csb1(~rd_en),
    .addr1(rd_addr),
    .dout1(dout1)
  );

  // read data register
  always_ff @(posedge clk) begin
    capture <= rd_en;
  end

  clock_gate u_read_gate (
    .clk(clk),
    .enable(capture),
    .test_enable(scan_en),
    .gclk(gclk)
  );

  always_ff @(posedge gclk) begin
    rd_data <= dout1;
  end

  // the macro gives no defined data for a read of the word being written
  assert property (@(posedge clk) !(wr_en === 1'b1 && rd_en === 1'b1 && wr_addr == rd_addr));

endmodule
