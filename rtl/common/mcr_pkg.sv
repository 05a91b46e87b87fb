// Carmona-MCR parameters

package mcr_pkg;

  // brick cache
  localparam int BRICK_SLOTS = 16;
  localparam int SLOT_BITS = $clog2(BRICK_SLOTS);
  localparam int BANK_WORDS = BRICK_SLOTS * 8;
  localparam int BANK_ADDR_BITS = $clog2(BANK_WORDS);

  // queues and credits
  localparam int LANE_QUEUE_DEPTH = 12;
  localparam int COLLECTOR_DEPTH = 16;
  localparam int REQUEST_CREDITS = 4;
  localparam int MAX_OUTSTANDING = 8;

  // scan
  localparam int LANE_SCAN_CHAINS = 16;
  localparam int TOP_SCAN_CHAINS = 16;
  localparam int SCAN_CHAINS = 4 * LANE_SCAN_CHAINS + TOP_SCAN_CHAINS;

  // command packet types
  localparam logic [3:0] PACKET_VOLUME = 4'd1;
  localparam logic [3:0] PACKET_WEIGHT = 4'd2;
  localparam logic [3:0] PACKET_TILE = 4'd3;
  localparam logic [11:0] LENGTH_VOLUME = 12'd5;
  localparam logic [11:0] LENGTH_WEIGHT = 12'd1;
  localparam logic [11:0] LENGTH_TILE = 12'd251;

endpackage
