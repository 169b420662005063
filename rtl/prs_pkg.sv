// Sizes shared by the top and the hardened tile.
package prs_pkg;

  // Five contexts per tile: four sustain only 1,084 packets per kcycle.
  parameter int CONTEXTS = 5;

endpackage
