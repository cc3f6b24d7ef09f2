// ============================================================================
// batumira_jd.sv    Joint detector top level
// ============================================================================

module batumira_jd #(
    parameter int LANES = 2
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        aclk,
    input  logic        aresetn,

    // Front end
    input  logic        fe_tap_valid,
    output logic        fe_tap_ready,
    input  logic        fe_tap_last,
    input  logic [47:0] fe_tap_data,
    input  logic        fe_sym_valid,
    output logic        fe_sym_ready,
    input  logic        fe_sym_last,
    input  logic [27:0] fe_sym_data,

    // Decoder
    input  logic        dec_apr_valid,
    output logic        dec_apr_ready,
    input  logic        dec_apr_last,
    input  logic [23:0] dec_apr_data,
    output logic        dec_ext_valid,
    input  logic        dec_ext_ready,
    output logic        dec_ext_last,
    output logic [23:0] dec_ext_data,

    // AXI4-Lite
    input  logic        s_axi_awvalid,
    output logic        s_axi_awready,
    input  logic [7:0]  s_axi_awaddr,
    input  logic [2:0]  s_axi_awprot,
    input  logic        s_axi_wvalid,
    output logic        s_axi_wready,
    input  logic [31:0] s_axi_wdata,
    input  logic [3:0]  s_axi_wstrb,
    output logic        s_axi_bvalid,
    input  logic        s_axi_bready,
    output logic [1:0]  s_axi_bresp,
    input  logic        s_axi_arvalid,
    output logic        s_axi_arready,
    input  logic [7:0]  s_axi_araddr,
    input  logic [2:0]  s_axi_arprot,
    output logic        s_axi_rvalid,
    input  logic        s_axi_rready,
    output logic [31:0] s_axi_rdata,
    output logic [1:0]  s_axi_rresp,
    output logic        irq,

    // Test
    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    // The chains are stitched by the flow, which drives these ports
    assign scan_out = '0;

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    logic core_rst_n;
    logic axi_rst_n;

    jd_reset_sync u_rst_core (
        .clk         (clk),
        .reset_in_n  (rst_n),
        .test_mode   (test_mode),
        .reset_out_n (core_rst_n)
    );

    jd_reset_sync u_rst_axi (
        .clk         (aclk),
        .reset_in_n  (aresetn),
        .test_mode   (test_mode),
        .reset_out_n (axi_rst_n)
    );

    // ------------------------------------------------------------------------
    // Reset copies
    // ------------------------------------------------------------------------

    // Every unit takes its reset from its own register, so no register sees
    // the full fanout of the synchronizer. The keep attribute stops synthesis
    // from merging the copies back into one flop.
    logic             fe_reset_n;
    logic             builder_reset_n;
    logic             seq_reset_n;
    logic             mapper_reset_n;
    logic             filter_reset_n;
    logic             dec_reset_n;
    logic [LANES-1:0] lane_reset_n;

    (* keep *)
    always_ff @(posedge clk) begin
        fe_reset_n      <= core_rst_n;
        builder_reset_n <= core_rst_n;
        seq_reset_n     <= core_rst_n;
        mapper_reset_n  <= core_rst_n;
        filter_reset_n  <= core_rst_n;
        dec_reset_n     <= core_rst_n;
    end

    // ------------------------------------------------------------------------
    // Clock gates
    // ------------------------------------------------------------------------

    logic lane_enable;
    logic filter_enable;
    logic builder_enable;
    logic filter_clk;
    logic builder_clk;
    logic [LANES-1:0] lane_clk;

    // Every gate is open while the core is in reset, so the synchronous
    // reset reaches every register.
    jd_clock_gate u_gate_filter (
        .clk         (clk),
        .enable      (filter_enable | ~filter_reset_n),
        .test_enable (scan_en),
        .gated_clk   (filter_clk)
    );

    jd_clock_gate u_gate_builder (
        .clk         (clk),
        .enable      (builder_enable | ~builder_reset_n),
        .test_enable (scan_en),
        .gated_clk   (builder_clk)
    );

    // ------------------------------------------------------------------------
    // Register file
    // ------------------------------------------------------------------------

    logic [63:0] cfg_codes;
    logic [15:0] cfg_scramble;
    logic [11:0] cfg_noise;
    logic [2:0]  cfg_iter;
    logic        cfg_commit;
    logic        axi_in_reset;
    logic        commit_ack_toggle;
    logic [2:0]  error_toggle;
    logic        core_in_reset;
    logic [15:0] slot_count;

    jd_axi_regs u_regs (
        .aclk              (aclk),
        .aresetn           (axi_rst_n),
        .s_axi_awvalid     (s_axi_awvalid),
        .s_axi_awready     (s_axi_awready),
        .s_axi_awaddr      (s_axi_awaddr),
        .s_axi_awprot      (s_axi_awprot),
        .s_axi_wvalid      (s_axi_wvalid),
        .s_axi_wready      (s_axi_wready),
        .s_axi_wdata       (s_axi_wdata),
        .s_axi_wstrb       (s_axi_wstrb),
        .s_axi_bvalid      (s_axi_bvalid),
        .s_axi_bready      (s_axi_bready),
        .s_axi_bresp       (s_axi_bresp),
        .s_axi_arvalid     (s_axi_arvalid),
        .s_axi_arready     (s_axi_arready),
        .s_axi_araddr      (s_axi_araddr),
        .s_axi_arprot      (s_axi_arprot),
        .s_axi_rvalid      (s_axi_rvalid),
        .s_axi_rready      (s_axi_rready),
        .s_axi_rdata       (s_axi_rdata),
        .s_axi_rresp       (s_axi_rresp),
        .irq               (irq),
        .cfg_codes         (cfg_codes),
        .cfg_scramble      (cfg_scramble),
        .cfg_noise         (cfg_noise),
        .cfg_iter          (cfg_iter),
        .cfg_commit        (cfg_commit),
        .axi_in_reset      (axi_in_reset),
        .commit_ack_toggle (commit_ack_toggle),
        .error_toggle      (error_toggle),
        .core_in_reset     (core_in_reset),
        .slot_count        (slot_count)
    );

    // ------------------------------------------------------------------------
    // Front end
    // ------------------------------------------------------------------------

    logic        fe_tap_req;
    logic [8:0]  fe_tap_addr;
    logic [63:0] fe_tap_wdata;
    logic        fe_mf_req;
    logic        fe_mf_bank;
    logic [8:0]  fe_mf_addr;
    logic [63:0] fe_mf_wdata;
    logic        tap_done;
    logic        tap_ok;
    logic        tap_release;
    logic        sym_done;
    logic        sym_ok;
    logic        sym_bank;
    logic [1:0]  sym_release;
    logic        tap_error;
    logic        sym_error;

    jd_fe_if u_fe (
        .clk          (clk),
        .rst_n        (fe_reset_n),
        .fe_tap_valid (fe_tap_valid),
        .fe_tap_ready (fe_tap_ready),
        .fe_tap_last  (fe_tap_last),
        .fe_tap_data  (fe_tap_data),
        .fe_sym_valid (fe_sym_valid),
        .fe_sym_ready (fe_sym_ready),
        .fe_sym_last  (fe_sym_last),
        .fe_sym_data  (fe_sym_data),
        .tap_req      (fe_tap_req),
        .tap_addr     (fe_tap_addr),
        .tap_wdata    (fe_tap_wdata),
        .mf_req       (fe_mf_req),
        .mf_bank      (fe_mf_bank),
        .mf_addr      (fe_mf_addr),
        .mf_wdata     (fe_mf_wdata),
        .tap_done     (tap_done),
        .tap_ok       (tap_ok),
        .tap_release  (tap_release),
        .sym_done     (sym_done),
        .sym_ok       (sym_ok),
        .sym_bank     (sym_bank),
        .sym_release  (sym_release),
        .tap_error    (tap_error),
        .sym_error    (sym_error)
    );

    // ------------------------------------------------------------------------
    // Band builder
    // ------------------------------------------------------------------------

    logic        bld_start;
    logic [1:0]  bld_owner;
    logic [63:0] bld_codes;
    logic [15:0] bld_scramble;
    logic        bld_busy;
    logic        bld_done;
    logic        bld_tap_req;
    logic [8:0]  bld_tap_addr;
    logic [63:0] tap_rdata;
    logic        bld_corr_req;
    logic        bld_corr_half;
    logic [8:0]  bld_corr_addr;
    logic [63:0] bld_corr_wdata;
    logic [63:0] bld_corr_wmask;

    jd_band_builder u_builder (
        .clk        (builder_clk),
        .rst_n      (builder_reset_n),
        .start      (bld_start),
        .codes      (bld_codes),
        .scramble   (bld_scramble),
        .busy       (bld_busy),
        .done       (bld_done),
        .tap_req    (bld_tap_req),
        .tap_addr   (bld_tap_addr),
        .tap_rdata  (tap_rdata),
        .corr_req   (bld_corr_req),
        .corr_half  (bld_corr_half),
        .corr_addr  (bld_corr_addr),
        .corr_wdata (bld_corr_wdata),
        .corr_wmask (bld_corr_wmask)
    );

    // ------------------------------------------------------------------------
    // Sequencer
    // ------------------------------------------------------------------------

    logic                seq_corr_req;
    logic                seq_corr_bank;
    logic [8:0]          seq_corr_addr;
    logic [1:0]          seq_corr_macro;
    logic                seq_mf_req;
    logic                seq_mf_bank;
    logic [8:0]          seq_mf_addr;
    logic [63:0]         mf_rdata [2];
    logic                seq_llr_req;
    logic [8:0]          seq_llr_addr;
    logic                map_select_odd;
    logic                map_first_pass;
    logic                map_outside;
    logic                nb_valid;
    logic                nb_first;
    logic                nb_last;
    logic [LANES-1:0]    nb_self;
    logic                field_bank;
    logic                field_half;
    logic [LANES*14-1:0] mf_re;
    logic [LANES*14-1:0] mf_im;
    logic [11:0]         noise;
    logic                apr_expect;
    logic                apr_discard;
    logic                apr_done;
    logic                apr_ok;
    logic                apr_last_seen;
    logic                apr_error;
    logic                ext_pop;

    jd_pass_seq #(
        .LANES (LANES)
    ) u_seq (
        .clk               (clk),
        .rst_n             (seq_reset_n),
        .tap_done          (tap_done),
        .tap_ok            (tap_ok),
        .tap_release       (tap_release),
        .sym_done          (sym_done),
        .sym_ok            (sym_ok),
        .sym_bank          (sym_bank),
        .sym_release       (sym_release),
        .tap_error         (tap_error),
        .sym_error         (sym_error),
        .bld_start         (bld_start),
        .bld_owner         (bld_owner),
        .bld_codes         (bld_codes),
        .bld_scramble      (bld_scramble),
        .bld_done          (bld_done),
        .bld_busy          (bld_busy),
        .cfg_codes         (cfg_codes),
        .cfg_scramble      (cfg_scramble),
        .cfg_noise         (cfg_noise),
        .cfg_iter          (cfg_iter),
        .cfg_commit        (cfg_commit),
        .axi_in_reset      (axi_in_reset),
        .commit_ack_toggle (commit_ack_toggle),
        .error_toggle      (error_toggle),
        .core_in_reset     (core_in_reset),
        .slot_count        (slot_count),
        .corr_req          (seq_corr_req),
        .corr_bank         (seq_corr_bank),
        .corr_addr         (seq_corr_addr),
        .corr_macro        (seq_corr_macro),
        .mf_req            (seq_mf_req),
        .mf_bank           (seq_mf_bank),
        .mf_addr           (seq_mf_addr),
        .mf_rdata_bank0    (mf_rdata[0]),
        .mf_rdata_bank1    (mf_rdata[1]),
        .llr_req           (seq_llr_req),
        .llr_addr          (seq_llr_addr),
        .map_select_odd    (map_select_odd),
        .map_first_pass    (map_first_pass),
        .map_outside       (map_outside),
        .nb_valid          (nb_valid),
        .nb_first          (nb_first),
        .nb_last           (nb_last),
        .nb_self           (nb_self),
        .field_bank        (field_bank),
        .field_half        (field_half),
        .mf_re             (mf_re),
        .mf_im             (mf_im),
        .noise             (noise),
        .apr_expect        (apr_expect),
        .apr_discard       (apr_discard),
        .apr_done          (apr_done),
        .apr_ok            (apr_ok),
        .apr_last_seen     (apr_last_seen),
        .apr_error         (apr_error),
        .ext_pop           (ext_pop),
        .lane_enable       (lane_enable),
        .filter_enable     (filter_enable),
        .builder_enable    (builder_enable)
    );

    // ------------------------------------------------------------------------
    // Tap SRAM
    // ------------------------------------------------------------------------

    jd_sram_512x64 u_sram_tap (
        .clk   (clk),
        .req   (fe_tap_req | bld_tap_req),
        .we    (fe_tap_req),
        .addr  (fe_tap_req ? fe_tap_addr : bld_tap_addr),
        .wdata (fe_tap_wdata),
        .wmask ({64{1'b1}}),
        .rdata (tap_rdata)
    );

    // ------------------------------------------------------------------------
    // MF SRAMs
    // ------------------------------------------------------------------------

    logic [1:0] mf_write;
    logic [1:0] mf_read;

    for (genvar b = 0; b < 2; b++) begin : g_mf_select
        assign mf_write[b] = fe_mf_req && fe_mf_bank == 1'(b);
        assign mf_read[b]  = seq_mf_req && seq_mf_bank == 1'(b);
    end

    jd_sram_512x64 u_sram_mf0 (
        .clk   (clk),
        .req   (mf_write[0] | mf_read[0]),
        .we    (mf_write[0]),
        .addr  (mf_write[0] ? fe_mf_addr : seq_mf_addr),
        .wdata (fe_mf_wdata),
        .wmask ({64{1'b1}}),
        .rdata (mf_rdata[0])
    );

    jd_sram_512x64 u_sram_mf1 (
        .clk   (clk),
        .req   (mf_write[1] | mf_read[1]),
        .we    (mf_write[1]),
        .addr  (mf_write[1] ? fe_mf_addr : seq_mf_addr),
        .wdata (fe_mf_wdata),
        .wmask ({64{1'b1}}),
        .rdata (mf_rdata[1])
    );

    // ------------------------------------------------------------------------
    // Correlation SRAMs
    // ------------------------------------------------------------------------

    // The bank under construction belongs to the builder. The sequencer reads
    // only the bank of the running slot, which is never that one.
    logic [1:0]  corr_read_a;
    logic [1:0]  corr_read_b;
    logic [1:0]  corr_write_a;
    logic [1:0]  corr_write_b;
    logic [63:0] corr_rdata_a [2];
    logic [63:0] corr_rdata_b [2];

    for (genvar b = 0; b < 2; b++) begin : g_corr_select
        assign corr_read_a[b]  = seq_corr_req && seq_corr_bank == 1'(b) && seq_corr_macro[0];
        assign corr_read_b[b]  = seq_corr_req && seq_corr_bank == 1'(b) && seq_corr_macro[1];
        assign corr_write_a[b] = bld_owner[b] && bld_corr_req && !bld_corr_half;
        assign corr_write_b[b] = bld_owner[b] && bld_corr_req && bld_corr_half;
    end

    jd_sram_512x64 u_sram_c0a (
        .clk   (clk),
        .req   (corr_write_a[0] | corr_read_a[0]),
        .we    (corr_write_a[0]),
        .addr  (bld_owner[0] ? bld_corr_addr : seq_corr_addr),
        .wdata (bld_corr_wdata),
        .wmask (bld_corr_wmask),
        .rdata (corr_rdata_a[0])
    );

    jd_sram_512x64 u_sram_c0b (
        .clk   (clk),
        .req   (corr_write_b[0] | corr_read_b[0]),
        .we    (corr_write_b[0]),
        .addr  (bld_owner[0] ? bld_corr_addr : seq_corr_addr),
        .wdata (bld_corr_wdata),
        .wmask (bld_corr_wmask),
        .rdata (corr_rdata_b[0])
    );

    jd_sram_512x64 u_sram_c1a (
        .clk   (clk),
        .req   (corr_write_a[1] | corr_read_a[1]),
        .we    (corr_write_a[1]),
        .addr  (bld_owner[1] ? bld_corr_addr : seq_corr_addr),
        .wdata (bld_corr_wdata),
        .wmask (bld_corr_wmask),
        .rdata (corr_rdata_a[1])
    );

    jd_sram_512x64 u_sram_c1b (
        .clk   (clk),
        .req   (corr_write_b[1] | corr_read_b[1]),
        .we    (corr_write_b[1]),
        .addr  (bld_owner[1] ? bld_corr_addr : seq_corr_addr),
        .wdata (bld_corr_wdata),
        .wmask (bld_corr_wmask),
        .rdata (corr_rdata_b[1])
    );

    // ------------------------------------------------------------------------
    // LLR SRAM
    // ------------------------------------------------------------------------

    logic        dec_llr_req;
    logic [8:0]  dec_llr_addr;
    logic [31:0] dec_llr_wdata;
    logic [31:0] llr_rdata;

    jd_sram_512x32 u_sram_llr (
        .clk   (clk),
        .req   (dec_llr_req | seq_llr_req),
        .we    (dec_llr_req),
        .addr  (dec_llr_req ? dec_llr_addr : seq_llr_addr),
        .wdata (dec_llr_wdata),
        .wmask ({32{1'b1}}),
        .rdata (llr_rdata)
    );

    // ------------------------------------------------------------------------
    // Soft mapper
    // ------------------------------------------------------------------------

    logic signed [5:0] mean_re;
    logic signed [5:0] mean_im;
    logic        [5:0] variance;

    jd_soft_mapper u_mapper (
        .clk        (clk),
        .rst_n      (mapper_reset_n),
        .llr_word   (llr_rdata[23:0]),
        .select_odd (map_select_odd),
        .first_pass (map_first_pass),
        .outside    (map_outside),
        .mean_re    (mean_re),
        .mean_im    (mean_im),
        .variance   (variance)
    );

    // ------------------------------------------------------------------------
    // Cancellation lanes
    // ------------------------------------------------------------------------

    logic [63:0]         bank_word_a;
    logic [63:0]         bank_word_b;
    logic [LANES*32-1:0] lane_fields;
    logic [LANES-1:0]    res_valid;
    logic [LANES*14-1:0] res_re;
    logic [LANES*14-1:0] res_im;
    logic [LANES*16-1:0] res_pwr;
    logic [LANES*12-1:0] res_rkk;

    assign bank_word_a = field_bank ? corr_rdata_a[1] : corr_rdata_a[0];
    assign bank_word_b = field_bank ? corr_rdata_b[1] : corr_rdata_b[0];

    // Lane fields from the macro that was read
    if (LANES == 2) begin : g_fields_half
        assign lane_fields = field_half ? bank_word_b : bank_word_a;
    end else begin : g_fields_full
        assign lane_fields = {bank_word_b, bank_word_a};
    end

    for (genvar i = 0; i < LANES; i++) begin : g_lane
        (* keep *)
        always_ff @(posedge clk) begin
            lane_reset_n[i] <= core_rst_n;
        end

        jd_clock_gate u_gate (
            .clk         (clk),
            .enable      (lane_enable | ~lane_reset_n[i]),
            .test_enable (scan_en),
            .gated_clk   (lane_clk[i])
        );

        jd_cancel_lane u_lane (
            .clk       (lane_clk[i]),
            .rst_n     (lane_reset_n[i]),
            .nb_valid  (nb_valid),
            .nb_first  (nb_first),
            .nb_last   (nb_last),
            .nb_self   (nb_self[i]),
            .field     (lane_fields[32 * i +: 24]),
            .mean_re   (mean_re),
            .mean_im   (mean_im),
            .variance  (variance),
            .mf_re     (mf_re[14 * i +: 14]),
            .mf_im     (mf_im[14 * i +: 14]),
            .res_valid (res_valid[i]),
            .res_re    (res_re[14 * i +: 14]),
            .res_im    (res_im[14 * i +: 14]),
            .res_pwr   (res_pwr[16 * i +: 16]),
            .res_rkk   (res_rkk[12 * i +: 12])
        );
    end

    // ------------------------------------------------------------------------
    // Filter
    // ------------------------------------------------------------------------

    logic        ext_valid;
    logic [23:0] ext_data;

    jd_filter #(
        .LANES (LANES)
    ) u_filter (
        .clk       (filter_clk),
        .rst_n     (filter_reset_n),
        .noise     (noise),
        .res_valid (res_valid[0]),
        .res_re    (res_re),
        .res_im    (res_im),
        .res_pwr   (res_pwr),
        .res_rkk   (res_rkk),
        .ext_valid (ext_valid),
        .ext_data  (ext_data)
    );

    // ------------------------------------------------------------------------
    // Decoder interface
    // ------------------------------------------------------------------------

    jd_dec_if #(
        .LANES (LANES)
    ) u_dec (
        .clk           (clk),
        .rst_n         (dec_reset_n),
        .dec_apr_valid (dec_apr_valid),
        .dec_apr_ready (dec_apr_ready),
        .dec_apr_last  (dec_apr_last),
        .dec_apr_data  (dec_apr_data),
        .dec_ext_valid (dec_ext_valid),
        .dec_ext_ready (dec_ext_ready),
        .dec_ext_last  (dec_ext_last),
        .dec_ext_data  (dec_ext_data),
        .apr_expect    (apr_expect),
        .apr_discard   (apr_discard),
        .apr_done      (apr_done),
        .apr_ok        (apr_ok),
        .apr_last_seen (apr_last_seen),
        .apr_error     (apr_error),
        .ext_pop       (ext_pop),
        .llr_req       (dec_llr_req),
        .llr_addr      (dec_llr_addr),
        .llr_wdata     (dec_llr_wdata),
        .ext_valid     (ext_valid),
        .ext_data      (ext_data)
    );

endmodule
