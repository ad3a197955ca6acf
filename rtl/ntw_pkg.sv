// Shared sizes of the non-temporal write path
package ntw_pkg;

  // Slice sizing
  // The tracker depth is set to 16, the value of the accepted range that comes
  // nearest the planned 25,000 cells a slice at the first synthesis.
  localparam int TRACKER_DEPTH = 16;
  localparam int MERGE_ENTRIES = 32;
  localparam int TAGS_PER_ENTRY = 4;

  // Top queues that the slices hold credits for
  localparam int CPL_QUEUE_DEPTH = 4;
  localparam int INV_QUEUE_DEPTH = 2;

  // Address fields
  localparam int LINE_ADDR_WIDTH = 40;
  localparam int CHANNEL_LINE_WIDTH = 37;
  localparam int CHANNEL_PAGE_WIDTH = 31;
  localparam int TAG_WIDTH = 16;
  localparam int DEVICE_ID_WIDTH = 8;
  localparam int SLICES = 8;

  // Memory controller interface
  localparam int BEAT_WIDTH = 288;
  localparam int READ_ID_WIDTH = 7;
  localparam logic [READ_ID_WIDTH-1:0] REFILL_ID = 7'h7F;

  // Pass-through bus
  localparam int PASS_WIDTH = 560;

endpackage
