// Tile control

module csi_tile_ctrl
    import csi_tile_pkg::*;
#(
    parameter int CMUL_COUNT = 2
) (
    input  logic                          clk,
    input  logic                          reset_n,

    input  logic                          cmd_valid,
    input  logic [1:0]                    cmd_op,
    input  logic [31:0]                   cmd_data,

    input  logic                          beat_accept,
    input  logic                          beat_accept_slot,
    input  logic                          beat_last_written,
    input  logic                          beat_last_slot,
    output logic [1:0]                    sts_slot_free,

    input  logic                          pass_idle,
    output logic                          pass_start,
    output logic [1:0]                    pass_kind,
    output logic                          pass_slot,
    output logic [1:0]                    pass_row_x,
    output logic [1:0]                    pass_row_y,
    output logic                          pass_pol,
    output logic [47:0]                   pass_coef,
    output logic [CMUL_COUNT-1:0][7:0]    pass_beam,
    output logic [CMUL_COUNT-1:0]         pass_beam_valid,
    output logic                          pass_layer,
    output logic                          pass_coefficient,
    output logic                          pass_last_group,
    output logic [1:0]                    pass_index_base,
    output logic                          pass_norm,

    input  logic                          result_valid,
    input  logic                          result_skip,
    input  logic [15:0]                   result_cs,
    input  logic [15:0]                   result_s_re,
    input  logic [15:0]                   result_s_im,
    output logic                          result_ack,

    output logic                          norm_clear,
    input  logic [1:0]                    rank_first,
    input  logic [1:0]                    rank_second,
    input  logic [1:0]                    layer_ready,
    input  logic [1:0]                    layer_zero,
    input  logic [1:0][15:0]              layer_scale,

    input  logic                          chain_pop,
    input  logic                          push_valid,
    input  logic [79:0]                   push_word
);

    // Slot states
    localparam logic [2:0] EMPTY      = 3'd0;
    localparam logic [2:0] LOADING    = 3'd1;
    localparam logic [2:0] FULL       = 3'd2;
    localparam logic [2:0] BUSY       = 3'd3;
    localparam logic [2:0] NORMALIZED = 3'd4;
    localparam logic [2:0] PROJECTING = 3'd5;
    localparam logic [2:0] PROJECTED  = 3'd6;

    // Task steps
    localparam logic [3:0] T_IDLE     = 4'd0;
    localparam logic [3:0] T_CORR_P   = 4'd1;
    localparam logic [3:0] T_CORR_Q   = 4'd2;
    localparam logic [3:0] T_WAIT_P   = 4'd3;
    localparam logic [3:0] T_WAIT_Q   = 4'd4;
    localparam logic [3:0] T_NORM_A   = 4'd5;
    localparam logic [3:0] T_NORM_B   = 4'd6;
    localparam logic [3:0] T_SCALE_0  = 4'd7;
    localparam logic [3:0] T_SCALE_1  = 4'd8;
    localparam logic [3:0] T_PROJ     = 4'd9;
    localparam logic [3:0] T_PROJ_END = 4'd10;
    localparam logic [3:0] T_COEF     = 4'd11;
    localparam logic [3:0] T_COEF_END = 4'd12;

    localparam int BEAM_GROUPS  = (256 + CMUL_COUNT - 1) / CMUL_COUNT;
    localparam int COEF_GROUPS  = (4 + CMUL_COUNT - 1) / CMUL_COUNT;

    logic [1:0][2:0] slot_state;
    logic [1:0][1:0] slot_first;
    logic [1:0][1:0] slot_second;
    logic            window_open;
    logic            coeff_pending;
    logic [3:0][7:0] coeff_beam;

    logic [3:0] step;
    logic       slot;
    logic [2:0] sweep;
    logic [1:0] round;
    logic       rotated;
    logic [7:0] group;
    logic [8:0] beam_base;
    logic [1:0] pass_index;
    logic       coef_layer;
    logic       coef_pol;
    logic [1:0] coef_group;
    logic [2:0] credits;

    // Pairs of the current round
    logic [1:0] p_row_y;
    logic [1:0] q_row_x;
    logic [1:0] q_row_y;

    assign p_row_y = round + 2'd1;
    assign q_row_x = (round == 2'd0) ? 2'd2 : 2'd1;
    assign q_row_y = (round == 2'd2) ? 2'd2 : 2'd3;

    logic pass_free;

    assign pass_free = pass_idle && !pass_start;

    // Chain entries needed by the next projection or coefficient pass
    logic       last_group;
    logic [2:0] group_beams;
    logic [2:0] beam_need;
    logic [2:0] coef_base;
    logic [2:0] coef_count;
    logic [3:0] coef_first;
    logic [2:0] coef_need;

    assign last_group  = group == 8'(BEAM_GROUPS - 1);
    assign group_beams = (beam_base + 9'(CMUL_COUNT) > 9'd256) ? 3'(9'd256 - beam_base) : 3'(CMUL_COUNT);
    assign beam_need   = group_beams + {2'd0, last_group};
    assign coef_base   = 3'(coef_group * CMUL_COUNT);
    assign coef_count  = (coef_base + 3'(CMUL_COUNT) > 3'd4) ? 3'd4 - coef_base : 3'(CMUL_COUNT);
    assign coef_first  = {coef_pol, 2'b00} + {1'b0, coef_base};
    assign coef_need   = 3'(((coef_first + {1'b0, coef_count}) >> 1) - (coef_first >> 1));

    logic       reserve;
    logic [2:0] reserve_count;

    // Words the beam unit queues
    logic push_eos;
    logic push_last_coef;

    assign push_eos       = push_valid && push_word[79:78] == KIND_EOS;
    assign push_last_coef = push_valid && push_word[79:78] == KIND_COEF && push_word[71:69] == 3'b111;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            slot_state       <= '0;
            slot_first       <= '0;
            slot_second      <= '0;
            sts_slot_free    <= 2'b11;
            window_open      <= 1'b0;
            coeff_pending    <= 1'b0;
            coeff_beam       <= '0;
            step             <= T_IDLE;
            slot             <= 1'b0;
            sweep            <= '0;
            round            <= '0;
            rotated          <= 1'b0;
            group            <= '0;
            beam_base        <= '0;
            pass_index       <= '0;
            coef_layer       <= 1'b0;
            coef_pol         <= 1'b0;
            coef_group       <= '0;
            credits          <= 3'd4;
            pass_start       <= 1'b0;
            pass_kind        <= PASS_CORR;
            pass_slot        <= 1'b0;
            pass_row_x       <= '0;
            pass_row_y       <= '0;
            pass_pol         <= 1'b0;
            pass_coef        <= '0;
            pass_beam        <= '0;
            pass_beam_valid  <= '0;
            pass_layer       <= 1'b0;
            pass_coefficient <= 1'b0;
            pass_last_group  <= 1'b0;
            pass_index_base  <= '0;
            pass_norm        <= 1'b0;
            result_ack       <= 1'b0;
            norm_clear       <= 1'b0;
        end else begin
            pass_start <= 1'b0;
            result_ack <= 1'b0;
            norm_clear <= 1'b0;

            // Loading
            if (beat_accept && slot_state[beat_accept_slot] == EMPTY)
                slot_state[beat_accept_slot] <= LOADING;
            if (beat_last_written)
                slot_state[beat_last_slot] <= FULL;

            // Chain credits
            credits <= credits + {2'd0, chain_pop} - (reserve ? reserve_count : 3'd0);

            // Set the coefficient of the next pass ahead of its start, which keeps the pass
            // sequencer's free signal off its enable. The sequencer copies it at the start.
            if ((step == T_WAIT_P || step == T_WAIT_Q) && result_valid && !result_ack)
                pass_coef <= {result_s_im, result_s_re, result_cs};
            if (step == T_SCALE_0)
                pass_coef <= {32'd0, layer_scale[0]};
            if (step == T_SCALE_1)
                pass_coef <= {32'd0, layer_scale[1]};

            case (step)
                T_IDLE: begin
                    if (coeff_pending && (slot_state[0] == PROJECTED || slot_state[1] == PROJECTED)) begin
                        slot       <= slot_state[0] != PROJECTED;
                        coef_layer <= 1'b0;
                        coef_pol   <= 1'b0;
                        coef_group <= '0;
                        step       <= T_COEF;
                    end else if (coeff_pending) begin
                        coeff_pending <= 1'b0;
                        window_open   <= 1'b0;
                    end else if (window_open && (slot_state[0] == NORMALIZED || slot_state[1] == NORMALIZED)) begin
                        slot                <= slot_state[0] != NORMALIZED;
                        slot_state[slot_state[0] != NORMALIZED] <= PROJECTING;
                        group               <= '0;
                        beam_base           <= '0;
                        pass_index          <= '0;
                        step                <= T_PROJ;
                    end else if (slot_state[0] == FULL || slot_state[1] == FULL) begin
                        slot                <= slot_state[0] != FULL;
                        slot_state[slot_state[0] != FULL] <= BUSY;
                        sweep               <= '0;
                        round               <= '0;
                        rotated             <= 1'b0;
                        step                <= T_CORR_P;
                    end
                end

                T_CORR_P: begin
                    if (pass_free) begin
                        pass_start <= 1'b1;
                        pass_kind  <= PASS_CORR;
                        pass_slot  <= slot;
                        pass_row_x <= 2'd0;
                        pass_row_y <= p_row_y;
                        pass_norm  <= 1'b0;
                        step       <= T_CORR_Q;
                    end
                end

                T_CORR_Q: begin
                    if (pass_free) begin
                        pass_start <= 1'b1;
                        pass_kind  <= PASS_CORR;
                        pass_row_x <= q_row_x;
                        pass_row_y <= q_row_y;
                        step       <= T_WAIT_P;
                    end
                end

                T_WAIT_P: begin
                    if (result_valid && pass_free && !result_ack) begin
                        result_ack <= 1'b1;
                        if (!result_skip) begin
                            pass_start <= 1'b1;
                            pass_kind  <= PASS_ROT;
                            pass_row_x <= 2'd0;
                            pass_row_y <= p_row_y;
                            rotated    <= 1'b1;
                        end
                        step <= T_WAIT_Q;
                    end
                end

                T_WAIT_Q: begin
                    if (result_valid && pass_free && !result_ack) begin
                        result_ack <= 1'b1;
                        if (!result_skip) begin
                            pass_start <= 1'b1;
                            pass_kind  <= PASS_ROT;
                            pass_row_x <= q_row_x;
                            pass_row_y <= q_row_y;
                            rotated    <= 1'b1;
                        end
                        if (round != 2'd2) begin
                            round <= round + 2'd1;
                            step  <= T_CORR_P;
                        end else if ((rotated || !result_skip) && sweep != 3'd5) begin
                            sweep   <= sweep + 3'd1;
                            round   <= '0;
                            rotated <= 1'b0;
                            step    <= T_CORR_P;
                        end else begin
                            step <= T_NORM_A;
                        end
                    end
                end

                T_NORM_A: begin
                    if (pass_free) begin
                        norm_clear <= 1'b1;
                        pass_start <= 1'b1;
                        pass_kind  <= PASS_CORR;
                        pass_row_x <= 2'd0;
                        pass_row_y <= 2'd1;
                        pass_norm  <= 1'b1;
                        step       <= T_NORM_B;
                    end
                end

                T_NORM_B: begin
                    if (pass_free) begin
                        pass_start <= 1'b1;
                        pass_kind  <= PASS_CORR;
                        pass_row_x <= 2'd2;
                        pass_row_y <= 2'd3;
                        pass_norm  <= 1'b1;
                        step       <= T_SCALE_0;
                    end
                end

                T_SCALE_0: begin
                    if (layer_ready[0] && pass_free) begin
                        slot_first[slot]  <= rank_first;
                        slot_second[slot] <= rank_second;
                        if (!layer_zero[0]) begin
                            pass_start <= 1'b1;
                            pass_kind  <= PASS_SCALE;
                            pass_row_x <= rank_first;
                        end
                        step <= T_SCALE_1;
                    end
                end

                T_SCALE_1: begin
                    if (layer_ready[1] && pass_free) begin
                        if (!layer_zero[1]) begin
                            pass_start <= 1'b1;
                            pass_kind  <= PASS_SCALE;
                            pass_row_x <= rank_second;
                        end
                        slot_state[slot] <= NORMALIZED;
                        step             <= T_IDLE;
                    end
                end

                T_PROJ: begin
                    if (pass_free && (pass_index != 2'd3 || credits >= beam_need)) begin
                        pass_start       <= 1'b1;
                        pass_kind        <= PASS_PROJ;
                        pass_slot        <= slot;
                        pass_row_x       <= pass_index[1] ? slot_second[slot] : slot_first[slot];
                        pass_pol         <= pass_index[0];
                        pass_layer       <= pass_index[1];
                        pass_coefficient <= 1'b0;
                        pass_last_group  <= last_group;
                        pass_index_base  <= '0;
                        for (int u = 0; u < CMUL_COUNT; u++) begin
                            pass_beam[u]       <= 8'(beam_base + 9'(u));
                            pass_beam_valid[u] <= beam_base + 9'(u) < 9'd256;
                        end
                        pass_index <= pass_index + 2'd1;
                        if (pass_index == 2'd3) begin
                            group     <= group + 8'd1;
                            beam_base <= beam_base + 9'(CMUL_COUNT);
                            if (last_group)
                                step <= T_PROJ_END;
                        end
                    end
                end

                T_PROJ_END: begin
                    if (push_eos) begin
                        slot_state[slot] <= PROJECTED;
                        step             <= T_IDLE;
                    end
                end

                T_COEF: begin
                    if (pass_free && credits >= coef_need) begin
                        pass_start       <= 1'b1;
                        pass_kind        <= PASS_PROJ;
                        pass_slot        <= slot;
                        pass_row_x       <= coef_layer ? slot_second[slot] : slot_first[slot];
                        pass_pol         <= coef_pol;
                        pass_layer       <= coef_layer;
                        pass_coefficient <= 1'b1;
                        pass_last_group  <= 1'b0;
                        pass_index_base  <= coef_base[1:0];
                        for (int u = 0; u < CMUL_COUNT; u++) begin
                            pass_beam[u]       <= coeff_beam[2'(coef_base + 3'(u))];
                            pass_beam_valid[u] <= coef_base + 3'(u) < 3'd4;
                        end
                        if (coef_group != 2'(COEF_GROUPS - 1)) begin
                            coef_group <= coef_group + 2'd1;
                        end else begin
                            coef_group <= '0;
                            coef_pol   <= !coef_pol;
                            if (coef_pol) begin
                                coef_layer <= !coef_layer;
                                if (coef_layer)
                                    step <= T_COEF_END;
                            end
                        end
                    end
                end

                T_COEF_END: begin
                    if (push_last_coef) begin
                        slot_state[slot] <= EMPTY;
                        if (!slot && slot_state[1] == PROJECTED) begin
                            slot       <= 1'b1;
                            coef_layer <= 1'b0;
                            coef_pol   <= 1'b0;
                            coef_group <= '0;
                            step       <= T_COEF;
                        end else begin
                            coeff_pending <= 1'b0;
                            window_open   <= 1'b0;
                            step          <= T_IDLE;
                        end
                    end
                end

                default: begin
                    step <= T_IDLE;
                end
            endcase

            // Commands
            if (cmd_valid && cmd_op == 2'd1)
                window_open <= 1'b1;
            // A COEFF is judged at the edge that samples it: taken while a slot is
            // PROJECTED, otherwise dropped, closing the window at once
            if (cmd_valid && cmd_op == 2'd2) begin
                if (slot_state[0] == PROJECTED || slot_state[1] == PROJECTED) begin
                    coeff_pending <= 1'b1;
                    coeff_beam    <= cmd_data;
                end else begin
                    window_open   <= 1'b0;
                end
            end

            // Status lags the slot state by one cycle, which only delays a reload
            for (int k = 0; k < 2; k++)
                sts_slot_free[k] <= slot_state[k] == EMPTY || slot_state[k] == LOADING;
        end
    end

    assign reserve       = (step == T_PROJ && pass_free && pass_index == 2'd3 && credits >= beam_need) || (step == T_COEF && pass_free && credits >= coef_need);
    assign reserve_count = (step == T_PROJ) ? beam_need : coef_need;

endmodule
