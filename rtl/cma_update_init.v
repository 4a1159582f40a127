// Default warm-start write and the copy of region 3 into region 0

module cma_update_init (
    input  wire         clk,
    input  wire         rst,
    input  wire         start,
    input  wire         warm_default,
    input  wire [13:0]  centre,
    input  wire [111:0] bank_rdata,
    output wire [3:0]   bank_ce,
    output wire [3:0]   bank_we,
    output wire [23:0]  bank_addr,
    output wire [111:0] bank_wdata,
    output reg          done
);

    reg       writing;
    reg       copying;
    reg [4:0] step;

    // The copy reads on even steps and writes on odd ones, three steps behind,
    // so a word read at step 2k is still in the output register at step 2k + 3.
    wire        default_write = writing;
    wire        copy_read     = copying && !step[0] && step <= 5'd28;
    wire        copy_write    = copying && step[0] && step >= 5'd3;
    wire  [3:0] default_tap   = step[3:0];
    wire  [3:0] read_tap      = step[4:1];
    wire  [3:0] write_tap     = step[4:1] - 4'd1;
    wire [27:0] centre_word   = (default_tap == 4'd7) ? {14'd0, centre} : 28'd0;

    always @(posedge clk) begin
        if (rst) begin
            writing <= 1'b0;
            copying <= 1'b0;
            step <= 5'd0;
            done <= 1'b0;
        end else begin
            done <= 1'b0;
            if (start) begin
                writing <= warm_default;
                copying <= !warm_default;
                step <= 5'd0;
            end else if (writing) begin
                step <= (step == 5'd14) ? 5'd0 : step + 5'd1;
                if (step == 5'd14) begin
                    writing <= 1'b0;
                    copying <= 1'b1;
                end
            end else if (copying) begin
                step <= step + 5'd1;
                if (step == 5'd31) begin
                    copying <= 1'b0;
                    done <= 1'b1;
                end
            end
        end
    end

    wire [5:0] address = default_write ? {2'd3, default_tap} :
                         copy_read     ? {2'd3, read_tap} :
                         copy_write    ? {2'd0, write_tap} :
                         6'd0;

    assign bank_ce = {4{default_write | copy_read | copy_write}};
    assign bank_we = {4{default_write | copy_write}};
    assign bank_addr = {4{address}};
    assign bank_wdata[27:0]   = default_write ? centre_word : copy_write ? bank_rdata[27:0] : 28'd0;
    assign bank_wdata[55:28]  = copy_write ? bank_rdata[55:28] : 28'd0;
    assign bank_wdata[83:56]  = copy_write ? bank_rdata[83:56] : 28'd0;
    assign bank_wdata[111:84] = default_write ? centre_word : copy_write ? bank_rdata[111:84] : 28'd0;

endmodule
