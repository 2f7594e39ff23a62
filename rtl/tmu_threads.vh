// Threads per engine

`ifndef TMU_THREADS
`define TMU_THREADS 8
`endif
