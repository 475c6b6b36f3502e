// Beat sequencer and input stage.
// We count valid beats modulo 16 whether or not the engine is enabled, so framing survives a disabled engine.
// At beat 0 the flit's format, ranges and CRC set are taken from the configuration copy and held for the flit,
// and the flit is taken when the copy is enabled. The syndrome SRAM address is the beat counter with the format,
// so the matrix word of a beat leaves the SRAM in the same cycle that the beat sits in the input register.
module fec_beat_sequencer (
  input  logic                 clk,
  input  logic                 rst_n,

  // flit stream
  input  logic                 flit_in_valid,
  input  logic [127:0]         flit_in_data,

  // configuration copy
  input  logic                 cfg_enable,
  input  logic [1:0]           cfg_format,
  input  logic [3:0]           cfg_crc_set,
  input  logic [3:0][2:0][6:0] cfg_lo,
  input  logic [3:0][2:0][6:0] cfg_hi,

  // syndrome SRAM read address {format, beat}
  output logic [5:0]           matrix_addr,

  // input register
  output logic                 in_valid,
  output logic [3:0]           in_beat,
  output logic [2:0]           in_rotation,
  output logic [127:0]         in_data,
  output logic                 in_taken,
  output logic                 in_set,
  output logic [2:0]           in_slot,

  // the flit whose last beat was taken most recently
  output logic [2:0][6:0]      done_lo,
  output logic [2:0][6:0]      done_hi,
  output logic                 done_set,
  output logic [2:0]           done_slot
);

  logic [3:0]      beat_count;
  logic            first_beat;
  logic [1:0]      flit_format;
  logic [2:0][6:0] flit_lo;
  logic [2:0][6:0] flit_hi;
  logic            in_last;

  assign first_beat = beat_count == 4'd0;

  // matrix word address
  assign matrix_addr = {first_beat ? cfg_format : flit_format, beat_count};

  // beat counter and flit attributes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count <= '0;
      in_taken <= 1'b0;
      in_set <= 1'b0;
      flit_format <= '0;
    end else if (flit_in_valid) begin
      beat_count <= beat_count + 4'd1;
      if (first_beat) begin
        in_taken <= cfg_enable;
        in_set <= cfg_crc_set[cfg_format];
        flit_format <= cfg_format;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (flit_in_valid && first_beat) begin
      flit_lo <= cfg_lo[cfg_format];
      flit_hi <= cfg_hi[cfg_format];
    end
  end

  // input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_beat <= '0;
      in_rotation <= 3'b001;
    end else begin
      in_valid <= flit_in_valid;
      if (flit_in_valid) begin
        in_beat <= beat_count;
        in_rotation <= beat_rotation(beat_count);
      end
    end
  end

  always_ff @(posedge clk) begin
    in_data <= flit_in_data;
  end

  // delay-buffer slot, one per taken flit
  assign in_last = in_valid && in_taken && in_beat == 4'd15;

  always_ff @(posedge clk) begin
    if (!rst_n)
      in_slot <= '0;
    else if (in_last)
      in_slot <= in_slot + 3'd1;
  end

  always_ff @(posedge clk) begin
    if (in_last) begin
      done_lo <= flit_lo;
      done_hi <= flit_hi;
      done_set <= in_set;
      done_slot <= in_slot;
    end
  end

  // beat modulo 3, one-hot
  function automatic logic [2:0] beat_rotation(input logic [3:0] beat);
    case (beat % 4'd3)
      4'd0:    return 3'b001;
      4'd1:    return 3'b010;
      default: return 3'b100;
    endcase
  endfunction

endmodule
