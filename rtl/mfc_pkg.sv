// Shared sizes and types of the memory flow controller.
package mfc_pkg;

  // SIZING
  localparam int OUTSTANDING = 24;                 // transfers on the fabric per direction
  localparam int TRACKER_SLOTS = OUTSTANDING + 4;  // slots per direction, covering in-block lifetime
  localparam int TRACKER_BITS = 6;
  localparam int QUEUE_SLOTS = 64;
  localparam int QUEUE_BITS = 6;
  localparam int GROUPS = 32;
  localparam int MACROS = 10;

  // DIRECTIONS
  localparam int DIR_GET = 0;
  localparam int DIR_PUT = 1;

  // MBIST BROADCAST
  typedef struct packed {
    logic       en;       // collars on the engine
    logic       valid;    // an operation this cycle
    logic       write;    // write, else read
    logic [7:0] addr;     // word address, ignored above a macro's depth
    logic       pattern;  // data bit written or expected, replicated over the word
    logic       clear;    // clear the sticky fail flags
  } bist_cmd_t;

endpackage
