// ============================================================================
// batumira_jd_tb.sv    Self-checking top-level testbench of the detector
// ============================================================================

`timescale 1ns/1ps

module batumira_jd_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int TAP_WORDS    = 512;
  localparam int SYM_WORDS    = 704;
  localparam int SET_WORDS    = 352;
  localparam int MAX_PASSES   = 8;
  localparam int LANES        = 2;
  localparam int GROUP_WORDS  = LANES / 2;
  localparam int GROUP_CYCLES = 48;
  localparam int LATENCY_MAX  = 80;
  localparam int CASES        = 9;

  localparam int WL0 = 0;
  localparam int WL1 = 1;
  localparam int WL2 = 2;
  localparam int WL3 = 3;
  localparam int OWN = 4;
  localparam int SAT = 5;
  localparam int P1  = 6;
  localparam int P8  = 7;
  localparam int RND = 8;

  localparam logic [7:0] CTRL     = 8'h00;
  localparam logic [7:0] STATUS   = 8'h04;
  localparam logic [7:0] IRQ_EN   = 8'h08;
  localparam logic [7:0] CODES_LO = 8'h10;
  localparam logic [7:0] CODES_HI = 8'h14;
  localparam logic [7:0] SCRAMBLE = 8'h18;
  localparam logic [7:0] NOISE    = 8'h1C;
  localparam logic [7:0] ITER     = 8'h20;
  localparam logic [7:0] SLOTS    = 8'h24;
  localparam logic [7:0] VERSION  = 8'h3C;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // Inputs are driven this long after a clock edge. Verilator runs a resumed
  // process ahead of the design's flip-flops, so a drive at the edge itself
  // would be seen one cycle early.
  localparam realtime DRIVE = 0.1;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic        clk;
  logic        aclk;
  logic        rst_n;
  logic        aresetn;

  logic        fe_tap_valid;
  wire         fe_tap_ready;
  logic        fe_tap_last;
  logic [47:0] fe_tap_data;
  logic        fe_sym_valid;
  wire         fe_sym_ready;
  logic        fe_sym_last;
  logic [27:0] fe_sym_data;

  logic        dec_apr_valid;
  wire         dec_apr_ready;
  logic        dec_apr_last;
  logic [23:0] dec_apr_data;
  wire         dec_ext_valid;
  logic        dec_ext_ready;
  wire         dec_ext_last;
  wire  [23:0] dec_ext_data;

  logic        s_axi_awvalid;
  wire         s_axi_awready;
  logic [7:0]  s_axi_awaddr;
  logic [2:0]  s_axi_awprot;
  logic        s_axi_wvalid;
  wire         s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  wire         s_axi_bvalid;
  logic        s_axi_bready;
  wire  [1:0]  s_axi_bresp;
  logic        s_axi_arvalid;
  wire         s_axi_arready;
  logic [7:0]  s_axi_araddr;
  logic [2:0]  s_axi_arprot;
  wire         s_axi_rvalid;
  logic        s_axi_rready;
  wire  [31:0] s_axi_rdata;
  wire  [1:0]  s_axi_rresp;
  wire         irq;

  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  wire  [7:0]  scan_out;

  batumira_jd dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .aclk          (aclk),
    .aresetn       (aresetn),
    .fe_tap_valid  (fe_tap_valid),
    .fe_tap_ready  (fe_tap_ready),
    .fe_tap_last   (fe_tap_last),
    .fe_tap_data   (fe_tap_data),
    .fe_sym_valid  (fe_sym_valid),
    .fe_sym_ready  (fe_sym_ready),
    .fe_sym_last   (fe_sym_last),
    .fe_sym_data   (fe_sym_data),
    .dec_apr_valid (dec_apr_valid),
    .dec_apr_ready (dec_apr_ready),
    .dec_apr_last  (dec_apr_last),
    .dec_apr_data  (dec_apr_data),
    .dec_ext_valid (dec_ext_valid),
    .dec_ext_ready (dec_ext_ready),
    .dec_ext_last  (dec_ext_last),
    .dec_ext_data  (dec_ext_data),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awprot  (s_axi_awprot),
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
    .s_axi_arprot  (s_axi_arprot),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .irq           (irq),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Run state
  // ==========================================================================

  real   period_ns;
  string test_name;
  int    cycle;
  int    acycle;
  int    errors;
  int    watchdog_cycles;
  bit    check_timing;
  bit    chaos;
  bit    verbose;

  // ==========================================================================
  // Case data
  // ==========================================================================

  logic [63:0] case_codes     [CASES];
  logic [15:0] case_scramble  [CASES];
  logic [11:0] case_noise     [CASES];
  int          case_passes    [CASES];
  bit          case_loaded    [CASES];
  logic [47:0] case_taps      [CASES][TAP_WORDS];
  logic [27:0] case_symbols   [CASES][SYM_WORDS];
  logic [23:0] case_apriori   [CASES][MAX_PASSES * SET_WORDS];
  logic [23:0] case_extrinsic [CASES][MAX_PASSES * SET_WORDS];

  function automatic string case_name(int id);
    case (id)
      WL0:     return "wl0";
      WL1:     return "wl1";
      WL2:     return "wl2";
      WL3:     return "wl3";
      OWN:     return "own";
      SAT:     return "sat";
      P1:      return "p1";
      P8:      return "p8";
      default: return "rnd";
    endcase
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("BENCH ERROR cycle %0d: %s", cycle, message);
  endfunction

  function automatic void note(string message);
    if (verbose)
      $display("cycle %0d: %s", cycle, message);
  endfunction

  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 0;
    $fclose(handle);
    return 1;
  endfunction

  task automatic load_case(int id);
    logic [63:0] config_file    [4];
    logic [47:0] tap_file       [TAP_WORDS];
    logic [27:0] symbol_file    [SYM_WORDS];
    logic [23:0] apriori_file   [MAX_PASSES * SET_WORDS];
    logic [23:0] extrinsic_file [MAX_PASSES * SET_WORDS];
    string folder;
    string name;

    if (case_loaded[id])
      return;
    folder = {"tests/cases/", case_name(id), "/"};
    foreach (config_file[i])
      config_file[i] = '0;
    name = {folder, "config.hex"};
    if (!file_exists(name) || !file_exists({folder, "taps.hex"}) || !file_exists({folder, "symbols.hex"}) ||
        !file_exists({folder, "apriori.hex"}) || !file_exists({folder, "extrinsic.hex"})) begin
      fail({"case files missing in ", folder});
      finish_run();
    end
    $readmemh({folder, "config.hex"}, config_file);
    $readmemh({folder, "taps.hex"}, tap_file);
    $readmemh({folder, "symbols.hex"}, symbol_file);
    $readmemh({folder, "apriori.hex"}, apriori_file);
    $readmemh({folder, "extrinsic.hex"}, extrinsic_file);

    case_codes[id]    = config_file[0];
    case_scramble[id] = config_file[1][15:0];
    case_noise[id]    = config_file[2][11:0];
    case_passes[id]   = int'(config_file[3]);
    if (case_passes[id] < 1 || case_passes[id] > MAX_PASSES) begin
      fail($sformatf("case %s has %0d passes", case_name(id), case_passes[id]));
      case_passes[id] = 1;
    end
    foreach (tap_file[x])
      case_taps[id][x] = tap_file[x];
    foreach (symbol_file[x])
      case_symbols[id][x] = symbol_file[x];
    foreach (apriori_file[x]) begin
      case_apriori[id][x]   = apriori_file[x];
      case_extrinsic[id][x] = extrinsic_file[x];
    end
    case_loaded[id] = 1;
  endtask

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // aclk toggles on every rising edge of clk, so it rises on every second one.
  // Both change in one time step, and flip-flops of both domains sample the
  // same values.
  task automatic run_clocks();
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      aclk = ~aclk;
      cycle++;
      if (aclk)
        acycle++;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  endtask

  task automatic wait_phase(int phase);
    do
      @(posedge clk);
    while (aclk != (phase == 0));
  endtask

  always @(posedge clk) begin
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog after %0d cycles", watchdog_cycles));
      finish_run();
    end
  end

  // ==========================================================================
  // Input streams
  // ==========================================================================

  logic [48:0] tap_queue [$];
  logic [28:0] sym_queue [$];
  logic [24:0] apr_queue [$];
  int          tap_gap;
  int          sym_gap;
  int          apr_gap;
  int          tap_taken;
  int          sym_taken;
  int          tap_slots_taken;
  int          sym_slots_taken;
  int          apr_sets_taken;
  int          apr_last_cycle;
  int          tap_last_cycle;

  function automatic bit gap(int percent);
    return $urandom_range(99) < percent;
  endfunction

  always @(posedge clk) begin
    if (fe_tap_valid && fe_tap_ready) begin
      tap_taken++;
      if (fe_tap_last) begin
        tap_slots_taken++;
        tap_last_cycle = cycle;
        note($sformatf("tap slot %0d ends, %0d transfers in all", tap_slots_taken, tap_taken));
      end
      if (tap_queue.size() > 0)
        void'(tap_queue.pop_front());
    end
    if (chaos) begin
      fe_tap_valid <= gap(50);
      fe_tap_last  <= gap(5);
      fe_tap_data  <= {$urandom, $urandom};
    end else if (!fe_tap_valid || fe_tap_ready || tap_queue.size() == 0) begin
      if (tap_queue.size() > 0 && !gap(tap_gap)) begin
        fe_tap_valid <= 1'b1;
        {fe_tap_last, fe_tap_data} <= tap_queue[0];
      end else begin
        fe_tap_valid <= 1'b0;
        fe_tap_last  <= 1'($urandom);
        fe_tap_data  <= {$urandom, $urandom};
      end
    end
  end

  always @(posedge clk) begin
    if (fe_sym_valid && fe_sym_ready) begin
      sym_taken++;
      if (fe_sym_last) begin
        sym_slots_taken++;
        note($sformatf("symbol slot %0d ends, %0d transfers in all", sym_slots_taken, sym_taken));
      end
      if (sym_queue.size() > 0)
        void'(sym_queue.pop_front());
    end
    if (chaos) begin
      fe_sym_valid <= gap(50);
      fe_sym_last  <= gap(5);
      fe_sym_data  <= 28'($urandom);
    end else if (!fe_sym_valid || fe_sym_ready || sym_queue.size() == 0) begin
      if (sym_queue.size() > 0 && !gap(sym_gap)) begin
        fe_sym_valid <= 1'b1;
        {fe_sym_last, fe_sym_data} <= sym_queue[0];
      end else begin
        fe_sym_valid <= 1'b0;
        fe_sym_last  <= 1'($urandom);
        fe_sym_data  <= 28'($urandom);
      end
    end
  end

  always @(posedge clk) begin
    if (dec_apr_valid && dec_apr_ready) begin
      if (dec_apr_last) begin
        apr_sets_taken++;
        apr_last_cycle = cycle;
        note($sformatf("a-priori set %0d ends", apr_sets_taken));
      end
      if (apr_queue.size() > 0)
        void'(apr_queue.pop_front());
    end
    if (chaos) begin
      dec_apr_valid <= gap(50);
      dec_apr_last  <= gap(5);
      dec_apr_data  <= 24'($urandom);
    end else if (!dec_apr_valid || dec_apr_ready || apr_queue.size() == 0) begin
      if (apr_queue.size() > 0 && !gap(apr_gap)) begin
        dec_apr_valid <= 1'b1;
        {dec_apr_last, dec_apr_data} <= apr_queue[0];
      end else begin
        dec_apr_valid <= 1'b0;
        dec_apr_last  <= 1'($urandom);
        dec_apr_data  <= 24'($urandom);
      end
    end
  end

  // ==========================================================================
  // Extrinsic stream
  // ==========================================================================

  typedef struct {
    int id;
    int pass;
  } pass_t;

  pass_t       expect_queue [$];
  int          ext_word;
  int          passes_expected;
  int          passes_done;
  // Extrinsic words are not judged until the first core reset has acted
  bit          ignore_ext;
  int          group_cycle;
  int          spacing_max;
  int          spacing_min;
  int          latency_max;
  int          latency_count;
  logic        ext_valid_before;
  logic        ext_ready_before;
  logic        ext_last_before;
  logic [23:0] ext_data_before;

  always @(posedge clk) begin
    pass_t       current;
    logic [23:0] expected;
    int          spacing;
    int          latency;

    if (!chaos && !ignore_ext && rst_n && ext_valid_before && !ext_ready_before) begin
      if (!dec_ext_valid)
        fail("dec_ext_valid fell before its word was taken");
      else if (dec_ext_data !== ext_data_before || dec_ext_last !== ext_last_before)
        fail("dec_ext_data changed while dec_ext_ready was low");
    end
    ext_valid_before <= dec_ext_valid;
    ext_ready_before <= dec_ext_ready;
    ext_last_before  <= dec_ext_last;
    ext_data_before  <= dec_ext_data;

    if (dec_ext_valid && dec_ext_ready && !chaos && !ignore_ext) begin
      if (expect_queue.size() == 0) begin
        fail($sformatf("extrinsic word %06x with no pass expected", dec_ext_data));
      end else begin
        current  = expect_queue[0];
        expected = case_extrinsic[current.id][current.pass * SET_WORDS + ext_word];
        if (dec_ext_data !== expected)
          fail($sformatf("%s pass %0d word %0d: dec_ext_data %06x, expected %06x",
                         case_name(current.id), current.pass + 1, ext_word, dec_ext_data, expected));
        if (dec_ext_last !== (ext_word == SET_WORDS - 1))
          fail($sformatf("%s pass %0d word %0d: dec_ext_last %0d",
                         case_name(current.id), current.pass + 1, ext_word, dec_ext_last));

        if (ext_word == 0)
          note($sformatf("%s pass %0d starts", case_name(current.id), current.pass + 1));
        if (ext_word == 0 && current.pass > 0) begin
          latency = cycle - apr_last_cycle;
          latency_count++;
          if (latency > latency_max)
            latency_max = latency;
          if (check_timing && latency > LATENCY_MAX)
            fail($sformatf("%s pass %0d: %0d cycles from the last a-priori transfer to the first extrinsic one",
                           case_name(current.id), current.pass + 1, latency));
        end
        if (ext_word % GROUP_WORDS == 0) begin
          if (ext_word > 0) begin
            spacing = cycle - group_cycle;
            if (spacing > spacing_max)
              spacing_max = spacing;
            if (spacing < spacing_min)
              spacing_min = spacing;
            if (check_timing && spacing != GROUP_CYCLES)
              fail($sformatf("%s pass %0d group %0d: %0d cycles after the group before",
                             case_name(current.id), current.pass + 1, ext_word / GROUP_WORDS, spacing));
          end
          group_cycle = cycle;
        end

        ext_word++;
        if (ext_word == SET_WORDS) begin
          void'(expect_queue.pop_front());
          ext_word = 0;
          passes_done++;
        end
      end
    end
  end

  // ==========================================================================
  // Extrinsic ready
  // ==========================================================================

  // With stall_ready set, dec_ext_ready falls once every few groups, each
  // time at the next of the 48 cycle offsets from a group's first word
  // (stepping by 7), for a length drawn from short, group-long and
  // FIFO-filling ranges.
  bit stall_ready;
  int stall_delay;
  int stall_length;
  int stall_phase;
  int stall_rest;
  int stall_count;
  bit stall_phase_hit [GROUP_CYCLES];
  int ready_group_word;

  function automatic int stall_draw();
    case ($urandom_range(3))
      0:       return $urandom_range(1, 4);
      1:       return $urandom_range(5, 47);
      2:       return $urandom_range(48, 150);
      default: return $urandom_range(150, 400);
    endcase
  endfunction

  always @(posedge clk) begin
    bit group_start;

    group_start = dec_ext_valid && dec_ext_ready && ready_group_word == 0;
    if (dec_ext_valid && dec_ext_ready)
      ready_group_word = dec_ext_last ? 0 : (ready_group_word + 1) % GROUP_WORDS;

    if (chaos) begin
      dec_ext_ready <= gap(60);
    end else if (!stall_ready) begin
      dec_ext_ready <= 1'b1;
    end else if (stall_length > 0) begin
      stall_length--;
      dec_ext_ready <= (stall_length == 0);
    end else begin
      if (stall_rest > 0)
        stall_rest--;
      if (stall_delay < 0 && stall_rest == 0 && group_start)
        stall_delay = stall_phase;
      if (stall_delay == 0) begin
        dec_ext_ready <= 1'b0;
        stall_length = stall_draw();
        stall_phase_hit[stall_phase] = 1;
        stall_phase = (stall_phase + 7) % GROUP_CYCLES;
        stall_delay = -1;
        stall_rest = $urandom_range(40, 200);
        stall_count++;
      end else begin
        if (stall_delay > 0)
          stall_delay--;
        dec_ext_ready <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Reset windows
  // ==========================================================================

  // While a domain is in reset its ready and valid outputs must be low. The
  // core is in reset from the third edge after rst_n is sampled low to the
  // third edge after it is sampled high, the register file likewise with the
  // second aclk edge. Whether the sampling edge counts as the first is left
  // open, so each window holds only the edges that are inside either way.
  int core_window_start;
  int core_window_end;
  int axi_window_start;
  int axi_window_end;

  always @(posedge clk) begin
    if (cycle >= core_window_start && cycle <= core_window_end) begin
      if (fe_tap_ready || fe_sym_ready || dec_apr_ready || dec_ext_valid)
        fail($sformatf("core in reset: ready/valid tap %0d sym %0d apr %0d ext %0d",
                       fe_tap_ready, fe_sym_ready, dec_apr_ready, dec_ext_valid));
      if (fe_tap_valid && fe_tap_ready || fe_sym_valid && fe_sym_ready || dec_apr_valid && dec_apr_ready)
        fail("transfer accepted while the core is in reset");
    end
  end

  always @(posedge aclk) begin
    if (acycle >= axi_window_start && acycle <= axi_window_end) begin
      if (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid || irq)
        fail($sformatf("register file in reset: awready %0d wready %0d arready %0d bvalid %0d rvalid %0d irq %0d",
                       s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid, irq));
    end
  end

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================

  bit          axi_abort;
  bit          axi_dirty;
  bit          b_backpressure;
  bit          r_backpressure;
  int          aw_accept;
  int          w_accept;
  int          ar_accept;
  int          write_accept_cycle;

  task automatic axi_idle();
    s_axi_awvalid = 1'b0;
    s_axi_awaddr  = '0;
    s_axi_awprot  = '0;
    s_axi_wvalid  = 1'b0;
    s_axi_wdata   = '0;
    s_axi_wstrb   = '0;
    s_axi_bready  = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr  = '0;
    s_axi_arprot  = '0;
    s_axi_rready  = 1'b0;
  endtask

  // Order 0 presents AW and W together, 1 AW first, 2 W first. Both tasks
  // start driving at once, so they are called at an aclk edge.
  task automatic axi_write_now(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                               input int order, output logic [1:0] response);
    int address_wait;
    int data_wait;
    int hold;
    int start;

    address_wait = (order == 2) ? $urandom_range(1, 3) : 0;
    data_wait    = (order == 1) ? $urandom_range(1, 3) : 0;
    hold         = b_backpressure ? $urandom_range(0, 4) : 0;
    response     = 2'b11;
    start        = acycle;
    write_accept_cycle = 0;
    fork
      begin
        if (address_wait > 0)
          repeat (address_wait) @(posedge aclk);
        #DRIVE;
        s_axi_awvalid = 1'b1;
        s_axi_awaddr  = address;
        s_axi_awprot  = 3'($urandom);
        forever begin
          @(posedge aclk);
          if (axi_abort || s_axi_awready || acycle - start > 2000)
            break;
        end
        aw_accept = acycle;
        if (cycle > write_accept_cycle)
          write_accept_cycle = cycle;
        #DRIVE;
        s_axi_awvalid = 1'b0;
        s_axi_awaddr  = 8'($urandom);
      end
      begin
        if (data_wait > 0)
          repeat (data_wait) @(posedge aclk);
        #DRIVE;
        s_axi_wvalid = 1'b1;
        s_axi_wdata  = data;
        s_axi_wstrb  = strobe;
        forever begin
          @(posedge aclk);
          if (axi_abort || s_axi_wready || acycle - start > 2000)
            break;
        end
        w_accept = acycle;
        if (cycle > write_accept_cycle)
          write_accept_cycle = cycle;
        #DRIVE;
        s_axi_wvalid = 1'b0;
        s_axi_wdata  = $urandom;
      end
      begin
        #DRIVE;
        s_axi_bready = (hold == 0);
        forever begin
          @(posedge aclk);
          if (axi_abort || acycle - start > 2000)
            break;
          if (s_axi_bvalid && s_axi_bready) begin
            response = s_axi_bresp;
            break;
          end
          if (s_axi_bvalid && hold > 0) begin
            hold--;
            if (hold == 0) begin
              #DRIVE;
              s_axi_bready = 1'b1;
            end
          end
        end
        #DRIVE;
        s_axi_bready = 1'b0;
      end
    join
    if (acycle - start > 2000)
      fail($sformatf("write to %02x took no response", address));
  endtask

  task automatic axi_read_now(input logic [7:0] address, output logic [31:0] data, output logic [1:0] response);
    int hold;
    int start;

    hold     = r_backpressure ? $urandom_range(0, 4) : 0;
    response = 2'b11;
    data     = '0;
    start    = acycle;
    #DRIVE;
    s_axi_arvalid = 1'b1;
    s_axi_araddr  = address;
    s_axi_arprot  = 3'($urandom);
    s_axi_rready  = (hold == 0);
    forever begin
      @(posedge aclk);
      if (axi_abort || s_axi_arready || acycle - start > 2000)
        break;
    end
    ar_accept = acycle;
    #DRIVE;
    s_axi_arvalid = 1'b0;
    s_axi_araddr  = 8'($urandom);
    forever begin
      @(posedge aclk);
      if (axi_abort || acycle - start > 2000)
        break;
      if (s_axi_rvalid && s_axi_rready) begin
        data     = s_axi_rdata;
        response = s_axi_rresp;
        break;
      end
      if (s_axi_rvalid && hold > 0) begin
        hold--;
        if (hold == 0) begin
          #DRIVE;
          s_axi_rready = 1'b1;
        end
      end
    end
    #DRIVE;
    s_axi_rready = 1'b0;
    if (acycle - start > 2000)
      fail($sformatf("read of %02x took no response", address));
  endtask

  task automatic axi_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           input int order, output logic [1:0] response);
    @(posedge aclk);
    axi_write_now(address, data, strobe, order, response);
  endtask

  task automatic axi_read(input logic [7:0] address, output logic [31:0] data, output logic [1:0] response);
    @(posedge aclk);
    axi_read_now(address, data, response);
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data, input logic [1:0] expected = OKAY);
    logic [1:0] response;
    axi_write(address, data, 4'hf, $urandom_range(2), response);
    if (response !== expected)
      fail($sformatf("write %08x to %02x answered %0d, expected %0d", data, address, response, expected));
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] data);
    logic [1:0] response;
    axi_read(address, data, response);
    if (response !== OKAY)
      fail($sformatf("read of %02x answered %0d", address, response));
  endtask

  task automatic reg_check(input logic [7:0] address, input logic [31:0] expected, input logic [31:0] mask = '1);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("register %02x reads %08x, expected %08x", address, data & mask, expected & mask));
  endtask

  // ==========================================================================
  // AXI4-Lite protocol monitor
  // ==========================================================================

  int          aw_count;
  int          w_count;
  int          b_count;
  int          ar_count;
  int          r_count;
  logic        b_pending;
  logic        r_pending;
  logic [1:0]  bresp_before;
  logic [1:0]  rresp_before;
  logic [31:0] rdata_before;

  always @(posedge aclk) begin
    if (!aresetn || axi_dirty || axi_abort) begin
      aw_count  = 0;
      w_count   = 0;
      b_count   = 0;
      ar_count  = 0;
      r_count   = 0;
      b_pending = 1'b0;
      r_pending = 1'b0;
    end else begin
      if (b_pending && (!s_axi_bvalid || s_axi_bresp !== bresp_before))
        fail("write response changed before it was taken");
      if (r_pending && (!s_axi_rvalid || s_axi_rresp !== rresp_before || s_axi_rdata !== rdata_before))
        fail("read response changed before it was taken");
      if (s_axi_awvalid && s_axi_awready)
        aw_count++;
      if (s_axi_wvalid && s_axi_wready)
        w_count++;
      if (s_axi_arvalid && s_axi_arready)
        ar_count++;
      if (s_axi_bvalid && s_axi_bready) begin
        b_count++;
        if (b_count > aw_count || b_count > w_count)
          fail("write response without a write");
      end
      if (s_axi_rvalid && s_axi_rready) begin
        r_count++;
        if (r_count > ar_count)
          fail("read response without a read");
      end
      if (aw_count > b_count + 1 || w_count > b_count + 1)
        fail("second write taken before the first one's response");
      if (ar_count > r_count + 1)
        fail("second read taken before the first one's data");
      b_pending    = s_axi_bvalid && !s_axi_bready;
      r_pending    = s_axi_rvalid && !s_axi_rready;
      bresp_before = s_axi_bresp;
      rresp_before = s_axi_rresp;
      rdata_before = s_axi_rdata;
    end
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Clears everything in flight on the core side. Words that the core takes
  // in the cycles before its reset is synchronized are lost with the slot.
  task automatic forget_core_traffic();
    tap_queue.delete();
    sym_queue.delete();
    apr_queue.delete();
    expect_queue.delete();
    ext_word = 0;
    passes_expected = passes_done;
    ignore_ext = 1;
  endtask

  int core_reset_cycle;

  // Returns on the fourth edge after the assertion, after which the core
  // must refuse every transfer. A slot queued before that edge could lose
  // its first word to a transfer of the dropped one.
  task automatic core_reset_begin(int phase);
    wait_phase(phase);
    #DRIVE;
    rst_n = 1'b0;
    note("rst_n falls");
    core_reset_cycle  = cycle;
    core_window_start = cycle + 5;
    core_window_end   = 32'h7fffffff;
    forget_core_traffic();
    repeat (4) @(posedge clk);
  endtask

  task automatic core_reset_end();
    #DRIVE;
    rst_n = 1'b1;
    note("rst_n rises");
    core_window_end = cycle + 3;
    fork
      begin
        repeat (5) @(posedge clk);
        ignore_ext = 0;
      end
    join_none
  endtask

  task automatic core_reset_hold(int length);
    while (cycle < core_reset_cycle + length)
      @(posedge clk);
  endtask

  task automatic core_reset(int length, int phase);
    core_reset_begin(phase);
    core_reset_hold(length);
    core_reset_end();
  endtask

  task automatic axi_reset_begin(int phase);
    wait_phase(phase);
    #DRIVE;
    aresetn   = 1'b0;
    axi_abort = 1;
    axi_dirty = 0;
    note("aresetn falls");
    axi_window_start = acycle + 4;
    axi_window_end   = 32'h7fffffff;
  endtask

  task automatic axi_reset_end();
    #DRIVE;
    aresetn   = 1'b1;
    axi_abort = 0;
    note("aresetn rises");
    axi_window_end = acycle + 2;
  endtask

  // Length in clk cycles, so that the release can fall between aclk edges.
  task automatic axi_reset(int length, int phase);
    axi_reset_begin(phase);
    repeat (length) @(posedge clk);
    axi_reset_end();
  endtask

  task automatic reset_all();
    fork
      core_reset(20, 0);
      axi_reset(20, 0);
    join
    repeat (8) @(posedge clk);
  endtask

  // ==========================================================================
  // Slots
  // ==========================================================================

  task automatic queue_taps(int id, int count);
    load_case(id);
    for (int x = 0; x < count; x++)
      tap_queue.push_back({x == count - 1, case_taps[id][x % TAP_WORDS]});
  endtask

  task automatic queue_symbols(int id, int count, bit ends = 1);
    load_case(id);
    for (int x = 0; x < count; x++)
      sym_queue.push_back({ends && x == count - 1, case_symbols[id][x % SYM_WORDS]});
  endtask

  task automatic queue_slot(int id, int tap_count = TAP_WORDS, int sym_count = SYM_WORDS);
    queue_taps(id, tap_count);
    queue_symbols(id, sym_count);
  endtask

  task automatic queue_set(int id, int set, int count = SET_WORDS);
    for (int x = 0; x < count; x++)
      apr_queue.push_back({x == count - 1, case_apriori[id][set * SET_WORDS + x % SET_WORDS]});
  endtask

  // A slot that runs. An a-priori error on set error_set (count words, last
  // on the final one) ends the slot after pass error_set + 1. With hold set,
  // the final set is left for the test to queue.
  task automatic expect_slot(int id, int error_set = -1, int error_count = SET_WORDS, bit hold = 0);
    int sets;

    load_case(id);
    sets = (error_set >= 0) ? error_set + 1 : case_passes[id];
    for (int p = 0; p < sets; p++)
      expect_queue.push_back('{id, p});
    for (int s = 0; s < sets; s++) begin
      if (hold && s == sets - 1)
        break;
      queue_set(id, s, (s == error_set) ? error_count : SET_WORDS);
    end
    passes_expected += sets;
  endtask

  task automatic write_config(int id);
    load_case(id);
    reg_write(CODES_LO, case_codes[id][31:0]);
    reg_write(CODES_HI, case_codes[id][63:32]);
    reg_write(SCRAMBLE, {16'h0, case_scramble[id]});
    reg_write(NOISE, {20'h0, case_noise[id]});
    reg_write(ITER, case_passes[id] - 1);
  endtask

  task automatic wait_commit_taken(int limit = 200000);
    logic [31:0] data;
    int          start;

    start = cycle;
    do begin
      reg_read(CTRL, data);
      if (cycle - start > limit) begin
        fail("COMMIT was not taken");
        finish_run();
      end
    end while (data[0]);
  endtask

  task automatic commit_case(int id);
    wait_commit_taken();
    write_config(id);
    reg_write(CTRL, 32'h1);
  endtask

  // The builder has started a slot once it has read the slot's taps, which
  // fe_tap_ready shows by rising after the slot's last tap.
  task automatic wait_taps_read(int slots, int limit = 200000);
    int start;

    start = cycle;
    while (tap_slots_taken < slots) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("tap slot %0d was not taken", slots));
        finish_run();
      end
    end
    repeat (8) @(posedge clk);
    while (!fe_tap_ready) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("tap slot %0d was not read", slots));
        finish_run();
      end
    end
  endtask

  task automatic wait_passes(int count, int limit = 300000);
    int start;

    start = cycle;
    while (passes_done < count) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("%0d of %0d passes seen", passes_done, count));
        finish_run();
      end
    end
  endtask

  task automatic wait_words(int pass_count, int words);
    wait_passes(pass_count);
    while (ext_word < words && passes_done == pass_count)
      @(posedge clk);
  endtask

  task automatic wait_apr_sent(int limit = 300000);
    int start;

    start = cycle;
    while (apr_queue.size() > 0) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("a-priori set not taken, %0d words left", apr_queue.size()));
        finish_run();
      end
    end
  endtask

  // All expected passes seen and every set taken, then a quiet spell in which
  // no word may appear and no set may be awaited.
  task automatic wait_done();
    wait_passes(passes_expected);
    wait_apr_sent();
    repeat (200) @(posedge clk);
    if (dec_apr_ready)
      fail("dec_apr_ready high with no pass left");
    if (dec_ext_valid)
      fail("dec_ext_valid high with no pass left");
  endtask

  // ==========================================================================
  // Status checks
  // ==========================================================================

  // Waits for the given STATUS error bits, checks irq against IRQ_EN and
  // clears them.
  task automatic expect_errors(logic [2:0] bits, logic [2:0] enable = 3'h7, int limit = 5000);
    logic [31:0] data;
    int          start;

    start = cycle;
    do begin
      reg_read(STATUS, data);
      if (cycle - start > limit) begin
        fail($sformatf("STATUS reads %03x, expected error bits %0x", data, bits));
        break;
      end
    end while ((data[2:0] & bits) != bits);
    if (data[2:0] != bits)
      fail($sformatf("STATUS reads %03x, expected error bits %0x alone", data, bits));
    if (irq !== |(data[2:0] & enable))
      fail($sformatf("irq %0d with STATUS %03x and IRQ_EN %0x", irq, data, enable));
    reg_write(STATUS, {29'h0, bits});
    reg_check(STATUS, 32'h0, 32'h7);
    repeat (2) @(posedge aclk);
    if (irq)
      fail("irq high after STATUS was cleared");
  endtask

  task automatic check_quiet_status();
    reg_check(STATUS, 32'h0);
    if (irq)
      fail("irq high with no error");
  endtask

  // ==========================================================================
  // Random start state
  // ==========================================================================

  // Leaves requests half done, so the protocol monitor rests until the next
  // aresetn.
  task automatic axi_chaos(int cycles);
    axi_dirty = 1;
    repeat (cycles) begin
      @(posedge aclk);
      #DRIVE;
      s_axi_awvalid = gap(40);
      s_axi_awaddr  = {2'b0, 4'($urandom), 2'b0};
      s_axi_wvalid  = gap(40);
      s_axi_wdata   = $urandom;
      s_axi_wstrb   = 4'($urandom);
      s_axi_bready  = gap(50);
      s_axi_arvalid = gap(40);
      s_axi_araddr  = 8'($urandom);
      s_axi_rready  = gap(50);
    end
    @(posedge aclk);
    #DRIVE;
    axi_idle();
  endtask

  task automatic stream_chaos(int cycles);
    chaos = 1;
    repeat (cycles) @(posedge clk);
    chaos = 0;
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  // Four workload slots back to back under three configurations, with wl2
  // reusing the configuration of wl1 without a commit.
  task automatic test_workload();
    watchdog_cycles = 320000;
    reset_all();

    commit_case(WL0);
    queue_slot(WL0);
    expect_slot(WL0);

    commit_case(WL1);
    queue_slot(WL1);
    expect_slot(WL1);
    queue_slot(WL2);
    expect_slot(WL2);

    wait_taps_read(3);
    commit_case(WL3);
    queue_slot(WL3);
    expect_slot(WL3);

    wait_done();
    check_quiet_status();
    reg_check(SLOTS, 4);
    $display("FIGURE cycles_per_group %0d", spacing_max);
    $display("FIGURE apr_to_ext_cycles %0d", latency_max);
  endtask

  // Extrinsic back-pressure at every offset within a group, with gaps on
  // every input stream.
  task automatic test_stalls();
    int covered;

    watchdog_cycles = 200000;
    check_timing = 0;
    tap_gap = 30;
    sym_gap = 30;
    apr_gap = 30;
    reset_all();
    stall_ready = 1;

    commit_case(SAT);
    queue_slot(SAT);
    expect_slot(SAT);
    commit_case(OWN);
    queue_slot(OWN);
    expect_slot(OWN);

    wait_done();
    covered = 0;
    foreach (stall_phase_hit[i])
      covered += stall_phase_hit[i];
    $display("stalls: %0d, group offsets covered: %0d of %0d", stall_count, covered, GROUP_CYCLES);
    if (covered != GROUP_CYCLES)
      fail($sformatf("stalls covered %0d of %0d group offsets", covered, GROUP_CYCLES));
    check_quiet_status();
    reg_check(SLOTS, 2);
  endtask

  // Eight passes of p8, then the single pass of rnd, whose residuals put
  // most LLR products one or two LSBs below their rounding point.
  task automatic test_p8();
    watchdog_cycles = 240000;
    reset_all();
    commit_case(P8);
    queue_slot(P8);
    expect_slot(P8);

    wait_taps_read(1);
    commit_case(RND);
    queue_slot(RND);
    expect_slot(RND);

    wait_done();
    check_quiet_status();
    reg_check(SLOTS, 2);
  endtask

  // Slot p1 runs under the reset configuration. Configuration C is committed
  // while wl1 is built and p1 iterates, and must reach wl3 alone.
  task automatic test_commit();
    logic [1:0] response;

    watchdog_cycles = 220000;
    reset_all();
    load_case(WL3);

    queue_slot(P1);
    expect_slot(P1);
    wait_taps_read(1);

    commit_case(WL1);
    queue_slot(WL1);
    expect_slot(WL1);

    wait_commit_taken();
    wait_words(0, 40);
    if (passes_done != 0)
      fail("p1 finished before the commit under test");
    write_config(WL3);
    reg_write(CTRL, 32'h1);
    reg_check(CTRL, 32'h1);

    // staging writes refused while COMMIT is set
    reg_write(NOISE, 32'h0000_0abc, SLVERR);
    reg_write(CODES_LO, 32'h1234_5678, SLVERR);
    axi_write(ITER, 32'h5, 4'h1, 1, response);
    if (response !== SLVERR)
      fail("ITER write with COMMIT set was not refused");
    axi_write(SCRAMBLE, 32'hffff, 4'h3, 2, response);
    if (response !== SLVERR)
      fail("SCRAMBLE write with COMMIT set was not refused");
    reg_check(NOISE, {20'h0, case_noise[WL3]});
    reg_check(CODES_LO, case_codes[WL3][31:0]);
    reg_check(CODES_HI, case_codes[WL3][63:32]);
    reg_check(SCRAMBLE, {16'h0, case_scramble[WL3]});
    reg_check(ITER, case_passes[WL3] - 1);
    reg_write(CTRL, 32'h1);
    reg_check(CTRL, 32'h1);
    if (passes_done != 0)
      fail("p1 finished before the commit checks ended");

    queue_slot(WL3);
    expect_slot(WL3);
    wait_passes(1);
    reg_check(CTRL, 32'h1);
    wait_done();
    reg_check(CTRL, 32'h0);
    check_quiet_status();
    reg_check(SLOTS, 3);
  endtask

  // Early tap and symbol lasts while wl0 iterates, a late tap last just ahead
  // of wl1 and a late symbol last while wl1 is under way. The commit for wl1
  // waits through the dropped slots.
  task automatic test_errors_stream();
    watchdog_cycles = 360000;
    reset_all();

    commit_case(WL0);
    queue_slot(WL0);
    expect_slot(WL0);
    commit_case(WL1);

    // early lasts
    wait_words(0, 10);
    queue_slot(WL3, TAP_WORDS, 300);
    while (sym_slots_taken < 2)
      @(posedge clk);
    expect_errors(3'b010);
    queue_slot(WL2, 100, SYM_WORDS);
    while (tap_slots_taken < 3)
      @(posedge clk);
    expect_errors(3'b001);
    if (passes_done >= 3)
      fail("the early lasts did not meet a running pass of wl0");

    // late tap last
    queue_slot(WL2, TAP_WORDS + 600, SYM_WORDS);
    queue_slot(WL1);
    expect_slot(WL1);
    while (tap_slots_taken < 4)
      @(posedge clk);
    expect_errors(3'b001);

    // late symbol last
    queue_slot(WL3, TAP_WORDS, SYM_WORDS + 150);
    queue_slot(WL2);
    expect_slot(WL2, 2, 200);
    while (sym_slots_taken < 6)
      @(posedge clk);
    expect_errors(3'b010);
    if (passes_done < 3 || passes_done >= 6 && ext_word == 0)
      fail("the late symbol last did not meet wl1 under way");

    wait_done();
    expect_errors(3'b100);
    reg_check(SLOTS, 3);
  endtask

  // A-priori sets with an early and a late last before the final pass, and a
  // late last on a final set.
  task automatic test_errors_apr();
    watchdog_cycles = 200000;
    reset_all();
    reg_write(IRQ_EN, 32'h4);

    commit_case(WL1);
    queue_slot(WL1);
    expect_slot(WL1, 0, 120);
    queue_slot(WL2);
    expect_slot(WL2, 1, SET_WORDS + 200);

    while (apr_sets_taken < 1)
      @(posedge clk);
    expect_errors(3'b100, 3'h4);

    wait_taps_read(2);
    commit_case(WL3);
    queue_slot(WL3);
    expect_slot(WL3, 1, SET_WORDS + 40);

    wait_passes(3);
    while (apr_sets_taken < 3)
      @(posedge clk);
    expect_errors(3'b100, 3'h4);

    wait_done();
    expect_errors(3'b100, 3'h4);
    reg_check(SLOTS, 3);
  endtask

  // rst_n alone: once with a commit pending while wl3 iterates and wl1
  // streams in, once while own iterates and p1 streams in.
  task automatic test_reset_core();
    logic [31:0] data;
    int          taken;
    int          base;

    watchdog_cycles = 230000;
    reset_all();
    load_case(OWN);
    load_case(P1);
    queue_slot(P1, 1, 1);
    expect_errors(3'b011);

    commit_case(WL3);
    queue_slot(WL3);
    expect_slot(WL3);
    wait_commit_taken();
    write_config(OWN);
    reg_write(CTRL, 32'h1);

    // pending commit survives, own streams from the first cycle
    wait_words(1, 30);
    taken = tap_taken;
    queue_slot(WL1);
    while (tap_taken < taken + 300)
      @(posedge clk);
    fork
      begin
        core_reset_begin(0);
        queue_slot(OWN);
        expect_slot(OWN);
        core_reset_hold(40);
        core_reset_end();
      end
      begin
        repeat (16) @(posedge clk);
        reg_read(STATUS, data);
        if (data !== 32'h100)
          fail($sformatf("STATUS reads %08x in core reset, expected 00000100", data));
      end
    join
    repeat (20) @(posedge clk);
    check_quiet_status();
    reg_check(SLOTS, 0);
    wait_commit_taken();

    // no commit pending, error slot in the first cycle
    base = passes_done;
    wait_words(base + 1, 100);
    taken = tap_taken;
    queue_slot(P1);
    while (tap_taken < taken + 300)
      @(posedge clk);
    core_reset_begin(1);
    queue_slot(P1, 1, SYM_WORDS);
    queue_slot(P1);
    expect_slot(P1);
    core_reset_hold(12);
    core_reset_end();
    expect_errors(3'b001);
    wait_done();
    check_quiet_status();
    reg_check(SLOTS, 1);
    reg_check(CTRL, 32'h0);
  endtask

  // aresetn alone: during a commit while wl1 iterates, over the slot start of
  // wl2, and while an erroneous final set of wl2 arrives.
  task automatic test_reset_axi();
    logic [31:0] data;
    logic [1:0]  response;

    watchdog_cycles = 200000;
    reset_all();
    queue_slot(WL1, 1, 1);
    expect_errors(3'b011);

    commit_case(WL1);
    queue_slot(WL1);
    expect_slot(WL1);
    wait_commit_taken();
    queue_taps(WL2, TAP_WORDS);
    queue_symbols(WL2, SYM_WORDS - 1, 0);
    expect_slot(WL2, 2, 40, 1);

    // commit lost with the register file
    wait_words(0, 60);
    write_config(WL3);
    reg_write(CTRL, 32'h1);
    axi_reset(20, 1);
    axi_read_now(CTRL, data, response);
    if (response !== OKAY || data !== 32'h0)
      fail($sformatf("CTRL reads %08x (response %0d) in the first cycle after aresetn", data, response));
    reg_check(CODES_LO, 32'h7654_3210);
    reg_check(CODES_HI, 32'hfedc_ba98);
    reg_check(SCRAMBLE, 32'h0);
    reg_check(NOISE, 32'h100);
    reg_check(ITER, 32'h0);
    reg_check(IRQ_EN, 32'h7);
    check_quiet_status();

    // slot start of wl2 inside the reset
    while (tap_slots_taken < 2 || sym_taken < 704 + 703)
      @(posedge clk);
    axi_reset_begin(0);
    repeat (2) @(posedge clk);
    sym_queue.push_back({1'b1, case_symbols[WL2][SYM_WORDS - 1]});
    repeat (14) @(posedge clk);
    axi_reset_end();
    axi_write_now(NOISE, 32'h055, 4'hf, 0, response);
    if (response !== OKAY)
      fail("NOISE write in the first cycle after aresetn was refused");
    reg_check(NOISE, 32'h055);
    reg_write(NOISE, 32'h100);

    // final set of wl2 with an early last inside the reset
    while (apr_sets_taken < 5 || !dec_apr_ready)
      @(posedge clk);
    axi_reset_begin(0);
    repeat (6) @(posedge clk);
    queue_set(WL2, 2, 40);
    wait_apr_sent();
    repeat (40) @(posedge clk);
    axi_reset_end();
    reg_read(STATUS, data);
    if (data !== 32'h0)
      fail($sformatf("STATUS reads %08x after an error inside aresetn", data));

    wait_done();
    check_quiet_status();
    reg_check(SLOTS, 2);
  endtask

  // Each reset at every clk offset of the two crossings: a commit on its way
  // to the core and an error event on its way to STATUS.
  task automatic test_reset_sweep();
    logic [31:0] data;
    int          taken;

    watchdog_cycles = 340000;
    reset_all();
    load_case(WL2);
    load_case(WL3);

    commit_case(WL1);
    queue_slot(WL1);
    expect_slot(WL1);
    queue_slot(WL2);
    expect_slot(WL2);
    wait_commit_taken();

    // aresetn after a commit write, wl1 running
    wait_words(0, 20);
    for (int offset = 0; offset < 12; offset++) begin
      write_config(WL3);
      reg_write(CTRL, 32'h1);
      repeat (offset) @(posedge clk);
      axi_reset(8, offset % 2);
      reg_check(CTRL, 32'h0);
      reg_check(NOISE, 32'h100);
      check_quiet_status();
    end
    if (passes_done >= 3)
      fail("the aresetn sweep did not meet wl1 under way");

    // aresetn after an error event, with both banks free to take the
    // one-word slots
    wait_done();
    reg_check(SLOTS, 2);
    for (int offset = 0; offset < 12; offset++) begin
      taken = tap_taken;
      queue_slot(WL3, 1, 1);
      while (tap_taken == taken)
        @(posedge clk);
      repeat (offset) @(posedge clk);
      axi_reset(8, offset % 2);
      reg_read(STATUS, data);
      if (data !== 32'h0 && data !== 32'h3)
        fail($sformatf("STATUS reads %08x after aresetn at offset %0d of an error", data, offset));
      reg_write(STATUS, 32'h7);
      queue_slot(WL3, 1, 1);
      expect_errors(3'b011);
    end

    // rst_n after a commit write and after an error event
    write_config(WL3);
    reg_write(CTRL, 32'h1);
    for (int offset = 0; offset < 12; offset++) begin
      reg_write(CTRL, 32'h1);
      repeat (offset) @(posedge clk);
      core_reset(4, offset % 2);
      repeat (4) @(posedge clk);
      reg_check(CTRL, 32'h1);
      check_quiet_status();

      taken = tap_taken;
      queue_slot(WL3, 1, 1);
      while (tap_taken == taken)
        @(posedge clk);
      repeat (offset) @(posedge clk);
      core_reset(4, offset % 2);
      reg_read(STATUS, data);
      if (data !== 32'h0 && data !== 32'h3)
        fail($sformatf("STATUS reads %08x after rst_n at offset %0d of an error", data, offset));
      reg_write(STATUS, 32'h7);
      queue_slot(WL3, 1, 1);
      expect_errors(3'b011);
    end

    // the pending commit reaches wl3 alone
    queue_slot(WL3);
    expect_slot(WL3);
    wait_commit_taken();
    write_config(WL0);
    queue_slot(WL3);
    expect_slot(WL3);
    wait_done();
    check_quiet_status();
    reg_check(SLOTS, 2);
    reg_check(CTRL, 32'h0);
  endtask

  // Random traffic with no reset, then both resets at their minimum length,
  // each alone at both clk phases of an aclk cycle, and both again staggered.
  task automatic test_reset_min();
    logic [31:0] data;
    logic [1:0]  response;

    watchdog_cycles = 80000;
    load_case(P1);
    load_case(WL3);

    fork
      stream_chaos(400);
      axi_chaos(200);
    join
    repeat (2) @(posedge clk);
    fork
      core_reset(4, 0);
      axi_reset(8, 0);
    join
    axi_read_now(VERSION, data, response);
    if (response !== OKAY || data !== 32'h0001_0000)
      fail($sformatf("VERSION reads %08x (response %0d) in the first cycle after both resets", data, response));
    reg_check(CTRL, 32'h0);
    check_quiet_status();
    reg_check(IRQ_EN, 32'h7);
    reg_check(CODES_LO, 32'h7654_3210);
    reg_check(CODES_HI, 32'hfedc_ba98);
    reg_check(SCRAMBLE, 32'h0);
    reg_check(NOISE, 32'h100);
    reg_check(ITER, 32'h0);
    reg_check(SLOTS, 32'h0);

    // rst_n alone, error in its first cycle
    stream_chaos(300);
    repeat (4) @(posedge clk);
    reg_write(STATUS, 32'h7);
    core_reset_begin(1);
    queue_slot(P1, 1, 1);
    core_reset_hold(4);
    core_reset_end();
    expect_errors(3'b011);

    // aresetn alone at both phases
    axi_chaos(100);
    axi_reset(8, 1);
    axi_write_now(NOISE, 32'h0ab, 4'hf, 0, response);
    if (response !== OKAY)
      fail("NOISE write in the first cycle after aresetn was refused");
    reg_check(NOISE, 32'h0ab);
    reg_check(CTRL, 32'h0);
    axi_chaos(100);
    axi_reset(8, 0);
    axi_read_now(NOISE, data, response);
    if (response !== OKAY || data !== 32'h100)
      fail($sformatf("NOISE reads %08x (response %0d) in the first cycle after aresetn", data, response));

    // both, staggered, from random traffic
    fork
      stream_chaos(300);
      axi_chaos(150);
    join
    fork
      begin
        axi_reset_begin(1);
        repeat (8) @(posedge clk);
        axi_reset_end();
        write_config(WL3);
      end
      begin
        repeat (2) @(posedge clk);
        core_reset_begin(0);
        queue_slot(P1);
        expect_slot(P1);
        core_reset_hold(4);
        core_reset_end();
      end
    join
    wait_done();
    check_quiet_status();
    reg_check(SLOTS, 1);
    reg_check(CTRL, 32'h0);
  endtask

  // A tap error whose transfer happens at cycle E, its symbol sent ahead.
  task automatic tap_error_at(int event_cycle);
    int taken;

    taken = sym_taken;
    queue_symbols(P1, 1);
    while (sym_taken == taken)
      @(posedge clk);
    while (cycle < event_cycle - 1)
      @(posedge clk);
    if (!fe_tap_ready)
      fail("fe_tap_ready low ahead of a timed tap error");
    queue_taps(P1, 1);
    taken = tap_slots_taken;
    while (tap_slots_taken == taken)
      @(posedge clk);
  endtask

  // TAP_ERR set by the core in the cycle that a write clears it. The set and
  // clear latencies are measured at irq, whose own delay then cancels, and
  // the error is swept across the clear. Every outcome must follow from the
  // two measured times, with a tie keeping the bit set.
  task automatic test_status_collision();
    int set_latency [2];
    int clear_latency;
    int write_delay;
    int base;
    int target;
    int offset_found;
    int ties;
    int rise;
    bit expected;
    logic [31:0] data;
    logic [1:0]  response;

    reg_write(IRQ_EN, 32'h1);
    reg_write(STATUS, 32'h7);

    // set latency at both clk phases
    for (int phase = 0; phase < 2; phase++) begin
      @(posedge aclk);
      repeat (8) @(posedge clk);
      tap_error_at(cycle + 6 + phase);
      do
        @(posedge aclk);
      while (!irq);
      rise = cycle;
      set_latency[((tap_last_cycle % 2) == (rise % 2)) ? 0 : 1] = rise - tap_last_cycle;
      reg_write(STATUS, 32'h7);
      repeat (4) @(posedge aclk);
    end

    // clear latency
    tap_error_at(cycle + 10);
    while (!irq)
      @(posedge clk);
    @(posedge aclk);
    base = cycle;
    fork
      axi_write_now(STATUS, 32'h1, 4'hf, 0, response);
      begin
        do
          @(posedge aclk);
        while (irq);
        rise = cycle;
      end
    join
    clear_latency = rise - write_accept_cycle;
    write_delay   = write_accept_cycle - base;
    reg_write(STATUS, 32'h7);
    note($sformatf("STATUS set latency %0d/%0d, clear latency %0d, write acceptance %0d",
                   set_latency[0], set_latency[1], clear_latency, write_delay));

    // sweep
    ties = 0;
    for (int offset = -5; offset <= 5; offset++) begin
      tap_error_at(cycle + 10);
      while (!irq)
        @(posedge clk);
      @(posedge aclk);
      base   = cycle;
      target = base + 16 + write_delay + clear_latency + offset;
      offset_found = 0;
      for (int event_cycle = base + 4; event_cycle < base + 60; event_cycle++) begin
        if (event_cycle + set_latency[((event_cycle - base) % 2 == 0) ? 0 : 1] == target) begin
          offset_found = event_cycle;
          break;
        end
      end
      if (offset_found == 0) begin
        reg_write(STATUS, 32'h7);
        continue;
      end
      fork
        begin
          repeat (8) @(posedge aclk);
          axi_write_now(STATUS, 32'h1, 4'hf, 0, response);
        end
        tap_error_at(offset_found);
      join
      repeat (20) @(posedge aclk);
      rise = tap_last_cycle + set_latency[((tap_last_cycle - base) % 2 == 0) ? 0 : 1];
      expected = rise >= write_accept_cycle + clear_latency;
      if (rise == write_accept_cycle + clear_latency)
        ties++;
      reg_read(STATUS, data);
      if (data[0] !== expected)
        fail($sformatf("TAP_ERR %0d after an error %0d cycles from its clear, expected %0d",
                       data[0], rise - write_accept_cycle - clear_latency, expected));
      reg_write(STATUS, 32'h7);
    end
    $display("STATUS set and clear met in the same cycle %0d times", ties);
    if (ties == 0)
      fail("an error never met its clear in one cycle");
    reg_write(IRQ_EN, 32'h7);
    check_quiet_status();
  endtask

  // Register map, strobes, RW1C, unmapped addresses, write orders,
  // back-pressure and a read meeting a write.
  task automatic test_axi();
    logic [7:0]  rw        [5] = '{CODES_LO, CODES_HI, SCRAMBLE, NOISE, ITER};
    logic [31:0] masks     [5] = '{32'hffff_ffff, 32'hffff_ffff, 32'h0000_ffff, 32'h0000_0fff, 32'h0000_0007};
    logic [31:0] model     [5];
    logic [31:0] pattern;
    logic [31:0] data;
    logic [31:0] old_value;
    logic [1:0]  response;
    logic [3:0]  strobe;
    logic [31:0] byte_mask;
    logic [31:0] held_value;
    logic [31:0] next_value;
    int          same_cycle;

    watchdog_cycles = 20000;
    reset_all();
    b_backpressure = 1;
    r_backpressure = 1;

    // reset values
    reg_check(CTRL, 32'h0);
    reg_check(STATUS, 32'h0);
    reg_check(IRQ_EN, 32'h7);
    reg_check(CODES_LO, 32'h7654_3210);
    reg_check(CODES_HI, 32'hfedc_ba98);
    reg_check(SCRAMBLE, 32'h0);
    reg_check(NOISE, 32'h100);
    reg_check(ITER, 32'h0);
    reg_check(SLOTS, 32'h0);
    reg_check(VERSION, 32'h0001_0000);
    if (irq)
      fail("irq high after reset");

    // staging registers, every write order
    model = '{32'h7654_3210, 32'hfedc_ba98, 32'h0, 32'h100, 32'h0};
    for (int round = 0; round < 6; round++) begin
      foreach (rw[i]) begin
        case (round)
          0:       pattern = 32'hffff_ffff;
          1:       pattern = 32'h0;
          2:       pattern = 32'ha5a5_a5a5;
          3:       pattern = 32'h5a5a_5a5a;
          default: pattern = $urandom;
        endcase
        axi_write(rw[i], pattern, 4'hf, (round + i) % 3, response);
        if (response !== OKAY)
          fail($sformatf("write to %02x answered %0d", rw[i], response));
        model[i] = pattern & masks[i];
      end
      foreach (rw[i])
        reg_check(rw[i], model[i]);
    end

    // write strobes
    for (int round = 0; round < 16; round++) begin
      foreach (rw[i]) begin
        strobe  = 4'(round);
        pattern = $urandom;
        byte_mask = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
        axi_write(rw[i], pattern, strobe, $urandom_range(2), response);
        if (response !== OKAY)
          fail($sformatf("write to %02x with strobes %0x answered %0d", rw[i], strobe, response));
        model[i] = ((model[i] & ~byte_mask) | (pattern & byte_mask)) & masks[i];
      end
      foreach (rw[i])
        reg_check(rw[i], model[i]);
    end

    // interrupt enable
    reg_write(IRQ_EN, 32'hffff_fff8);
    reg_check(IRQ_EN, 32'h0);
    reg_write(IRQ_EN, 32'hffff_ffff);
    reg_check(IRQ_EN, 32'h7);
    axi_write(IRQ_EN, 32'h0, 4'he, 0, response);
    reg_check(IRQ_EN, 32'h7);

    // read-only registers
    reg_write(SLOTS, 32'hffff_ffff);
    reg_check(SLOTS, 32'h0);
    reg_write(VERSION, 32'h0);
    reg_check(VERSION, 32'h0001_0000);
    reg_write(STATUS, 32'hffff_ffff);
    reg_check(STATUS, 32'h0);

    // unmapped addresses
    for (int address = 0; address < 256; address += 4) begin
      if (address inside {CTRL, STATUS, IRQ_EN, CODES_LO, CODES_HI, SCRAMBLE, NOISE, ITER, SLOTS, VERSION})
        continue;
      axi_read(8'(address), data, response);
      if (response !== SLVERR || data !== 32'h0)
        fail($sformatf("read of unmapped %02x answered %0d with %08x", address, response, data));
      axi_write(8'(address), 32'hffff_ffff, 4'hf, address % 3, response);
      if (response !== SLVERR)
        fail($sformatf("write to unmapped %02x answered %0d", address, response));
    end
    foreach (rw[i])
      reg_check(rw[i], model[i]);
    reg_check(IRQ_EN, 32'h7);
    reg_check(CTRL, 32'h0);

    // address bits 1:0 ignored
    for (int low = 1; low < 4; low++) begin
      reg_check(CODES_LO | 8'(low), model[0]);
      reg_check(VERSION | 8'(low), 32'h0001_0000);
      axi_read(8'h0c | 8'(low), data, response);
      if (response !== SLVERR || data !== 32'h0)
        fail($sformatf("read of unmapped %02x answered %0d with %08x", 8'h0c | 8'(low), response, data));
    end
    pattern = $urandom & masks[3];
    axi_write(NOISE | 8'h2, pattern, 4'hf, 0, response);
    if (response !== OKAY)
      fail("write to NOISE with address bit 1 set was refused");
    model[3] = pattern;
    reg_check(NOISE, model[3]);

    // error bits, irq and RW1C
    queue_slot(P1, 1, 1);
    expect_errors(3'b011);
    queue_slot(P1, 1, 1);
    repeat (40) @(posedge clk);
    reg_check(STATUS, 32'h3);
    if (!irq)
      fail("irq low with TAP_ERR and SYM_ERR set");
    reg_write(STATUS, 32'h0);
    reg_check(STATUS, 32'h3);
    axi_write(STATUS, 32'h1, 4'h0, 0, response);
    reg_check(STATUS, 32'h3);
    reg_write(STATUS, 32'h1);
    reg_check(STATUS, 32'h2);
    if (!irq)
      fail("irq low with SYM_ERR set");
    reg_write(IRQ_EN, 32'h5);
    repeat (2) @(posedge aclk);
    if (irq)
      fail("irq high with SYM_ERR masked");
    reg_write(IRQ_EN, 32'h7);
    repeat (2) @(posedge aclk);
    if (!irq)
      fail("irq low with SYM_ERR enabled");
    reg_write(STATUS, 32'h2);
    check_quiet_status();
    test_status_collision();

    // next write data offered while a write waits for its address
    held_value = $urandom & masks[3];
    next_value = $urandom & masks[2];
    @(posedge aclk);
    #DRIVE;
    s_axi_wvalid = 1'b1;
    s_axi_wdata  = held_value;
    s_axi_wstrb  = 4'hf;
    do
      @(posedge aclk);
    while (!s_axi_wready);
    #DRIVE;
    s_axi_wdata = next_value;
    repeat (3) begin
      @(posedge aclk);
      if (s_axi_wready)
        fail("write data taken while the data of another write is held");
    end
    #DRIVE;
    s_axi_awvalid = 1'b1;
    s_axi_awaddr  = NOISE;
    s_axi_bready  = 1'b1;
    do begin
      @(posedge aclk);
      if (s_axi_wready)
        fail("write data taken while the data of another write is held");
      if (s_axi_awready) begin
        #DRIVE;
        s_axi_awvalid = 1'b0;
      end
    end while (!s_axi_bvalid);
    if (s_axi_bresp !== OKAY)
      fail($sformatf("NOISE write with its data ahead answered %0d", s_axi_bresp));
    do
      @(posedge aclk);
    while (!s_axi_wready);
    #DRIVE;
    s_axi_wvalid  = 1'b0;
    s_axi_awvalid = 1'b1;
    s_axi_awaddr  = SCRAMBLE;
    do
      @(posedge aclk);
    while (!s_axi_awready);
    #DRIVE;
    s_axi_awvalid = 1'b0;
    do
      @(posedge aclk);
    while (!s_axi_bvalid);
    if (s_axi_bresp !== OKAY)
      fail($sformatf("SCRAMBLE write with its data ahead answered %0d", s_axi_bresp));
    #DRIVE;
    s_axi_bready = 1'b0;
    model[3] = held_value;
    model[2] = next_value;
    reg_check(NOISE, model[3]);
    reg_check(SCRAMBLE, model[2]);

    // a read and a write of one register in one cycle
    same_cycle = 0;
    for (int round = 0; round < 12; round++) begin
      int slot;
      slot = round % 5;
      old_value = model[slot];
      pattern = $urandom & masks[slot];
      @(posedge aclk);
      fork
        axi_write_now(rw[slot], pattern, 4'hf, 0, response);
        axi_read_now(rw[slot], data, response);
      join
      if (ar_accept == (aw_accept > w_accept ? aw_accept : w_accept)) begin
        same_cycle++;
        if (data !== old_value)
          fail($sformatf("read meeting a write of %02x returned %08x, expected the old %08x", rw[slot], data, old_value));
      end else if (ar_accept < (aw_accept > w_accept ? aw_accept : w_accept)) begin
        if (data !== old_value)
          fail($sformatf("read before a write of %02x returned %08x, expected %08x", rw[slot], data, old_value));
      end else if (data !== pattern) begin
        fail($sformatf("read after a write of %02x returned %08x, expected %08x", rw[slot], data, pattern));
      end
      model[slot] = pattern;
      reg_check(rw[slot], pattern);
    end
    $display("read and write met in %0d of 12 rounds", same_cycle);
    if (same_cycle == 0)
      fail("a read and a write were never accepted in one cycle");

    // COMMIT held without a slot start, cleared by aresetn alone
    reg_write(CTRL, 32'h1);
    reg_check(CTRL, 32'h1);
    reg_write(CTRL, 32'h1);
    reg_check(CTRL, 32'h1);
    reg_write(CTRL, 32'h0);
    reg_check(CTRL, 32'h1);
    reg_write(NOISE, 32'h123, SLVERR);
    axi_write(CODES_HI, 32'h0, 4'h0, 1, response);
    if (response !== SLVERR)
      fail("staging write without strobes was not refused with COMMIT set");
    reg_check(NOISE, model[3]);
    reg_check(CODES_HI, model[1]);
    axi_reset(8, 1);
    reg_check(CTRL, 32'h0);
    reg_check(NOISE, 32'h100);
    reg_check(CODES_LO, 32'h7654_3210);
    reg_check(STATUS, 32'h0);

    // CORE_RESET
    fork
      core_reset(60, 0);
      begin
        repeat (20) @(posedge clk);
        reg_check(STATUS, 32'h100);
      end
    join
    repeat (20) @(posedge clk);
    reg_check(STATUS, 32'h0);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  task automatic finish_run();
    $display("%s: %0d cycles, %0d passes checked, group spacing %0d to %0d, worst a-priori to extrinsic %0d over %0d passes",
             test_name, cycle, passes_done, spacing_min, spacing_max, latency_max, latency_count);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in %s", errors, test_name);
    $finish;
  endtask

  initial begin
    int seed;

    period_ns = 8.138;
    void'($value$plusargs("period_ns=%f", period_ns));
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));

    clk             = 1'b0;
    aclk            = 1'b0;
    rst_n           = 1'b1;
    aresetn         = 1'b1;
    scan_en         = 1'b0;
    test_mode       = 1'b0;
    scan_in         = '0;
    fe_tap_valid    = 1'b0;
    fe_tap_last     = 1'b0;
    fe_tap_data     = '0;
    fe_sym_valid    = 1'b0;
    fe_sym_last     = 1'b0;
    fe_sym_data     = '0;
    dec_apr_valid   = 1'b0;
    dec_apr_last    = 1'b0;
    dec_apr_data    = '0;
    dec_ext_ready   = 1'b1;
    axi_idle();

    cycle             = 0;
    acycle            = 0;
    errors            = 0;
    watchdog_cycles   = 100000;
    check_timing      = 1;
    chaos             = 0;
    tap_gap           = 0;
    sym_gap           = 0;
    apr_gap           = 0;
    tap_taken         = 0;
    sym_taken         = 0;
    tap_slots_taken   = 0;
    sym_slots_taken   = 0;
    apr_sets_taken    = 0;
    apr_last_cycle    = 0;
    ext_word          = 0;
    passes_expected   = 0;
    passes_done       = 0;
    ignore_ext        = 1;
    group_cycle       = 0;
    spacing_max       = 0;
    spacing_min       = 32'h7fffffff;
    latency_max       = 0;
    latency_count     = 0;
    ext_valid_before  = 1'b0;
    ext_ready_before  = 1'b0;
    ext_last_before   = 1'b0;
    ext_data_before   = '0;
    stall_ready       = 0;
    stall_delay       = -1;
    stall_length      = 0;
    stall_phase       = 0;
    stall_rest        = 0;
    stall_count       = 0;
    ready_group_word  = 0;
    core_window_start = 32'h7fffffff;
    core_window_end   = 0;
    axi_window_start  = 32'h7fffffff;
    axi_window_end    = 0;
    axi_abort         = 0;
    axi_dirty         = 0;
    b_backpressure    = 0;
    r_backpressure    = 0;
    aw_accept         = 0;
    w_accept          = 0;
    ar_accept         = 0;
    write_accept_cycle = 0;
    tap_last_cycle    = 0;
    aw_count          = 0;
    w_count           = 0;
    b_count           = 0;
    ar_count          = 0;
    r_count           = 0;
    b_pending         = 1'b0;
    r_pending         = 1'b0;
    foreach (case_loaded[i])
      case_loaded[i] = 0;
    foreach (stall_phase_hit[i])
      stall_phase_hit[i] = 0;

    fork
      run_clocks();
    join_none

    case (test_name)
      "workload":      test_workload();
      "stalls":        test_stalls();
      "p8":            test_p8();
      "commit":        test_commit();
      "errors_stream": test_errors_stream();
      "errors_apr":    test_errors_apr();
      "reset_core":    test_reset_core();
      "reset_axi":     test_reset_axi();
      "reset_sweep":   test_reset_sweep();
      "reset_min":     test_reset_min();
      "axi":           test_axi();
      default:         fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
