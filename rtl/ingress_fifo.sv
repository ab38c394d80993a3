module ingress_fifo #(
  parameter int LANES = 4
) (
  input  logic         link_clk,
  input  logic         link_rst_n,
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,
  output logic         rd_valid,
  output logic [127:0] rd_data,
  input  logic         rd_ready
);

  // the header's used bits, from the type down to the egress direction or the word address's lowest bit
  localparam int GROUP_BITS = LANES > 4 ? 6 : 5;
  localparam int HEADER_BITS = GROUP_BITS + 8;

  logic [HEADER_BITS+95:0] entry [8];
  logic [7:0]              entry_clock;
  logic [HEADER_BITS+95:0] head;

  logic [3:0] write_binary;
  logic [3:0] write_gray;
  logic [3:0] write_binary_next;
  logic [3:0] write_gray_next;
  logic [3:0] write_gray_sync;
  logic [3:0] read_binary;
  logic [3:0] read_gray;
  logic [3:0] read_binary_next;
  logic [3:0] read_gray_sync;
  logic [3:0] full_gray;
  logic       push;
  logic       pop;
  logic       core_alive;
  logic       core_alive_sync;
  logic [3:0] write_binary_sync;

  // write side
  assign full_gray = {~read_gray_sync[3:2], read_gray_sync[1:0]};
  assign push = in_valid && in_ready;
  assign write_binary_next = write_binary + {3'b000, push};
  assign write_gray_next = write_binary_next ^ (write_binary_next >> 1);

  always_ff @(posedge link_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      write_binary <= '0;
      write_gray <= '0;
    end else begin
      write_binary <= write_binary_next;
      write_gray <= write_gray_next;
    end
  end

  // in_ready looks at the pointer after this cycle's push and at a read
  // pointer that can only lag, so it never offers a slot that is not free
  always_ff @(posedge link_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= core_alive_sync && (write_gray_next != full_gray);
    end
  end

  // entry storage
  for (genvar e = 0; e < 8; e++) begin : g_entry
    logic [HEADER_BITS+95:0] word;

    clock_gate u_gate (
      .clk(link_clk),
      .enable(push && write_binary[2:0] == 3'(e)),
      .test_enable(scan_en),
      .gclk(entry_clock[e])
    );

    // the header bits below those are ignored on ingress and not stored
    always_ff @(posedge entry_clock[e]) begin
      word <= {in_data[127-:HEADER_BITS], in_data[95:0]};
    end

    assign entry[e] = word;
  end

  // pointer crossings
  sync_bits #(.WIDTH(4)) u_write_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .d(write_gray),
    .q(write_gray_sync)
  );

  sync_bits #(.WIDTH(4)) u_read_sync (
    .clk(link_clk),
    .rst_n(link_rst_n),
    .d(read_gray),
    .q(read_gray_sync)
  );

  // core domain out of reset
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_alive <= 1'b0;
    end else begin
      core_alive <= 1'b1;
    end
  end

  sync_bits #(.WIDTH(1)) u_alive_sync (
    .clk(link_clk),
    .rst_n(link_rst_n),
    .d(core_alive),
    .q(core_alive_sync)
  );

  // read side
  assign write_binary_sync = {write_gray_sync[3],
                              ^write_gray_sync[3:2],
                              ^write_gray_sync[3:1],
                              ^write_gray_sync[3:0]};

  assign rd_valid = write_gray_sync != read_gray;
  assign head = entry[read_binary[2:0]];
  assign rd_data = {head[HEADER_BITS+95:96], (32 - HEADER_BITS)'(0), head[95:0]};
  assign pop = rd_valid && rd_ready;
  assign read_binary_next = read_binary + {3'b000, pop};

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_binary <= '0;
      read_gray <= '0;
    end else begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  // the checks start after the first reset, because the registers that they read are unknown before it,
  // whatever level the reset pin shows
`ifndef SYNTHESIS
  logic link_reset_seen = 1'b0;

  always @(posedge link_clk) begin
    link_reset_seen <= link_reset_seen || link_rst_n === 1'b0;
    if (link_reset_seen && link_rst_n === 1'b1) begin
      assert (!push || write_gray != full_gray);
    end
  end

  logic core_reset_seen = 1'b0;

  always @(posedge core_clk) begin
    core_reset_seen <= core_reset_seen || core_rst_n === 1'b0;
    if (core_reset_seen && core_rst_n === 1'b1) begin
      assert (4'(write_binary_sync - read_binary) <= 4'd8);
    end
  end
`endif

endmodule
