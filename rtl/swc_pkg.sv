// Screech-SWC constants

package swc_pkg;

  // refill write buffer (4 to 12 entries accepted)
  localparam int WB_ENTRIES = 12;
  localparam int WB_THRESHOLD = (WB_ENTRIES / 2 < 2) ? 2 : WB_ENTRIES / 2;
  localparam int WB_AGE_LIMIT = 32;

  // request issue
  localparam int REPLAY_DEPTH = 8;
  localparam int SLOT_HOLDOFF = 6;

  // refill invalidation bound in cycles
  localparam int INV_DELAY = 4;

  // identification register
  localparam logic [31:0] ID_VALUE = 32'h5357_4302;

endpackage
