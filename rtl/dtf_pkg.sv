// Sizes shared by the tile and the top.
package dtf_pkg;

  // Product terms per tile. Twelve is the size nearest the planned 26,000
  // cells in the flow's synthesis of the tile.
  localparam int PTERMS = 12;

endpackage
