// Update partition of the acquisition engine.
// It holds the four tap banks, one a branch, and streams a tap set to the lanes at one address a cycle,
// with the read data registered beside the banks and again at the tap_ pins. As the lanes send their
// gradient it adds the four lanes and writes the candidate set, and after the last word it applies the
// decision rules. It also runs the singularity check with its restart, and the write-back sweep.

`include "cma_defs.vh"

module cma_update (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [15:0]  scan_in,
    output wire [15:0]  scan_out,

    input  wire         seq_start,
    input  wire [2:0]   seq_phase,

    input  wire [13:0]  cfg_centre,
    input  wire         cfg_warm_default,
    input  wire [4:0]   cfg_sh0,
    input  wire [4:0]   cfg_conv_shift,
    input  wire [3:0]   cfg_max_halvings,

    input  wire         grd0_valid,
    input  wire [31:0]  grd0_data,
    input  wire         grd1_valid,
    input  wire [31:0]  grd1_data,
    input  wire         grd2_valid,
    input  wire [31:0]  grd2_data,
    input  wire         grd3_valid,
    input  wire [31:0]  grd3_data,

    output reg          tap_valid,
    output reg  [3:0]   tap_idx,
    output reg  [111:0] tap_data,

    input  wire         tw_valid,
    input  wire         tw_write,
    input  wire [7:0]   tw_addr,
    input  wire [27:0]  tw_wdata,
    output reg          tw_rvalid,
    output reg  [27:0]  tw_rdata,

    output reg          sts_done,
    output reg          sts_settled,
    output reg          sts_singular,
    output wire         sts_best_valid,
    output reg  [33:0]  sts_energy,
    output wire [33:0]  sts_best_energy
);

    localparam [2:0] PHASE_INIT        = 3'd0;
    localparam [2:0] PHASE_FILTER      = 3'd1;
    localparam [2:0] PHASE_GRADIENT    = 3'd2;
    localparam [2:0] PHASE_CORR_FILTER = 3'd3;
    localparam [2:0] PHASE_CORRELATION = 3'd4;
    localparam [2:0] PHASE_SWEEP       = 3'd5;

    localparam [33:0] FULL_SCALE = 34'h3_ffff_ffff;

    assign scan_out = 16'd0;

    // Pin registers
    reg         reset;
    reg         seq_start_q;
    reg   [2:0] seq_phase_q;
    reg  [13:0] centre_q;
    reg         warm_default_q;
    reg   [4:0] sh0_q;
    reg   [4:0] conv_shift_q;
    reg   [3:0] max_halvings_q;
    reg   [3:0] grd_valid_q;
    reg  [31:0] grd0_q;
    reg  [31:0] grd1_q;
    reg  [31:0] grd2_q;
    reg  [31:0] grd3_q;
    reg         tw_valid_q;
    reg         tw_write_q;
    reg   [7:0] tw_addr_q;
    reg  [27:0] tw_wdata_q;

    always @(posedge clk) begin
        reset <= rst;
    end

    always @(posedge clk) begin
        if (reset) begin
            seq_start_q <= 1'b0;
            grd_valid_q <= 4'd0;
            tw_valid_q <= 1'b0;
        end else begin
            seq_start_q <= seq_start;
            grd_valid_q <= {grd3_valid, grd2_valid, grd1_valid, grd0_valid};
            tw_valid_q <= tw_valid;
        end
    end

    always @(posedge clk) begin
        seq_phase_q <= seq_phase;
        centre_q <= cfg_centre;
        warm_default_q <= cfg_warm_default;
        sh0_q <= cfg_sh0;
        conv_shift_q <= cfg_conv_shift;
        max_halvings_q <= cfg_max_halvings;
        grd0_q <= grd0_data;
        grd1_q <= grd1_data;
        grd2_q <= grd2_data;
        grd3_q <= grd3_data;
        tw_write_q <= tw_write;
        tw_addr_q <= tw_addr;
        tw_wdata_q <= tw_wdata;
    end

    // Phase control
    reg        busy;
    reg  [2:0] phase;
    reg  [6:0] word_count;

    wire start_init        = seq_start_q && seq_phase_q == PHASE_INIT;
    wire start_filter      = seq_start_q && seq_phase_q == PHASE_FILTER;
    wire start_corr_filter = seq_start_q && seq_phase_q == PHASE_CORR_FILTER;
    wire start_correlation = seq_start_q && seq_phase_q == PHASE_CORRELATION;
    wire start_sweep       = seq_start_q && seq_phase_q == PHASE_SWEEP;

    wire in_filter      = busy && phase == PHASE_FILTER;
    wire in_gradient    = busy && phase == PHASE_GRADIENT;
    wire in_corr_filter = busy && phase == PHASE_CORR_FILTER;
    wire in_correlation = busy && phase == PHASE_CORRELATION;
    wire in_statistics  = in_filter || in_corr_filter;

    // The lanes run in lockstep, so lane 0's valid stands for all four
    wire word_valid = grd_valid_q[0] && (in_statistics || in_gradient || in_correlation);

    always @(posedge clk) begin
        if (reset) begin
            word_count <= 7'd0;
        end else if (seq_start_q) begin
            word_count <= 7'd0;
        end else if (word_valid) begin
            word_count <= word_count + 7'd1;
        end
    end

    // Lane sum over two stages: pairs, then the total.
    // Statistics words are unsigned, gradient and correlation words are signed.
    wire  [1:0] extend0 = in_statistics ? 2'b00 : {2{grd0_q[31]}};
    wire  [1:0] extend1 = in_statistics ? 2'b00 : {2{grd1_q[31]}};
    wire  [1:0] extend2 = in_statistics ? 2'b00 : {2{grd2_q[31]}};
    wire  [1:0] extend3 = in_statistics ? 2'b00 : {2{grd3_q[31]}};

    reg        pair_valid;
    reg  [6:0] pair_index;
    reg [33:0] pair_low;
    reg [33:0] pair_high;
    reg        sum_valid;
    reg  [6:0] sum_index;
    reg [33:0] lane_sum;
    wire       pair_clk;
    wire       sum_clk;

    always @(posedge clk) begin
        if (reset) begin
            pair_valid <= 1'b0;
            sum_valid <= 1'b0;
        end else begin
            pair_valid <= word_valid;
            sum_valid <= pair_valid;
        end
    end

    cma_clock_gate u_pair_gate (
        .clk         (clk),
        .enable      (word_valid),
        .test_enable (scan_en),
        .gated_clk   (pair_clk)
    );

    always @(posedge pair_clk) begin
        pair_low <= {extend0, grd0_q} + {extend1, grd1_q};
        pair_high <= {extend2, grd2_q} + {extend3, grd3_q};
        pair_index <= word_count;
    end

    cma_clock_gate u_sum_gate (
        .clk         (clk),
        .enable      (pair_valid),
        .test_enable (scan_en),
        .gated_clk   (sum_clk)
    );

    always @(posedge sum_clk) begin
        lane_sum <= pair_low + pair_high;
        sum_index <= pair_index;
    end

    // Pass statistics
    reg  [33:0] power_x;
    reg  [33:0] power_y;
    wire        energy_clk;
    wire        power_x_clk;
    wire        power_y_clk;
    wire        energy_load  = sum_valid && in_filter && sum_index == 7'd0;
    wire        power_x_load = sum_valid && in_corr_filter && sum_index == 7'd1;
    wire        power_y_load = sum_valid && in_corr_filter && sum_index == 7'd2;
    wire        statistics_done = sum_valid && in_statistics && sum_index == 7'd2;

    cma_clock_gate u_energy_gate (
        .clk         (clk),
        .enable      (energy_load | reset),
        .test_enable (scan_en),
        .gated_clk   (energy_clk)
    );

    always @(posedge energy_clk) begin
        if (reset) begin
            sts_energy <= 34'd0;
        end else begin
            sts_energy <= lane_sum;
        end
    end

    cma_clock_gate u_power_x_gate (
        .clk         (clk),
        .enable      (power_x_load),
        .test_enable (scan_en),
        .gated_clk   (power_x_clk)
    );

    always @(posedge power_x_clk) begin
        power_x <= lane_sum;
    end

    cma_clock_gate u_power_y_gate (
        .clk         (clk),
        .enable      (power_y_load),
        .test_enable (scan_en),
        .gated_clk   (power_y_clk)
    );

    always @(posedge power_y_clk) begin
        power_y <= lane_sum;
    end

    // Set pointers and decision state
    reg  [1:0] current_region;
    reg  [1:0] candidate_region;
    reg  [1:0] best_region;
    reg        best_valid;
    reg  [3:0] halvings;
    reg        exclude;
    reg [33:0] best_energy;

    assign sts_best_valid = best_valid;
    assign sts_best_energy = best_energy;

    // Step shift and energy comparisons are registered every cycle. Their inputs hold through the
    // gradient phase, and the two stages settle long before its last word.
    reg  [4:0] step_shift;
    reg        energy_lower;
    reg [33:0] energy_gain;
    reg [33:0] gain_limit;
    reg        gain_small;
    wire [5:0] shift_total = {1'b0, sh0_q} + {2'b00, halvings};

    always @(posedge clk) begin
        step_shift <= (shift_total > 6'd30) ? 5'd30 : shift_total[4:0];
        energy_lower <= sts_energy < best_energy;
        energy_gain <= best_energy - sts_energy;
        gain_limit <= best_energy >> conv_shift_q;
        gain_small <= energy_gain < gain_limit;
    end

    wire        candidate_written;
    wire        correlation_done;
    wire        correlation_singular;
    wire  [1:0] free_region = 2'd3 - current_region - candidate_region;
    wire        improved = !best_valid || energy_lower;
    wire        settle_on_gain = !exclude && improved && best_valid && gain_small;
    wire        settle_on_halvings = !exclude && !improved && halvings == max_halvings_q;
    wire        settled = settle_on_gain || settle_on_halvings;
    wire        best_energy_load = start_init || (candidate_written && !exclude && improved) ||
                                   (correlation_done && correlation_singular) || reset;
    wire        best_energy_clk;

    always @(posedge clk) begin
        if (reset) begin
            current_region <= 2'd0;
            candidate_region <= 2'd1;
            best_region <= 2'd2;
            best_valid <= 1'b0;
            halvings <= 4'd0;
            exclude <= 1'b0;
        end else if (start_init) begin
            current_region <= 2'd0;
            candidate_region <= 2'd1;
            best_region <= 2'd2;
            best_valid <= 1'b0;
            halvings <= 4'd0;
            exclude <= 1'b0;
        end else if (candidate_written) begin
            if (exclude) begin
                current_region <= candidate_region;
                candidate_region <= free_region;
                exclude <= 1'b0;
            end else if (improved) begin
                best_region <= current_region;
                best_valid <= 1'b1;
                if (!settle_on_gain) begin
                    current_region <= candidate_region;
                    candidate_region <= free_region;
                end
            end else if (!settle_on_halvings) begin
                current_region <= best_region;
                halvings <= halvings + 4'd1;
                exclude <= 1'b1;
            end
        end else if (correlation_done && correlation_singular) begin
            current_region <= best_region;
            best_valid <= 1'b0;
            halvings <= 4'd0;
            exclude <= 1'b0;
        end
    end

    cma_clock_gate u_best_energy_gate (
        .clk         (clk),
        .enable      (best_energy_load),
        .test_enable (scan_en),
        .gated_clk   (best_energy_clk)
    );

    always @(posedge best_energy_clk) begin
        if (reset) begin
            best_energy <= 34'd0;
        end else if (candidate_written) begin
            best_energy <= sts_energy;
        end else begin
            best_energy <= FULL_SCALE;
        end
    end

    // Tap stream
    wire       stream_slot;
    wire       stream_read;
    wire       stream_last;
    wire [3:0] stream_index;
    wire [5:0] stream_address;

    cma_update_stream u_stream (
        .clk       (clk),
        .rst       (reset),
        .start     (start_filter | start_corr_filter | start_sweep),
        .sweep     (seq_phase_q == PHASE_SWEEP),
        .region    (seq_phase_q == PHASE_FILTER ? current_region : best_region),
        .slot      (stream_slot),
        .read      (stream_read),
        .last      (stream_last),
        .tap_index (stream_index),
        .address   (stream_address)
    );

    // Read stages: E0 is the edge where the banks take the address, E1 loads their output registers
    reg         slot_e0;
    reg         read_e0;
    reg         last_e0;
    reg   [3:0] index_e0;
    reg         slot_e1;
    reg         last_e1;
    reg   [3:0] index_e1;
    reg         tap_last;
    reg         stream_busy;
    wire [111:0] bank_rdata;
    wire        tap_data_clk;

    always @(posedge clk) begin
        if (reset) begin
            slot_e0 <= 1'b0;
            read_e0 <= 1'b0;
            last_e0 <= 1'b0;
            slot_e1 <= 1'b0;
            last_e1 <= 1'b0;
            tap_valid <= 1'b0;
            tap_idx <= 4'd0;
            tap_last <= 1'b0;
        end else begin
            slot_e0 <= stream_slot;
            read_e0 <= stream_read;
            last_e0 <= stream_last;
            slot_e1 <= slot_e0;
            last_e1 <= last_e0;
            tap_valid <= slot_e1;
            tap_last <= last_e1;
            if (slot_e1) begin
                tap_idx <= index_e1;
            end
        end
    end

    always @(posedge clk) begin
        index_e0 <= stream_index;
        index_e1 <= index_e0;
    end

    cma_clock_gate u_tap_data_gate (
        .clk         (clk),
        .enable      (slot_e1),
        .test_enable (scan_en),
        .gated_clk   (tap_data_clk)
    );

    always @(posedge tap_data_clk) begin
        tap_data <= bank_rdata;
    end

    always @(posedge clk) begin
        if (reset) begin
            stream_busy <= 1'b0;
        end else if (start_filter || start_corr_filter || start_sweep) begin
            stream_busy <= 1'b1;
        end else if (tap_last) begin
            stream_busy <= 1'b0;
        end
    end

    // Init
    wire   [3:0] init_ce;
    wire   [3:0] init_we;
    wire  [23:0] init_addr;
    wire [111:0] init_wdata;
    wire         init_done;

    cma_update_init u_init (
        .clk          (clk),
        .rst          (reset),
        .start        (start_init),
        .warm_default (warm_default_q),
        .centre       (centre_q),
        .bank_rdata   (bank_rdata),
        .bank_ce      (init_ce),
        .bank_we      (init_we),
        .bank_addr    (init_addr),
        .bank_wdata   (init_wdata),
        .done         (init_done)
    );

    // Candidate set
    wire   [3:0] candidate_ce;
    wire   [3:0] candidate_we;
    wire  [23:0] candidate_addr;
    wire [111:0] candidate_wdata;

    cma_update_candidate u_candidate (
        .clk              (clk),
        .rst              (reset),
        .scan_en          (scan_en),
        .word_valid       (word_valid && in_gradient),
        .word_index       (word_count),
        .sum_valid        (sum_valid && in_gradient),
        .sum_index        (sum_index),
        .sum              (lane_sum[29:0]),
        .step_shift       (step_shift),
        .current_region   (current_region),
        .candidate_region (candidate_region),
        .bank_rdata       (bank_rdata),
        .bank_ce          (candidate_ce),
        .bank_we          (candidate_we),
        .bank_addr        (candidate_addr),
        .bank_wdata       (candidate_wdata),
        .last_written     (candidate_written)
    );

    // Correlation and restart
    wire   [3:0] correlation_ce;
    wire   [3:0] correlation_we;
    wire  [23:0] correlation_addr;
    wire [111:0] correlation_wdata;

    cma_update_correlation u_correlation (
        .clk            (clk),
        .rst            (reset),
        .scan_en        (scan_en),
        .start          (start_correlation),
        .sum_valid      (sum_valid && in_correlation),
        .sum_index      (sum_index),
        .sum            (lane_sum[29:0]),
        .power_x        (power_x),
        .power_y        (power_y),
        .scratch_region (candidate_region),
        .best_region    (best_region),
        .bank_rdata     (bank_rdata),
        .bank_ce        (correlation_ce),
        .bank_we        (correlation_we),
        .bank_addr      (correlation_addr),
        .bank_wdata     (correlation_wdata),
        .done           (correlation_done),
        .singular       (correlation_singular)
    );

    // Register access: a read returns four cycles after tw_valid
    reg        tw_read_e0;
    reg        tw_read_e1;
    reg  [1:0] tw_bank_e0;
    reg  [1:0] tw_bank_e1;
    wire       tw_rdata_clk;
    wire [3:0] tw_ce = tw_valid_q ? (4'b0001 << tw_addr_q[7:6]) : 4'b0000;
    wire [3:0] tw_we = tw_write_q ? tw_ce : 4'b0000;

    always @(posedge clk) begin
        if (reset) begin
            tw_read_e0 <= 1'b0;
            tw_read_e1 <= 1'b0;
            tw_rvalid <= 1'b0;
        end else begin
            tw_read_e0 <= tw_valid_q && !tw_write_q;
            tw_read_e1 <= tw_read_e0;
            tw_rvalid <= tw_read_e1;
        end
    end

    always @(posedge clk) begin
        tw_bank_e0 <= tw_addr_q[7:6];
        tw_bank_e1 <= tw_bank_e0;
    end

    cma_clock_gate u_tw_rdata_gate (
        .clk         (clk),
        .enable      (tw_read_e1),
        .test_enable (scan_en),
        .gated_clk   (tw_rdata_clk)
    );

    always @(posedge tw_rdata_clk) begin
        tw_rdata <= bank_rdata[28 * tw_bank_e1 +: 28];
    end

    // Bank ports: at most one requester a bank in any cycle, so the requests are ORed
    wire   [3:0] bank_ce = init_ce | {4{stream_read}} | candidate_ce | correlation_ce | tw_ce;
    wire   [3:0] bank_we = init_we | candidate_we | correlation_we | tw_we;
    wire  [23:0] bank_addr = init_addr | {4{stream_read ? stream_address : 6'd0}} | candidate_addr |
                             correlation_addr | {4{tw_valid_q ? tw_addr_q[5:0] : 6'd0}};
    wire [111:0] bank_wdata = init_wdata | candidate_wdata | correlation_wdata |
                              {4{tw_valid_q ? tw_wdata_q : 28'd0}};

    cma_sram_64x28 u_bank0 (
        .clk     (clk),
        .scan_en (scan_en),
        .ce      (bank_ce[0]),
        .we      (bank_we[0]),
        .addr    (bank_addr[5:0]),
        .wdata   (bank_wdata[27:0]),
        .rdata   (bank_rdata[27:0])
    );

    cma_sram_64x28 u_bank1 (
        .clk     (clk),
        .scan_en (scan_en),
        .ce      (bank_ce[1]),
        .we      (bank_we[1]),
        .addr    (bank_addr[11:6]),
        .wdata   (bank_wdata[55:28]),
        .rdata   (bank_rdata[55:28])
    );

    cma_sram_64x28 u_bank2 (
        .clk     (clk),
        .scan_en (scan_en),
        .ce      (bank_ce[2]),
        .we      (bank_we[2]),
        .addr    (bank_addr[17:12]),
        .wdata   (bank_wdata[83:56]),
        .rdata   (bank_rdata[83:56])
    );

    cma_sram_64x28 u_bank3 (
        .clk     (clk),
        .scan_en (scan_en),
        .ce      (bank_ce[3]),
        .we      (bank_we[3]),
        .addr    (bank_addr[23:18]),
        .wdata   (bank_wdata[111:84]),
        .rdata   (bank_rdata[111:84])
    );

    // Phase completion and status
    wire phase_done = init_done || (statistics_done && !stream_busy) || candidate_written ||
                      correlation_done || (busy && phase == PHASE_SWEEP && tap_last);

    always @(posedge clk) begin
        if (reset) begin
            busy <= 1'b0;
            phase <= PHASE_INIT;
            sts_done <= 1'b0;
            sts_settled <= 1'b0;
            sts_singular <= 1'b0;
        end else begin
            sts_done <= phase_done;
            sts_settled <= candidate_written && settled;
            sts_singular <= correlation_done && correlation_singular;
            if (seq_start_q) begin
                busy <= 1'b1;
                phase <= seq_phase_q;
            end else if (phase_done) begin
                busy <= 1'b0;
            end
        end
    end

    // Tap path: tap_valid two cycles after each stream read, carrying the
    // words the banks returned. A random power-up state holds until the
    // reset has acted, so no check here runs before the shortest reset that
    // the specification allows (8 axi_clk cycles, 15.1 ns) has passed since
    // time zero.
    tap_valid_latency: assert property (@(posedge clk) disable iff (reset || $realtime < 16ns)
        tap_valid == $past(slot_e0, 2));

    tap_data_latency: assert property (@(posedge clk) disable iff (reset || $realtime < 16ns)
        !$past(read_e0, 2) || tap_data == $past(bank_rdata, 1));

    tap_idx_latency: assert property (@(posedge clk) disable iff (reset || $realtime < 16ns)
        !tap_valid || tap_idx == $past(index_e0, 2));

    // Interface rules
    lanes_in_lockstep: assert property (@(posedge clk) disable iff (reset || $realtime < 16ns)
        grd_valid_q == 4'b0000 || grd_valid_q == 4'b1111);

    // A lane sends only into a phase that takes its words, so nothing comes
    // between a reset and the first start
    lane_words_in_phase: assert property (@(posedge clk) disable iff (reset || $realtime < 16ns)
        grd_valid_q == 4'b0000 || in_statistics || in_gradient || in_correlation);

    // Words 2i and 2i + 1 of a gradient or correlation phase are the I and Q
    // words of one sum, and the lag sums' hold path relies on the Q word
    // coming in the next cycle
    lane_q_word_follows_i_word: assert property (@(posedge clk) disable iff (reset || $realtime < 16ns)
        !$past((in_gradient || in_correlation) && word_valid && !word_count[0]) || grd_valid_q[0]);

    no_start_while_busy: assert property (@(posedge clk) disable iff (reset || $realtime < 16ns)
        !(seq_start_q && busy));

    no_tap_access_while_busy: assert property (@(posedge clk) disable iff (reset || $realtime < 16ns)
        !(tw_valid_q && busy));

    wire [4:0] requesters0 = {init_ce[0], stream_read, candidate_ce[0], correlation_ce[0], tw_ce[0]};
    wire [4:0] requesters1 = {init_ce[1], stream_read, candidate_ce[1], correlation_ce[1], tw_ce[1]};
    wire [4:0] requesters2 = {init_ce[2], stream_read, candidate_ce[2], correlation_ce[2], tw_ce[2]};
    wire [4:0] requesters3 = {init_ce[3], stream_read, candidate_ce[3], correlation_ce[3], tw_ce[3]};

    one_requester_bank0: assert property (@(posedge clk) disable iff (reset || $realtime < 16ns)
        (requesters0 & (requesters0 - 5'd1)) == 5'd0);

    one_requester_bank1: assert property (@(posedge clk) disable iff (reset || $realtime < 16ns)
        (requesters1 & (requesters1 - 5'd1)) == 5'd0);

    one_requester_bank2: assert property (@(posedge clk) disable iff (reset || $realtime < 16ns)
        (requesters2 & (requesters2 - 5'd1)) == 5'd0);

    one_requester_bank3: assert property (@(posedge clk) disable iff (reset || $realtime < 16ns)
        (requesters3 & (requesters3 - 5'd1)) == 5'd0);

endmodule
