// Behaviour of the kit's 1rw1r OpenRAM macros, with plusarg faults, for both sizes
module acq_sram_model #(
  parameter int ADDR_WIDTH = 9
) (
  input  logic                  clk0,
  input  logic                  csb0,
  input  logic                  web0,
  input  logic [3:0]            wmask0,
  input  logic [ADDR_WIDTH-1:0] addr0,
  input  logic [31:0]           din0,
  output logic [31:0]           dout0,
  input  logic                  clk1,
  input  logic                  csb1,
  input  logic [ADDR_WIDTH-1:0] addr1,
  output logic [31:0]           dout1
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int DEPTH = 1 << ADDR_WIDTH;
  localparam realtime READ_DELAY = 3ns;
  localparam realtime HOLD_DELAY = 1ns;

  logic [31:0]           memory [DEPTH];
  logic                  csb0_reg;
  logic                  web0_reg;
  logic [3:0]            wmask0_reg;
  logic [ADDR_WIDTH-1:0] addr0_reg;
  logic [31:0]           din0_reg;
  logic                  csb1_reg;
  logic [ADDR_WIDTH-1:0] addr1_reg;
  bit                    fault_here;
  int                    fault_address;
  int                    fault_bit;
  bit                    read_fault_here;
  int                    read_fault_address;
  int                    read_fault_bit;

  // Planted faults: +sram_fault=NAME:ADDRESS:BIT reads that bit stuck at 1 on
  // both ports, and +sram_read_fault=NAME:ADDRESS:BIT on port 1 alone, in the
  // instances whose path contains NAME.
  task automatic read_setting(input string plusarg, output bit here, output int address, output int bit_index);
    string setting;
    string path;
    string name;
    string field;
    int    first_colon;
    int    second_colon;

    here = 0;
    address = -1;
    bit_index = 0;
    first_colon = -1;
    second_colon = -1;
    if (!$value$plusargs(plusarg, setting)) return;
    for (int index = 0; index < setting.len(); index++) begin
      if (setting[index] == ":" && first_colon < 0) begin
        first_colon = index;
      end else if (setting[index] == ":" && second_colon < 0) begin
        second_colon = index;
      end
    end
    if (first_colon <= 0 || second_colon <= first_colon + 1) return;
    name = setting.substr(0, first_colon - 1);
    path = $sformatf("%m");
    for (int index = 0; index + name.len() <= path.len(); index++) begin
      if (path.substr(index, index + name.len() - 1) == name) begin
        here = 1;
      end
    end
    field = setting.substr(first_colon + 1, second_colon - 1);
    address = field.atoi();
    field = setting.substr(second_colon + 1, setting.len() - 1);
    bit_index = field.atoi();
  endtask

  initial begin
    read_setting("sram_fault=%s", fault_here, fault_address, fault_bit);
    read_setting("sram_read_fault=%s", read_fault_here, read_fault_address, read_fault_bit);
  end

  function automatic logic [31:0] read_word(logic [ADDR_WIDTH-1:0] address, bit port1);
    logic [31:0] word;

    word = memory[address];
    if (fault_here && int'(address) == fault_address) begin
      word = word | (32'd1 << fault_bit);
    end
    if (port1 && read_fault_here && int'(address) == read_fault_address) begin
      word = word | (32'd1 << read_fault_bit);
    end
    return word;
  endfunction

  // Port 0: inputs registered at the rising edge, access at the falling edge
  always begin
    @(posedge clk0);
    csb0_reg = csb0;
    web0_reg = web0;
    wmask0_reg = wmask0;
    addr0_reg = addr0;
    din0_reg = din0;
    #(HOLD_DELAY) dout0 = 'x;
    @(negedge clk0);
    if (!csb0_reg && !web0_reg) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (wmask0_reg[lane]) begin
          memory[addr0_reg][8 * lane +: 8] = din0_reg[8 * lane +: 8];
        end
      end
    end
    if (!csb0_reg && web0_reg) begin
      dout0 <= #(READ_DELAY) read_word(addr0_reg, 1'b0);
    end
  end

  // Port 1: read only
  always begin
    @(posedge clk1);
    csb1_reg = csb1;
    addr1_reg = addr1;
    #(HOLD_DELAY) dout1 = 'x;
    @(negedge clk1);
    if (!csb1_reg) begin
      dout1 <= #(READ_DELAY) read_word(addr1_reg, 1'b1);
    end
  end

endmodule
