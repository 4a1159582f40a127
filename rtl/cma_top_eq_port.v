// The equalizer port unit sits at the east edge.  A write-back sweep delivers
// one tap word of all four branches every four cycles, and the unit holds it
// and drives the branches in order.  eq_valid is high on the write sweep and
// low on the check sweep, where each eq_rdata is compared with the word sent
// three cycles earlier.

module cma_top_eq_port (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,
    input  wire         sweep_start,
    input  wire         sweep_check,
    input  wire         tap_valid,
    input  wire [3:0]   tap_idx,
    input  wire [111:0] tap_data,
    output reg          eq_valid,
    output reg  [7:0]   eq_addr,
    output reg  [27:0]  eq_tap,
    input  wire [27:0]  eq_rdata,
    output reg          sweep_done,
    output reg          mismatch
);

    // Sweep control
    reg active;
    reg check;
    reg run;
    reg [1:0] branch;
    reg [3:0] hold_idx;
    reg [111:0] hold;

    wire take = tap_valid & active;
    wire last_out = run & (branch == 2'd3) & (hold_idx == 4'd14);

    always @(posedge clk) begin
        if (rst) begin
            active <= 1'b0;
            run <= 1'b0;
        end else begin
            if (sweep_start) begin
                active <= 1'b1;
                check <= sweep_check;
            end else if (take & (tap_idx == 4'd14)) begin
                active <= 1'b0;
            end

            if (take) begin
                run <= 1'b1;
                branch <= 2'd0;
            end else if (run) begin
                branch <= branch + 2'd1;
                if (branch == 2'd3) begin
                    run <= 1'b0;
                end
            end
        end
    end

    // Word hold
    wire hold_clk;

    cma_clock_gate u_hold_gate (
        .clk         (clk),
        .enable      (take),
        .test_enable (scan_en),
        .gated_clk   (hold_clk)
    );

    always @(posedge hold_clk) begin
        hold <= tap_data;
        hold_idx <= tap_idx;
    end

    // Port registers
    wire port_clk;

    cma_clock_gate u_port_gate (
        .clk         (clk),
        .enable      (run | rst),
        .test_enable (scan_en),
        .gated_clk   (port_clk)
    );

    always @(posedge port_clk) begin
        if (rst) begin
            eq_addr <= 8'd0;
            eq_tap <= 28'd0;
        end else begin
            eq_addr <= {2'b00, branch, hold_idx};
            eq_tap <= hold[28*branch +: 28];
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            eq_valid <= 1'b0;
        end else begin
            eq_valid <= run & ~check;
        end
    end

    // Read-back: eq_rdata answers the address of two cycles before and is
    // registered here, so the expected word is delayed by three cycles.
    reg [3:0]  probe;
    reg [3:0]  last;
    reg [83:0] expected;
    reg [27:0] eq_rdata_q;
    wire       compare_clk;

    always @(posedge clk) begin
        if (rst) begin
            probe <= 4'd0;
            last <= 4'd0;
        end else begin
            probe <= {probe[2:0], run & check};
            last <= {last[2:0], last_out};
        end
    end

    cma_clock_gate u_compare_gate (
        .clk         (clk),
        .enable      (|probe[2:0]),
        .test_enable (scan_en),
        .gated_clk   (compare_clk)
    );

    always @(posedge compare_clk) begin
        expected <= {expected[55:0], eq_tap};
        eq_rdata_q <= eq_rdata;
    end

    always @(posedge clk) begin
        if (rst) begin
            sweep_done <= 1'b0;
            mismatch <= 1'b0;
        end else begin
            sweep_done <= last[3];
            if (sweep_start) begin
                mismatch <= 1'b0;
            end else if (probe[3] & (eq_rdata_q != expected[83:56])) begin
                mismatch <= 1'b1;
            end
        end
    end

endmodule
