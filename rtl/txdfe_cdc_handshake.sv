// Request and acknowledge toggles between pclk and clk, with held command and answer.
module txdfe_cdc_handshake #(
  parameter int COMMAND_W = 8,
  parameter int ANSWER_W = 32
) (
  input  logic                 scan_en,

  // PCLK END
  input  logic                 pclk,
  input  logic                 pclk_rst_n,
  input  logic                 request,         // one cycle, only while not busy
  input  logic [COMMAND_W-1:0] command,         // held by the sender until busy falls
  output logic                 busy,
  output logic [ANSWER_W-1:0]  answer,          // clk register, stable once busy has fallen

  // CLK END
  input  logic                 clk,
  input  logic                 clk_rst_n,
  output logic                 command_valid,
  output logic [COMMAND_W-1:0] command_held,
  input  logic                 complete,        // one cycle, ends command_valid
  input  logic [ANSWER_W-1:0]  complete_answer
);

  logic request_toggle;
  logic request_sync;
  logic request_seen;
  logic arrived;
  logic acknowledge_toggle;
  logic acknowledge_sync;
  logic command_clk;
  logic answer_clk;

  // PCLK END
  always_ff @(posedge pclk) begin
    if (!pclk_rst_n) begin
      request_toggle <= 1'b0;
    end else if (request) begin
      request_toggle <= ~request_toggle;
    end
  end

  txdfe_sync u_acknowledge_sync (
    .clk    (pclk),
    .bypass (1'b0),
    .d      (acknowledge_toggle),
    .q      (acknowledge_sync)
  );

  assign busy = request_toggle ^ acknowledge_sync;

  // CLK END
  txdfe_sync u_request_sync (
    .clk    (clk),
    .bypass (1'b0),
    .d      (request_toggle),
    .q      (request_sync)
  );

  assign arrived = request_sync ^ request_seen;

  always_ff @(posedge clk) begin
    if (!clk_rst_n) begin
      request_seen <= 1'b0;
      command_valid <= 1'b0;
      acknowledge_toggle <= 1'b0;
    end else begin
      request_seen <= request_sync;
      if (arrived) begin
        command_valid <= 1'b1;
      end else if (complete) begin
        command_valid <= 1'b0;
      end
      if (complete) begin
        acknowledge_toggle <= ~acknowledge_toggle;
      end
    end
  end

  // Held command, taken once the synchronised toggle shows it
  txdfe_clock_gate u_command_gate (
    .clk     (clk),
    .enable  (arrived),
    .scan_en (scan_en),
    .gclk    (command_clk)
  );

  always_ff @(posedge command_clk) begin
    command_held <= command;
  end

  // Held answer, stable while the acknowledge crosses
  txdfe_clock_gate u_answer_gate (
    .clk     (clk),
    .enable  (complete),
    .scan_en (scan_en),
    .gclk    (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    answer <= complete_answer;
  end

endmodule
