// Row-pose register file

module pose_file #(
  parameter int ENTRIES = 16
) (
  input  logic                  core_clk,
  input  logic                  core_reset,
  input  logic                  scan_en,
  input  logic                  write_enable,
  input  logic [3:0]            write_entry,
  input  logic [127:0]          write_data,
  input  logic [3:0][3:0]       read_entry,
  output logic [3:0][127:0]     read_data
);

  localparam int PORTS = 4;

  // Stop the build for an unsupported depth
  // An instance of a module that does not exist fails elaboration in every
  // tool, without a system task in the RTL.
  if ((ENTRIES % 2 != 0) || (ENTRIES < 12) || (ENTRIES > 16)) begin : g_unsupported_entries
    pose_file_entries_unsupported u_unsupported ();
  end

  // Reset seen, so that checks start after the first reset
  logic reset_seen = 1'b0;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      reset_seen <= 1'b1;
    end
  end

  // Entries as a packed array, since each has a clock of its own
  // An entry keeps h21, h20, h12, h10 and h02. The integrator always
  // writes h00 and h11 as 1.0 and h01 as sat16(-h10), so the read ports
  // form those three instead of holding them in every entry.
  localparam int STORED = 80;
  localparam logic [15:0] UNITY = 16'h4000;

  logic [ENTRIES-1:0][STORED-1:0] entry_data;

  // Write port, one clock gate for each entry
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic write_hit;
    logic entry_clk;

    assign write_hit = write_enable && (write_entry == 4'(e));

    clock_gate u_write_gate (
      .clk         (core_clk),
      .enable      (write_hit),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data[e] <= {write_data[127:80], write_data[63:32]};
    end
  end

  // Negate with saturation, as the integrator forms h01 from h10
  function automatic logic [15:0] negate16(input logic [15:0] value);
    negate16 = (value == 16'h8000) ? 16'h7fff : 16'(-$signed(value));
  endfunction

  // Full 128-bit word of a stored entry and its h01
  function automatic logic [127:0] expand(input logic [STORED-1:0] stored, input logic [15:0] h01);
    expand = {stored[79:32], UNITY, stored[31:0], h01, UNITY};
  endfunction

  // Read ports, each registered once after its address register
  // The constant words of h00 and h11 take no register.
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    logic [STORED-1:0] selected;
    logic [STORED-1:0] stored_read;
    logic [15:0]       h01_read;

    always_comb begin
      selected = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        if (read_entry[p] == 4'(e)) begin
          selected = entry_data[e];
        end
      end
    end

    always_ff @(posedge core_clk) begin
      stored_read <= selected;
      h01_read <= negate16(selected[31:16]);
    end

    assign read_data[p] = expand(stored_read, h01_read);

    // Check the data against the entry that the address named one cycle
    // earlier, as it stood before any write in that cycle
    logic [3:0]   checked_entry;
    logic         checked_collision;
    logic [STORED-1:0] checked_old;
    logic [STORED-1:0] checked_now;

    always_ff @(posedge core_clk) begin
      checked_entry <= read_entry[p];
      checked_collision <= write_enable && (write_entry == read_entry[p]);
      checked_old <= selected;
    end

    always_comb begin
      checked_now = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        if (checked_entry == 4'(e)) begin
          checked_now = entry_data[e];
        end
      end
    end

    a_read_port: assert property (@(posedge core_clk) disable iff (core_reset !== 1'b0 || reset_seen !== 1'b1)
      stored_read === (checked_collision ? checked_old : checked_now));

    a_entry_range: assert property (@(posedge core_clk) disable iff (core_reset !== 1'b0 || reset_seen !== 1'b1)
      !(5'(read_entry[p]) >= 5'(ENTRIES)));
  end

  a_write_range: assert property (@(posedge core_clk) disable iff (core_reset !== 1'b0 || reset_seen !== 1'b1)
    !write_enable || (5'(write_entry) < 5'(ENTRIES)));

endmodule
