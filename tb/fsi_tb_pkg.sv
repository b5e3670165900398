// Ring commands, statuses and packet outcomes shared by the bench modules.
package fsi_tb_pkg;

  typedef enum int {FATE_NONE, FATE_HANDLED, FATE_DROPPED, FATE_UNKNOWN} fate_t;

  localparam logic [3:0] CMD_WRITE   = 4'h1;
  localparam logic [3:0] CMD_READ    = 4'h2;
  localparam logic [3:0] CMD_FETCH   = 4'h3;
  localparam logic [3:0] ST_ACCEPTED = 4'h8;
  localparam logic [3:0] ST_BUSY     = 4'h9;
  localparam logic [3:0] ST_DONE     = 4'hA;
  localparam logic [3:0] ST_ERROR    = 4'hB;

endpackage
