// Beam searcher build constants
package beam_searcher_pkg;
  localparam int CORRELATOR_SHIFTS = 4;     // 4 to 12; 4 comes nearest the planned size
  localparam int SCAN_CHAINS = 20;
  localparam int CORRELATOR_PASSES = (128 + CORRELATOR_SHIFTS - 1) / CORRELATOR_SHIFTS;
endpackage
