module bvh_packer_output (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clear,
  input  logic         scan_en,
  input  logic [33:0]  node_line,

  input  logic         line_valid,
  output logic         line_ready,
  input  logic [383:0] line_data,
  input  logic [10:0]  line_tag,

  output logic         write_valid,
  input  logic         write_ready,
  output logic [33:0]  write_addr,
  output logic [10:0]  write_tag,
  output logic [511:0] write_data,

  output logic [1:0]   buffer_ce,
  output logic [1:0]   buffer_we,
  output logic [15:0]  buffer_addr,
  output logic [255:0] buffer_wdata,
  input  logic [255:0] buffer_rdata
);

  localparam int LINES = 128;

  logic         register_free;
  logic [7:0]   stored;
  logic [6:0]   write_pointer;
  logic [6:0]   read_pointer;
  logic         store_second;
  logic [127:0] store_word;
  logic [1:0]   drain_step;
  logic         direct;
  logic         store;
  logic         drain;

  assign register_free = !write_valid || write_ready;

  // Lines from the assembler land in an input register first, so the
  // assembler's fire drives only this register's gate and the choice between
  // the write register and the buffers starts from registered state.
  logic         input_valid;
  logic [383:0] input_data;
  logic [10:0]  input_tag;
  logic         input_clk;
  logic         input_load;

  // lines go straight to the write register while the port moves
  assign direct = input_valid && register_free && drain_step == 2'd0 && !store_second;
  assign store = input_valid && !direct && stored != 8'(LINES) && drain_step == 2'd0 && !store_second;
  assign drain = !input_valid && register_free && stored != 8'd0 && drain_step == 2'd0 && !store_second;
  assign line_ready = !input_valid || direct || store;
  assign input_load = line_valid && line_ready;

  bvh_clock_gate u_input_gate (
    .clk          (clk),
    .enable       (input_load),
    .reset_active (!rst_n),
    .scan_en      (scan_en),
    .gclk         (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_data <= line_data;
    input_tag <= line_tag;
  end

  // the tag travels in the zero field at bits 61:51 of the first word
  always_comb begin
    buffer_ce = 2'b00;
    buffer_we = 2'b00;
    buffer_addr = {write_pointer, 1'b0, write_pointer, 1'b0};
    buffer_wdata = {input_data[255:128], input_data[127:62], input_tag, input_data[50:0]};
    if (store) begin
      buffer_ce = 2'b11;
      buffer_we = 2'b11;
    end else if (store_second) begin
      buffer_ce = 2'b01;
      buffer_we = 2'b01;
      buffer_addr = {write_pointer - 7'd1, 1'b0, write_pointer - 7'd1, 1'b1};
      buffer_wdata = {128'd0, store_word};
    end else if (drain) begin
      buffer_ce = 2'b11;
      buffer_addr = {read_pointer, 1'b0, read_pointer, 1'b0};
    end else if (drain_step == 2'd1) begin
      buffer_ce = 2'b01;
      buffer_addr = {read_pointer, 1'b0, read_pointer, 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      write_valid <= 1'b0;
      stored <= 8'd0;
      write_pointer <= 7'd0;
      read_pointer <= 7'd0;
      store_second <= 1'b0;
      drain_step <= 2'd0;
      input_valid <= 1'b0;
    end else begin
      if (input_load)
        input_valid <= 1'b1;
      else if (direct || store)
        input_valid <= 1'b0;
      if (write_valid && write_ready)
        write_valid <= 1'b0;
      store_second <= store;
      if (store) begin
        store_word <= input_data[383:256];
        write_pointer <= write_pointer + 7'd1;
      end
      if (direct) begin
        write_valid <= 1'b1;
        write_tag <= input_tag;
        write_addr <= node_line + {23'd0, input_tag};
        write_data <= {128'd0, input_data};
      end
      if (drain)
        drain_step <= 2'd1;
      if (drain_step == 2'd1) begin
        drain_step <= 2'd2;
        write_data[255:0] <= {buffer_rdata[255:62], 11'd0, buffer_rdata[50:0]};
        write_tag <= buffer_rdata[61:51];
      end
      // the address is formed from the registered tag, one step after the read
      if (drain_step == 2'd2) begin
        drain_step <= 2'd0;
        write_addr <= node_line + {23'd0, write_tag};
        write_data[511:256] <= {128'd0, buffer_rdata[127:0]};
        write_valid <= 1'b1;
        read_pointer <= read_pointer + 7'd1;
      end
      stored <= stored + {7'd0, store} - {7'd0, drain_step == 2'd2};
    end
  end

endmodule
