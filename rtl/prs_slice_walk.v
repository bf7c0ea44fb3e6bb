// Log head and flush walk

module prs_slice_walk (
    core_clk,
    rst_q,
    group,
    flush_valid,
    flush_group,
    head,
    busy,
    read_enable,
    read_address,
    read_valid,
    decrement_valid
);

input  wire       core_clk;
input  wire       rst_q;
input  wire       group;
input  wire       flush_valid;
input  wire [5:0] flush_group;
output reg  [5:0] head;
output reg        busy;
output reg        read_enable;
output reg  [5:0] read_address;
output reg        read_valid;
output reg        decrement_valid;

reg  [5:0] walk_from;
reg        held_valid;
reg  [5:0] held_group;
wire       walking;
wire       walk_end;
wire       read_last;
wire       flush_kept;
wire       flush_older;
wire       entry_valid;
wire [5:0] entry_group;
wire       start_new;
wire       start_held;
wire       start;
wire [5:0] target;

// Track the read pipeline
assign walking = read_enable | read_valid | decrement_valid;
assign walk_end = decrement_valid & ~read_valid & ~read_enable;
assign read_last = read_enable & (read_address == head);

// Test a tag against a range of tags that may wrap
function in_range;
    input [5:0] tag;
    input [5:0] low;
    input [5:0] high;
    begin
        if (low <= high)
            in_range = (tag >= low) && (tag <= high);
        else
            in_range = (tag >= low) || (tag <= high);
    end
endfunction

// Hold a flush whose target is not yet undone, keeping the older target
assign flush_kept = flush_valid & walking & ~in_range(flush_group, head, walk_from);
assign flush_older = ~held_valid | ~in_range(flush_group, held_group, walk_from);
assign entry_valid = held_valid | flush_kept;
assign entry_group = (flush_kept & flush_older) ? flush_group : held_group;

// Start a new flush at once and a held one when the walk applies its last decrement
// The undone range stays open after a walk until new groups bring the head back to
// walk_from, so a late flush into it is dropped instead of taken as 63 groups.
assign start_new = flush_valid & ~walking & ~in_range(flush_group, head, walk_from);
assign start_held = walk_end & entry_valid;
assign start = start_new | start_held;
assign target = start_new ? flush_group : entry_group;

always @(posedge core_clk) begin
    if (rst_q) begin
        held_valid <= 1'b0;
        held_group <= 6'd0;
    end else begin
        held_valid <= entry_valid & ~start_held;
        held_group <= entry_group;
    end
end

// Move the head
always @(posedge core_clk) begin
    if (rst_q)
        head <= 6'd0;
    else if (start)
        head <= target;
    else if (group)
        head <= head + 6'd1;
end

// Keep the top of the undone range, and follow the head once it is closed
always @(posedge core_clk) begin
    if (rst_q)
        walk_from <= 6'd0;
    else if (group & (head == walk_from))
        walk_from <= head + 6'd1;
end

// Read from head - 1 down to the target
always @(posedge core_clk) begin
    if (rst_q)
        read_address <= 6'd0;
    else if (start)
        read_address <= head - 6'd1;
    else if (read_enable)
        read_address <= read_address - 6'd1;
end

always @(posedge core_clk) begin
    if (rst_q) begin
        read_enable <= 1'b0;
        read_valid <= 1'b0;
        decrement_valid <= 1'b0;
    end else begin
        read_enable <= start | (read_enable & ~read_last);
        read_valid <= read_enable;
        decrement_valid <= read_valid;
    end
end

// Stay busy from reset and through every walk
always @(posedge core_clk) begin
    if (rst_q)
        busy <= 1'b1;
    else
        busy <= start | read_enable | read_valid;
end

endmodule
