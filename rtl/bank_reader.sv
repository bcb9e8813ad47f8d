// Read control of one line-buffer bank

module bank_reader (
  input  logic       core_clk,
  input  logic       core_reset,
  input  logic       mbist_en,
  input  logic       advance,

  input  logic       needed,
  input  logic [9:0] address,

  input  logic       write_hit_bank,
  input  logic [9:0] write_address,

  output logic       read_enable,
  output logic [9:0] read_address
);

  // The macro's read data changes only at a read, so after a read of an
  // address the output holds that word until a write to the same address.
  // The address register loads only for a needed word, and a needed word
  // that the output still holds is not read again.
  logic held_valid;
  logic write_hit;
  logic holds;
  logic request;

  assign write_hit = write_hit_bank && (write_address == read_address);
  assign holds = held_valid && !write_hit && (address == read_address);
  assign request = advance && needed && !holds;

  // Register the read request
  // No write reaches a row inside a window in flight, so the held word of
  // an access waiting out a stall stays as it is.
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      read_enable <= 1'b0;
    end else if (advance) begin
      read_enable <= request;
    end
  end

  always_ff @(posedge core_clk) begin
    if (advance && needed) begin
      read_address <= address;
    end
  end

  // Mark the held word valid once a read of it is asked for, since that
  // read comes after any write at this edge
  always_ff @(posedge core_clk) begin
    if (core_reset || mbist_en) begin
      held_valid <= 1'b0;
    end else if (request) begin
      held_valid <= 1'b1;
    end else if (write_hit) begin
      held_valid <= 1'b0;
    end
  end

endmodule
