// ============================================================================
// jd_axi_regs.sv    AXI4-Lite register file on aclk
// ============================================================================

module jd_axi_regs (
    input  logic        aclk,
    input  logic        aresetn,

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

    output logic [63:0] cfg_codes,
    output logic [15:0] cfg_scramble,
    output logic [11:0] cfg_noise,
    output logic [2:0]  cfg_iter,
    output logic        cfg_commit,
    output logic        axi_in_reset,
    input  logic        commit_ack_toggle,
    input  logic [2:0]  error_toggle,
    input  logic        core_in_reset,
    input  logic [15:0] slot_count
);

    // ------------------------------------------------------------------------
    // Register map
    // ------------------------------------------------------------------------

    // Word addresses (byte offset / 4)
    localparam logic [5:0] ADDR_CTRL     = 6'h00;
    localparam logic [5:0] ADDR_STATUS   = 6'h01;
    localparam logic [5:0] ADDR_IRQ_EN   = 6'h02;
    localparam logic [5:0] ADDR_CODES_LO = 6'h04;
    localparam logic [5:0] ADDR_CODES_HI = 6'h05;
    localparam logic [5:0] ADDR_SCRAMBLE = 6'h06;
    localparam logic [5:0] ADDR_NOISE    = 6'h07;
    localparam logic [5:0] ADDR_ITER     = 6'h08;
    localparam logic [5:0] ADDR_SLOTS    = 6'h09;
    localparam logic [5:0] ADDR_VERSION  = 6'h0F;

    localparam logic [31:0] RESET_CODES_LO = 32'h7654_3210;
    localparam logic [31:0] RESET_CODES_HI = 32'hFEDC_BA98;
    localparam logic [11:0] RESET_NOISE    = 12'h100;
    localparam logic [2:0]  RESET_IRQ_EN   = 3'h7;
    localparam logic [31:0] VERSION        = 32'h0001_0000;

    localparam logic [1:0] RESP_OKAY   = 2'b00;
    localparam logic [1:0] RESP_SLVERR = 2'b10;

    function automatic logic mapped(input logic [5:0] word);
        case (word)
            ADDR_CTRL, ADDR_STATUS, ADDR_IRQ_EN, ADDR_CODES_LO, ADDR_CODES_HI,
            ADDR_SCRAMBLE, ADDR_NOISE, ADDR_ITER, ADDR_SLOTS, ADDR_VERSION:
                mapped = 1'b1;
            default:
                mapped = 1'b0;
        endcase
    endfunction

    function automatic logic staging(input logic [5:0] word);
        staging = (word >= ADDR_CODES_LO) && (word <= ADDR_ITER);
    endfunction

    function automatic logic [31:0] merge(
        input logic [31:0] current,
        input logic [31:0] data,
        input logic [3:0]  strobe
    );
        for (int i = 0; i < 4; i++) begin
            merge[8*i +: 8] = strobe[i] ? data[8*i +: 8] : current[8*i +: 8];
        end
    endfunction

    // ------------------------------------------------------------------------
    // Write channels
    // ------------------------------------------------------------------------

    logic        aw_full;
    logic [5:0]  aw_word;
    logic        w_full;
    logic [31:0] w_data;
    logic [3:0]  w_strb;
    logic        bvalid;
    logic        write_fire;
    logic        write_refused;
    logic        write_error;

    assign s_axi_awready = aresetn & ~aw_full & ~bvalid;
    assign s_axi_wready  = aresetn & ~w_full & ~bvalid;
    assign s_axi_bvalid  = aresetn & bvalid;

    // Only OKAY and SLVERR are answered, so one register holds each response
    logic b_slverr;
    logic r_slverr;

    assign s_axi_bresp   = b_slverr ? RESP_SLVERR : RESP_OKAY;
    assign s_axi_rresp   = r_slverr ? RESP_SLVERR : RESP_OKAY;

    // Address and data are held until both have arrived, then the write takes
    // effect at the end of the following cycle.
    assign write_fire    = aw_full & w_full;
    assign write_refused = staging(aw_word) & cfg_commit;
    assign write_error   = ~mapped(aw_word) | write_refused;

    always_ff @(posedge aclk) begin
        if (!aresetn) begin
            aw_full     <= 1'b0;
            w_full      <= 1'b0;
            bvalid      <= 1'b0;
            b_slverr    <= 1'b0;
        end else begin
            if (s_axi_awvalid && s_axi_awready) begin
                aw_full <= 1'b1;
            end

            if (s_axi_wvalid && s_axi_wready) begin
                w_full <= 1'b1;
            end

            if (write_fire) begin
                aw_full     <= 1'b0;
                w_full      <= 1'b0;
                bvalid      <= 1'b1;
                b_slverr    <= write_error;
            end

            if (bvalid && s_axi_bready) begin
                bvalid <= 1'b0;
            end
        end
    end

    always_ff @(posedge aclk) begin
        if (!aresetn) begin
            aw_word <= '0;
            w_data  <= '0;
            w_strb  <= '0;
        end else begin
            if (s_axi_awvalid && s_axi_awready) begin
                aw_word <= s_axi_awaddr[7:2];
            end

            if (s_axi_wvalid && s_axi_wready) begin
                w_data <= s_axi_wdata;
                w_strb <= s_axi_wstrb;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Read channels
    // ------------------------------------------------------------------------

    logic       ar_full;
    logic [5:0] ar_word;
    logic       rvalid;
    logic       read_fire;

    assign s_axi_arready = aresetn & ~ar_full & ~rvalid;
    assign s_axi_rvalid  = aresetn & rvalid;
    assign read_fire     = ar_full;

    // ------------------------------------------------------------------------
    // Toggle receivers
    // ------------------------------------------------------------------------

    // The reference loads the input in every cycle, also in reset, and events
    // are masked while the core is in reset. A toggle flop clearing in the core
    // reset is therefore never taken for an event.
    logic [3:0] toggle_in;
    logic [3:0] toggle_reference;
    logic [3:0] toggle_event;
    logic       ack_event;
    logic [2:0] error_event;

    assign toggle_in    = {error_toggle, commit_ack_toggle};
    assign toggle_event = (toggle_in ^ toggle_reference) & {4{~core_in_reset}};
    assign ack_event    = toggle_event[0];
    assign error_event  = toggle_event[3:1];

    always_ff @(posedge aclk) begin
        toggle_reference <= toggle_in;
    end

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------

    logic [2:0]  status;
    logic [2:0]  irq_en;
    logic [31:0] codes_lo;
    logic [31:0] codes_hi;
    logic        write_ok;
    logic        commit_set;
    logic [2:0]  status_clear;

    assign write_ok     = write_fire & ~write_error;
    assign commit_set   = write_ok & (aw_word == ADDR_CTRL) & w_strb[0] & w_data[0];
    assign status_clear = {3{write_ok & (aw_word == ADDR_STATUS) & w_strb[0]}} & w_data[2:0];

    always_ff @(posedge aclk) begin
        if (!aresetn) begin
            axi_in_reset <= 1'b1;
            cfg_commit   <= 1'b0;
            status       <= '0;
            irq_en       <= RESET_IRQ_EN;
            codes_lo     <= RESET_CODES_LO;
            codes_hi     <= RESET_CODES_HI;
            cfg_scramble <= '0;
            cfg_noise    <= RESET_NOISE;
            cfg_iter     <= '0;
        end else begin
            axi_in_reset <= 1'b0;

            // The core acknowledges only a commit it has seen, so an
            // acknowledge while COMMIT is clear is not applied to a new write.
            if (cfg_commit) begin
                cfg_commit <= ~ack_event;
            end else begin
                cfg_commit <= commit_set;
            end

            // A core event wins over a software clear in the same cycle
            status <= (status & ~status_clear) | error_event;

            if (write_ok) begin
                case (aw_word)
                    ADDR_IRQ_EN: begin
                        if (w_strb[0]) begin
                            irq_en <= w_data[2:0];
                        end
                    end
                    ADDR_CODES_LO: begin
                        codes_lo <= merge(codes_lo, w_data, w_strb);
                    end
                    ADDR_CODES_HI: begin
                        codes_hi <= merge(codes_hi, w_data, w_strb);
                    end
                    ADDR_SCRAMBLE: begin
                        if (w_strb[0]) begin
                            cfg_scramble[7:0] <= w_data[7:0];
                        end
                        if (w_strb[1]) begin
                            cfg_scramble[15:8] <= w_data[15:8];
                        end
                    end
                    ADDR_NOISE: begin
                        if (w_strb[0]) begin
                            cfg_noise[7:0] <= w_data[7:0];
                        end
                        if (w_strb[1]) begin
                            cfg_noise[11:8] <= w_data[11:8];
                        end
                    end
                    ADDR_ITER: begin
                        if (w_strb[0]) begin
                            cfg_iter <= w_data[2:0];
                        end
                    end
                    default: begin
                    end
                endcase
            end
        end
    end

    assign cfg_codes = {codes_hi, codes_lo};

    assign irq = |(status & irq_en);

    // ------------------------------------------------------------------------
    // Read data
    // ------------------------------------------------------------------------

    logic [31:0] read_value;

    always_comb begin
        case (ar_word)
            ADDR_CTRL:     read_value = {31'd0, cfg_commit};
            ADDR_STATUS:   read_value = {23'd0, core_in_reset, 5'd0, status};
            ADDR_IRQ_EN:   read_value = {29'd0, irq_en};
            ADDR_CODES_LO: read_value = codes_lo;
            ADDR_CODES_HI: read_value = codes_hi;
            ADDR_SCRAMBLE: read_value = {16'd0, cfg_scramble};
            ADDR_NOISE:    read_value = {20'd0, cfg_noise};
            ADDR_ITER:     read_value = {29'd0, cfg_iter};
            ADDR_SLOTS:    read_value = {16'd0, slot_count};
            ADDR_VERSION:  read_value = VERSION;
            default:       read_value = '0;
        endcase
    end

    always_ff @(posedge aclk) begin
        if (!aresetn) begin
            ar_full     <= 1'b0;
            rvalid      <= 1'b0;
            s_axi_rdata <= '0;
            r_slverr    <= 1'b0;
        end else begin
            if (s_axi_arvalid && s_axi_arready) begin
                ar_full <= 1'b1;
            end

            if (read_fire) begin
                ar_full     <= 1'b0;
                rvalid      <= 1'b1;
                s_axi_rdata <= read_value;
                r_slverr    <= ~mapped(ar_word);
            end

            if (rvalid && s_axi_rready) begin
                rvalid <= 1'b0;
            end
        end
    end

    always_ff @(posedge aclk) begin
        if (!aresetn) begin
            ar_word <= '0;
        end else if (s_axi_arvalid && s_axi_arready) begin
            ar_word <= s_axi_araddr[7:2];
        end
    end

endmodule
