module sram_ct (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        wr_en,
  input  logic [8:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic        rd_en,
  input  logic [8:0]  rd_addr,
  output logic [31:0] rd_data
);

  logic [31:0] dout1;
  logic        capture;
  logic        gclk;

  // port clocks
  // each port's clock is gated because the macro draws clock power at every edge, selected or not, and a gate stays
  // open in the cycle after an access so that the next edge deselects the port
  // scan_en opens every gate in shift and in reset, so that a reset leaves both ports deselected
  logic        wr_after;
  logic        wr_clk;
  logic        rd_clk;

  // the write port's select, a cycle later; the read port's is the read data register's capture flag below
  always_ff @(posedge clk) begin
    wr_after <= wr_en;
  end

  clock_gate u_write_port_gate (
    .clk(clk),
    .enable(wr_en || wr_after),
    .test_enable(scan_en),
    .gclk(wr_clk)
  );

  clock_gate u_read_port_gate (
    .clk(clk),
    .enable(rd_en || capture),
    .test_enable(scan_en),
    .gclk(rd_clk)
  );

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0(wr_clk),
    .csb0(~wr_en),
    .web0(1'b0),
    .wmask0(4'hf),
    .addr0(wr_addr),
    .din0(wr_data),
    .dout0(),
    .clk1(rd_clk),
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

  // design review P1: a port that registered itself selected at an edge of its clock gets the next edge of clk too,
  // so that no word line stays on while a port's clock stands low; the check follows the edges that reach the macro's
  // clock pins, and starts after scan_en has opened the gates once (in the first reset), since the macro's state
  // before it is unknown
`ifndef SYNTHESIS
  logic       opened_seen = 1'b0;
  logic [1:0] registered = 2'b00;  // the select that each port registered at the last edge that reached it
  logic [1:0] owed = 2'b00;        // ports that stood selected at the last rising edge of clk
  logic [1:0] reached = 2'b00;     // ports that the last rising edge of clk reached

  always @(posedge wr_clk) begin
    registered[0] <= wr_en === 1'b1;
    reached[0] <= 1'b1;
  end
  always @(posedge rd_clk) begin
    registered[1] <= rd_en === 1'b1;
    reached[1] <= 1'b1;
  end
  always @(posedge clk) begin
    opened_seen <= opened_seen || scan_en === 1'b1;
    owed <= registered;
  end
  always @(negedge clk) begin
    if (opened_seen && scan_en === 1'b0) begin
      assert (!owed[0] || reached[0]) else $error("sram_ct: the write port stayed selected while its clock was held");
      assert (!owed[1] || reached[1]) else $error("sram_ct: the read port stayed selected while its clock was held");
    end
    reached <= 2'b00;
  end
`endif

endmodule
