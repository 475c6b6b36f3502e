// One bank of CRC set flops: 99 row groups of 128 bits, each behind its own clock gate
module fec_crc_matrix (
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic [98:0]           row_load,
  input  logic [127:0]          row_data,

  output logic [63:0][63:0]     a_matrix,
  output logic [63:0][63:0]     b_lo_matrix,
  output logic [63:0][63:0]     b_hi_matrix,
  output logic [255:0]          mask,
  output logic [63:0]           start_value,
  output logic [63:0]           residue
);

  localparam int ROWS = 99;

  logic [ROWS-1:0][127:0] rows;

  // Row groups
  // No reset and no hold mux: a row's flops see a clock edge only in the cycle that the row is loaded.
  for (genvar row = 0; row < ROWS; row++) begin : g_row
    logic         row_clk;
    logic [127:0] row_q;

    fec_clock_gate u_gate (
      .clk    (clk),
      .enable (row_load[row]),
      .scan_en(scan_en),
      .gclk   (row_clk)
    );

    always_ff @(posedge row_clk)
      row_q <= row_data;

    assign rows[row] = row_q;
  end

  // Row layout of a set
  for (genvar pair = 0; pair < 32; pair++) begin : g_pair
    assign a_matrix[2*pair] = rows[pair][63:0];
    assign a_matrix[2*pair+1] = rows[pair][127:64];
    assign b_lo_matrix[2*pair] = rows[32+pair][63:0];
    assign b_lo_matrix[2*pair+1] = rows[32+pair][127:64];
    assign b_hi_matrix[2*pair] = rows[64+pair][63:0];
    assign b_hi_matrix[2*pair+1] = rows[64+pair][127:64];
  end

  assign mask = {rows[97], rows[96]};
  assign start_value = rows[98][63:0];
  assign residue = rows[98][127:64];

endmodule
