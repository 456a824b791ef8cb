module txdfe_tb;

  timeunit 1ns;
  timeprecision 1fs;

  import txdfe_pkg::*;
  import txdfe_tb_pkg::*;

  localparam int RING = 64;
  localparam int SLOTS = 2 * CHAINS;   // chain models, then one twin per chain
  localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;
  localparam int MAX_FAILURES = 10;
  localparam int REGISTER_WAITS = 1;   // pclk register access, or an error response
  localparam int OVERLAP_STEPS = 50;   // packet start against NCO_APPLY, one clk cycle a step

  // DATA KINDS
  localparam int KIND_RANDOM = 0;
  localparam int KIND_FULL = 1;      // random, with many full-scale components
  localparam int KIND_PEAK = 2;      // constant positive full scale
  localparam int KIND_SQUARE = 3;    // alternating full-scale corners

  // REGISTER MAP
  localparam logic [15:0] ADDR_CONFIG = 16'h0000;
  localparam logic [15:0] ADDR_STATUS = 16'h0004;
  localparam logic [15:0] ADDR_STATUS_CLEAR = 16'h0008;
  localparam logic [15:0] ADDR_NCO_APPLY = 16'h000C;
  localparam logic [15:0] ADDR_NCO = 16'h0100;
  localparam logic [15:0] ADDR_SRAM0 = 16'h1000;
  localparam logic [15:0] ADDR_SRAM1 = 16'h2000;

  // OUTCOMES OF A PACKET THAT AN APPLY MEETS
  localparam int TWIN_OPEN = 0;
  localparam int TWIN_KEPT = 1;     // the packet kept the old words
  localparam int TWIN_TAKEN = 2;    // the packet took the new set

  // CROSSING KINDS, FOR TOGGLE PARITY
  localparam int CROSS_SRAM = 0;
  localparam int CROSS_APPLY = 1;
  localparam int CROSS_STATUS = 2;

  typedef struct {
    longint start;      // cycle of pattern position 0
    bit [7:0] pattern;  // position 0 in bit period-1
    int period;
    int count;          // strobes still to send
    int kind;
    bit breaks;         // known to break three-in-five
  } segment_t;

  typedef struct {
    longint at;
    int index;
  } packet_t;

  typedef struct {
    bit write;
    logic [15:0] address;
    logic [31:0] data;
  } apb_request_t;

  typedef struct {
    longint at;         // port cycle P + 16
    longint load_at;    // earliest port cycle whose strobe could meet the new shadow words
    bit nco;
    section_coef_t coef [MAX_SECTIONS];
    int unsigned freq;
    int unsigned offset;
  } swap_t;

  typedef struct {
    longint strobe;
    longint first;
    int index;
    int key;
    logic [139:0] samples;  // output samples 5i to 5i+4
  } probe_t;

  typedef struct {
    int chain;
    longint first;
    longint strobe;
    int index;
    int latency;
  } latency_t;

  // CLOCKS, RESETS AND PORTS
  real clk_period = 0.9375;
  real pclk_period = 4.0;
  real pclk_offset = 0.3;
  string test_name = "workload";
  int unsigned seed = 1;
  int work_samples = 1500;
  real rate_limit = RATE_LIMIT_MSPS;
  int latency_limit = LATENCY_LIMIT_CYCLES;
  int skew_chain = -1;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic [399:0] mdm_sample = '0;
  logic [1:0] mdm_pkt_start = '0;
  logic [13:0] mdm_punct_idx = '0;
  logic [1343:0] dac_sample;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [15:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic [17:0] scan_out;

  longint cycle = 0;

  txdfe_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .mdm_sample(mdm_sample),
    .mdm_pkt_start(mdm_pkt_start),
    .mdm_punct_idx(mdm_punct_idx),
    .dac_sample(dac_sample),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(18'd0),
    .scan_out(scan_out)
  );

  // STIMULUS QUEUES
  segment_t queued [CHAINS][$];
  packet_t queued_packets [RADIOS][$];
  int unsigned chain_random [CHAINS];
  bit square_phase [CHAINS];
  int unsigned bench_random = 32'h1234_5678;

  // STREAM MODEL
  bit stream_active [SLOTS];
  bit stream_broken [SLOTS];
  bit stream_seen [SLOTS];
  longint stream_first [SLOTS];
  longint stream_last [SLOTS];
  int stream_count [SLOTS];
  longint ignore_from [SLOTS];
  longint ignore_until [SLOTS];

  // DATA PATH MODEL
  section_coef_t active_coef [SLOTS][MAX_SECTIONS];
  section_state_t notch_state [SLOTS][MAX_SECTIONS];
  int unsigned active_freq [SLOTS];
  int unsigned active_offset [SLOTS];
  int unsigned nco_phase [SLOTS];
  int history_re [SLOTS][6];
  int history_im [SLOTS][6];

  // SWAP MODEL
  swap_t swaps [SLOTS][$];
  int unsigned shadow_freq [CHAINS];
  int unsigned shadow_offset [CHAINS];
  bit packet_seen [RADIOS];
  longint packet_last [RADIOS];
  bit nco_pending [RADIOS];
  bit apply_busy [RADIOS];
  longint apply_done [RADIOS];
  int packets_accepted [RADIOS];

  // A packet load that an apply meets may take the new words or not. Its radio then runs a twin
  // model per chain that took them, and the DAC lanes decide between the two for the whole radio.
  bit twin_on [CHAINS];
  bit apply_overlap [RADIOS];     // the test lets an apply meet a packet load
  bit apply_coming [RADIOS];      // queued to the APB server, not yet begun
  bit pending_unknown [RADIOS];
  longint twin_packet [RADIOS];
  longint twin_until [RADIOS];
  int twin_choice [RADIOS];       // TWIN_OPEN, TWIN_KEPT or TWIN_TAKEN
  int twin_outcomes [RADIOS][3];

  // STATUS MODEL
  logic [19:0] status_bits = '0;
  longint status_settle [20];

  // RESET MODEL
  bit clk_reset_on = 1'b1;
  longint accept_from = NEVER;
  longint reset_fall_at = 0;
  longint reset_rise_at = 24;
  longint reset_ignore_from = 0;
  longint reset_ignore_until = 6;
  longint reset_rose_at = 0;
  longint reset_fell_at = 0;
  int crossing_count [3];

  // APB SIDE MODEL
  logic [23:0] staged_freq [CHAINS];
  logic [23:0] staged_offset [CHAINS];
  logic [31:0] held_low = '0;
  logic [63:0] sram_word [RADIOS][256];
  bit sram_known [RADIOS][256];
  bit apb_check_on = 1'b0;
  longint apb_start_cycle = 0;
  real apb_setup_time = 0.0;
  real apb_free_time = -1.0;
  apb_request_t apb_queue [$];
  longint apb_issued = 0;
  longint apb_completed = 0;
  event apb_kick;

  // EXPECTED AND SEEN LANES
  logic [83:0] expect_lane [SLOTS][RING];
  int expect_samples [SLOTS][RING];
  int expect_index [SLOTS][RING][3];
  logic [83:0] seen_lane [CHAINS][RING];

  // MEASUREMENT
  bit measure_on = 1'b0;
  probe_t probes [SLOTS][$];
  latency_t latencies [$];
  int latency_max = 0;
  int ambiguous_probes = 0;
  int latency_min = 1000;
  int key_low [int];
  int key_high [int];
  longint rate_from = NEVER;
  longint rate_until = NEVER;
  real rate_time_from = 0.0;
  real rate_time_until = 0.0;
  longint rate_samples [CHAINS];
  longint checked_samples = 0;
  longint checked_cycles = 0;
  int failures = 0;
  bit finished = 1'b0;
  int repeats [string];

  // REPORTING

  function automatic void finish_run();
    if (finished) return;
    if (measure_on && failures == 0) check_latency_limits();
    finished = 1'b1;
    foreach (repeats[key]) $display("%s: %0d times in this run", key, repeats[key]);
    $display("checked %0d DAC cycles, %0d stream samples", checked_cycles, checked_samples);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d checks failed", failures);
    $finish;
  endfunction

  function automatic void fail(string message);
    if (finished) return;
    $display("BENCH FAIL at %.3f ns, cycle %0d: %s", $realtime, cycle, message);
    failures++;
    if (failures >= MAX_FAILURES) begin
      $display("stopping after %0d failures", failures);
      finish_run();
    end
  endfunction

  // A fault that every transfer of a kind repeats is reported once and counted, so the other checks go on.
  function automatic void fail_kind(string kind, string message);
    if (repeats.exists(kind)) begin
      repeats[kind]++;
      return;
    end
    repeats[kind] = 1;
    fail({kind, ": ", message});
  endfunction

  // A fault of the bench's own stimulus stops the run, so that it is never taken for a design fault.
  function automatic void bench_error(string message);
    if (finished) return;
    $display("BENCH FAIL stimulus queued: %s", message);
    failures++;
    finish_run();
  endfunction

  function automatic int unsigned rand32();
    return next_random(bench_random);
  endfunction

  function automatic int signed12(int unsigned value);
    return int'($signed(value[11:0]));
  endfunction

  // MODEL STATE CHANGES

  function automatic void clear_ring_from(longint from);
    for (int c = 0; c < SLOTS; c++) begin
      for (longint t = from; t < from + RING - 1; t++) begin
        expect_lane[c][t % RING] = '0;
        expect_samples[c][t % RING] = 0;
        for (int j = 0; j < 3; j++) expect_index[c][t % RING][j] = -1;
      end
    end
  endfunction

  function automatic void set_status(int bit_index, bit value, longint settle);
    if (status_bits[bit_index] != value) begin
      status_bits[bit_index] = value;
      status_settle[bit_index] = settle;
    end else if (value && settle > status_settle[bit_index]) begin
      status_settle[bit_index] = settle;
    end
  endfunction

  function automatic void raise_error(int c, longint n);
    set_status(c % CHAINS, 1'b1, n + 64);
  endfunction

  function automatic void model_reset(longint n);
    clk_reset_on = 1'b1;
    accept_from = NEVER;
    reset_fell_at = n;
    reset_ignore_from = n;
    reset_ignore_until = n + 6;
    for (int c = 0; c < SLOTS; c++) begin
      stream_active[c] = 1'b0;
      stream_broken[c] = 1'b0;
      stream_seen[c] = 1'b0;
      ignore_from[c] = NEVER;
      ignore_until[c] = NEVER;
      for (int s = 0; s < MAX_SECTIONS; s++) begin
        active_coef[c][s] = coef_zero();
        notch_state[c][s] = state_zero();
      end
      active_freq[c] = 0;
      active_offset[c] = 0;
      nco_phase[c] = 0;
      swaps[c].delete();
      probes[c].delete();
    end
    for (int c = 0; c < CHAINS; c++) begin
      shadow_freq[c] = 0;
      shadow_offset[c] = 0;
      twin_on[c] = 1'b0;
    end
    for (int r = 0; r < RADIOS; r++) begin
      packet_seen[r] = 1'b0;
      nco_pending[r] = 1'b0;
      pending_unknown[r] = 1'b0;
      twin_choice[r] = TWIN_OPEN;
      twin_until[r] = NEVER;
    end
    for (int b = 0; b < 20; b++) set_status(b, 1'b0, n + 8);
    for (int k = 0; k < 3; k++) crossing_count[k] = 0;
    clear_ring_from(n + 1);
  endfunction

  function automatic void model_init();
    for (int c = 0; c < CHAINS; c++) begin
      chain_random[c] = seed * 32'h9e37_79b9 + 32'h0101_0101 * (c + 1);
      if (chain_random[c] == 0) chain_random[c] = 1;
      square_phase[c] = 1'b0;
      staged_freq[c] = '0;
      staged_offset[c] = '0;
      rate_samples[c] = 0;
      for (int t = 0; t < RING; t++) seen_lane[c][t] = '0;
    end
    for (int c = 0; c < SLOTS; c++) begin
      for (int m = 0; m < 6; m++) begin
        history_re[c][m] = 0;
        history_im[c][m] = 0;
      end
      stream_first[c] = 0;
      stream_last[c] = 0;
      stream_count[c] = 0;
    end
    for (int r = 0; r < RADIOS; r++) begin
      packet_last[r] = 0;
      apply_busy[r] = 1'b0;
      apply_done[r] = -100;
      packets_accepted[r] = 0;
      apply_overlap[r] = 1'b0;
      apply_coming[r] = 1'b0;
      twin_packet[r] = 0;
      twin_until[r] = NEVER;
      for (int k = 0; k < 3; k++) twin_outcomes[r][k] = 0;
      for (int w = 0; w < 256; w++) begin
        sram_word[r][w] = '0;
        sram_known[r][w] = 1'b0;
      end
    end
    for (int b = 0; b < 20; b++) status_settle[b] = 0;
    clear_ring_from(0);
    clear_ring_from(RING / 2);
    bench_random = seed * 32'h2545_f491 + 32'h1234_5678;
    if (bench_random == 0) bench_random = 1;
    model_reset(0);
  endfunction

  // STIMULUS GENERATION

  function automatic void sample_data(int c, int kind, output int ire, output int qim);
    int unsigned value;
    value = next_random(chain_random[c]);
    ire = signed12(value);
    qim = signed12(value >> 12);
    case (kind)
      KIND_FULL: begin
        case (value[25:24])
          2'd0: ire = 2047;
          2'd1: ire = -2048;
          default: ;
        endcase
        case (value[27:26])
          2'd0: qim = -2048;
          2'd1: qim = 2047;
          default: ;
        endcase
      end
      KIND_PEAK: begin
        ire = 2047;
        qim = 2047;
      end
      KIND_SQUARE: begin
        square_phase[c] = !square_phase[c];
        ire = square_phase[c] ? 2047 : -2048;
        qim = square_phase[c] ? -2048 : 2047;
      end
      default: ;
    endcase
  endfunction

  function automatic void next_strobe(input int c, input longint n, output bit strobe,
                                      output int ire, output int qim, output bit breaks);
    int position;
    int unsigned junk;
    strobe = 1'b0;
    breaks = 1'b0;
    junk = rand32();
    ire = signed12(junk);
    qim = signed12(junk >> 12);
    while (queued[c].size() > 0 && queued[c][0].count <= 0) void'(queued[c].pop_front());
    if (queued[c].size() == 0) return;
    if (n < queued[c][0].start) return;
    position = int'((n - queued[c][0].start) % longint'(queued[c][0].period));
    if (!queued[c][0].pattern[queued[c][0].period - 1 - position]) return;
    strobe = 1'b1;
    breaks = queued[c][0].breaks;
    queued[c][0].count = queued[c][0].count - 1;
    sample_data(c, queued[c][0].kind, ire, qim);
  endfunction

  function automatic longint segment_end(segment_t segment);
    longint t;
    int left;
    t = segment.start;
    left = segment.count;
    forever begin
      if (segment.pattern[segment.period - 1 - int'((t - segment.start) % longint'(segment.period))]) begin
        left--;
        if (left == 0) return t;
      end
      t++;
    end
  endfunction

  function automatic longint add_stream(int c, longint start, bit [7:0] pattern, int period, int count,
                                        int kind, bit breaks = 1'b0);
    segment_t segment;
    if (start <= cycle + 1) bench_error($sformatf("stream of chain %0d starts in the past", c));
    segment.start = start;
    segment.pattern = pattern;
    segment.period = period;
    segment.count = count;
    segment.kind = kind;
    segment.breaks = breaks;
    queued[c].push_back(segment);
    return segment_end(segment);
  endfunction

  function automatic longint add_pattern(int c, longint start, int pattern_index, int count,
                                         int kind = KIND_FULL);
    return add_stream(c, start, 8'(PATTERN[pattern_index]), 5, count, kind);
  endfunction

  // next strobe is the last
  function automatic void stop_stream(int c);
    while (queued[c].size() > 1) void'(queued[c].pop_back());
    if (queued[c].size() == 1 && queued[c][0].count > 1) queued[c][0].count = 1;
  endfunction

  // Whole periods of a pattern, then the strobes of one more period up to the one that is missing. With resumes,
  // the strobe after the missing one comes and ends the stream, otherwise the stream simply ends before it.
  function automatic void add_missing(int c, longint start, int pattern_index, int periods, bit resumes);
    segment_t whole;
    int kept;
    kept = 3 * periods + MISSING_STROBE[pattern_index];
    void'(add_pattern(c, start, pattern_index, kept));
    if (!resumes) return;

    whole.start = start;
    whole.pattern = 8'(PATTERN[pattern_index]);
    whole.period = 5;
    whole.count = kept + 2;
    void'(add_stream(c, segment_end(whole), 8'b1, 1, 1, KIND_FULL, 1'b1));
  endfunction

  function automatic void add_packet(int r, longint at, int index);
    packet_t packet;
    if (at <= cycle + 1) bench_error($sformatf("packet of radio %0d starts in the past", r));
    if (queued_packets[r].size() > 0 && queued_packets[r][queued_packets[r].size() - 1].at >= at)
      bench_error("packets out of order");
    packet.at = at;
    packet.index = index;
    queued_packets[r].push_back(packet);
  endfunction

  function automatic bit stimulus_done();
    for (int c = 0; c < CHAINS; c++) begin
      while (queued[c].size() > 0 && queued[c][0].count <= 0) void'(queued[c].pop_front());
      if (queued[c].size() > 0 || stream_active[c]) return 1'b0;
    end
    for (int r = 0; r < RADIOS; r++) if (queued_packets[r].size() > 0) return 1'b0;
    return 1'b1;
  endfunction

  // CHAIN MODEL

  function automatic void schedule(int c, int k, int ire, int qim);
    longint t;
    int slot;
    t = stream_first[c] + LATENCY_BASE + k / 3;
    slot = k % 3;
    if (t <= cycle) bench_error($sformatf("chain %0d sample %0d due before it is known", c, k));
    expect_lane[c][t % RING][28 * slot +: 28] = pack_sample(ire, qim);
    expect_samples[c][t % RING]++;
    expect_index[c][t % RING][slot] = k;
  endfunction

  function automatic void push_interp(int c, int i, int xre, int xim, longint n, bit probe);
    int out_re [5];
    int out_im [5];
    probe_t entry;
    for (int m = 5; m > 0; m--) begin
      history_re[c][m] = history_re[c][m - 1];
      history_im[c][m] = history_im[c][m - 1];
    end
    history_re[c][0] = xre;
    history_im[c][0] = xim;
    for (int p = 0; p < INTERP; p++) begin
      out_re[p] = interp_phase(history_re[c], p);
      out_im[p] = interp_phase(history_im[c], p);
      schedule(c, INTERP * i + p, out_re[p], out_im[p]);
    end
    if (probe && measure_on && c < CHAINS) begin
      entry.strobe = n;
      entry.first = stream_first[c];
      entry.index = i;
      entry.key = (i % 3) * 1000 + int'(n - stream_first[c]) - 5 * (i / 3) + 500;
      for (int p = 0; p < INTERP; p++) entry.samples[28 * p +: 28] = pack_sample(out_re[p], out_im[p]);
      if (entry.samples != '0) probes[c].push_back(entry);
    end
  endfunction

  function automatic void start_stream(int c, longint n);
    stream_active[c] = 1'b1;
    stream_broken[c] = 1'b0;
    stream_first[c] = n;
    stream_count[c] = 0;
    for (int m = 0; m < 6; m++) begin
      history_re[c][m] = 0;
      history_im[c][m] = 0;
    end
  endfunction

  function automatic void end_stream(int c);
    stream_active[c] = 1'b0;
    stream_seen[c] = 1'b1;
    if (stream_broken[c]) begin
      ignore_until[c] = stream_last[c] + STREAM_GAP + LATENCY_BASE;
      return;
    end
    for (int f = 0; f < FLUSH_GROUPS; f++) push_interp(c, stream_count[c] + f, 0, 0, cycle, 1'b0);
  endfunction

  function automatic void take_sample(int c, longint n, int ire, int qim, bit first, bit breaks);
    bit restart;
    int i;
    int d;
    int xre;
    int xim;
    int yre;
    int yim;
    int mre;
    int mim;
    section_state_t state;
    restart = first;
    i = stream_count[c];
    if (take_swap(c, n)) restart = 1'b1;
    if (breaks && !stream_broken[c]) begin
      stream_broken[c] = 1'b1;
      raise_error(c, n);
      ignore_from[c] = n;
      ignore_until[c] = NEVER;
      probes[c].delete();
    end
    if (!stream_broken[c]) begin
      d = 3 + (5 * i) / 3 - int'(n - stream_first[c]);
      if (d < 1 || d > 4)
        bench_error($sformatf("chain %0d strobe %0d breaks three-in-five without being marked", c, i));
    end
    stream_count[c] = i + 1;
    if (stream_broken[c]) return;
    xre = ire * 8;
    xim = qim * 8;
    if (restart) begin
      for (int s = 0; s < MAX_SECTIONS; s++) notch_state[c][s] = state_zero();
      nco_phase[c] = active_offset[c];
    end else begin
      nco_phase[c] = (nco_phase[c] + active_freq[c]) & 32'h00ff_ffff;
    end
    for (int s = 0; s < NOTCH_SECTIONS; s++) begin
      state = notch_state[c][s];
      notch_step(active_coef[c][s], state, xre, xim, yre, yim);
      notch_state[c][s] = state;
      xre = yre;
      xim = yim;
    end
    mix(xre, xim, nco_phase[c], mre, mim);
    push_interp(c, i, mre, mim, n, 1'b1);
  endfunction

  function automatic void model_strobe(int c, longint n, bit strobe, int ire, int qim, bit breaks);
    if (clk_reset_on) return;
    if (!strobe) begin
      if (stream_active[c] && n - stream_last[c] >= IDLE_CYCLES) end_stream(c);
      return;
    end
    if (n < accept_from) return;
    if (stream_active[c]) begin
      take_sample(c, n, ire, qim, 1'b0, breaks);
    end else if (stream_seen[c] && n - stream_last[c] < STREAM_GAP) begin
      raise_error(c, n);
      return;
    end else begin
      start_stream(c, n);
      take_sample(c, n, ire, qim, 1'b1, breaks);
    end
    stream_last[c] = n;
  endfunction

  function automatic void model_packet(int r, int index, longint n);
    bit carry;
    bit meets;
    int c;
    section_coef_t coef [MAX_SECTIONS];
    swap_t swap;
    swap_t taken;
    if (clk_reset_on || n < accept_from) return;
    if (packet_seen[r] && n - packet_last[r] < PKT_LEAD) begin
      set_status(16 + r, 1'b1, n + 24);
      return;
    end
    meets = apply_coming[r] || apply_busy[r] || n < apply_done[r] + 4;
    if (meets && !apply_overlap[r])
      bench_error($sformatf("packet start of radio %0d meets an NCO apply", r));
    if (meets && twin_on[CHAINS_PER_RADIO * r])
      bench_error($sformatf("a second packet start of radio %0d meets an NCO apply", r));
    packet_seen[r] = 1'b1;
    packet_last[r] = n;
    packets_accepted[r]++;

    // The words of an apply that this load meets are taken by this swap or by the next one, and
    // the pending bit is not known until then.
    carry = nco_pending[r] && !meets;
    if (carry) begin
      nco_pending[r] = 1'b0;
      set_status(18 + r, 1'b0, n + 24);
    end
    if (meets) begin
      pending_unknown[r] = 1'b1;
      twin_packet[r] = n;
      twin_choice[r] = TWIN_OPEN;
      twin_until[r] = NEVER;
      for (int k = 0; k < CHAINS_PER_RADIO; k++) twin_start(CHAINS_PER_RADIO * r + k);
    end else if (twin_on[CHAINS_PER_RADIO * r]) begin
      pending_unknown[r] = 1'b0;
      twin_until[r] = n + PKT_LEAD + LATENCY_BASE + 40;
    end

    for (int s = 0; s < MAX_SECTIONS; s++) begin
      if (s < NOTCH_SECTIONS && !sram_known[r][2 * index + s])
        bench_error($sformatf("radio %0d set %0d selected before it was written", r, index));
      coef[s] = coef_from_word(sram_word[r][2 * index + s]);
    end
    swap.at = n + PKT_LEAD;
    swap.load_at = n + 6;
    swap.nco = carry;
    for (int s = 0; s < MAX_SECTIONS; s++) swap.coef[s] = coef[s];
    for (int k = 0; k < CHAINS_PER_RADIO; k++) begin
      c = CHAINS_PER_RADIO * r + k;
      swap.freq = shadow_freq[c];
      swap.offset = shadow_offset[c];
      swaps[c].push_back(swap);
      if (!twin_on[c]) continue;
      taken = swap;
      if (meets) begin
        taken.nco = 1'b1;
        taken.freq = staged_freq[c];
        taken.offset = staged_offset[c];
      end
      swaps[CHAINS + c].push_back(taken);
    end
  endfunction

  // TWIN MODELS

  function automatic void twin_start(int c);
    int t;
    t = CHAINS + c;
    stream_active[t] = stream_active[c];
    stream_broken[t] = stream_broken[c];
    stream_seen[t] = stream_seen[c];
    stream_first[t] = stream_first[c];
    stream_last[t] = stream_last[c];
    stream_count[t] = stream_count[c];
    ignore_from[t] = ignore_from[c];
    ignore_until[t] = ignore_until[c];
    active_coef[t] = active_coef[c];
    notch_state[t] = notch_state[c];
    active_freq[t] = active_freq[c];
    active_offset[t] = active_offset[c];
    nco_phase[t] = nco_phase[c];
    history_re[t] = history_re[c];
    history_im[t] = history_im[c];
    swaps[t] = swaps[c];
    expect_lane[t] = expect_lane[c];
    expect_samples[t] = expect_samples[c];
    expect_index[t] = expect_index[c];
    twin_on[c] = 1'b1;
  endfunction

  function automatic bit twin_same(int c);
    int t;
    t = CHAINS + c;
    if (active_freq[t] != active_freq[c] || active_offset[t] != active_offset[c] || nco_phase[t] != nco_phase[c])
      return 1'b0;
    if (history_re[t] != history_re[c] || history_im[t] != history_im[c]) return 1'b0;
    if (swaps[t].size() != swaps[c].size() || stream_count[t] != stream_count[c]) return 1'b0;
    for (int s = 0; s < MAX_SECTIONS; s++)
      if (notch_state[t][s] != notch_state[c][s] || active_coef[t][s] != active_coef[c][s]) return 1'b0;
    for (int slot = 0; slot < RING; slot++)
      if (expect_lane[t][slot] !== expect_lane[c][slot]) return 1'b0;
    return 1'b1;
  endfunction

  // Both models have taken the next packet's words and flushed the older samples by now.
  function automatic void twin_stop(int r);
    int c;
    string outcome [3];
    outcome = '{"showed no difference", "kept the old words", "took the new set"};
    for (int k = 0; k < CHAINS_PER_RADIO; k++) begin
      c = CHAINS_PER_RADIO * r + k;
      if (!twin_same(c)) bench_error($sformatf("chain %0d and its twin model still differ when retired", c));
      twin_on[c] = 1'b0;
    end
    twin_outcomes[r][twin_choice[r]]++;
    $display("radio %0d packet start in cycle %0d met an NCO apply and %s", r, twin_packet[r],
             outcome[twin_choice[r]]);
    twin_until[r] = NEVER;
  endfunction

  // Compares a lane with both models of its chain. The first lane that only one of them gives
  // fixes the outcome for every chain of the radio.
  function automatic bit twin_match(int c, logic [83:0] lane, int slot);
    int r;
    bit kept;
    bit taken;
    r = c / CHAINS_PER_RADIO;
    kept = lane === expect_lane[c][slot];
    taken = lane === expect_lane[CHAINS + c][slot];
    if (twin_choice[r] == TWIN_OPEN && kept != taken) twin_choice[r] = kept ? TWIN_KEPT : TWIN_TAKEN;
    if (twin_choice[r] == TWIN_KEPT) return kept;
    if (twin_choice[r] == TWIN_TAKEN) return taken;
    return kept;
  endfunction

  // A tile holds one pending swap and one shadow set. A swap that is due but not yet taken when
  // the next packet's beats reach the shadow (from P + 6 on, by the load timing) therefore takes
  // the newer set, and is undefined until the newer swap is due as well.
  function automatic bit take_swap(int c, longint n);
    while (swaps[c].size() > 0 && n >= swaps[c][0].at) begin
      if (swaps[c].size() > 1 && n >= swaps[c][1].load_at) begin
        if (n < swaps[c][1].at || swaps[c][0].nco != swaps[c][1].nco)
          bench_error($sformatf("chain %0d takes a swap whose set is not defined", c));
        void'(swaps[c].pop_front());
        continue;
      end
      for (int s = 0; s < MAX_SECTIONS; s++) active_coef[c][s] = swaps[c][0].coef[s];
      if (swaps[c][0].nco) begin
        active_freq[c] = swaps[c][0].freq;
        active_offset[c] = swaps[c][0].offset;
      end
      void'(swaps[c].pop_front());
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // DAC CHECK AND LATENCY MEASUREMENT

  function automatic string lane_text(logic [83:0] lane);
    string text;
    text = "";
    for (int j = 0; j < 3; j++)
      text = {text, $sformatf(" (%0d,%0d)", $signed(lane[28 * j +: 14]), $signed(lane[28 * j + 14 +: 14]))};
    return text;
  endfunction

  function automatic void check_lanes(longint n);
    logic [83:0] lane;
    int slot;
    bit care;
    checked_cycles++;
    if (n == rate_from) rate_time_from = $realtime;
    if (n == rate_until) rate_time_until = $realtime;
    for (int c = 0; c < CHAINS; c++) begin
      slot = int'(n % RING);
      lane = dac_sample[84 * c +: 84];
      // A skewed chain is seen one cycle late by the latency measurement alone. This lets a run show that the
      // spread check trips while the DAC check still passes.
      seen_lane[c][int'((n + (c == skew_chain)) % RING)] = lane;
      care = !(n >= reset_ignore_from && n < reset_ignore_until) && !(n >= ignore_from[c] && n < ignore_until[c]);
      if (care) begin
        if (twin_on[c] ? !twin_match(c, lane, slot) : lane !== expect_lane[c][slot]) begin
          fail($sformatf("DAC chain %0d cycle %0d: expected%s got%s (samples %0d %0d %0d of the stream that started in cycle %0d)",
                         c, n, lane_text(expect_lane[c][slot]), lane_text(lane), expect_index[c][slot][0],
                         expect_index[c][slot][1], expect_index[c][slot][2], stream_first[c]));
          if (twin_on[c])
            $display("  or with the apply's words taken by the packet in cycle %0d:%s", twin_packet[c / CHAINS_PER_RADIO],
                     lane_text(expect_lane[CHAINS + c][slot]));
        end else begin
          checked_samples += expect_samples[c][slot];
          if (n >= rate_from && n < rate_until) rate_samples[c] += expect_samples[c][slot];
        end
      end
      for (int t = c; t < SLOTS; t += CHAINS) begin
        expect_lane[t][slot] = '0;
        expect_samples[t][slot] = 0;
        for (int j = 0; j < 3; j++) expect_index[t][slot][j] = -1;
      end
    end
  endfunction

  function automatic logic [27:0] seen_sample(int c, longint t, int slot);
    return seen_lane[c][t % RING][28 * slot +: 28];
  endfunction

  // Searches the DAC history after the strobe for output samples 5i to 5i+4 in order. A run of
  // values that occurs more than once in the window (saturated output) is ambiguous and not counted.
  function automatic bit sequence_at(int c, probe_t entry, longint start, int first_slot);
    longint t;
    int slot;
    t = start;
    slot = first_slot;
    for (int m = 0; m < INTERP; m++) begin
      if (seen_sample(c, t, slot) != entry.samples[28 * m +: 28]) return 1'b0;
      slot++;
      if (slot == 3) begin
        slot = 0;
        t++;
      end
    end
    return 1'b1;
  endfunction

  function automatic void measure(int c, probe_t entry);
    int hits;
    int latency;
    latency_t record;
    hits = 0;
    latency = -1;
    for (longint start = entry.strobe + 1; start <= entry.strobe + 38; start++) begin
      for (int j = 0; j < 3; j++) begin
        if (sequence_at(c, entry, start, j)) begin
          hits++;
          if (latency < 0) latency = int'(start - entry.strobe);
        end
      end
    end
    if (hits == 0) begin
      fail($sformatf("latency: chain %0d sample %0d (strobe in cycle %0d) never reached the DAC port",
                     c, entry.index, entry.strobe));
      return;
    end
    if (hits > 1) begin
      ambiguous_probes++;
      return;
    end
    if (latency > latency_max) latency_max = latency;
    if (latency < latency_min) latency_min = latency;
    if (!key_low.exists(entry.key) || latency < key_low[entry.key]) key_low[entry.key] = latency;
    if (!key_high.exists(entry.key) || latency > key_high[entry.key]) key_high[entry.key] = latency;
    record.chain = c;
    record.first = entry.first;
    record.strobe = entry.strobe;
    record.index = entry.index;
    record.latency = latency;
    latencies.push_back(record);
  endfunction

  function automatic void run_probes(longint n);
    for (int c = 0; c < CHAINS; c++) begin
      while (probes[c].size() > 0 && probes[c][0].strobe + 41 <= n) begin
        measure(c, probes[c][0]);
        void'(probes[c].pop_front());
      end
    end
  endfunction

  function automatic int latency_spread();
    int spread;
    spread = 0;
    foreach (key_low[key]) if (key_high[key] - key_low[key] > spread) spread = key_high[key] - key_low[key];
    return spread;
  endfunction

  function automatic void check_latency_limits();
    latency_t entry;
    if (latencies.size() == 0) fail("latency: no strobe was measured");
    foreach (latencies[k]) begin
      entry = latencies[k];
      if (entry.latency > latency_limit)
        fail_kind("latency limit", $sformatf("chain %0d sample %0d (strobe in cycle %0d) took %0d cycles, limit %0d",
                                             entry.chain, entry.index, entry.strobe, entry.latency, latency_limit));
    end
    if (latency_spread() > SPREAD_LIMIT_CYCLES)
      fail($sformatf("latency differs by %0d cycles between chains for the same strobe timing, limit %0d",
                     latency_spread(), SPREAD_LIMIT_CYCLES));
  endfunction

  // CLK SIDE DRIVER, ONE STEP PER CYCLE

  // Port cycle n is driven at the falling edge inside cycle n and sampled at the rising edge that ends it.
  function automatic void clk_step();
    longint n;
    bit reset_low;
    logic [399:0] sample_bus;
    logic [1:0] start_bus;
    logic [13:0] index_bus;
    bit strobe;
    bit breaks;
    int ire;
    int qim;
    n = cycle;
    if (finished) return;
    check_lanes(n);
    run_probes(n);
    for (int r = 0; r < RADIOS; r++) if (n >= twin_until[r]) twin_stop(r);

    reset_low = (n >= reset_fall_at) && (n < reset_rise_at);
    if (reset_low && !clk_reset_on) model_reset(n);
    if (!reset_low && clk_reset_on) begin
      clk_reset_on = 1'b0;
      accept_from = n + 3;
      reset_rose_at = n;
    end

    for (int r = 0; r < RADIOS; r++) begin
      start_bus[r] = 1'b0;
      index_bus[7 * r +: 7] = 7'(rand32());
      if (queued_packets[r].size() > 0 && queued_packets[r][0].at <= n) begin
        if (queued_packets[r][0].at < n) bench_error("packet start missed");
        start_bus[r] = 1'b1;
        index_bus[7 * r +: 7] = 7'(queued_packets[r][0].index);
        model_packet(r, queued_packets[r][0].index, n);
        void'(queued_packets[r].pop_front());
      end
    end

    for (int c = 0; c < CHAINS; c++) begin
      next_strobe(c, n, strobe, ire, qim, breaks);
      sample_bus[25 * c +: 25] = {strobe, 12'(qim), 12'(ire)};
      model_strobe(c, n, strobe, ire, qim, breaks);
      if (twin_on[c]) model_strobe(CHAINS + c, n, strobe, ire, qim, breaks);
    end

    rst_n = !reset_low;
    mdm_sample = sample_bus;
    mdm_pkt_start = start_bus;
    mdm_punct_idx = index_bus;
  endfunction

  always @(posedge clk) cycle <= cycle + 1;

  always @(negedge clk) clk_step();

  // APB DRIVER AND MONITOR

  always @(negedge pclk) begin
    #(pclk_period / 4.0);
    if (apb_check_on && presetn && !(apb_psel && apb_penable && apb_pready && !apb_pwrite) && apb_prdata !== '0)
      fail($sformatf("apb_prdata is %h outside a completing read", apb_prdata));
  end

  function automatic void apb_idle();
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = rand32() % 2 == 0;
    apb_paddr = 16'(rand32());
    apb_pwdata = rand32();
  endfunction

  function automatic void apb_setup(bit write, logic [15:0] address, logic [31:0] data);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : rand32();
    apb_start_cycle = cycle;
    apb_setup_time = $realtime;
  endfunction

  task automatic apb_finish(output logic [31:0] read_data, output bit error, output int waits);
    @(negedge pclk);
    apb_penable = 1'b1;
    waits = 0;
    while (apb_pready !== 1'b1) begin
      @(negedge pclk);
      waits++;
      if (waits > 300) begin
        fail($sformatf("APB transfer to %h never ends", apb_paddr));
        finish_run();
      end
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    @(negedge pclk);
    apb_idle();
    apb_free_time = $realtime;
  endtask

  // Starts the next transfer at this falling edge when the last one has just ended, else at the next one.
  task automatic apb_next_edge();
    if ($realtime != apb_free_time) @(negedge pclk);
  endtask

  task automatic apb_transfer(input bit write, input logic [15:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit error, output int waits);
    apb_next_edge();
    apb_setup(write, address, data);
    apb_finish(read_data, error, waits);
  endtask

  function automatic void decode(input logic [15:0] address, output bit mapped, output bit clk_side);
    mapped = 1'b0;
    clk_side = 1'b0;
    if (address[1:0] != 2'b00) return;
    if (address <= ADDR_NCO_APPLY) begin
      mapped = 1'b1;
      clk_side = address != ADDR_CONFIG;
    end else if (address >= ADDR_NCO && address < ADDR_NCO + 8 * CHAINS) begin
      mapped = 1'b1;
    end else if ((address >= ADDR_SRAM0 && address < ADDR_SRAM0 + 16'h0800)
                 || (address >= ADDR_SRAM1 && address < ADDR_SRAM1 + 16'h0800)) begin
      mapped = 1'b1;
      clk_side = 1'b1;
    end
  endfunction

  function automatic int crossing_kind(bit write, logic [15:0] address);
    if (address >= ADDR_SRAM0) return CROSS_SRAM;
    if (address == ADDR_NCO_APPLY) return CROSS_APPLY;
    return CROSS_STATUS;
  endfunction

  function automatic void read_expectation(input logic [15:0] address, input longint started,
                                           output logic [31:0] expected, output logic [31:0] mask);
    int r;
    int w;
    int c;
    expected = '0;
    mask = '1;
    if (address == ADDR_CONFIG) begin
      expected = 32'(NOTCH_SECTIONS) | (32'(CHAINS) << 4);
    end else if (address == ADDR_STATUS) begin
      expected = 32'(status_bits);
      for (int b = 0; b < 20; b++) if (status_settle[b] > started) mask[b] = 1'b0;
      for (int radio = 0; radio < RADIOS; radio++) if (pending_unknown[radio]) mask[18 + radio] = 1'b0;
    end else if (address >= ADDR_NCO && address < ADDR_NCO + 8 * CHAINS) begin
      c = (address - ADDR_NCO) >> 3;
      expected = address[2] ? 32'(staged_offset[c]) : 32'(staged_freq[c]);
    end else if (address >= ADDR_SRAM0) begin
      r = address >= ADDR_SRAM1;
      w = address[10:3];
      expected = address[2] ? sram_word[r][w][63:32] : sram_word[r][w][31:0];
      if (!sram_known[r][w]) mask = '0;
    end
  endfunction

  function automatic void apply_begin(logic [1:0] radios);
    for (int r = 0; r < RADIOS; r++) begin
      if (!radios[r]) continue;
      if (!apply_overlap[r] && packet_seen[r] && cycle < packet_last[r] + PKT_LEAD + 8)
        bench_error($sformatf("NCO apply of radio %0d too close to a packet start", r));

      // An apply that begins after the swap has reached the tiles cannot be taken by it.
      if (twin_on[CHAINS_PER_RADIO * r] && twin_choice[r] == TWIN_OPEN && cycle > twin_packet[r] + PKT_LEAD)
        twin_choice[r] = TWIN_KEPT;
      apply_coming[r] = 1'b0;
      for (int k = 0; k < CHAINS_PER_RADIO; k++)
        foreach (swaps[CHAINS_PER_RADIO * r + k][m])
          if (swaps[CHAINS_PER_RADIO * r + k][m].nco)
            bench_error($sformatf("NCO apply of radio %0d while a swap with NCO words is pending", r));
      apply_busy[r] = 1'b1;
    end
  endfunction

  function automatic void apply_end(logic [1:0] radios, bit error, longint started);
    for (int r = 0; r < RADIOS; r++) begin
      if (!radios[r]) continue;
      apply_busy[r] = 1'b0;
      apply_done[r] = cycle;
      if (error || reset_fell_at >= started || clk_reset_on) continue;
      for (int k = 0; k < CHAINS_PER_RADIO; k++) begin
        shadow_freq[CHAINS_PER_RADIO * r + k] = staged_freq[CHAINS_PER_RADIO * r + k];
        shadow_offset[CHAINS_PER_RADIO * r + k] = staged_offset[CHAINS_PER_RADIO * r + k];
      end
      nco_pending[r] = 1'b1;
      set_status(18 + r, 1'b1, cycle);
    end
  endfunction

  // model effect of a completed write
  function automatic void apb_commit(logic [15:0] address, logic [31:0] data);
    int r;
    int w;
    int c;
    if (address == ADDR_STATUS_CLEAR) begin
      for (int b = 0; b < 18; b++) if (data[b]) set_status(b, 1'b0, cycle);
    end else if (address >= ADDR_NCO && address < ADDR_NCO + 8 * CHAINS) begin
      c = (address - ADDR_NCO) >> 3;
      if (address[2]) staged_offset[c] = data[23:0];
      else staged_freq[c] = data[23:0];
    end else if (address >= ADDR_SRAM0) begin
      r = address >= ADDR_SRAM1;
      w = address[10:3];
      if (!address[2]) begin
        held_low = data;
      end else begin
        sram_word[r][w] = {data, held_low};
        sram_known[r][w] = 1'b1;
      end
    end
  endfunction

  // checked transfer, normal conditions
  task automatic apb_checked(input bit write, input logic [15:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    bit mapped;
    bit clk_side;
    bit error;
    int waits;
    longint started;
    logic [31:0] expected;
    logic [31:0] mask;
    bit zero_wait;
    bit some_wait;
    decode(address, mapped, clk_side);
    if (mapped && write && address == ADDR_NCO_APPLY) apply_begin(data[1:0]);
    apb_next_edge();
    apb_setup(write, address, data);
    started = cycle;
    apb_finish(read_data, error, waits);
    if (mapped && write && address == ADDR_NCO_APPLY) apply_end(data[1:0], error, started);
    if (!mapped) begin
      if (!error) fail($sformatf("%s of unmapped address %h ended without apb_pslverr", write ? "write" : "read", address));
      if (!write && read_data !== '0) fail($sformatf("read of unmapped address %h returned %h", address, read_data));
      return;
    end
    if (error) begin
      fail($sformatf("%s of %h ended with apb_pslverr", write ? "write" : "read", address));
      return;
    end
    if (clk_side && !(write && address >= ADDR_SRAM0 && !address[2])) crossing_count[crossing_kind(write, address)]++;
    zero_wait = !clk_side || (write && address >= ADDR_SRAM0 && !address[2]);
    some_wait = clk_side && !zero_wait && !(!write && (address == ADDR_STATUS_CLEAR || address == ADDR_NCO_APPLY));
    if (zero_wait && waits != REGISTER_WAITS)
      fail_kind("pclk register wait states", $sformatf("access to %h took %0d wait states, expected %0d", address, waits,
                                                        REGISTER_WAITS));
    if (some_wait && waits <= REGISTER_WAITS)
      fail_kind("clk register wait states", $sformatf("access to clk register %h took %0d wait states", address, waits));
    if (write) begin
      apb_commit(address, data);
    end else begin
      read_expectation(address, started, expected, mask);
      if ((read_data & mask) !== (expected & mask))
        fail($sformatf("read of %h returned %h, expected %h (mask %h)", address, read_data, expected, mask));
    end
  endtask

  // Checked transfers are queued to one server process, which keeps the transfer code in one place.
  task automatic apb_access(input bit write, input logic [15:0] address, input logic [31:0] data);
    apb_request_t request;
    longint ticket;
    request.write = write;
    request.address = address;
    request.data = data;
    apb_queue.push_back(request);
    apb_issued++;
    ticket = apb_issued;
    -> apb_kick;
    wait (apb_completed >= ticket);
  endtask

  task automatic apb_server();
    apb_request_t request;
    forever begin
      while (apb_queue.size() == 0) @(apb_kick);
      request = apb_queue.pop_front();
      apb_checked(request.write, request.address, request.data);
      apb_completed++;
    end
  endtask

  task automatic apb_write(logic [15:0] address, logic [31:0] data);
    apb_access(1'b1, address, data);
  endtask

  task automatic apb_read(logic [15:0] address);
    apb_access(1'b0, address, '0);
  endtask

  function automatic logic [15:0] sram_address(int r, int w, bit high);
    return (r == 0 ? ADDR_SRAM0 : ADDR_SRAM1) + 16'(8 * w) + (high ? 16'd4 : 16'd0);
  endfunction

  function automatic logic [15:0] nco_address(int c, bit offset);
    return ADDR_NCO + 16'(8 * c) + (offset ? 16'd4 : 16'd0);
  endfunction

  task automatic sram_write(int r, int w, logic [63:0] word);
    apb_write(sram_address(r, w, 1'b0), word[31:0]);
    apb_write(sram_address(r, w, 1'b1), word[63:32]);
  endtask

  task automatic sram_read(int r, int w);
    apb_read(sram_address(r, w, 1'b0));
    apb_read(sram_address(r, w, 1'b1));
  endtask

  task automatic nco_write(int c, logic [23:0] freq, logic [23:0] offset);
    apb_write(nco_address(c, 1'b0), {8'(rand32()), freq});
    apb_write(nco_address(c, 1'b1), {8'(rand32()), offset});
  endtask

  task automatic status_check();
    apb_read(ADDR_STATUS);
  endtask

  // WAITING AND SETS

  task automatic wait_cycle(longint n);
    while (cycle < n) @(negedge clk);
  endtask

  task automatic wait_quiet();
    while (!stimulus_done()) @(negedge clk);
    wait_cycle(cycle + LATENCY_BASE + 20);
  endtask

  // A status read masks the bits that may still be on their way, so wait until none is.
  task automatic wait_status();
    longint settle;
    settle = 0;
    for (int b = 0; b < 20; b++) if (status_settle[b] > settle) settle = status_settle[b];
    wait_cycle(settle + 1);
  endtask

  function automatic logic [63:0] set_word(int zre, int zim, int pre, int pim);
    return {28'(rand32()), 8'(pim), 8'(pre), 10'(zim), 10'(zre)};
  endfunction

  // zero on the unit circle, pole inside it
  function automatic logic [63:0] notch_word();
    real angle;
    real radius;
    angle = 6.283185307179586 * real'(rand32() % 4096) / 4096.0;
    radius = 0.70 + 0.28 * real'(rand32() % 1024) / 1024.0;
    return set_word(int'(255.0 * $cos(angle)), int'(255.0 * $sin(angle)),
                    int'(127.0 * radius * $cos(angle)), int'(127.0 * radius * $sin(angle)));
  endfunction

  task automatic write_notch_sets(int r, int first, int count);
    for (int index = first; index < first + count; index++)
      for (int s = 0; s < MAX_SECTIONS; s++) sram_write(r, 2 * index + s, notch_word());
  endtask

  task automatic write_nco_words(int first, int count);
    for (int c = first; c < first + count; c++) nco_write(c, 24'(rand32()), 24'(rand32()));
  endtask

  task automatic nco_apply(logic [1:0] radios);
    apb_write(ADDR_NCO_APPLY, {30'd0, radios});
  endtask

  // both resets low from time zero
  task automatic run_start();
    reset_fall_at = 0;
    reset_rise_at = 24;
    presetn = 1'b0;
    apb_idle();
    repeat (6) @(negedge pclk);
    presetn = 1'b1;
    @(negedge pclk);
    apb_check_on = 1'b1;
    wait_cycle(reset_rise_at + 4);
    apb_read(ADDR_CONFIG);
  endtask

  task automatic run_end();
    wait_quiet();
    status_check();
    finish_run();
  endtask

  // TESTS

  // SUSTAINED WORKLOAD
  task automatic test_workload();
    longint first [RADIOS];
    longint last [RADIOS];
    longint next;
    longint window_from;
    longint window_until;
    int index;
    int r;
    int pattern;
    real elapsed;
    real rate;
    real lowest;
    run_start();
    write_nco_words(0, CHAINS);
    for (int radio = 0; radio < RADIOS; radio++) write_notch_sets(radio, 0, 4);
    nco_apply(2'b11);
    status_check();

    // radio 1 starts later, and patterns 2 to 7 run on both radios
    measure_on = 1'b1;
    first[0] = cycle + 40;
    first[1] = first[0] + 7;
    window_until = NEVER;
    for (int c = 0; c < CHAINS; c++) begin
      r = c / CHAINS_PER_RADIO;
      pattern = (r == 0) ? c : (c - CHAINS_PER_RADIO + 2) % 10;
      last[r] = add_pattern(c, first[r], pattern, work_samples);
      if (last[r] + LATENCY_BASE - 4 < window_until) window_until = last[r] + LATENCY_BASE - 4;
    end
    window_from = first[1] + 2 + LATENCY_BASE + 2;
    rate_from = window_from;
    rate_until = window_until;

    for (int radio = 0; radio < RADIOS; radio++) begin
      next = first[radio] - PKT_LEAD - 3 * radio;
      index = radio;
      while (next < last[radio] - 40) begin
        add_packet(radio, next, index % 4);
        next += (radio == 0) ? 211 : 173;
        index++;
      end
    end

    // register traffic while the chains stream
    index = 0;
    while (cycle < window_until - 200) begin
      wait_cycle(cycle + 120);
      status_check();
      sram_read(index % 2, index % 8);
      index++;
    end
    wait_quiet();
    status_check();

    if (rate_time_until <= rate_time_from) begin
      fail("the rate window was never reached");
      finish_run();
    end
    elapsed = rate_time_until - rate_time_from;
    lowest = 1.0e9;
    for (int c = 0; c < CHAINS; c++) begin
      rate = real'(rate_samples[c]) / elapsed * 1000.0;
      if (rate < lowest) lowest = rate;

      // Cross-multiplied, because the quotient for exactly three samples a cycle can round below the limit
      if (real'(rate_samples[c]) * 1000.0 < rate_limit * elapsed)
        fail_kind("rate limit", $sformatf("chain %0d gave %.1f MS/s in the rate window, limit %.1f MS/s", c, rate,
                                          rate_limit));
    end
    $display("rate window cycles %0d to %0d, %.3f ns, %0d samples on chain 0", rate_from, rate_until, elapsed,
             rate_samples[0]);
    $display("FIGURE chain_output_msps %.1f", lowest);
    $display("FIGURE latency_cycles %0d", latency_max);
    $display("FIGURE latency_spread_cycles %0d", latency_spread());
    $display("latency measured for %0d strobes, %0d ambiguous", latencies.size(), ambiguous_probes);
    if (latencies.size() < 10 * ambiguous_probes) fail("too few unambiguous latency measurements");
    finish_run();
  endtask

  // STROBE PATTERNS AND LATENCY
  function automatic void check_latencies(bit print);
    latency_t entry;
    int expected;
    string text [longint];
    longint stream_key;
    for (int k = 0; k < latencies.size(); k++) begin
      entry = latencies[k];
      expected = LATENCY_BASE + (5 * entry.index) / 3 - int'(entry.strobe - entry.first);
      if (entry.latency != expected)
        fail($sformatf("latency of chain %0d sample %0d is %0d cycles, the DAC timing gives %0d", entry.chain,
                       entry.index, entry.latency, expected));
      if (entry.latency < LATENCY_BASE - 2 || entry.latency > LATENCY_BASE + 1)
        fail($sformatf("latency of chain %0d sample %0d is %0d cycles, outside %0d to %0d", entry.chain,
                       entry.index, entry.latency, LATENCY_BASE - 2, LATENCY_BASE + 1));
      if (entry.index == 0 && entry.latency != LATENCY_BASE)
        fail($sformatf("first strobe of chain %0d has latency %0d, expected %0d", entry.chain, entry.latency,
                       LATENCY_BASE));
      stream_key = entry.first * CHAINS + entry.chain;
      if (!text.exists(stream_key)) begin
        text[stream_key] = $sformatf("latency chain %2d stream from cycle %0d, strobes 0 to 8:", entry.chain,
                                     entry.first);
      end
      if (entry.index < 9) text[stream_key] = {text[stream_key], $sformatf(" %0d", entry.latency)};
    end
    if (print) foreach (text[key]) $display("%s", text[key]);
    $display("latency measured for %0d strobes, %0d ambiguous", latencies.size(), ambiguous_probes);
  endfunction

  task automatic test_patterns();
    longint first [RADIOS];
    string text;
    run_start();
    $display("NOTCH_SECTIONS %0d, first-sample latency L0 %0d", NOTCH_SECTIONS, LATENCY_BASE);
    write_nco_words(0, CHAINS);
    for (int r = 0; r < RADIOS; r++) write_notch_sets(r, 5, 1);
    nco_apply(2'b11);

    // every pattern, both radios, different start times
    measure_on = 1'b1;
    first[0] = cycle + 40;
    first[1] = first[0] + 13;
    for (int c = 0; c < CHAINS; c++) begin
      if (c < CHAINS_PER_RADIO) void'(add_pattern(c, first[0], c, 60));
      else void'(add_pattern(c, first[1], (c - CHAINS_PER_RADIO + 8) % 10, 60));
    end
    for (int c = 0; c < CHAINS; c++) begin
      text = $sformatf("chain %0d pattern %05b", c, PATTERN[c < CHAINS_PER_RADIO ? c : (c - CHAINS_PER_RADIO + 8) % 10]);
      $display("%s", text);
    end
    add_packet(0, first[0] - PKT_LEAD, 5);
    add_packet(1, first[1] - PKT_LEAD - 5, 5);
    wait_quiet();

    // restart after idle with the set in effect
    first[0] = cycle + 10;
    first[1] = first[0] + 31;
    for (int c = 0; c < CHAINS; c++) begin
      void'(add_pattern(c, first[c / CHAINS_PER_RADIO], (c + 5) % 10, 45));
      $display("chain %0d restart pattern %05b", c, PATTERN[(c + 5) % 10]);
    end
    wait_quiet();
    check_latencies(1'b1);
    $display("latency %0d to %0d cycles, spread %0d", latency_min, latency_max, latency_spread());
    if (latencies.size() < 1000) fail($sformatf("only %0d latencies measured", latencies.size()));
    run_end();
  endtask

  // PACKETS AND SWAPS
  task automatic test_packets();
    longint first;
    run_start();
    write_nco_words(0, CHAINS);
    for (int r = 0; r < RADIOS; r++) write_notch_sets(r, 0, 5);
    nco_apply(2'b11);

    first = cycle + 40;
    for (int c = 0; c < CHAINS; c++) begin
      if (c < CHAINS_PER_RADIO) begin
        void'(add_pattern(c, first, c % 10, 520));
      end else begin
        void'(add_pattern(c, first, (c + 3) % 10, 300));
        void'(add_pattern(c, first + 600, (c + 1) % 10, 150));
      end
    end

    // radio 0: a start 15 cycles after an accepted one is ignored, one 16 after is taken
    add_packet(0, first - PKT_LEAD, 0);
    add_packet(0, first + 57, 1);
    add_packet(0, first + 150, 2);
    add_packet(0, first + 165, 3);
    add_packet(0, first + 190, 3);
    add_packet(0, first + 300, 4);
    add_packet(0, first + 316, 0);
    add_packet(0, first + 400, 1);
    add_packet(0, first + 620, 2);
    add_packet(0, first + 780, 3);

    // radio 1: first swap waits for its strobe, one start while the chains are idle
    add_packet(1, first - PKT_LEAD - 5, 4);
    add_packet(1, first + 101, 3);
    add_packet(1, first + 251, 2);
    add_packet(1, first + 400, 0);
    add_packet(1, first + 416, 1);
    add_packet(1, first + 560, 2);
    add_packet(1, first + 700, 3);

    wait_cycle(first + 260);
    if (status_bits[17:16] != 2'b01) bench_error("start_overrun of radio 0 not modelled");
    status_check();
    apb_write(ADDR_STATUS_CLEAR, 32'h0001_0000);
    status_check();
    wait_quiet();
    if (packets_accepted[0] != 9 || packets_accepted[1] != 7) bench_error("packet count");
    run_end();
  endtask

  // NCO RETUNE WHILE PACKETS RUN
  task automatic test_retune();
    longint first;
    longint start;
    run_start();
    write_nco_words(0, CHAINS);
    for (int r = 0; r < RADIOS; r++) write_notch_sets(r, 0, 3);
    nco_apply(2'b11);
    first = cycle + 40;
    for (int c = 0; c < CHAINS; c++) void'(add_pattern(c, first, (3 * c) % 10, 100000));
    add_packet(0, first - PKT_LEAD, 0);
    add_packet(1, first - PKT_LEAD, 1);
    wait_cycle(first + 40);

    // new words for radio 0 are staged while radio 1 takes packets
    add_packet(1, cycle + 20, 2);
    write_nco_words(0, CHAINS_PER_RADIO);
    add_packet(1, cycle + 20, 0);
    wait_cycle(cycle + 50);
    apb_write(ADDR_NCO_APPLY, 32'hffff_fffc);
    nco_apply(2'b01);
    status_check();
    start = cycle + 10;
    add_packet(0, start, 1);
    add_packet(1, start, 1);
    wait_cycle(start + 60);
    status_check();

    // an apply while the previous words are pending; the swap takes the newest set
    write_nco_words(CHAINS_PER_RADIO, CHAINS_PER_RADIO);
    nco_apply(2'b10);
    status_check();
    write_nco_words(CHAINS_PER_RADIO, CHAINS_PER_RADIO);
    nco_apply(2'b10);
    status_check();
    start = cycle + 10;
    add_packet(1, start, 2);
    add_packet(0, start + 3, 2);
    wait_cycle(start + 60);
    status_check();

    // both radios in one apply, packets in the same cycle
    write_nco_words(0, CHAINS);
    nco_apply(2'b11);
    status_check();
    start = cycle + 10;
    add_packet(0, start, 0);
    add_packet(1, start, 0);
    wait_cycle(start + 60);
    status_check();
    for (int c = 0; c < CHAINS; c++) begin
      apb_read(nco_address(c, 1'b0));
      apb_read(nco_address(c, 1'b1));
    end

    // new words cross the configuration bus while a swap without them waits for its strobe
    for (int c = 0; c < CHAINS; c++) stop_stream(c);
    wait_quiet();
    start = cycle + 10;
    add_packet(0, start, 1);
    add_packet(1, start + 2, 2);
    wait_cycle(start + PKT_LEAD + 16);
    write_nco_words(0, CHAINS);
    nco_apply(2'b11);
    status_check();
    first = cycle + 10;
    for (int c = 0; c < CHAINS; c++) void'(add_pattern(c, first, (c + 7) % 10, 150));
    wait_cycle(first + 60);
    status_check();
    start = cycle + 10;
    add_packet(0, start, 0);
    add_packet(1, start, 1);
    wait_cycle(start + 60);
    status_check();

    // applies that meet packet loads, one clk cycle further on at each step
    for (int c = 0; c < CHAINS; c++) stop_stream(c);
    wait_quiet();
    first = cycle + 30;
    for (int c = 0; c < CHAINS; c++) void'(add_pattern(c, first, (c + 3) % 10, 100000));
    add_packet(0, first - PKT_LEAD, 2);
    add_packet(1, first - PKT_LEAD, 2);
    wait_cycle(first + 20);
    for (int step = 0; step < OVERLAP_STEPS; step++) retune_overlap(step);
    for (int c = 0; c < CHAINS; c++) stop_stream(c);
    wait_quiet();
    for (int r = 0; r < RADIOS; r++) begin
      $display("radio %0d: %0d packet loads met an apply, %0d kept the old words, %0d took the new set", r,
               twin_outcomes[r][0] + twin_outcomes[r][1] + twin_outcomes[r][2], twin_outcomes[r][TWIN_KEPT],
               twin_outcomes[r][TWIN_TAKEN]);
      if (twin_outcomes[r][TWIN_KEPT] + twin_outcomes[r][TWIN_TAKEN] < OVERLAP_STEPS / 2)
        fail($sformatf("only %0d packet loads of radio %0d met an apply with a visible outcome",
                       twin_outcomes[r][TWIN_KEPT] + twin_outcomes[r][TWIN_TAKEN], r));
    end
    run_end();
  endtask

  // One step of the sweep. New words are staged for every chain, and a reference edge of pclk is
  // chosen whose phase against clk is step mod 15 fifteenths of a cycle (the two clocks line up
  // again every 15 pclk periods). The packet starts fall step + 3 cycles after that edge on radio 0
  // and five cycles later on radio 1, and the apply is set up six pclk periods after it, so the
  // steps move each load window across the apply's words.
  task automatic retune_overlap(int step);
    longint reference;
    longint start [RADIOS];
    longint next [RADIOS];
    real phase;
    for (int c = 0; c < CHAINS; c++) apb_write(nco_address(c, step % 2 == 1), rand32());
    for (int r = 0; r < RADIOS; r++) begin
      apply_overlap[r] = 1'b1;
      apply_coming[r] = 1'b1;
    end
    for (int edges = 0; edges < 64; edges++) begin
      @(negedge pclk);
      phase = $realtime / clk_period;
      if (int'($floor(15.0 * (phase - $floor(phase)))) == step % 15) break;
    end
    reference = cycle;
    start[0] = reference + 3 + step;
    start[1] = start[0] + 5;
    add_packet(0, start[0], step % 2);
    add_packet(1, start[1], 1 - step % 2);
    repeat (5) @(negedge pclk);
    nco_apply(2'b11);

    // the next packet takes the whole new set, with a set that differs from both before it
    for (int r = 0; r < RADIOS; r++) begin
      next[r] = cycle + 8;
      if (next[r] < start[r] + PKT_LEAD + 4) next[r] = start[r] + PKT_LEAD + 4;
      add_packet(r, next[r], 2);
    end
    wait_cycle((next[0] > next[1] ? next[0] : next[1]) + PKT_LEAD + 10);
    for (int r = 0; r < RADIOS; r++) apply_overlap[r] = 1'b0;
    status_check();
  endtask

  // STREAM RULES
  task automatic test_stream();
    longint first;
    longint last;
    logic [15:0] errors;
    run_start();
    write_nco_words(0, CHAINS);
    for (int r = 0; r < RADIOS; r++) write_notch_sets(r, 3, 1);
    nco_apply(2'b11);
    measure_on = 1'b1;
    first = cycle + 40;
    add_packet(0, first - PKT_LEAD, 3);
    add_packet(1, first - PKT_LEAD, 3);

    // tail flush after 10011 streams of lengths that are not multiples of three, gaps of exactly 16
    last = add_pattern(0, first, 5, 31);
    last = add_pattern(0, last + STREAM_GAP, 0, 32);
    void'(add_pattern(0, last + STREAM_GAP, 5, 30));
    last = add_pattern(1, first, 5, 32);
    void'(add_pattern(1, last + STREAM_GAP - 1, 7, 20));
    last = add_pattern(2, first, 5, 29);
    void'(add_pattern(2, last + 20, 5, 29));
    last = add_pattern(3, first, 5, 1);
    void'(add_pattern(3, last + STREAM_GAP, 0, 10));

    // overflow: strobes in every cycle
    for (int c = 4; c < 6; c++) begin
      last = add_pattern(c, first, 4, 30);
      last = add_stream(c, last + 1, 8'b1, 1, 20, KIND_FULL, 1'b1);
      void'(add_pattern(c, last + STREAM_GAP, 1, 40));
    end

    // underflow: one strobe in three
    for (int c = 6; c < 8; c++) begin
      last = add_pattern(c, first, 2, 30);
      last = add_stream(c, last + 3, 8'b100, 3, 12, KIND_FULL, 1'b1);
      void'(add_pattern(c, last + STREAM_GAP, 1, 40));
    end

    // strobes inside the stream gap
    last = add_pattern(8, first, 3, 40);
    void'(add_stream(8, last + 6, 8'b1, 1, 1, KIND_FULL));
    void'(add_pattern(8, last + STREAM_GAP, 0, 40));
    last = add_pattern(9, first, 3, 40);
    void'(add_stream(9, last + 15, 8'b1, 1, 1, KIND_FULL));
    void'(add_pattern(9, last + STREAM_GAP, 0, 40));
    last = add_pattern(10, first, 1, 40);
    void'(add_stream(10, last + 4, 8'b1, 1, 1, KIND_FULL));
    void'(add_pattern(10, last + 20, 4, 40));

    // the same pattern started at different times on radio 1
    for (int c = 11; c < CHAINS; c++) begin
      last = add_pattern(c, first + 7 * (c - 10), 1, 40);
      void'(add_pattern(c, last + STREAM_GAP + 3 * (c - 10), 1, 30));
    end
    wait_quiet();

    if (status_bits[15:0] != 16'h07f0) bench_error($sformatf("stream errors modelled as %h", status_bits[15:0]));
    status_check();
    status_check();
    apb_write(ADDR_STATUS_CLEAR, 32'h0000_ffff);
    status_check();

    // every chain streams correctly again, then sees one strobe inside its stream gap
    first = cycle + 10;
    for (int c = 0; c < CHAINS; c++) begin
      last = add_pattern(c, first + c, c % 10, 30);
      void'(add_stream(c, last + IDLE_CYCLES + 1 + c % 12, 8'b1, 1, 1, KIND_FULL));
    end
    wait_quiet();
    wait_status();
    if (status_bits[15:0] != 16'hffff) bench_error($sformatf("stream errors modelled as %h", status_bits[15:0]));
    status_check();
    apb_write(ADDR_STATUS_CLEAR, 32'h0000_5555);
    status_check();
    apb_write(ADDR_STATUS_CLEAR, 32'h0003_aaaa);
    status_check();

    // one strobe missing inside a stream on half of the chains, the same streams ended there on the others
    for (int round = 0; round < 2; round++) begin
      first = cycle + 10;
      for (int c = 0; c < CHAINS; c++) add_missing(c, first + c, c % 10, 1 + c % 3, c % 2 == round);
      wait_quiet();
      wait_status();
      errors = round ? 16'haaaa : 16'h5555;
      if (status_bits[15:0] != errors) bench_error($sformatf("stream errors modelled as %h", status_bits[15:0]));
      status_check();
      apb_write(ADDR_STATUS_CLEAR, 32'h0000_ffff);
      status_check();
    end
    check_latencies(1'b0);
    run_end();
  endtask

  // REGISTER MAP
  task automatic test_apb();
    int words [8];
    logic [15:0] bad [26];
    logic [15:0] near [14];
    logic [15:0] address;
    bit tried [logic [15:0]];
    bit mapped;
    bit clk_side;
    longint first;
    run_start();

    for (int c = 0; c < CHAINS; c++) begin
      apb_write(nco_address(c, 1'b0), rand32());
      apb_write(nco_address(c, 1'b1), rand32());
    end
    for (int c = 0; c < CHAINS; c++) begin
      apb_read(nco_address(c, 1'b0));
      apb_read(nco_address(c, 1'b1));
    end
    apb_read(ADDR_CONFIG);
    apb_read(ADDR_STATUS);
    apb_read(ADDR_STATUS_CLEAR);
    apb_read(ADDR_NCO_APPLY);

    // both halves of both SRAMs
    words = '{0, 1, 2, 127, 128, 254, 255, 0};
    words[7] = 3 + int'(rand32() % 120);
    for (int r = 0; r < RADIOS; r++) foreach (words[k]) sram_write(r, words[k], {rand32(), rand32()});
    for (int r = 0; r < RADIOS; r++) foreach (words[k]) sram_read(r, words[k]);

    // the held LO survives other transfers, and the latest LO counts
    apb_write(sram_address(0, 9, 1'b0), rand32());
    apb_write(nco_address(5, 1'b0), rand32());
    apb_read(ADDR_STATUS);
    apb_read(sram_address(1, 0, 1'b1));
    apb_write(sram_address(0, 9, 1'b1), rand32());
    sram_read(0, 9);
    apb_write(sram_address(1, 33, 1'b0), rand32());
    apb_write(sram_address(1, 33, 1'b0), rand32());
    apb_write(sram_address(1, 33, 1'b1), rand32());
    sram_read(1, 33);

    // unmapped and unaligned addresses end with an error, write nothing and read zero, also one bit
    // away from a mapped address
    near = '{16'h0000, 16'h0004, 16'h0008, 16'h000c, 16'h0100, 16'h0104, 16'h0178, 16'h017c,
             16'h1000, 16'h1004, 16'h17fc, 16'h2000, 16'h2004, 16'h27fc};
    bad = '{16'h0010, 16'h0014, 16'h00fc, 16'h0180, 16'h0184, 16'h0800, 16'h0ffc, 16'h1800, 16'h1ffc,
            16'h2800, 16'h3000, 16'h4000, 16'h8000, 16'hfffc, 16'h0001, 16'h0002, 16'h0003, 16'h0006,
            16'h0101, 16'h0102, 16'h0107, 16'h1001, 16'h1002, 16'h1007, 16'h2003, 16'h204e};
    apb_write(sram_address(0, 9, 1'b0), rand32());
    foreach (bad[k]) begin
      apb_access(1'b1, bad[k], rand32());
      apb_access(1'b0, bad[k], '0);
    end
    foreach (near[k]) begin
      for (int b = 0; b < 16; b++) begin
        address = near[k] ^ (16'd1 << b);
        decode(address, mapped, clk_side);
        if (!mapped && !tried.exists(address)) begin
          tried[address] = 1'b1;
          apb_read(address);
        end
      end
    end
    apb_write(sram_address(0, 9, 1'b1), rand32());
    sram_read(0, 9);
    sram_read(0, 0);
    sram_read(1, 9);
    for (int c = 0; c < CHAINS; c++) apb_read(nco_address(c, 1'b0));
    apb_read(nco_address(0, 1'b1));
    status_check();

    // SRAM accesses while the loaders read a set every 16 cycles
    for (int r = 0; r < RADIOS; r++) write_notch_sets(r, 0, 4);
    first = cycle + 30;
    for (int c = 0; c < CHAINS; c++) void'(add_pattern(c, first, c % 10, 100000));
    for (int k = 0; k < 110; k++) begin
      add_packet(0, first - PKT_LEAD + 16 * k, k % 4);
      add_packet(1, first - PKT_LEAD + 16 * k + 5, (k + 1) % 4);
    end
    for (int k = 0; k < 16; k++) begin
      sram_write(k % 2, 100 + k, {rand32(), rand32()});
      apb_read(sram_address(k % 2, 2 * (k % 4), k % 2 == 1));
      sram_read(k % 2, 100 + k);
    end
    for (int c = 0; c < CHAINS; c++) stop_stream(c);
    run_end();
  endtask

  // RESET HELPERS

  // Leaves the count of completed transfers on each crossing with the given parity after
  // one more transfer of that kind.
  task automatic pad_crossings(int parity, bit sram, bit status);
    if (sram && (crossing_count[CROSS_SRAM] + 1) % 2 != parity % 2) apb_read(sram_address(1, 0, 1'b0));
    if (status && (crossing_count[CROSS_STATUS] + 1) % 2 != parity % 2) apb_read(ADDR_STATUS);
  endtask

  task automatic pad_apply(int parity);
    if ((crossing_count[CROSS_APPLY] + 1) % 2 != parity % 2) nco_apply(2'b10);
  endtask

  function automatic void truncate_stream(int c, longint last_cycle);
    segment_t segment;
    int count;
    while (queued[c].size() > 0 && queued[c][0].count <= 0) void'(queued[c].pop_front());
    while (queued[c].size() > 1) void'(queued[c].pop_back());
    if (queued[c].size() == 0) return;
    segment = queued[c][0];
    count = 0;
    for (longint t = (cycle + 1 > segment.start ? cycle + 1 : segment.start); t <= last_cycle; t++)
      if (segment.pattern[segment.period - 1 - int'((t - segment.start) % longint'(segment.period))]) count++;
    if (count < queued[c][0].count) queued[c][0].count = count;
  endfunction

  function automatic real negedge_time(longint n);
    return real'(n) * clk_period;
  endfunction

  // Waits for the falling edge of pclk after which the slave sees the first rising edge later than the given time.
  task automatic wait_first_pclk_after(real moment);
    if ($realtime + pclk_period / 2.0 > moment) bench_error("the first pclk cycle after a reset has already passed");
    forever begin
      @(negedge pclk);
      if ($realtime + pclk_period / 2.0 > moment) break;
    end
  endtask

  // Restarts every chain so that its first accepted strobe is in port cycle t_r + 3, with ignored
  // strobes during the reset and in cycles t_r to t_r + 2.
  function automatic void restart_after_reset(longint rise);
    int pattern_for [4];
    pattern_for = '{5, 1, 0, 3};
    for (int c = 0; c < CHAINS; c++)
      void'(add_pattern(c, rise + 3 - (c % 4) - 10, pattern_for[c % 4], 100000));
  endfunction

  function automatic void model_presetn();
    for (int c = 0; c < CHAINS; c++) begin
      staged_freq[c] = '0;
      staged_offset[c] = '0;
    end
    held_low = '0;
    for (int k = 0; k < 3; k++) crossing_count[k] = 0;
  endfunction

  // RST_N ALONE IN MID-TRAFFIC
  task automatic clk_reset_case(int parity);
    longint fall;
    longint rise;
    logic [31:0] read_data;
    logic [31:0] word;
    bit error;
    int waits;
    bit inflight_error;
    $display("rst_n alone after %s transfer counts", parity % 2 ? "odd" : "even");
    add_packet(0, cycle + 10, 1);
    pad_crossings(parity, 1'b1, 1'b1);
    sram_write(0, 200 + parity, {rand32(), rand32()});
    apb_read(ADDR_STATUS);
    pad_apply(parity);
    nco_apply(2'b10);
    if (crossing_count[CROSS_SRAM] % 2 != parity % 2 || crossing_count[CROSS_APPLY] % 2 != parity % 2
        || crossing_count[CROSS_STATUS] % 2 != parity % 2)
      bench_error("crossing parity");

    // even case: rst_n falls while an NCO_APPLY waits for its answer
    if (parity % 2 == 0) begin
      apply_begin(2'b10);
      @(negedge pclk);
      apb_setup(1'b1, ADDR_NCO_APPLY, 32'h2);
    end
    fall = cycle + 6;
    rise = fall + 100;
    reset_fall_at = fall;
    reset_rise_at = rise;
    for (int c = 0; c < CHAINS; c++) truncate_stream(c, fall + 3);
    restart_after_reset(rise);
    add_packet(0, fall + 5, 2);
    add_packet(0, rise + 2, 2);
    add_packet(1, rise + 3, 2);
    add_packet(0, rise + 10, 0);
    if (parity % 2 == 0) begin
      apb_finish(read_data, inflight_error, waits);
      apply_end(2'b10, inflight_error, apb_start_cycle);
      if (!inflight_error) fail("NCO_APPLY waiting when rst_n fell ended without apb_pslverr");
    end

    // clk register while the APB side sees rst_n low: error at once, nothing written
    wait_cycle(fall);
    #(4.0 * pclk_period);
    word = rand32();
    apb_transfer(1'b1, sram_address(0, 210, 1'b1), word, read_data, error, waits);
    if (!error) fail("SRAM write while rst_n low ended without apb_pslverr");
    if (waits != REGISTER_WAITS)
      fail_kind("error wait states", $sformatf("SRAM write while rst_n low ended after %0d wait states, expected %0d",
                                              waits, REGISTER_WAITS));
    apb_transfer(1'b0, ADDR_STATUS, '0, read_data, error, waits);
    if (!error || read_data !== '0)
      fail($sformatf("STATUS read while rst_n low: apb_pslverr %0d, data %h", error, read_data));
    if (waits != REGISTER_WAITS)
      fail_kind("error wait states", $sformatf("STATUS read while rst_n low ended after %0d wait states, expected %0d",
                                              waits, REGISTER_WAITS));
    apb_write(nco_address(2, 1'b0), rand32());
    apb_read(nco_address(2, 1'b0));
    if (cycle >= rise - 6) bench_error("rst_n pulse too short for the accesses inside it");

    // first pclk cycle after rst_n rises
    wait_first_pclk_after(negedge_time(rise));
    word = rand32();
    apb_setup(1'b1, sram_address(0, 211, 1'b1), word);
    apb_finish(read_data, error, waits);
    if (!error) fail("SRAM write in the first pclk cycle after rst_n rose ended without apb_pslverr");
    repeat (3) @(negedge pclk);
    status_check();
    sram_read(0, 210);
    sram_read(0, 211);
    sram_read(0, 200 + parity);
    wait_cycle(rise + 60);
    status_check();
    if (status_bits != '0) bench_error("status after rst_n");
  endtask

  task automatic test_reset_clk();
    longint first;
    run_start();
    write_nco_words(0, CHAINS);
    for (int r = 0; r < RADIOS; r++) write_notch_sets(r, 0, 3);
    for (int r = 0; r < RADIOS; r++) begin
      sram_write(r, 210, {rand32(), rand32()});
      sram_write(r, 211, {rand32(), rand32()});
    end
    nco_apply(2'b11);
    first = cycle + 30;
    for (int c = 0; c < CHAINS; c++) void'(add_pattern(c, first, c % 10, 100000));
    add_packet(0, first - PKT_LEAD, 0);
    add_packet(1, first - PKT_LEAD, 1);
    wait_cycle(first + 30);
    clk_reset_case(1);
    clk_reset_case(2);
    for (int c = 0; c < CHAINS; c++) stop_stream(c);
    run_end();
  endtask

  // PRESETN ALONE IN MID-TRAFFIC

  // Called at a falling edge of pclk; presetn falls there, or two edges later with a read in flight.
  task automatic presetn_pulse(int low_cycles, int sram_radio, int sram_index, logic [63:0] sram_value,
                               bit inflight);
    logic [31:0] read_data;
    bit error;
    int waits;
    if (inflight) begin
      apb_setup(1'b0, ADDR_STATUS, '0);
      @(negedge pclk);
      apb_penable = 1'b1;
      @(negedge pclk);
    end
    presetn = 1'b0;
    apb_idle();
    model_presetn();

    // an access while presetn is low is never answered
    @(negedge pclk);
    apb_setup(1'b1, nco_address(3, 1'b0), rand32());
    @(negedge pclk);
    apb_penable = 1'b1;
    repeat (low_cycles - 2) begin
      @(negedge pclk);
      if (apb_pready !== 1'b0) fail("apb_pready rose while presetn was low");
    end
    presetn = 1'b1;
    apb_idle();

    // first pclk cycle after presetn rises: held, then normal
    apb_setup(1'b0, sram_address(sram_radio, sram_index, 1'b0), '0);
    apb_finish(read_data, error, waits);
    if (error) fail("read in the first pclk cycle after presetn rose ended with apb_pslverr");
    if (read_data !== sram_value[31:0])
      fail($sformatf("read in the first pclk cycle after presetn rose returned %h, expected %h", read_data,
                     sram_value[31:0]));
    if (waits < 2) fail($sformatf("read in the first pclk cycle after presetn rose took %0d wait states", waits));
    $display("first access after presetn: %0d wait states", waits);
    if (!error) crossing_count[CROSS_SRAM]++;
  endtask

  task automatic apb_reset_case(int parity);
    logic [63:0] value;
    longint start;
    $display("presetn alone after %s transfer counts", parity % 2 ? "odd" : "even");
    add_packet(0, cycle + 10, 2);

    // probes whose repetition would show: an SRAM write, an apply taken by a swap, a clear
    pad_crossings(parity, 1'b1, 1'b0);
    value = {rand32(), rand32()};
    sram_write(1, 220 + parity, value);
    write_nco_words(CHAINS_PER_RADIO, CHAINS_PER_RADIO);
    pad_apply(parity);
    nco_apply(2'b10);
    start = cycle + 10;
    add_packet(1, start, 1);
    wait_cycle(start + 40);
    pad_crossings(parity, 1'b0, 1'b1);
    apb_write(ADDR_STATUS_CLEAR, 32'h000f_ffff);
    start = cycle + 10;
    add_packet(1, start, 0);
    add_packet(1, start + 8, 1);
    add_packet(0, start + 20, 0);
    wait_cycle(start + 12);
    if (crossing_count[CROSS_SRAM] % 2 != parity % 2 || crossing_count[CROSS_APPLY] % 2 != parity % 2
        || crossing_count[CROSS_STATUS] % 2 != parity % 2)
      bench_error("crossing parity");

    @(negedge pclk);
    presetn_pulse(5, 1, 220 + parity, value, parity % 2 == 0);
    wait_cycle(start + 40);
    status_check();
    apb_read(nco_address(0, 1'b0));
    apb_read(nco_address(3, 1'b0));
    apb_read(nco_address(8, 1'b1));
    apb_read(nco_address(15, 1'b0));
    sram_read(1, 220 + parity);
    apb_read(ADDR_CONFIG);
    start = cycle + 10;
    add_packet(1, start, 2);
    wait_cycle(start + 40);
    apb_write(ADDR_STATUS_CLEAR, 32'h0002_0000);
    status_check();
  endtask

  task automatic test_reset_apb();
    longint first;
    run_start();
    write_nco_words(0, CHAINS);
    for (int r = 0; r < RADIOS; r++) write_notch_sets(r, 0, 3);
    nco_apply(2'b11);
    first = cycle + 30;
    for (int c = 0; c < CHAINS; c++) void'(add_pattern(c, first, (c + 4) % 10, 100000));
    add_packet(0, first - PKT_LEAD, 0);
    add_packet(1, first - PKT_LEAD, 1);
    wait_cycle(first + 30);
    apb_reset_case(1);
    apb_reset_case(2);
    for (int c = 0; c < CHAINS; c++) stop_stream(c);
    run_end();
  endtask

  // EACH RESET AT ITS LEAST LOW TIME
  task automatic min_rst_case(int phase, int parity);
    logic [63:0] value;
    logic [31:0] read_data;
    bit error;
    bit inflight_error;
    int waits;
    longint fall;
    real offset;
    pad_crossings(parity, 1'b1, 1'b1);
    value = {rand32(), rand32()};
    sram_write(1, 240 + phase, value);
    apb_read(ADDR_STATUS);
    pad_apply(parity);
    nco_apply(2'b10);

    // even case: an NCO_APPLY waits for its answer when rst_n falls
    if (parity % 2 == 0) begin
      apply_begin(2'b10);
      apb_next_edge();
      apb_setup(1'b1, ADDR_NCO_APPLY, 32'h2);
    end

    // fall at the wanted offset from the rising edges of pclk, low for 16 cycles
    fall = cycle + 4;
    forever begin
      offset = negedge_time(fall) - pclk_offset;
      offset = offset - pclk_period * $floor(offset / pclk_period);
      if (offset >= real'(phase) && offset < real'(phase) + 1.0) break;
      fall++;
    end
    reset_fall_at = fall;
    reset_rise_at = fall + 16;
    $display("rst_n low for 16 cycles from cycle %0d, %.3f ns after a rising edge of pclk, %s transfer counts%s",
             fall, offset, parity % 2 ? "odd" : "even", parity % 2 ? "" : ", NCO_APPLY waiting");
    // The waiting access ends only once the APB side sees the reset, after the pulse, so the even
    // case has no access in the first cycle after it.
    if (parity % 2 == 0) begin
      apb_finish(read_data, inflight_error, waits);
      apply_end(2'b10, inflight_error, apb_start_cycle);
      if (!inflight_error) fail("NCO_APPLY waiting when a shortest rst_n fell ended without apb_pslverr");
    end else begin
      wait_first_pclk_after(negedge_time(fall + 16));
      apb_setup(1'b1, sram_address(1, 240 + phase, 1'b1), rand32());
      apb_finish(read_data, error, waits);
      if (!error) fail("SRAM write in the first pclk cycle after a shortest rst_n ended without apb_pslverr");
    end
    repeat (3) @(negedge pclk);
    sram_read(1, 240 + phase);
    status_check();
    wait_cycle(fall + 50);
    status_check();
  endtask

  task automatic min_presetn_case(int phase, int parity);
    logic [63:0] value;
    longint start;
    real offset;
    pad_crossings(parity, 1'b1, 1'b0);
    value = {rand32(), rand32()};
    sram_write(1, 240 + phase, value);
    write_nco_words(CHAINS_PER_RADIO, 2);
    pad_apply(parity);
    nco_apply(2'b10);
    start = cycle + 10;
    add_packet(1, start, 0);
    wait_cycle(start + 30);
    pad_crossings(parity, 1'b0, 1'b1);
    apb_write(ADDR_STATUS_CLEAR, 32'h000f_ffff);
    start = cycle + 10;
    add_packet(1, start, 0);
    add_packet(1, start + 8, 0);
    wait_cycle(start + 12);

    // fall at the wanted offset from the rising edges of clk, low for 4 pclk cycles (16 ns); in the
    // even case a STATUS read waits when it falls, two pclk edges after this one
    forever begin
      @(negedge pclk);
      offset = $realtime + pclk_period * (parity % 2 ? 0.5 : 2.5) - clk_period / 2.0;
      offset = offset - clk_period * $floor(offset / clk_period);
      if (offset >= real'(phase) * clk_period / 4.0 && offset < real'(phase + 1) * clk_period / 4.0) break;
    end
    $display("presetn low for 4 pclk cycles, its first rising pclk edge %.3f ns after a rising edge of clk, %s transfer counts%s",
             offset, parity % 2 ? "odd" : "even", parity % 2 ? "" : ", STATUS read waiting");
    presetn_pulse(4, 1, 240 + phase, value, parity % 2 == 0);
    wait_cycle(start + 40);
    status_check();
    apb_read(nco_address(CHAINS_PER_RADIO, 1'b0));
    sram_read(1, 240 + phase);
    apb_write(ADDR_STATUS_CLEAR, 32'h0002_0000);
  endtask

  task automatic test_reset_min();
    longint first;
    run_start();
    write_nco_words(CHAINS_PER_RADIO, CHAINS_PER_RADIO);
    write_notch_sets(1, 0, 1);
    first = cycle + 30;
    for (int c = 0; c < CHAINS; c++) void'(add_pattern(c, first, (c + 2) % 10, 100000));
    wait_cycle(first + 20);
    for (int phase = 0; phase < 4; phase++) begin
      for (int parity = 1; parity <= 2; parity++) begin
        min_rst_case(phase, parity);
        min_presetn_case(phase, parity);
      end
    end
    for (int c = 0; c < CHAINS; c++) stop_stream(c);
    run_end();
  endtask

  // SATURATION
  task automatic test_saturation();
    logic [63:0] extreme [6];
    logic [23:0] frequencies [8];
    logic [23:0] offsets [8];
    longint first;
    run_start();
    frequencies = '{24'h800000, 24'h400000, 24'h000001, 24'hffffff, 24'h155555, 24'h000000, 24'hc00000, 24'h7fffff};
    offsets = '{24'h001fff, 24'h002000, 24'h7fe000, 24'hffe000, 24'hffffff, 24'h000000, 24'h3fe000, 24'hc00000};
    for (int c = 0; c < CHAINS; c++) nco_write(c, frequencies[c % 8], offsets[(c + c / 8) % 8]);
    extreme[0] = set_word(0, 0, 127, 0);
    extreme[1] = set_word(511, -512, -128, -128);
    extreme[2] = set_word(-512, 0, 0, 127);
    extreme[3] = set_word(256, 0, -128, 0);
    extreme[4] = set_word(-512, -512, 127, 127);
    extreme[5] = set_word(511, 511, -127, 127);
    for (int r = 0; r < RADIOS; r++) begin
      for (int index = 0; index < 4; index++) begin
        sram_write(r, 2 * index, extreme[(index + r) % 6]);
        sram_write(r, 2 * index + 1, extreme[(index + 3 + r) % 6]);
      end
    end
    nco_apply(2'b11);
    first = cycle + 30;
    for (int c = 0; c < CHAINS; c++) void'(add_pattern(c, first, c % 10, 400, c % 4));
    for (int k = 0; k < 9; k++) begin
      add_packet(0, first - PKT_LEAD + 80 * k, k % 4);
      add_packet(1, first - PKT_LEAD + 80 * k + 3, (k + 2) % 4);
    end
    run_end();
  endtask

  task automatic run_test();
    real limit;
    if (rate_limit < RATE_LIMIT_MSPS || latency_limit > LATENCY_LIMIT_CYCLES) begin
      fail("a plusarg may tighten a limit of the specification, never loosen it");
      finish_run();
      return;
    end
    limit = (test_name == "workload") ? 30000.0 + 2.0 * real'(work_samples) * clk_period : 40000.0;
    fork
      begin
        #(limit);
        fail("watchdog: the run did not finish in time");
        finish_run();
      end
    join_none
    case (test_name)
      "workload": test_workload();
      "patterns": test_patterns();
      "packets": test_packets();
      "retune": test_retune();
      "stream": test_stream();
      "apb": test_apb();
      "reset_clk": test_reset_clk();
      "reset_apb": test_reset_apb();
      "reset_min": test_reset_min();
      "saturation": test_saturation();
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("samples=%d", work_samples));
    void'($value$plusargs("period_ns=%f", clk_period));
    void'($value$plusargs("rate_limit_msps=%f", rate_limit));
    void'($value$plusargs("latency_limit=%d", latency_limit));
    void'($value$plusargs("skew_chain=%d", skew_chain));
    init_trig();
    model_init();
    fork
      forever #(clk_period / 2.0) clk = ~clk;
      begin
        #(pclk_offset);
        forever #(pclk_period / 2.0) pclk = ~pclk;
      end
      apb_server();
      run_test();
    join_none
  end

endmodule
