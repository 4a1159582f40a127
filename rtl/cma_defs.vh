// Sizing and shared constants of the acquisition engine

`ifndef CMA_DEFS_VH
`define CMA_DEFS_VH

// complex MACs per lane: 2, 4 or 8 (2 brings the lane nearest its planned size)
`ifndef CMA_MACS_PER_LANE
`define CMA_MACS_PER_LANE 2
`endif

`define CMA_TAPS     15
`define CMA_SYMBOLS  249
`define CMA_LANES    4

`endif
