// Bench of the spare tap words
//
// A tap set takes words 0 to 14 of its region, so words 15, 31, 47 and 63
// of every branch belong to no set, though TAP_ADDR reaches all 64 words of
// a branch (the interface specification, Registers). This bench fills them
// over TAP_DATA with a word that, read as a lag sum, lies far above the
// case's singular threshold. It then runs one case twice with no reset
// between the two acquisitions, so that a correlation check follows an
// earlier one: in the acquisition before, and in the same acquisition where
// the case restarts. Both acquisitions must give the case's expected
// results, and the spare words must read back unchanged afterwards.
//
// The case is named by +case=NAME (tests/cases/NAME.*.hex, laid out as
// Reference model, Case files describes) and must give its warm-start set
// and end with a correlation check. The last line is BENCH PASS or BENCH
// FAIL.

`timescale 1ns/1ps

module cma_spare_tb;

    localparam logic [7:0] CTRL          = 8'h04;
    localparam logic [7:0] STATUS        = 8'h08;
    localparam logic [7:0] IRQ_STATUS    = 8'h10;
    localparam logic [7:0] PASS_COUNT    = 8'h28;
    localparam logic [7:0] TAP_ADDR      = 8'h40;
    localparam logic [7:0] TAP_DATA      = 8'h44;

    // Every spare word holds 0x555_5555. Read as a lag sum (the second
    // bank's bits 1:0 above the first bank's 28 bits), it gives 0x1555_5555
    // in both the I and the Q part, a squared magnitude of 2.56e17. The
    // threshold 4 Px Py of the cases warmstart and singularlag is at most
    // 1.04e15 (reference model).
    localparam logic [27:0] SPARE_WORD = 28'h555_5555;

    localparam int BEATS = 1024;
    localparam int TAP_WORDS = 60;
    localparam int CASE_WORDS = 1024;
    localparam longint WATCHDOG_CYCLES = 2_000_000;
    localparam int AXI_WAIT = 2000;

    // Ports, inputs first, grouped by width; every AXI valid and ready starts low
    real period_ns = 0.943;
    logic clk = 1'b1, axi_clk = 1'b1, rst_n = 1'b0, test_mode = 1'b0, scan_en = 1'b0;
    logic s_axi_awvalid = 1'b0, s_axi_wvalid = 1'b0, s_axi_bready = 1'b0;
    logic s_axi_arvalid = 1'b0, s_axi_rready = 1'b0;
    logic [7:0] s_axi_awaddr = '0, s_axi_araddr = '0;
    logic [31:0] s_axi_wdata = '0;
    logic [3:0] s_axi_wstrb = 4'hF;
    logic [15:0] scan_in = '0;
    logic [27:0] eq_rdata = '0;
    logic smp_valid;
    logic [63:0] smp_data;
    wire smp_ready, eq_valid, done, irq;
    wire s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid;
    wire [1:0] s_axi_bresp, s_axi_rresp;
    wire [7:0] eq_addr;
    wire [27:0] eq_tap;
    wire [31:0] s_axi_rdata;
    wire [15:0] scan_out;

    cma_top dut (.*);

    // clk, and axi_clk at half its rate with aligned rising edges
    initial begin
        real half;
        void'($value$plusargs("period_ns=%f", period_ns));
        half = period_ns / 2.0;
        forever begin
            #(half) clk = 1'b0;
            #(half) {clk, axi_clk} = 2'b10;
            #(half) clk = 1'b0;
            #(half) {clk, axi_clk} = 2'b11;
        end
    end

    longint cycle = 0;
    always @(posedge clk) cycle <= cycle + 1;

    int errors = 0;

    function automatic void fail(string what);
        errors++;
        $display("BENCH FAIL cycle %0d: %s", cycle, what);
    endfunction

    task automatic verdict();
        if (errors == 0) $display("BENCH PASS");
        else $display("BENCH FAIL %0d errors", errors);
        $finish;
    endtask

    initial begin
        #(WATCHDOG_CYCLES * period_ns);
        fail("watchdog: the run did not finish");
        verdict();
    end

    // Case files
    string name = "warmstart";
    logic [63:0] beats [BEATS];
    logic [31:0] words [CASE_WORDS];

    // Sample source: offers the case's beats in order, no stall
    int beat = BEATS;
    assign smp_valid = beat < BEATS;
    assign smp_data = beat < BEATS ? beats[beat] : 64'd0;
    always @(posedge clk) begin
        if (smp_valid && smp_ready) beat <= beat + 1;
    end

    // The equalizer's tap bank: a write stores, and eq_rdata returns the
    // word at the address of two cycles before
    logic [27:0] equalizer [256];
    logic [27:0] equalizer_read;
    int equalizer_writes = 0;
    always @(posedge clk) begin
        equalizer_read <= equalizer[eq_addr];
        eq_rdata <= equalizer_read;
        if (eq_valid) begin
            equalizer[eq_addr] <= eq_tap;
            equalizer_writes <= equalizer_writes + 1;
        end
    end

    // AXI4-Lite master. The test posts one access (issued), a process on
    // axi_clk performs it with nonblocking updates, and the test waits for
    // it (served).
    int issued = 0;
    int served = 0;
    int active = 0;
    logic access_write;
    logic [7:0] access_address;
    logic [31:0] access_data;
    logic [31:0] access_result;
    logic [1:0] access_response;
    int access_wait = 0;

    always @(posedge axi_clk) begin
        if (active == served && issued != served && rst_n) begin
            active <= issued;
            access_wait <= 0;
            if (access_write) begin
                s_axi_awaddr <= access_address;
                s_axi_wdata <= access_data;
                s_axi_awvalid <= 1'b1;
                s_axi_wvalid <= 1'b1;
                s_axi_bready <= 1'b1;
            end else begin
                s_axi_araddr <= access_address;
                s_axi_arvalid <= 1'b1;
                s_axi_rready <= 1'b1;
            end
        end else if (active != served) begin
            access_wait <= access_wait + 1;
            if (s_axi_awvalid && s_axi_awready) s_axi_awvalid <= 1'b0;
            if (s_axi_wvalid && s_axi_wready) s_axi_wvalid <= 1'b0;
            if (s_axi_arvalid && s_axi_arready) s_axi_arvalid <= 1'b0;
            if (s_axi_bready && s_axi_bvalid) begin
                s_axi_bready <= 1'b0;
                access_response <= s_axi_bresp;
                served <= active;
            end
            if (s_axi_rready && s_axi_rvalid) begin
                s_axi_rready <= 1'b0;
                access_result <= s_axi_rdata;
                access_response <= s_axi_rresp;
                served <= active;
            end
        end
    end

    task automatic access(logic write, logic [7:0] address, logic [31:0] data);
        @(negedge clk);
        access_write = write;
        access_address = address;
        access_data = data;
        issued++;
        wait (served == issued || access_wait > AXI_WAIT);
        if (served != issued) begin
            fail($sformatf("AXI access to 0x%02h got no response", address));
            verdict();
        end
        @(negedge clk);
        if (access_response != 2'b00) begin
            fail($sformatf("AXI access to 0x%02h: response %b, expected OKAY", address, access_response));
        end
    endtask

    task automatic write_register(logic [7:0] address, logic [31:0] data);
        access(1'b1, address, data);
    endtask

    task automatic read_register(logic [7:0] address, output logic [31:0] data);
        access(1'b0, address, 32'd0);
        data = access_result;
    endtask

    task automatic expect_register(logic [7:0] address, logic [31:0] expected, string what);
        logic [31:0] value;
        read_register(address, value);
        if (value !== expected) begin
            fail($sformatf("%s: 0x%08h, expected 0x%08h", what, value, expected));
        end
    endtask

    // Spare words: 15, 31, 47 and 63 of each branch
    function automatic logic [7:0] spare_address(int index);
        return {2'(index % 4), 2'(index / 4), 4'hF};
    endfunction

    task automatic check_spare_words(string when);
        for (int i = 0; i < 16; i++) begin
            write_register(TAP_ADDR, {24'd0, spare_address(i)});
            expect_register(TAP_DATA, {4'd0, SPARE_WORD},
                            $sformatf("spare word at TAP_ADDR 0x%02h %s", spare_address(i), when));
        end
    endtask

    // One acquisition of the case, from START to the checks of its results
    task automatic acquire(int round);
        logic [31:0] value;
        logic [31:0] restarts;
        string what;
        int passes;
        longint deadline;

        what = $sformatf("%s, acquisition %0d", name, round);
        equalizer_writes = 0;
        for (int i = 0; i < 256; i++) equalizer[i] = 28'hFFF_FFFF;
        beat = 0;
        write_register(CTRL, 32'd1);
        // done falls as the acquisition starts
        repeat (8) @(posedge axi_clk);
        if (done) fail({what, ": done still high after START"});
        passes = int'(words[68]) + 2 * (int'(words[69]) + 1) + 2;
        deadline = cycle + 8 * BEATS + 16384 * longint'(passes);
        while (!done) begin
            if (cycle > deadline) begin
                read_register(PASS_COUNT, value);
                read_register(PASS_COUNT + 8'd4, restarts);
                fail($sformatf("%s: done did not rise within the %0d passes that the case needs; PASS_COUNT %0d, RESTART_COUNT %0d",
                               what, passes, value, restarts));
                verdict();
            end
            @(posedge axi_clk);
        end
        repeat (2) @(posedge axi_clk);
        if (beat != BEATS) fail($sformatf("%s: %0d beats taken", what, beat));

        // STATUS: done, the status code, taps written, warm flag
        expect_register(STATUS, {24'd0, 1'b1, words[67] != 0, words[66][3:0], 2'b10}, {what, " STATUS"});
        for (int i = 0; i < 5; i++) begin
            expect_register(PASS_COUNT + 8'(4 * i), words[68 + i],
                            $sformatf("%s register at 0x%02h", what, PASS_COUNT + 8'(4 * i)));
        end
        expect_register(IRQ_STATUS, 32'd1, {what, " IRQ_STATUS"});
        write_register(IRQ_STATUS, 32'd1);

        // Taps on the equalizer port, branch b tap k at 16 b + k
        if (words[67] != 0) begin
            if (equalizer_writes != TAP_WORDS) begin
                fail($sformatf("%s: %0d equalizer writes, expected 60", what, equalizer_writes));
            end
            for (int i = 0; i < TAP_WORDS; i++) begin
                value = {4'd0, equalizer[16 * (i % 4) + i / 4]};
                if (value !== words[73 + i]) begin
                    fail($sformatf("%s: equalizer word %0d holds 0x%07h, expected 0x%07h", what,
                                   16 * (i % 4) + i / 4, value, words[73 + i]));
                end
            end
        end else if (equalizer_writes != 0) begin
            fail($sformatf("%s: %0d equalizer writes, expected none", what, equalizer_writes));
        end
    endtask

    initial begin
        void'($value$plusargs("case=%s", name));
        for (int i = 0; i < CASE_WORDS; i++) words[i] = 32'hDEAD_BEEF;
        $readmemh({"tests/cases/", name, ".beats.hex"}, beats);
        $readmemh({"tests/cases/", name, ".expect.hex"}, words);
        if (words[133] === 32'hDEAD_BEEF || beats[BEATS - 1] === 64'bx) begin
            fail({"case files of ", name, " missing or short"});
            verdict();
        end
        if (words[5] == 0) begin
            fail({"case ", name, " gives no warm-start set"});
            verdict();
        end
        $display("case %s: status %0d, %0d passes, %0d restarts", name, words[66], words[68], words[69]);

        // Reset for 20 axi_clk cycles, released between edges
        repeat (40) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        repeat (2) @(posedge axi_clk);

        // Registers, the warm-start set at words 48 to 62, and the spare words
        for (int i = 0; i < 5; i++) begin
            write_register(8'h14 + 8'(4 * i), words[i]);
        end
        for (int i = 0; i < TAP_WORDS; i++) begin
            write_register(TAP_ADDR, {24'd0, 2'(i % 4), 6'(48 + i / 4)});
            write_register(TAP_DATA, words[6 + i]);
        end
        for (int i = 0; i < 16; i++) begin
            write_register(TAP_ADDR, {24'd0, spare_address(i)});
            write_register(TAP_DATA, {4'd0, SPARE_WORD});
        end
        check_spare_words("before the first acquisition");

        acquire(1);
        acquire(2);
        check_spare_words("after two acquisitions");
        verdict();
    end

endmodule
