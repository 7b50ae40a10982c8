// Report output

module csi_report (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        port_rst_n,
    input  logic        scan_en,
    input  logic        commit,
    input  logic [20:0] header0,
    input  logic [20:0] header1,
    input  logic [20:0] header2,
    output logic        buffer_free,
    output logic        write_buffer,
    output logic        code_rd_req,
    output logic [5:0]  code_rd_addr,
    input  logic        code_rd_grant,
    input  logic        code_rd_valid,
    input  logic [27:0] code_rd_data,
    output logic        rpt_valid,
    input  logic        rpt_ready,
    output logic [31:0] rpt_data,
    output logic        rpt_last,
    output logic        report_sent
);

    logic [20:0] header [2][3];
    logic [1:0]  full;
    logic        read_buffer;
    logic        active;
    logic [5:0]  issue_index;
    logic [1:0]  flight;
    logic [4:0]  response_index;
    logic [32:0] fifo [4];
    logic [1:0]  fifo_write;
    logic [1:0]  fifo_read;
    logic [2:0]  fifo_count;
    logic        credit;
    logic        header_push;
    logic        fifo_push;
    logic [32:0] fifo_data;
    logic        fifo_pop;
    logic        sent;
    logic        data_clk;

    // keep the header of each buffer
    for (genvar index = 0; index < 2; index++) begin : g_header
        logic        header_clk;
        logic [20:0] words [3];

        csi_clock_gate u_header_gate (
            .clk         (clk),
            .enable      ((commit && write_buffer == 1'(index)) | ~rst_n),
            .test_enable (scan_en),
            .gated_clk   (header_clk)
        );

        always_ff @(posedge header_clk) begin
            words[0] <= header0;
            words[1] <= header1;
            words[2] <= header2;
        end

        assign header[index][0] = words[0];
        assign header[index][1] = words[1];
        assign header[index][2] = words[2];
    end

    assign buffer_free = !full[write_buffer];
    assign sent = rpt_valid && rpt_ready && rpt_last;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            full <= 2'b00;
            write_buffer <= 1'b0;
            read_buffer <= 1'b0;
            report_sent <= 1'b0;
        end else begin
            report_sent <= sent;
            for (int index = 0; index < 2; index++) begin
                if (commit && write_buffer == 1'(index)) begin
                    full[index] <= 1'b1;
                end
                if (sent && read_buffer == 1'(index)) begin
                    full[index] <= 1'b0;
                end
            end
            if (commit) begin
                write_buffer <= !write_buffer;
            end
            if (sent) begin
                read_buffer <= !read_buffer;
            end
        end
    end

    // fetch the 35 words, keeping at most four on their way to the output
    assign credit = {1'b0, fifo_count} + {2'd0, flight} < 4'd4;
    assign header_push = active && issue_index < 6'd3 && credit;
    assign code_rd_req = active && issue_index >= 6'd3 && issue_index < 6'd35 && credit;
    assign code_rd_addr = {read_buffer, 5'(issue_index - 6'd3)};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            active <= 1'b0;
            issue_index <= 6'd0;
            flight <= 2'd0;
            response_index <= 5'd0;
        end else begin
            if (!active && full[read_buffer] && !sent) begin
                active <= 1'b1;
                issue_index <= 6'd0;
                response_index <= 5'd0;
            end else if (sent) begin
                active <= 1'b0;
            end
            if (header_push || code_rd_grant) begin
                issue_index <= issue_index + 6'd1;
            end
            flight <= flight + {1'b0, code_rd_grant} - {1'b0, code_rd_valid};
            if (code_rd_valid) begin
                response_index <= response_index + 5'd1;
            end
        end
    end

    always_comb begin
        if (header_push) begin
            fifo_data = {1'b0, 11'd0, header[read_buffer][issue_index[1:0]]};
        end else begin
            fifo_data = {response_index == 5'd31, 4'd0, code_rd_data};
        end
    end

    assign fifo_push = header_push || code_rd_valid;
    assign fifo_pop = fifo_count != 3'd0 && (!rpt_valid || rpt_ready);

    for (genvar index = 0; index < 4; index++) begin : g_fifo
        logic        entry_clk;
        logic [32:0] entry;

        csi_clock_gate u_entry_gate (
            .clk         (clk),
            .enable      ((fifo_push && fifo_write == 2'(index)) | ~rst_n),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            entry <= fifo_data;
        end

        assign fifo[index] = entry;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            fifo_write <= 2'd0;
            fifo_read <= 2'd0;
            fifo_count <= 3'd0;
        end else begin
            if (fifo_push) begin
                fifo_write <= fifo_write + 2'd1;
            end
            if (fifo_pop) begin
                fifo_read <= fifo_read + 2'd1;
            end
            fifo_count <= fifo_count + {2'd0, fifo_push} - {2'd0, fifo_pop};
        end
    end

    // hold the word on the port until it is taken; valid_q also samples the
    // reset port itself, so that the port is low from the first edge that sees
    // a core reset and no word is transferred after that edge; rpt_valid comes
    // straight from the register, away from the reset tree
    logic valid_q;

    always_ff @(posedge clk) begin
        if (!rst_n || !port_rst_n) begin
            valid_q <= 1'b0;
        end else if (fifo_pop) begin
            valid_q <= 1'b1;
        end else if (rpt_ready) begin
            valid_q <= 1'b0;
        end
    end

    assign rpt_valid = valid_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            rpt_last <= 1'b0;
        end else if (fifo_pop) begin
            rpt_last <= fifo[fifo_read][32];
        end
    end

    csi_clock_gate u_data_gate (
        .clk         (clk),
        .enable      (fifo_pop | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
        rpt_data <= fifo[fifo_read][31:0];
    end

endmodule
