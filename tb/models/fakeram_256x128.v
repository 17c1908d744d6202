// simulation model of the kit's 256x128 SRAM: one-cycle read, read data of a
// written word is its old content, and a write replaces the word

`ifdef PARITY_FLIP
// Error injection for the parity ECO's tests, compiled only with PARITY_FLIP.
// The testbench names one instance, one word and the write of that word
// after which it is stored with some bits inverted. The model has no cycle
// count of its own, so the testbench keeps one here, set between edges.
// The hook needs Verilator, since Icarus 13 takes no queue of structures.
package fakeram_flip;

  typedef struct {
    int           ram;
    logic [7:0]   address;
    logic [127:0] data;
    longint       cycle;
  } access_t;

  string        paths [$];
  longint       cycle = 0;

  // flip
  int           target = -1;
  logic [7:0]   address = '0;
  int           write_number = 0;
  logic [127:0] mask = '0;
  int           writes = 0;
  bit           flipped = 1'b0;
  logic [127:0] stored = '0;
  longint       flip_cycles [$];
  longint       read_cycles [$];

  // accesses of watched instances
  bit           watched [int];
  access_t      write_log [$];
  access_t      read_log [$];

  function automatic int enroll(input string path);
    paths.push_back(path);
    return paths.size() - 1;
  endfunction

  function automatic void arm(input int ram, input logic [7:0] word_address, input int number,
                              input logic [127:0] bits);
    target = ram;
    address = word_address;
    write_number = number;
    mask = bits;
    writes = 0;
    flipped = 1'b0;
    stored = '0;
    flip_cycles.delete();
    read_cycles.delete();
  endfunction

  function automatic void disarm();
    target = -1;
    flipped = 1'b0;
  endfunction

  function automatic logic [127:0] write_mask(input int ram, input logic [7:0] word_address,
                                              input logic [127:0] data);
    access_t access;
    logic [127:0] bits;
    bits = '0;
    if (watched.exists(ram)) begin
      access.ram = ram;
      access.address = word_address;
      access.data = data;
      access.cycle = cycle;
      write_log.push_back(access);
    end
    if (ram == target && word_address == address) begin
      writes++;
      flipped = 1'b0;
      if (writes == write_number) begin
        flipped = 1'b1;
        bits = mask;
        stored = data ^ mask;
        flip_cycles.push_back(cycle);
      end
    end
    return bits;
  endfunction

  function automatic void note_read(input int ram, input logic [7:0] word_address);
    access_t access;
    if (watched.exists(ram)) begin
      access.ram = ram;
      access.address = word_address;
      access.data = '0;
      access.cycle = cycle;
      read_log.push_back(access);
    end
    if (ram == target && word_address == address && flipped)
      read_cycles.push_back(cycle);
  endfunction

endpackage
`endif

module fakeram_256x128 (
  output reg [127:0] rd_out,
  input      [7:0]   addr_in,
  input              we_in,
  input      [127:0] wd_in,
  input              clk,
  input              ce_in
);

  reg [127:0] mem [0:255];

`ifndef PARITY_FLIP
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end
  end
`else
  int ram;

  initial
    ram = fakeram_flip::enroll($sformatf("%m"));

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in ^ fakeram_flip::write_mask(ram, addr_in, wd_in);
      else
        fakeram_flip::note_read(ram, addr_in);
      rd_out <= mem[addr_in];
    end
  end
`endif

endmodule
