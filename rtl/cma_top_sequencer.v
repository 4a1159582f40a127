// The sequencer runs one acquisition from a START of the register file.
// It loads and normalizes the block, has the update partition set up the
// taps, and runs filter and gradient passes until the energy settles, then a
// correlation pass that may restart the Y taps and the two write-back sweeps.
// Every phase is a start pulse on the seq_ pins that ends with sts_done, and
// the pass and restart limits decide the status code.

module cma_top_sequencer (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,
    input  wire        running,

    // Register file
    input  wire        start_req,
    output reg         start_ack,
    output reg         start_error,
    input  wire [7:0]  pass_limit,
    input  wire [3:0]  restart_limit,
    input  wire [4:0]  mu_base,
    input  wire [4:0]  conv_shift,
    input  wire [3:0]  max_halvings,
    input  wire        warm_flag,
    output reg         busy,
    output reg         done,
    output reg  [2:0]  status_code,
    output reg         taps_written,
    output reg  [7:0]  pass_count,
    output reg  [4:0]  restart_count,
    output reg  [31:0] energy,
    output reg  [31:0] best_energy,

    // Capture, normalization and equalizer port
    output reg         load_start,
    input  wire        psum_done,
    input  wire        norm_done,
    output reg  [4:0]  mu_base_q,
    output reg         sweep_start,
    output reg         sweep_check,
    input  wire        sweep_done,
    input  wire        mismatch,

    // Lanes, through the pair registers
    output reg         lane_start,
    output reg  [1:0]  lane_phase,

    // Update partition
    output reg         update_start,
    output reg  [2:0]  update_phase,
    output reg         cfg_warm_default,
    output reg  [4:0]  cfg_conv_shift,
    output reg  [3:0]  cfg_max_halvings,
    input  wire        sts_done,
    input  wire        sts_settled,
    input  wire        sts_singular,
    input  wire        sts_best_valid,
    input  wire [31:0] sts_energy,
    input  wire [31:0] sts_best_energy
);

    localparam S_IDLE        = 4'd0;
    localparam S_LOAD        = 4'd1;
    localparam S_NORM        = 4'd2;
    localparam S_INIT        = 4'd3;
    localparam S_PASS        = 4'd4;
    localparam S_FILTER      = 4'd5;
    localparam S_GRADIENT    = 4'd6;
    localparam S_CORR_FILTER = 4'd7;
    localparam S_CORR        = 4'd8;
    localparam S_WB_WRITE    = 4'd9;
    localparam S_WB_CHECK    = 4'd10;
    localparam S_FINISH      = 4'd11;

    localparam UPDATE_INIT        = 3'd0;
    localparam UPDATE_FILTER      = 3'd1;
    localparam UPDATE_GRADIENT    = 3'd2;
    localparam UPDATE_CORR_FILTER = 3'd3;
    localparam UPDATE_CORR        = 3'd4;
    localparam UPDATE_WRITE_BACK  = 3'd5;

    localparam LANE_FILTER      = 2'd0;
    localparam LANE_GRADIENT    = 2'd1;
    localparam LANE_CORR_FILTER = 2'd2;
    localparam LANE_CORR        = 2'd3;

    localparam CODE_CONVERGED     = 3'd1;
    localparam CODE_PASS_LIMIT    = 3'd2;
    localparam CODE_RESTART_LIMIT = 3'd3;
    localparam CODE_READBACK      = 3'd4;

    // Status pins of the update partition
    reg        sts_done_q;
    reg        sts_settled_q;
    reg        sts_singular_q;
    reg        sts_best_valid_q;
    reg [31:0] sts_energy_q;
    reg [31:0] sts_best_energy_q;
    wire       sts_clk;

    always @(posedge clk) begin
        if (rst) begin
            sts_done_q <= 1'b0;
        end else begin
            sts_done_q <= sts_done;
        end
        sts_settled_q <= sts_settled;
        sts_singular_q <= sts_singular;
        sts_best_valid_q <= sts_best_valid;
    end

    cma_clock_gate u_sts_gate (
        .clk         (clk),
        .enable      (busy),
        .test_enable (scan_en),
        .gated_clk   (sts_clk)
    );

    always @(posedge sts_clk) begin
        sts_energy_q <= sts_energy;
        sts_best_energy_q <= sts_best_energy;
    end

    // START requests
    reg  start_seen;
    wire start_request = (start_req != start_seen) & running;
    wire accept = start_request & ~busy;

    always @(posedge clk) begin
        if (rst) begin
            start_seen <= 1'b0;
            start_ack <= 1'b0;
        end else if (start_request) begin
            start_seen <= start_req;
            start_ack <= ~start_ack;
            start_error <= busy;
        end
    end

    // Settings sampled at START
    reg [7:0] pass_limit_q;
    reg [3:0] restart_limit_q;
    wire      settings_clk;

    cma_clock_gate u_settings_gate (
        .clk         (clk),
        .enable      (accept),
        .test_enable (scan_en),
        .gated_clk   (settings_clk)
    );

    always @(posedge settings_clk) begin
        pass_limit_q <= pass_limit;
        restart_limit_q <= restart_limit;
        mu_base_q <= mu_base;
        cfg_conv_shift <= conv_shift;
        cfg_max_halvings <= max_halvings;
        cfg_warm_default <= ~warm_flag;
    end

    // Phase sequence
    reg [3:0] state;
    reg [2:0] result;
    reg       wrote;
    reg       update_seen;
    reg       eq_seen;
    reg       energy_load;
    reg       best_load;

    wire update_finished = update_seen | sts_done_q;
    wire sweep_finished = eq_seen | sweep_done;

    always @(posedge clk) begin
        if (rst) begin
            state <= S_IDLE;
            busy <= 1'b0;
            done <= 1'b0;
            status_code <= 3'd0;
            taps_written <= 1'b0;
            pass_count <= 8'd0;
            restart_count <= 5'd0;
            energy_load <= 1'b0;
            best_load <= 1'b0;
            load_start <= 1'b0;
            sweep_start <= 1'b0;
            lane_start <= 1'b0;
            update_start <= 1'b0;
        end else begin
            load_start <= 1'b0;
            sweep_start <= 1'b0;
            lane_start <= 1'b0;
            update_start <= 1'b0;
            energy_load <= 1'b0;
            best_load <= 1'b0;

            case (state)
                S_IDLE: begin
                    if (accept) begin
                        busy <= 1'b1;
                        done <= 1'b0;
                        pass_count <= 8'd0;
                        restart_count <= 5'd0;
                        wrote <= 1'b0;
                        load_start <= 1'b1;
                        state <= S_LOAD;
                    end
                end

                S_LOAD: begin
                    if (psum_done) begin
                        state <= S_NORM;
                    end
                end

                S_NORM: begin
                    if (norm_done) begin
                        update_start <= 1'b1;
                        update_phase <= UPDATE_INIT;
                        state <= S_INIT;
                    end
                end

                S_INIT: begin
                    if (sts_done_q) begin
                        state <= S_PASS;
                    end
                end

                S_PASS: begin
                    if (pass_count == pass_limit_q) begin
                        result <= CODE_PASS_LIMIT;
                        if (sts_best_valid_q) begin
                            wrote <= 1'b1;
                            update_seen <= 1'b0;
                            eq_seen <= 1'b0;
                            update_start <= 1'b1;
                            update_phase <= UPDATE_WRITE_BACK;
                            sweep_start <= 1'b1;
                            sweep_check <= 1'b0;
                            state <= S_WB_WRITE;
                        end else begin
                            state <= S_FINISH;
                        end
                    end else begin
                        update_start <= 1'b1;
                        update_phase <= UPDATE_FILTER;
                        lane_start <= 1'b1;
                        lane_phase <= LANE_FILTER;
                        state <= S_FILTER;
                    end
                end

                S_FILTER: begin
                    if (sts_done_q) begin
                        update_start <= 1'b1;
                        update_phase <= UPDATE_GRADIENT;
                        lane_start <= 1'b1;
                        lane_phase <= LANE_GRADIENT;
                        state <= S_GRADIENT;
                    end
                end

                S_GRADIENT: begin
                    if (sts_done_q) begin
                        pass_count <= pass_count + 8'd1;
                        energy_load <= 1'b1;
                        best_load <= 1'b1;
                        if (sts_settled_q) begin
                            update_start <= 1'b1;
                            update_phase <= UPDATE_CORR_FILTER;
                            lane_start <= 1'b1;
                            lane_phase <= LANE_CORR_FILTER;
                            state <= S_CORR_FILTER;
                        end else begin
                            state <= S_PASS;
                        end
                    end
                end

                S_CORR_FILTER: begin
                    if (sts_done_q) begin
                        update_start <= 1'b1;
                        update_phase <= UPDATE_CORR;
                        lane_start <= 1'b1;
                        lane_phase <= LANE_CORR;
                        state <= S_CORR;
                    end
                end

                S_CORR: begin
                    if (sts_done_q) begin
                        if (sts_singular_q) begin
                            restart_count <= restart_count + 5'd1;
                            best_load <= 1'b1;
                            if (restart_count == {1'b0, restart_limit_q}) begin
                                result <= CODE_RESTART_LIMIT;
                                state <= S_FINISH;
                            end else begin
                                state <= S_PASS;
                            end
                        end else begin
                            result <= CODE_CONVERGED;
                            wrote <= 1'b1;
                            update_seen <= 1'b0;
                            eq_seen <= 1'b0;
                            update_start <= 1'b1;
                            update_phase <= UPDATE_WRITE_BACK;
                            sweep_start <= 1'b1;
                            sweep_check <= 1'b0;
                            state <= S_WB_WRITE;
                        end
                    end
                end

                S_WB_WRITE: begin
                    if (update_finished & sweep_finished) begin
                        update_seen <= 1'b0;
                        eq_seen <= 1'b0;
                        update_start <= 1'b1;
                        update_phase <= UPDATE_WRITE_BACK;
                        sweep_start <= 1'b1;
                        sweep_check <= 1'b1;
                        state <= S_WB_CHECK;
                    end else begin
                        update_seen <= update_finished;
                        eq_seen <= sweep_finished;
                    end
                end

                S_WB_CHECK: begin
                    if (update_finished & sweep_finished) begin
                        state <= S_FINISH;
                    end else begin
                        update_seen <= update_finished;
                        eq_seen <= sweep_finished;
                    end
                end

                // S_FINISH
                default: begin
                    busy <= 1'b0;
                    done <= 1'b1;
                    taps_written <= wrote;
                    status_code <= (wrote & mismatch) ? CODE_READBACK : result;
                    state <= S_IDLE;
                end
            endcase
        end
    end

    // Energy registers: cleared at START, loaded a cycle after the phase ends
    wire energy_clk;
    wire best_clk;

    cma_clock_gate u_energy_gate (
        .clk         (clk),
        .enable      (rst | accept | energy_load),
        .test_enable (scan_en),
        .gated_clk   (energy_clk)
    );

    cma_clock_gate u_best_gate (
        .clk         (clk),
        .enable      (rst | accept | best_load),
        .test_enable (scan_en),
        .gated_clk   (best_clk)
    );

    always @(posedge energy_clk) begin
        if (rst) begin
            energy <= 32'd0;
        end else if (accept) begin
            energy <= 32'd0;
        end else begin
            energy <= sts_energy_q;
        end
    end

    // no best set yet reads as full scale
    always @(posedge best_clk) begin
        if (rst) begin
            best_energy <= 32'd0;
        end else if (accept) begin
            best_energy <= 32'hFFFF_FFFF;
        end else begin
            best_energy <= sts_best_energy_q;
        end
    end

endmodule
