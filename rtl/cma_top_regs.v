// The AXI4-Lite slave serves one transaction at a time, and a write runs once
// its address and data have both arrived, ahead of any waiting read.  START
// and TAP_DATA go to the clk domain as toggles, and the response waits for
// the answering toggle, which also says whether the engine was busy.

`include "cma_defs.vh"

module cma_top_regs (
    input  wire        axi_clk,
    input  wire        axi_rst,
    input  wire        rst_n,
    input  wire        scan_en,

    // AXI4-Lite
    input  wire [7:0]  s_axi_awaddr,
    input  wire        s_axi_awvalid,
    output wire        s_axi_awready,
    input  wire [31:0] s_axi_wdata,
    input  wire        s_axi_wvalid,
    output wire        s_axi_wready,
    output reg  [1:0]  s_axi_bresp,
    output wire        s_axi_bvalid,
    input  wire        s_axi_bready,
    input  wire [7:0]  s_axi_araddr,
    input  wire        s_axi_arvalid,
    output wire        s_axi_arready,
    output reg  [31:0] s_axi_rdata,
    output reg  [1:0]  s_axi_rresp,
    output wire        s_axi_rvalid,
    input  wire        s_axi_rready,
    output reg         done,
    output reg         irq,

    // Commands to the clk domain
    output reg         start_req,
    input  wire        start_ack,
    input  wire        start_error,
    output reg         tap_req,
    output reg         tap_write,
    output reg  [7:0]  tap_addr,
    output wire [27:0] tap_wdata,
    input  wire        tap_ack,
    input  wire        tap_error,
    input  wire [27:0] tap_rdata,

    // Settings
    output reg  [7:0]  pass_limit,
    output reg  [3:0]  restart_limit,
    output reg  [4:0]  mu_base,
    output reg  [4:0]  conv_shift,
    output reg  [3:0]  max_halvings,

    // Status from the clk domain
    input  wire        busy,
    input  wire        acquisition_done,
    input  wire [2:0]  status_code,
    input  wire        taps_written,
    input  wire        warm_flag,
    input  wire [7:0]  pass_count,
    input  wire [4:0]  restart_count,
    input  wire [31:0] energy,
    input  wire [31:0] best_energy,
    input  wire [15:0] power_mean,
    input  wire [3:0]  power_exp
);

    localparam ADDR_CAP           = 8'h00;
    localparam ADDR_CTRL          = 8'h04;
    localparam ADDR_STATUS        = 8'h08;
    localparam ADDR_IRQ_EN        = 8'h0C;
    localparam ADDR_IRQ_STATUS    = 8'h10;
    localparam ADDR_PASS_LIMIT    = 8'h14;
    localparam ADDR_RESTART_LIMIT = 8'h18;
    localparam ADDR_MU_BASE       = 8'h1C;
    localparam ADDR_CONV_SHIFT    = 8'h20;
    localparam ADDR_MAX_HALVINGS  = 8'h24;
    localparam ADDR_PASS_COUNT    = 8'h28;
    localparam ADDR_RESTART_COUNT = 8'h2C;
    localparam ADDR_ENERGY        = 8'h30;
    localparam ADDR_BEST_ENERGY   = 8'h34;
    localparam ADDR_POWER         = 8'h38;
    localparam ADDR_TAP_ADDR      = 8'h40;
    localparam ADDR_TAP_DATA      = 8'h44;

    localparam [7:0] CAP_MACS  = `CMA_MACS_PER_LANE;
    localparam [7:0] CAP_TAPS  = `CMA_TAPS;
    localparam [7:0] CAP_LANES = `CMA_LANES;

    localparam RESP_OKAY   = 2'b00;
    localparam RESP_SLVERR = 2'b10;

    localparam T_IDLE       = 3'd0;
    localparam T_WAIT_START = 3'd1;
    localparam T_WAIT_TAP   = 3'd2;
    localparam T_WRITE_RESP = 3'd3;
    localparam T_READ_RESP  = 3'd4;

    // Address and data capture
    reg        running;
    reg  [2:0] state;
    reg        aw_held;
    reg        w_held;
    reg        ar_held;
    reg  [7:0] aw_addr;
    reg  [7:0] ar_addr;
    reg [27:0] w_data;

    wire idle = running & (state == T_IDLE);
    wire aw_ready = idle & ~aw_held;
    wire w_ready = idle & ~w_held;
    wire ar_ready = idle & ~ar_held;
    wire aw_take = s_axi_awvalid & aw_ready;
    wire w_take = s_axi_wvalid & w_ready;
    wire ar_take = s_axi_arvalid & ar_ready;

    // while rst_n is low no handshake can complete, even before the next edge
    assign s_axi_awready = aw_ready & rst_n;
    assign s_axi_wready = w_ready & rst_n;
    assign s_axi_arready = ar_ready & rst_n;
    assign s_axi_bvalid = (state == T_WRITE_RESP) & rst_n;
    assign s_axi_rvalid = (state == T_READ_RESP) & rst_n;

    wire data_clk;

    cma_clock_gate u_data_gate (
        .clk         (axi_clk),
        .enable      (w_take),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
    );

    always @(posedge data_clk) begin
        w_data <= s_axi_wdata[27:0];
    end

    assign tap_wdata = w_data;

    always @(posedge axi_clk) begin
        if (aw_take) begin
            aw_addr <= s_axi_awaddr;
        end
        if (ar_take) begin
            ar_addr <= s_axi_araddr;
        end
    end

    // Read values
    reg [31:0] read_value;
    reg        read_mapped;
    reg        pending;
    reg        irq_en;

    always @(*) begin
        read_mapped = 1'b1;
        read_value = 32'd0;
        case (ar_addr)
            ADDR_CAP: read_value = {8'd0, CAP_LANES, CAP_TAPS, CAP_MACS};
            ADDR_CTRL: read_value = 32'd0;
            ADDR_STATUS: read_value = {24'd0, warm_flag, taps_written, 1'b0, status_code, acquisition_done, busy};
            ADDR_IRQ_EN: read_value = {31'd0, irq_en};
            ADDR_IRQ_STATUS: read_value = {31'd0, pending};
            ADDR_PASS_LIMIT: read_value = {24'd0, pass_limit};
            ADDR_RESTART_LIMIT: read_value = {28'd0, restart_limit};
            ADDR_MU_BASE: read_value = {27'd0, mu_base};
            ADDR_CONV_SHIFT: read_value = {27'd0, conv_shift};
            ADDR_MAX_HALVINGS: read_value = {28'd0, max_halvings};
            ADDR_PASS_COUNT: read_value = {24'd0, pass_count};
            ADDR_RESTART_COUNT: read_value = {27'd0, restart_count};
            ADDR_ENERGY: read_value = energy;
            ADDR_BEST_ENERGY: read_value = best_energy;
            ADDR_POWER: read_value = {12'd0, power_exp, power_mean};
            ADDR_TAP_ADDR: read_value = {24'd0, tap_addr};
            ADDR_TAP_DATA: read_value = 32'd0;
            default: read_mapped = 1'b0;
        endcase
    end

    // Write decode
    wire write_ready = aw_held & w_held;
    wire write_start = (aw_addr == ADDR_CTRL) & w_data[0];
    reg  write_mapped;

    always @(*) begin
        case (aw_addr)
            ADDR_CAP, ADDR_CTRL, ADDR_STATUS, ADDR_IRQ_EN, ADDR_IRQ_STATUS,
            ADDR_PASS_LIMIT, ADDR_RESTART_LIMIT, ADDR_MU_BASE, ADDR_CONV_SHIFT,
            ADDR_MAX_HALVINGS, ADDR_PASS_COUNT, ADDR_RESTART_COUNT, ADDR_ENERGY,
            ADDR_BEST_ENERGY, ADDR_POWER, ADDR_TAP_ADDR, ADDR_TAP_DATA: write_mapped = 1'b1;
            default: write_mapped = 1'b0;
        endcase
    end

    wire do_write = idle & write_ready;
    wire do_read = idle & ~write_ready & ar_held;
    wire setting_write = do_write & write_mapped;

    // Transactions
    wire start_answered = (start_ack == start_req);
    wire tap_answered = (tap_ack == tap_req);

    always @(posedge axi_clk) begin
        if (axi_rst) begin
            running <= 1'b0;
            state <= T_IDLE;
            aw_held <= 1'b0;
            w_held <= 1'b0;
            ar_held <= 1'b0;
            start_req <= 1'b0;
            tap_req <= 1'b0;
            s_axi_bresp <= RESP_OKAY;
            s_axi_rresp <= RESP_OKAY;
            s_axi_rdata <= 32'd0;
        end else begin
            running <= 1'b1;

            if (aw_take) begin
                aw_held <= 1'b1;
            end
            if (w_take) begin
                w_held <= 1'b1;
            end
            if (ar_take) begin
                ar_held <= 1'b1;
            end

            case (state)
                T_IDLE: begin
                    if (do_write) begin
                        aw_held <= 1'b0;
                        w_held <= 1'b0;
                        s_axi_bresp <= write_mapped ? RESP_OKAY : RESP_SLVERR;
                        if (write_start) begin
                            start_req <= ~start_req;
                            state <= T_WAIT_START;
                        end else if (aw_addr == ADDR_TAP_DATA) begin
                            tap_req <= ~tap_req;
                            tap_write <= 1'b1;
                            state <= T_WAIT_TAP;
                        end else begin
                            state <= T_WRITE_RESP;
                        end
                    end else if (do_read) begin
                        ar_held <= 1'b0;
                        s_axi_rresp <= read_mapped ? RESP_OKAY : RESP_SLVERR;
                        s_axi_rdata <= read_value;
                        if (ar_addr == ADDR_TAP_DATA) begin
                            tap_req <= ~tap_req;
                            tap_write <= 1'b0;
                            state <= T_WAIT_TAP;
                        end else begin
                            state <= T_READ_RESP;
                        end
                    end
                end

                T_WAIT_START: begin
                    if (start_answered) begin
                        s_axi_bresp <= start_error ? RESP_SLVERR : RESP_OKAY;
                        state <= T_WRITE_RESP;
                    end
                end

                T_WAIT_TAP: begin
                    if (tap_answered) begin
                        if (tap_write) begin
                            s_axi_bresp <= tap_error ? RESP_SLVERR : RESP_OKAY;
                            state <= T_WRITE_RESP;
                        end else begin
                            s_axi_rresp <= tap_error ? RESP_SLVERR : RESP_OKAY;
                            s_axi_rdata <= tap_error ? 32'd0 : {4'd0, tap_rdata};
                            state <= T_READ_RESP;
                        end
                    end
                end

                T_WRITE_RESP: begin
                    if (s_axi_bready) begin
                        state <= T_IDLE;
                    end
                end

                // T_READ_RESP
                default: begin
                    if (s_axi_rready) begin
                        state <= T_IDLE;
                    end
                end
            endcase
        end
    end

    // Settings
    always @(posedge axi_clk) begin
        if (axi_rst) begin
            irq_en <= 1'b0;
            pass_limit <= 8'd64;
            restart_limit <= 4'd2;
            mu_base <= 5'd8;
            conv_shift <= 5'd6;
            max_halvings <= 4'd4;
            tap_addr <= 8'd0;
        end else if (setting_write) begin
            case (aw_addr)
                ADDR_IRQ_EN: irq_en <= w_data[0];
                ADDR_PASS_LIMIT: pass_limit <= w_data[7:0];
                ADDR_RESTART_LIMIT: restart_limit <= w_data[3:0];
                ADDR_MU_BASE: mu_base <= w_data[4:0];
                ADDR_CONV_SHIFT: conv_shift <= w_data[4:0];
                ADDR_MAX_HALVINGS: max_halvings <= w_data[3:0];
                ADDR_TAP_ADDR: tap_addr <= w_data[7:0];
                default: begin
                end
            endcase
        end
    end

    // done, pending and irq
    // pending and irq look at the clk-domain level, so irq rises with done
    wire finished = acquisition_done & ~done;
    wire started = (state == T_WAIT_START) & start_answered & ~start_error;
    wire pending_clear = (setting_write & (aw_addr == ADDR_IRQ_STATUS) & w_data[0]) | started;
    wire pending_next = finished | (pending & ~pending_clear);
    wire irq_en_next = (setting_write & (aw_addr == ADDR_IRQ_EN)) ? w_data[0] : irq_en;

    always @(posedge axi_clk) begin
        if (axi_rst) begin
            done <= 1'b0;
            pending <= 1'b0;
            irq <= 1'b0;
        end else begin
            done <= acquisition_done;
            pending <= pending_next;
            irq <= pending_next & irq_en_next;
        end
    end

endmodule
