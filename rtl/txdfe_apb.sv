// APB slave with the register map, wait states and the pclk end of the command crossing.
module txdfe_apb
  import txdfe_pkg::*;
  import txdfe_command_pkg::*;
(
  input  logic        pclk,
  input  logic        rst_n,            // presetn after its synchroniser
  input  logic        clk_ready,        // rst_n released, as seen on pclk
  input  logic        scan_en,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [15:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // NCO staging registers
  output logic        nco_write,
  output logic [3:0]  nco_chain,
  output logic        nco_offset,
  output logic [PHASE_W-1:0] nco_write_data,
  input  logic [PHASE_W-1:0] nco_read_data,

  // command crossing
  output logic        request,
  output command_t    command,
  output logic [LOW_W-1:0] low_held,
  input  logic        busy,
  input  logic [ANSWER_W-1:0] answer
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT,      // command crossing to clk
    DONE,      // apb_pready high
    ENDING     // input registers still show the finished access
  } state_t;

  localparam logic [31:0] CONFIG_VALUE = {23'd0, 5'(CHAINS), 4'(NOTCH_SECTIONS)};

  logic        psel_q;
  logic        penable_q;
  logic        pwrite_q;
  logic [15:0] paddr_q;
  logic [31:0] pwdata_q;

  state_t      state;
  state_t      state_next;

  logic        aligned;
  logic        select_config;
  logic        select_status;
  logic        select_clear;
  logic        select_apply;
  logic        select_nco;
  logic        select_sram;
  logic        mapped;
  logic        clk_domain;
  logic        error;
  logic        crossing;
  logic        start;
  logic        answered;
  logic        finish;
  logic        finish_error;
  logic        low_write;
  logic [31:0] local_read;
  logic [31:0] read_value;
  logic        command_clk;
  logic        low_clk;
  command_t    command_fields;

  // INPUT REGISTERS
  always_ff @(posedge pclk) begin
    psel_q <= apb_psel;
    penable_q <= apb_penable;
    pwrite_q <= apb_pwrite;
    paddr_q <= apb_paddr;
    pwdata_q <= apb_pwdata;
  end

  // ADDRESS DECODE
  assign aligned = paddr_q[1:0] == 2'b00;
  assign select_config = paddr_q == 16'h0000;
  assign select_status = paddr_q == 16'h0004;
  assign select_clear = paddr_q == 16'h0008;
  assign select_apply = paddr_q == 16'h000C;
  assign select_nco = aligned & (paddr_q[15:7] == 9'h002);
  assign select_sram = aligned & ((paddr_q[15:11] == 5'h02) | (paddr_q[15:11] == 5'h04));

  assign mapped = select_config | select_status | select_clear | select_apply | select_nco | select_sram;
  assign clk_domain = select_status | select_clear | select_apply | select_sram;
  assign error = ~mapped | (clk_domain & ~clk_ready);

  // Accesses that need the clk domain; SRAM LO writes stay on pclk
  always_comb begin
    crossing = 1'b0;
    if (!error) begin
      crossing = (select_status & ~pwrite_q) | ((select_clear | select_apply) & pwrite_q) | (select_sram & (~pwrite_q | paddr_q[2]));
    end
  end

  // TRANSFER STATE
  assign start = rst_n & psel_q & ((state == IDLE) | ((state == ENDING) & ~penable_q));
  assign answered = (state == WAIT) & (~clk_ready | ~busy);
  assign finish = (start & ~crossing) | answered;
  assign finish_error = (start & error) | ((state == WAIT) & ~clk_ready);
  assign request = start & crossing;

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (request) begin
          state_next = WAIT;
        end else if (start) begin
          state_next = DONE;
        end
      end
      WAIT: begin
        if (answered) begin
          state_next = DONE;
        end
      end
      DONE: begin
        state_next = ENDING;
      end
      ENDING: begin
        if (request) begin
          state_next = WAIT;
        end else if (start) begin
          state_next = DONE;
        end else if (!(psel_q & penable_q)) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  // READ DATA
  always_comb begin
    local_read = 32'd0;
    if (select_config) begin
      local_read = CONFIG_VALUE;
    end else if (select_nco) begin
      local_read = {8'd0, nco_read_data};
    end
  end

  always_comb begin
    read_value = 32'd0;
    if (state == WAIT) begin
      if (command.status_read | command.sram_read) begin
        read_value = answer;
      end
    end else if (!pwrite_q) begin
      read_value = local_read;
    end
  end

  // OUTPUT REGISTERS
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      state <= IDLE;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= 32'd0;
    end else begin
      state <= state_next;
      apb_pready <= finish;
      apb_pslverr <= finish & finish_error;
      apb_prdata <= (finish & ~finish_error) ? read_value : 32'd0;
    end
  end

  // PCLK REGISTERS
  assign nco_write = start & ~error & select_nco & pwrite_q;
  assign nco_chain = paddr_q[6:3];
  assign nco_offset = paddr_q[2];
  assign nco_write_data = pwdata_q[PHASE_W-1:0];

  assign low_write = start & ~error & select_sram & pwrite_q & ~paddr_q[2];

  txdfe_clock_gate u_low_gate (
    .clk     (pclk),
    .enable  (low_write),
    .scan_en (scan_en),
    .gclk    (low_clk)
  );

  always_ff @(posedge low_clk) begin
    low_held <= pwdata_q[LOW_W-1:0];
  end

  // HELD COMMAND
  always_comb begin
    command_fields = '0;
    command_fields.data = pwdata_q;
    command_fields.radio = paddr_q[13];
    command_fields.word = paddr_q[10:3];
    command_fields.high = paddr_q[2];
    command_fields.status_read = select_status;
    command_fields.status_clear = select_clear;
    command_fields.nco_apply = select_apply;
    command_fields.sram_read = select_sram & ~pwrite_q;
    command_fields.sram_write = select_sram & pwrite_q;
  end

  txdfe_clock_gate u_command_gate (
    .clk     (pclk),
    .enable  (request),
    .scan_en (scan_en),
    .gclk    (command_clk)
  );

  always_ff @(posedge command_clk) begin
    command <= command_fields;
  end

endmodule
