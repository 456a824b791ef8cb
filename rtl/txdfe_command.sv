// Carries out the commands that cross from APB: SRAM accesses, status and NCO apply.
module txdfe_command
  import txdfe_pkg::*;
  import txdfe_command_pkg::*;
(
  input  logic clk,
  input  logic rst_n,                                  // clk end of the crossing
  input  logic scan_en,

  // command crossing
  input  logic command_valid,
  input  command_t command,
  input  logic [LOW_W-1:0] low,
  output logic complete,
  output logic [ANSWER_W-1:0] answer,

  // status
  input  logic [STATUS_W-1:0] status,
  output logic [CHAINS+RADIOS-1:0] status_clear,

  // SRAM accesses
  output logic [RADIOS-1:0] access,
  output logic access_write,
  output logic [7:0] access_address,
  output logic [63:0] access_data,
  input  logic [RADIOS-1:0] access_done,
  input  logic [RADIOS*64-1:0] read_data,

  // NCO words, one stream per radio
  input  logic [CHAINS*2*PHASE_W-1:0] staged_words,    // pclk registers, steady while a command waits
  output logic [RADIOS-1:0] nco_valid,
  output logic [RADIOS*3-1:0] nco_index,
  output logic [RADIOS*2*PHASE_W-1:0] nco_word,
  input  logic [RADIOS-1:0] nco_accepted
);

  logic launch;
  logic active;
  logic sram;
  logic sram_done;
  logic [63:0] radio_data;
  logic [RADIOS-1:0] nco_busy;

  assign launch = command_valid & ~active;
  assign sram = command.sram_read | command.sram_write;
  assign sram_done = command.radio ? access_done[1] : access_done[0];

  // COMMAND STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (launch) begin
      active <= sram | command.nco_apply;
    end else if (complete) begin
      active <= 1'b0;
    end
  end

  assign complete = (launch & (command.status_read | command.status_clear)) | (active & sram & sram_done) | (active & command.nco_apply & ~|nco_busy);

  // ANSWER
  assign radio_data = command.radio ? read_data[127:64] : read_data[63:0];

  always_comb begin
    answer = '0;
    if (command.status_read) begin
      answer = ANSWER_W'(status);
    end else if (command.sram_read) begin
      answer = command.high ? radio_data[63:32] : radio_data[31:0];
    end
  end

  assign status_clear = (launch & command.status_clear) ? command.data[CHAINS+RADIOS-1:0] : '0;

  // SRAM ACCESS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access <= '0;
    end else begin
      access[0] <= launch & sram & ~command.radio;
      access[1] <= launch & sram & command.radio;
    end
  end

  assign access_write = command.sram_write;
  assign access_address = command.word;
  assign access_data = {command.data, low};

  // NCO WORDS: each word is loaded from the staged registers, offered until the loader
  // takes it, and the next one is loaded after that, three cycles a word
  for (genvar r = 0; r < RADIOS; r++) begin : g_radio
    logic busy;
    logic [2:0] index;
    logic [CHAINS_PER_RADIO-1:0] select;     // one-hot copy of index for the word multiplexer
    logic load;
    logic word_clk;
    logic [2*PHASE_W-1:0] word;
    logic [2*PHASE_W-1:0] word_q;

    assign load = busy & ~nco_valid[r];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        busy <= 1'b0;
        nco_valid[r] <= 1'b0;
        index <= 3'd0;
        select <= CHAINS_PER_RADIO'(1);
      end else if (launch & command.nco_apply) begin
        busy <= command.data[r];
        nco_valid[r] <= 1'b0;
        index <= 3'd0;
        select <= CHAINS_PER_RADIO'(1);
      end else if (nco_valid[r] & nco_accepted[r]) begin
        busy <= index != 3'(CHAINS_PER_RADIO - 1);
        nco_valid[r] <= 1'b0;
        index <= index + 3'd1;
        select <= {select[CHAINS_PER_RADIO-2:0], select[CHAINS_PER_RADIO-1]};
      end else if (load) begin
        nco_valid[r] <= 1'b1;
      end
    end

    always_comb begin
      word = '0;
      for (int k = 0; k < CHAINS_PER_RADIO; k++) begin
        word = word | (staged_words[2*PHASE_W*(CHAINS_PER_RADIO*r + k) +: 2*PHASE_W] & {(2*PHASE_W){select[k]}});
      end
    end

    // The staged words cannot change while APB waits for this command
    txdfe_clock_gate u_word_gate (
      .clk     (clk),
      .enable  (load),
      .scan_en (scan_en),
      .gclk    (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word_q <= word;
    end

    assign nco_word[2*PHASE_W*r +: 2*PHASE_W] = word_q;

    assign nco_index[3*r +: 3] = index;
    assign nco_busy[r] = busy;
  end

endmodule
