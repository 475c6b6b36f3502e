// CRC unit: recomputes the flit CRC over the patched beats and gives the verdict.
// CRC1 registers the masked data product B d of each beat, and CRC2 updates the 64-bit state as
// A (first ? start : state) xor B d, which keeps the loop to the select, the AND array and the XOR tree.
// The set's matrices, mask, start value and residue sit in flops that a reload fills from the CRC SRAMs,
// and a flit that overlaps a reload or meets an unloaded set is reported unchecked.
module fec_crc_unit #(
  parameter int MATRIX_SETS = 1
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // reload triggers
  input  logic         enable_rise,
  input  logic         enable_set,
  input  logic         flit_begin,
  input  logic         flit_set,

  // patched beats
  input  logic         beat_valid,
  input  logic [3:0]   beat_index,
  input  logic         beat_set,
  input  logic [127:0] beat_data,

  // verdict
  output logic         verdict_valid,
  output logic         verdict_error,
  output logic         verdict_unchecked,

  // status
  output logic         reloading,
  output logic         set_valid,
  output logic         loaded_set,

  // software write port of the CRC SRAMs
  input  logic         sram_write,
  input  logic [7:0]   sram_addr,
  input  logic [127:0] sram_wdata
);

  if (MATRIX_SETS < 1 || MATRIX_SETS > 2) begin : g_bad_sets
    $error("MATRIX_SETS must be 1 or 2");
  end

  // Reload sequencer
  logic                         sram_read;
  logic [7:0]                   sram_read_addr;
  logic [127:0]                 sram_read_data;
  logic                         fetch;
  logic [MATRIX_SETS-1:0][98:0] row_load;
  logic [MATRIX_SETS-1:0]       bank_valid;

  fec_crc_reload #(
    .MATRIX_SETS(MATRIX_SETS)
  ) u_reload (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable_rise(enable_rise),
    .enable_set (enable_set),
    .flit_begin (flit_begin),
    .flit_set   (flit_set),
    .read       (sram_read),
    .read_addr  (sram_read_addr),
    .fetch      (fetch),
    .row_load   (row_load),
    .reloading  (reloading),
    .bank_valid (bank_valid),
    .loaded_set (loaded_set)
  );

  fec_crc_sram u_sram (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .read      (sram_read),
    .read_addr (sram_read_addr),
    .read_data (sram_read_data),
    .write     (sram_write),
    .write_addr(sram_addr),
    .write_data(sram_wdata)
  );

  // Load register
  logic         load_clk;
  logic [127:0] load_q;

  fec_clock_gate u_load_gate (
    .clk    (clk),
    .enable (fetch),
    .scan_en(scan_en),
    .gclk   (load_clk)
  );

  always_ff @(posedge load_clk)
    load_q <= sram_read_data;

  // Set flops, bank s holds set s
  logic [MATRIX_SETS-1:0][63:0][63:0] a_matrix;
  logic [MATRIX_SETS-1:0][63:0][63:0] b_lo_matrix;
  logic [MATRIX_SETS-1:0][63:0][63:0] b_hi_matrix;
  logic [MATRIX_SETS-1:0][255:0]      mask;
  logic [MATRIX_SETS-1:0][63:0]       start_value;
  logic [MATRIX_SETS-1:0][63:0]       residue;

  for (genvar bank = 0; bank < MATRIX_SETS; bank++) begin : g_bank
    fec_crc_matrix u_matrix (
      .clk        (clk),
      .scan_en    (scan_en),
      .row_load   (row_load[bank]),
      .row_data   (load_q),
      .a_matrix   (a_matrix[bank]),
      .b_lo_matrix(b_lo_matrix[bank]),
      .b_hi_matrix(b_hi_matrix[bank]),
      .mask       (mask[bank]),
      .start_value(start_value[bank]),
      .residue    (residue[bank])
    );
  end

  // Beat mask, selected a cycle ahead
  // Beats of a flit come in 16 consecutive cycles and the first beat after a gap is beat 0, so the next
  // beat index is known a cycle early. This takes the 16:1 mask select out of CRC1.
  logic [3:0]                   next_index;
  logic [MATRIX_SETS-1:0][15:0] beat_mask_q;

  assign next_index = beat_valid ? beat_index + 4'd1 : 4'd0;

  for (genvar bank = 0; bank < MATRIX_SETS; bank++) begin : g_beat_mask
    always_ff @(posedge clk)
      beat_mask_q[bank] <= mask[bank][16*next_index +: 16];
  end

  // Pipeline registers
  logic        product_clk;
  logic [63:0] product_q;
  logic        product_set_q;
  logic        product_valid_q;
  logic        product_first_q;
  logic        product_last_q;
  logic        product_usable_q;

  logic        state_clk;
  logic [63:0] state_q;
  logic        state_set_q;
  logic        state_checked_q;
  logic        check_valid_q;

  // Set selection
  logic [15:0]       lane_mask;
  logic [63:0][63:0] b_lo_select;
  logic [63:0][63:0] b_hi_select;
  logic [63:0][63:0] a_select;
  logic [63:0]       start_select;
  logic [63:0]       residue_select;
  logic              beat_usable;
  logic              state_set_usable;

  if (MATRIX_SETS == 1) begin : g_one_bank
    assign lane_mask = beat_mask_q[0];
    assign b_lo_select = b_lo_matrix[0];
    assign b_hi_select = b_hi_matrix[0];
    assign a_select = a_matrix[0];
    assign start_select = start_value[0];
    assign residue_select = residue[0];
    assign beat_usable = bank_valid[0] & (loaded_set == beat_set);
    assign state_set_usable = bank_valid[0] & (loaded_set == state_set_q);
    assign set_valid = bank_valid[0];
  end else begin : g_two_banks
    assign lane_mask = beat_mask_q[beat_set];
    assign b_lo_select = b_lo_matrix[beat_set];
    assign b_hi_select = b_hi_matrix[beat_set];
    assign a_select = a_matrix[product_set_q];
    assign start_select = start_value[product_set_q];
    assign residue_select = residue[state_set_q];
    assign beat_usable = bank_valid[beat_set];
    assign state_set_usable = bank_valid[state_set_q];
    assign set_valid = bank_valid[loaded_set];
  end

  // CRC1: byte mask and B d
  logic [127:0] masked_data;
  logic [63:0]  product_next;

  for (genvar lane = 0; lane < 16; lane++) begin : g_lane
    assign masked_data[8*lane +: 8] = beat_data[8*lane +: 8] & {8{lane_mask[lane]}};
  end

  for (genvar row = 0; row < 64; row++) begin : g_product
    assign product_next[row] = ^({b_hi_select[row], b_lo_select[row]} & masked_data);
  end

  fec_clock_gate u_product_gate (
    .clk    (clk),
    .enable (beat_valid),
    .scan_en(scan_en),
    .gclk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_q <= product_next;
    product_set_q <= beat_set;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid_q <= 1'b0;
      product_first_q <= 1'b0;
      product_last_q <= 1'b0;
      product_usable_q <= 1'b0;
    end else begin
      product_valid_q <= beat_valid;
      product_first_q <= beat_valid & (beat_index == 4'd0);
      product_last_q <= beat_valid & (beat_index == 4'd15);
      product_usable_q <= beat_usable;
    end
  end

  // CRC2: state update
  logic [63:0] state_source;
  logic [63:0] state_next;

  assign state_source = product_first_q ? start_select : state_q;

  for (genvar row = 0; row < 64; row++) begin : g_state
    assign state_next[row] = ^(a_select[row] & state_source) ^ product_q[row];
  end

  fec_clock_gate u_state_gate (
    .clk    (clk),
    .enable (product_valid_q),
    .scan_en(scan_en),
    .gclk   (state_clk)
  );

  always_ff @(posedge state_clk) begin
    state_q <= state_next;
    state_set_q <= product_set_q;
  end

  // Checked flag
  // We test the set at the two ends of the flit's window only, at beat 0 in CRC1 and at the compare. A set
  // is lost only by a reload or a reset, and is not back before a whole reload (101 cycles) has run, so a
  // loss inside the 18-cycle window is still there at its end.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_checked_q <= 1'b0;
      check_valid_q <= 1'b0;
    end else begin
      check_valid_q <= product_valid_q & product_last_q;
      if (product_valid_q && product_first_q)
        state_checked_q <= product_usable_q;
    end
  end

  // CHK: compare with the residue
  logic mismatch;
  logic unchecked;

  assign mismatch = |(state_q ^ residue_select);
  assign unchecked = ~(state_checked_q & state_set_usable);

  assign verdict_valid = check_valid_q;
  assign verdict_unchecked = check_valid_q & unchecked;
  assign verdict_error = check_valid_q & (unchecked | mismatch);

endmodule
