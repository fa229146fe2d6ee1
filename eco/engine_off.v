// ===========================================================================
// engine_off.v : ENGINE_OFF patch logic for the spare-cell ECO
// ===========================================================================
// The register's flops are spare flops, outside this module. Every input
// is a net of the base layout and every output takes over pins of it, as
// eco/engine_off.tcl binds them.

module engine_off_patch (
  input  logic        pending_sync,
  input  logic        done,
  input  logic        access_write,
  input  logic [15:0] addr,
  input  logic [3:0]  wdata,

  input  logic [3:0]  engine_off,
  output logic [3:0]  engine_off_next,

  input  logic [3:0]  rdata_next_base,
  output logic [3:0]  rdata_next,

  input  logic [3:0]  waiting,
  input  logic [3:0]  waiting_next_base,
  output logic [3:0]  busy,
  output logic [3:0]  waiting_next
);

  logic access;
  logic hit;

  assign access = pending_sync & ~done;
  assign hit    = addr == 16'h0028;

  // Register write and read-back. The base reads 0 at this address, so the
  // register's bits can be ORed into the read data.
  assign engine_off_next = (access & access_write & hit) ? wdata : engine_off;
  assign rdata_next      = rdata_next_base | ({4{access & hit}} & engine_off);

  // An engine out of service looks busy to the choice. Its own waiting
  // flag keeps the base's hold term, which read the flag before the change:
  // with the flag clear and the engine off, the base logic would now set it.
  assign busy         = waiting | engine_off;
  assign waiting_next = waiting_next_base & (waiting | ~engine_off);

endmodule
