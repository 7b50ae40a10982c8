// Channel loader

module csi_loader (
    input  logic        clk,
    input  logic        rst_n_pin,
    input  logic        scan_en,
    input  logic        ch_valid,
    output logic        ch_ready,
    input  logic [63:0] ch_data,
    input  logic [7:0]  sts_ld_hold,
    input  logic [15:0] sts_slot_free,
    input  logic [15:0] skip_fraction,
    output logic        ld_valid,
    output logic [2:0]  ld_tile,
    output logic        ld_slot,
    output logic [5:0]  ld_word,
    output logic [63:0] ld_data,
    output logic [15:0] cfg_skip_fraction,
    output logic        report_start
);

    logic [9:0]  beat;
    logic [9:0]  beat_after;
    logic [7:0]  hold_q;
    logic [15:0] free_q;
    logic        accept;
    logic        ready_q;
    logic        ready_stay;
    logic        ready_advance;
    logic        payload_clk;
    logic [63:0] scaled;

    // scale one I or Q to rnd(x, 2)
    function automatic logic [15:0] quarter(input logic [15:0] value);
        logic [16:0] biased;
        biased = {value[15], value} + (value[15] ? 17'd1 : 17'd2);
        return {biased[16], biased[16:2]};
    endfunction

    // the loader's own core reset register
    // It samples the rst_n pin at the same edges as the top's core reset
    // register, so both hold the same value in every cycle; the copy sits at
    // the loader, at the far end of the band from the pin, so that the reset
    // does not cross the band inside the beat logic's cycle.
    logic rst_n;

    always_ff @(posedge clk) begin
        rst_n <= rst_n_pin;
    end

    // mask ready with the reset register itself, so that it falls in the first cycle of a core reset
    assign ch_ready = ready_q & rst_n;
    assign accept = ch_valid & ch_ready;
    assign beat_after = beat + 10'd1;

    // register tile status beside the loader
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            hold_q <= 8'hff;
            free_q <= 16'h0000;
        end else begin
            hold_q <= sts_ld_hold;
            free_q <= sts_slot_free;
        end
    end

    // decide readiness for both possible next beats
    assign ready_stay = !hold_q[beat[8:6]] && (beat[5:0] != 6'd0 || free_q[{beat[8:6], beat[9]}]);
    assign ready_advance = !hold_q[beat_after[8:6]] && (beat_after[5:0] != 6'd0 || free_q[{beat_after[8:6], beat_after[9]}]);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            beat <= 10'd0;
            ready_q <= 1'b0;
            ld_valid <= 1'b0;
            report_start <= 1'b0;
        end else begin
            ready_q <= accept ? ready_advance : ready_stay;
            ld_valid <= accept;
            report_start <= accept && beat == 10'd0;
            if (accept) begin
                beat <= beat_after;
            end
        end
    end

    // latch the configuration at the first beat of a report
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            cfg_skip_fraction <= 16'h0100;
        end else if (accept && beat == 10'd0) begin
            cfg_skip_fraction <= skip_fraction;
        end
    end

    // scale and broadcast the beat
    assign scaled = {quarter(ch_data[63:48]), quarter(ch_data[47:32]), quarter(ch_data[31:16]), quarter(ch_data[15:0])};

    csi_clock_gate u_payload_gate (
        .clk         (clk),
        .enable      (accept | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (payload_clk)
    );

    always_ff @(posedge payload_clk) begin
        ld_tile <= beat[8:6];
        ld_slot <= beat[9];
        ld_word <= beat[5:0];
        ld_data <= scaled;
    end

endmodule
