`include "cma_defs.vh"

// Lane partition of the acquisition engine. In a filter phase the lane follows
// the tap broadcast, runs its 249 symbols through the 2x2 butterfly from a
// window of sample words, and writes the CMA error (or, for the correlation,
// the outputs) of every symbol into the error buffer. Gradient and
// correlation phases sweep the buffers from the lane's own counters on the
// same MACs and send the partial sums on grd_ while the next sweep runs.
module cma_lane (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [15:0]  scan_in,
    output wire [15:0]  scan_out,
    input  wire         cap_valid,
    input  wire [7:0]   cap_addr,
    input  wire [63:0]  cap_data,
    input  wire         seq_start,
    input  wire [1:0]   seq_phase,
    input  wire [23:0]  cfg_r2,
    input  wire         tap_valid,
    input  wire [3:0]   tap_idx,
    input  wire [111:0] tap_data,
    output reg          grd_valid,
    output reg  [31:0]  grd_data
);

    localparam MACS = `CMA_MACS_PER_LANE;
    localparam LAST_SYMBOL = `CMA_SYMBOLS - 1;
    localparam WINDOW_WORDS = (MACS == 8) ? 9 : 8;
    localparam WINDOW_STEP = (MACS == 8) ? 2 : 1;
    localparam WINDOW_ENTRIES = WINDOW_WORDS + WINDOW_STEP;
    localparam LAST_GROUP = (MACS == 8) ? 124 : LAST_SYMBOL;
    localparam GRADIENT_SWEEPS = (MACS == 8) ? 8 : (MACS == 4) ? 15 : 30;
    localparam CORR_SWEEPS = (`CMA_TAPS + MACS - 1) / MACS;
    localparam PRIME = (MACS == 8) ? 1 : 0;

    localparam PHASE_FILTER = 2'd0;
    localparam PHASE_CORR_FILTER = 2'd2;
    localparam PHASE_CORR = 2'd3;

    assign scan_out = 16'd0;

    // Pin registers
    reg         rst_q;
    reg         cap_valid_q;
    reg [7:0]   cap_addr_q;
    reg [63:0]  cap_data_q;
    reg         seq_start_q;
    reg [1:0]   seq_phase_q;
    reg [23:0]  cfg_r2_q;
    reg         tap_valid_q;
    reg [3:0]   tap_idx_q;
    reg [111:0] tap_data_q;

    always @(posedge clk) begin
        rst_q <= rst;
        cap_valid_q <= cap_valid;
        cap_addr_q <= cap_addr;
        cap_data_q <= cap_data;
        seq_start_q <= seq_start;
        seq_phase_q <= seq_phase;
        cfg_r2_q <= cfg_r2;
        tap_valid_q <= tap_valid;
        tap_idx_q <= tap_idx;
        tap_data_q <= tap_data;
    end

    // Phase
    wire start_any = seq_start_q && !rst_q;
    wire start_filter = start_any && !seq_phase_q[0];
    wire start_sweeps = start_any && seq_phase_q[0];
    reg  [1:0] phase;

    always @(posedge clk) begin
        if (rst_q) begin
            phase <= PHASE_FILTER;
        end else if (start_any) begin
            phase <= seq_phase_q;
        end
    end

    wire phase_filters = !phase[0];
    wire corr_store = phase == PHASE_CORR_FILTER;
    wire phase_corr = phase == PHASE_CORR;

    // Tap stream
    reg       filter_run;
    reg [7:0] group;
    reg       tap_half;

    wire tap_take = tap_valid_q && filter_run;
    wire tap_first = tap_idx_q == 4'd0 && (MACS != 2 || !tap_half);
    wire tap_last = tap_idx_q == 4'd14 && (MACS != 2 || tap_half);
    wire group_done = tap_take && tap_last;
    wire last_group = group == LAST_GROUP;

    always @(posedge clk) begin
        if (rst_q) begin
            filter_run <= 1'b0;
        end else if (start_any) begin
            filter_run <= !seq_phase_q[0];
        end else if (group_done && last_group) begin
            filter_run <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (start_filter) begin
            group <= 8'd0;
            tap_half <= 1'b0;
        end else if (tap_take) begin
            if (group_done) begin
                group <= group + 8'd1;
            end
            tap_half <= !tap_half;
        end
    end

    // Window fetch
    // The first read is issued straight from the registered seq_start, and the
    // window is filled from its top word down because tap 0 needs word 7
    // first. The first tap word may then reach the pins four cycles after
    // seq_start (three below eight MACs), one cycle before the tap banks can
    // deliver it.
    reg       fetch_busy;
    reg [3:0] fetch_index;
    reg [7:0] window_base;

    wire       fetch_active = start_filter || fetch_busy;
    wire [3:0] fetch_slot = start_filter ? 4'd0 : fetch_index;
    wire [3:0] fetch_dest = (fetch_slot < WINDOW_WORDS) ? (WINDOW_WORDS - 1 - fetch_slot) : fetch_slot;
    wire [7:0] fetch_base = start_filter ? 8'd0 : window_base;
    wire [7:0] fetch_addr = fetch_base + fetch_dest;

    always @(posedge clk) begin
        if (rst_q) begin
            fetch_busy <= 1'b0;
        end else if (start_sweeps) begin
            fetch_busy <= 1'b0;
        end else if (start_filter) begin
            fetch_busy <= 1'b1;
        end else if (group_done && !last_group) begin
            fetch_busy <= 1'b1;
        end else if (fetch_index == WINDOW_ENTRIES - 1) begin
            fetch_busy <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (start_filter) begin
            fetch_index <= 4'd1;
            window_base <= 8'd0;
        end else if (group_done) begin
            fetch_index <= WINDOW_WORDS;
            window_base <= window_base + WINDOW_STEP;
        end else if (fetch_busy) begin
            fetch_index <= fetch_index + 4'd1;
        end
    end

    // Gradient and correlation sweeps
    reg       sweep_run;
    reg       sweep_gradient;
    reg [4:0] sweep;
    reg [8:0] position;

    wire [4:0] last_sweep = sweep_gradient ? GRADIENT_SWEEPS - 1 : CORR_SWEEPS - 1;
    wire [8:0] last_position = sweep_gradient ? LAST_SYMBOL + PRIME : LAST_SYMBOL;
    wire       sweep_end = position == last_position;
    wire       priming = sweep_gradient && PRIME == 1 && position == 9'd0;
    wire [8:0] symbol = sweep_gradient ? position - PRIME : position;

    always @(posedge clk) begin
        if (rst_q) begin
            sweep_run <= 1'b0;
        end else if (start_any) begin
            sweep_run <= seq_phase_q[0];
        end else if (sweep_end && sweep == last_sweep) begin
            sweep_run <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (start_sweeps) begin
            sweep_gradient <= !seq_phase_q[1];
            sweep <= 5'd0;
            position <= 9'd0;
        end else if (sweep_run) begin
            if (sweep_end) begin
                sweep <= sweep + 5'd1;
                position <= 9'd0;
            end else begin
                position <= position + 9'd1;
            end
        end
    end

    // A gradient sweep of tap k reads sample word n + 7 - ceil(k/2). At eight
    // MACs it reads n + 7 - q for taps 2q and 2q + 1 and keeps the word before,
    // which the priming cycle at the start of each sweep loads.
    wire [3:0] gradient_tap = (MACS == 2) ? sweep[4:1] : sweep[3:0];
    wire [3:0] tap_offset = (MACS == 8) ? sweep[3:0] : (gradient_tap + 4'd1) >> 1;
    wire       sweep_error_read = sweep_run && !priming;
    wire       sweep_sample_read = sweep_run && sweep_gradient;
    wire [7:0] sweep_sample_addr = symbol[7:0] + 8'd7 - tap_offset;

    reg       data_d1;
    reg       data_d2;
    reg       first_d1;
    reg       first_d2;
    reg       last_d1;
    reg       last_d2;
    reg       half_d1;
    reg       half_d2;
    reg [4:0] sweep_d1;
    reg [4:0] sweep_d2;
    reg [7:0] symbol_d1;
    reg [7:0] symbol_d2;

    always @(posedge clk) begin
        if (rst_q) begin
            data_d1 <= 1'b0;
            data_d2 <= 1'b0;
        end else begin
            data_d1 <= sweep_error_read;
            data_d2 <= data_d1;
        end
    end

    always @(posedge clk) begin
        first_d1 <= symbol == 9'd0;
        first_d2 <= first_d1;
        last_d1 <= symbol == LAST_SYMBOL;
        last_d2 <= last_d1;
        half_d1 <= gradient_tap[0];
        half_d2 <= half_d1;
        sweep_d1 <= sweep;
        sweep_d2 <= sweep_d1;
        symbol_d1 <= symbol[7:0];
        symbol_d2 <= symbol_d1;
    end

    // Sample buffer, written only out of reset
    wire        cap_write = cap_valid_q && !rst_q;
    wire        sample_enable = cap_write || fetch_active || sweep_sample_read;
    wire        sample_read = sample_enable && !cap_write;
    wire [7:0]  sample_addr = cap_write ? cap_addr_q : fetch_active ? fetch_addr : sweep_sample_addr;
    wire [63:0] sample_rd;

    cma_sram_256x64 u_sample_buf (
        .clk        (clk),
        .enable     (sample_enable),
        .write      (cap_write),
        .address    (sample_addr),
        .write_data (cap_data_q),
        .read_data  (sample_rd)
    );

    reg       sample_read_d1;
    reg       fill_d1;
    reg       fill_d2;
    reg [3:0] fill_dest_d1;
    reg [3:0] fill_dest_d2;

    always @(posedge clk) begin
        if (rst_q) begin
            sample_read_d1 <= 1'b0;
            fill_d1 <= 1'b0;
            fill_d2 <= 1'b0;
        end else begin
            sample_read_d1 <= sample_read;
            fill_d1 <= fetch_active && !cap_write;
            fill_d2 <= fill_d1;
        end
    end

    always @(posedge clk) begin
        fill_dest_d1 <= fetch_dest;
        fill_dest_d2 <= fill_dest_d1;
    end

    reg  [63:0] sample_word;
    reg  [63:0] previous_word;
    wire        sample_word_clk;

    cma_clock_gate u_sample_word_gate (
        .clk         (clk),
        .enable      (sample_read_d1),
        .test_enable (scan_en),
        .gated_clk   (sample_word_clk)
    );

    always @(posedge sample_word_clk) begin
        sample_word <= sample_rd;
        previous_word <= sample_word;
    end

    // Sample window, word base + i in slot i
    wire [64*WINDOW_ENTRIES-1:0] window;

    genvar i;
    generate
        for (i = 0; i < WINDOW_ENTRIES; i = i + 1) begin : slot
            reg  [63:0] word;
            wire        shift = group_done && i < WINDOW_WORDS;
            wire        fill = fill_d2 && fill_dest_d2 == i;
            wire        slot_clk;

            cma_clock_gate u_slot_gate (
                .clk         (clk),
                .enable      (shift || fill),
                .test_enable (scan_en),
                .gated_clk   (slot_clk)
            );

            if (i < WINDOW_WORDS) begin : shifting
                always @(posedge slot_clk) begin
                    if (shift) begin
                        word <= window[64*(i+WINDOW_STEP) +: 64];
                    end else begin
                        word <= sample_word;
                    end
                end
            end else begin : refill
                always @(posedge slot_clk) begin
                    word <= sample_word;
                end
            end

            assign window[64*i +: 64] = word;
        end
    endgenerate

    // Tap k takes sample 2n + 14 - k, which is half k[0] of window word
    // 7 - ceil(k/2). The second symbol of a pair sits one word higher.
    wire [3:0]  tap_back = (tap_idx_q + 4'd1) >> 1;
    wire [3:0]  window_index = 4'd7 - tap_back;
    wire [63:0] window_a = window[64*window_index +: 64];
    wire [63:0] window_b = window[64*(window_index+1) +: 64];
    wire [31:0] filter_sample_a = tap_idx_q[0] ? window_a[63:32] : window_a[31:0];
    wire [31:0] filter_sample_b = tap_idx_q[0] ? window_b[63:32] : window_b[31:0];

    // Error buffer
    reg  [7:0]  y_count;
    reg  [7:0]  e_count;
    reg         y_valid;
    reg  [63:0] y_word;
    wire        e_valid;
    wire [63:0] e_word;

    wire        error_write = corr_store ? y_valid : e_valid;
    wire        error_enable = error_write || sweep_error_read;
    wire [7:0]  error_addr = error_write ? (corr_store ? y_count : e_count) : symbol[7:0];
    wire [63:0] error_write_data = corr_store ? y_word : e_word;
    wire [63:0] error_rd;

    cma_sram_256x64 u_error_buf (
        .clk        (clk),
        .enable     (error_enable),
        .write      (error_write),
        .address    (error_addr),
        .write_data (error_write_data),
        .read_data  (error_rd)
    );

    reg  error_read_d1;
    reg  [63:0] error_word;
    wire error_word_clk;

    always @(posedge clk) begin
        if (rst_q) begin
            error_read_d1 <= 1'b0;
        end else begin
            error_read_d1 <= error_enable && !error_write;
        end
    end

    cma_clock_gate u_error_word_gate (
        .clk         (clk),
        .enable      (error_read_d1),
        .test_enable (scan_en),
        .gated_clk   (error_word_clk)
    );

    always @(posedge error_word_clk) begin
        error_word <= error_rd;
    end

    // Correlation history, depth d holds the outputs of symbol m - d
    function [7:0] saturate8;
        input [15:0] value;
        begin
            if (value[15:13] == 3'b000 || value[15:13] == 3'b111) begin
                saturate8 = value[13:6];
            end else begin
                saturate8 = {value[15], {7{~value[15]}}};
            end
        end
    endfunction

    wire [31:0]  current_x = error_word[31:0];
    wire [15:0]  current_y8 = {saturate8(error_word[63:48]), saturate8(error_word[47:32])};
    reg  [223:0] history_x;
    reg  [111:0] history_y8;
    wire [255:0] delay_x = {history_x, current_x};
    wire [127:0] delay_y8 = {history_y8, current_y8};
    wire         history_clk;

    cma_clock_gate u_history_gate (
        .clk         (clk),
        .enable      (data_d2 && phase_corr),
        .test_enable (scan_en),
        .gated_clk   (history_clk)
    );

    always @(posedge history_clk) begin
        history_x <= {history_x[191:0], current_x};
        history_y8 <= {history_y8[95:0], current_y8};
    end

    // Operand stage
    wire op_load = tap_take || data_d2;
    reg  op_valid;
    reg  op_first;
    reg  op_last;
    reg  op_taps;

    always @(posedge clk) begin
        if (rst_q) begin
            op_valid <= 1'b0;
            op_last <= 1'b0;
        end else begin
            op_valid <= op_load;
            op_last <= tap_take ? tap_last : data_d2 && last_d2;
        end
    end

    always @(posedge clk) begin
        op_first <= tap_take ? tap_first : first_d2;
        op_taps <= tap_take;
    end

    // The lane schedule counts on exactly one register between the tap input
    // register and the MACs. Each MAC's A operand register is that register:
    // it takes its branch of the tap word straight from the input register.
    // The check keeps its own copy of the previous cycle instead of $past or
    // a property, which Icarus and the Yosys Verilog reader cannot take.
    reg         tap_take_before;
    reg         tap_half_before;
    reg [111:0] tap_data_before;

    always @(posedge clk) begin
        tap_take_before <= tap_take;
        tap_half_before <= tap_half;
        tap_data_before <= tap_data_q;
    end

    wire sample_operand_clk;

    cma_clock_gate u_sample_operand_gate (
        .clk         (clk),
        .enable      (op_load),
        .test_enable (scan_en),
        .gated_clk   (sample_operand_clk)
    );

    // Three more copies of every B operand, so that each register bit drives
    // one MAC slice. Each copy has its own clock gate, because synthesis
    // would otherwise merge the copies back into one register.
    wire [2:0] b_copy_clk;

    genvar c;
    generate
        for (c = 0; c < 3; c = c + 1) begin : b_copy_gate
            cma_clock_gate u_gate (
                .clk         (clk),
                .enable      (op_load),
                .test_enable (scan_en),
                .gated_clk   (b_copy_clk[c])
            );
        end
    endgenerate

    // MAC array
    wire [56*MACS-1:0] acc_flat;

    genvar j;
    genvar s;
    generate
        for (j = 0; j < MACS; j = j + 1) begin : mac
            localparam [1:0] BRANCH = j % 4;
            localparam [0:0] POLAR = j % 2;
            localparam [0:0] ERROR_HIGH = MACS != 2 && BRANCH >= 2;
            localparam [0:0] SECOND = MACS == 8 && j >= 4;

            // Correlation candidates, one a sweep
            wire [32*CORR_SWEEPS-1:0] corr_a;
            wire [16*CORR_SWEEPS-1:0] corr_b;

            for (s = 0; s < CORR_SWEEPS; s = s + 1) begin : lag
                localparam integer LAG = s * MACS + j - 7;
                localparam integer DEPTH_X = (LAG < 0) ? -LAG : 0;
                localparam integer DEPTH_Y = (LAG > 0 && LAG <= 7) ? LAG : 0;
                localparam integer SPAN = DEPTH_X + DEPTH_Y;

                // Both operands are cleared outside the lag's range, so the
                // history left from an earlier sweep or from reset never enters the sum
                wire in_range = LAG <= 7 && symbol_d2 >= SPAN;

                assign corr_a[32*s +: 32] = in_range ? delay_x[32*DEPTH_X +: 32] : 32'd0;
                assign corr_b[16*s +: 16] = in_range ? delay_y8[16*DEPTH_Y +: 16] : 16'd0;
            end

            // Branch of the tap word; at two MACs the half picks hxx or hxy,
            // hyx or hyy
            wire [1:0]  branch = (MACS == 2) ? {POLAR, tap_half} : BRANCH;
            wire [27:0] tap_pick = tap_data_q[28*branch +: 28];

            // Operand select
            reg [31:0] a_next;
            reg [15:0] b_next;
            reg [31:0] gradient_sample;
            reg [31:0] filter_sample;
            reg        gradient_high;

            always @(*) begin
                if (SECOND) begin
                    filter_sample = filter_sample_b;
                    gradient_sample = previous_word[63:32];
                end else begin
                    filter_sample = filter_sample_a;
                    gradient_sample = (MACS == 8 || !half_d2) ? sample_word[31:0] : sample_word[63:32];
                end
                gradient_high = (MACS == 2) ? sweep_d2[0] : ERROR_HIGH;
                if (tap_take) begin
                    a_next = {{2{tap_pick[27]}}, tap_pick[27:14], {2{tap_pick[13]}}, tap_pick[13:0]};
                    if ((MACS == 2) ? tap_half : POLAR) begin
                        b_next = filter_sample[31:16];
                    end else begin
                        b_next = filter_sample[15:0];
                    end
                end else if (sweep_gradient) begin
                    a_next = gradient_high ? error_word[63:32] : error_word[31:0];
                    if (SECOND && sweep_d2 == 5'd7) begin
                        b_next = 16'd0;
                    end else if (POLAR) begin
                        b_next = gradient_sample[31:16];
                    end else begin
                        b_next = gradient_sample[15:0];
                    end
                end else begin
                    a_next = corr_a[32*sweep_d2 +: 32];
                    b_next = corr_b[16*sweep_d2 +: 16];
                end
            end

            reg [31:0] a_operand;
            reg [15:0] b_operand;

            always @(posedge sample_operand_clk) begin
                a_operand <= a_next;
            end

            wire [1:0]  branch_before = (MACS == 2) ? {POLAR, tap_half_before} : BRANCH;
            wire [27:0] tap_before = tap_data_before[28*branch_before +: 28];

            // No check before the shortest reset of the specification (15.1 ns)
            // has passed, since a random power-up state holds until then.
            tap_operand_follows_pin : assert property (@(posedge clk) disable iff (rst_q || $realtime < 16ns)
                !tap_take_before || a_operand == {{2{tap_before[27]}}, tap_before[27:14],
                                                  {2{tap_before[13]}}, tap_before[13:0]});

            always @(posedge sample_operand_clk) begin
                b_operand <= b_next;
            end

            wire [63:0] b_copies;

            assign b_copies[15:0] = b_operand;

            for (c = 0; c < 3; c = c + 1) begin : b_copy
                reg [15:0] value;

                always @(posedge b_copy_clk[c]) begin
                    value <= b_next;
                end

                assign b_copies[16*c+16 +: 16] = value;
            end

            wire [15:0] a_i = a_operand[15:0];
            wire [15:0] a_q = a_operand[31:16];
            wire [27:0] acc_i;
            wire [27:0] acc_q;

            cma_lane_mac u_mac (
                .clk      (clk),
                .rst      (rst_q),
                .scan_en  (scan_en),
                .valid    (op_valid),
                .first    (op_first),
                .conj     (!op_taps),
                .a_i      (a_i),
                .a_q      (a_q),
                .b_copies (b_copies),
                .acc_i    (acc_i),
                .acc_q    (acc_q)
            );

            assign acc_flat[56*j +: 56] = {acc_q, acc_i};
        end
    endgenerate

    // Last product through the MAC pipeline
    reg last_product;
    reg last_complex;
    reg acc_done;

    always @(posedge clk) begin
        if (rst_q) begin
            last_product <= 1'b0;
            last_complex <= 1'b0;
            acc_done <= 1'b0;
        end else begin
            last_product <= op_valid && op_last;
            last_complex <= last_product;
            acc_done <= last_complex;
        end
    end

    // Filter outputs y = sat_16(acc >> 6)
    function [15:0] output16;
        input [27:0] first_acc;
        input [27:0] second_acc;
        input        add_second;
        reg   [28:0] sum;
        begin
            if (add_second) begin
                sum = {first_acc[27], first_acc} + {second_acc[27], second_acc};
            end else begin
                sum = {first_acc[27], first_acc};
            end
            if (sum[28:21] == 8'h00 || sum[28:21] == 8'hff) begin
                output16 = sum[21:6];
            end else begin
                output16 = {sum[28], {15{~sum[28]}}};
            end
        end
    endfunction

    function [63:0] symbol_outputs;
        input [223:0] accs;
        input         pair;
        begin
            if (pair) begin
                symbol_outputs[15:0] = output16(accs[27:0], accs[83:56], 1'b1);
                symbol_outputs[31:16] = output16(accs[55:28], accs[111:84], 1'b1);
                symbol_outputs[47:32] = output16(accs[139:112], accs[195:168], 1'b1);
                symbol_outputs[63:48] = output16(accs[167:140], accs[223:196], 1'b1);
            end else begin
                symbol_outputs[15:0] = output16(accs[27:0], 28'd0, 1'b0);
                symbol_outputs[31:16] = output16(accs[55:28], 28'd0, 1'b0);
                symbol_outputs[47:32] = output16(accs[83:56], 28'd0, 1'b0);
                symbol_outputs[63:48] = output16(accs[111:84], 28'd0, 1'b0);
            end
        end
    endfunction

    wire [63:0] outputs_first;
    wire [63:0] outputs_second;

    generate
        if (MACS == 2) begin : outputs_two
            assign outputs_first = symbol_outputs({112'd0, acc_flat}, 1'b0);
            assign outputs_second = 64'd0;
        end else if (MACS == 4) begin : outputs_four
            assign outputs_first = symbol_outputs(acc_flat, 1'b1);
            assign outputs_second = 64'd0;
        end else begin : outputs_eight
            assign outputs_first = symbol_outputs(acc_flat[223:0], 1'b1);
            assign outputs_second = symbol_outputs(acc_flat[447:224], 1'b1);
        end
    endgenerate

    // At eight MACs the second symbol of a pair follows four cycles after
    // the first, the error unit's spacing
    wire        outputs_ready = acc_done && phase_filters;
    reg  [3:0]  y_second_wait;
    wire        y_second_pending = y_second_wait[3];
    wire [63:0] y_next;
    wire        y_word_clk;

    always @(posedge clk) begin
        if (rst_q) begin
            y_valid <= 1'b0;
            y_second_wait <= 4'd0;
        end else begin
            y_valid <= outputs_ready || y_second_pending;
            y_second_wait <= {y_second_wait[2:0], MACS == 8 && outputs_ready && y_count != LAST_SYMBOL};
        end
    end

    generate
        if (MACS == 8) begin : second_symbol
            reg  [63:0] y_second;
            wire        y_second_clk;

            cma_clock_gate u_y_second_gate (
                .clk         (clk),
                .enable      (outputs_ready),
                .test_enable (scan_en),
                .gated_clk   (y_second_clk)
            );

            always @(posedge y_second_clk) begin
                y_second <= outputs_second;
            end

            assign y_next = outputs_ready ? outputs_first : y_second;
        end else begin : one_symbol
            assign y_next = outputs_first;
        end
    endgenerate

    cma_clock_gate u_y_word_gate (
        .clk         (clk),
        .enable      (outputs_ready || y_second_pending),
        .test_enable (scan_en),
        .gated_clk   (y_word_clk)
    );

    always @(posedge y_word_clk) begin
        y_word <= y_next;
    end

    always @(posedge clk) begin
        if (start_filter) begin
            y_count <= 8'd0;
            e_count <= 8'd0;
        end else begin
            if (y_valid) begin
                y_count <= y_count + 8'd1;
            end
            if (e_valid) begin
                e_count <= e_count + 8'd1;
            end
        end
    end

    // Error unit
    cma_lane_error u_error (
        .clk       (clk),
        .rst       (rst_q),
        .scan_en   (scan_en),
        .valid_in  (y_valid),
        .y_in      (y_word),
        .r2        (cfg_r2_q),
        .valid_out (e_valid),
        .e_out     (e_word)
    );

    // Below eight MACs a symbol needs all fifteen tap words, so symbols reach
    // the error unit at least 8 cycles apart. The proof of the unit's late
    // load rests on that spacing.
    generate
        if (MACS != 8) begin : symbol_spacing
            error_symbols_eight_cycles_apart : assert property (@(posedge clk) disable iff (rst_q || $realtime < 16ns)
                !y_valid || !($past(y_valid, 1) || $past(y_valid, 2) || $past(y_valid, 3) || $past(y_valid, 4) ||
                              $past(y_valid, 5) || $past(y_valid, 6) || $past(y_valid, 7)));
        end
    endgenerate

    // Statistics
    wire [31:0] energy;
    wire [31:0] power_x;
    wire [31:0] power_y;
    wire        stats_done;

    cma_lane_stats u_stats (
        .clk     (clk),
        .rst     (rst_q),
        .scan_en (scan_en),
        .clear   (start_filter),
        .y_valid (y_valid),
        .y_last  (y_count == LAST_SYMBOL),
        .y_in    (y_word),
        .r2      (cfg_r2_q),
        .energy  (energy),
        .power_x (power_x),
        .power_y (power_y),
        .done    (stats_done)
    );

    // The statistics words wait for the last error or output word to be
    // written, which in a filter phase comes after the statistics are done
    reg  stats_ready;
    reg  buffer_full;
    wire last_write = error_write && error_addr == LAST_SYMBOL;
    wire stats_send = stats_ready && buffer_full;

    always @(posedge clk) begin
        if (rst_q || start_any || stats_send) begin
            stats_ready <= 1'b0;
            buffer_full <= 1'b0;
        end else begin
            if (stats_done) begin
                stats_ready <= 1'b1;
            end
            if (last_write) begin
                buffer_full <= 1'b1;
            end
        end
    end

    // Sweep results, held while the next sweep accumulates
    wire               sweep_ready = acc_done && !phase_filters;
    reg  [56*MACS-1:0] shadow;
    wire               shadow_clk;

    cma_clock_gate u_shadow_gate (
        .clk         (clk),
        .enable      (sweep_ready),
        .test_enable (scan_en),
        .gated_clk   (shadow_clk)
    );

    always @(posedge shadow_clk) begin
        shadow <= acc_flat;
    end

    // Result words
    reg       send_busy;
    reg       send_stats;
    reg [4:0] send_index;
    reg [4:0] send_last;
    reg [4:0] result_sweep;

    wire [5:0] lags_left = `CMA_TAPS - result_sweep * MACS;
    wire [4:0] corr_last = (lags_left >= MACS) ? 2 * MACS - 1 : 2 * lags_left - 1;
    wire [4:0] gradient_last = (MACS == 8 && result_sweep == 5'd7) ? 5'd7 : 2 * MACS - 1;

    always @(posedge clk) begin
        if (rst_q) begin
            send_busy <= 1'b0;
        end else if (stats_send || sweep_ready) begin
            send_busy <= 1'b1;
        end else if (send_index == send_last) begin
            send_busy <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (start_sweeps) begin
            result_sweep <= 5'd0;
        end else if (sweep_ready) begin
            result_sweep <= result_sweep + 5'd1;
        end
    end

    always @(posedge clk) begin
        if (stats_send) begin
            send_stats <= 1'b1;
            send_index <= 5'd0;
            send_last <= 5'd2;
        end else if (sweep_ready) begin
            send_stats <= 1'b0;
            send_index <= 5'd0;
            send_last <= phase_corr ? corr_last : gradient_last;
        end else if (send_busy) begin
            send_index <= send_index + 5'd1;
        end
    end

    wire [27:0] shadow_word = shadow[28*send_index +: 28];
    reg  [31:0] stats_word;

    always @(*) begin
        case (send_index[1:0])
            2'd0: stats_word = energy;
            2'd1: stats_word = power_x;
            default: stats_word = power_y;
        endcase
    end

    wire grd_data_clk;

    cma_clock_gate u_grd_data_gate (
        .clk         (clk),
        .enable      (send_busy),
        .test_enable (scan_en),
        .gated_clk   (grd_data_clk)
    );

    always @(posedge clk) begin
        if (rst_q) begin
            grd_valid <= 1'b0;
        end else begin
            grd_valid <= send_busy;
        end
    end

    always @(posedge grd_data_clk) begin
        grd_data <= send_stats ? stats_word : {{4{shadow_word[27]}}, shadow_word};
    end

endmodule
