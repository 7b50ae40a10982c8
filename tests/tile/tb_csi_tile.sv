// Tile testbench

`timescale 1ns / 1ps

module tb_csi_tile;

    parameter int CMUL_COUNT = 2;

    localparam int MAX_REPORTS = 4;
    localparam int MAX_WORDS   = MAX_REPORTS * 530;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #0.5 clk = ~clk;

    // Tile under test
    logic [2:0]  tile = 3'd3;
    logic        chain_in_valid;
    logic [79:0] chain_in_data;
    logic        chain_out_valid;
    logic [79:0] chain_out_data;
    logic [6:0]  mem_raddr;
    logic        mem_ren;
    logic [63:0] mem_rdata;
    logic [6:0]  mem_waddr;
    logic        mem_wen;
    logic [63:0] mem_wdata;
    logic        ld_valid;
    logic [2:0]  ld_tile;
    logic        ld_slot;
    logic [5:0]  ld_word;
    logic [63:0] ld_data;
    logic        sts_ld_hold;
    logic [1:0]  sts_slot_free;
    logic        cmd_valid;
    logic [1:0]  cmd_op;
    logic [31:0] cmd_data;
    logic [15:0] cfg_skip_fraction;
    logic [3:0]  scan_out;

    csi_tile #(
        .CMUL_COUNT (CMUL_COUNT)
    ) dut (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_en           (1'b0),
        .scan_in           (4'd0),
        .scan_out          (scan_out),
        .tile_id           (tile),
        .chain_in_valid    (chain_in_valid),
        .chain_in_data     (chain_in_data),
        .chain_out_valid   (chain_out_valid),
        .chain_out_data    (chain_out_data),
        .mem_raddr         (mem_raddr),
        .mem_ren           (mem_ren),
        .mem_rdata         (mem_rdata),
        .mem_waddr         (mem_waddr),
        .mem_wen           (mem_wen),
        .mem_wdata         (mem_wdata),
        .ld_valid          (ld_valid),
        .ld_tile           (ld_tile),
        .ld_slot           (ld_slot),
        .ld_word           (ld_word),
        .ld_data           (ld_data),
        .sts_ld_hold       (sts_ld_hold),
        .sts_slot_free     (sts_slot_free),
        .cmd_valid         (cmd_valid),
        .cmd_op            (cmd_op),
        .cmd_data          (cmd_data),
        .cfg_skip_fraction (cfg_skip_fraction)
    );

    // Two-port SRAM with synchronous read and the top's read register behind it
    logic [63:0] sram [0:127];
    logic [63:0] sram_read;

    always @(posedge clk) begin
        if (mem_wen)
            sram[mem_waddr] <= mem_wdata;
        if (mem_ren)
            sram_read <= sram[mem_raddr];
        mem_rdata <= sram_read;
    end

    // Case files
    int          tile_number;
    string       case_dir;
    int          reports;
    int          seed;
    int          chain_load;
    int          wideband_delay;
    int          early_coeff;
    int          reopen;
    int          stall_limit;
    int          full_at;
    logic        window_shut = 1'b0;
    logic        chain_stop = 1'b0;
    logic [70:0] beat_table  [0:MAX_REPORTS*128-1];
    logic [47:0] param_table [0:MAX_REPORTS-1];
    logic [79:0] word_table  [0:MAX_WORDS-1];
    int          word_count;

    int cycle = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // Chain monitor: words from the west must pass in order, the tile's own words must match the model
    int          own_seen = 0;
    int          foreign_sent = 0;
    int          foreign_seen = 0;
    int          errors = 0;
    int          coef_seen [0:MAX_REPORTS-1];
    int          eos_seen [0:MAX_REPORTS-1];
    int          report_of_word;

    always @(posedge clk) begin
        if (rst_n && chain_out_valid) begin
            if (chain_out_data[79:78] == 2'd0) begin
                if (chain_out_data[63:0] != 64'(foreign_seen)) begin
                    errors <= errors + 1;
                    $display("FAIL cycle %0d: passing word %0d came out as %0d", cycle, foreign_seen, chain_out_data[63:0]);
                end
                foreign_seen <= foreign_seen + 1;
            end else begin
                if (own_seen >= word_count || chain_out_data !== word_table[own_seen]) begin
                    errors <= errors + 1;
                    if (errors < 10)
                        $display("FAIL cycle %0d: word %0d is %020x, model %020x", cycle, own_seen, chain_out_data, word_table[own_seen]);
                end
                if (window_shut) begin
                    errors <= errors + 1;
                    if (errors < 10)
                        $display("FAIL cycle %0d: word %0d while the window is closed", cycle, own_seen);
                end
                own_seen <= own_seen + 1;
                report_of_word = own_seen / 530;
                if (chain_out_data[79:78] == 2'd2)
                    eos_seen[report_of_word] <= eos_seen[report_of_word] + 1;
                if (chain_out_data[79:78] == 2'd3)
                    coef_seen[report_of_word] <= coef_seen[report_of_word] + 1;
            end
        end
    end

    // Fail a run in which no tile word comes for stall_limit cycles while words are due
    logic words_due = 1'b0;
    int   own_before = 0;
    int   stall_cycles = 0;

    always @(posedge clk) begin
        own_before <= own_seen;
        if (!words_due || own_seen != own_before)
            stall_cycles <= 0;
        else
            stall_cycles <= stall_cycles + 1;
        if (stall_cycles == stall_limit) begin
            $display("FAIL tile bench CMUL_COUNT %0d: no tile word for %0d cycles at cycle %0d, %0d of %0d words", CMUL_COUNT, stall_limit,
                     cycle, own_seen, word_count);
            $finish;
        end
    end

    // Words arriving from the west at a random load
    always @(posedge clk) begin
        if (!rst_n) begin
            chain_in_valid <= 1'b0;
        end else begin
            chain_in_valid <= !chain_stop && ($urandom_range(99) < chain_load);
            if (chain_in_valid)
                foreign_sent <= foreign_sent + 1;
        end
    end

    assign chain_in_data = {16'h0000, 64'(foreign_sent)};

    // Subband cycles from FULL to EOS queued, and the cycles the tile spent on the slot
    int full_cycle [0:1];
    int busy_cycles [0:1];
    int subband_worst = 0;

    always @(posedge clk) begin
        for (int k = 0; k < 2; k++) begin
            if (dut.u_ctrl.beat_last_written && dut.u_ctrl.beat_last_slot == 1'(k)) begin
                full_cycle[k]  <= cycle;
                busy_cycles[k] <= 0;
            end else if (dut.u_ctrl.slot_state[k] == 3'd3 || dut.u_ctrl.slot_state[k] == 3'd5) begin
                busy_cycles[k] <= busy_cycles[k] + 1;
            end
        end
        if (dut.u_beam.push_valid && dut.u_beam.push_word[79:78] == 2'd2) begin
            if (busy_cycles[dut.u_beam.push_word[75]] + 1 > subband_worst)
                subband_worst = busy_cycles[dut.u_beam.push_word[75]] + 1;
            $display("subband %0d: %0d cycles from FULL to EOS queued, %0d of them processing", dut.u_beam.push_word[75:72],
                     cycle - full_cycle[dut.u_beam.push_word[75]], busy_cycles[dut.u_beam.push_word[75]] + 1);
        end
    end

    // Optional trace of every pair for debugging against the model
    int debug = 0;

    always @(posedge clk) begin
        if (debug != 0 && dut.u_corr.pair_start)
            $display("pair x %0d y %0d ni %0d nj %0d zero %0d sh %0d", dut.u_corr.pair_x, dut.u_corr.pair_y, dut.u_corr.pair_norm_i, dut.u_corr.pair_norm_j, dut.u_corr.zero_norm, dut.u_corr.shift_amount);
        if (debug != 0 && dut.u_ctrl.result_ack)
            $display("result skip %0d cs %0d s %0d %0d", dut.result_skip, dut.result_cs, dut.result_s_re, dut.result_s_im);
        if (debug > 1 && dut.write_valid)
            $display("cycle %0d write %0d %016x", cycle, dut.write_address, dut.write_data);
        if (debug > 1 && dut.read_accept)
            $display("cycle %0d read %0d wb %0d", cycle, dut.read_address, dut.read_writeback);
        if (debug > 2)
            $display("cycle %0d ops %0d %0d products %0d %0d", cycle, dut.issue_op[0], dut.issue_op[CMUL_COUNT-1], dut.product_op[0], dut.product_op[CMUL_COUNT-1]);
        if (debug != 0 && dut.u_corr.norm_valid)
            $display("norm row %0d value %0d", dut.u_corr.norm_row, dut.u_corr.norm_value);
    end

    // Slot state changes
    logic [1:0][2:0] last_state = '0;

    always @(posedge clk) begin
        last_state <= dut.u_ctrl.slot_state;
        for (int k = 0; k < 2; k++) begin
            if (debug != 0 && dut.u_ctrl.slot_state[k] != last_state[k])
                $display("cycle %0d: slot %0d state %0d", cycle, k, dut.u_ctrl.slot_state[k]);
        end
    end

    // Loader beats for one slot
    task automatic load_slot(input int report, input int slot);
        int b;
        b = 0;
        while (!sts_slot_free[slot])
            @(posedge clk);
        while (b < 64) begin
            @(negedge clk);
            ld_valid = 1'b0;
            if ($urandom_range(9) == 0) begin
                ld_valid = 1'b1;
                ld_tile  = tile + 3'd1;
                ld_data  = 64'hDEAD_BEEF_DEAD_BEEF;
            end else if (!sts_ld_hold && $urandom_range(3) != 0) begin
                ld_valid = 1'b1;
                ld_tile  = tile;
                ld_slot  = beat_table[report * 128 + slot * 64 + b][70];
                ld_word  = beat_table[report * 128 + slot * 64 + b][69:64];
                ld_data  = beat_table[report * 128 + slot * 64 + b][63:0];
                b++;
            end
        end
        @(negedge clk);
        ld_valid = 1'b0;
    endtask

    task automatic command(input logic [1:0] op, input logic [31:0] data);
        @(negedge clk);
        cmd_valid = 1'b1;
        cmd_op    = op;
        cmd_data  = data;
        @(negedge clk);
        cmd_valid = 1'b0;
        cmd_op    = 2'd0;
    endtask

    initial begin
        if (!$value$plusargs("case=%s", case_dir))
            case_dir = ".";
        if (!$value$plusargs("reports=%d", reports))
            reports = 1;
        if ($value$plusargs("tile=%d", tile_number))
            tile = 3'(tile_number);
        if (!$value$plusargs("wideband_delay=%d", wideband_delay))
            wideband_delay = -1;
        if (!$value$plusargs("early_coeff=%d", early_coeff))
            early_coeff = -1;
        if (!$value$plusargs("reopen=%d", reopen))
            reopen = 3000;
        if (!$value$plusargs("stall_limit=%d", stall_limit))
            stall_limit = 60000;
        if (!$value$plusargs("chain_load=%d", chain_load))
            chain_load = 30;
        void'($value$plusargs("debug=%d", debug));
        if ($value$plusargs("seed=%d", seed))
            void'($urandom(seed));
        word_count = reports * 530;
        $readmemh({case_dir, "/beats.hex"}, beat_table);
        $readmemh({case_dir, "/params.hex"}, param_table);
        $readmemh({case_dir, "/words.hex"}, word_table);
        for (int r = 0; r < MAX_REPORTS; r++) begin
            coef_seen[r] = 0;
            eos_seen[r]  = 0;
        end
        ld_valid          = 1'b0;
        ld_tile           = '0;
        ld_slot           = 1'b0;
        ld_word           = '0;
        ld_data           = '0;
        cmd_valid         = 1'b0;
        cmd_op            = '0;
        cmd_data          = '0;
        cfg_skip_fraction = '0;
        $display("tile bench: CMUL_COUNT %0d, tile %0d, %0d reports from %s", CMUL_COUNT, tile, reports, case_dir);

        repeat (20) @(posedge clk);
        rst_n = 1'b1;
        repeat (5) @(posedge clk);

        for (int r = 0; r < reports; r++) begin
            cfg_skip_fraction = param_table[r][47:32];
            $display("report %0d: skip fraction 0x%04x, loading at cycle %0d", r, cfg_skip_fraction, cycle);
            if (early_coeff < 0) begin
                fork
                    begin
                        load_slot(r, 0);
                        load_slot(r, 1);
                    end
                    begin
                        repeat ((wideband_delay < 0) ? $urandom_range(3000) : wideband_delay) @(posedge clk);
                        command(2'd1, 32'd0);
                        $display("report %0d: wideband free at cycle %0d", r, cycle);
                    end
                join
            end else begin
                // Open the window, drop a COEFF in slot 0's sweeps, then open the window again at
                // reopen cycles after slot 0 is FULL, or with a negative reopen 1000 cycles after
                // slot 0 is normalized
                command(2'd1, 32'd0);
                $display("report %0d: wideband free at cycle %0d", r, cycle);
                fork
                    begin
                        load_slot(r, 0);
                        load_slot(r, 1);
                    end
                    begin
                        while (!(dut.u_ctrl.beat_last_written && !dut.u_ctrl.beat_last_slot))
                            @(posedge clk);
                        full_at = cycle;
                        repeat (early_coeff - 1) @(posedge clk);
                        command(2'd2, param_table[r][31:0] ^ 32'h0101_0101);
                        window_shut = 1'b1;
                        $display("report %0d: COEFF with no slot PROJECTED at cycle %0d, %0d cycles after slot 0 FULL", r, cycle, cycle - full_at);
                        if (dut.u_ctrl.slot_state[0] != 3'd3 || dut.u_ctrl.slot_state[1] == 3'd6) begin
                            errors++;
                            $display("FAIL cycle %0d: slot 0 is not in its sweeps or slot 1 is PROJECTED at the COEFF", cycle);
                        end
                        if (reopen >= 0) begin
                            repeat (reopen - (cycle - full_at) - 1) @(posedge clk);
                        end else begin
                            while (dut.u_ctrl.slot_state[0] != 3'd4)
                                @(posedge clk);
                            repeat (1000) @(posedge clk);
                        end
                        window_shut = 1'b0;
                        command(2'd1, 32'd0);
                        $display("report %0d: wideband free again at cycle %0d, %0d cycles after slot 0 FULL", r, cycle, cycle - full_at);
                        if (dut.u_ctrl.slot_state[0] != ((reopen >= 0) ? 3'd3 : 3'd4)) begin
                            errors++;
                            $display("FAIL cycle %0d: slot 0 in state %0d at the second wideband free", cycle, dut.u_ctrl.slot_state[0]);
                        end
                    end
                join
            end
            words_due = 1'b1;
            while (eos_seen[r] < 2)
                @(posedge clk);
            repeat ($urandom_range(200)) @(posedge clk);
            command(2'd2, param_table[r][31:0]);
            $display("report %0d: coefficients requested at cycle %0d", r, cycle);
            while (coef_seen[r] < 16)
                @(posedge clk);
            words_due = 1'b0;
            $display("report %0d: done at cycle %0d, %0d words checked", r, cycle, own_seen);
        end

        chain_stop = 1'b1;
        repeat (50) @(posedge clk);
        if (foreign_seen != foreign_sent)
            errors++;
        if (errors == 0 && own_seen == word_count)
            $display("PASS tile bench CMUL_COUNT %0d: %0d tile words and %0d passing words checked, longest subband %0d cycles of processing", CMUL_COUNT, own_seen, foreign_seen, subband_worst);
        else
            $display("FAIL tile bench CMUL_COUNT %0d: %0d errors, %0d of %0d words", CMUL_COUNT, errors, own_seen, word_count);
        $finish;
    end

    // Give up well past the worst-case schedule
    initial begin
        #(4000000);
        $display("FAIL tile bench: timeout with %0d of %0d words", own_seen, word_count);
        $finish;
    end

endmodule
