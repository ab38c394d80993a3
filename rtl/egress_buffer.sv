module egress_buffer #(
  parameter int LANES = 4,
  localparam int GROUP_BITS = LANES > 4 ? 6 : 5
) (
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic                  link_clk,
  input  logic                  link_rst_n,
  input  logic                  scan_en,
  input  logic                  issue,
  input  logic [GROUP_BITS-1:0] issue_group,
  input  logic [1:0]            issue_symbol,
  input  logic                  issue_dir,
  input  logic [767:0]          line_result,
  input  logic [8/LANES-1:0]    done,
  input  logic                  status_request,
  input  logic [95:0]           status_report,
  output logic                  egress_room,
  output logic                  out_valid,
  input  logic                  out_ready,
  output logic [127:0]          out_data
);

  localparam int V = 8 / LANES;
  // an entry holds the status flag, the line, the group's header fields and the payload
  localparam int HEADER_BITS = GROUP_BITS + 3;
  localparam int ENTRY_BITS = HEADER_BITS + 100;

  logic [ENTRY_BITS-1:0] entry [16];
  logic [15:0]           entry_clock;

  logic [1:0][HEADER_BITS-1:0] header;
  logic [1:0][HEADER_BITS-1:0] header_next;
  logic [1:0]                  header_valid;
  logic [1:0]                  header_kept;
  logic [1:0]                  header_load;
  logic [HEADER_BITS-1:0]      issue_header;
  logic [2:0]                  line;
  logic [V-1:0]                visible;
  logic [7:0]                  line_visible;
  logic [7:0][95:0]            line_word;
  logic                        write_line;
  logic                        write_status;
  logic                        write;
  logic                        finish;
  logic [ENTRY_BITS-1:0]       write_word;
  logic [ENTRY_BITS-1:0]       output_word;
  logic [4:0]                  reserved;
  logic                        status_pending;
  logic                        status_new;
  logic [5:0]                  committed;
  logic                        status_room;
  logic                        status_room_issue;

  logic [4:0]       write_binary;
  logic [4:0]       write_gray;
  logic [4:0]       write_binary_next;
  logic [4:0]       write_gray_sync;
  logic [4:0]       write_binary_sync;
  logic [4:0]       read_binary;
  logic [4:0]       read_gray;
  logic [4:0]       read_binary_next;
  logic [4:0]       read_gray_sync;
  logic [4:0]       read_binary_sync;
  logic [4:0]       used;
  logic             load;
  logic             output_clock;

  // line visibility
  for (genvar l = 0; l < 8; l++) begin : g_line
    assign line_visible[l] = visible[l % V] || done[l % V];
  end

  assign write_line = line_visible[line];
  assign finish = write_line && line == 3'd7;
  // an issue in this cycle reserves eight entries that status_room did not count
  assign write_status = status_pending && (issue ? status_room_issue : status_room) && line == 3'd0 && !done[0];
  assign write = write_line || write_status;

  // write word
  assign line_word = line_result;

  always_comb begin
    if (write_status) begin
      write_word = {1'b1, (HEADER_BITS + 3)'(0), status_report};
    end else begin
      write_word = {1'b0, line, header[0], line_word[line]};
    end
  end

  // group headers
  assign issue_header = {issue_group, issue_symbol, issue_dir};
  assign header_kept[0] = finish ? header_valid[1] : header_valid[0];
  assign header_kept[1] = finish ? 1'b0 : header_valid[1];
  assign header_load[0] = (finish && header_valid[1]) || (issue && !header_kept[0]);
  assign header_load[1] = issue && header_kept[0];
  assign header_next[0] = header_kept[0] ? header[1] : issue_header;
  assign header_next[1] = issue_header;

  // the header queue changes only when a header is loaded, so its clock is gated by that
  logic header_clk;

  clock_gate u_header_gate (
    .clk(core_clk),
    .enable(header_load[0] || header_load[1]),
    .test_enable(scan_en),
    .gclk(header_clk)
  );

  always_ff @(posedge header_clk) begin
    for (int h = 0; h < 2; h++) begin
      if (header_load[h]) begin
        header[h] <= header_next[h];
      end
    end
  end

  // write control
  assign status_new = status_request && !status_pending;
  assign write_binary_next = write_binary + {4'b0000, write};

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      header_valid <= '0;
      line <= '0;
      visible <= '0;
      reserved <= '0;
      status_pending <= 1'b0;
      write_binary <= '0;
      write_gray <= '0;
    end else begin
      header_valid[0] <= header_kept[0] || issue;
      header_valid[1] <= header_kept[1] || (issue && header_kept[0]);
      line <= line + {2'b00, write_line};
      visible <= finish ? '0 : visible | done;
      reserved <= reserved + (issue ? 5'd8 : 5'd0) - {4'b0000, write_line};
      status_pending <= status_pending ? !write_status : status_request;
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  // entry storage
  for (genvar e = 0; e < 16; e++) begin : g_entry
    logic [ENTRY_BITS-1:0] word;

    clock_gate u_gate (
      .clk(core_clk),
      .enable(write && write_binary[3:0] == 4'(e)),
      .test_enable(scan_en),
      .gclk(entry_clock[e])
    );

    always_ff @(posedge entry_clock[e]) begin
      word <= write_word;
    end

    assign entry[e] = word;
  end

  // occupancy and room
  // used counts every write but lags the link side's reads, so both flags
  // err towards no room
  assign committed = 6'(used) + 6'(reserved) + 6'(status_pending);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      used <= '0;
      status_room <= 1'b0;
      status_room_issue <= 1'b0;
      egress_room <= 1'b0;
    end else begin
      used <= write_binary_next - read_binary_sync;
      status_room <= 6'(used) + 6'(reserved) + (issue ? 6'd8 : 6'd0) < 6'd16;
      status_room_issue <= 6'(used) + 6'(reserved) + (issue ? 6'd8 : 6'd0) < 6'd8;

      // a line write moves an entry from reserved to used and a status
      // write fills the pending beat's entry, so only new claims change
      // the committed sum
      if (issue) begin
        egress_room <= committed == 6'd0 && !status_new;
      end else begin
        egress_room <= committed + 6'(status_new) <= 6'd8;
      end
    end
  end

  // pointer crossings
  sync_bits #(.WIDTH(5)) u_write_sync (
    .clk(link_clk),
    .rst_n(link_rst_n),
    .d(write_gray),
    .q(write_gray_sync)
  );

  sync_bits #(.WIDTH(5)) u_read_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .d(read_gray),
    .q(read_gray_sync)
  );

  assign read_binary_sync = {read_gray_sync[4],
                             ^read_gray_sync[4:3],
                             ^read_gray_sync[4:2],
                             ^read_gray_sync[4:1],
                             ^read_gray_sync[4:0]};

  assign write_binary_sync = {write_gray_sync[4],
                              ^write_gray_sync[4:3],
                              ^write_gray_sync[4:2],
                              ^write_gray_sync[4:1],
                              ^write_gray_sync[4:0]};

  // output register
  assign load = write_gray_sync != read_gray && (!out_valid || out_ready);
  assign read_binary_next = read_binary + {4'b0000, load};

  always_ff @(posedge link_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      out_valid <= 1'b0;
      read_binary <= '0;
      read_gray <= '0;
    end else begin
      out_valid <= load || (out_valid && !out_ready);
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  clock_gate u_output_gate (
    .clk(link_clk),
    .enable(load),
    .test_enable(scan_en),
    .gclk(output_clock)
  );

  always_ff @(posedge output_clock) begin
    output_word <= entry[read_binary[3:0]];
  end

  // type 3 or 0 from one stored bit, unused header bits zero
  assign out_data = {output_word[ENTRY_BITS-1], output_word[ENTRY_BITS-1:96], (128 - ENTRY_BITS - 1)'(0), output_word[95:0]};

  // the checks start after the first reset, because the registers that they read are unknown before it,
  // whatever level the reset pin shows
`ifndef SYNTHESIS
  logic core_reset_seen = 1'b0;

  always @(posedge core_clk) begin
    core_reset_seen <= core_reset_seen || core_rst_n === 1'b0;
    if (core_reset_seen && core_rst_n === 1'b1) begin
      assert (line != 3'd0 || visible == '0);
      assert (!issue || !header_kept[1]);
      assert (!done[0] || (line == 3'd0 && header_valid[0]));
      assert (!write_line || header_valid[0]);
      assert (!write || 5'(write_binary - read_binary_sync) < 5'd16);
      assert (!finish || done == '0);
    end
  end

  logic link_reset_seen = 1'b0;

  always @(posedge link_clk) begin
    link_reset_seen <= link_reset_seen || link_rst_n === 1'b0;
    if (link_reset_seen && link_rst_n === 1'b1) begin
      assert (5'(write_binary_sync - read_binary) <= 5'd16);
    end
  end
`endif

endmodule
