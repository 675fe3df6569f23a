// Pipeline stages, loop latencies and delay limits shared by the units.
package sic_pkg;

  // PIPELINE STAGES
  localparam int STAGE_DELAY_READ = 2;
  localparam int STAGE_FREQ_READ = 8;
  localparam int STAGE_Z = 14;
  localparam int STAGE_ERROR = 20;
  localparam int STAGE_FANOUT = 21;

  // LOOP LATENCIES
  localparam int ADAPT_D = 7;
  localparam int LATENCY_ADAPT = 9;
  localparam int LATENCY_DLL = 24;
  localparam int LATENCY_FLL = 20;

  // DELAY LIMITS
  localparam logic [26:0] D_MIN = 27'd262144; // 64 samples
  localparam logic [26:0] D_MAX = 27'd133955584; // 32,704 samples

endpackage
