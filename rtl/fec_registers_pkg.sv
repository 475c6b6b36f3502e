// Handshake commands and configuration reset values of the register block
package fec_registers_pkg;

  // commands
  localparam logic [2:0] COMMAND_REFRESH        = 3'd0;
  localparam logic [2:0] COMMAND_SYNDROME_WRITE = 3'd1;
  localparam logic [2:0] COMMAND_CRC_WRITE      = 3'd2;
  localparam logic [2:0] COMMAND_READ           = 3'd3;
  localparam logic [2:0] COMMAND_CLEAR          = 3'd4;

  // flit-domain register index, byte offset bits [5:2] in the 0x0100 window
  localparam logic [3:0] INDEX_STATUS        = 4'h0;
  localparam logic [3:0] INDEX_FLITS         = 4'h4;
  localparam logic [3:0] INDEX_CORRECTED     = 4'h5;
  localparam logic [3:0] INDEX_UNCORRECTABLE = 4'h6;
  localparam logic [3:0] INDEX_CRC_ERRORS    = 4'h7;
  localparam logic [3:0] INDEX_UNCHECKED     = 4'h8;

  // format reset values: full coverage, CRC set 0
  localparam logic [2:0][6:0] DEFAULT_LO = '{7'd0, 7'd0, 7'd0};
  localparam logic [2:0][6:0] DEFAULT_HI = '{7'd84, 7'd84, 7'd85};

endpackage
