// Syndrome array.
// Each lane's byte is multiplied by its 8 x 8 S1 matrix from the syndrome SRAMs (SYN1), and the lanes are folded
// into S0 and S1 of the three codewords (SYN2). Lane j of beat b belongs to codeword (b + j) mod 3, so the lanes
// fall into three fixed groups (j mod 3) that rotate over the codewords with the beat. A lane whose matrix is zero
// is uncovered and is kept out of S0 as well.
module fec_syndrome_array (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // matrix read address and input register
  input  logic [5:0]           matrix_addr,
  input  logic                 in_valid,
  input  logic                 in_taken,
  input  logic [3:0]           in_beat,
  input  logic [2:0]           in_rotation,
  input  logic [127:0]         in_data,

  // matrix writes
  input  logic                 syn_write,
  input  logic [1:0]           syn_macro,
  input  logic [5:0]           syn_addr,
  input  logic [255:0]         syn_wdata,

  // syndromes, complete in the cycle that syndromes_final is high
  output logic [2:0][7:0]      s0,
  output logic [2:0][7:0]      s1,
  output logic                 syndromes_final
);

  logic [15:0][63:0] matrix;
  logic [15:0][7:0]  product;
  logic [15:0][7:0]  covered_data;

  logic [15:0][7:0]  syn1_product;
  logic [15:0][7:0]  syn1_data;
  logic              syn1_valid;
  logic              syn1_first;
  logic              syn1_last;
  logic [2:0]        syn1_rotation;

  logic [2:0][7:0]   group_s0;
  logic [2:0][7:0]   group_s1;

  // matrix SRAMs, lanes 4m to 4m+3 in SRAM m
  for (genvar m = 0; m < 4; m++) begin : g_sram
    logic write;
    logic [5:0] addr;

    assign write = syn_write && syn_macro == 2'(m);
    assign addr = write ? syn_addr : matrix_addr;

    fec_syndrome_sram u_sram (
      .clk    (clk),
      .scan_en(scan_en),
      .write  (write),
      .addr   (addr),
      .wdata  (syn_wdata),
      .rdata  (matrix[4*m+3:4*m])
    );
  end

  // SYN1: lane products
  for (genvar j = 0; j < 16; j++) begin : g_lane
    logic [7:0] lane_data;

    assign lane_data = in_data[8*j+:8];

    for (genvar r = 0; r < 8; r++) begin : g_row
      assign product[j][r] = ^(matrix[j][8*r+:8] & lane_data);
    end

    assign covered_data[j] = (|matrix[j]) ? lane_data : 8'h00;
  end

  always_ff @(posedge clk) begin
    syn1_product <= product;
    syn1_data <= covered_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      syn1_valid <= 1'b0;
      syn1_first <= 1'b0;
      syn1_last <= 1'b0;
      syn1_rotation <= 3'b001;
    end else begin
      syn1_valid <= in_valid && in_taken;
      syn1_first <= in_beat == 4'd0;
      syn1_last <= in_beat == 4'd15;
      syn1_rotation <= in_rotation;
    end
  end

  // SYN2: lane groups j mod 3
  always_comb begin
    group_s0 = '0;
    group_s1 = '0;
    for (int j = 0; j < 16; j++) begin
      group_s0[j%3] = group_s0[j%3] ^ syn1_data[j];
      group_s1[j%3] = group_s1[j%3] ^ syn1_product[j];
    end
  end

  // group g feeds codeword (g + b) mod 3
  for (genvar c = 0; c < 3; c++) begin : g_codeword
    logic [7:0] beat_s0;
    logic [7:0] beat_s1;

    assign beat_s0 = ({8{syn1_rotation[0]}} & group_s0[c])
                   | ({8{syn1_rotation[1]}} & group_s0[(c+2)%3])
                   | ({8{syn1_rotation[2]}} & group_s0[(c+1)%3]);
    assign beat_s1 = ({8{syn1_rotation[0]}} & group_s1[c])
                   | ({8{syn1_rotation[1]}} & group_s1[(c+2)%3])
                   | ({8{syn1_rotation[2]}} & group_s1[(c+1)%3]);

    always_ff @(posedge clk) begin
      if (syn1_valid) begin
        s0[c] <= (syn1_first ? 8'h00 : s0[c]) ^ beat_s0;
        s1[c] <= (syn1_first ? 8'h00 : s1[c]) ^ beat_s1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      syndromes_final <= 1'b0;
    else
      syndromes_final <= syn1_valid && syn1_last;
  end

endmodule
