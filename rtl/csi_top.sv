// Precoder search engine top

module csi_top (
    input  logic        clk,
    input  logic        axi_aclk,
    input  logic        rst_n,
    input  logic        axi_aresetn,
    input  logic        scan_en,
    input  logic [5:0]  scan_in,
    output logic [5:0]  scan_out,
    input  logic        ch_valid,
    output logic        ch_ready,
    input  logic [63:0] ch_data,
    input  logic        s_axi_awvalid,
    output logic        s_axi_awready,
    input  logic [11:0] s_axi_awaddr,
    input  logic        s_axi_wvalid,
    output logic        s_axi_wready,
    input  logic [31:0] s_axi_wdata,
    input  logic [3:0]  s_axi_wstrb,
    output logic        s_axi_bvalid,
    input  logic        s_axi_bready,
    output logic [1:0]  s_axi_bresp,
    input  logic        s_axi_arvalid,
    output logic        s_axi_arready,
    input  logic [11:0] s_axi_araddr,
    output logic        s_axi_rvalid,
    input  logic        s_axi_rready,
    output logic [31:0] s_axi_rdata,
    output logic [1:0]  s_axi_rresp,
    output logic        rpt_valid,
    input  logic        rpt_ready,
    output logic [31:0] rpt_data,
    output logic        rpt_last
);

    localparam int CMUL_COUNT = csi_tile_pkg::TILE_CMUL_COUNT;

    logic        core_rst_n_q;
    logic        axi_rst_n_q;
    logic [3:0]  tile_scan [9];
    logic [7:0]  tile_chain_valid;
    logic [79:0] tile_chain_data [8];
    logic        hop_valid;
    logic [79:0] hop_data;
    logic        east_valid;
    logic [79:0] east_data;
    logic [6:0]  mem_raddr [8];
    logic [7:0]  mem_ren;
    logic [63:0] mem_rdata [8];
    logic [6:0]  mem_waddr [8];
    logic [7:0]  mem_wen;
    logic [63:0] mem_wdata [8];
    logic        ld_valid;
    logic [2:0]  ld_tile;
    logic        ld_slot;
    logic [5:0]  ld_word;
    logic [63:0] ld_data;
    logic [7:0]  sts_ld_hold;
    logic [15:0] sts_slot_free;
    logic        cmd_valid;
    logic [1:0]  cmd_op;
    logic [31:0] cmd_data;
    logic [15:0] cfg_skip_fraction;
    logic [15:0] skip_fraction;
    logic        report_start;
    logic        report_sent;
    logic        status_busy;
    logic        sent_toggle;
    logic        clear_start;
    logic        clear_done;
    logic        eos_seen;
    logic        coef_seen;
    logic        wideband_idle;
    logic        selecting;
    logic        select_start;
    logic        select_done;
    logic        select_rd_req;
    logic [7:0]  select_rd_addr;
    logic [7:0]  select_rd_tag;
    logic [3:0]  group;
    logic [31:0] beams;
    logic [10:0] combination;
    logic        quant_start;
    logic        quant_done;
    logic        quant_rd_req;
    logic        quant_rd_write;
    logic [63:0] quant_rd_wdata;
    logic [7:0]  quant_rd_addr;
    logic [7:0]  quant_rd_tag;
    logic [2:0]  strongest0;
    logic [2:0]  strongest1;
    logic [20:0] amplitudes0;
    logic [20:0] amplitudes1;
    logic        rd_req;
    logic [7:0]  rd_addr;
    logic [7:0]  rd_tag;
    logic        rd_valid;
    logic [7:0]  rd_tag_out;
    logic [63:0] rd_data;
    logic        buffer_free;
    logic        write_buffer;
    logic        commit;
    logic        code_rd_req;
    logic [5:0]  code_rd_addr;
    logic        code_rd_grant;
    logic        code_rd_valid;
    logic [27:0] code_rd_data;

    // register both resets; the loader keeps its own copy of the core reset
    // register (csi_loader)
    always_ff @(posedge clk) begin
        core_rst_n_q <= rst_n;
    end

    always_ff @(posedge axi_aclk) begin
        axi_rst_n_q <= axi_aresetn;
    end

    // chain the tile scan ports in series
    assign tile_scan[0] = scan_in[3:0];
    assign scan_out[3:0] = tile_scan[8];
    assign scan_out[5:4] = 2'b00;

    csi_loader u_loader (
        .clk               (clk),
        .rst_n_pin         (rst_n),
        .scan_en           (scan_en),
        .ch_valid          (ch_valid),
        .ch_ready          (ch_ready),
        .ch_data           (ch_data),
        .sts_ld_hold       (sts_ld_hold),
        .sts_slot_free     (sts_slot_free),
        .skip_fraction     (skip_fraction),
        .ld_valid          (ld_valid),
        .ld_tile           (ld_tile),
        .ld_slot           (ld_slot),
        .ld_word           (ld_word),
        .ld_data           (ld_data),
        .cfg_skip_fraction (cfg_skip_fraction),
        .report_start      (report_start)
    );

    csi_tile u_tile_0 (
        .clk               (clk),
        .rst_n             (core_rst_n_q),
        .scan_en           (scan_en),
        .scan_in           (tile_scan[0]),
        .scan_out          (tile_scan[1]),
        .tile_id           (3'd0),
        .chain_in_valid    (1'b0),
        .chain_in_data     (80'd0),
        .chain_out_valid   (tile_chain_valid[0]),
        .chain_out_data    (tile_chain_data[0]),
        .mem_raddr         (mem_raddr[0]),
        .mem_ren           (mem_ren[0]),
        .mem_rdata         (mem_rdata[0]),
        .mem_waddr         (mem_waddr[0]),
        .mem_wen           (mem_wen[0]),
        .mem_wdata         (mem_wdata[0]),
        .ld_valid          (ld_valid),
        .ld_tile           (ld_tile),
        .ld_slot           (ld_slot),
        .ld_word           (ld_word),
        .ld_data           (ld_data),
        .sts_ld_hold       (sts_ld_hold[0]),
        .sts_slot_free     (sts_slot_free[1:0]),
        .cmd_valid         (cmd_valid),
        .cmd_op            (cmd_op),
        .cmd_data          (cmd_data),
        .cfg_skip_fraction (cfg_skip_fraction)
    );

    csi_mem_port u_mem_port_0 (
        .clk       (clk),
        .rst_n     (core_rst_n_q),
        .scan_en   (scan_en),
        .mem_raddr (mem_raddr[0]),
        .mem_ren   (mem_ren[0]),
        .mem_rdata (mem_rdata[0]),
        .mem_waddr (mem_waddr[0]),
        .mem_wen   (mem_wen[0]),
        .mem_wdata (mem_wdata[0])
    );

    csi_tile u_tile_1 (
        .clk               (clk),
        .rst_n             (core_rst_n_q),
        .scan_en           (scan_en),
        .scan_in           (tile_scan[1]),
        .scan_out          (tile_scan[2]),
        .tile_id           (3'd1),
        .chain_in_valid    (tile_chain_valid[0]),
        .chain_in_data     (tile_chain_data[0]),
        .chain_out_valid   (tile_chain_valid[1]),
        .chain_out_data    (tile_chain_data[1]),
        .mem_raddr         (mem_raddr[1]),
        .mem_ren           (mem_ren[1]),
        .mem_rdata         (mem_rdata[1]),
        .mem_waddr         (mem_waddr[1]),
        .mem_wen           (mem_wen[1]),
        .mem_wdata         (mem_wdata[1]),
        .ld_valid          (ld_valid),
        .ld_tile           (ld_tile),
        .ld_slot           (ld_slot),
        .ld_word           (ld_word),
        .ld_data           (ld_data),
        .sts_ld_hold       (sts_ld_hold[1]),
        .sts_slot_free     (sts_slot_free[3:2]),
        .cmd_valid         (cmd_valid),
        .cmd_op            (cmd_op),
        .cmd_data          (cmd_data),
        .cfg_skip_fraction (cfg_skip_fraction)
    );

    csi_mem_port u_mem_port_1 (
        .clk       (clk),
        .rst_n     (core_rst_n_q),
        .scan_en   (scan_en),
        .mem_raddr (mem_raddr[1]),
        .mem_ren   (mem_ren[1]),
        .mem_rdata (mem_rdata[1]),
        .mem_waddr (mem_waddr[1]),
        .mem_wen   (mem_wen[1]),
        .mem_wdata (mem_wdata[1])
    );

    csi_tile u_tile_2 (
        .clk               (clk),
        .rst_n             (core_rst_n_q),
        .scan_en           (scan_en),
        .scan_in           (tile_scan[2]),
        .scan_out          (tile_scan[3]),
        .tile_id           (3'd2),
        .chain_in_valid    (tile_chain_valid[1]),
        .chain_in_data     (tile_chain_data[1]),
        .chain_out_valid   (tile_chain_valid[2]),
        .chain_out_data    (tile_chain_data[2]),
        .mem_raddr         (mem_raddr[2]),
        .mem_ren           (mem_ren[2]),
        .mem_rdata         (mem_rdata[2]),
        .mem_waddr         (mem_waddr[2]),
        .mem_wen           (mem_wen[2]),
        .mem_wdata         (mem_wdata[2]),
        .ld_valid          (ld_valid),
        .ld_tile           (ld_tile),
        .ld_slot           (ld_slot),
        .ld_word           (ld_word),
        .ld_data           (ld_data),
        .sts_ld_hold       (sts_ld_hold[2]),
        .sts_slot_free     (sts_slot_free[5:4]),
        .cmd_valid         (cmd_valid),
        .cmd_op            (cmd_op),
        .cmd_data          (cmd_data),
        .cfg_skip_fraction (cfg_skip_fraction)
    );

    csi_mem_port u_mem_port_2 (
        .clk       (clk),
        .rst_n     (core_rst_n_q),
        .scan_en   (scan_en),
        .mem_raddr (mem_raddr[2]),
        .mem_ren   (mem_ren[2]),
        .mem_rdata (mem_rdata[2]),
        .mem_waddr (mem_waddr[2]),
        .mem_wen   (mem_wen[2]),
        .mem_wdata (mem_wdata[2])
    );

    csi_tile u_tile_3 (
        .clk               (clk),
        .rst_n             (core_rst_n_q),
        .scan_en           (scan_en),
        .scan_in           (tile_scan[3]),
        .scan_out          (tile_scan[4]),
        .tile_id           (3'd3),
        .chain_in_valid    (tile_chain_valid[2]),
        .chain_in_data     (tile_chain_data[2]),
        .chain_out_valid   (tile_chain_valid[3]),
        .chain_out_data    (tile_chain_data[3]),
        .mem_raddr         (mem_raddr[3]),
        .mem_ren           (mem_ren[3]),
        .mem_rdata         (mem_rdata[3]),
        .mem_waddr         (mem_waddr[3]),
        .mem_wen           (mem_wen[3]),
        .mem_wdata         (mem_wdata[3]),
        .ld_valid          (ld_valid),
        .ld_tile           (ld_tile),
        .ld_slot           (ld_slot),
        .ld_word           (ld_word),
        .ld_data           (ld_data),
        .sts_ld_hold       (sts_ld_hold[3]),
        .sts_slot_free     (sts_slot_free[7:6]),
        .cmd_valid         (cmd_valid),
        .cmd_op            (cmd_op),
        .cmd_data          (cmd_data),
        .cfg_skip_fraction (cfg_skip_fraction)
    );

    csi_mem_port u_mem_port_3 (
        .clk       (clk),
        .rst_n     (core_rst_n_q),
        .scan_en   (scan_en),
        .mem_raddr (mem_raddr[3]),
        .mem_ren   (mem_ren[3]),
        .mem_rdata (mem_rdata[3]),
        .mem_waddr (mem_waddr[3]),
        .mem_wen   (mem_wen[3]),
        .mem_wdata (mem_wdata[3])
    );

    csi_tile u_tile_4 (
        .clk               (clk),
        .rst_n             (core_rst_n_q),
        .scan_en           (scan_en),
        .scan_in           (tile_scan[4]),
        .scan_out          (tile_scan[5]),
        .tile_id           (3'd4),
        .chain_in_valid    (tile_chain_valid[3]),
        .chain_in_data     (tile_chain_data[3]),
        .chain_out_valid   (tile_chain_valid[4]),
        .chain_out_data    (tile_chain_data[4]),
        .mem_raddr         (mem_raddr[4]),
        .mem_ren           (mem_ren[4]),
        .mem_rdata         (mem_rdata[4]),
        .mem_waddr         (mem_waddr[4]),
        .mem_wen           (mem_wen[4]),
        .mem_wdata         (mem_wdata[4]),
        .ld_valid          (ld_valid),
        .ld_tile           (ld_tile),
        .ld_slot           (ld_slot),
        .ld_word           (ld_word),
        .ld_data           (ld_data),
        .sts_ld_hold       (sts_ld_hold[4]),
        .sts_slot_free     (sts_slot_free[9:8]),
        .cmd_valid         (cmd_valid),
        .cmd_op            (cmd_op),
        .cmd_data          (cmd_data),
        .cfg_skip_fraction (cfg_skip_fraction)
    );

    csi_mem_port u_mem_port_4 (
        .clk       (clk),
        .rst_n     (core_rst_n_q),
        .scan_en   (scan_en),
        .mem_raddr (mem_raddr[4]),
        .mem_ren   (mem_ren[4]),
        .mem_rdata (mem_rdata[4]),
        .mem_waddr (mem_waddr[4]),
        .mem_wen   (mem_wen[4]),
        .mem_wdata (mem_wdata[4])
    );

    // cross the keep-out through one register
    csi_chain_hop u_keepout_hop (
        .clk       (clk),
        .rst_n     (core_rst_n_q),
        .in_valid  (tile_chain_valid[4]),
        .in_data   (tile_chain_data[4]),
        .out_valid (hop_valid),
        .out_data  (hop_data)
    );

    csi_tile u_tile_5 (
        .clk               (clk),
        .rst_n             (core_rst_n_q),
        .scan_en           (scan_en),
        .scan_in           (tile_scan[5]),
        .scan_out          (tile_scan[6]),
        .tile_id           (3'd5),
        .chain_in_valid    (hop_valid),
        .chain_in_data     (hop_data),
        .chain_out_valid   (tile_chain_valid[5]),
        .chain_out_data    (tile_chain_data[5]),
        .mem_raddr         (mem_raddr[5]),
        .mem_ren           (mem_ren[5]),
        .mem_rdata         (mem_rdata[5]),
        .mem_waddr         (mem_waddr[5]),
        .mem_wen           (mem_wen[5]),
        .mem_wdata         (mem_wdata[5]),
        .ld_valid          (ld_valid),
        .ld_tile           (ld_tile),
        .ld_slot           (ld_slot),
        .ld_word           (ld_word),
        .ld_data           (ld_data),
        .sts_ld_hold       (sts_ld_hold[5]),
        .sts_slot_free     (sts_slot_free[11:10]),
        .cmd_valid         (cmd_valid),
        .cmd_op            (cmd_op),
        .cmd_data          (cmd_data),
        .cfg_skip_fraction (cfg_skip_fraction)
    );

    csi_mem_port u_mem_port_5 (
        .clk       (clk),
        .rst_n     (core_rst_n_q),
        .scan_en   (scan_en),
        .mem_raddr (mem_raddr[5]),
        .mem_ren   (mem_ren[5]),
        .mem_rdata (mem_rdata[5]),
        .mem_waddr (mem_waddr[5]),
        .mem_wen   (mem_wen[5]),
        .mem_wdata (mem_wdata[5])
    );

    csi_tile u_tile_6 (
        .clk               (clk),
        .rst_n             (core_rst_n_q),
        .scan_en           (scan_en),
        .scan_in           (tile_scan[6]),
        .scan_out          (tile_scan[7]),
        .tile_id           (3'd6),
        .chain_in_valid    (tile_chain_valid[5]),
        .chain_in_data     (tile_chain_data[5]),
        .chain_out_valid   (tile_chain_valid[6]),
        .chain_out_data    (tile_chain_data[6]),
        .mem_raddr         (mem_raddr[6]),
        .mem_ren           (mem_ren[6]),
        .mem_rdata         (mem_rdata[6]),
        .mem_waddr         (mem_waddr[6]),
        .mem_wen           (mem_wen[6]),
        .mem_wdata         (mem_wdata[6]),
        .ld_valid          (ld_valid),
        .ld_tile           (ld_tile),
        .ld_slot           (ld_slot),
        .ld_word           (ld_word),
        .ld_data           (ld_data),
        .sts_ld_hold       (sts_ld_hold[6]),
        .sts_slot_free     (sts_slot_free[13:12]),
        .cmd_valid         (cmd_valid),
        .cmd_op            (cmd_op),
        .cmd_data          (cmd_data),
        .cfg_skip_fraction (cfg_skip_fraction)
    );

    csi_mem_port u_mem_port_6 (
        .clk       (clk),
        .rst_n     (core_rst_n_q),
        .scan_en   (scan_en),
        .mem_raddr (mem_raddr[6]),
        .mem_ren   (mem_ren[6]),
        .mem_rdata (mem_rdata[6]),
        .mem_waddr (mem_waddr[6]),
        .mem_wen   (mem_wen[6]),
        .mem_wdata (mem_wdata[6])
    );

    csi_tile u_tile_7 (
        .clk               (clk),
        .rst_n             (core_rst_n_q),
        .scan_en           (scan_en),
        .scan_in           (tile_scan[7]),
        .scan_out          (tile_scan[8]),
        .tile_id           (3'd7),
        .chain_in_valid    (tile_chain_valid[6]),
        .chain_in_data     (tile_chain_data[6]),
        .chain_out_valid   (tile_chain_valid[7]),
        .chain_out_data    (tile_chain_data[7]),
        .mem_raddr         (mem_raddr[7]),
        .mem_ren           (mem_ren[7]),
        .mem_rdata         (mem_rdata[7]),
        .mem_waddr         (mem_waddr[7]),
        .mem_wen           (mem_wen[7]),
        .mem_wdata         (mem_wdata[7]),
        .ld_valid          (ld_valid),
        .ld_tile           (ld_tile),
        .ld_slot           (ld_slot),
        .ld_word           (ld_word),
        .ld_data           (ld_data),
        .sts_ld_hold       (sts_ld_hold[7]),
        .sts_slot_free     (sts_slot_free[15:14]),
        .cmd_valid         (cmd_valid),
        .cmd_op            (cmd_op),
        .cmd_data          (cmd_data),
        .cfg_skip_fraction (cfg_skip_fraction)
    );

    csi_mem_port u_mem_port_7 (
        .clk       (clk),
        .rst_n     (core_rst_n_q),
        .scan_en   (scan_en),
        .mem_raddr (mem_raddr[7]),
        .mem_ren   (mem_ren[7]),
        .mem_rdata (mem_rdata[7]),
        .mem_waddr (mem_waddr[7]),
        .mem_wen   (mem_wen[7]),
        .mem_wdata (mem_wdata[7])
    );

    // register the chain at tile 7's east edge
    csi_chain_hop u_east_hop (
        .clk       (clk),
        .rst_n     (core_rst_n_q),
        .in_valid  (tile_chain_valid[7]),
        .in_data   (tile_chain_data[7]),
        .out_valid (east_valid),
        .out_data  (east_data)
    );

    csi_wideband u_wideband (
        .clk         (clk),
        .rst_n       (core_rst_n_q),
        .scan_en     (scan_en),
        .chain_valid (east_valid),
        .chain_data  (east_data),
        .clear_start (clear_start),
        .clear_done  (clear_done),
        .eos_seen    (eos_seen),
        .coef_seen   (coef_seen),
        .idle        (wideband_idle),
        .rd_req      (rd_req),
        .rd_write    (quant_rd_write & ~selecting),
        .rd_wdata    (quant_rd_wdata),
        .rd_addr     (rd_addr),
        .rd_tag      (rd_tag),
        .rd_valid    (rd_valid),
        .rd_tag_out  (rd_tag_out),
        .rd_data     (rd_data)
    );

    // share the wideband read port, selection and quantization never overlapping
    assign rd_req = select_rd_req | quant_rd_req;
    assign rd_addr = selecting ? select_rd_addr : quant_rd_addr;
    assign rd_tag = selecting ? select_rd_tag : quant_rd_tag;

    csi_select u_select (
        .clk         (clk),
        .rst_n       (core_rst_n_q),
        .scan_en     (scan_en),
        .start       (select_start),
        .rd_req      (select_rd_req),
        .rd_addr     (select_rd_addr),
        .rd_tag      (select_rd_tag),
        .rd_valid    (rd_valid & selecting),
        .rd_tag_in   (rd_tag_out),
        .rd_data     (rd_data),
        .done        (select_done),
        .group       (group),
        .beams       (beams),
        .combination (combination)
    );

    csi_quant u_quant (
        .clk           (clk),
        .rst_n         (core_rst_n_q),
        .scan_en       (scan_en),
        .start         (quant_start),
        .buffer        (write_buffer),
        .done          (quant_done),
        .rd_req        (quant_rd_req),
        .rd_write      (quant_rd_write),
        .rd_wdata      (quant_rd_wdata),
        .rd_addr       (quant_rd_addr),
        .rd_tag        (quant_rd_tag),
        .rd_valid      (rd_valid & ~selecting),
        .rd_tag_in     (rd_tag_out),
        .rd_data       (rd_data),
        .strongest0    (strongest0),
        .strongest1    (strongest1),
        .amplitudes0   (amplitudes0),
        .amplitudes1   (amplitudes1),
        .code_rd_req   (code_rd_req),
        .code_rd_addr  (code_rd_addr),
        .code_rd_grant (code_rd_grant),
        .code_rd_valid (code_rd_valid),
        .code_rd_data  (code_rd_data)
    );

    csi_report u_report (
        .clk           (clk),
        .rst_n         (core_rst_n_q),
        .port_rst_n    (rst_n),
        .scan_en       (scan_en),
        .commit        (commit),
        .header0       ({strongest1, strongest0, combination, group[1:0], group[3:2]}),
        .header1       (amplitudes0),
        .header2       (amplitudes1),
        .buffer_free   (buffer_free),
        .write_buffer  (write_buffer),
        .code_rd_req   (code_rd_req),
        .code_rd_addr  (code_rd_addr),
        .code_rd_grant (code_rd_grant),
        .code_rd_valid (code_rd_valid),
        .code_rd_data  (code_rd_data),
        .rpt_valid     (rpt_valid),
        .rpt_ready     (rpt_ready),
        .rpt_data      (rpt_data),
        .rpt_last      (rpt_last),
        .report_sent   (report_sent)
    );

    csi_seq u_seq (
        .clk           (clk),
        .rst_n         (core_rst_n_q),
        .axi_rst_n     (axi_rst_n_q),
        .clear_start   (clear_start),
        .clear_done    (clear_done),
        .eos_seen      (eos_seen),
        .coef_seen     (coef_seen),
        .wideband_idle (wideband_idle),
        .select_start  (select_start),
        .select_done   (select_done),
        .beams         (beams),
        .quant_start   (quant_start),
        .quant_done    (quant_done),
        .buffer_free   (buffer_free),
        .commit        (commit),
        .cmd_valid     (cmd_valid),
        .cmd_op        (cmd_op),
        .cmd_data      (cmd_data),
        .report_start  (report_start),
        .report_sent   (report_sent),
        .status_busy   (status_busy),
        .sent_toggle   (sent_toggle),
        .selecting     (selecting)
    );

    csi_axil #(
        .CMUL_COUNT (CMUL_COUNT)
    ) u_axil (
        .clk           (clk),
        .axi_aclk      (axi_aclk),
        .axi_aresetn   (axi_aresetn),
        .axi_rst_n     (axi_rst_n_q),
        .core_rst_n    (core_rst_n_q),
        .s_axi_awvalid (s_axi_awvalid),
        .s_axi_awready (s_axi_awready),
        .s_axi_awaddr  (s_axi_awaddr),
        .s_axi_wvalid  (s_axi_wvalid),
        .s_axi_wready  (s_axi_wready),
        .s_axi_wdata   (s_axi_wdata),
        .s_axi_wstrb   (s_axi_wstrb),
        .s_axi_bvalid  (s_axi_bvalid),
        .s_axi_bready  (s_axi_bready),
        .s_axi_bresp   (s_axi_bresp),
        .s_axi_arvalid (s_axi_arvalid),
        .s_axi_arready (s_axi_arready),
        .s_axi_araddr  (s_axi_araddr),
        .s_axi_rvalid  (s_axi_rvalid),
        .s_axi_rready  (s_axi_rready),
        .s_axi_rdata   (s_axi_rdata),
        .s_axi_rresp   (s_axi_rresp),
        .skip_fraction (skip_fraction),
        .status_busy   (status_busy),
        .sent_toggle   (sent_toggle)
    );

endmodule
