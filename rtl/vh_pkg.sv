// Sizes, field layouts and functions common to the Violet-HOST units.
package vh_pkg;

  // SIZES
  // A derivative's design file sets SLOTS by the define VH_SLOTS; the floorplan check reads
  // the literal default.
`ifdef VH_SLOTS
  parameter int SLOTS = `VH_SLOTS;
`else
  parameter int SLOTS = 6;              // resident channels, one method FIFO each
`endif
  parameter int SLOT_W = 4;             // slot field of the hub tag
  parameter int BEATS = 2;              // staging beats per slot
  parameter int CHANNELS = 512;
  parameter int CHID_W = 9;
  parameter int FIFO_DEPTH = 128;
  parameter int FIFO_AW = 7;
  parameter int WAYS = 4;
  parameter int SETS = 256;
  parameter int PARK_ENTRIES = 8;       // parked channels with their acquire held

  // OPCODES
  localparam logic [2:0] OP_NOP = 3'd0;
  localparam logic [2:0] OP_INCR = 3'd1;
  localparam logic [2:0] OP_NONINCR = 3'd3;
  localparam logic [2:0] OP_ACQ_EQ = 3'd4;
  localparam logic [2:0] OP_ACQ_GEQ = 3'd5;

  // TAG KINDS
  localparam logic TAG_FETCH = 1'b0;
  localparam logic TAG_SEMAPHORE = 1'b1;

  // Semaphore compare: EQ, or GEQ with wrap (difference as signed 32-bit)
  function automatic logic acquire_passes(input logic geq, input logic [31:0] value, input logic [31:0] target);
    logic [31:0] difference;
    difference = value - target;
    if (geq) begin
      return !difference[31];
    end
    return value == target;
  endfunction

  // Watch set of a word address
  function automatic logic [7:0] watch_set(input logic [47:2] addr);
    return addr[9:2] ^ addr[17:10] ^ addr[25:18] ^ addr[33:26] ^ addr[41:34] ^ {2'b00, addr[47:42]};
  endfunction

endpackage
