// Pose file against release 1.3

module pose_file_compare #(
  parameter int ENTRIES = 12
) (
  input logic             core_clk,
  input logic             core_reset,
  input logic             scan_en,
  input logic             write_enable,
  input logic [3:0]       write_entry,
  input logic [127:0]     write_data,
  input logic [3:0][3:0]  read_entry
);

  logic [3:0][127:0] read_data;
  logic [3:0][127:0] base_read_data;

  pose_file #(.ENTRIES(ENTRIES)) u_pose_file (
    .core_clk,
    .core_reset,
    .scan_en,
    .write_enable,
    .write_entry,
    .write_data,
    .read_entry,
    .read_data
  );

  pose_file_base #(.ENTRIES(ENTRIES)) u_base (
    .core_clk,
    .core_reset,
    .scan_en,
    .write_enable,
    .write_entry,
    .write_data,
    .read_entry,
    .read_data (base_read_data)
  );

  pose_file_property #(.ENTRIES(ENTRIES)) u_property (
    .core_clk,
    .scan_en,
    .write_enable,
    .write_entry,
    .write_data,
    .read_entry,
    .read_data,
    .base_read_data
  );

endmodule

// Port shell of the property
// The frontend that reads the RTL drops every assertion, so the script reads
// the body from pose_file_property.v.
(* blackbox *)
module pose_file_property #(
  parameter int ENTRIES = 12
) (
  input logic         core_clk,
  input logic         scan_en,
  input logic         write_enable,
  input logic [3:0]   write_entry,
  input logic [127:0] write_data,
  input logic [15:0]  read_entry,
  input logic [511:0] read_data,
  input logic [511:0] base_read_data
);
endmodule
