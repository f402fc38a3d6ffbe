// Canal-RMF shared constants
package rmf_pkg;

  // Focusing and FFT precision
  localparam int W = 11;

  // Number formats
  localparam int SAMPLE_BITS = 16;
  localparam int PHASE_BITS = 28;

  // Sine and cosine pipeline
  localparam int CORDIC_STEPS = W + 2;
  localparam int CORDIC_STAGES = (CORDIC_STEPS + 1) / 2;
  localparam int SINCOS_LATENCY = CORDIC_STAGES + 1;

  // The ping read of element e is taken READ_DELAY + e edges after the
  // registered ctl_go. The read word passes one register more than the
  // phasor (the macro choice in rmf_cmul), so it starts one edge earlier.
  localparam int READ_DELAY = SINCOS_LATENCY - 1;

  // Edges from the registered ctl_go to the first beam on bm_*
  localparam int BEAM_DELAY = READ_DELAY + 1 + 3 + 63 + 10 + 1;

endpackage
