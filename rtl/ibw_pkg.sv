// Design parameters
`ifndef IBW_OPEN_STRIPES
`define IBW_OPEN_STRIPES 16
`endif

package ibw_pkg;

  // Open stripes, and accumulator slots per bank
  localparam int OPEN_STRIPES = `IBW_OPEN_STRIPES;
  localparam int SLOT_BITS = $clog2(OPEN_STRIPES);

  // Accumulator entries, four words a slot
  localparam int ACC_ENTRIES = 4 * OPEN_STRIPES;
  localparam int ACC_ENTRY_BITS = $clog2(ACC_ENTRIES);

  // Sets of five 64x64 register files, 64 entries each
  localparam int ACC_SETS = (ACC_ENTRIES + 63) / 64;

endpackage
