// Delta log data path

module prs_slice_log (
    core_clk,
    rst_q,
    scan_en,
    group,
    head,
    inc_q,
    take,
    read_enable,
    read_address,
    read_valid,
    log_data
);

// The sizing header holds more parameters than each module reads.
// verilator lint_off UNUSEDPARAM
`include "prs_config.vh"
// verilator lint_on UNUSEDPARAM

input  wire                        core_clk;
input  wire                        rst_q;
input  wire                        scan_en;
input  wire                        group;
input  wire [5:0]                  head;
input  wire [2*REGS_PER_SLICE-1:0] inc_q;
input  wire [REGS_PER_SLICE-1:0]   take;
input  wire                        read_enable;
input  wire [5:0]                  read_address;
input  wire                        read_valid;
output reg  [LOG_WIDTH-1:0]        log_data;

reg                  write_q;
reg  [5:0]           write_address;
wire [LOG_WIDTH-1:0] write_data;
wire [LOG_WIDTH-1:0] read_data;
wire                 read_clock;

// Write the group one cycle after its head advance, at its tag
always @(posedge core_clk) begin
    if (rst_q) begin
        write_q <= 1'b0;
        write_address <= 6'd0;
    end else begin
        write_q <= group;
        if (group)
            write_address <= head;
    end
end

// Log a take as 1 and granted shares as counted
genvar r;
generate
    for (r = 0; r < REGS_PER_SLICE; r = r + 1) begin : g_word
        assign write_data[2*r+1:2*r] = take[r] ? 2'd1 : inc_q[2*r+1:2*r];
    end
endgenerate

// Log macros
genvar m;
generate
    for (m = 0; m < LOG_MACROS; m = m + 1) begin : g_macro
        prs_log_ram u_ram (
            .clock         (core_clk),
            .test_enable   (scan_en),
            .write_enable  (write_q),
            .write_address (write_address),
            .write_data    (write_data[64*m+63:64*m]),
            .read_enable   (read_enable),
            .read_address  (read_address),
            .read_data     (read_data[64*m+63:64*m])
        );
    end
endgenerate

// Register read data beside the macros
prs_clock_gate u_read_gate (
    .clock       (core_clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gated_clock (read_clock)
);

// Leave the read data without reset. It is used only while a walk decrement is
// valid, which follows a load.
always @(posedge read_clock) begin
    log_data <= read_data;
end

endmodule
