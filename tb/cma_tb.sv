// Self-checking top-level testbench of the acquisition engine

`timescale 1ns/1ps

module cma_tb;

    // Register offsets
    localparam logic [7:0] REG_CAP           = 8'h00;
    localparam logic [7:0] REG_CTRL          = 8'h04;
    localparam logic [7:0] REG_STATUS        = 8'h08;
    localparam logic [7:0] REG_IRQ_EN        = 8'h0C;
    localparam logic [7:0] REG_IRQ_STATUS    = 8'h10;
    localparam logic [7:0] REG_PASS_LIMIT    = 8'h14;
    localparam logic [7:0] REG_RESTART_LIMIT = 8'h18;
    localparam logic [7:0] REG_MU_BASE       = 8'h1C;
    localparam logic [7:0] REG_CONV_SHIFT    = 8'h20;
    localparam logic [7:0] REG_MAX_HALVINGS  = 8'h24;
    localparam logic [7:0] REG_PASS_COUNT    = 8'h28;
    localparam logic [7:0] REG_RESTART_COUNT = 8'h2C;
    localparam logic [7:0] REG_ENERGY        = 8'h30;
    localparam logic [7:0] REG_BEST_ENERGY   = 8'h34;
    localparam logic [7:0] REG_POWER         = 8'h38;
    localparam logic [7:0] REG_TAP_ADDR      = 8'h40;
    localparam logic [7:0] REG_TAP_DATA      = 8'h44;

    localparam logic [1:0] OKAY   = 2'b00;
    localparam logic [1:0] SLVERR = 2'b10;

    localparam int STATUS_READBACK = 4;

    localparam int BEATS     = 1024;
    localparam int TAP_WORDS = 60;

    // Expect file layout
    localparam int EXP_PASS_LIMIT    = 0;
    localparam int EXP_RESTART_LIMIT = 1;
    localparam int EXP_MU_BASE       = 2;
    localparam int EXP_CONV_SHIFT    = 3;
    localparam int EXP_MAX_HALVINGS  = 4;
    localparam int EXP_WARM_GIVEN    = 5;
    localparam int EXP_WARM_WORDS    = 6;
    localparam int EXP_STATUS_CODE   = 66;
    localparam int EXP_TAPS_WRITTEN  = 67;
    localparam int EXP_PASS_COUNT    = 68;
    localparam int EXP_RESTART_COUNT = 69;
    localparam int EXP_ENERGY        = 70;
    localparam int EXP_BEST_ENERGY   = 71;
    localparam int EXP_POWER         = 72;
    localparam int EXP_TAPS          = 73;
    localparam int EXP_PASSES        = 133;
    localparam int EXP_PASS_ENERGY   = 134;
    localparam int EXPECT_WORDS      = 1024;

    localparam int CYCLES_PER_PASS_BOUND = 16384;
    localparam longint WATCHDOG_CYCLES   = 8_000_000;

    localparam logic [63:0] BEAT_UNSET   = 64'hDEAD_BEEF_DEAD_BEEF;
    localparam logic [31:0] EXPECT_UNSET = 32'hDEAD_BEEF;

    // Clocks and reset
    real period_ns = 0.943;
    real high_ns;
    real low_ns;
    logic clk = 1'b1;
    logic axi_clk = 1'b1;
    logic rst_n = 1'b0;
    logic test_mode = 1'b0;
    longint cycle = 0;

    // Engine ports
    logic        smp_valid = 1'b0;
    logic [63:0] smp_data = '0;
    wire         smp_ready;
    wire         eq_valid;
    wire  [7:0]  eq_addr;
    wire  [27:0] eq_tap;
    logic [27:0] eq_rdata = '0;
    logic [7:0]  s_axi_awaddr = '0;
    logic        s_axi_awvalid = 1'b0;
    wire         s_axi_awready;
    logic [31:0] s_axi_wdata = '0;
    logic [3:0]  s_axi_wstrb = 4'hF;
    logic        s_axi_wvalid = 1'b0;
    wire         s_axi_wready;
    wire  [1:0]  s_axi_bresp;
    wire         s_axi_bvalid;
    logic        s_axi_bready = 1'b0;
    logic [7:0]  s_axi_araddr = '0;
    logic        s_axi_arvalid = 1'b0;
    wire         s_axi_arready;
    wire  [31:0] s_axi_rdata;
    wire  [1:0]  s_axi_rresp;
    wire         s_axi_rvalid;
    logic        s_axi_rready = 1'b0;
    wire         done;
    wire         irq;
    wire  [15:0] scan_out;

    cma_top dut (
        .clk           (clk),
        .axi_clk       (axi_clk),
        .rst_n         (rst_n),
        .smp_valid     (smp_valid),
        .smp_data      (smp_data),
        .smp_ready     (smp_ready),
        .eq_valid      (eq_valid),
        .eq_addr       (eq_addr),
        .eq_tap        (eq_tap),
        .eq_rdata      (eq_rdata),
        .s_axi_awaddr  (s_axi_awaddr),
        .s_axi_awvalid (s_axi_awvalid),
        .s_axi_awready (s_axi_awready),
        .s_axi_wdata   (s_axi_wdata),
        .s_axi_wstrb   (s_axi_wstrb),
        .s_axi_wvalid  (s_axi_wvalid),
        .s_axi_wready  (s_axi_wready),
        .s_axi_bresp   (s_axi_bresp),
        .s_axi_bvalid  (s_axi_bvalid),
        .s_axi_bready  (s_axi_bready),
        .s_axi_araddr  (s_axi_araddr),
        .s_axi_arvalid (s_axi_arvalid),
        .s_axi_arready (s_axi_arready),
        .s_axi_rdata   (s_axi_rdata),
        .s_axi_rresp   (s_axi_rresp),
        .s_axi_rvalid  (s_axi_rvalid),
        .s_axi_rready  (s_axi_rready),
        .done          (done),
        .irq           (irq),
        .test_mode     (test_mode),
        .scan_en       (1'b0),
        .scan_in       (16'h0000),
        .scan_out      (scan_out)
    );

    // Both clocks come from one process so that their rising edges fall in
    // the same time step, with no delta between the two domains.
    initial begin
        void'($value$plusargs("period_ns=%f", period_ns));
        high_ns = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
        low_ns = period_ns - high_ns;
        forever begin
            clk = 1'b1;
            axi_clk = 1'b1;
            #(high_ns);
            clk = 1'b0;
            #(low_ns);
            clk = 1'b1;
            axi_clk = 1'b0;
            #(high_ns);
            clk = 1'b0;
            #(low_ns);
        end
    end

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // Failures
    int errors = 0;
    string test_name = "workload";

    task automatic report(string message);
        if (finished) begin
            return;
        end
        errors++;
        $display("BENCH FAIL [%s] %0.3f ns, cycle %0d: %s", test_name, $realtime, cycle, message);
    endtask

    bit finished = 1'b0;

    task automatic finish_run();
        if (finished) begin
            return;
        end
        finished = 1'b1;
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL [%s] %0d errors", test_name, errors);
        end
        $finish;
        // Hold the caller, because $finish ends the run only at the end of
        // the time step and later checks would print after the verdict.
        wait (!finished);
    endtask

    // Monitors stop the run at once, because later results would only repeat
    // the fault.
    task automatic stop(string message);
        report(message);
        finish_run();
    endtask

    initial begin
        #(WATCHDOG_CYCLES * period_ns);
        stop("watchdog: the run did not finish");
    end

    // Random numbers
    int unsigned random_state = 32'h1F2E_3D4C;

    function automatic int unsigned random_next();
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 17);
        random_state = random_state ^ (random_state << 5);
        return random_state;
    endfunction

    function automatic int random_below(int limit);
        return int'(random_next() % limit);
    endfunction

    // Case data
    logic [63:0] beats [0:BEATS-1];
    logic [31:0] expected [0:EXPECT_WORDS-1];
    string case_name = "";

    function automatic bit file_exists(string path);
        int fd;
        fd = $fopen(path, "r");
        if (fd == 0) begin
            return 1'b0;
        end
        $fclose(fd);
        return 1'b1;
    endfunction

    task automatic load_case(string name);
        string beats_path;
        string expect_path;
        int passes;

        beats_path = {"tests/cases/", name, ".beats.hex"};
        expect_path = {"tests/cases/", name, ".expect.hex"};
        if (!file_exists(beats_path)) begin
            stop({"missing case file ", beats_path});
        end
        if (!file_exists(expect_path)) begin
            stop({"missing case file ", expect_path});
        end

        foreach (beats[i]) begin
            beats[i] = BEAT_UNSET;
        end
        foreach (expected[i]) begin
            expected[i] = EXPECT_UNSET;
        end
        $readmemh(beats_path, beats);
        $readmemh(expect_path, expected);

        if (beats[BEATS-1] === BEAT_UNSET) begin
            stop({beats_path, " holds fewer than 1024 beats"});
        end
        passes = int'(expected[EXP_PASSES]);
        if (expected[EXP_PASSES] === EXPECT_UNSET || passes > EXPECT_WORDS - EXP_PASS_ENERGY) begin
            stop({expect_path, " is short or has no pass count"});
        end
        if (passes > 0 && expected[EXP_PASS_ENERGY + passes - 1] === EXPECT_UNSET) begin
            stop({expect_path, " lists fewer pass energies than its pass count"});
        end
        case_name = name;
        $display("case %s: status %0d, %0d passes, %0d restarts, warm start %s", name,
                 expected[EXP_STATUS_CODE], expected[EXP_PASS_COUNT], expected[EXP_RESTART_COUNT],
                 expected[EXP_WARM_GIVEN] != 0 ? "written" : "default");
    endtask

    function automatic logic [7:0] warm_address(int index);
        logic [1:0] branch;
        logic [5:0] word;
        branch = 2'(index % 4);
        word = 6'(48 + index / 4);
        return {branch, word};
    endfunction

    function automatic logic [7:0] equalizer_address(int index);
        logic [3:0] branch;
        logic [3:0] k;
        branch = 4'(index % 4);
        k = 4'(index / 4);
        return {branch, 4'b0000} + {4'b0000, k};
    endfunction

    // Centre tap of the default warm-start set by power exponent
    function automatic logic [13:0] centre_tap(int exponent);
        case (exponent)
            8:       return 14'd6689;
            9:       return 14'd4730;
            10:      return 14'd3344;
            11:      return 14'd2365;
            12:      return 14'd1672;
            13:      return 14'd1182;
            14:      return 14'd836;
            15:      return 14'd591;
            default: return 14'd8191;
        endcase
    endfunction

    function automatic logic [27:0] default_warm_word(int index, int exponent);
        if (index == 4 * 7 + 0 || index == 4 * 7 + 3) begin
            return {14'd0, centre_tap(exponent)};
        end
        return 28'd0;
    endfunction

    // Sample source
    bit          load_window = 1'b0;
    int          beats_taken = 0;
    longint      first_beat_cycle = 0;
    longint      last_beat_cycle = 0;
    int          stall_percent = 0;
    int          stall_cycles = 0;

    always @(posedge clk) begin
        if (!rst_n && smp_ready) begin
            stop("smp_ready high while rst_n is low");
        end
        if (smp_valid && smp_ready) begin
            if (!load_window) begin
                stop($sformatf("beat taken outside a load (%0d beats already taken)", beats_taken));
            end
            if (smp_data !== beats[beats_taken]) begin
                stop($sformatf("source fault: beat %0d offered with the wrong data", beats_taken));
            end
            if (beats_taken == 0) begin
                first_beat_cycle = cycle;
            end
            beats_taken++;
            if (beats_taken == BEATS) begin
                last_beat_cycle = cycle;
                load_window = 1'b0;
            end
        end else if (smp_ready && !load_window && rst_n) begin
            stop("smp_ready high outside a load");
        end

        if (stall_percent > 0 && random_below(100) < stall_percent) begin
            if (load_window) begin
                stall_cycles++;
            end
            smp_valid <= 1'b0;
            smp_data <= {random_next(), random_next()};
        end else if (load_window && beats_taken < BEATS) begin
            smp_valid <= 1'b1;
            smp_data <= beats[beats_taken];
        end else begin
            // Keep offering beats outside a load, so that a stray smp_ready
            // takes one and is caught.
            smp_valid <= 1'b1;
            smp_data <= {random_next(), random_next()};
        end
    end

    // Equalizer tap bank
    logic [27:0] bank [0:255];
    logic [7:0]  bank_read_address = '0;
    int          eq_writes = 0;
    int          eq_writes_expected = 0;
    int          eq_reads_seen = 0;
    longint      last_write_cycle = 0;
    int          corrupt_address = -1;
    logic [27:0] corrupt_mask = '0;

    always @(posedge clk) begin
        bank_read_address <= eq_addr;
        eq_rdata <= bank[bank_read_address];

        if (eq_valid && rst_n) begin
            if (eq_writes >= eq_writes_expected) begin
                report($sformatf("unexpected equalizer write %0d at address 0x%02h (%0d writes expected)",
                                 eq_writes + 1, eq_addr, eq_writes_expected));
            end else begin
                if (eq_addr !== equalizer_address(eq_writes)) begin
                    report($sformatf("equalizer write %0d: address 0x%02h, expected 0x%02h",
                                     eq_writes, eq_addr, equalizer_address(eq_writes)));
                end
                if (eq_tap !== expected[EXP_TAPS + eq_writes][27:0]) begin
                    report($sformatf("equalizer write %0d (address 0x%02h): tap 0x%07h, expected 0x%07h",
                                     eq_writes, eq_addr, eq_tap, expected[EXP_TAPS + eq_writes][27:0]));
                end
            end
            eq_writes++;
            last_write_cycle = cycle;
            if (eq_writes == TAP_WORDS && corrupt_address == int'(eq_addr)) begin
                bank[eq_addr] <= eq_tap ^ corrupt_mask;
            end else begin
                bank[eq_addr] <= eq_tap;
                if (eq_writes == TAP_WORDS && corrupt_address >= 0) begin
                    bank[corrupt_address] <= bank[corrupt_address] ^ corrupt_mask;
                end
            end
        end else if (rst_n && eq_writes == TAP_WORDS && eq_reads_seen < TAP_WORDS) begin
            if (eq_addr == equalizer_address(eq_reads_seen)) begin
                eq_reads_seen++;
            end
        end
    end

    task automatic wait_beats(int count);
        longint deadline;
        deadline = cycle + 16 * BEATS;
        while (beats_taken < count) begin
            if (cycle > deadline) begin
                stop($sformatf("case %s: %0d beats taken, %0d awaited", case_name, beats_taken, count));
            end
            @(posedge clk);
        end
    endtask

    task automatic scramble_bank();
        foreach (bank[i]) begin
            bank[i] = 28'(random_next());
        end
    endtask

    // AXI4-Lite master
    //
    // Tasks run in initial context, where Verilator executes <= as =, so the
    // master samples the slave at the axi_clk edge and drives a quarter of a
    // clk period later.
    logic        seen_awready = 1'b0;
    logic        seen_wready = 1'b0;
    logic        seen_bvalid = 1'b0;
    logic [1:0]  seen_bresp = '0;
    logic        seen_arready = 1'b0;
    logic        seen_rvalid = 1'b0;
    logic [31:0] seen_rdata = '0;
    logic [1:0]  seen_rresp = '0;

    always @(posedge axi_clk) begin
        seen_awready = s_axi_awready;
        seen_wready = s_axi_wready;
        seen_bvalid = s_axi_bvalid;
        seen_bresp = s_axi_bresp;
        seen_arready = s_axi_arready;
        seen_rvalid = s_axi_rvalid;
        seen_rdata = s_axi_rdata;
        seen_rresp = s_axi_rresp;
    end

    task automatic axi_step();
        @(posedge axi_clk);
        #(period_ns * 0.25);
    endtask

    localparam int ORDER_RANDOM   = -1;
    localparam int ORDER_TOGETHER = 0;
    localparam int ORDER_AW_FIRST = 1;
    localparam int ORDER_W_FIRST  = 2;
    localparam int HANDSHAKE_WAIT = 2000;

    // One process serves every write and one every read. Verilator inlines
    // each task call, so the callers only post a request and wait.
    bit          write_request = 1'b0;
    logic [7:0]  write_address;
    logic [31:0] write_data;
    int          write_order;
    logic [1:0]  write_response;
    longint      write_accepted_cycle = 0;

    initial begin
        int aw_delay;
        int w_delay;
        int b_delay;
        int aw_waited;
        int w_waited;
        int b_waited;
        int chosen;

        forever begin
            wait (write_request);
            chosen = write_order == ORDER_RANDOM ? random_below(3) : write_order;
            aw_delay = chosen == ORDER_W_FIRST ? 1 + random_below(3) : 0;
            w_delay = chosen == ORDER_AW_FIRST ? 1 + random_below(3) : 0;
            b_delay = random_below(3);
            write_response = 2'bxx;

            axi_step();
            fork
                begin
                    repeat (aw_delay) axi_step();
                    s_axi_awaddr = write_address;
                    s_axi_awvalid = 1'b1;
                    aw_waited = 0;
                    do begin
                        axi_step();
                        aw_waited++;
                    end while (!seen_awready && aw_waited < HANDSHAKE_WAIT);
                    s_axi_awvalid = 1'b0;
                end
                begin
                    repeat (w_delay) axi_step();
                    s_axi_wdata = write_data;
                    s_axi_wstrb = 4'hF;
                    s_axi_wvalid = 1'b1;
                    w_waited = 0;
                    do begin
                        axi_step();
                        w_waited++;
                    end while (!seen_wready && w_waited < HANDSHAKE_WAIT);
                    s_axi_wvalid = 1'b0;
                end
            join
            write_accepted_cycle = cycle;
            if (aw_waited >= HANDSHAKE_WAIT || w_waited >= HANDSHAKE_WAIT) begin
                report($sformatf("write to 0x%02h: awready or wready never rose", write_address));
            end

            repeat (b_delay) axi_step();
            s_axi_bready = 1'b1;
            b_waited = 0;
            do begin
                axi_step();
                b_waited++;
            end while (!seen_bvalid && b_waited < HANDSHAKE_WAIT);
            s_axi_bready = 1'b0;
            if (b_waited >= HANDSHAKE_WAIT) begin
                report($sformatf("write to 0x%02h: no response", write_address));
            end else begin
                write_response = seen_bresp;
            end
            write_request = 1'b0;
        end
    end

    bit          read_request = 1'b0;
    logic [7:0]  read_address;
    logic [31:0] read_data;
    logic [1:0]  read_response;

    initial begin
        int r_delay;
        int waited;

        forever begin
            wait (read_request);
            r_delay = random_below(3);
            read_response = 2'bxx;
            read_data = 'x;

            axi_step();
            s_axi_araddr = read_address;
            s_axi_arvalid = 1'b1;
            waited = 0;
            do begin
                axi_step();
                waited++;
            end while (!seen_arready && waited < HANDSHAKE_WAIT);
            s_axi_arvalid = 1'b0;

            repeat (r_delay) axi_step();
            s_axi_rready = 1'b1;
            waited = 0;
            do begin
                axi_step();
                waited++;
            end while (!seen_rvalid && waited < HANDSHAKE_WAIT);
            s_axi_rready = 1'b0;
            if (waited >= HANDSHAKE_WAIT) begin
                report($sformatf("read of 0x%02h: no response", read_address));
            end else begin
                read_data = seen_rdata;
                read_response = seen_rresp;
            end
            read_request = 1'b0;
        end
    end

    task automatic axi_write(input logic [7:0] address, input logic [31:0] data,
                             output logic [1:0] response, input int order = ORDER_RANDOM);
        wait (!write_request);
        write_address = address;
        write_data = data;
        write_order = order;
        write_request = 1'b1;
        wait (!write_request);
        response = write_response;
    endtask

    task automatic axi_read(input logic [7:0] address, output logic [31:0] data,
                            output logic [1:0] response);
        wait (!read_request);
        read_address = address;
        read_request = 1'b1;
        wait (!read_request);
        data = read_data;
        response = read_response;
    endtask

    task automatic write_expect(logic [7:0] address, logic [31:0] data, logic [1:0] expected_response,
                                input int order = ORDER_RANDOM);
        logic [1:0] response;
        axi_write(address, data, response, order);
        if (response !== expected_response) begin
            report($sformatf("write 0x%08h to 0x%02h: response %0d, expected %0d",
                             data, address, response, expected_response));
        end
    endtask

    task automatic write_register(logic [7:0] address, logic [31:0] data);
        write_expect(address, data, OKAY);
    endtask

    task automatic read_expect(logic [7:0] address, logic [31:0] expected_data, logic [31:0] mask,
                               logic [1:0] expected_response, string what);
        logic [31:0] data;
        logic [1:0] response;
        axi_read(address, data, response);
        if (response !== expected_response) begin
            report($sformatf("read of %s (0x%02h): response %0d, expected %0d",
                             what, address, response, expected_response));
        end else if ((data & mask) !== (expected_data & mask)) begin
            report($sformatf("read of %s (0x%02h): 0x%08h, expected 0x%08h under mask 0x%08h",
                             what, address, data, expected_data, mask));
        end
    endtask

    task automatic read_register(logic [7:0] address, output logic [31:0] data);
        logic [1:0] response;
        axi_read(address, data, response);
        if (response !== OKAY) begin
            report($sformatf("read of 0x%02h: response %0d, expected OKAY", address, response));
        end
    endtask

    // AXI handshake and protocol monitor
    int   aw_count = 0;
    int   w_count = 0;
    int   b_count = 0;
    int   ar_count = 0;
    int   r_count = 0;
    logic last_rst_n = 1'b0;
    logic last_bvalid = 1'b0;
    logic last_bready = 1'b0;
    logic [1:0] last_bresp = '0;
    logic last_rvalid = 1'b0;
    logic last_rready = 1'b0;
    logic [31:0] last_rdata = '0;
    logic [1:0] last_rresp = '0;

    always @(posedge axi_clk) begin
        if (!rst_n) begin
            if (s_axi_awready || s_axi_wready || s_axi_bvalid || s_axi_arready || s_axi_rvalid) begin
                stop($sformatf("AXI ready or valid output high while rst_n is low (awready %b wready %b bvalid %b arready %b rvalid %b)",
                               s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid));
            end
            aw_count = 0;
            w_count = 0;
            b_count = 0;
            ar_count = 0;
            r_count = 0;
        end else begin
            if (last_rst_n && last_bvalid && !last_bready && (!s_axi_bvalid || s_axi_bresp !== last_bresp)) begin
                stop("B response withdrawn or changed before bready");
            end
            if (last_rst_n && last_rvalid && !last_rready
                && (!s_axi_rvalid || s_axi_rdata !== last_rdata || s_axi_rresp !== last_rresp)) begin
                stop("R response withdrawn or changed before rready");
            end
            if (s_axi_bvalid && (b_count >= aw_count || b_count >= w_count)) begin
                stop("bvalid with no write since reset to answer");
            end
            if (s_axi_rvalid && r_count >= ar_count) begin
                stop("rvalid with no read since reset to answer");
            end
            if (s_axi_awvalid && s_axi_awready) begin
                aw_count++;
            end
            if (s_axi_wvalid && s_axi_wready) begin
                w_count++;
            end
            if (s_axi_arvalid && s_axi_arready) begin
                ar_count++;
            end
            if (s_axi_bvalid && s_axi_bready) begin
                b_count++;
            end
            if (s_axi_rvalid && s_axi_rready) begin
                r_count++;
            end
        end
        last_rst_n = rst_n;
        last_bvalid = s_axi_bvalid;
        last_bready = s_axi_bready;
        last_bresp = s_axi_bresp;
        last_rvalid = s_axi_rvalid;
        last_rready = s_axi_rready;
        last_rdata = s_axi_rdata;
        last_rresp = s_axi_rresp;
    end

    // done and irq
    logic   last_done = 1'b0;
    logic   last_irq = 1'b0;
    logic   done_rst_n = 1'b0;
    longint done_rise_cycle = 0;
    longint irq_rise_cycle = 0;
    bit     done_may_fall = 1'b0;

    always @(posedge axi_clk) begin
        if (rst_n && done_rst_n) begin
            if (done && !last_done) begin
                done_rise_cycle = cycle;
            end
            if (irq && !last_irq) begin
                irq_rise_cycle = cycle;
            end
            if (!done && last_done && !done_may_fall) begin
                stop("done fell with no START");
            end
            if (!done) begin
                done_may_fall = 1'b0;
            end
        end
        done_rst_n = rst_n;
        last_done = done;
        last_irq = irq;
    end

    // Engine state as software sees it
    bit warm_flag = 1'b0;
    bit irq_enabled = 1'b0;
    int macs_per_lane = 0;

    task automatic clear_bench_state();
        load_window = 1'b0;
        beats_taken = 0;
        eq_writes = 0;
        eq_writes_expected = 0;
        eq_reads_seen = TAP_WORDS;
        corrupt_address = -1;
        warm_flag = 1'b0;
        irq_enabled = 1'b0;
    endtask

    // Reset
    localparam int RESET_MIN_CYCLES = 16;

    task automatic wait_clk_edge(bit even);
        do begin
            @(posedge clk);
        end while (axi_clk !== even);
    endtask

    // rst_n is moved a tenth of a period after the chosen clk edge, and the
    // gated outputs are checked 10 ps later.
    task automatic assert_reset(bit even);
        wait_clk_edge(even);
        #(period_ns * 0.1);
        rst_n = 1'b0;
        clear_bench_state();
        #0.010;
        if (smp_ready || s_axi_awready || s_axi_wready || s_axi_bvalid || s_axi_arready || s_axi_rvalid) begin
            stop($sformatf("outputs not gated low at once by rst_n (smp_ready %b awready %b wready %b bvalid %b arready %b rvalid %b)",
                           smp_ready, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid));
        end
    endtask

    task automatic release_reset(int length);
        repeat (length) @(posedge clk);
        #(period_ns * 0.1);
        rst_n = 1'b1;
    endtask

    task automatic pulse_reset(bit assert_even, bit release_even);
        assert_reset(assert_even);
        release_reset(assert_even == release_even ? RESET_MIN_CYCLES : RESET_MIN_CYCLES + 1);
    endtask

    // Master signals are left as they were when reset hit, so that a
    // handshake during reset is caught, and are then parked.
    task automatic park_master();
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_arvalid = 1'b0;
        s_axi_bready = 1'b0;
        s_axi_rready = 1'b0;
    endtask

    task automatic check_idle_after_reset();
        read_expect(REG_STATUS, 32'h0, 32'hFFFF_FFFF, OKAY, "STATUS after reset");
        read_expect(REG_PASS_COUNT, 32'h0, 32'hFFFF_FFFF, OKAY, "PASS_COUNT after reset");
        read_expect(REG_RESTART_COUNT, 32'h0, 32'hFFFF_FFFF, OKAY, "RESTART_COUNT after reset");
        read_expect(REG_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, OKAY, "IRQ_STATUS after reset");
        read_expect(REG_ENERGY, 32'h0, 32'hFFFF_FFFF, OKAY, "ENERGY after reset");
        read_expect(REG_BEST_ENERGY, 32'h0, 32'hFFFF_FFFF, OKAY, "BEST_ENERGY after reset");
        read_expect(REG_POWER, 32'h0, 32'hFFFF_FFFF, OKAY, "POWER after reset");
        if (done || irq) begin
            report($sformatf("done %b irq %b after reset", done, irq));
        end
    endtask

    // Acquisition
    localparam int CHECK_POLL = 1;

    logic [31:0] observed_energies [$];
    bit          energies_complete = 1'b0;
    longint start_cycle = 0;

    task automatic configure_case();
        write_register(REG_PASS_LIMIT, expected[EXP_PASS_LIMIT]);
        write_register(REG_RESTART_LIMIT, expected[EXP_RESTART_LIMIT]);
        write_register(REG_MU_BASE, expected[EXP_MU_BASE]);
        write_register(REG_CONV_SHIFT, expected[EXP_CONV_SHIFT]);
        write_register(REG_MAX_HALVINGS, expected[EXP_MAX_HALVINGS]);
    endtask

    task automatic write_warm_start();
        for (int i = 0; i < TAP_WORDS; i++) begin
            write_register(REG_TAP_ADDR, {24'h0, warm_address(i)});
            write_register(REG_TAP_DATA, {4'h0, expected[EXP_WARM_WORDS + i][27:0]});
        end
        warm_flag = 1'b1;
    endtask

    task automatic reset_engine();
        park_master();
        assert_reset(1'b1);
        release_reset(RESET_MIN_CYCLES);
        repeat (2) @(posedge axi_clk);
    endtask

    // A case that relies on the default warm start needs a clear warm flag,
    // and only a reset clears it.
    task automatic do_prepare(string name, bit configure);
        load_case(name);
        if (expected[EXP_WARM_GIVEN] == 0 && warm_flag) begin
            reset_engine();
        end
        if (configure) begin
            configure_case();
        end
        if (expected[EXP_WARM_GIVEN] != 0) begin
            write_warm_start();
        end
    endtask

    task automatic do_start();
        logic [31:0] status;
        logic [31:0] pending;

        scramble_bank();
        eq_writes = 0;
        eq_reads_seen = 0;
        eq_writes_expected = expected[EXP_TAPS_WRITTEN] != 0 ? TAP_WORDS : 0;
        beats_taken = 0;
        stall_cycles = 0;
        observed_energies.delete();
        done_rise_cycle = 0;
        irq_rise_cycle = 0;
        load_window = 1'b1;
        done_may_fall = 1'b1;

        write_register(REG_CTRL, 32'h1);
        start_cycle = write_accepted_cycle;

        read_register(REG_STATUS, status);
        if (status[0] !== 1'b1 || status[1] !== 1'b0) begin
            report($sformatf("STATUS 0x%08h after START: busy %b done %b, expected busy 1 done 0",
                             status, status[0], status[1]));
        end
        if (status[7] !== warm_flag) begin
            report($sformatf("STATUS 0x%08h after START: warm flag %b, expected %b", status, status[7], warm_flag));
        end
        read_register(REG_IRQ_STATUS, pending);
        if (pending[0] !== 1'b0) begin
            report("IRQ_STATUS pending still set after START");
        end
        if (done || irq) begin
            report($sformatf("done %b irq %b after START", done, irq));
        end
    endtask

    function automatic longint acquisition_bound();
        longint passes;
        passes = longint'(expected[EXP_PASS_COUNT]) + 2 * (longint'(expected[EXP_RESTART_COUNT]) + 1) + 2;
        return 8 * BEATS + passes * CYCLES_PER_PASS_BOUND;
    endfunction

    task automatic do_wait(int options);
        longint deadline;
        logic [31:0] value;
        logic [31:0] count;
        logic [31:0] last_count;
        logic [31:0] stale_energy;
        logic [31:0] status;
        bit energy_moved;

        deadline = cycle + acquisition_bound();
        last_count = 0;
        energy_moved = 1'b0;
        energies_complete = 1'b0;
        if ((options & CHECK_POLL) != 0) begin
            read_register(REG_ENERGY, stale_energy);
            read_register(REG_PASS_COUNT, count);
            energies_complete = count == 0;
        end
        while (!done) begin
            if (cycle > deadline) begin
                stop($sformatf("case %s: no done within %0d cycles of START", case_name, acquisition_bound()));
            end
            if ((options & CHECK_POLL) != 0) begin
                read_register(REG_STATUS, status);
                read_register(REG_PASS_COUNT, count);
                read_register(REG_ENERGY, value);
                if (!done && status[0] !== 1'b1) begin
                    report($sformatf("STATUS 0x%08h while running, busy not set", status));
                end
                if (count < last_count) begin
                    report($sformatf("PASS_COUNT fell from %0d to %0d while running", last_count, count));
                end
                last_count = count;
                if (value !== stale_energy) begin
                    energy_moved = 1'b1;
                end
                if (energy_moved && (observed_energies.size() == 0 || observed_energies[$] !== value)) begin
                    observed_energies.push_back(value);
                end
            end
            repeat (64) begin
                @(posedge axi_clk);
                if (done) begin
                    break;
                end
            end
        end
        repeat (2) @(posedge axi_clk);
    endtask

    // Every value ENERGY showed while running must appear, in order, in the
    // case's list of pass energies. When polling began before the first pass
    // ended, every pass must have been seen, with repeats merged.
    task automatic check_pass_energies();
        int position;
        int passes;
        int distinct;
        bit found;

        passes = int'(expected[EXP_PASSES]);
        distinct = 0;
        for (int i = 0; i < passes; i++) begin
            if (i == 0 || expected[EXP_PASS_ENERGY + i] != expected[EXP_PASS_ENERGY + i - 1]) begin
                distinct++;
            end
        end
        position = 0;
        foreach (observed_energies[i]) begin
            found = 1'b0;
            while (position < passes && !found) begin
                if (expected[EXP_PASS_ENERGY + position] == observed_energies[i]) begin
                    found = 1'b1;
                end
                position++;
            end
            if (!found) begin
                report($sformatf("case %s: ENERGY showed 0x%08h while running, not among the remaining pass energies",
                                 case_name, observed_energies[i]));
                return;
            end
        end
        if (energies_complete && observed_energies.size() != distinct) begin
            report($sformatf("case %s: ENERGY took %0d values while running, expected the %0d of its passes",
                             case_name, observed_energies.size(), distinct));
        end
        if (observed_energies.size() > 0) begin
            $display("case %s: ENERGY followed %0d of %0d passes", case_name, observed_energies.size(), passes);
        end
    endtask

    task automatic do_check(int expected_code, bit check_taps_bit);
        logic [31:0] status;
        logic [31:0] expected_status;
        logic [31:0] status_mask;
        bit taps;

        taps = expected[EXP_TAPS_WRITTEN] != 0;
        expected_status = {24'h0, warm_flag, taps, 4'(expected_code), 1'b1, 1'b0};
        status_mask = check_taps_bit ? 32'hFFFF_FFFF : 32'hFFFF_FFBF;
        read_register(REG_STATUS, status);
        if ((status & status_mask) !== (expected_status & status_mask)) begin
            report($sformatf("case %s: STATUS 0x%08h (busy %b done %b code %0d taps %b warm %b), expected 0x%08h",
                             case_name, status, status[0], status[1], status[5:2], status[6], status[7],
                             expected_status));
        end
        read_expect(REG_PASS_COUNT, expected[EXP_PASS_COUNT], 32'hFFFF_FFFF, OKAY, {case_name, " PASS_COUNT"});
        read_expect(REG_RESTART_COUNT, expected[EXP_RESTART_COUNT], 32'hFFFF_FFFF, OKAY, {case_name, " RESTART_COUNT"});
        read_expect(REG_ENERGY, expected[EXP_ENERGY], 32'hFFFF_FFFF, OKAY, {case_name, " ENERGY"});
        read_expect(REG_BEST_ENERGY, expected[EXP_BEST_ENERGY], 32'hFFFF_FFFF, OKAY, {case_name, " BEST_ENERGY"});
        read_expect(REG_POWER, expected[EXP_POWER], 32'hFFFF_FFFF, OKAY, {case_name, " POWER"});
        read_expect(REG_IRQ_STATUS, 32'h1, 32'hFFFF_FFFF, OKAY, {case_name, " IRQ_STATUS"});

        if (beats_taken != BEATS) begin
            report($sformatf("case %s: %0d beats taken, expected 1024", case_name, beats_taken));
        end
        if (eq_writes != eq_writes_expected) begin
            report($sformatf("case %s: %0d equalizer writes, expected %0d", case_name, eq_writes, eq_writes_expected));
        end
        if (taps && eq_reads_seen != TAP_WORDS) begin
            report($sformatf("case %s: read-back sweep presented %0d of the 60 addresses in order",
                             case_name, eq_reads_seen));
        end
        if (taps && done_rise_cycle < last_write_cycle + longint'(TAP_WORDS)) begin
            report($sformatf("case %s: done rose %0d cycles after the last equalizer write, before the read-back sweep could end",
                             case_name, done_rise_cycle - last_write_cycle));
        end
        if (!done) begin
            report($sformatf("case %s: done fell before the next START", case_name));
        end
        if (irq !== irq_enabled) begin
            report($sformatf("case %s: irq %b with IRQ_EN %b and pending set", case_name, irq, irq_enabled));
        end
        if (irq_enabled && irq_rise_cycle != done_rise_cycle) begin
            report($sformatf("case %s: irq rose at cycle %0d, done at cycle %0d", case_name, irq_rise_cycle,
                             done_rise_cycle));
        end
        check_pass_energies();
    endtask

    // Acquisition steps run in one server process, for the same reason as
    // the AXI requests.
    localparam int STEP_PREPARE = 1;
    localparam int STEP_START   = 2;
    localparam int STEP_WAIT    = 3;
    localparam int STEP_CHECK   = 4;
    localparam int STEP_RUN     = 5;

    int    step_request = 0;
    string step_case;
    int    step_argument;
    int    step_code;

    initial begin
        forever begin
            wait (step_request != 0);
            case (step_request)
                STEP_PREPARE: do_prepare(step_case, step_argument != 0);
                STEP_START:   do_start();
                STEP_WAIT:    do_wait(step_argument);
                STEP_CHECK:   do_check(step_code, step_argument != 0);
                default: begin
                    do_prepare(step_case, 1'b1);
                    do_start();
                    do_wait(step_argument);
                    do_check(int'(expected[EXP_STATUS_CODE]), 1'b1);
                    if (errors > 0) begin
                        finish_run();
                    end
                end
            endcase
            step_request = 0;
        end
    end

    task automatic acquisition_step(int step, string name, int argument, int code);
        wait (step_request == 0);
        step_case = name;
        step_argument = argument;
        step_code = code;
        step_request = step;
        wait (step_request == 0);
    endtask

    task automatic prepare_case(string name, bit configure);
        acquisition_step(STEP_PREPARE, name, int'(configure), 0);
    endtask

    task automatic start_acquisition();
        acquisition_step(STEP_START, "", 0, 0);
    endtask

    task automatic wait_done(int options);
        acquisition_step(STEP_WAIT, "", options, 0);
    endtask

    task automatic check_result(int expected_code, bit check_taps_bit);
        acquisition_step(STEP_CHECK, "", int'(check_taps_bit), expected_code);
    endtask

    task automatic run_case(string name, int options = CHECK_POLL);
        acquisition_step(STEP_RUN, name, options, 0);
    endtask

    task automatic read_capabilities();
        logic [31:0] capabilities;
        read_register(REG_CAP, capabilities);
        macs_per_lane = int'(capabilities[7:0]);
        if (capabilities[31:8] !== 24'h04_0F || !(macs_per_lane inside {2, 4, 8})) begin
            report($sformatf("CAP 0x%08h, expected 0x00040F02, 0x00040F04 or 0x00040F08", capabilities));
        end
    endtask

    // Warm-start set read back
    task automatic check_warm_set_readback(bit given);
        logic [31:0] power;
        logic [27:0] word;
        int exponent;

        read_register(REG_POWER, power);
        exponent = int'(power[19:16]);
        for (int i = 0; i < TAP_WORDS; i++) begin
            word = given ? expected[EXP_WARM_WORDS + i][27:0] : default_warm_word(i, exponent);
            write_register(REG_TAP_ADDR, {24'h0, warm_address(i)});
            read_expect(REG_TAP_DATA, {4'h0, word}, 32'hFFFF_FFFF, OKAY,
                        $sformatf("warm-start word %0d (TAP_ADDR 0x%02h)", i, warm_address(i)));
        end
    endtask

    // Tests
    task automatic test_workload();
        longint load_cycles;
        longint time_a;
        longint time_b;
        longint passes_a;
        longint passes_b;
        longint pass_cycles;

        read_capabilities();
        $display("FIGURE macs_per_lane %0d", macs_per_lane);

        run_case("workload");
        load_cycles = last_beat_cycle - first_beat_cycle + 1;
        $display("FIGURE load_cycles %0d", load_cycles);
        if (load_cycles != longint'(BEATS)) begin
            report($sformatf("block loaded in %0d cycles with no stall, expected 1024", load_cycles));
        end

        run_case("passlimit_a");
        time_a = done_rise_cycle - start_cycle;
        passes_a = longint'(expected[EXP_PASS_COUNT]);
        run_case("passlimit_b");
        time_b = done_rise_cycle - start_cycle;
        passes_b = longint'(expected[EXP_PASS_COUNT]);
        if (passes_b == passes_a) begin
            stop("passlimit_a and passlimit_b stop after the same pass count");
        end
        $display("START to done: %0d cycles for %0d passes, %0d cycles for %0d passes",
                 time_a, passes_a, time_b, passes_b);
        pass_cycles = (time_b - time_a + (passes_b - passes_a) / 2) / (passes_b - passes_a);
        $display("FIGURE pass_cycles %0d", pass_cycles);
        if (pass_cycles > longint'(30720 / macs_per_lane + 520)) begin
            report($sformatf("a pass takes %0d cycles at %0d MACs, over its limit of %0d", pass_cycles,
                             macs_per_lane, 30720 / macs_per_lane + 520));
        end
    endtask

    task automatic test_stalls();
        stall_percent = 30;
        run_case("passlimit_b");
        $display("load took %0d cycles with %0d stalled cycles", last_beat_cycle - first_beat_cycle + 1, stall_cycles);
        stall_percent = 70;
        run_case("passlimit_a");
        $display("load took %0d cycles with %0d stalled cycles", last_beat_cycle - first_beat_cycle + 1, stall_cycles);
        stall_percent = 0;
    endtask

    task automatic check_register_defaults();
        read_capabilities();
        read_expect(REG_CTRL, 32'h0, 32'hFFFF_FFFF, OKAY, "CTRL");
        read_expect(REG_STATUS, 32'h0, 32'hFFFF_FFFF, OKAY, "STATUS");
        read_expect(REG_IRQ_EN, 32'h0, 32'hFFFF_FFFF, OKAY, "IRQ_EN");
        read_expect(REG_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, OKAY, "IRQ_STATUS");
        read_expect(REG_PASS_LIMIT, 32'd64, 32'hFFFF_FFFF, OKAY, "PASS_LIMIT");
        read_expect(REG_RESTART_LIMIT, 32'd2, 32'hFFFF_FFFF, OKAY, "RESTART_LIMIT");
        read_expect(REG_MU_BASE, 32'd8, 32'hFFFF_FFFF, OKAY, "MU_BASE");
        read_expect(REG_CONV_SHIFT, 32'd6, 32'hFFFF_FFFF, OKAY, "CONV_SHIFT");
        read_expect(REG_MAX_HALVINGS, 32'd4, 32'hFFFF_FFFF, OKAY, "MAX_HALVINGS");
        read_expect(REG_PASS_COUNT, 32'h0, 32'hFFFF_FFFF, OKAY, "PASS_COUNT");
        read_expect(REG_RESTART_COUNT, 32'h0, 32'hFFFF_FFFF, OKAY, "RESTART_COUNT");
        read_expect(REG_ENERGY, 32'h0, 32'hFFFF_FFFF, OKAY, "ENERGY");
        read_expect(REG_BEST_ENERGY, 32'h0, 32'hFFFF_FFFF, OKAY, "BEST_ENERGY");
        read_expect(REG_POWER, 32'h0, 32'hFFFF_FFFF, OKAY, "POWER");
        read_expect(REG_TAP_ADDR, 32'h0, 32'hFFFF_FFFF, OKAY, "TAP_ADDR");
    endtask

    // Reserved bits and write orders
    task automatic check_register_fields();
        logic [7:0] addresses [7];
        logic [31:0] masks [7];
        logic [31:0] value;

        addresses = '{REG_IRQ_EN, REG_PASS_LIMIT, REG_RESTART_LIMIT, REG_MU_BASE, REG_CONV_SHIFT,
                      REG_MAX_HALVINGS, REG_TAP_ADDR};
        masks = '{32'h1, 32'hFF, 32'hF, 32'h1F, 32'h1F, 32'hF, 32'hFF};
        for (int i = 0; i < 7; i++) begin
            write_expect(addresses[i], 32'hFFFF_FFFF, OKAY, ORDER_TOGETHER);
            read_expect(addresses[i], masks[i], 32'hFFFF_FFFF, OKAY, $sformatf("all-ones write to 0x%02h", addresses[i]));
            value = random_next() & masks[i];
            write_expect(addresses[i], value, OKAY, ORDER_AW_FIRST);
            read_expect(addresses[i], value, 32'hFFFF_FFFF, OKAY, $sformatf("AW-first write to 0x%02h", addresses[i]));
            value = ~value & masks[i];
            write_expect(addresses[i], value, OKAY, ORDER_W_FIRST);
            read_expect(addresses[i], value, 32'hFFFF_FFFF, OKAY, $sformatf("W-first write to 0x%02h", addresses[i]));
        end
        write_register(REG_IRQ_EN, 32'h0);
        write_register(REG_TAP_ADDR, 32'h0);
    endtask

    task automatic check_unmapped();
        logic [7:0] offsets [7];
        logic [31:0] data;
        logic [1:0] response;

        offsets = '{8'h3C, 8'h48, 8'h4C, 8'h80, 8'hFC, 8'h05, 8'h42};
        foreach (offsets[i]) begin
            axi_read(offsets[i], data, response);
            if (response !== SLVERR) begin
                report($sformatf("read of unmapped offset 0x%02h: response %0d, expected SLVERR", offsets[i], response));
            end
            write_expect(offsets[i], 32'hFFFF_FFFF, SLVERR);
        end
        read_expect(REG_STATUS, 32'h0, 32'hFFFF_FFFF, OKAY, "STATUS after unmapped writes");
        read_expect(REG_TAP_ADDR, 32'h0, 32'hFFFF_FFFF, OKAY, "TAP_ADDR after unmapped writes");
    endtask

    // Write and read in one cycle
    task automatic check_write_first();
        logic [31:0] data;
        logic [1:0] read_result;
        logic [1:0] write_result;

        for (int i = 0; i < 4; i++) begin
            fork
                axi_write(REG_PASS_LIMIT, 32'(i * 37 + 5), write_result, ORDER_TOGETHER);
                axi_read(REG_PASS_LIMIT, data, read_result);
            join
            if (write_result !== OKAY || read_result !== OKAY || data !== 32'(i * 37 + 5)) begin
                report($sformatf("write and read of PASS_LIMIT together: read 0x%08h (response %0d), expected 0x%08h",
                                 data, read_result, i * 37 + 5));
            end
        end
        write_register(REG_PASS_LIMIT, 32'd64);
    endtask

    task automatic check_irq_level();
        write_register(REG_IRQ_EN, 32'h0);
        irq_enabled = 1'b0;
        repeat (3) @(posedge axi_clk);
        if (irq) begin
            report("irq high with IRQ_EN cleared");
        end
        read_expect(REG_IRQ_STATUS, 32'h1, 32'hFFFF_FFFF, OKAY, "IRQ_STATUS with IRQ_EN cleared");
        write_register(REG_IRQ_EN, 32'h1);
        irq_enabled = 1'b1;
        repeat (3) @(posedge axi_clk);
        if (!irq) begin
            report("irq low with IRQ_EN set and pending set");
        end
        write_register(REG_IRQ_STATUS, 32'h0);
        read_expect(REG_IRQ_STATUS, 32'h1, 32'hFFFF_FFFF, OKAY, "IRQ_STATUS after a write of 0");
    endtask

    task automatic test_axi();
        logic [31:0] data;
        logic [31:0] count;
        logic [1:0] response;
        logic [31:0] config_b [5];

        check_register_defaults();
        check_register_fields();
        check_unmapped();
        check_write_first();

        load_case("passlimit_b");
        for (int i = 0; i < 5; i++) begin
            config_b[i] = expected[EXP_PASS_LIMIT + i];
        end

        // Traffic while busy
        prepare_case("passlimit_a", 1'b1);
        write_register(REG_IRQ_EN, 32'h1);
        irq_enabled = 1'b1;
        start_acquisition();

        write_expect(REG_CTRL, 32'h1, SLVERR);
        write_register(REG_TAP_ADDR, {24'h0, warm_address(4 * 7)});
        write_expect(REG_TAP_DATA, 32'h0ABC_DEF1, SLVERR);
        axi_read(REG_TAP_DATA, data, response);
        if (response !== SLVERR || data !== 32'h0) begin
            report($sformatf("TAP_DATA read while busy: 0x%08h response %0d, expected 0 with SLVERR", data, response));
        end
        write_expect(8'h3C, 32'h1, SLVERR);
        write_register(REG_PASS_LIMIT, 32'h1);
        write_register(REG_MAX_HALVINGS, 32'h0);
        read_expect(REG_PASS_LIMIT, 32'h1, 32'hFFFF_FFFF, OKAY, "PASS_LIMIT written while busy");

        wait_beats(BEATS);
        write_expect(REG_CTRL, 32'h1, SLVERR);
        write_expect(REG_TAP_DATA, 32'h0123_4567, SLVERR);
        do begin
            read_register(REG_PASS_COUNT, count);
            read_register(REG_STATUS, data);
            if (!done && data[0] !== 1'b1) begin
                report($sformatf("STATUS 0x%08h while running, busy not set", data));
            end
        end while (count < 2 && !done);

        write_register(REG_PASS_LIMIT, config_b[0]);
        write_register(REG_RESTART_LIMIT, config_b[1]);
        write_register(REG_MU_BASE, config_b[2]);
        write_register(REG_CONV_SHIFT, config_b[3]);
        write_register(REG_MAX_HALVINGS, config_b[4]);
        read_expect(REG_MU_BASE, config_b[2], 32'hFFFF_FFFF, OKAY, "MU_BASE written while busy");

        wait_done(CHECK_POLL);
        check_result(int'(expected[EXP_STATUS_CODE]), 1'b1);
        write_register(REG_TAP_ADDR, {24'h0, warm_address(4 * 7)});
        read_expect(REG_TAP_DATA, {4'h0, default_warm_word(4 * 7, int'(expected[EXP_POWER][19:16]))},
                    32'hFFFF_FFFF, OKAY, "warm-start word after a TAP_DATA write while busy");
        check_irq_level();

        // Second acquisition runs on the settings written while busy, and
        // its START clears the pending interrupt.
        prepare_case("passlimit_b", 1'b0);
        start_acquisition();
        wait_done(CHECK_POLL);
        check_result(int'(expected[EXP_STATUS_CODE]), 1'b1);

        write_register(REG_IRQ_STATUS, 32'h1);
        repeat (3) @(posedge axi_clk);
        read_expect(REG_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, OKAY, "IRQ_STATUS after W1C");
        if (irq || !done) begin
            report($sformatf("after W1C of IRQ_STATUS: irq %b done %b, expected irq 0 done 1", irq, done));
        end
        read_expect(REG_STATUS, 32'h2, 32'h3, OKAY, "STATUS after W1C");
    endtask

    // First access after reset
    task automatic first_access_after_reset(int which);
        park_master();
        if (which % 2 == 0) begin
            check_idle_after_reset();
        end else begin
            write_register(REG_IRQ_EN, 32'h1);
            read_expect(REG_IRQ_EN, 32'h1, 32'hFFFF_FFFF, OKAY, "IRQ_EN written first after reset");
            write_register(REG_IRQ_EN, 32'h0);
            check_idle_after_reset();
        end
    endtask

    task automatic begin_load_only(string name);
        prepare_case(name, 1'b1);
        scramble_bank();
        eq_writes_expected = 0;
        beats_taken = 0;
        load_window = 1'b1;
        done_may_fall = 1'b1;
        write_register(REG_CTRL, 32'h1);
    endtask

    // START as the first access after a reset. The registers then hold their
    // reset values, which are the workload case's settings.
    task automatic start_first_after_reset(bit assert_even, bit release_even);
        pulse_reset(assert_even, release_even);
        load_case("workload");
        scramble_bank();
        beats_taken = 0;
        load_window = 1'b1;
        done_may_fall = 1'b1;
        write_register(REG_CTRL, 32'h1);
        wait_beats(BEATS);
        read_expect(REG_STATUS, 32'h1, 32'h3, OKAY, "STATUS after a START made first after reset");
    endtask

    task automatic test_reset_load();
        for (int i = 0; i < 4; i++) begin
            begin_load_only("passlimit_a");
            wait_beats(200 + 150 * i);
            pulse_reset(i % 2 == 0, i < 2 ? i % 2 == 0 : i % 2 != 0);
            first_access_after_reset(i);
        end
        start_first_after_reset(1'b1, 1'b1);
        start_first_after_reset(1'b1, 1'b0);
        pulse_reset(1'b0, 1'b0);
        first_access_after_reset(0);
        run_case("passlimit_a");
    endtask

    // Phase lengths of the specification's schedule table
    function automatic longint filter_phase_cycles();
        return macs_per_lane == 8 ? 1875 : 14940 / macs_per_lane;
    endfunction

    function automatic longint gradient_phase_cycles();
        return macs_per_lane == 8 ? 1992 : 14940 / macs_per_lane;
    endfunction

    localparam int SWEEP_AIM_CYCLES = 80;
    localparam int SWEEP_SPILL_CYCLES = 16;
    localparam int LAST_SYMBOL_AIM_CYCLES = 72;
    localparam int PARTITION_RESET_CYCLES = 256;

    task automatic test_reset_pass();
        longint resume;
        logic [31:0] count;

        for (int i = 0; i < 5; i++) begin
            begin_load_only("passlimit_a");
            wait_beats(BEATS);
            if (i < 3) begin
                resume = cycle + 500 + 1700 * i;
                while (cycle < resume) begin
                    @(posedge clk);
                end
            end else if (i == 3) begin
                // This reset lands in the second pass, with PASS_COUNT and
                // ENERGY already set, so that their clear is seen.
                resume = cycle + 2 * CYCLES_PER_PASS_BOUND;
                do begin
                    read_register(REG_PASS_COUNT, count);
                    if (cycle > resume) begin
                        stop("PASS_COUNT never reached 1 before the mid-pass reset");
                    end
                end while (count == 0);
            end else begin
                // The last one lands halfway through the first gradient
                // phase. At two MACs the extra cycles put it on the
                // last-but-one cycle of a sweep, so the reset leaves the sweep
                // position at the last symbol.
                read_capabilities();
                resume = cycle + filter_phase_cycles() + gradient_phase_cycles() / 2 + SWEEP_AIM_CYCLES;
                while (cycle < resume) begin
                    @(posedge clk);
                end
            end
            pulse_reset(i % 2 == 0, i < 2 ? i % 2 == 0 : i % 2 != 0);
            first_access_after_reset(i);
        end

        // The next filter phase then starts a few cycles after the end of a
        // sweep that had kept running through the reset, so that a sweep the
        // reset failed to stop spills into it.
        repeat (SWEEP_SPILL_CYCLES) @(posedge clk);
        run_case("passlimit_a");

        // The last reset starts at the partitions in the 11 cycles between
        // lane 0's last symbol of a filter phase and that symbol's error word,
        // and lasts 256 cycles there. A lane whose symbol and error counts ran
        // on through the reset would find both on the last symbol afterwards
        // and send its statistics words with no phase running. The
        // partitions' reset starts two clk edges after rst_n falls and ends
        // six edges after it rises, when both move just after an axi_clk
        // edge. At two MACs the aim puts the start in the middle of the
        // window.
        begin_load_only("passlimit_a");
        wait_beats(BEATS);
        resume = last_beat_cycle + filter_phase_cycles() + LAST_SYMBOL_AIM_CYCLES;
        while (cycle < resume) begin
            @(posedge clk);
        end
        assert_reset(1'b1);
        release_reset(PARTITION_RESET_CYCLES - 4);
        first_access_after_reset(0);
    endtask

    // Each transaction is caught at a different point when reset hits:
    // address taken with data withheld, response held by bready low, read
    // data held by rready low. The last stage raises a read and a write
    // during the reset and holds them until they are served.
    function automatic logic axi_output(string name);
        case (name)
            "awready": return seen_awready;
            "wready":  return seen_wready;
            "bvalid":  return seen_bvalid;
            "arready": return seen_arready;
            default:   return seen_rvalid;
        endcase
    endfunction

    task automatic wait_axi(string what);
        int waited;
        waited = 0;
        do begin
            axi_step();
            waited++;
        end while (!axi_output(what) && waited < HANDSHAKE_WAIT);
        if (waited >= HANDSHAKE_WAIT) begin
            stop({"AXI reset test: ", what, " never came"});
        end
    endtask

    // A read is held through the reset and counted in axi_clk edges from the
    // release until arready. With test_mode high the reset skips the
    // synchronizer, so the count is two edges shorter.
    task automatic release_to_arready(bit scan_test, output int edges);
        park_master();
        assert_reset(1'b1);
        test_mode = scan_test;
        s_axi_araddr = REG_STATUS;
        s_axi_arvalid = 1'b1;
        release_reset(RESET_MIN_CYCLES);
        edges = 0;
        do begin
            axi_step();
            edges++;
        end while (!seen_arready && edges < HANDSHAKE_WAIT);
        s_axi_arvalid = 1'b0;
        wait_axi("rvalid");
        s_axi_rready = 1'b1;
        axi_step();
        s_axi_rready = 1'b0;
        repeat (4) axi_step();
        test_mode = 1'b0;
        repeat (2) axi_step();
    endtask

    task automatic check_test_mode_release();
        int functional;
        int scan_test;

        release_to_arready(1'b0, functional);
        release_to_arready(1'b1, scan_test);
        $display("arready %0d axi_clk edges after the release, %0d with test_mode high", functional, scan_test);
        if (functional >= HANDSHAKE_WAIT || functional - scan_test != 2) begin
            report($sformatf("reset release to arready: %0d axi_clk edges, %0d with test_mode high, expected two fewer",
                             functional, scan_test));
        end
        check_idle_after_reset();
    endtask

    task automatic test_reset_axi();
        int waited;
        int stage;
        bit assert_even;
        bit release_even;

        for (int i = 0; i < 8; i++) begin
            stage = i % 4;
            assert_even = i < 4 ? stage % 2 == 0 : stage % 2 != 0;
            release_even = stage < 2 ? assert_even : !assert_even;
            axi_step();
            case (stage)
                0: begin
                    s_axi_awaddr = REG_IRQ_EN;
                    s_axi_awvalid = 1'b1;
                    s_axi_wdata = 32'h1;
                    s_axi_bready = 1'b1;
                    wait_axi("awready");
                    s_axi_awvalid = 1'b0;
                end
                1: begin
                    s_axi_awaddr = REG_PASS_LIMIT;
                    s_axi_awvalid = 1'b1;
                    s_axi_wdata = 32'd9;
                    s_axi_wvalid = 1'b1;
                    waited = 0;
                    do begin
                        axi_step();
                        waited++;
                        if (s_axi_awvalid && seen_awready) begin
                            s_axi_awvalid = 1'b0;
                        end
                        if (s_axi_wvalid && seen_wready) begin
                            s_axi_wvalid = 1'b0;
                        end
                    end while ((s_axi_awvalid || s_axi_wvalid) && waited < HANDSHAKE_WAIT);
                    wait_axi("bvalid");
                end
                2: begin
                    s_axi_araddr = REG_CAP;
                    s_axi_arvalid = 1'b1;
                    wait_axi("arready");
                    s_axi_arvalid = 1'b0;
                    wait_axi("rvalid");
                end
                default: begin
                end
            endcase

            assert_reset(assert_even);
            s_axi_bready = 1'b1;
            s_axi_rready = 1'b1;
            if (stage == 3) begin
                s_axi_araddr = REG_STATUS;
                s_axi_arvalid = 1'b1;
                s_axi_awaddr = REG_MU_BASE;
                s_axi_awvalid = 1'b1;
                s_axi_wdata = 32'd3;
                s_axi_wvalid = 1'b1;
            end
            release_reset(assert_even == release_even ? RESET_MIN_CYCLES : RESET_MIN_CYCLES + 1);

            if (stage == 3) begin
                waited = 0;
                while ((s_axi_arvalid || s_axi_awvalid || s_axi_wvalid || r_count == 0 || b_count == 0)
                       && waited < HANDSHAKE_WAIT) begin
                    axi_step();
                    waited++;
                    if (s_axi_arvalid && seen_arready) begin
                        s_axi_arvalid = 1'b0;
                    end
                    if (s_axi_awvalid && seen_awready) begin
                        s_axi_awvalid = 1'b0;
                    end
                    if (s_axi_wvalid && seen_wready) begin
                        s_axi_wvalid = 1'b0;
                    end
                    if (seen_rvalid && s_axi_rready && (seen_rdata !== 32'h0 || seen_rresp !== OKAY)) begin
                        report($sformatf("STATUS read held through reset: 0x%08h response %0d, expected 0 with OKAY",
                                         seen_rdata, seen_rresp));
                    end
                    if (seen_bvalid && s_axi_bready && seen_bresp !== OKAY) begin
                        report($sformatf("MU_BASE write held through reset: response %0d", seen_bresp));
                    end
                end
                if (waited >= HANDSHAKE_WAIT) begin
                    report("read and write held through reset were not served after it");
                end
                park_master();
                read_expect(REG_MU_BASE, 32'd3, 32'hFFFF_FFFF, OKAY, "MU_BASE written through reset");
                write_register(REG_MU_BASE, 32'd8);
                check_idle_after_reset();
            end else begin
                first_access_after_reset(i);
                read_expect(REG_PASS_LIMIT, 32'd64, 32'hFFFF_FFFF, OKAY, "PASS_LIMIT after reset");
                read_expect(REG_IRQ_EN, 32'd0, 32'hFFFF_FFFF, OKAY, "IRQ_EN after reset");
            end
        end
        check_test_mode_release();
        run_case("passlimit_a");
    endtask

    task automatic test_readback();
        run_case("passlimit_a");
        if (expected[EXP_TAPS_WRITTEN] == 0) begin
            stop("case passlimit_a writes no taps, so it cannot test the read-back");
        end

        // Corrupt last word, then first
        for (int i = 0; i < 2; i++) begin
            prepare_case("passlimit_a", 1'b1);
            start_acquisition();
            corrupt_address = i == 0 ? int'(equalizer_address(TAP_WORDS - 1)) : int'(equalizer_address(0));
            corrupt_mask = i == 0 ? 28'h800_0000 : 28'h000_0001;
            wait_done(0);
            check_result(STATUS_READBACK, 1'b0);
            corrupt_address = -1;
            if (errors > 0) begin
                finish_run();
            end
        end
        run_case("passlimit_a", 0);
    endtask

    task automatic test_blocks();
        run_case("fullscale");
        run_case("allzero");
        run_case("lowpower");
        run_case("overstep");
    endtask

    task automatic test_singular();
        run_case("singular0");
        run_case("singularlag");
        run_case("singlepol");
        run_case("restore");
    endtask

    task automatic test_warmstart();
        logic [31:0] status;

        // Tap writes outside the warm-start set
        write_register(REG_TAP_ADDR, 32'h3F);
        write_register(REG_TAP_DATA, 32'h0FED_CBA9);
        read_expect(REG_TAP_DATA, 32'h0FED_CBA9, 32'hFFFF_FFFF, OKAY, "TAP_DATA word 63 read back");
        write_register(REG_TAP_ADDR, 32'hC5);
        write_register(REG_TAP_DATA, 32'hFFFF_FFFF);
        read_expect(REG_TAP_DATA, 32'h0FFF_FFFF, 32'hFFFF_FFFF, OKAY, "TAP_DATA bank 3 word 5 read back");
        read_expect(REG_STATUS, 32'h0, 32'hFFFF_FFFF, OKAY, "STATUS after tap writes outside the warm-start set");

        // Default warm start
        run_case("passlimit_a");
        if (expected[EXP_WARM_GIVEN] != 0) begin
            stop("case passlimit_a is not a default warm-start case");
        end
        check_warm_set_readback(1'b0);

        // Warm start written by software
        load_case("warmstart");
        if (expected[EXP_WARM_GIVEN] == 0) begin
            stop("case warmstart gives no warm-start set");
        end
        write_warm_start();
        read_register(REG_STATUS, status);
        if (status[7] !== 1'b1) begin
            report($sformatf("STATUS 0x%08h after warm-start writes: warm flag clear", status));
        end
        check_warm_set_readback(1'b1);
        run_case("warmstart");
        check_warm_set_readback(1'b1);

        reset_engine();
        check_idle_after_reset();
    endtask

    // The quarter-amplitude case has the exponent, centre and step of
    // lowpower, so the bench leaves it out. One pass at every exponent that
    // no other case reaches checks each entry of the centre and radius table.
    task automatic test_amplitude();
        int exponents [11];

        run_case("amplitude_half");
        exponents = '{1, 2, 3, 4, 5, 7, 9, 11, 13, 14, 15};
        foreach (exponents[i]) begin
            run_case($sformatf("power%0d", exponents[i]));
        end
    endtask

    // Each lock runs twice, with the coefficient a few parts in a million
    // above and below one half. An error in the deciding lag's sum, or in Px
    // or Py, then changes the outcome of one of the two.
    task automatic test_edges();
        string lags [3];

        run_case("passlimit_zero");
        lags = '{"edge6", "edge4", "edge0"};
        foreach (lags[i]) begin
            run_case({lags[i], "_above"});
            run_case({lags[i], "_below"});
        end

        // Sparse blocks one unit above the threshold and exactly on it
        run_case("tie_above");
        run_case("tie_exact");

        // Restart with saturated negation
        run_case("restart_saturated");

        // Sixteen restarts at RESTART_LIMIT 15
        run_case("restart_count_16");
    endtask

    initial begin
        int seed;

        void'($value$plusargs("test=%s", test_name));
        if ($value$plusargs("seed=%d", seed)) begin
            random_state = 32'(seed) ^ 32'h9E37_79B9;
        end
        clear_bench_state();

        rst_n = 1'b0;
        repeat (2 * RESET_MIN_CYCLES) @(posedge clk);
        wait_clk_edge(1'b1);
        #(period_ns * 0.1);
        rst_n = 1'b1;
        repeat (2) @(posedge axi_clk);

        case (test_name)
            "workload":   test_workload();
            "stalls":     test_stalls();
            "axi":        test_axi();
            "reset_load": test_reset_load();
            "reset_pass": test_reset_pass();
            "reset_axi":  test_reset_axi();
            "readback":   test_readback();
            "blocks":     test_blocks();
            "singular":   test_singular();
            "warmstart":  test_warmstart();
            "amplitude":  test_amplitude();
            "edges":      test_edges();
            default:      stop({"unknown test ", test_name});
        endcase
        finish_run();
    end

endmodule
