// Prinia-EWU shared sizes
package ewu_pkg;

  // Home particles held by each tile, set from the first synthesis
  localparam int SLOTS = 4;

  localparam int TILES = 8;
  localparam int HOME_MAX = TILES * SLOTS;

endpackage
