// ----------------------------------------------------------------------------
// brx_tb_grant.sv : descriptor driver of the grant stream
// ----------------------------------------------------------------------------
module brx_tb_grant (
  input  logic        clk,
  input  logic [31:0] now,
  output logic        grant_valid,
  output logic [63:0] grant_data,
  input  logic        grant_ready
);

  localparam int MAX_DESCS = 512;

  localparam logic [7:0] DESC_SET   = 8'd1;
  localparam logic [7:0] DESC_PAUSE = 8'd2;

  // Descriptor: kind, tag, offer time, data; a set takes the counter value at its handshake
  logic [127:0] descs [MAX_DESCS];
  logic [31:0]  handshake [MAX_DESCS];
  logic [31:0]  offered [MAX_DESCS];
  int           desc_count = 0;
  int           next = 0;

  initial begin
    grant_valid = 1'b0;
    grant_data  = 64'd0;
  end

  task automatic load(input string stem, input int count);
    $readmemh({stem, ".desc.hex"}, descs);
    desc_count = count;
    next = 0;
  endtask

  // A grant of the bench's own, placed among the case's descriptors by its
  // offer time
  task automatic insert(input logic [31:0] offer_time, input logic [63:0] data);
    int place;
    if (desc_count == MAX_DESCS) begin
      $error("no room for a descriptor");
      return;
    end
    place = desc_count;
    while (place > next && $signed(descs[place - 1][95:64] - offer_time) > 0) begin
      place--;
    end
    for (int i = desc_count; i > place; i--) begin
      descs[i] = descs[i - 1];
    end
    descs[place] = {8'd0, 24'd0, offer_time, data};
    desc_count++;
  endtask

  // A descriptor driven at a falling edge is taken at the next rising edge if
  // grant_ready is high in that cycle, which is already known here.
  task automatic offer(input logic [63:0] data, output logic [31:0] taken, output logic [31:0] first);
    @(negedge clk);
    grant_valid = 1'b1;
    grant_data  = data;
    first       = now;
    while (!grant_ready) begin
      @(negedge clk);
    end
    taken = now;
    @(negedge clk);
    grant_valid = 1'b0;
  endtask

  // One descriptor, driven in the cycle in which the counter reads time_value
  task automatic offer_at(input logic [31:0] time_value, input logic [63:0] data,
                          output logic [31:0] taken);
    while ($signed(now - time_value) < 0) begin
      @(negedge clk);
    end
    grant_valid = 1'b1;
    grant_data  = data;
    while (!grant_ready) begin
      @(negedge clk);
    end
    taken = now;
    @(negedge clk);
    grant_valid = 1'b0;
  endtask

  // The same descriptor held on the stream until count have been taken
  task automatic flood(input logic [63:0] data, input int count);
    int taken;
    taken = 0;
    @(negedge clk);
    grant_valid = 1'b1;
    grant_data  = data;
    while (taken < count) begin
      taken += int'(grant_ready);
      @(negedge clk);
    end
    grant_valid = 1'b0;
  endtask

  // Play descriptors until a pause or the end of the list
  task automatic play();
    logic [7:0]  kind;
    logic [31:0] offer_time;
    logic [63:0] data;
    @(negedge clk);
    while (next < desc_count) begin
      kind       = descs[next][127:120];
      offer_time = descs[next][95:64];
      data       = descs[next][63:0];
      if (kind == DESC_PAUSE) begin
        next++;
        break;
      end
      while ($signed(now - offer_time) < 0) begin
        @(negedge clk);
      end
      if (kind == DESC_SET) begin
        while (!grant_ready) begin
          @(negedge clk);
        end
        data = {2'b01, 30'd0, now};
      end
      grant_valid   = 1'b1;
      grant_data    = data;
      offered[next] = now;
      while (!grant_ready) begin
        @(negedge clk);
      end
      handshake[next] = now;
      if ($test$plusargs("trace")) begin
        $display("descriptor %0d: %h offered at %h, taken at %h", next, data, offered[next], now);
      end
      next++;
      @(negedge clk);
      grant_valid = 1'b0;
    end
  endtask

endmodule
