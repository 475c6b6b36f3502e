// Beat sequencer and input stage.
// We count valid beats modulo 16 whether or not the engine is enabled, so framing survives a disabled engine.
// At beat 0 the flit's format, ranges and CRC set are taken from the configuration copy and held for the flit,
// and the flit is taken when the copy is enabled. The syndrome SRAM address is the beat counter with the format,
// so the matrix word of a beat leaves the SRAM in the same cycle that the beat sits in the input register.
// flit_in_valid arrives late in the cycle, so it only counts beats and fills the input register; the flit's
// attributes are latched a cycle later from a registered view of the copy, which holds the copy as it was
// when beat 0 was on flit_in.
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
  logic            flit_taken;
  logic            flit_set;
  logic            in_last;
  logic            in_first;

  // the copy as seen in the previous cycle
  logic            copy_enable;
  logic [1:0]      copy_format;
  logic            copy_set;
  logic [2:0][6:0] copy_lo;
  logic [2:0][6:0] copy_hi;

  assign first_beat = beat_count == 4'd0;
  assign in_first = in_valid && in_beat == 4'd0;

  // matrix word address
  always_comb begin
    if (first_beat)
      matrix_addr = {cfg_format, beat_count};
    else if (in_first)
      matrix_addr = {copy_format, beat_count};
    else
      matrix_addr = {flit_format, beat_count};
  end

  // beat counter
  always_ff @(posedge clk) begin
    if (!rst_n)
      beat_count <= '0;
    else if (flit_in_valid)
      beat_count <= beat_count + 4'd1;
  end

  // registered view of the copy
  always_ff @(posedge clk) begin
    copy_enable <= cfg_enable;
    copy_format <= cfg_format;
    copy_set <= cfg_crc_set[cfg_format];
    copy_lo <= cfg_lo[cfg_format];
    copy_hi <= cfg_hi[cfg_format];
  end

  // flit attributes, latched while beat 0 is in the input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flit_taken <= 1'b0;
      flit_set <= 1'b0;
      flit_format <= '0;
    end else if (in_first) begin
      flit_taken <= copy_enable;
      flit_set <= copy_set;
      flit_format <= copy_format;
    end
  end

  always_ff @(posedge clk) begin
    if (in_first) begin
      flit_lo <= copy_lo;
      flit_hi <= copy_hi;
    end
  end

  assign in_taken = in_first ? copy_enable : flit_taken;
  assign in_set = in_first ? copy_set : flit_set;

  // input register
  always_ff @(posedge clk) begin
    if (!rst_n)
      in_valid <= 1'b0;
    else
      in_valid <= flit_in_valid;
  end

  always_ff @(posedge clk) begin
    in_beat <= beat_count;
    in_rotation <= beat_rotation(beat_count);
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
