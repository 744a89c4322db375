// Unit comparison state
package units_pkg;

  // Set once a carrier first offers a sample
  bit traffic = 1'b0;

endpackage
