// Command that the APB slave hands across to the clk domain.
package txdfe_command_pkg;

  typedef struct packed {
    logic [31:0] data;          // APB write data
    logic        radio;         // SRAM of radio 1
    logic [7:0]  word;          // SRAM word
    logic        high;          // HI half of the SRAM word
    logic        status_read;
    logic        status_clear;
    logic        nco_apply;
    logic        sram_read;
    logic        sram_write;
  } command_t;

  localparam int COMMAND_W = 32 + 1 + 8 + 1 + 5;   // width of command_t
  localparam int LOW_W = 32;               // held SRAM LO half, sent beside the command
  localparam int ANSWER_W = 32;
  localparam int STATUS_W = 20;

endpackage
