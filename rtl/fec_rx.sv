// Receive flit CRC and FEC decoder.
// Beats are framed and stored in the delay buffer while their syndromes are formed; 25 cycles after a flit's
// last beat it is read back, patched and passed through the CRC unit. The patched beat waits two cycles beside
// the CRC unit so that beat 15 leaves together with the verdict.
module fec_rx (
  // flit stream
  input  logic         clk_flit,
  input  logic         rst_flit_n,
  input  logic         flit_in_valid,
  input  logic [127:0] flit_in_data,
  output logic         flit_out_valid,
  output logic [127:0] flit_out_data,
  output logic         flit_out_first,
  output logic         flit_out_last,
  output logic         flit_out_corrected,
  output logic         flit_out_uncorrectable,
  output logic         flit_out_crc_error,

  // AHB-Lite slave
  input  logic         clk_fab,
  input  logic         rst_fab_n,
  input  logic         ahb_hsel,
  input  logic [15:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,

  // scan
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  logic                 rst_flit_q_n;

  // configuration copy and register traffic
  logic                 cfg_enable;
  logic [1:0]           cfg_format;
  logic [3:0]           cfg_crc_set;
  logic [3:0][2:0][6:0] cfg_lo;
  logic [3:0][2:0][6:0] cfg_hi;
  logic                 syn_write;
  logic [1:0]           syn_macro;
  logic [5:0]           syn_addr;
  logic [255:0]         syn_wdata;
  logic                 crc_write;
  logic [7:0]           crc_addr;
  logic [127:0]         crc_wdata;

  // input stage
  logic [5:0]           matrix_addr;
  logic                 in_valid;
  logic [3:0]           in_beat;
  logic [2:0]           in_rotation;
  logic [127:0]         in_data;
  logic                 in_taken;
  logic                 in_set;
  logic [2:0]           in_slot;
  logic [2:0][6:0]      done_lo;
  logic [2:0][6:0]      done_hi;
  logic                 done_set;
  logic [2:0]           done_slot;

  // syndromes and locators
  logic [2:0][7:0]      s0;
  logic [2:0][7:0]      s1;
  logic                 syndromes_final;
  logic [2:0]           correct;
  logic [2:0]           uncorrectable;
  logic [2:0][7:0]      byte_index;
  logic [2:0][7:0]      error_value;

  // patched beat
  logic                 beat_valid;
  logic [3:0]           beat_index;
  logic                 beat_first;
  logic                 beat_last;
  logic                 beat_set;
  logic [127:0]         beat_data;
  logic                 beat_corrected;
  logic                 beat_uncorrectable;

  // CRC unit
  logic                 flit_begin;
  logic                 enable_q;
  logic                 enable_rise;
  // The verdict is valid exactly when beat 15 is in the second delay register, so only its value is used.
  /* verilator lint_off UNUSEDSIGNAL */
  logic                 verdict_valid;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                 verdict_error;
  logic                 verdict_unchecked;
  logic                 reloading;
  logic                 set_valid;
  logic                 loaded_set;

  // output stage
  logic [1:0]           delay_valid;
  logic [1:0]           delay_first;
  logic [1:0]           delay_last;
  logic [1:0]           delay_corrected;
  logic [1:0]           delay_uncorrectable;
  logic [1:0][127:0]    delay_data;
  logic                 out_unchecked;

  logic [1:0]           flits_inside;
  logic                 busy;

  // chains are stitched after placement
  assign scan_out = '0;

  // Only the sequencer, the input stage and the output valid register see the raw reset. The copy leaves reset
  // one cycle after them, so the sequencer sees it disabled while either reset is low.
  always_ff @(posedge clk_flit) begin
    rst_flit_q_n <= rst_flit_n;
  end

  fec_registers u_registers (
    .clk_fab            (clk_fab),
    .rst_fab_n          (rst_fab_n),
    .ahb_hsel           (ahb_hsel),
    .ahb_haddr          (ahb_haddr),
    .ahb_htrans         (ahb_htrans),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hsize          (ahb_hsize),
    .ahb_hwdata         (ahb_hwdata),
    .ahb_hready         (ahb_hready),
    .ahb_hrdata         (ahb_hrdata),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hresp          (ahb_hresp),
    .clk_flit           (clk_flit),
    .rst_flit_n         (rst_flit_q_n),
    .cfg_enable         (cfg_enable),
    .cfg_format         (cfg_format),
    .cfg_crc_set        (cfg_crc_set),
    .cfg_lo             (cfg_lo),
    .cfg_hi             (cfg_hi),
    .busy               (busy),
    .reloading          (reloading),
    .set_valid          (set_valid),
    .loaded_set         (loaded_set),
    .syn_write          (syn_write),
    .syn_macro          (syn_macro),
    .syn_addr           (syn_addr),
    .syn_wdata          (syn_wdata),
    .crc_write          (crc_write),
    .crc_addr           (crc_addr),
    .crc_wdata          (crc_wdata),
    .count_flit         (flit_out_valid && flit_out_last),
    .count_corrected    (flit_out_corrected),
    .count_uncorrectable(flit_out_uncorrectable),
    .count_crc_error    (flit_out_crc_error && !out_unchecked),
    .count_unchecked    (out_unchecked)
  );

  fec_beat_sequencer u_sequencer (
    .clk          (clk_flit),
    .rst_n        (rst_flit_n),
    .flit_in_valid(flit_in_valid),
    .flit_in_data (flit_in_data),
    .cfg_enable   (cfg_enable && rst_flit_q_n),
    .cfg_format   (cfg_format),
    .cfg_crc_set  (cfg_crc_set),
    .cfg_lo       (cfg_lo),
    .cfg_hi       (cfg_hi),
    .matrix_addr  (matrix_addr),
    .in_valid     (in_valid),
    .in_beat      (in_beat),
    .in_rotation  (in_rotation),
    .in_data      (in_data),
    .in_taken     (in_taken),
    .in_set       (in_set),
    .in_slot      (in_slot),
    .done_lo      (done_lo),
    .done_hi      (done_hi),
    .done_set     (done_set),
    .done_slot    (done_slot)
  );

  fec_syndrome_array u_syndromes (
    .clk            (clk_flit),
    .rst_n          (rst_flit_q_n),
    .scan_en        (scan_en),
    .matrix_addr    (matrix_addr),
    .in_valid       (in_valid),
    .in_taken       (in_taken),
    .in_beat        (in_beat),
    .in_rotation    (in_rotation),
    .in_data        (in_data),
    .syn_write      (syn_write),
    .syn_macro      (syn_macro),
    .syn_addr       (syn_addr),
    .syn_wdata      (syn_wdata),
    .s0             (s0),
    .s1             (s1),
    .syndromes_final(syndromes_final)
  );

  for (genvar c = 0; c < 3; c++) begin : g_locator
    fec_error_locator #(
      .CODEWORD(c)
    ) u_locator (
      .clk          (clk_flit),
      .s0           (s0[c]),
      .s1           (s1[c]),
      .lo           (done_lo[c]),
      .hi           (done_hi[c]),
      .correct      (correct[c]),
      .uncorrectable(uncorrectable[c]),
      .byte_index   (byte_index[c]),
      .error_value  (error_value[c])
    );
  end

  fec_delay_buffer u_delay_buffer (
    .clk               (clk_flit),
    .rst_n             (rst_flit_q_n),
    .scan_en           (scan_en),
    .in_valid          (in_valid),
    .in_taken          (in_taken),
    .in_beat           (in_beat),
    .in_slot           (in_slot),
    .in_data           (in_data),
    .syndromes_final   (syndromes_final),
    .done_set          (done_set),
    .done_slot         (done_slot),
    .correct           (correct),
    .uncorrectable     (uncorrectable),
    .byte_index        (byte_index),
    .error_value       (error_value),
    .beat_valid        (beat_valid),
    .beat_index        (beat_index),
    .beat_first        (beat_first),
    .beat_last         (beat_last),
    .beat_set          (beat_set),
    .beat_data         (beat_data),
    .beat_corrected    (beat_corrected),
    .beat_uncorrectable(beat_uncorrectable)
  );

  // CRC reload triggers
  assign flit_begin = in_valid && in_taken && in_beat == 4'd0;

  always_ff @(posedge clk_flit) begin
    if (!rst_flit_q_n)
      enable_q <= 1'b0;
    else
      enable_q <= cfg_enable;
  end

  assign enable_rise = cfg_enable && !enable_q;

  fec_crc_unit #(
    .MATRIX_SETS(1)
  ) u_crc (
    .clk              (clk_flit),
    .rst_n            (rst_flit_q_n),
    .scan_en          (scan_en),
    .enable_rise      (enable_rise),
    .enable_set       (cfg_crc_set[cfg_format]),
    .flit_begin       (flit_begin),
    .flit_set         (in_set),
    .beat_valid       (beat_valid),
    .beat_index       (beat_index),
    .beat_set         (beat_set),
    .beat_data        (beat_data),
    .verdict_valid    (verdict_valid),
    .verdict_error    (verdict_error),
    .verdict_unchecked(verdict_unchecked),
    .reloading        (reloading),
    .set_valid        (set_valid),
    .loaded_set       (loaded_set),
    .sram_write       (crc_write),
    .sram_addr        (crc_addr),
    .sram_wdata       (crc_wdata)
  );

  // two delay registers beside CRC1 and CRC2
  always_ff @(posedge clk_flit) begin
    if (!rst_flit_q_n)
      delay_valid <= '0;
    else
      delay_valid <= {delay_valid[0], beat_valid};
  end

  always_ff @(posedge clk_flit) begin
    delay_first <= {delay_first[0], beat_first};
    delay_last <= {delay_last[0], beat_last};
    delay_corrected <= {delay_corrected[0], beat_corrected};
    delay_uncorrectable <= {delay_uncorrectable[0], beat_uncorrectable};
    delay_data <= {delay_data[0], beat_data};
  end

  // Output register. It is also held in reset for the cycle after rst_flit_n rises, because the stages behind it
  // leave reset one cycle late and could still hold a beat of a dropped flit.
  always_ff @(posedge clk_flit) begin
    if (!rst_flit_n || !rst_flit_q_n) begin
      flit_out_valid <= 1'b0;
      flit_out_first <= 1'b0;
      flit_out_last <= 1'b0;
      flit_out_corrected <= 1'b0;
      flit_out_uncorrectable <= 1'b0;
      flit_out_crc_error <= 1'b0;
      out_unchecked <= 1'b0;
    end else begin
      flit_out_valid <= delay_valid[1];
      flit_out_first <= delay_valid[1] && delay_first[1];
      flit_out_last <= delay_valid[1] && delay_last[1];
      flit_out_corrected <= delay_valid[1] && delay_last[1] && delay_corrected[1];
      flit_out_uncorrectable <= delay_valid[1] && delay_last[1] && delay_uncorrectable[1];
      flit_out_crc_error <= delay_valid[1] && delay_last[1] && verdict_error;
      out_unchecked <= delay_valid[1] && delay_last[1] && verdict_unchecked;
    end
  end

  // The data register loads only when the valid register does, so flit_out_data holds through a reset.
  always_ff @(posedge clk_flit) begin
    if (delay_valid[1] && rst_flit_n && rst_flit_q_n)
      flit_out_data <= delay_data[1];
  end

  // Busy from a taken beat 0 in the input register to that flit's last beat out. At most three flits are inside
  // at once (beat 0 of the third arrives 32 cycles after the first, which leaves after 40), so two bits suffice.
  always_ff @(posedge clk_flit) begin
    if (!rst_flit_n)
      flits_inside <= '0;
    else
      flits_inside <= flits_inside + 2'(flit_begin) - 2'(flit_out_valid && flit_out_last);
  end

  assign busy = flits_inside != 2'd0 || reloading;

endmodule
