// Held word probe

module held_word_probe (
  input logic                core_clk,
  input logic                core_reset,
  input logic                stall,
  input logic                mbist_en,

  input logic                clamp_valid,
  input logic [4:0]          running_top,
  input logic                bottom_inside,
  input logic [7:0]          word,
  input logic                right_inside,

  input logic [7:0]          read_enable,
  input logic [7:0][9:0]     read_address,
  input logic [7:0][31:0]    macro_dout,
  input logic [7:0][31:0]    capture,

  input logic                write_enable,
  input logic [2:0]          write_bank,
  input logic [9:0]          write_address,
  input logic [31:0]         write_data,
  input logic                mbist_a_men,
  input logic                mbist_a_wen,
  input logic [9:0]          mbist_a_addr,
  input logic [31:0]         mbist_a_din,
  input logic [31:0]         mbist_a_bm,
  input logic                mbist_b_men,
  input logic                mbist_b_ren,
  input logic [9:0]          mbist_b_addr
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int Banks = 8;
  localparam int Words = 1024;
  localparam int EventLines = 4;
  localparam int ProgressCycles = 250000;

  int  cycle = 0;
  int  errors = 0;
  bit  armed = 1'b0;
  bit  in_reset = 1'b0;
  int  resets = 0;

  // Counts of each bank
  int  needed [Banks];
  int  checked [Banks];
  int  unknown_words [Banks];
  int  held [Banks];
  int  reads [Banks];
  int  needed_reads [Banks];
  int  write_clears [Banks];
  int  after_write [Banks];
  int  other_row [Banks];
  int  copy_checked [Banks];
  int  dropped [Banks];
  int  events = 0;

  task automatic fail(int bank, string message);
    errors++;
    if (errors <= 20)
      $error("held word probe: cycle %0d, bank %0d: %s", cycle, bank, message);
  endtask

  initial begin
    foreach (needed[b]) begin
      needed[b] = 0;
      checked[b] = 0;
      unknown_words[b] = 0;
      held[b] = 0;
      reads[b] = 0;
      needed_reads[b] = 0;
      write_clears[b] = 0;
      after_write[b] = 0;
      other_row[b] = 0;
      copy_checked[b] = 0;
      dropped[b] = 0;
    end
  end

  // Follow the core reset and report progress
  always @(posedge core_clk) begin
    cycle++;
    if (core_reset === 1'b1 && !in_reset) begin
      resets++;
      $display("held word probe: core reset %0d at cycle %0d", resets, cycle);
    end
    in_reset = core_reset === 1'b1;
    if (core_reset === 1'b1)
      armed = 1'b1;
    if (cycle % ProgressCycles == 0) begin
      int total;
      total = 0;
      foreach (checked[b])
        total += checked[b];
      $display("held word probe: cycle %0d, %0d needed accesses checked", cycle, total);
    end
  end

  // Each bank against its macro
  // A needed access is registered at an advancing edge (stall low, core
  // reset low) and performed at the next advancing edge, whether the bank
  // reads there or not. The macro's output after that edge must then be the
  // word that the macro's array held at the needed address before the edge,
  // and the capture register must take it at the following edge. Values are
  // sampled before the edge, so the array is read before any write there.
  // The array is the kit model's own, so that words that no write port has
  // set since a random start are checked too. A copy built from the write
  // ports and the memory test's port A checks the array where it is known.
  for (genvar b = 0; b < Banks; b++) begin : g_bank
    logic [31:0] copy [Words];
    bit          copy_known [Words];

    bit          live = 1'b0;
    bit          pending = 1'b0;
    logic [9:0]  pending_address;
    bit          dout_due = 1'b0;
    bit          capture_due = 1'b0;
    logic [31:0] dout_word;
    logic [31:0] capture_word;
    logic [9:0]  dout_address;
    bit          dout_held;

    // Word that the macro's output holds, followed from its ports alone
    bit          output_known = 1'b0;
    bit          output_stale = 1'b0;
    logic [9:0]  output_address;

    initial begin
      foreach (copy_known[a])
        copy_known[a] = 1'b0;
    end

    always @(posedge core_clk) begin
      logic [31:0] stored;
      logic [9:0]  address;
      bit          advance;
      bit          needs;
      bit          reads_now;
      bit          writes_now;
      logic [9:0]  written_address;
      logic [31:0] written_word;
      logic [31:0] written_mask;
      logic [1:0]  running_bottom;

      advance = stall === 1'b0;

      // Check the output and the capture register
      if (capture_due && capture[b] !== capture_word)
        fail(b, $sformatf("capture register holds %h after the %s of address %h, expected %h", capture[b],
                          dout_held ? "held access" : "read", dout_address, capture_word));
      capture_due = 1'b0;
      if (dout_due) begin
        if (macro_dout[b] !== dout_word)
          fail(b, $sformatf("macro output %h after the %s of address %h, the array held %h", macro_dout[b],
                            dout_held ? "held access" : "read", dout_address, dout_word));
        capture_due = 1'b1;
        capture_word = dout_word;
      end
      dout_due = 1'b0;

      if (live && (stall === 1'bx || core_reset === 1'bx || mbist_en === 1'bx || read_enable[b] === 1'bx))
        fail(b, "unknown stall, reset, memory test or read enable");

      // This edge's read and write at the macro's ports
      reads_now = mbist_en === 1'b1 ? (mbist_b_men && mbist_b_ren) : (read_enable[b] === 1'b1 && advance);
      writes_now = mbist_en === 1'b1 ? (mbist_a_men && mbist_a_wen) : (write_enable === 1'b1 && write_bank == 3'(b));
      written_address = mbist_en === 1'b1 ? mbist_a_addr : write_address;
      written_word = mbist_en === 1'b1 ? mbist_a_din : write_data;
      written_mask = mbist_en === 1'b1 ? mbist_a_bm : '1;
      if (live && reads_now && mbist_en !== 1'b1) begin
        reads[b]++;
        if (!(pending && advance))
          fail(b, $sformatf("read of address %h for no needed access", read_address[b]));
      end

      // Perform the access registered at the last advancing edge
      if (pending && advance) begin
        pending = 1'b0;
        if (mbist_en === 1'b1) begin
          dropped[b]++;
        end else begin
          stored = dut.u_line_buffer.g_bank[b].u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[pending_address];
          dout_due = 1'b1;
          dout_word = stored;
          dout_address = pending_address;
          dout_held = read_enable[b] !== 1'b1;
          checked[b]++;
          if ($isunknown(stored))
            unknown_words[b]++;
          if (dout_held)
            held[b]++;
          else
            needed_reads[b]++;
          if (!dout_held && read_address[b] !== pending_address)
            fail(b, $sformatf("read of address %h for a needed access to %h", read_address[b], pending_address));
          if (!dout_held && output_known && !output_stale && output_address == pending_address)
            fail(b, $sformatf("read of address %h, whose word the macro's output holds", pending_address));

          // Compare the array with the copy from the write ports
          if (copy_known[pending_address]) begin
            copy_checked[b]++;
            if (stored !== copy[pending_address])
              fail(b, $sformatf("the array holds %h at %h, its write ports wrote %h", stored, pending_address,
                                copy[pending_address]));
          end

          // Count the accesses that a wrong hold rule would get wrong
          if (output_known && output_address == pending_address && output_stale) begin
            after_write[b]++;
            if (events < EventLines) begin
              events++;
              $display("held word probe: cycle %0d, bank %0d needs address %h, written since the bank's last read of it, %s",
                       cycle, b, pending_address, dout_held ? "held" : "read again");
            end
          end
          if (output_known && output_address[6:0] == pending_address[6:0] && output_address[9:7] != pending_address[9:7]
              && !output_stale)
            other_row[b]++;
        end
      end

      // Follow the macro's output word
      if (reads_now) begin
        output_known = 1'b1;
        output_stale = 1'b0;
        output_address = mbist_en === 1'b1 ? mbist_b_addr : read_address[b];
      end
      if (writes_now && written_mask != '0) begin
        if (output_known && written_address == output_address) begin
          output_stale = 1'b1;
          if (live && mbist_en !== 1'b1)
            write_clears[b]++;
        end
        copy[written_address] = (copy[written_address] & ~written_mask) | (written_word & written_mask);
        if (written_mask == '1)
          copy_known[written_address] = 1'b1;
      end
      if (core_reset === 1'b1 || mbist_en === 1'b1) begin
        output_known = 1'b0;
      end

      // Register this edge's needed access as release 1.1 would read it
      running_bottom = running_top[1:0] + 2'd1;
      needs = clamp_valid === 1'b1
              && ((running_top[1:0] == 2'(b / 2)) || ((running_bottom == 2'(b / 2)) && bottom_inside))
              && ((word[0] == 1'(b % 2)) || right_inside);
      address[9:7] = (running_top[1:0] == 2'(b / 2)) ? running_top[4:2] : 3'((running_top + 5'd1) >> 2);
      address[6:0] = (b % 2 == 1) ? 7'(word >> 1) : 7'((9'(word) + 9'd1) >> 1);
      if (live && advance && core_reset === 1'b0) begin
        if (clamp_valid === 1'bx || (clamp_valid === 1'b1 && ($isunknown(running_top) || $isunknown(word))))
          fail(b, "unknown fetch stage");
        if (needs) begin
          pending = 1'b1;
          pending_address = address;
          needed[b]++;
        end
      end
      if (core_reset === 1'b1 && advance)
        pending = 1'b0;
      if (core_reset === 1'b1)
        live = 1'b1;
    end
  end

  // Summarize after the bench ends
  final begin
    int total_needed;
    int total_checked;
    int total_held;
    int total_reads;
    int total_needed_reads;
    int total_clears;
    int total_after_write;
    int total_other_row;
    int total_unknown;
    int total_copy;
    int total_dropped;
    total_needed = 0;
    total_checked = 0;
    total_held = 0;
    total_reads = 0;
    total_needed_reads = 0;
    total_clears = 0;
    total_after_write = 0;
    total_other_row = 0;
    total_unknown = 0;
    total_copy = 0;
    total_dropped = 0;
    for (int b = 0; b < Banks; b++) begin
      $display("held word probe: bank %0d, %0d needed accesses, %0d reads (%0d for them), %0d held, %0d write clears, %0d after a write to the held word, %0d at the held word's column in another row",
               b, needed[b], reads[b], needed_reads[b], held[b], write_clears[b], after_write[b], other_row[b]);
      total_needed += needed[b];
      total_checked += checked[b];
      total_held += held[b];
      total_reads += reads[b];
      total_needed_reads += needed_reads[b];
      total_clears += write_clears[b];
      total_after_write += after_write[b];
      total_other_row += other_row[b];
      total_unknown += unknown_words[b];
      total_copy += copy_checked[b];
      total_dropped += dropped[b];
    end
    if (!armed) begin
      errors++;
      $display("held word probe: no core reset seen");
    end
    if (total_checked == 0) begin
      errors++;
      $display("held word probe: no needed access checked");
    end
    if (total_dropped != 0) begin
      errors++;
      $display("held word probe: %0d needed accesses met memory test at their edge", total_dropped);
    end
    $display("held word probe: %0d needed accesses checked, %0d reads made (%0d for them), %0d held, %0.1f%% fewer reads",
             total_checked, total_reads, total_needed_reads, total_held,
             total_checked == 0 ? 0.0 : 100.0 * real'(total_checked - total_reads) / real'(total_checked));
    $display("held word probe: %0d write clears, %0d accesses after a write to the held word, %0d at its column in another row, %0d words unknown in the array, %0d compared with the copy from the write ports, %0d errors",
             total_clears, total_after_write, total_other_row, total_unknown, total_copy, errors);
    $display("held word probe: %s", errors == 0 ? "PASS" : "FAIL");
  end

endmodule

// Bind into the bench's top, not into rsc_top, so that the runs that start
// the design from random register values leave the probe's own counters
// and checks in four states.
bind rsc_tb held_word_probe u_held_word_probe (
  .core_clk      (dut.core_clk),
  .core_reset    (dut.core_reset),
  .stall         (dut.stall),
  .mbist_en      (dut.mbist_en),
  .clamp_valid   (dut.u_bilinear_resampler.clamp_valid),
  .running_top   (dut.u_bilinear_resampler.running_top),
  .bottom_inside (dut.u_bilinear_resampler.bottom_inside),
  .word          (dut.u_bilinear_resampler.word),
  .right_inside  (dut.u_bilinear_resampler.right_inside),
  .read_enable   (dut.read_enable),
  .read_address  (dut.read_address),
  .macro_dout    ({dut.u_line_buffer.g_bank[7].macro_dout, dut.u_line_buffer.g_bank[6].macro_dout,
                   dut.u_line_buffer.g_bank[5].macro_dout, dut.u_line_buffer.g_bank[4].macro_dout,
                   dut.u_line_buffer.g_bank[3].macro_dout, dut.u_line_buffer.g_bank[2].macro_dout,
                   dut.u_line_buffer.g_bank[1].macro_dout, dut.u_line_buffer.g_bank[0].macro_dout}),
  .capture       (dut.capture),
  .write_enable  (dut.write_enable),
  .write_bank    (dut.write_bank),
  .write_address (dut.write_address),
  .write_data    (dut.write_data),
  .mbist_a_men   (dut.mbist_a_men),
  .mbist_a_wen   (dut.mbist_a_wen),
  .mbist_a_addr  (dut.mbist_a_addr),
  .mbist_a_din   (dut.mbist_a_din),
  .mbist_a_bm    (dut.mbist_a_bm),
  .mbist_b_men   (dut.mbist_b_men),
  .mbist_b_ren   (dut.mbist_b_ren),
  .mbist_b_addr  (dut.mbist_b_addr)
);
