// Pose file read property

module pose_file_property #(
  parameter ENTRIES = 12
) (
  input         core_clk,
  input         scan_en,
  input         write_enable,
  input [3:0]   write_entry,
  input [127:0] write_data,
  input [15:0]  read_entry,
  input [511:0] read_data,
  input [511:0] base_read_data
);

  // Shape the write word as the integrator does
  wire [15:0] h00 = write_data[15:0];
  wire [15:0] h01 = write_data[31:16];
  wire [15:0] h10 = write_data[63:48];
  wire [15:0] h11 = write_data[79:64];
  wire signed [33:0] negated = -$signed({{18{h10[15]}}, h10});
  wire [15:0] saturated = (negated > 34'sd32767) ? 16'h7fff : (negated < -34'sd32768) ? 16'h8000 : negated[15:0];

  always @* begin
    assume (h00 == 16'h4000);
    assume (h11 == 16'h4000);
    assume (h01 == saturated);
  end

  // Track the entries written since the start
  // The test enable opens every entry's gate, so each entry takes the write
  // word in that cycle too. Addresses past the last entry name no entry, so
  // their flags stay clear.
  reg [15:0] written = 16'b0;
  integer e;

  always @(posedge core_clk) begin
    for (e = 0; e < ENTRIES; e = e + 1) begin
      if (scan_en || (write_enable && (write_entry == e))) begin
        written[e] <= 1'b1;
      end
    end
  end

  // Compare each port whose entry was written before the read
  // An entry starts at any value in both files, so a read in the cycle of
  // the first write to its entry returns two unrelated old words and is not
  // compared.
  reg [3:0] compared = 4'b0;
  reg [3:0] collision = 4'b0;
  reg [3:0] saturation;
  integer p;

  always @(posedge core_clk) begin
    for (p = 0; p < 4; p = p + 1) begin
      compared[p] <= written[read_entry[4*p +: 4]];
      collision[p] <= write_enable && (write_entry == read_entry[4*p +: 4]);
    end
  end

  always @* begin
    for (p = 0; p < 4; p = p + 1) begin
      saturation[p] = read_data[128*p+48 +: 16] == 16'h8000;
      if (compared[p]) begin
        assert (read_data[128*p +: 128] == base_read_data[128*p +: 128]);
      end
    end
  end

  // Reach a compared read that meets a write to its entry, and one of a
  // saturated h01, through the write port alone
  reg scanned = 1'b0;

  always @(posedge core_clk) begin
    if (scan_en) begin
      scanned <= 1'b1;
    end
  end

  always @* begin
    if (!scanned) begin
      cover (compared[0] && collision[0]);
      cover (compared[3] && collision[3]);
      cover (compared[1] && saturation[1]);
    end
  end

endmodule
