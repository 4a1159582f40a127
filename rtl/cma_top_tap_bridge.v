// Register access to the tap banks over the update partition's tw_ pins

module cma_top_tap_bridge (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,
    input  wire        running,
    input  wire        busy,

    // Register file
    input  wire        tap_req,
    input  wire        tap_write,
    input  wire [7:0]  tap_addr,
    input  wire [27:0] tap_wdata,
    output reg         tap_ack,
    output reg         tap_error,
    output reg  [27:0] tap_rdata,
    output reg         warm_flag,

    // Update partition
    output reg         tw_valid,
    output reg         tw_write,
    output reg  [7:0]  tw_addr,
    output reg  [27:0] tw_wdata,
    input  wire        tw_rvalid,
    input  wire [27:0] tw_rdata
);

    reg  request_seen;
    reg  waiting;
    reg  tw_rvalid_q;
    wire request = (tap_req != request_seen) & running & ~waiting;
    wire issue = request & ~busy;

    // words 48 to 62 of any bank hold the warm-start set
    wire warm_word = (tap_addr[5:4] == 2'b11) & (tap_addr[3:0] != 4'hF);

    always @(posedge clk) begin
        if (rst) begin
            request_seen <= 1'b0;
            waiting <= 1'b0;
            tap_ack <= 1'b0;
            warm_flag <= 1'b0;
            tw_valid <= 1'b0;
            tw_rvalid_q <= 1'b0;
        end else begin
            tw_rvalid_q <= tw_rvalid;
            tw_valid <= issue;

            if (request) begin
                request_seen <= tap_req;
            end

            if (request & busy) begin
                tap_ack <= ~tap_ack;
                tap_error <= 1'b1;
            end else if (issue & tap_write) begin
                tap_ack <= ~tap_ack;
                tap_error <= 1'b0;
                warm_flag <= warm_flag | warm_word;
            end else if (issue) begin
                waiting <= 1'b1;
            end else if (waiting & tw_rvalid_q) begin
                waiting <= 1'b0;
                tap_ack <= ~tap_ack;
                tap_error <= 1'b0;
            end
        end
    end

    // Access registers
    wire access_clk;

    cma_clock_gate u_access_gate (
        .clk         (clk),
        .enable      (issue),
        .test_enable (scan_en),
        .gated_clk   (access_clk)
    );

    always @(posedge access_clk) begin
        tw_write <= tap_write;
        tw_addr <= tap_addr;
        tw_wdata <= tap_wdata;
    end

    // the read word is taken at the pin while the read is outstanding, and held
    wire read_clk;

    cma_clock_gate u_read_gate (
        .clk         (clk),
        .enable      (waiting & ~tw_rvalid_q),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    always @(posedge read_clk) begin
        tap_rdata <= tw_rdata;
    end

endmodule
