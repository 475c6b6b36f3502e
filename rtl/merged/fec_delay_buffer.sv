// Delay buffer and byte patch of the merged derivative.
// Taken beats are written at {slot, beat} into two register files, lanes 0 to 7 into DB0 and lanes 8 to 15 into
// DB1. A flit is read out in 16 consecutive cycles from the fifth cycle after its last beat arrived, whatever gaps
// it had, so its last beat leaves 25 cycles after it came in. Both register files are read at the same address and
// their words side by side are the beat. The locator results are copied into the patch register when beat 0 is
// read, so the next flit's locators may finish while this flit is still being patched.
module fec_delay_buffer (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // writes from the input register
  input  logic                 in_valid,
  input  logic                 in_taken,
  input  logic [3:0]           in_beat,
  input  logic [2:0]           in_slot,
  input  logic [127:0]         in_data,

  // the flit whose syndromes are complete
  input  logic                 syndromes_final,
  input  logic                 done_set,
  input  logic [2:0]           done_slot,

  // LOC3 results, one per codeword
  input  logic [2:0]           correct,
  input  logic [2:0]           uncorrectable,
  input  logic [2:0][7:0]      byte_index,
  input  logic [2:0][7:0]      error_value,

  // patched beat (PATCH register)
  output logic                 beat_valid,
  output logic [3:0]           beat_index,
  output logic                 beat_first,
  output logic                 beat_last,
  output logic                 beat_set,
  output logic [127:0]         beat_data,
  output logic                 beat_corrected,
  output logic                 beat_uncorrectable
);

  logic              read_start;
  logic              read_active;
  logic [3:0]        read_beat;
  logic [2:0]        read_slot;
  logic              read_set;
  logic [6:0]        read_addr;

  logic              patch_valid;
  logic [3:0]        patch_beat;
  logic              patch_set;

  logic [2:0]        fix_correct;
  logic [2:0][3:0]   fix_beat;
  logic [2:0][15:0]  fix_lane;
  logic [2:0][7:0]   fix_value;
  logic [2:0]        fix_uncorrectable;

  logic [127:0]      read_data;
  logic [15:0][7:0]  lane_fix;

  // DB0 and DB1, lanes 0 to 7 and 8 to 15
  logic write;

  assign write = in_valid && in_taken;

  for (genvar half = 0; half < 2; half++) begin : g_half
    fec_delay_regfile u_regfile (
      .clk    (clk),
      .scan_en(scan_en),
      .write  (write),
      .waddr  ({in_slot, in_beat}),
      .wdata  (in_data[64*half+:64]),
      .read   (read_active),
      .raddr  (read_addr),
      .rdata  (read_data[64*half+:64])
    );
  end

  // read-out sequence, beat 0 issued one cycle after the start
  always_ff @(posedge clk) begin
    if (!rst_n)
      read_start <= 1'b0;
    else
      read_start <= syndromes_final;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      read_beat <= '0;
    end else if (read_start) begin
      read_active <= 1'b1;
      read_beat <= '0;
    end else if (read_active) begin
      read_active <= read_beat != 4'd15;
      read_beat <= read_beat + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (read_start) begin
      read_slot <= done_slot;
      read_set <= done_set;
    end
  end

  assign read_addr = {read_slot, read_beat};

  // patch register
  always_ff @(posedge clk) begin
    if (read_active && read_beat == 4'd0) begin
      fix_correct <= correct;
      for (int c = 0; c < 3; c++) begin
        fix_beat[c] <= byte_index[c][7:4];
        fix_lane[c] <= 16'b1 << byte_index[c][3:0];
      end
      fix_value <= error_value;
      fix_uncorrectable <= uncorrectable;
    end
  end

  // PATCH stage control, beside the register file read
  always_ff @(posedge clk) begin
    if (!rst_n)
      patch_valid <= 1'b0;
    else
      patch_valid <= read_active;
  end

  always_ff @(posedge clk) begin
    patch_beat <= read_beat;
    patch_set <= read_set;
  end

  // byte patch
  always_comb begin
    lane_fix = '0;
    for (int c = 0; c < 3; c++) begin
      if (fix_correct[c] && fix_beat[c] == patch_beat) begin
        for (int j = 0; j < 16; j++) begin
          if (fix_lane[c][j])
            lane_fix[j] = lane_fix[j] | fix_value[c];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= read_data ^ lane_fix;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_first <= 1'b0;
      beat_last <= 1'b0;
    end else begin
      beat_valid <= patch_valid;
      beat_first <= patch_valid && patch_beat == 4'd0;
      beat_last <= patch_valid && patch_beat == 4'd15;
    end
  end

  always_ff @(posedge clk) begin
    beat_index <= patch_beat;
    beat_set <= patch_set;
    beat_corrected <= |fix_correct;
    beat_uncorrectable <= |fix_uncorrectable;
  end

endmodule
