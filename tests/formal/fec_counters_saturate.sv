// Counter rules of fec_rx_compact_m, bound into the flit side of the register block
module fec_counter_rules (
  input logic        clk,
  input logic        checking,
  input logic        cleared,
  input logic        increment,
  input logic [31:0] count
);

  logic        cleared_before;
  logic        increment_before;
  logic [31:0] count_before;
  logic [31:0] count_next;

  always_ff @(posedge clk) begin
    cleared_before <= cleared;
    increment_before <= increment;
    count_before <= count;
  end

  // next value from this counter's own inputs alone
  assign count_next = cleared_before ? 32'd0
                    : increment_before && count_before != 32'hFFFF_FFFF ? count_before + 32'd1
                    : count_before;

  always_comb begin
    if (checking) begin
      stays_at_top: assert (!(!cleared_before && increment_before && count_before == 32'hFFFF_FFFF)
                            || count == 32'hFFFF_FFFF);
      cleared_at_top: assert (!(cleared_before && count_before == 32'hFFFF_FFFF) || count == 32'd0);
      counts_below_top: assert (!(!cleared_before && count_before != 32'hFFFF_FFFF)
                                || count == count_before + 32'(increment_before));
      own_next: assert (count == count_next);
    end
  end

endmodule

module fec_counters_saturate (
  input logic        clk,
  input logic        rst_n,
  input logic        clear,
  input logic        count_flit,
  input logic        count_corrected,
  input logic        count_uncorrectable,
  input logic        count_crc_error,
  input logic        count_unchecked,
  input logic [31:0] flits,
  input logic [31:0] corrected,
  input logic [31:0] uncorrectable,
  input logic [31:0] crc_errors,
  input logic [31:0] unchecked
);

  // The counters have no initial value, so the proof starts from every value they can hold.
  // Only the first cycle goes unchecked because it has no cycle before it.
  logic checking = 1'b0;
  logic cleared;

  assign cleared = !rst_n || clear;

  always_ff @(posedge clk)
    checking <= 1'b1;

  // error counters
  fec_counter_rules u_corrected (.clk, .checking, .cleared, .increment(count_corrected), .count(corrected));
  fec_counter_rules u_uncorrectable (.clk, .checking, .cleared, .increment(count_uncorrectable), .count(uncorrectable));
  fec_counter_rules u_crc_errors (.clk, .checking, .cleared, .increment(count_crc_error), .count(crc_errors));
  fec_counter_rules u_unchecked (.clk, .checking, .cleared, .increment(count_unchecked), .count(unchecked));

  // FLITS wraps
  logic flits_wrap;

  always_ff @(posedge clk)
    flits_wrap <= !cleared && count_flit && flits == 32'hFFFF_FFFF;

  always_comb begin
    if (checking)
      flits_wraps: assert (!flits_wrap || flits == 32'd0);
  end

endmodule

bind fec_flit_registers fec_counters_saturate u_saturate (.*);
