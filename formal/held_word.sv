// Held words of one bank against the SRAM

module held_word_check (
  input logic        core_clk,
  input logic        core_reset,
  input logic        mbist_en,
  input logic        advance,
  input logic        needed,
  input logic [9:0]  address,
  input logic        write_hit_bank,
  input logic [9:0]  write_address,
  input logic        write_data,
  input logic        test_data
);

  logic       read_enable;
  logic [9:0] read_address;

  bank_reader u_reader (
    .core_clk       (core_clk),
    .core_reset     (core_reset),
    .mbist_en       (mbist_en),
    .advance        (advance),
    .needed         (needed),
    .address        (address),
    .write_hit_bank (write_hit_bank),
    .write_address  (write_address),
    .read_enable    (read_enable),
    .read_address   (read_address)
  );

  // One word of the bank, at an address that the solver picks
  (* anyconst *) logic [9:0] watched;
  logic        stored;

  // Write the watched word; memory test writes anything
  always_ff @(posedge core_clk) begin
    if (mbist_en) begin
      stored <= test_data;
    end else if (write_hit_bank && (write_address == watched)) begin
      stored <= write_data;
    end
  end

  // The macro's output changes only at a read, which returns the word as it
  // stood before a write at the same edge
  logic        output_watched;
  logic        output_word;

  always_ff @(posedge core_clk) begin
    if (mbist_en) begin
      output_watched <= 1'b0;
    end else if (read_enable && advance) begin
      output_watched <= read_address == watched;
      output_word <= stored;
    end
  end

  // Each needed access of release 1.1 is made at the next advancing edge
  logic        access_pending;
  logic [9:0]  access_address;
  logic        expect_valid;
  logic        expect_word;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      access_pending <= 1'b0;
      expect_valid <= 1'b0;
    end else begin
      expect_valid <= advance && access_pending && (access_address == watched) && !mbist_en;
      expect_word <= stored;
      if (advance) begin
        access_pending <= needed;
        access_address <= address;
      end
    end
  end

  // Start in reset, and change memory test mode only in reset
  logic started = 1'b0;

  always_ff @(posedge core_clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (core_reset);
    end
  end

  always_ff @(posedge core_clk) begin
    if (started && !core_reset) begin
      assume (mbist_en == $past(mbist_en));
    end
  end

  // No write reaches a row inside a window in flight (frame control's
  // assertion a_write_outside_windows), so none meets a needed access from
  // the edge that registers it to the edge that makes it
  always_comb begin
    if (started && !core_reset && write_hit_bank) begin
      assume (!(advance && needed && (write_address == address)));
      assume (!(access_pending && (write_address == access_address)));
    end
  end

  // After the edge that makes a needed access, the output holds its word
  always_comb begin
    if (started && !core_reset && expect_valid) begin
      assert (output_watched && (output_word == expect_word));
    end
  end

  // Reach a held access of the watched word, and a read of it again after
  // a write to it
  logic written;

  always_ff @(posedge core_clk) begin
    if (core_reset || (read_enable && advance && (read_address == watched))) begin
      written <= 1'b0;
    end else if (write_hit_bank && (write_address == watched)) begin
      written <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (started && !core_reset && !$past(core_reset)) begin
      cover (expect_valid && !$past(read_enable));
      cover (expect_valid && $past(read_enable) && $past(written));
    end
  end

endmodule
