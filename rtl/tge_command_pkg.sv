// ============================================================================
// tge_command_pkg.sv : ring command codes and packet lengths
// ============================================================================

package tge_command_pkg;

  localparam logic [3:0] COMMAND_CONTROL_WRITE = 4'h1;
  localparam logic [3:0] COMMAND_STATUS_READ   = 4'h2;
  localparam logic [3:0] COMMAND_SEED_WRITE    = 4'h3;
  localparam logic [3:0] COMMAND_SEED_READ     = 4'h4;
  localparam logic [3:0] COMMAND_TABLE_WRITE   = 4'h5;
  localparam logic [3:0] COMMAND_TABLE_READ    = 4'h6;
  localparam logic [3:0] COMMAND_STATE_WRITE   = 4'h7;
  localparam logic [3:0] COMMAND_STATE_READ    = 4'h8;
  localparam logic [3:0] COMMAND_READBACK      = 4'h9;

  localparam logic [1:0] WORD_HEADER           = 2'd1;
  localparam logic [1:0] WORD_DATA             = 2'd2;
  localparam logic [1:0] WORD_OVERRUN          = 2'd3;

  // Packet length in words, header included
  function automatic logic [2:0] command_words(input logic [3:0] command);
    case (command)
      COMMAND_CONTROL_WRITE : command_words = 3'd2;
      COMMAND_SEED_WRITE    : command_words = 3'd4;
      COMMAND_TABLE_WRITE   : command_words = 3'd3;
      COMMAND_STATE_WRITE   : command_words = 3'd5;
      COMMAND_READBACK      : command_words = 3'd6;
      default               : command_words = 3'd1;
    endcase
  endfunction

endpackage
