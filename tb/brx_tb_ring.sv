// ----------------------------------------------------------------------------
// brx_tb_ring.sv : register ring neighbours of the testbench
// ----------------------------------------------------------------------------
module brx_tb_ring (
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  output logic       ring_in_valid,
  output logic       ring_in_first,
  output logic [7:0] ring_in_data,
  input  logic       ring_in_ready,
  input  logic       ring_out_valid,
  input  logic       ring_out_first,
  input  logic [7:0] ring_out_data,
  output logic       ring_out_ready
);

  localparam int MESSAGE_BYTES = 7;
  localparam int RESPONSE_WAIT = 600;

  // Received messages, byte 0 in bits 7:0
  logic [55:0] received [$];
  logic [55:0] partial = 56'd0;
  int          partial_count = 0;
  int          cut_messages = 0;
  int          stray_bytes = 0;
  int          ring_cycle = 0;
  logic        back_pressure = 1'b0;
  logic        stop_out = 1'b0;
  int          errors = 0;
  logic        held = 1'b0;
  logic        armed = 1'b0;
  logic [8:0]  held_byte = 9'd0;

  initial begin
    ring_in_valid  = 1'b0;
    ring_in_first  = 1'b0;
    ring_in_data   = 8'h00;
    ring_out_ready = 1'b1;
  end

  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
  end

  // East neighbour: ready is chosen first, then the byte is taken if valid
  always @(negedge ring_clk) begin
    if (held && ring_rst_n && (!ring_out_valid || {ring_out_first, ring_out_data} != held_byte)) begin
      $display("ERROR ring byte %h withdrawn or changed while ring_out_ready was low", held_byte);
      errors++;
    end
    ring_out_ready = !stop_out && (!back_pressure || ($urandom % 4) != 0);
    held      = armed && ring_out_valid && !ring_out_ready;
    held_byte = {ring_out_first, ring_out_data};
    if (armed && ring_out_valid && ring_out_ready) begin
      if (ring_out_first) begin
        if (partial_count != 0) begin
          cut_messages = cut_messages + 1;
        end
        partial       = {48'd0, ring_out_data};
        partial_count = 1;
      end else if (partial_count == 0) begin
        stray_bytes = stray_bytes + 1;
      end else begin
        partial[8*partial_count +: 8] = ring_out_data;
        partial_count = partial_count + 1;
      end
      if (partial_count == MESSAGE_BYTES) begin
        received.push_back(partial);
        partial_count = 0;
      end
    end
  end

  // Bytes offered back to back, each held until taken
  task automatic send_bytes(input logic [55:0] message, input int count, input logic first);
    while (!ring_rst_n) begin
      @(negedge ring_clk);
    end
    for (int i = 0; i < count; i++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_first = first && (i == 0);
      ring_in_data  = message[8*i +: 8];
      while (!ring_in_ready) begin
        @(negedge ring_clk);
      end
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_first = 1'b0;
  endtask

  function automatic logic [55:0] message(input logic [1:0] kind, input logic [5:0] hop,
                                          input logic error, input logic [3:0] unit,
                                          input logic [7:0] addr, input logic [31:0] data);
    return {data, addr, error, 3'd0, unit, kind, hop};
  endfunction

  task automatic send(input logic [55:0] msg);
    send_bytes(msg, MESSAGE_BYTES, 1'b1);
  endtask

  // Wait for the next whole message, at most cycles ring cycles
  task automatic receive(input int cycles, output logic [55:0] msg, output logic ok);
    int waited;
    waited = 0;
    while (received.size() == 0 && waited < cycles) begin
      @(negedge ring_clk);
      waited++;
    end
    ok = received.size() != 0;
    msg = ok ? received.pop_front() : 56'd0;
  endtask

  task automatic flush();
    received.delete();
    partial_count = 0;
  endtask

  // Request with hop 0 and its response
  task automatic access(input logic write, input logic [3:0] unit, input logic [7:0] addr,
                        input logic [31:0] data, output logic [31:0] value,
                        output logic error, output logic ok);
    logic [55:0] response;
    send(message({1'b0, write}, 6'd0, 1'b0, unit, addr, data));
    receive(RESPONSE_WAIT, response, ok);
    value = response[55:24];
    error = response[15];
    if (ok && (response[7:6] != {1'b1, write} || response[5:0] != 6'd0
               || response[11:8] != unit || response[23:16] != addr)) begin
      $display("ERROR ring response %h does not match request unit %0d addr %h", response, unit,
               addr);
      errors++;
      ok = 1'b0;
    end
  endtask

endmodule
