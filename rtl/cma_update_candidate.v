// Candidate tap writer for the gradient phase.
// Each summed gradient word is rounded, shifted by the step shift and subtracted from the current tap,
// which is read from its bank as the branch's I word arrives. The candidate word of a branch is written
// once its Q part is done.

module cma_update_candidate (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,
    input  wire         word_valid,
    input  wire [6:0]   word_index,
    input  wire         sum_valid,
    input  wire [6:0]   sum_index,
    input  wire [29:0]  sum,
    input  wire [4:0]   step_shift,
    input  wire [1:0]   current_region,
    input  wire [1:0]   candidate_region,
    input  wire [111:0] bank_rdata,
    output wire [3:0]   bank_ce,
    output wire [3:0]   bank_we,
    output wire [23:0]  bank_addr,
    output wire [111:0] bank_wdata,
    output reg          last_written
);

    // Current tap read, issued as the I word of a branch reaches the pin register.
    // The bank's output register then holds that tap until the Q word has used it, because the
    // next read of the same bank comes eight words later. The candidate write lands five cycles
    // after the Q word, ahead of that read even when the words arrive back to back.
    wire [3:0] read_tap    = word_index[6:3];
    wire [1:0] read_branch = word_index[2:1];
    wire       read_issue  = word_valid && !word_index[0];
    wire [3:0] read_ce     = read_issue ? (4'b0001 << read_branch) : 4'b0000;

    reg  [30:0] bias;
    reg         biased_valid;
    reg   [6:0] biased_index;
    reg  signed [30:0] biased;
    reg         delta_valid;
    reg   [6:0] delta_index;
    reg  [15:0] delta;
    reg  [13:0] current_part;
    reg  [13:0] new_i;
    reg         write_valid;
    reg   [1:0] write_branch;
    reg   [5:0] write_addr;
    reg  [27:0] write_word;
    wire        biased_clk;
    wire        delta_clk;

    // Rounding bias 2^(sh-1), decoded ahead because the shift holds for the whole phase
    always @(posedge clk) begin
        bias <= (step_shift == 5'd0) ? 31'd0 : (31'd1 << (step_shift - 5'd1));
    end

    always @(posedge clk) begin
        if (rst) begin
            biased_valid <= 1'b0;
            delta_valid <= 1'b0;
        end else begin
            biased_valid <= sum_valid;
            delta_valid <= biased_valid;
        end
    end

    // Round
    cma_clock_gate u_biased_gate (
        .clk         (clk),
        .enable      (sum_valid),
        .test_enable (scan_en),
        .gated_clk   (biased_clk)
    );

    always @(posedge biased_clk) begin
        biased <= {sum[29], sum} + bias;
        biased_index <= sum_index;
    end

    // Shift, and pick the current tap part out of the bank's output register.
    // Any delta beyond 16 bits saturates the tap either way, so it is clamped to 16 bits here.
    wire signed [30:0] shifted  = biased >>> step_shift;
    wire               in_range = (shifted[30:15] == 16'h0000) || (shifted[30:15] == 16'hffff);
    wire        [27:0] biased_word = bank_rdata[28 * biased_index[2:1] +: 28];

    cma_clock_gate u_delta_gate (
        .clk         (clk),
        .enable      (biased_valid),
        .test_enable (scan_en),
        .gated_clk   (delta_clk)
    );

    always @(posedge delta_clk) begin
        delta <= in_range ? shifted[15:0] : {shifted[30], {15{!shifted[30]}}};
        current_part <= biased_index[0] ? biased_word[27:14] : biased_word[13:0];
        delta_index <= biased_index;
    end

    // Subtract and saturate
    wire [1:0]  delta_branch = delta_index[2:1];
    wire        delta_is_q   = delta_index[0];
    wire [16:0] difference   = {{3{current_part[13]}}, current_part} - {delta[15], delta};
    wire        over         = !difference[16] && (difference[15:13] != 3'b000);
    wire        under        = difference[16] && (difference[15:13] != 3'b111);
    wire [13:0] new_part     = over ? 14'h1fff : under ? 14'h2000 : difference[13:0];

    always @(posedge clk) begin
        if (rst) begin
            write_valid <= 1'b0;
            last_written <= 1'b0;
        end else begin
            write_valid <= delta_valid && delta_is_q;
            last_written <= delta_valid && (delta_index == 7'd119);
        end
    end

    always @(posedge clk) begin
        if (delta_valid && !delta_is_q) begin
            new_i <= new_part;
        end
        if (delta_valid && delta_is_q) begin
            write_branch <= delta_branch;
            write_addr <= {candidate_region, delta_index[6:3]};
            write_word <= {new_part, new_i};
        end
    end

    // Bank requests
    wire [3:0] write_ce = write_valid ? (4'b0001 << write_branch) : 4'b0000;

    genvar b;
    generate
        for (b = 0; b < 4; b = b + 1) begin : g_bank
            assign bank_ce[b] = read_ce[b] | write_ce[b];
            assign bank_we[b] = write_ce[b];
            assign bank_addr[6 * b +: 6] = write_ce[b] ? write_addr : read_ce[b] ? {current_region, read_tap} : 6'd0;
            assign bank_wdata[28 * b +: 28] = write_ce[b] ? write_word : 28'd0;
        end
    endgenerate

endmodule
