package cuanza_tb_pkg;

  // model contexts of the design, and the most that the specification allows
  localparam int NUM_CONTEXTS = 8;
  localparam int MAXIMUM_CONTEXTS = 8;

  typedef enum int {READY_HIGH, READY_LOW, READY_AFTER_WORD, READY_RANDOM, READY_TOGGLE, READY_BURSTS} ready_mode_t;

  `include "reference_encoder.svh"
  `include "reference_decoder.svh"
  `include "scoreboard.svh"

endpackage
