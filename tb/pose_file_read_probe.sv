// Pose file read-port probe

module pose_file_read_probe #(
  parameter int ENTRIES = 16
) (
  input logic              core_clk,
  input logic              core_reset,
  input logic              write_enable,
  input logic [3:0]        write_entry,
  input logic [127:0]      write_data,
  input logic [3:0][3:0]   read_entry,
  input logic [3:0][127:0] read_data
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int Ports = 4;
  localparam int CollisionLines = 2;

  logic [127:0] shadow [ENTRIES];
  bit           written [ENTRIES];
  logic [127:0] expected [Ports];
  bit           expected_known [Ports];
  bit           expected_collision [Ports];
  int  entry_before [Ports];
  int  checked [Ports];
  int  collisions [Ports];
  int  unwritten [Ports];
  int  cycle = 0;
  int  errors = 0;
  int  writes = 0;
  bit  reset_seen = 1'b0;
  bit  sampled = 1'b0;

  task automatic fail(string message);
    errors++;
    if (errors <= 20)
      $error("regfile probe: cycle %0d: %s", cycle, message);
  endtask

  // Start with no entry written
  initial begin
    foreach (written[e])
      written[e] = 1'b0;
    foreach (checked[p]) begin
      checked[p] = 0;
      collisions[p] = 0;
      unwritten[p] = 0;
      expected_known[p] = 1'b0;
    end
  end

  // Check each port against the shadow entries, then take the write
  // The data at edge n + 1 must be the entry that the address named in
  // cycle n, as it stood before the write of cycle n, if any. The file has
  // no reset, so the check runs on through later core resets, from the cycle
  // after the first one in which the reset was seen.
  always @(posedge core_clk) begin
    cycle++;
    if (reset_seen) begin

      // Compare the ports with the last cycle's entries
      if (sampled) begin
        for (int p = 0; p < Ports; p++) begin
          if (!expected_known[p]) begin
            unwritten[p]++;
          end else begin
            checked[p]++;
            if (read_data[p] !== expected[p])
              fail($sformatf("port %0d returns %h for entry %0d, expected %h%s", p, read_data[p],
                             entry_before[p], expected[p],
                             expected_collision[p] ? " (the entry before its write)" : ""));
            else if (expected_collision[p] && collisions[p] <= CollisionLines)
              $display("regfile probe: cycle %0d, port %0d read entry %0d in the cycle of its write and returned the old entry",
                       cycle - 1, p, entry_before[p]);
          end
        end
      end

      // Name the entries read in this cycle
      if (write_enable === 1'bx || (write_enable && $isunknown(write_entry)))
        fail("unknown write port");
      for (int p = 0; p < Ports; p++) begin
        if ($isunknown(read_entry[p]) || read_entry[p] >= ENTRIES) begin
          fail($sformatf("port %0d reads entry %h", p, read_entry[p]));
          expected_known[p] = 1'b0;
        end else begin
          entry_before[p] = read_entry[p];
          expected[p] = shadow[read_entry[p]];
          expected_known[p] = written[read_entry[p]];
          expected_collision[p] = write_enable && write_entry == read_entry[p];
          if (expected_collision[p] && expected_known[p])
            collisions[p]++;
        end
      end
      sampled = 1'b1;

      // Take the write
      if (write_enable === 1'b1 && write_entry < ENTRIES) begin
        shadow[write_entry] = write_data;
        written[write_entry] = 1'b1;
        writes++;
      end
    end
    if (core_reset === 1'b1)
      reset_seen = 1'b1;
  end

  // Summarize after the bench ends
  final begin
    int total_checked;
    int total_collisions;
    total_checked = 0;
    total_collisions = 0;
    for (int p = 0; p < Ports; p++) begin
      $display("regfile probe: port %0d, %0d cycles checked, %0d collisions, %0d reads of entries never written",
               p, checked[p], collisions[p], unwritten[p]);
      total_checked += checked[p];
      total_collisions += collisions[p];
    end
    if (total_checked == 0) begin
      errors++;
      $display("regfile probe: no read checked");
    end
    $display("regfile probe: %0d writes, %0d port cycles checked, %0d collisions%s, %0d errors",
             writes, total_checked, total_collisions,
             total_collisions == 0 ? " (no write met a read of its entry)" : "", errors);
    $display("regfile probe: %s", errors == 0 ? "PASS" : "FAIL");
  end

endmodule

bind pose_file pose_file_read_probe #(.ENTRIES(ENTRIES)) u_read_probe (
  .core_clk     (core_clk),
  .core_reset   (core_reset),
  .write_enable (write_enable),
  .write_entry  (write_entry),
  .write_data   (write_data),
  .read_entry   (read_entry),
  .read_data    (read_data)
);
