// CRC set reload sequencer.
// A reload reads the 99 rows of one set from the CRC SRAMs, one row a cycle, and writes each row into its
// flops two cycles later through that row's clock gate. The trigger is registered before it reaches the
// SRAM, so `reloading` is high for 101 cycles from the cycle after the trigger. A trigger during a reload
// restarts it from row 0 with the new set. The two rows still in flight (fetched and being written) are not
// cancelled: they land in the bank under reload, which is not valid and is written again, and their write of
// row 98 does not end the reload, which ends only on a row-98 write with no row of it issued or fetched.
module fec_crc_reload #(
  parameter int MATRIX_SETS = 1
) (
  input  logic                        clk,
  input  logic                        rst_n,

  // triggers
  input  logic                        enable_rise,
  input  logic                        enable_set,
  input  logic                        flit_begin,
  input  logic                        flit_set,

  // SRAM read and load register
  output logic                        read,
  output logic [7:0]                  read_addr,
  output logic                        fetch,

  // row clock gate enables, one set of 99 per bank
  output logic [MATRIX_SETS-1:0][98:0] row_load,

  // state
  output logic                        reloading,
  output logic [MATRIX_SETS-1:0]      bank_valid,
  output logic                        loaded_set
);

  localparam int ROWS = 99;

  logic                   reloading_q;
  logic                   reload_set_q;
  logic                   issue_q;
  logic [6:0]             issue_row_q;
  logic                   fetch_q;
  logic [6:0]             fetch_row_q;
  logic                   write_q;
  logic [6:0]             write_row_q;
  logic [MATRIX_SETS-1:0] bank_valid_q;
  logic                   loaded_set_q;

  // Triggers
  logic flit_set_loaded;
  logic flit_trigger;
  logic start;
  logic start_set;
  logic last_write;

  if (MATRIX_SETS == 1) begin : g_one_bank
    assign flit_set_loaded = bank_valid_q[0] & (loaded_set_q == flit_set);
  end else begin : g_two_banks
    assign flit_set_loaded = bank_valid_q[flit_set];
  end

  assign flit_trigger = flit_begin & ~reloading_q & ~flit_set_loaded;
  assign start = enable_rise | flit_trigger;
  assign start_set = enable_rise ? enable_set : flit_set;
  assign last_write = write_q & (write_row_q == 7'(ROWS - 1)) & ~issue_q & ~fetch_q;

  // Bank state
  // An enable trigger drops both banks, since it may follow a rewrite of either set.
  logic [MATRIX_SETS-1:0] bank_clear;
  logic [MATRIX_SETS-1:0] bank_fill;

  for (genvar bank = 0; bank < MATRIX_SETS; bank++) begin : g_bank_state
    assign bank_clear[bank] = start & (MATRIX_SETS == 1 || enable_rise || start_set == 1'(bank));
    assign bank_fill[bank] = last_write & (MATRIX_SETS == 1 || reload_set_q == 1'(bank));
  end

  // Sequencer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reloading_q <= 1'b0;
      reload_set_q <= 1'b0;
      issue_q <= 1'b0;
      issue_row_q <= '0;
      fetch_q <= 1'b0;
      fetch_row_q <= '0;
      write_q <= 1'b0;
      write_row_q <= '0;
      bank_valid_q <= '0;
      loaded_set_q <= 1'b0;
    end else begin
      fetch_q <= issue_q;
      fetch_row_q <= issue_row_q;
      write_q <= fetch_q;
      write_row_q <= fetch_row_q;
      bank_valid_q <= (bank_valid_q & ~bank_clear) | (bank_fill & ~{MATRIX_SETS{start}});

      if (start) begin
        reloading_q <= 1'b1;
        reload_set_q <= start_set;
        issue_q <= 1'b1;
        issue_row_q <= '0;
      end else begin
        if (issue_q) begin
          issue_q <= issue_row_q != 7'(ROWS - 1);
          issue_row_q <= issue_row_q + 7'd1;
        end
        if (last_write) begin
          reloading_q <= 1'b0;
          loaded_set_q <= reload_set_q;
        end
      end
    end
  end

  // Outputs
  assign read = issue_q;
  assign read_addr = {reload_set_q, issue_row_q};
  assign fetch = fetch_q;

  for (genvar bank = 0; bank < MATRIX_SETS; bank++) begin : g_bank
    logic bank_write;

    if (MATRIX_SETS == 1) begin : g_one_bank
      assign bank_write = write_q;
    end else begin : g_two_banks
      assign bank_write = write_q & (reload_set_q == 1'(bank));
    end

    for (genvar row = 0; row < ROWS; row++) begin : g_row
      assign row_load[bank][row] = bank_write & (write_row_q == 7'(row));
    end
  end

  assign reloading = reloading_q;
  assign bank_valid = bank_valid_q;
  assign loaded_set = loaded_set_q;

endmodule
