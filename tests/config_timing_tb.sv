// Directed testbench for swap, reset and SRAM access timing through the column stages.
`timescale 1ns/1ps
module config_timing_tb;
  import txdfe_pkg::*;

  localparam int HORIZON = 40000;           // clk cycles that the schedule can hold
  localparam int TAKE_CYCLE = PKT_LEAD + 1; // tile cycle of the take after a packet start in port cycle P
  localparam real CLK_PERIOD = 0.9375;
  localparam real PCLK_PERIOD = 4.0;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n;
  logic presetn = 1'b0;
  logic [CHAINS*MDM_W-1:0] mdm_sample;
  logic [RADIOS-1:0] mdm_pkt_start;
  logic [RADIOS*7-1:0] mdm_punct_idx;
  logic [CHAINS*LANE_W-1:0] dac_sample;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [15:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic [TOP_SCAN_CHAINS-1:0] scan_out;

  txdfe_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .mdm_sample    (mdm_sample),
    .mdm_pkt_start (mdm_pkt_start),
    .mdm_punct_idx (mdm_punct_idx),
    .dac_sample    (dac_sample),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #0.3;
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  // SCHEDULE OF PORT CYCLES
  bit strobe_map [CHAINS][HORIZON];
  bit start_map [RADIOS][HORIZON];
  logic [6:0] index_map [RADIOS][HORIZON];
  bit reset_map [HORIZON];                  // 1 where rst_n is low

  longint cycle = 0;
  int failures = 0;
  int checks = 0;
  string test_name = "packets";

  function automatic void fail(string message);
    failures++;
    if (failures <= 40) $display("FAIL cycle %0d: %s", cycle, message);
  endfunction

  function automatic void check(bit condition, string message);
    checks++;
    if (!condition) fail(message);
  endfunction

  always @(posedge clk) cycle <= cycle + 1;

  // Port cycle n is driven at the falling edge inside it and sampled at the rising edge that ends it.
  always @(negedge clk) begin
    int n;
    n = int'(cycle);
    if (n < HORIZON) begin
      rst_n = !reset_map[n];
      for (int c = 0; c < CHAINS; c++) begin
        mdm_sample[MDM_W*c +: MDM_W] = {strobe_map[c][n], 12'(n * 7 + c), 12'(n * 3 - c)};
      end
      for (int r = 0; r < RADIOS; r++) begin
        mdm_pkt_start[r] = start_map[r][n];
        mdm_punct_idx[7*r +: 7] = start_map[r][n] ? index_map[r][n] : 7'(n);
      end
    end
  end

  // STIMULUS HELPERS
  localparam bit [4:0] FIRST_PATTERNS [6] = '{5'b11100, 5'b11010, 5'b11001, 5'b10110, 5'b10101, 5'b10011};

  // A stream of count strobes from port cycle first, five-cycle pattern with the oldest cycle in bit 4.
  function automatic int add_stream(int c, int first, bit [4:0] pattern, int count);
    int n;
    int placed;
    n = first;
    placed = 0;
    while (placed < count) begin
      if (pattern[4 - ((n - first) % 5)]) begin
        strobe_map[c][n] = 1'b1;
        placed++;
      end
      n++;
    end
    return n - 1;
  endfunction

  // The same, with every strobe up to port cycle last
  function automatic void add_stream_until(int c, int first, bit [4:0] pattern, int last);
    for (int n = first; n <= last; n++) begin
      if (pattern[4 - ((n - first) % 5)]) strobe_map[c][n] = 1'b1;
    end
  endfunction

  function automatic void add_packet(int r, int at, int index);
    start_map[r][at] = 1'b1;
    index_map[r][at] = 7'(index);
  endfunction

  // EXPECTED TAKES AND NCO TAKES, per chain
  int expect_take [CHAINS][$];
  bit observe_takes = 1'b1;
  int take_count [CHAINS];
  int last_take [CHAINS];

  function automatic void expect_packet(int r, int take_at);
    for (int k = 0; k < CHAINS_PER_RADIO; k++) expect_take[CHAINS_PER_RADIO * r + k].push_back(take_at);
  endfunction

  // SRAM CONTENTS AS WRITTEN
  logic [63:0] sram_word [RADIOS][256];

  // MONITORS
  logic [CHAINS-1:0] take_now;
  logic [CHAINS-1:0] take_nco_now;
  logic [CHAINS-1:0] tile_rst_now;
  logic [COLUMNS-1:0] column_rst_now;
  logic [CHAINS*24-1:0] frequency_now;
  logic [CHAINS*20-1:0] zero_now;
  logic [CHAINS*16-1:0] pole_now;
  logic [CHAINS*36-1:0] shadow_now;
  logic [RADIOS-1:0] loader_rst_now;

  for (genvar c = 0; c < CHAINS; c++) begin : g_probe
    assign take_now[c] = dut.g_chain[c].u_tile.take;
    assign take_nco_now[c] = dut.g_chain[c].u_tile.take_nco;
    assign tile_rst_now[c] = dut.g_chain[c].u_tile.rst_q;
    assign frequency_now[24*c +: 24] = dut.g_chain[c].u_tile.u_config.frequency_q;
    assign zero_now[20*c +: 20] = {dut.g_chain[c].u_tile.g_section[0].u_notch.zero_act_im,
                                   dut.g_chain[c].u_tile.g_section[0].u_notch.zero_act_re};
    assign pole_now[16*c +: 16] = dut.g_chain[c].u_tile.u_config.g_section[0].pole_packet_q;
    assign shadow_now[36*c +: 36] = dut.g_chain[c].u_tile.u_config.g_section[0].beat0_q;
  end

  logic [CHAINS*16-1:0] pole_second_now;

  for (genvar c = 0; c < CHAINS; c++) begin : g_second_probe
    if (NOTCH_SECTIONS > 1) begin : g_present
      assign pole_second_now[16*c +: 16] = dut.g_chain[c].u_tile.u_config.g_section[1].pole_packet_q;
    end else begin : g_absent
      assign pole_second_now[16*c +: 16] = '0;
    end
  end

  for (genvar k = 0; k < COLUMNS; k++) begin : g_column_probe
    assign column_rst_now[k] = dut.g_column[k].u_column_stage.tile_rst_n;
  end

  for (genvar r = 0; r < RADIOS; r++) begin : g_radio_probe
    assign loader_rst_now[r] = dut.g_radio[r].u_loader.rst_q;
  end

  // Takes, checked against the expected cycle at the edge that ends the cycle
  always @(posedge clk) begin
    if (observe_takes) begin
      for (int c = 0; c < CHAINS; c++) begin
        if (take_now[c] === 1'b1) begin
          take_count[c]++;
          last_take[c] = int'(cycle);
          if (expect_take[c].size() == 0) begin
            fail($sformatf("chain %0d takes a swap in cycle %0d, none expected", c, cycle));
          end else if (expect_take[c][0] != int'(cycle)) begin
            fail($sformatf("chain %0d takes a swap in cycle %0d, expected in cycle %0d", c, cycle, expect_take[c][0]));
            void'(expect_take[c].pop_front());
          end else begin
            checks++;
            void'(expect_take[c].pop_front());
          end
        end
        while (expect_take[c].size() > 0 && expect_take[c][0] < int'(cycle)) begin
          fail($sformatf("chain %0d took no swap in cycle %0d", c, expect_take[c][0]));
          void'(expect_take[c].pop_front());
        end
      end
    end
  end

  // Reset distribution: every column stage and every tile and loader see the same reset in every cycle
  always @(posedge clk) begin
    if (cycle > 4) begin
      check(column_rst_now == {COLUMNS{column_rst_now[0]}},
            $sformatf("column stages disagree on the tile reset: %b", column_rst_now));
      check(tile_rst_now == {CHAINS{tile_rst_now[0]}}, $sformatf("tiles leave or enter reset apart: %b", tile_rst_now));
      check(loader_rst_now == {RADIOS{tile_rst_now[0]}},
            $sformatf("loaders %b and tiles %b see reset in different cycles", loader_rst_now, tile_rst_now[0]));
    end
  end

  // Coefficients of every take, checked two cycles after it against the SRAM word of the packet
  int packet_index [CHAINS][$];

  function automatic void expect_set(int r, int index);
    for (int k = 0; k < CHAINS_PER_RADIO; k++) packet_index[CHAINS_PER_RADIO * r + k].push_back(index);
  endfunction

  always @(posedge clk) begin
    for (int c = 0; c < CHAINS; c++) begin
      // A reset right after the take clears the active set, so the check needs the tile running
      if (observe_takes && last_take[c] == int'(cycle) - 2 && packet_index[c].size() > 0) begin
        int r;
        int index;
        logic [63:0] word;
        r = c / CHAINS_PER_RADIO;
        index = packet_index[c].pop_front();
        word = sram_word[r][2 * index];
        if (tile_rst_now[c]) begin
          check(pole_now[16*c +: 16] == word[35:20],
                $sformatf("chain %0d pole %h after take, SRAM set %0d has %h", c, pole_now[16*c +: 16], index,
                          word[35:20]));
          check(zero_now[20*c +: 20] == word[19:0],
                $sformatf("chain %0d zero %h after take, SRAM set %0d has %h", c, zero_now[20*c +: 20], index,
                          word[19:0]));
          if (NOTCH_SECTIONS > 1) begin
            check(pole_second_now[16*c +: 16] == sram_word[r][2 * index + 1][35:20],
                  $sformatf("chain %0d second section pole %h after take, SRAM set %0d has %h", c,
                            pole_second_now[16*c +: 16], index, sram_word[r][2 * index + 1][35:20]));
          end
        end
      end
    end
  end

  // Beats at the tile ports in P + 7, 9, 11 and 13 (9 and 13 with two sections only), on the first chain of each radio
  int beat_expect [RADIOS][$];
  bit beats_on = 1'b0;

  function automatic void expect_beats(int r, int at);
    beat_expect[r].push_back(at + 7);
    if (NOTCH_SECTIONS > 1) beat_expect[r].push_back(at + 9);
    beat_expect[r].push_back(at + 11);
    if (NOTCH_SECTIONS > 1) beat_expect[r].push_back(at + 13);
  endfunction

  for (genvar r = 0; r < RADIOS; r++) begin : g_beat_probe
    always @(posedge clk) begin
      if (beats_on && dut.g_chain[CHAINS_PER_RADIO * r].u_tile.cfg_valid
          && dut.g_chain[CHAINS_PER_RADIO * r].u_tile.cfg_addr < 4'd8) begin
        if (beat_expect[r].size() == 0) begin
          fail($sformatf("radio %0d beat at the tile ports in cycle %0d, none expected", r, cycle));
        end else begin
          check(beat_expect[r][0] == int'(cycle),
                $sformatf("radio %0d beat at the tile ports in cycle %0d, expected %0d", r, cycle, beat_expect[r][0]));
          void'(beat_expect[r].pop_front());
        end
      end
    end
  end

  // APB
  task automatic apb(input bit write, input logic [15:0] address, input logic [31:0] data,
                     output logic [31:0] read_data, output bit error);
    int waits;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge pclk);
    apb_penable = 1'b1;
    waits = 0;
    while (apb_pready !== 1'b1 && waits < 400) begin
      @(negedge pclk);
      waits++;
    end
    if (waits >= 400) fail($sformatf("APB transfer to %h never ends", address));
    read_data = apb_prdata;
    error = apb_pslverr;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(logic [15:0] address, logic [31:0] data);
    logic [31:0] unused;
    bit error;
    apb(1'b1, address, data, unused, error);
    check(!error, $sformatf("APB write to %h ends with an error", address));
  endtask

  task automatic apb_read(input logic [15:0] address, output logic [31:0] data);
    bit error;
    apb(1'b0, address, 32'h0, data, error);
    check(!error, $sformatf("APB read of %h ends with an error", address));
  endtask

  function automatic logic [15:0] sram_address(int r, int w, bit high);
    return 16'((r == 0 ? 16'h1000 : 16'h2000) + 8 * w + (high ? 4 : 0));
  endfunction

  task automatic sram_write(int r, int w, logic [63:0] word);
    apb_write(sram_address(r, w, 1'b0), word[31:0]);
    apb_write(sram_address(r, w, 1'b1), word[63:32]);
    sram_word[r][w] = word;
  endtask

  task automatic sram_check(int r, int w);
    logic [31:0] low;
    logic [31:0] high;
    apb_read(sram_address(r, w, 1'b0), low);
    apb_read(sram_address(r, w, 1'b1), high);
    check({high, low} == sram_word[r][w],
          $sformatf("SRAM%0d word %0d reads %h, written %h", r, w, {high, low}, sram_word[r][w]));
  endtask

  function automatic logic [63:0] random_word();
    return {$urandom(), $urandom()};
  endfunction

  task automatic load_sets();
    for (int r = 0; r < RADIOS; r++) begin
      for (int index = 0; index < 8; index++) begin
        sram_write(r, 2 * index, random_word());
        sram_write(r, 2 * index + 1, random_word());
      end
    end
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_until(int n);
    while (int'(cycle) < n) @(posedge clk);
  endtask

  task automatic release_resets();
    presetn = 1'b0;
    for (int n = 0; n < 40; n++) reset_map[n] = 1'b1;
    wait_cycles(24);
    presetn = 1'b1;
    wait_until(60);
  endtask

  // PACKETS: both radios, all tiles, every pattern that starts with a strobe, in and out of a stream
  task automatic test_packets();
    int base;
    int last;
    release_resets();
    load_sets();
    beats_on = 1'b1;
    base = int'(cycle) + 20;

    // Separate streams, one packet each, radios in the same cycle and apart
    for (int k = 0; k < 12; k++) begin
      for (int r = 0; r < RADIOS; r++) begin
        int at;
        at = base + 60 * k + r * (k % 4);
        add_packet(r, at, (k + 3 * r) % 8);
        expect_packet(r, at + TAKE_CYCLE);
        expect_beats(r, at);
        expect_set(r, (k + 3 * r) % 8);
        for (int j = 0; j < CHAINS_PER_RADIO; j++) begin
          void'(add_stream(CHAINS_PER_RADIO * r + j, at + PKT_LEAD, FIRST_PATTERNS[(k + j) % 6], 12));
        end
      end
    end
    base = base + 60 * 12 + 40;

    // One long stream per chain, packets every 16 to 19 cycles that start on one of its strobes
    for (int c = 0; c < CHAINS; c++) last = add_stream(c, base + PKT_LEAD, 5'b11100, 150);
    for (int r = 0; r < RADIOS; r++) begin
      int at;
      at = base;
      for (int k = 0; k < 12; k++) begin
        add_packet(r, at, (k * 5 + r) % 8);
        expect_packet(r, at + TAKE_CYCLE);
        expect_beats(r, at);
        expect_set(r, (k * 5 + r) % 8);
        // Next start at least 16 cycles later whose first strobe falls on the pattern
        at = at + 16 + (k % 3);
        while ((at - base) % 5 > 2) at++;
      end
    end
    base = last + 40;

    // A packet whose first strobe comes two cycles late: the swap waits for it
    for (int r = 0; r < RADIOS; r++) begin
      add_packet(r, base + 30 * r, 5);
      expect_packet(r, base + 30 * r + TAKE_CYCLE + 2);
      expect_beats(r, base + 30 * r);
      expect_set(r, 5);
      for (int j = 0; j < CHAINS_PER_RADIO; j++) begin
        void'(add_stream(CHAINS_PER_RADIO * r + j, base + 30 * r + PKT_LEAD + 2, 5'b10101, 6));
      end
    end
    wait_until(base + 120);

    // A start 15 cycles after the last one is ignored and sets start_overrun, one 16 cycles after it is taken
    apb_write(16'h0008, 32'h0003_ffff);
    base = int'(cycle) + 10;
    add_packet(0, base, 6);
    add_packet(0, base + 15, 1);
    add_packet(0, base + 31, 2);
    expect_packet(0, base + TAKE_CYCLE);
    expect_packet(0, base + 31 + TAKE_CYCLE);
    expect_set(0, 6);
    expect_set(0, 2);
    expect_beats(0, base);
    expect_beats(0, base + 31);
    for (int j = 0; j < CHAINS_PER_RADIO; j++) last = add_stream(j, base + PKT_LEAD, 5'b11100, 30);
    wait_until(last + 10);
    begin
      logic [31:0] status;
      apb_read(16'h0004, status);
      check(status[17:16] == 2'b01, $sformatf("start_overrun bits %b after a start inside the lead of radio 0",
                                              status[17:16]));
    end
  endtask

  // RESET: rst_n low for its least low time at every offset around a packet start
  task automatic test_reset();
    int base;
    int offset;
    int packet;
    int fall;
    int rise;
    release_resets();
    load_sets();
    base = int'(cycle) + 20;
    for (offset = -6; offset <= 22; offset++) begin
      packet = base;
      fall = packet + offset;
      rise = fall + 16;
      for (int n = fall; n < rise; n++) reset_map[n] = 1'b1;
      add_packet(0, packet, 2);
      add_packet(1, packet, 6);

      // Tiles and loaders are in reset in cycles fall + 4 to rise + 3
      if (packet + TAKE_CYCLE < fall + 4) begin
        expect_packet(0, packet + TAKE_CYCLE);
        expect_packet(1, packet + TAKE_CYCLE);
        expect_set(0, 2);
        expect_set(1, 6);
      end
      // Strobes that reach the tiles before their reset, none after it until the next packet
      for (int c = 0; c < CHAINS; c++) add_stream_until(c, packet + PKT_LEAD, FIRST_PATTERNS[c % 6], fall + 2);

      // First packet start that the block accepts after the release, port cycle rise + 3
      add_packet(0, rise + 2, 1);
      add_packet(1, rise + 3, 3);
      expect_packet(1, rise + 3 + TAKE_CYCLE);
      expect_set(1, 3);
      for (int c = 0; c < CHAINS; c++) void'(add_stream(c, rise + 3 + PKT_LEAD, 5'b11010, 12));

      // Lanes zero from the sixth cycle after rst_n falls until the new streams are read out
      wait_until(fall + 6);
      while (int'(cycle) < rise + 3 + PKT_LEAD + 10) begin
        @(negedge clk);
        check(dac_sample == '0, $sformatf("DAC lanes not zero in cycle %0d, rst_n fell in %0d", cycle, fall));
        if (int'(cycle) >= rise + 4 && int'(cycle) < rise + 3 + 8) begin
          check(shadow_now == '0,
                $sformatf("a shadow register is loaded in cycle %0d before any beat after reset", cycle));
        end
      end
      base = int'(cycle) + 90;
      wait_until(base - 10);
    end
  endtask

  // NCO APPLY: sets written and applied while packets run, every swap takes a whole set or none
  int applied_generation [RADIOS];
  int taken_generation [RADIOS];
  int took_newest;
  int took_previous;
  int took_none;

  always @(posedge clk) begin
    for (int r = 0; r < RADIOS; r++) begin
      logic [CHAINS_PER_RADIO-1:0] takes;
      takes = take_nco_now[CHAINS_PER_RADIO*r +: CHAINS_PER_RADIO];
      check(takes == '0 || takes == '1, $sformatf("radio %0d NCO takes in only some tiles: %b", r, takes));
    end
  end

  always @(posedge clk) if (take_now[0] && !take_nco_now[0]) took_none++;

  // Two cycles after an NCO take, every chain of the radio holds the same generation
  int nco_take_cycle [RADIOS] = '{-10, -10};

  always @(posedge clk) begin
    for (int r = 0; r < RADIOS; r++) begin
      if (take_nco_now[CHAINS_PER_RADIO * r]) nco_take_cycle[r] = int'(cycle);
      if (nco_take_cycle[r] == int'(cycle) - 2) begin
        int generation;
        generation = int'(frequency_now[24 * CHAINS_PER_RADIO * r + 16 +: 8]);
        for (int k = 0; k < CHAINS_PER_RADIO; k++) begin
          int c;
          c = CHAINS_PER_RADIO * r + k;
          check(frequency_now[24*c +: 24] == {8'(generation), 8'(c), 8'(generation)},
                $sformatf("chain %0d frequency %h after an NCO take, chain %0d has generation %0d", c,
                          frequency_now[24*c +: 24], CHAINS_PER_RADIO * r, generation));
        end
        check(generation >= taken_generation[r] && generation <= applied_generation[r],
              $sformatf("radio %0d takes generation %0d, last taken %0d, newest applied %0d", r, generation,
                        taken_generation[r], applied_generation[r]));
        if (r == 0 && generation == applied_generation[r]) took_newest++;
        if (r == 0 && generation == applied_generation[r] - 1) took_previous++;
        taken_generation[r] = generation;
      end
    end
  end

  // Cases of the interface's table that the sweep reaches, counted on radio 0's loader
  int swap_with_word;
  int swap_with_last_word;
  int swap_inside_apply;

  always @(posedge clk) begin
    if (dut.g_radio[0].u_loader.swap_next) begin
      if (dut.g_radio[0].u_loader.nco_take) swap_with_word++;
      if (dut.g_radio[0].u_loader.nco_last) swap_with_last_word++;
      if (dut.u_command.g_radio[0].busy) swap_inside_apply++;
    end
  end

  task automatic nco_stage(int generation);
    for (int c = 0; c < CHAINS; c++) begin
      apb_write(16'(16'h0100 + 8 * c), {8'd0, 8'(generation), 8'(c), 8'(generation)});
      apb_write(16'(16'h0104 + 8 * c), 32'(generation));
    end
  endtask

  task automatic nco_stage_radio(int r, int generation);
    for (int k = 0; k < CHAINS_PER_RADIO; k++) begin
      int c;
      c = CHAINS_PER_RADIO * r + k;
      apb_write(16'(16'h0100 + 8 * c), {8'd0, 8'(generation), 8'(c), 8'(generation)});
      apb_write(16'(16'h0104 + 8 * c), 32'(generation));
    end
  endtask

  // NCO APPLY WHILE THE PREVIOUS SET IS PENDING: a swap at every point of the second set's words
  task automatic test_nco_pending();
    int at;
    int first;
    int second;
    release_resets();
    load_sets();
    for (int delay = 0; delay < 48; delay++) begin
      first = 100 + 2 * delay;
      second = first + 1;
      nco_stage_radio(0, first);
      applied_generation[0] = first;
      apb_write(16'h000C, 32'h1);
      nco_stage_radio(0, second);
      applied_generation[0] = second;
      // The swap leaves the loader from before the second set's first word to after its last one
      at = int'(cycle) + 4 + delay;
      add_packet(0, at, delay % 8);
      expect_packet(0, at + TAKE_CYCLE);
      expect_set(0, delay % 8);
      for (int k = 0; k < CHAINS_PER_RADIO; k++) void'(add_stream(k, at + PKT_LEAD, 5'b11100, 6));
      wait_cycles(20);
      apb_write(16'h000C, 32'h1);
      wait_until(at + TAKE_CYCLE + 30);
    end
    $display("swaps that took the newest set %0d, the set before it %0d, no new set %0d", took_newest, took_previous,
             took_none);
    check(took_newest > 0 && took_previous > 0 && took_none > 0, "the sweep missed one of the three outcomes");
  endtask

  task automatic test_nco();
    int base;
    int at [RADIOS];
    int stream_end;
    logic [31:0] status;
    release_resets();
    load_sets();
    base = int'(cycle) + 20;

    // Continuous streams, packets on strobes every 16 to 20 cycles on both radios
    for (int c = 0; c < CHAINS; c++) stream_end = add_stream(c, base + PKT_LEAD, 5'b11100, 12000);
    for (int r = 0; r < RADIOS; r++) begin
      at[r] = base + r;
      while (at[r] + PKT_LEAD < stream_end - 40) begin
        add_packet(r, at[r], 1 + r);
        expect_packet(r, at[r] + TAKE_CYCLE);
        expect_set(r, 1 + r);
        at[r] = at[r] + 16 + ((at[r] * 7 + r) % 5);
        while ((at[r] - base) % 5 > 2) at[r]++;
      end
    end

    for (int generation = 1; generation <= 24; generation++) begin
      nco_stage(generation);
      applied_generation[0] = generation;
      applied_generation[1] = generation;
      // Apply with a varying pclk delay so that the words meet the loads at every step
      repeat (generation % 5) @(posedge pclk);
      apb_write(16'h000C, 32'h3);
      // The packet after the apply has ended must take the whole set
      wait_cycles(PKT_LEAD + 24 + TAKE_CYCLE);
      for (int r = 0; r < RADIOS; r++) begin
        check(frequency_now[24 * CHAINS_PER_RADIO * r + 8 +: 16] == {8'(generation), 8'(CHAINS_PER_RADIO * r)},
              $sformatf("radio %0d runs NCO generation %0d after applying %0d", r,
                        frequency_now[24 * CHAINS_PER_RADIO * r + 16 +: 8], generation));
      end
    end
    apb_read(16'h0004, status);
    check(status[19:18] == 2'b00, $sformatf("NCO pending bits %b with every set taken", status[19:18]));
    $display("swap step with an NCO word taken %0d times, with the last word %0d times, inside an apply %0d times",
             swap_with_word, swap_with_last_word, swap_inside_apply);
    wait_until(stream_end + 60);

    // Two applies with no packet between them: one swap takes the newest set whole
    nco_stage(40);
    applied_generation[0] = 40;
    applied_generation[1] = 40;
    apb_write(16'h000C, 32'h3);
    nco_stage(41);
    applied_generation[0] = 41;
    applied_generation[1] = 41;
    apb_write(16'h000C, 32'h3);
    apb_read(16'h0004, status);
    check(status[19:18] == 2'b11, $sformatf("NCO pending bits %b after two applies", status[19:18]));
    base = int'(cycle) + 10;
    for (int r = 0; r < RADIOS; r++) begin
      add_packet(r, base, 4);
      expect_packet(r, base + TAKE_CYCLE);
      expect_set(r, 4);
      for (int j = 0; j < CHAINS_PER_RADIO; j++) begin
        void'(add_stream(CHAINS_PER_RADIO * r + j, base + PKT_LEAD, 5'b11010, 10));
      end
    end
    wait_until(base + TAKE_CYCLE + 4);
    for (int r = 0; r < RADIOS; r++) begin
      check(frequency_now[24 * CHAINS_PER_RADIO * r + 16 +: 8] == 8'd41,
            $sformatf("radio %0d runs generation %0d after two applies", r,
                      frequency_now[24 * CHAINS_PER_RADIO * r + 16 +: 8]));
    end
    apb_read(16'h0004, status);
    check(status[19:18] == 2'b00, $sformatf("NCO pending bits %b after the swap that took the set", status[19:18]));
  endtask

  // SRAM: write then read over APB, with the loader reading the same SRAM every 16 cycles
  logic [63:0] race_values [$];
  bit race_on = 1'b0;

  always @(posedge clk) begin
    if (race_on && dut.g_radio[0].loader_valid && dut.g_radio[0].loader_addr == 4'd0) begin
      bit found;
      found = 1'b0;
      foreach (race_values[k]) if (race_values[k][35:0] == 36'(dut.g_radio[0].loader_data)) found = 1'b1;
      check(found, $sformatf("the loader sends %h, never written to the word it reads", dut.g_radio[0].loader_data));
    end
  end

  int access_start [RADIOS];
  int access_cycles [RADIOS][$];

  for (genvar r = 0; r < RADIOS; r++) begin : g_access_probe
    always @(posedge clk) begin
      if (dut.g_radio[r].u_coef_ram.access) access_start[r] = int'(cycle);
      if (dut.g_radio[r].u_coef_ram.access_done) access_cycles[r].push_back(int'(cycle) - access_start[r]);
    end
  end

  // MULTICYCLE CLAIM ON THE SRAM ACCESS REGISTERS
  // The top's SDC gives the paths from u_cross.command_held to each radio's
  // access_*_q registers MULTICYCLE_CLAIM cycles of setup. Those registers load at
  // an edge where access_q is high; the held command must then have stayed
  // unchanged over the claim's last MULTICYCLE_CLAIM - 1 edges. The claim is read
  // from the SDC by make (+multicycle_claim=N).
  int multicycle_claim = 0;
  int multicycle_captures [RADIOS];
  logic [127:0] held_history [$];          // value after each edge, newest first (79 bits used)

  always @(posedge clk) begin
    for (int r = 0; r < RADIOS; r++) begin
      if (multicycle_claim > 1 && held_history.size() >= multicycle_claim - 1 &&
          (r == 0 ? dut.g_radio[0].u_coef_ram.access_q : dut.g_radio[1].u_coef_ram.access_q)) begin
        multicycle_captures[r]++;
        for (int k = 0; k < multicycle_claim - 1; k++) begin
          check(128'(dut.u_cross.command_held) == held_history[k],
                $sformatf("multicycle claim %0d: radio %0d's access registers load %0d edges after command_held changed",
                          multicycle_claim, r, k + 1));
        end
      end
    end
    held_history.push_front(128'(dut.u_cross.command_held));
    if (held_history.size() > 8) void'(held_history.pop_back());
  end

  task automatic test_sram();
    int base;
    int fastest;
    int slowest;
    logic [63:0] word;
    release_resets();
    observe_takes = 1'b0;

    // Write then read back the same word, both halves, without loader traffic
    for (int k = 0; k < 24; k++) begin
      int r;
      int w;
      r = k % 2;
      w = (k * 37) % 256;
      sram_write(r, w, random_word());
      sram_check(r, w);
    end

    // The loader reads set 4 of radio 0 every 16 cycles while APB rewrites it and reads other words
    for (int w = 100; w < 130; w++) sram_write(0, w, random_word());
    sram_write(0, 8, random_word());
    race_values.push_back(sram_word[0][8]);
    race_on = 1'b1;
    base = int'(cycle) + 4;
    for (int at = base; at < base + 9000; at += 16 + (at % 3)) add_packet(0, at, 4);
    for (int k = 0; k < 30; k++) begin
      word = random_word();
      race_values.push_back(word);
      sram_write(0, 8, word);
      sram_check(0, 8);
      sram_check(0, 100 + k);
    end
    race_on = 1'b0;

    fastest = 1000;
    slowest = 0;
    foreach (access_cycles[0][k]) begin
      if (access_cycles[0][k] < fastest) fastest = access_cycles[0][k];
      if (access_cycles[0][k] > slowest) slowest = access_cycles[0][k];
    end
    $display("SRAM access pulse to access_done: %0d to %0d cycles over %0d accesses", fastest, slowest,
             access_cycles[0].size());
    wait_until(base + 9100);
    for (int r = 0; r < RADIOS; r++) begin
      $display("multicycle claim %0d: radio %0d's access registers loaded %0d times", multicycle_claim, r,
               multicycle_captures[r]);
      check(multicycle_claim == 0 || multicycle_captures[r] > 0,
            $sformatf("multicycle claim: radio %0d's access registers never loaded", r));
    end
  endtask

  // WATCHDOG AND RUN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("multicycle_claim=%d", multicycle_claim));
    for (int n = 0; n < HORIZON; n++) begin
      reset_map[n] = 1'b0;
      for (int r = 0; r < RADIOS; r++) start_map[r][n] = 1'b0;
    end
    case (test_name)
      "packets": test_packets();
      "reset": test_reset();
      "nco": test_nco();
      "nco_pending": test_nco_pending();
      "sram": test_sram();
      default: fail($sformatf("no test %s", test_name));
    endcase
    wait_cycles(40);
    for (int c = 0; c < CHAINS; c++) begin
      if (expect_take[c].size() != 0) begin
        fail($sformatf("chain %0d: %0d expected takes never came", c, expect_take[c].size()));
      end
    end
    $display("test %s: %0d checks, %0d failures, takes per chain %0d", test_name, checks, failures, take_count[0]);
    if (failures != 0 || checks == 0) $fatal(1, "TEST FAIL %s", test_name);
    $display("TEST PASS %s", test_name);
    $finish;
  end

  initial begin
    #(CLK_PERIOD * (HORIZON - 10));
    $fatal(1, "TEST FAIL %s: watchdog at cycle %0d", test_name, cycle);
  end

endmodule
