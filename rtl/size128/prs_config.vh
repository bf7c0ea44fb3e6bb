// Bagpipe-PRS sizing

// Registers owned by one slice: 64, 96 or 128. The log takes 2 bits a register,
// so the slice holds REGS_PER_SLICE / 32 log macros.
localparam integer REGS_PER_SLICE = 128;
localparam integer LOG_MACROS = REGS_PER_SLICE / 32;
localparam integer LOG_WIDTH = 2 * REGS_PER_SLICE;
